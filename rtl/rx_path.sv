// Receive path

module rx_path #(
  parameter int TAPS = 8
) (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            test_mode,
  input  logic            rxin_valid,
  input  logic [15:0]     rxin_i,
  input  logic [15:0]     rxin_q,
  input  logic            agc_strobe,
  input  logic [2:0]      agc_state,
  output logic            rxout_valid,
  output logic [15:0]     rxout_i,
  output logic [15:0]     rxout_q,
  input  logic            ref0_valid,
  input  logic [15:0]     ref0_data,
  input  logic            ref1_valid,
  input  logic [15:0]     ref1_data,
  input  logic            ref_sel,
  input  logic            adapt,
  input  logic [3:0]      mu,
  input  logic [7:0]      delay,
  input  logic            coef_wr,
  input  logic [3:0]      coef_wr_tap,
  input  logic [31:0]     coef_wr_data,
  input  logic [3:0]      coef_rd_tap,
  output logic [31:0]     coef_rd_data,
  output logic [2:0]      gain_state,
  output logic [7:0]      gain_saved,
  output logic            overrun,
  output logic            slip,
  output logic            underrun,
  input  logic            hold,
  input  logic            corr_on,
  input  logic [7:0]      corr_lag,
  output logic            corr_sample,
  output logic [15:0]     corr_x_i,
  output logic [15:0]     corr_x_q,
  output logic            corr_ref_valid,
  output logic [15:0]     corr_ref,
  input  logic            bist_stage_en,
  input  logic            bist_stage_men,
  input  logic            bist_stage_wen,
  input  logic [7:0]      bist_stage_addr,
  input  logic            bist_stage_data,
  input  logic            bist_clear,
  output logic [1:0][31:0] bist_misr,
  output logic [1:0]      bist_fail
);

  logic                  rst_n;
  logic                  start;
  logic [4:0]            phase;
  logic                  gain_strobe;
  logic [2:0]            gain_request;
  logic [1:0]            error_sign_i;
  logic [1:0]            error_sign_q;
  logic [15:0]           estimate_i;
  logic [15:0]           estimate_q;
  logic [15:0]           prefetch;
  logic [63:0]           save_word;
  logic                  gain_switch;
  logic                  load_en;
  logic [2:0]            load_word;
  logic [63:0]           load_data;

  logic                  hist_wr_men;
  logic [7:0]            hist_wr_addr;
  logic [15:0]           hist_wr_din;
  logic                  hist_rd_men;
  logic [7:0]            hist_rd_addr;
  logic [15:0]           hist_dout;

  logic                  store_men;
  logic                  store_wen;
  logic [5:0]            store_addr;
  logic [63:0]           store_din;
  logic [63:0]           store_bmask;
  logic [63:0]           store_dout;

  reset_stage u_reset_stage (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // The BIST broadcast's first stage goes on to the wrappers, each of which takes the second
  // stage beside its macro.

  rx_cancel u_cancel (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .rxin_valid   (rxin_valid),
    .rxin_i       (rxin_i),
    .rxin_q       (rxin_q),
    .agc_strobe   (agc_strobe),
    .agc_state    (agc_state),
    .estimate_i   (estimate_i),
    .estimate_q   (estimate_q),
    .rxout_valid  (rxout_valid),
    .rxout_i      (rxout_i),
    .rxout_q      (rxout_q),
    .start        (start),
    .phase        (phase),
    .overrun      (overrun),
    .gain_strobe  (gain_strobe),
    .gain_request (gain_request),
    .error_sign_i (error_sign_i),
    .error_sign_q (error_sign_q),
    .sample_i     (corr_x_i),
    .sample_q     (corr_x_q)
  );

  ref_history u_history (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .start          (start),
    .phase          (phase),
    .ref0_valid     (ref0_valid),
    .ref0_data      (ref0_data),
    .ref1_valid     (ref1_valid),
    .ref1_data      (ref1_data),
    .ref_sel        (ref_sel),
    .delay          (delay),
    .slip           (slip),
    .underrun       (underrun),
    .prefetch       (prefetch),
    .corr_on        (corr_on),
    .corr_lag       (corr_lag),
    .corr_sample    (corr_sample),
    .corr_ref_valid (corr_ref_valid),
    .corr_ref       (corr_ref),
    .wr_men         (hist_wr_men),
    .wr_addr        (hist_wr_addr),
    .wr_din         (hist_wr_din),
    .rd_men         (hist_rd_men),
    .rd_addr        (hist_rd_addr),
    .dout           (hist_dout)
  );

  lms_path #(
    .TAPS (TAPS)
  ) u_lms (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .hold         (hold),
    .start        (start),
    .phase        (phase),
    .prefetch     (prefetch),
    .adapt        (adapt),
    .mu           (mu),
    .gain_switch  (gain_switch),
    .error_sign_i (error_sign_i),
    .error_sign_q (error_sign_q),
    .coef_wr      (coef_wr),
    .coef_wr_tap  (coef_wr_tap),
    .coef_wr_data (coef_wr_data),
    .coef_rd_tap  (coef_rd_tap),
    .coef_rd_data (coef_rd_data),
    .load_en      (load_en),
    .load_word    (load_word),
    .load_data    (load_data),
    .save_word    (save_word),
    .estimate_i   (estimate_i),
    .estimate_q   (estimate_q)
  );

  coef_store #(
    .TAPS (TAPS)
  ) u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .start        (start),
    .phase        (phase),
    .gain_strobe  (gain_strobe),
    .gain_request (gain_request),
    .save_word    (save_word),
    .gain_state   (gain_state),
    .gain_saved   (gain_saved),
    .gain_switch  (gain_switch),
    .load_en      (load_en),
    .load_word    (load_word),
    .load_data    (load_data),
    .men          (store_men),
    .wen          (store_wen),
    .addr         (store_addr),
    .din          (store_din),
    .bmask        (store_bmask),
    .dout         (store_dout)
  );

  // keep the reference history in macro 1
  sram_2p_256x16 u_mem_hist (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .wr_men     (hist_wr_men),
    .wr_addr    (hist_wr_addr),
    .wr_din     (hist_wr_din),
    .rd_men     (hist_rd_men),
    .rd_addr    (hist_rd_addr),
    .dout       (hist_dout),
    .bist_stage_en   (bist_stage_en),
    .bist_stage_men  (bist_stage_men),
    .bist_stage_wen  (bist_stage_wen),
    .bist_stage_addr (bist_stage_addr),
    .bist_stage_data (bist_stage_data),
    .bist_clear (bist_clear),
    .bist_misr  (bist_misr[1]),
    .bist_fail  (bist_fail[1])
  );

  // keep the gain-state slots in macro 0
  sram_1p_64x64 u_mem_coef (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (store_men),
    .wen        (store_wen),
    .addr       (store_addr),
    .din        (store_din),
    .bmask      (store_bmask),
    .dout       (store_dout),
    .bist_stage_en   (bist_stage_en),
    .bist_stage_men  (bist_stage_men),
    .bist_stage_wen  (bist_stage_wen),
    .bist_stage_addr (bist_stage_addr),
    .bist_stage_data (bist_stage_data),
    .bist_clear (bist_clear),
    .bist_misr  (bist_misr[0]),
    .bist_fail  (bist_fail[0])
  );

endmodule
