// Register port across a core reset

`timescale 1ns/1ps

module settle_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        core_rst_n;
  logic        late_rst_n;
  real         phase;
  real         reg_period;
  real         release_ns;

  // Release the core synchronizer one clk period late, as a metastable first stage would
  assign #(7.299, 0) late_rst_n = rst_n;

  reset_sync u_core_rst (
    .clk       (clk),
    .arst_n    (late_rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  reg_bank u_reg (
    .reg_clk      (reg_clk),
    .reg_arst_n   (reg_rst_n),
    .core_arst_n  (rst_n),
    .test_mode    (1'b0),
    .reg_req      (reg_req),
    .reg_we       (1'b0),
    .reg_addr     (16'h0000),
    .reg_wdata    (32'h0),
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

  // run both clocks
  initial begin
    if (!$value$plusargs("phase=%f", phase))
      phase = 0.0;
    #(phase);
    forever #3.6495 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("reg_period=%f", reg_period))
      reg_period = 20.0;
    forever #(reg_period / 2) reg_clk = ~reg_clk;
  end

  // Hold a read of ID through a core reset and wait for its acknowledge
  initial begin
    if (!$value$plusargs("release=%f", release_ns))
      release_ns = 60.0;
    #5 reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    #1 reg_req = 1'b1;
    #0.3 rst_n = 1'b0;
    #(release_ns) rst_n = 1'b1;
    fork
      begin
        @(posedge reg_ack);
        if (reg_rdata !== 32'h494D_3243)
          $display("SETTLE FAIL: read %h", reg_rdata);
        else
          $display("SETTLE PASS");
      end
      begin
        #3000;
        $display("SETTLE FAIL: no acknowledge, core port state %0d", u_reg.u_port.core_state);
      end
    join_any
    $finish;
  end

endmodule
