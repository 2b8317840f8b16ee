// Register port with a core reset at a reg_clk edge

`timescale 1ns/1ps

module split_side (
  input  logic clk,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic rst_n
);

  logic        core_rst_n;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        op_write = 1'b0;
  logic [15:0] op_addr = '0;
  logic [31:0] op_wdata = '0;
  bit          op_live = 1'b0;
  int          errors = 0;
  string       first_error = "";

  reset_sync u_core_rst (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  reg_bank u_reg (
    .reg_clk      (reg_clk),
    .reg_arst_n   (reg_rst_n),
    .core_arst_n  (rst_n),
    .test_mode    (1'b0),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .txreq_valid  (),
    .txreq_write  (),
    .txreq_target (),
    .txreq_wdata  (),
    .tx_word      ('0),
    .ref_sel      (),
    .adapt        (),
    .mu           (),
    .delay        (),
    .coef_wr      (),
    .coef_tap     (),
    .coef_wr_data (),
    .coef_rd_data ('0),
    .gain_state   ('0),
    .gain_saved   ('0),
    .rx_overrun   ('0),
    .slip         ('0),
    .underrun     ('0),
    .tx_overrun   ('0),
    .corr_start   (),
    .corr_path    (),
    .corr_m       (),
    .corr_base    (),
    .corr_busy    (1'b0),
    .corr_done    (1'b0),
    .corr_refused (1'b0),
    .acc_rd       (),
    .acc_rd_addr  (),
    .acc_rd_data  ('0),
    .acc_rd_error (1'b0),
    .bist_start   (),
    .bist_group   (),
    .bist_busy    (1'b0),
    .bist_done    (1'b0),
    .bist_refused (1'b0),
    .bist_fail    ('0),
    .bist_misr    ('0)
  );

  function automatic void fail(string text);
    if (errors == 0)
      first_error = text;
    errors++;
  endfunction

  // Check that every access reaching the core is the one in flight
  always @(posedge clk) begin
    if (u_reg.u_port.access_valid === 1'b1) begin
      if (!op_live)
        fail($sformatf("access to %h with no request in flight", u_reg.u_port.access_addr));
      else if (u_reg.u_port.access_write !== op_write || u_reg.u_port.access_addr !== op_addr
               || (op_write && u_reg.u_port.access_wdata !== op_wdata))
        fail($sformatf("access %0d %h %h while the master sent %0d %h %h",
                       u_reg.u_port.access_write, u_reg.u_port.access_addr, u_reg.u_port.access_wdata,
                       op_write, op_addr, op_wdata));
    end
  end

  // Make one transfer and time its acknowledge
  task automatic transfer(input bit write, input logic [15:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output realtime ack_time);
    int edges;

    @(posedge reg_clk);
    #1.0;
    op_write  = write;
    op_addr   = addr;
    op_wdata  = data;
    op_live   = 1'b1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = data;
    edges = 0;
    rdata = 'x;
    ack_time = 0.0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 300);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for %0d %h, port state %0d, request level %0d, core state %0d",
                     write, addr, u_reg.u_port.port_state, u_reg.u_port.req_level, u_reg.u_port.core_state));
      return;
    end
    ack_time = $realtime;
    rdata = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 20);
    if (reg_ack !== 1'b0)
      fail($sformatf("acknowledge of %h stays high after the request fell", addr));
    op_live = 1'b0;
  endtask

endmodule

module split_tb;

  localparam logic [31:0] ID_VALUE = 32'h494D_3243;

  logic    clk = 1'b0;
  logic    reg_clk = 1'b0;
  logic    reg_rst_n = 1'b0;
  logic    rst_n_a = 1'b1;
  logic    rst_n_b = 1'b1;
  real     phase;
  real     width;
  int      split_edge;
  string   kind;
  string   group;
  realtime fall_time;
  bit      split_done = 1'b0;
  string   differ = "";

  split_side side_a (.clk(clk), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .rst_n(rst_n_a));
  split_side side_b (.clk(clk), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .rst_n(rst_n_b));

  // run both clocks
  initial begin
    if (!$value$plusargs("phase=%f", phase))
      phase = 0.0;
    #(phase);
    forever #3.6495 clk = ~clk;
  end

  initial forever #10.0 reg_clk = ~reg_clk;

  // Play the same transfers on both sides
  task automatic play(input bit on_b);
    logic [31:0] rdata;
    realtime     ack_time;
    bit          write;

    write = (kind == "write");
    if (write) begin
      if (on_b) side_b.transfer(1'b1, 16'h0240, 32'h0000_2C62, rdata, ack_time);
      else      side_a.transfer(1'b1, 16'h0240, 32'h0000_2C62, rdata, ack_time);
    end else begin
      if (on_b) side_b.transfer(1'b0, 16'h0001, '0, rdata, ack_time);
      else      side_a.transfer(1'b0, 16'h0001, '0, rdata, ack_time);
    end

    if (write) begin
      if (on_b) side_b.transfer(1'b1, 16'h0200, 32'h0000_1A51, rdata, ack_time);
      else      side_a.transfer(1'b1, 16'h0200, 32'h0000_1A51, rdata, ack_time);
      // The port acts on the reset by the fourth reg_clk edge after rst_n falls. An access
      // the core finished before the reset may be acknowledged up to then, and the
      // reset clears it. A later acknowledge must be for the write made again.
      if (ack_time - 20.0 > fall_time + 80.0) begin
        if (on_b) side_b.transfer(1'b0, 16'h0200, '0, rdata, ack_time);
        else      side_a.transfer(1'b0, 16'h0200, '0, rdata, ack_time);
        if (rdata !== 32'h0000_1A51) begin
          if (on_b) side_b.fail($sformatf("CFG of path 0 reads %h after the reset, expected 00001a51", rdata));
          else      side_a.fail($sformatf("CFG of path 0 reads %h after the reset, expected 00001a51", rdata));
        end
      end
    end else begin
      if (on_b) side_b.transfer(1'b0, 16'h0000, '0, rdata, ack_time);
      else      side_a.transfer(1'b0, 16'h0000, '0, rdata, ack_time);
      if (rdata !== ID_VALUE) begin
        if (on_b) side_b.fail($sformatf("ID reads %h", rdata));
        else      side_a.fail($sformatf("ID reads %h", rdata));
      end
    end
  endtask

  // Compare the port registers that must not see rst_n at the edge
  task automatic compare();
    if (side_a.u_reg.u_port.port_state !== side_b.u_reg.u_port.port_state) differ = {differ, " port_state"};
    if (side_a.u_reg.u_port.req_level !== side_b.u_reg.u_port.req_level) differ = {differ, " req_level"};
    if (side_a.u_reg.u_port.reg_ack !== side_b.u_reg.u_port.reg_ack) differ = {differ, " reg_ack"};
    if (side_a.u_reg.u_port.reg_rdata !== side_b.u_reg.u_port.reg_rdata) differ = {differ, " reg_rdata"};
    if (side_a.u_reg.u_port.hold_we !== side_b.u_reg.u_port.hold_we
        || side_a.u_reg.u_port.hold_addr !== side_b.u_reg.u_port.hold_addr
        || side_a.u_reg.u_port.hold_wdata !== side_b.u_reg.u_port.hold_wdata) differ = {differ, " hold"};
    if (side_a.u_reg.u_port.u_ready_sync.stage2 !== side_b.u_reg.u_port.u_ready_sync.stage2) differ = {differ, " ready_stage2"};
    if (side_a.u_reg.u_port.u_ack_sync.stage2 !== side_b.u_reg.u_port.u_ack_sync.stage2) differ = {differ, " ack_stage2"};
  endtask

  // Give side A side B's value of one group, as if those registers had missed the reset at the edge
  task automatic copy_group();
    case (group)
      "none", "b": ;
      "port_state": side_a.u_reg.u_port.port_state = side_b.u_reg.u_port.port_state;
      "req_level": side_a.u_reg.u_port.req_level = side_b.u_reg.u_port.req_level;
      "reg_ack": side_a.u_reg.u_port.reg_ack = side_b.u_reg.u_port.reg_ack;
      "reg_rdata": side_a.u_reg.u_port.reg_rdata = side_b.u_reg.u_port.reg_rdata;
      "hold": begin
        side_a.u_reg.u_port.hold_we = side_b.u_reg.u_port.hold_we;
        side_a.u_reg.u_port.hold_addr = side_b.u_reg.u_port.hold_addr;
        side_a.u_reg.u_port.hold_wdata = side_b.u_reg.u_port.hold_wdata;
      end
      "ready_stage1": side_a.u_reg.u_port.u_ready_sync.stage1 = side_b.u_reg.u_port.u_ready_sync.stage1;
      "ack_stage1": side_a.u_reg.u_port.u_ack_sync.stage1 = side_b.u_reg.u_port.u_ack_sync.stage1;
`ifndef NO_ALIVE_SYNC
      "alive_stage1": side_a.u_reg.u_port.u_alive_sync.stage1 = side_b.u_reg.u_port.u_alive_sync.stage1;
`endif
      default: begin
        $display("SPLIT FAIL: unknown group %s", group);
        $finish;
      end
    endcase
  endtask

  // Drop rst_n just before reg_clk edge split_edge of the second transfer on side A and just after it on side B
  initial begin
    if (!$value$plusargs("edge=%d", split_edge))
      split_edge = 1;
    if (!$value$plusargs("width=%f", width))
      width = 50.0;
    if (!$value$plusargs("kind=%s", kind))
      kind = "write";
    if (!$value$plusargs("group=%s", group))
      group = "none";
    fall_time = 1.0e9;
    wait (side_a.reg_req && side_a.op_addr != 16'h0240 && side_a.op_addr != 16'h0001);
    repeat (split_edge - 1) @(posedge reg_clk);
    @(negedge reg_clk);
    #9.9 rst_n_a = 1'b0;
    #0.2 rst_n_b = 1'b0;
    #0.1 compare();
    copy_group();
    split_done = 1'b1;
    fall_time = $realtime - (group == "b" ? 0.1 : 0.3);
    #(width - 0.3) rst_n_a = 1'b1;
    #0.2 rst_n_b = 1'b1;
  end

  // Reset, then play the transfers on both sides and judge one
  initial begin
    #5.0 reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    fork
      play(1'b0);
      play(1'b1);
    join
    repeat (4) @(posedge reg_clk);
    if (!split_done) begin
      $display("SPLIT FAIL: the transfers ended before edge %0d", split_edge);
    end else begin
      if (differ != "")
        $display("SPLIT FAIL: rst_n reaches%s at the edge", differ);
      if (group == "b" && side_b.errors != 0)
        $display("SPLIT FAIL: %s", side_b.first_error);
      if (group != "b" && side_a.errors != 0)
        $display("SPLIT FAIL: %s", side_a.first_error);
      if (differ == "" && side_a.errors == 0 && side_b.errors == 0)
        $display("SPLIT PASS");
      else if (differ == "" && group != "b" && side_a.errors == 0)
        $display("SPLIT PASS");
      else if (differ == "" && group == "b" && side_b.errors == 0)
        $display("SPLIT PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #40000;
    $display("SPLIT FAIL: watchdog");
    $finish;
  end

endmodule
