// IM2 canceller top

module im2c #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tx0_valid,
  input  logic [13:0] tx0_i,
  input  logic [13:0] tx0_q,
  input  logic        tx1_valid,
  input  logic [13:0] tx1_i,
  input  logic [13:0] tx1_q,

  input  logic        rxin0_valid,
  input  logic [15:0] rxin0_i,
  input  logic [15:0] rxin0_q,
  input  logic        rxin1_valid,
  input  logic [15:0] rxin1_i,
  input  logic [15:0] rxin1_q,
  input  logic        rxin2_valid,
  input  logic [15:0] rxin2_i,
  input  logic [15:0] rxin2_q,
  input  logic        rxin3_valid,
  input  logic [15:0] rxin3_i,
  input  logic [15:0] rxin3_q,

  input  logic        agc0_strobe,
  input  logic [2:0]  agc0_state,
  input  logic        agc1_strobe,
  input  logic [2:0]  agc1_state,
  input  logic        agc2_strobe,
  input  logic [2:0]  agc2_state,
  input  logic        agc3_strobe,
  input  logic [2:0]  agc3_state,

  output logic        rxout0_valid,
  output logic [15:0] rxout0_i,
  output logic [15:0] rxout0_q,
  output logic        rxout1_valid,
  output logic [15:0] rxout1_i,
  output logic [15:0] rxout1_q,
  output logic        rxout2_valid,
  output logic [15:0] rxout2_i,
  output logic [15:0] rxout2_q,
  output logic        rxout3_valid,
  output logic [15:0] rxout3_i,
  output logic [15:0] rxout3_q,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                  core_rst_n;

  logic [1:0]            tx_valid;
  logic [1:0][13:0]      tx_i;
  logic [1:0][13:0]      tx_q;
  logic [1:0]            leak_wr;
  logic [2:0]            leak_tap;
  logic [15:0]           leak_wr_data;
  logic                  read_misr;
  logic [2:0]            read_index;
  logic [1:0][31:0]      tx_read_word;
  logic                  txreq_valid;
  logic                  txreq_write;
  logic [4:0]            txreq_target;
  logic [15:0]           txreq_wdata;
  logic [31:0]           tx_word;
  logic [1:0]            tx_overrun;
  logic [1:0]            ref_valid;
  logic [1:0][15:0]      ref_data;
  logic [1:0][1:0][31:0] tx_misr;
  logic [1:0][1:0]       tx_fail;

  logic [3:0]            rxin_valid;
  logic [3:0][15:0]      rxin_i;
  logic [3:0][15:0]      rxin_q;
  logic [3:0]            agc_strobe;
  logic [3:0][2:0]       agc_state;
  logic [3:0]            rxout_valid;
  logic [3:0][15:0]      rxout_i;
  logic [3:0][15:0]      rxout_q;
  logic [3:0]            ref_sel;
  logic [3:0]            adapt;
  logic [3:0][3:0]       mu;
  logic [3:0][7:0]       delay;
  logic [3:0]            coef_wr;
  logic [3:0][3:0]       coef_tap;
  logic [31:0]           coef_wr_data;
  logic [3:0][31:0]      coef_rd_data;
  logic [3:0][2:0]       gain_state;
  logic [3:0][7:0]       gain_saved;
  logic [3:0]            rx_overrun;
  logic [3:0]            slip;
  logic [3:0]            underrun;
  logic [3:0][1:0][31:0] rx_misr;
  logic [3:0][1:0]       rx_fail;

  logic                  corr_start;
  logic [1:0]            corr_path;
  logic [3:0]            corr_m;
  logic [7:0]            corr_base;
  logic                  corr_busy;
  logic                  corr_done;
  logic                  corr_refused;
  logic [3:0]            corr_on;
  logic [7:0]            corr_lag;
  logic [3:0]            corr_sample;
  logic [3:0][15:0]      corr_x_i;
  logic [3:0][15:0]      corr_x_q;
  logic [3:0]            corr_ref_valid;
  logic [3:0][15:0]      corr_ref;
  logic                  acc_rd;
  logic [7:0]            acc_rd_addr;
  logic [31:0]           acc_rd_data;
  logic                  acc_rd_error;
  logic [31:0]           acc_misr;
  logic                  acc_fail;

  logic                  bist_start;
  logic [2:0]            bist_group;
  logic                  bist_busy;
  logic                  bist_done;
  logic                  bist_refused;
  logic [1:0]            hold_tx_next;
  logic [1:0]            clear_tx_next;
  logic [4:0]            stage_group_en;
  logic                  stage_men;
  logic                  stage_wen;
  logic [7:0]            stage_addr;
  logic                  stage_data;
  logic [3:0]            hold_rx;
  logic                  hold_corr;
  logic [4:0]            bist_group_clear;
  logic [12:4][31:0]     bist_misr;
  logic [12:0]           bist_fail;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  reset_sync u_core_rst (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // gather port buses
  assign tx_valid   = {tx1_valid, tx0_valid};
  assign tx_i       = {tx1_i, tx0_i};
  assign tx_q       = {tx1_q, tx0_q};
  assign rxin_valid = {rxin3_valid, rxin2_valid, rxin1_valid, rxin0_valid};
  assign rxin_i     = {rxin3_i, rxin2_i, rxin1_i, rxin0_i};
  assign rxin_q     = {rxin3_q, rxin2_q, rxin1_q, rxin0_q};
  assign agc_strobe = {agc3_strobe, agc2_strobe, agc1_strobe, agc0_strobe};
  assign agc_state  = {agc3_state, agc2_state, agc1_state, agc0_state};

  assign {rxout3_valid, rxout2_valid, rxout1_valid, rxout0_valid} = rxout_valid;
  assign {rxout3_i, rxout2_i, rxout1_i, rxout0_i} = rxout_i;
  assign {rxout3_q, rxout2_q, rxout1_q, rxout0_q} = rxout_q;

  // transmit paths
  for (genvar t = 0; t < 2; t++) begin : g_tx
    tx_path u_tx (
      .clk             (clk),
      .core_rst_n      (core_rst_n),
      .test_mode       (test_mode),
      .tx_valid        (tx_valid[t]),
      .tx_i            (tx_i[t]),
      .tx_q            (tx_q[t]),
      .leak_wr         (leak_wr[t]),
      .leak_tap        (leak_tap),
      .leak_wr_data    (leak_wr_data),
      .read_misr       (read_misr),
      .read_index      (read_index),
      .read_word       (tx_read_word[t]),
      .hold_next       (hold_tx_next[t]),
      .ref_valid       (ref_valid[t]),
      .ref_data        (ref_data[t]),
      .overrun         (tx_overrun[t]),
      .bist_stage_en   (stage_group_en[t]),
      .bist_stage_men  (stage_men),
      .bist_stage_wen  (stage_wen),
      .bist_stage_addr (stage_addr),
      .bist_stage_data (stage_data),
      .bist_clear_next (clear_tx_next[t]),
      .bist_misr       (tx_misr[t]),
      .bist_fail       (tx_fail[t])
    );
  end

  tx_regs u_txreg (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .req_valid    (txreq_valid),
    .req_write    (txreq_write),
    .req_target   (txreq_target),
    .req_wdata    (txreq_wdata),
    .rd_word      (tx_word),
    .leak_wr      (leak_wr),
    .leak_tap     (leak_tap),
    .leak_wr_data (leak_wr_data),
    .read_misr    (read_misr),
    .read_index   (read_index),
    .path_word    (tx_read_word)
  );

  // receive paths
  for (genvar p = 0; p < 4; p++) begin : g_rx
    rx_path #(
      .TAPS (TAPS)
    ) u_rx (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .test_mode      (test_mode),
      .rxin_valid     (rxin_valid[p]),
      .rxin_i         (rxin_i[p]),
      .rxin_q         (rxin_q[p]),
      .agc_strobe     (agc_strobe[p]),
      .agc_state      (agc_state[p]),
      .rxout_valid    (rxout_valid[p]),
      .rxout_i        (rxout_i[p]),
      .rxout_q        (rxout_q[p]),
      .ref0_valid     (ref_valid[0]),
      .ref0_data      (ref_data[0]),
      .ref1_valid     (ref_valid[1]),
      .ref1_data      (ref_data[1]),
      .ref_sel        (ref_sel[p]),
      .adapt          (adapt[p]),
      .mu             (mu[p]),
      .delay          (delay[p]),
      .coef_wr        (coef_wr[p]),
      .coef_wr_tap    (coef_tap[p]),
      .coef_wr_data   (coef_wr_data),
      .coef_rd_tap    (coef_tap[p]),
      .coef_rd_data   (coef_rd_data[p]),
      .gain_state     (gain_state[p]),
      .gain_saved     (gain_saved[p]),
      .overrun        (rx_overrun[p]),
      .slip           (slip[p]),
      .underrun       (underrun[p]),
      .hold           (hold_rx[p]),
      .corr_on        (corr_on[p]),
      .corr_lag       (corr_lag),
      .corr_sample    (corr_sample[p]),
      .corr_x_i       (corr_x_i[p]),
      .corr_x_q       (corr_x_q[p]),
      .corr_ref_valid (corr_ref_valid[p]),
      .corr_ref       (corr_ref[p]),
      .bist_stage_en   (stage_group_en[2 + p / 2]),
      .bist_stage_men  (stage_men),
      .bist_stage_wen  (stage_wen),
      .bist_stage_addr (stage_addr),
      .bist_stage_data (stage_data),
      .bist_clear     (bist_group_clear[2 + p / 2]),
      .bist_misr      (rx_misr[p]),
      .bist_fail      (rx_fail[p])
    );
  end

  correlator #(
    .TAPS (TAPS)
  ) u_corr (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .start        (corr_start),
    .path         (corr_path),
    .m            (corr_m),
    .base         (corr_base),
    .bist_busy    (bist_busy),
    .hold         (hold_corr),
    .busy         (corr_busy),
    .done         (corr_done),
    .refused      (corr_refused),
    .corr_on      (corr_on),
    .corr_lag     (corr_lag),
    .sample       (corr_sample),
    .x_i          (corr_x_i),
    .x_q          (corr_x_q),
    .ref_valid    (corr_ref_valid),
    .ref_data     (corr_ref),
    .acc_rd       (acc_rd),
    .acc_rd_addr  (acc_rd_addr),
    .acc_rd_data  (acc_rd_data),
    .acc_rd_error (acc_rd_error),
    .bist_stage_en   (stage_group_en[4]),
    .bist_stage_men  (stage_men),
    .bist_stage_wen  (stage_wen),
    .bist_stage_addr (stage_addr),
    .bist_stage_data (stage_data),
    .bist_clear   (bist_group_clear[4]),
    .bist_misr    (acc_misr),
    .bist_fail    (acc_fail)
  );

  mbist u_bist (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .start       (bist_start),
    .group       (bist_group),
    .corr_busy   (corr_busy),
    .busy        (bist_busy),
    .done        (bist_done),
    .refused     (bist_refused),
    .hold_tx_next    (hold_tx_next),
    .clear_tx_next   (clear_tx_next),
    .hold_rx     (hold_rx),
    .hold_corr   (hold_corr),
    .group_clear (bist_group_clear),
    .stage_group_en (stage_group_en),
    .stage_men   (stage_men),
    .stage_wen   (stage_wen),
    .stage_addr  (stage_addr),
    .stage_data  (stage_data)
  );

  // Macro index order of the BIST registers. The transmit signatures (0 to 3) are read
  // through the transmit register slice.
  assign bist_misr = {acc_misr,
                      rx_misr[3][1], rx_misr[2][1], rx_misr[1][1], rx_misr[0][1],
                      rx_misr[3][0], rx_misr[2][0], rx_misr[1][0], rx_misr[0][0]};
  assign bist_fail = {acc_fail,
                      rx_fail[3][1], rx_fail[2][1], rx_fail[1][1], rx_fail[0][1],
                      rx_fail[3][0], rx_fail[2][0], rx_fail[1][0], rx_fail[0][0],
                      tx_fail[1][1], tx_fail[1][0], tx_fail[0][1], tx_fail[0][0]};

  reg_bank #(
    .TAPS (TAPS)
  ) u_reg (
    .reg_clk        (reg_clk),
    .reg_arst_n     (reg_rst_n),
    .core_arst_n    (rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .txreq_valid    (txreq_valid),
    .txreq_write    (txreq_write),
    .txreq_target   (txreq_target),
    .txreq_wdata    (txreq_wdata),
    .tx_word        (tx_word),
    .ref_sel        (ref_sel),
    .adapt          (adapt),
    .mu             (mu),
    .delay          (delay),
    .coef_wr        (coef_wr),
    .coef_tap       (coef_tap),
    .coef_wr_data   (coef_wr_data),
    .coef_rd_data   (coef_rd_data),
    .gain_state     (gain_state),
    .gain_saved     (gain_saved),
    .rx_overrun     (rx_overrun),
    .slip           (slip),
    .underrun       (underrun),
    .tx_overrun     (tx_overrun),
    .corr_start     (corr_start),
    .corr_path      (corr_path),
    .corr_m         (corr_m),
    .corr_base      (corr_base),
    .corr_busy      (corr_busy),
    .corr_done      (corr_done),
    .corr_refused   (corr_refused),
    .acc_rd         (acc_rd),
    .acc_rd_addr    (acc_rd_addr),
    .acc_rd_data    (acc_rd_data),
    .acc_rd_error   (acc_rd_error),
    .bist_start     (bist_start),
    .bist_group     (bist_group),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail),
    .bist_misr      (bist_misr)
  );

endmodule
