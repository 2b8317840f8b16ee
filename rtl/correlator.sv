// Background correlator

module correlator #(
  parameter int TAPS = 8
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             start,
  input  logic [1:0]       path,
  input  logic [3:0]       m,
  input  logic [7:0]       base,
  input  logic             bist_busy,
  input  logic             hold,
  output logic             busy,
  output logic             done,
  output logic             refused,
  output logic [3:0]       corr_on,
  output logic [7:0]       corr_lag,
  input  logic [3:0]       sample,
  input  logic [3:0][15:0] x_i,
  input  logic [3:0][15:0] x_q,
  input  logic [3:0]       ref_valid,
  input  logic [3:0][15:0] ref_data,
  input  logic             acc_rd,
  input  logic [7:0]       acc_rd_addr,
  output logic [31:0]      acc_rd_data,
  output logic             acc_rd_error,
  input  logic             bist_stage_en,
  input  logic             bist_stage_men,
  input  logic             bist_stage_wen,
  input  logic [7:0]       bist_stage_addr,
  input  logic             bist_stage_data,
  input  logic             bist_clear,
  output logic [31:0]      bist_misr,
  output logic             bist_fail
);

  import booth::*;

  logic               rst_n;
  logic               gclk;
  logic               gate_on;
  logic               refuse;
  logic               launch;

  logic               collecting;
  logic [1:0]         run_path;
  logic [3:0]         run_m;
  logic [11:0]        span;
  logic [3:0]         group;
  logic [11:0]        count;
  logic [7:0]         lag;
  logic               group_end;

  logic [3:0]         sample_seen;
  logic               take;
  logic               sample_first;
  logic               sample_last;
  logic [3:0]         sample_group;
  logic               ref_in;
  logic [2:0]         ref_index;
  logic [2:0]         ref_slot;
  logic               ref_first;
  logic [15:0]        path_x_i;
  logic [15:0]        path_x_q;
  logic [15:0]        path_ref;

  logic               seq_active;
  logic [3:0]         seq_word;
  logic [3:0]         seq_group;
  logic               seq_first;
  logic               seq_last;
  logic               issue;
  logic [3:0]         issue_word;

  logic [4:0][15:0]   ref_slots;
  logic [15:0]        x_hold_i;
  logic [15:0]        x_hold_q;

  logic [2:0]         issue_slot;
  logic               issued;
  logic [3:0]         pick_word;
  logic [2:0]         pick_slot;
  logic [15:0]        operand_x;
  logic               mul_valid;
  logic [3:0]         mul_word;
  logic [23:0]        mul_digits;
  logic [15:0]        mul_ref;
  logic               prod_valid;
  logic [3:0]         prod_word;
  logic signed [31:0] product;
  logic signed [27:0] shifted;
  logic               scale_valid;
  logic [3:0]         scale_word;
  logic signed [27:0] scaled;
  logic               round_bit;
  logic [3:0]         write_group;
  logic               write_first;
  logic               write_last;
  logic               last_write;
  logic [31:0]        sum;

  logic [3:0]         read_pipe;
  logic               read_served;
  logic               read_take;

  logic               rd_men;
  logic [7:0]         rd_addr;
  logic               wr_men;
  logic [7:0]         wr_addr;
  logic [31:0]        wr_din;
  logic [31:0]        acc_dout;

  reset_stage u_reset_stage (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // The BIST broadcast's first stage goes on to the wrappers, each of which takes the second
  // stage beside its macro.

  // Check a start. No run starts while any BIST group runs, whatever macros it
  // holds, so that the run's power never adds to a group's.
  assign refuse = busy
                | (m < 4'd4)
                | (m > 4'd12)
                | (base < 8'(TAPS + 2))
                | (base > 8'd123)
                | hold
                | bist_busy;
  assign launch = start & ~refuse;

  // Register the sample strobes, which come from the far receive paths. A sample is taken a
  // cycle later than its strobe, still three cycles ahead of its first reference.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_seen <= '0;
    end else if (hold) begin
      sample_seen <= '0;
    end else begin
      sample_seen <= sample;
    end
  end

  // select the run's path
  assign path_x_i  = x_i[run_path];
  assign path_x_q  = x_q[run_path];
  assign path_ref  = ref_data[run_path];
  assign take      = collecting & sample_seen[run_path];
  assign ref_in    = busy & ref_valid[run_path];
  assign ref_first = ref_in & (ref_index == 3'd0);

  // a group ends after 2^M samples
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      span[b] = (4'(b) < run_m);
    end
  end

  assign group_end = &(count | ~span);

  // count samples and groups of a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused      <= 1'b0;
      collecting   <= 1'b0;
      run_path     <= '0;
      run_m        <= 4'd4;
      group        <= '0;
      count        <= '0;
      lag          <= '0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
      sample_group <= '0;
      ref_index    <= '0;
    end else if (hold) begin
      refused      <= start;
      collecting   <= 1'b0;
      group        <= '0;
      count        <= '0;
      ref_index    <= '0;
    end else begin
      refused <= start & refuse;
      if (launch) begin
        collecting <= 1'b1;
        run_path   <= path;
        run_m      <= m;
        group      <= '0;
        count      <= '0;
        lag        <= base;
        ref_index  <= '0;
      end else begin
        if (take) begin
          sample_group <= group;
          sample_first <= (count == 12'd0);
          sample_last  <= group_end & (group == 4'd15);
          ref_index    <= '0;
          if (group_end) begin
            count <= '0;
            group <= group + 4'd1;
            lag   <= lag + 8'd8;
            if (group == 4'd15) begin
              collecting <= 1'b0;
            end
          end else begin
            count <= count + 12'd1;
          end
        end else if (ref_in) begin
          ref_index <= ref_index + 3'd1;
        end
      end
    end
  end

  assign corr_on  = collecting ? (4'b0001 << run_path) : 4'b0000;
  assign corr_lag = lag;

  // issue one accumulator word a cycle, 16 a sample, from the first reference on
  assign issue       = ref_first | seq_active;
  assign issue_word  = ref_first ? 4'd0 : seq_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_word   <= '0;
      seq_group  <= '0;
      seq_first  <= 1'b0;
      seq_last   <= 1'b0;
    end else if (hold) begin
      seq_active <= 1'b0;
      seq_word   <= '0;
    end else if (ref_first) begin
      seq_active <= 1'b1;
      seq_word   <= 4'd1;
      seq_group  <= sample_group;
      seq_first  <= sample_first;
      seq_last   <= sample_last;
    end else if (seq_active) begin
      seq_word <= seq_word + 4'd1;
      if (seq_word == 4'd15) begin
        seq_active <= 1'b0;
      end
    end
  end

  // Keep the references in five slots, reference j in slot j mod 5. Word w takes its
  // operands in the cycle after it is issued, so reference j is read for the last time no
  // later than the cycle in which reference j + 5 arrives.
  assign ref_slot = (ref_index >= 3'd5) ? ref_index - 3'd5 : ref_index;

  always_ff @(posedge gclk) begin
    if (ref_in) begin
      ref_slots[ref_slot] <= path_ref;
    end
  end

  // Take the sample with its first reference. Word 15 takes its operands in the first cycle
  // in which the next sample's first reference can arrive, so the sample is still held then.
  // The receive path holds the sample until its next accepted one, at least 16 cycles later.
  always_ff @(posedge gclk) begin
    if (ref_first) begin
      x_hold_i <= path_x_i;
      x_hold_q <= path_x_q;
    end
  end

  // track the words through operand pick, multiply, scale and write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued      <= 1'b0;
      mul_valid   <= 1'b0;
      prod_valid  <= 1'b0;
      scale_valid <= 1'b0;
      wr_men      <= 1'b0;
      last_write  <= 1'b0;
    end else if (hold) begin
      issued      <= 1'b0;
      mul_valid   <= 1'b0;
      prod_valid  <= 1'b0;
      scale_valid <= 1'b0;
      wr_men      <= 1'b0;
      last_write  <= 1'b0;
    end else begin
      issued      <= issue;
      mul_valid   <= issued;
      prod_valid  <= mul_valid;
      scale_valid <= prod_valid;
      wr_men      <= scale_valid;
      last_write  <= scale_valid & write_last & (scale_word == 4'd15);
    end
  end

  // note the issued word and its reference slot
  assign issue_slot = (issue_word[3:1] >= 3'd5) ? issue_word[3:1] - 3'd5 : issue_word[3:1];

  always_ff @(posedge gclk) begin
    pick_word <= issue_word;
    pick_slot <= issue_slot;
  end

  // pick the operands and recode the sample
  assign operand_x = pick_word[0] ? x_hold_q : x_hold_i;

  always_ff @(posedge gclk) begin
    mul_word   <= pick_word;
    mul_digits <= booth_digits(operand_x);
    mul_ref    <= ref_slots[pick_slot];
  end

  // multiply
  always_ff @(posedge gclk) begin
    prod_word <= mul_word;
    product   <= booth_product(mul_digits, mul_ref);
  end

  // Scale by 2^-M and keep bit M-1 for rounding half up. A product is at most 2^30 in
  // size and M is at least 4, so the scaled product fits in 28 bits.
  assign shifted = 28'(product >>> run_m);

  always_ff @(posedge gclk) begin
    scale_word <= prod_word;
    scaled     <= shifted;
    round_bit  <= product[5'(run_m) - 5'd1];
    if (prod_valid && prod_word == 4'd0) begin
      write_group <= seq_group;
      write_first <= seq_first;
      write_last  <= seq_last;
    end
  end

  // Accumulate. The old word is read with the pick stage's address, so it reaches the
  // capture register at the edge that loads the scale stage. A group adds 2^M scaled
  // products of at most 2^(30-M) each, so the sum stays within 2^30 and cannot wrap.
  assign sum = (write_first ? 32'd0 : acc_dout) + {{4{scaled[27]}}, scaled} + 32'(round_bit);

  always_ff @(posedge gclk) begin
    wr_din  <= sum;
    wr_addr <= {write_group, scale_word};
  end

  // Drop busy once the last word is written. done flags the same cycle, so
  // that the register bank sets DONE at the edge at which busy falls.
  assign done = last_write & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (hold) begin
      busy <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
    end else if (last_write) begin
      busy <= 1'b0;
    end
  end

  // Serve register reads of the accumulators. Reads are refused while a run is busy, so
  // port B is free for them and the read is issued at once.
  assign read_take = acc_rd & ~busy & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe    <= '0;
      acc_rd_error <= 1'b0;
      rd_men       <= 1'b0;
    end else begin
      read_pipe    <= {read_pipe[2:0], acc_rd};
      acc_rd_error <= acc_rd & (busy | hold);
      rd_men       <= ~hold & (issued | read_take);
    end
  end

  always_ff @(posedge gclk) begin
    rd_addr <= issued ? {seq_group, pick_word} : acc_rd_addr;
    if (acc_rd) begin
      read_served <= ~busy & ~hold;
    end
    if (read_pipe[3]) begin
      acc_rd_data <= read_served ? acc_dout : 32'd0;
    end
  end

  // run the datapath clock while busy or reading
  assign gate_on = busy | acc_rd | (|read_pipe) | hold;

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (gate_on),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  sram_2p_256x32 u_mem_acc (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .wr_men     (wr_men),
    .wr_addr    (wr_addr),
    .wr_din     (wr_din),
    .rd_men     (rd_men),
    .rd_addr    (rd_addr),
    .dout       (acc_dout),
    .bist_stage_en   (bist_stage_en),
    .bist_stage_men  (bist_stage_men),
    .bist_stage_wen  (bist_stage_wen),
    .bist_stage_addr (bist_stage_addr),
    .bist_stage_data (bist_stage_data),
    .bist_clear (bist_clear),
    .bist_misr  (bist_misr),
    .bist_fail  (bist_fail)
  );

endmodule
