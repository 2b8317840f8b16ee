// Transmit path

module tx_path (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             tx_valid,
  input  logic [13:0]      tx_i,
  input  logic [13:0]      tx_q,
  input  logic             leak_wr,
  input  logic [2:0]       leak_tap,
  input  logic [15:0]      leak_wr_data,
  input  logic             read_misr,
  input  logic [2:0]       read_index,
  output logic [31:0]      read_word,
  input  logic             hold_next,
  output logic             ref_valid,
  output logic [15:0]      ref_data,
  output logic             overrun,
  input  logic             bist_stage_en,
  input  logic             bist_stage_men,
  input  logic             bist_stage_wen,
  input  logic [7:0]       bist_stage_addr,
  input  logic             bist_stage_data,
  input  logic             bist_clear_next,
  output logic [1:0][31:0] bist_misr,
  output logic [1:0]       bist_fail
);

  logic        rst_n;
  logic        gate_rst_n;
  logic        hold;
  logic        bist_clear;
  logic [7:0][15:0] leak_coef;
  logic        gclk;
  logic        gclk_back;
  logic        gate_on;
  logic        sample_valid;
  logic [13:0] sample_i;
  logic [13:0] sample_q;
  logic [1:0]  guard;
  logic [4:0]  flight;
  logic        accept;
  logic        env_valid;
  logic [14:0] env;
  logic        fir_strobe;
  logic [15:0] fir_data;
  logic        hb_strobe;
  logic [15:0] hb_data;
  logic [3:0]  ref_wait;
  logic        hb1_men;
  logic        hb1_wen;
  logic [5:0]  hb1_addr;
  logic [63:0] hb1_din;
  logic [63:0] hb1_bmask;
  logic [63:0] hb1_dout;
  logic        hb2_men;
  logic        hb2_wen;
  logic [5:0]  hb2_addr;
  logic [63:0] hb2_din;
  logic [63:0] hb2_bmask;
  logic [63:0] hb2_dout;

  reset_stage u_reset_stage (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // Release the clock gates' reset term from a stage of their own beside them. It takes the
  // same core reset on the same edge as the unit's stage, so both release together; from the
  // unit's stage the term crossed the unit's reset tree into a gate near the clock root and
  // missed setup by 0.258 ns on routed run 35.
  reset_stage u_gate_reset (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (gate_rst_n)
  );

  // Take hold and clear from the controller's next state here, so that they cross the west
  // column and the T band in a cycle of their own. The BIST broadcast's first stage goes on to
  // the wrappers, each of which takes the second stage beside its macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold       <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      hold       <= hold_next;
      bist_clear <= bist_clear_next;
    end
  end

  // hold the leakage coefficients beside the FIR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_coef <= '0;
    end else if (leak_wr) begin
      leak_coef[leak_tap] <= leak_wr_data;
    end
  end

  // register the read word for the register slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (read_misr) begin
      read_word <= bist_misr[read_index[0]];
    end else begin
      read_word <= {16'h0, leak_coef[read_index]};
    end
  end

  // register the port at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= tx_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= tx_i;
    sample_q <= tx_q;
  end

  // enforce the 4-cycle spacing
  assign accept = sample_valid & ~hold & (guard == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard   <= '0;
      flight  <= '0;
      overrun <= 1'b0;
    end else if (hold) begin
      guard   <= '0;
      flight  <= '0;
      overrun <= 1'b0;
    end else begin
      overrun <= sample_valid & (guard != 2'd0);
      if (accept) begin
        guard  <= 2'd3;
        flight <= 5'd31;
      end else begin
        if (guard != 2'd0) begin
          guard <= guard - 2'd1;
        end
        if (flight != 5'd0) begin
          flight <= flight - 5'd1;
        end
      end
    end
  end

  // run the datapath clock while a sample is in flight
  assign gate_on = sample_valid | (flight != 5'd0) | hold;

  // Split the datapath clock over two gates, so that neither drives more
  // than 512 registers and the gated leaf trees stay shallow.
  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (gate_rst_n),
    .enable      (gate_on),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  clock_gate u_gate_back (
    .clk         (clk),
    .rst_n       (gate_rst_n),
    .enable      (gate_on),
    .test_enable (test_mode),
    .gclk        (gclk_back)
  );

  tx_envelope u_env (
    .clk       (clk),
    .gclk      (gclk),
    .rst_n     (rst_n),
    .hold      (hold),
    .in_valid  (accept),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .out_valid (env_valid),
    .out_env   (env)
  );

  leak_fir u_fir (
    .clk        (clk),
    .gclk       (gclk),
    .rst_n      (rst_n),
    .hold       (hold),
    .in_valid   (env_valid),
    .in_env     (env),
    .coef       (leak_coef),
    .out_strobe (fir_strobe),
    .out_data   (fir_data)
  );

  halfband u_hb (
    .clk        (clk),
    .gclk       (gclk_back),
    .rst_n      (rst_n),
    .hold       (hold),
    .in_strobe  (fir_strobe),
    .in_data    (fir_data),
    .out_strobe (hb_strobe),
    .out_data   (hb_data),
    .mem1_men   (hb1_men),
    .mem1_wen   (hb1_wen),
    .mem1_addr  (hb1_addr),
    .mem1_din   (hb1_din),
    .mem1_bmask (hb1_bmask),
    .mem1_dout  (hb1_dout),
    .mem2_men   (hb2_men),
    .mem2_wen   (hb2_wen),
    .mem2_addr  (hb2_addr),
    .mem2_din   (hb2_din),
    .mem2_bmask (hb2_bmask),
    .mem2_dout  (hb2_dout)
  );

  sram_1p_64x64 u_mem_hb1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (hb1_men),
    .wen        (hb1_wen),
    .addr       (hb1_addr),
    .din        (hb1_din),
    .bmask      (hb1_bmask),
    .dout       (hb1_dout),
    .bist_stage_en   (bist_stage_en),
    .bist_stage_men  (bist_stage_men),
    .bist_stage_wen  (bist_stage_wen),
    .bist_stage_addr (bist_stage_addr),
    .bist_stage_data (bist_stage_data),
    .bist_clear (bist_clear),
    .bist_misr  (bist_misr[0]),
    .bist_fail  (bist_fail[0])
  );

  sram_1p_64x64 u_mem_hb2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (hb2_men),
    .wen        (hb2_wen),
    .addr       (hb2_addr),
    .din        (hb2_din),
    .bmask      (hb2_bmask),
    .dout       (hb2_dout),
    .bist_stage_en   (bist_stage_en),
    .bist_stage_men  (bist_stage_men),
    .bist_stage_wen  (bist_stage_wen),
    .bist_stage_addr (bist_stage_addr),
    .bist_stage_data (bist_stage_data),
    .bist_clear (bist_clear),
    .bist_misr  (bist_misr[1]),
    .bist_fail  (bist_fail[1])
  );

  // Take the reference at edge c + 21, c being the edge that accepted the input completing
  // it, and set ref_valid at c + 31, so that the history registers it at c + 32
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_wait  <= '0;
      ref_valid <= 1'b0;
    end else if (hold) begin
      ref_wait  <= '0;
      ref_valid <= 1'b0;
    end else begin
      if (hb_strobe) begin
        ref_wait <= 4'd10;
      end else if (ref_wait != 4'd0) begin
        ref_wait <= ref_wait - 4'd1;
      end
      ref_valid <= (ref_wait == 4'd1);
    end
  end

  always_ff @(posedge gclk_back) begin
    if (hb_strobe) begin
      ref_data <= hb_data;
    end
  end

endmodule
