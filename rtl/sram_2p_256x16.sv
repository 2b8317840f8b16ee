// Two-port 256x16 SRAM wrapper

module sram_2p_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        wr_men,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_din,
  input  logic        rd_men,
  input  logic [7:0]  rd_addr,
  output logic [15:0] dout,
  input  logic        bist_stage_en,
  input  logic        bist_stage_men,
  input  logic        bist_stage_wen,
  input  logic [7:0]  bist_stage_addr,
  input  logic        bist_stage_data,
  input  logic        bist_clear,
  output logic [31:0] bist_misr,
  output logic        bist_fail
);

  logic        clk_n;
  logic        fall_rst_n;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        wr_men_q;
  logic [7:0]  wr_addr_q;
  logic [15:0] wr_din_q;
  logic        rd_men_q;
  logic [7:0]  rd_addr_q;
  logic        bist_en_q;
  logic        bist_wr_q;
  logic        bist_rd_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic [15:0] dout_raw;
  logic [15:0] dout_unused;
  logic [1:0]  compare_pipe;
  logic [1:0]  expect_pipe;
  logic        access;
  logic        bist_en_seen;
  logic        access_seen;
  logic        bist_en_moved;
  logic [8:0]  bist_pins;
  logic [8:0]  bist_pins_seen;

  clock_invert u_clk_inv (
    .clk   (clk),
    .clk_n (clk_n)
  );

  // Release the falling-edge registers from a stage of their own beside them, one rising edge
  // after the unit's stage. From the unit's stage they had half a cycle for the release across
  // the unit's reset tree, which missed recovery by 0.592 ns in run 30. They load their reset
  // values at the falling edge that the later release skips, so they act as before.
  reset_stage u_fall_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (fall_rst_n)
  );

  // Take the second stage of the BIST broadcast here, beside the macro, so that the
  // half-cycle paths into the falling-edge registers below stay inside the wrapper. The unit
  // passes the first stage from the controller on; one stage per macro, and no cycle changes
  // at any macro pin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_en   <= bist_stage_en;
      bist_men  <= bist_stage_men;
      bist_wen  <= bist_stage_wen;
      bist_addr <= bist_stage_addr;
      bist_data <= bist_stage_data;
    end
  end

  // launch every macro input on the falling edge for hold margin
  always_ff @(posedge clk_n or negedge fall_rst_n) begin
    if (!fall_rst_n) begin
      wr_men_q  <= 1'b0;
      rd_men_q  <= 1'b0;
      bist_en_q <= 1'b0;
      bist_wr_q <= 1'b0;
      bist_rd_q <= 1'b0;
    end else begin
      wr_men_q  <= wr_men;
      rd_men_q  <= rd_men;
      bist_en_q <= bist_en;
      bist_wr_q <= bist_en & bist_men & bist_wen;
      bist_rd_q <= bist_en & bist_men & ~bist_wen;
    end
  end

  // Take the BIST broadcast only while this macro's group runs. The kit charges
  // every toggle of a BIST pin even with BIST_MEN low, so the pins of a macro
  // outside the running group hold still.
  always_ff @(posedge clk_n or negedge fall_rst_n) begin
    if (!fall_rst_n) begin
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else if (bist_en) begin
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  always_ff @(posedge clk_n) begin
    wr_addr_q   <= wr_addr;
    wr_din_q    <= wr_din;
    rd_addr_q   <= rd_addr;
  end

  // port A writes, port B reads, in both modes
  RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (wr_men_q),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr_q),
    .A_DIN       (wr_din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_unused),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_wr_q),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({16{bist_data_q}}),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (rd_men_q),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr_q),
    .B_DIN       ({16{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_raw),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_q),
    .B_BIST_MEN  (bist_rd_q),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ({16{1'b0}}),
    .B_BIST_BM   ({16{1'b1}})
  );

  assign access = wr_men_q | rd_men_q | bist_wr_q | bist_rd_q;

  // check the kit rule: no access in the cycle before, of and after a BIST_EN change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_seen  <= 1'b0;
      access_seen   <= 1'b0;
      bist_en_moved <= 1'b0;
    end else begin
      bist_en_seen  <= bist_en_q;
      access_seen   <= access;
      bist_en_moved <= bist_en_q != bist_en_seen;
      if (bist_en_q != bist_en_seen) begin
        assert (!access && !access_seen)
          else $error("memory access next to a BIST_EN change");
      end
      if (bist_en_moved) begin
        assert (!access)
          else $error("memory access right after a BIST_EN change");
      end
    end
  end

  // check the hold: no BIST pin moves while BIST_EN is low
  assign bist_pins = {bist_addr_q, bist_data_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pins_seen <= '0;
    end else begin
      bist_pins_seen <= bist_pins;
      if (!bist_en_q) begin
        assert (bist_pins == bist_pins_seen)
          else $error("BIST pin moved while BIST_EN is low");
      end
    end
  end

  // capture the read word at the pins
  always_ff @(posedge clk) begin
    dout <= dout_raw;
  end

  // Align the expected word with the capture register. The expected bit, too,
  // is taken only while the group runs, as every compared read is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= '0;
      expect_pipe  <= '0;
    end else begin
      compare_pipe <= {compare_pipe[0], bist_en & bist_men & ~bist_wen};
      expect_pipe  <= {expect_pipe[0], bist_en ? bist_data : expect_pipe[0]};
    end
  end

  bist_checker #(
    .WIDTH (16)
  ) u_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (bist_clear),
    .compare    (compare_pipe[1]),
    .expect_one (expect_pipe[1]),
    .data       (dout),
    .misr       (bist_misr),
    .fail       (bist_fail)
  );

endmodule
