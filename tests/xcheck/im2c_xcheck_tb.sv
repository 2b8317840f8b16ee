// Four-state reset check

`timescale 1ns/1ps

module im2c_xcheck_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        unknown_input;
  logic        two_selects;
  logic        rxin0_valid = 1'b0;
  logic [3:0]  rxout_valid;
  logic        reg_ack;
  logic [7:0]  scan_out;
  logic [15:0] rxout_i [4];
  logic [15:0] rxout_q [4];
  logic [31:0] reg_rdata;
  integer      errors = 0;
  integer      edge_count = 0;

  always #3.6495 clk = ~clk;
  always #10 reg_clk = ~reg_clk;

  im2c dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx0_valid    (1'b0),
    .tx0_i        (14'd0),
    .tx0_q        (14'd0),
    .tx1_valid    (1'b0),
    .tx1_i        (14'd0),
    .tx1_q        (14'd0),
    .rxin0_valid  (rxin0_valid),
    .rxin0_i      (16'd0),
    .rxin0_q      (16'd0),
    .rxin1_valid  (1'b0),
    .rxin1_i      (16'd0),
    .rxin1_q      (16'd0),
    .rxin2_valid  (1'b0),
    .rxin2_i      (16'd0),
    .rxin2_q      (16'd0),
    .rxin3_valid  (1'b0),
    .rxin3_i      (16'd0),
    .rxin3_q      (16'd0),
    .agc0_strobe  (1'b0),
    .agc0_state   (3'd0),
    .agc1_strobe  (1'b0),
    .agc1_state   (3'd0),
    .agc2_strobe  (1'b0),
    .agc2_state   (3'd0),
    .agc3_strobe  (1'b0),
    .agc3_state   (3'd0),
    .rxout0_valid (rxout_valid[0]),
    .rxout0_i     (rxout_i[0]),
    .rxout0_q     (rxout_q[0]),
    .rxout1_valid (rxout_valid[1]),
    .rxout1_i     (rxout_i[1]),
    .rxout1_q     (rxout_q[1]),
    .rxout2_valid (rxout_valid[2]),
    .rxout2_i     (rxout_i[2]),
    .rxout2_q     (rxout_q[2]),
    .rxout3_valid (rxout_valid[3]),
    .rxout3_i     (rxout_i[3]),
    .rxout3_q     (rxout_q[3]),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // count core edges after the reset ports rise
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // check control outputs from the third edge after release
  always @(negedge clk) begin
    if (edge_count > 13) begin
      if ($isunknown(rxout_valid) || $isunknown(reg_ack) || $isunknown(scan_out)) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("XCHECK unknown control output at %0t: rxout_valid=%b reg_ack=%b scan_out=%b",
                   $time, rxout_valid, reg_ack, scan_out);
        end
      end
    end
  end

  initial begin
    unknown_input = $test$plusargs("unknown_input");
    $display("XCHECK start%s", unknown_input ? ", rxin0_valid driven unknown" : "");
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // select two unit words for a read to see reg_bank's one-hot assertion fail
    two_selects = $test$plusargs("two_selects");
    if (two_selects) begin
      repeat (20) @(posedge clk);
      #1;
      force dut.u_reg.read_select = 30'h0000_C000;
      repeat (4) @(posedge clk);
      #1;
      release dut.u_reg.read_select;
    end

    // drive an unknown valid to see the check fail
    if (unknown_input) begin
      repeat (20) @(posedge clk);
      #1;
      rxin0_valid = 1'bx;
    end
    repeat (200) @(posedge clk);
    if (errors == 0) begin
      $display("XCHECK PASS: no unknown control output in 200 cycles after reset");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
