// Register bank

module reg_bank #(
  parameter int TAPS = 8
) (
  input  logic                  reg_clk,
  input  logic                  reg_arst_n,
  input  logic                  core_arst_n,
  input  logic                  test_mode,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  input  logic                  clk,
  input  logic                  core_rst_n,
  output logic                  txreq_valid,
  output logic                  txreq_write,
  output logic [4:0]            txreq_target,
  output logic [15:0]           txreq_wdata,
  input  logic [31:0]           tx_word,
  output logic [3:0]            ref_sel,
  output logic [3:0]            adapt,
  output logic [3:0][3:0]       mu,
  output logic [3:0][7:0]       delay,
  output logic [3:0]            coef_wr,
  output logic [3:0][3:0]       coef_tap,
  output logic [31:0]           coef_wr_data,
  input  logic [3:0][31:0]      coef_rd_data,
  input  logic [3:0][2:0]       gain_state,
  input  logic [3:0][7:0]       gain_saved,
  input  logic [3:0]            rx_overrun,
  input  logic [3:0]            slip,
  input  logic [3:0]            underrun,
  input  logic [1:0]            tx_overrun,
  output logic                  corr_start,
  output logic [1:0]            corr_path,
  output logic [3:0]            corr_m,
  output logic [7:0]            corr_base,
  input  logic                  corr_busy,
  input  logic                  corr_done,
  input  logic                  corr_refused,
  output logic                  acc_rd,
  output logic [7:0]            acc_rd_addr,
  input  logic [31:0]           acc_rd_data,
  input  logic                  acc_rd_error,
  output logic                  bist_start,
  output logic [2:0]            bist_group,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic                  bist_refused,
  input  logic [12:0]           bist_fail,
  input  logic [12:4][31:0]     bist_misr
);

  localparam logic [31:0] ID_VALUE    = 32'h494D_3243;
  localparam logic [7:0]  TAPS_VALUE  = 8'(TAPS);
  localparam logic [2:0]  READ_CYCLES = 3'd6;
  localparam logic [7:0]  DELAY_RESET = 8'd16;

  typedef struct packed {
    logic        id;
    logic        param;
    logic        status;
    logic        tx;
    logic [3:0]  cfg;
    logic [3:0]  gain;
    logic [3:0]  coef;
    logic        corr_ctrl;
    logic        corr_status;
    logic        acc;
    logic        bist_ctrl;
    logic        bist_status;
    logic [8:0]  misr;
  } read_select_t;

  logic        rst_n;

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  logic        write_now;
  logic        read_now;
  logic [2:0]  read_count;

  logic [7:0]  page;
  logic [1:0]  path;
  logic [3:0]  misr_index;
  logic        hit_id;
  logic        hit_param;
  logic        hit_status;
  logic        hit_leak;
  logic        hit_cfg;
  logic        hit_gain;
  logic        hit_coef;
  logic        hit_corr_ctrl;
  logic        hit_corr_status;
  logic        hit_acc;
  logic        hit_bist_ctrl;
  logic        hit_bist_status;
  logic        hit_misr;
  logic        hit_tx_misr;
  logic        hit_tx;

  logic [13:0] status;
  logic [13:0] status_set;
  logic [13:0] status_clear;
  logic [1:0]  ctrl_path;
  logic [3:0]  ctrl_m;
  logic [7:0]  ctrl_base;
  logic [3:0]  corr_flags;
  logic [3:0]  corr_flags_set;
  logic [3:0]  corr_flags_clear;
  logic [1:0]  bist_flags;
  logic [1:0]  bist_flags_set;
  logic [1:0]  bist_flags_clear;
  logic [3:0]  path_hit;
  read_select_t hits;
  read_select_t read_select;
  logic [3:0]  read_cfg;
  logic [3:0]  read_gain;
  logic [3:0]  read_coef;
  logic [8:0]  read_misr;
  logic [31:0] tx_word_seen;
  logic [3:0]  tx_fail_seen;
  logic [1:0]  tx_overrun_seen;
  logic [16:0] unit_selects;
  logic [31:0] unit_next;
  logic [31:0] unit_word;
  logic [31:0] stage_word;
  logic [31:0] read_stage;

  reset_stage u_reset_stage (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  reg_port u_port (
    .reg_clk      (reg_clk),
    .reg_arst_n   (reg_arst_n),
    .core_arst_n  (core_arst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  assign write_now = access_valid & access_write;
  assign read_now  = access_valid & ~access_write;

  // decode the address
  assign page       = access_addr[15:8];
  assign path       = access_addr[7:6];
  assign misr_index = access_addr[3:0];

  assign hit_id          = (access_addr == 16'h0000);
  assign hit_param       = (access_addr == 16'h0001);
  assign hit_status      = (access_addr == 16'h0002);
  assign hit_leak        = (page == 8'h01) && (access_addr[7:6] == 2'b00) && (access_addr[4:3] == 2'b00);
  assign hit_cfg         = (page == 8'h02) && (access_addr[5:0] == 6'h00);
  assign hit_gain        = (page == 8'h02) && (access_addr[5:0] == 6'h01);
  assign hit_coef        = (page == 8'h02) && (access_addr[5:4] == 2'b01) && ({4'h0, access_addr[3:0]} < TAPS_VALUE);
  assign hit_corr_ctrl   = (access_addr == 16'h0300);
  assign hit_corr_status = (access_addr == 16'h0301);
  assign hit_acc         = (page == 8'h04);
  assign hit_bist_ctrl   = (access_addr == 16'h0500);
  assign hit_bist_status = (access_addr == 16'h0501);
  assign hit_misr        = (access_addr[15:4] == 12'h051) && (misr_index <= 4'd12) && (misr_index >= 4'd4);
  assign hit_tx_misr     = (access_addr[15:4] == 12'h051) && (misr_index <= 4'd3);
  assign hit_tx          = hit_leak | hit_tx_misr;

  // Time a read. The port samples the read word at the sixth edge after the
  // one that raises acc_rd, so the accumulator word may arrive as late as the fifth.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (access_valid) begin
      read_count <= access_write ? 3'd0 : 3'd1;
    end else if (read_count == READ_CYCLES) begin
      read_count <= '0;
    end else if (read_count != 3'd0) begin
      read_count <= read_count + 3'd1;
    end
  end

  assign access_done = write_now | (read_count == READ_CYCLES);

  // Copy the word address for the units at the edge that issues their strobes: one copy
  // of the tap number per receive path, loaded only by an access to that path's page
  // rows, and one copy of the accumulator address, loaded only by an accumulator access.
  // Each long net to a receive path or to the correlator then has one destination and
  // one driver of its own, and the decoder's address stays local. A path's strobe and
  // read word use only its own copy, and the port serializes accesses, so every copy
  // holds the address of the access that its unit serves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_tap    <= '0;
      acc_rd_addr <= '0;
    end else if (access_valid) begin
      coef_tap[path] <= access_addr[3:0];
      if (hit_acc) begin
        acc_rd_addr <= access_addr[7:0];
      end
    end
  end

  assign coef_wr_data = access_wdata;

  // hold the receive path configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_sel <= '0;
      adapt   <= '0;
      mu      <= '0;
      delay   <= {4{DELAY_RESET}};
    end else if (write_now && hit_cfg) begin
      ref_sel[path] <= access_wdata[0];
      adapt[path]   <= access_wdata[1];
      mu[path]      <= access_wdata[7:4];
      delay[path]   <= access_wdata[15:8];
    end
  end

  // Keep the run parameters still while the correlator is busy. A write in
  // that time updates the read-back fields only, and its start is refused.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_path <= '0;
      ctrl_m    <= '0;
      ctrl_base <= '0;
      corr_path <= '0;
      corr_m    <= '0;
      corr_base <= '0;
    end else if (write_now && hit_corr_ctrl) begin
      ctrl_path <= access_wdata[5:4];
      ctrl_m    <= access_wdata[11:8];
      ctrl_base <= access_wdata[23:16];
      if (!corr_busy) begin
        corr_path <= access_wdata[5:4];
        corr_m    <= access_wdata[11:8];
        corr_base <= access_wdata[23:16];
      end
    end
  end

  // select the BIST group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_group <= '0;
    end else if (write_now && hit_bist_ctrl) begin
      bist_group <= access_wdata[6:4];
    end
  end

  // issue strobes one cycle after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr    <= '0;
      corr_start <= 1'b0;
      bist_start <= 1'b0;
      acc_rd     <= 1'b0;
    end else begin
      coef_wr    <= (write_now && hit_coef) ? (4'b0001 << path) : 4'b0000;
      corr_start <= write_now & hit_corr_ctrl & access_wdata[0];
      bist_start <= write_now & hit_bist_ctrl & access_wdata[0];
      acc_rd     <= read_now & hit_acc;
    end
  end

  // Send leakage and transmit signature accesses to the transmit register slice. Only
  // this request and the slice's read word cross the west column to the T band.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txreq_valid  <= 1'b0;
      txreq_write  <= 1'b0;
      txreq_target <= '0;
      txreq_wdata  <= '0;
    end else begin
      txreq_valid <= access_valid & hit_tx;
      if (access_valid && hit_tx) begin
        txreq_write  <= access_write;
        txreq_target <= hit_leak ? {1'b0, access_addr[5], access_addr[2:0]}
                                 : {1'b1, misr_index[1], 2'b00, misr_index[0]};
        txreq_wdata  <= access_wdata[15:0];
      end
    end
  end

  // Register what comes down from the T band before it is used here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_word_seen    <= '0;
      tx_fail_seen    <= '0;
      tx_overrun_seen <= '0;
    end else begin
      tx_word_seen    <= tx_word;
      tx_fail_seen    <= bist_fail[3:0];
      tx_overrun_seen <= tx_overrun;
    end
  end

  // Collect sticky status. An event in the cycle of a clear wins, so it is
  // never lost.
  assign status_set       = {tx_overrun_seen, underrun, slip, rx_overrun};
  assign status_clear     = (write_now && hit_status) ? access_wdata[13:0] : 14'h0;
  assign corr_flags_set   = {acc_rd_error, corr_refused, 1'b0, corr_done};
  assign corr_flags_clear = (write_now && hit_corr_status) ? access_wdata[4:1] : 4'h0;
  assign bist_flags_set   = {bist_refused, bist_done};
  assign bist_flags_clear = (write_now && hit_bist_status) ? access_wdata[2:1] : 2'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status     <= '0;
      corr_flags <= '0;
      bist_flags <= '0;
    end else begin
      status     <= (status & ~status_clear) | status_set;
      corr_flags <= (corr_flags & ~corr_flags_clear) | corr_flags_set;
      bist_flags <= (bist_flags & ~bist_flags_clear) | bist_flags_set;
    end
  end

  // Decode a read into one select bit a register, and one for all of ACC, so that each
  // select drives only its own part of the multiplexer.
  assign path_hit = 4'b0001 << path;

  assign hits = {hit_id,
                 hit_param,
                 hit_status,
                 hit_tx,
                 hit_cfg ? path_hit : 4'h0,
                 hit_gain ? path_hit : 4'h0,
                 hit_coef ? path_hit : 4'h0,
                 hit_corr_ctrl,
                 hit_corr_status,
                 hit_acc,
                 hit_bist_ctrl,
                 hit_bist_status,
                 hit_misr ? 9'(9'h001 << (misr_index - 4'd4)) : 9'h000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else if (read_now) begin
      read_select <= hits;
    end else if (access_done) begin
      read_select <= '0;
    end
  end

  assign read_cfg  = read_select.cfg;
  assign read_gain = read_select.gain;
  assign read_coef = read_select.coef;
  assign read_misr = read_select.misr;

  // Gather the words of the receive paths, their SRAMs and the accumulator macro in a register
  // of their own. They come from across the M band, and through the read multiplexer in one
  // cycle they missed setup by 3.5 ns (run 27). The selects are one-hot (one register, one
  // address), so the word is an AND-OR of the sources: written as a chain of priority
  // assignments, the coefficient words passed thirteen gates on their way, spread over the die,
  // and missed setup by 0.744 ns in run 30.
  always_comb begin
    unit_next = '0;
    for (int p = 0; p < 4; p++) begin
      unit_next = unit_next
                | ({16'h0, gain_saved[p], 5'h0, gain_state[p]} & {32{read_gain[p]}})
                | (coef_rd_data[p] & {32{read_coef[p]}});
    end
    for (int m = 0; m < 9; m++) begin
      unit_next = unit_next | (bist_misr[m + 4] & {32{read_misr[m]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_word <= '0;
    end else begin
      unit_word <= unit_next;
    end
  end

  // check that at most one unit source is selected, as the AND-OR takes for granted
  assign unit_selects = {read_gain, read_coef, read_misr};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((unit_selects & (unit_selects - 17'd1)) == 17'd0)
        else $error("more than one unit word selected for a read");
    end
  end

  // Register the read word one cycle before the port samples it. Every register but ACC is
  // then read in the cycle before the sample, all 32 bits together. ACC comes straight from
  // the correlator's data register, which is loaded one cycle later.
  always_comb begin
    stage_word = (read_select.id          ? ID_VALUE : 32'h0)
               | (read_select.param       ? {24'h0, TAPS_VALUE} : 32'h0)
               | (read_select.status      ? {18'h0, status} : 32'h0)
               | (read_select.corr_ctrl   ? {8'h0, ctrl_base, 4'h0, ctrl_m, 2'b00, ctrl_path, 4'h0} : 32'h0)
               | (read_select.corr_status ? {27'h0, corr_flags, corr_busy} : 32'h0)
               | (read_select.bist_ctrl   ? {25'h0, bist_group, 4'h0} : 32'h0)
               | (read_select.tx          ? tx_word_seen : 32'h0)
               | unit_word
               | (read_select.bist_status ? {3'h0, bist_fail[12:4], tx_fail_seen, 13'h0, bist_flags, bist_busy} : 32'h0);
    for (int p = 0; p < 4; p++) begin
      stage_word = stage_word | (read_cfg[p] ? {16'h0, delay[p], mu[p], 2'b00, adapt[p], ref_sel[p]} : 32'h0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= stage_word;
    end
  end

  assign access_rdata = access_write ? 32'h0 : (read_select.acc ? acc_rd_data : read_stage);

endmodule
