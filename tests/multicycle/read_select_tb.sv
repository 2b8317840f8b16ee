// Read-select multicycle check (constraints/read_select.sdc)
//
// The sign-off times the paths from u_reg.read_select to u_reg.unit_word over two cycles. That
// holds if the port takes a read word only when the select has not changed at any of the three
// core edges before: the unit word that reaches the port was then captured with a select that
// had stood for two cycles. This bench reads every unit word (coefficients, gain words and the
// receive-side signatures) and the other registers through the port, and counts reads that break
// the rule. With +bad_select it moves the select in the middle of a read, and the check must fail.

`timescale 1ns/1ps

module read_select_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [3:0]  rxout_valid;
  logic        reg_ack;
  logic [7:0]  scan_out;
  logic [15:0] rxout_i [4];
  logic [15:0] rxout_q [4];
  logic [31:0] reg_rdata;
  logic [29:0] select_seen [3];
  logic        bad_select;
  logic [29:0] moved_value;
  integer      reads_checked = 0;
  integer      errors = 0;
  integer      moved = 0;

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
    .rxin0_valid  (1'b0),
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
    .reg_req      (reg_req),
    .reg_we       (1'b0),
    .reg_addr     (reg_addr),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );


  // At the core edge where the port takes a read word, the select must equal its value before
  // each of the three edges before it
  always @(posedge clk) begin
    if (rst_n && dut.u_reg.access_done && !dut.u_reg.access_write) begin
      reads_checked = reads_checked + 1;
      if (dut.u_reg.read_select !== select_seen[0] || select_seen[0] !== select_seen[1]
          || select_seen[1] !== select_seen[2]) begin
        errors = errors + 1;
        $display("READ SELECT moved within three edges of a read at %0t: %h %h %h %h", $time,
                 dut.u_reg.read_select, select_seen[0], select_seen[1], select_seen[2]);
      end
    end
    select_seen[2] <= select_seen[1];
    select_seen[1] <= select_seen[0];
    select_seen[0] <= dut.u_reg.read_select;
  end

  // With +bad_select, move the select at the fourth edge of the first unit-word read
  always @(posedge clk) begin
    if (bad_select && moved == 0 && dut.u_reg.read_count == 3'd4 && dut.u_reg.read_select != '0) begin
      #0.5;
      moved_value = dut.u_reg.read_select ^ 30'h0000_8000;
      force dut.u_reg.read_select = moved_value;
      moved = 1;
      @(posedge clk);
      #0.5;
      release dut.u_reg.read_select;
    end
  end

  task automatic port_read(input logic [15:0] addr);
    @(posedge reg_clk);
    #1;
    reg_addr = addr;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    bad_select = $test$plusargs("bad_select");
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // every unit word: coefficients and gain words of each path, receive-side signatures
    for (int p = 0; p < 4; p++) begin
      port_read(16'h0201 | 16'(p << 6));
      for (int t = 0; t < 8; t++)
        port_read(16'h0210 | 16'(p << 6) | 16'(t));
    end
    for (int m = 4; m <= 12; m++)
      port_read(16'h0510 | 16'(m));
    // and the other registers between them
    port_read(16'h0000);
    port_read(16'h0002);
    port_read(16'h0201);
    port_read(16'h0501);
    port_read(16'h0210);

    if (reads_checked < 50) begin
      errors = errors + 1;
      $display("READ SELECT only %0d reads checked", reads_checked);
    end
    if (bad_select && moved == 0) begin
      errors = errors + 1;
      $display("READ SELECT the select was never moved");
    end
    if (errors == 0)
      $display("READ SELECT PASS: %0d reads, the select stood for three edges before each", reads_checked);
    else
      $display("READ SELECT FAIL: %0d of %0d reads", errors, reads_checked);
    $finish;
  end

endmodule
