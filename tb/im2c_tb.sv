// IM2 canceller testbench

`timescale 1ns/1ps

module im2c_tb;

  localparam logic [7:0] EV_TX   = 8'd1;
  localparam logic [7:0] EV_RX   = 8'd2;
  localparam logic [7:0] EV_RSTC = 8'd3;
  localparam logic [7:0] EV_RSTR = 8'd4;
  localparam logic [7:0] EV_WR   = 8'd5;
  localparam logic [7:0] EV_RD   = 8'd6;
  localparam logic [7:0] EV_POLL = 8'd7;
  localparam logic [7:0] EV_OWN  = 8'd8;
  localparam logic [7:0] EV_WRP  = 8'd9;

  localparam logic [31:0] ID_VALUE = 32'h494D_3243;
  localparam logic [15:0] ADDR_CORR_CTRL = 16'h0300;
  localparam logic [15:0] ADDR_CORR_STATUS = 16'h0301;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0500;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0501;
  localparam int ACK_LIMIT = 24;
  localparam int ERROR_PRINT_LIMIT = 30;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int DRAIN_CYCLES = 20000;
  localparam int PHASE_GAP = 500;

  // A read returns the register values of the cycle that begins 7 clk edges after
  // the first edge that sees its request: two synchronizer flops, the capture, the
  // read select and the read timer of the register bank
  localparam int READ_SAMPLE_EDGES = 7;

  typedef struct packed {
    int          cycle;
    int          count;
    logic [7:0]  kind;
    logic [7:0]  unit;
    logic [15:0] data_i;
    logic [15:0] data_q;
    logic        strobe;
    logic [2:0]  state;
  } stream_event_t;

  typedef struct packed {
    int          cycle;
    logic [15:0] data_i;
    logic [15:0] data_q;
  } expect_event_t;

  typedef struct packed {
    int          cycle;
    int          timeout;
    int          phase_size;
    logic [7:0]  kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
  } reg_event_t;

  // Ports
  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              reg_rst_n = 1'b1;
  logic [1:0]        tx_valid = '0;
  logic [1:0][13:0]  tx_i = '0;
  logic [1:0][13:0]  tx_q = '0;
  logic [3:0]        rx_valid = '0;
  logic [3:0][15:0]  rx_i = '0;
  logic [3:0][15:0]  rx_q = '0;
  logic [3:0]        agc_strobe = '0;
  logic [3:0][2:0]   agc_state = '0;
  wire  [3:0]        out_valid;
  wire  [3:0][15:0]  out_i;
  wire  [3:0][15:0]  out_q;
  logic              reg_req = 1'b0;
  logic              reg_we = 1'b0;
  logic [15:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [7:0]        scan_in = '0;
  wire  [7:0]        scan_out;

  // Build with +define+TAPS=N for another tap count
`ifdef TAPS
  im2c #(.TAPS(`TAPS)) dut (
`else
  im2c dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .tx0_valid    (tx_valid[0]),
    .tx0_i        (tx_i[0]),
    .tx0_q        (tx_q[0]),
    .tx1_valid    (tx_valid[1]),
    .tx1_i        (tx_i[1]),
    .tx1_q        (tx_q[1]),
    .rxin0_valid  (rx_valid[0]),
    .rxin0_i      (rx_i[0]),
    .rxin0_q      (rx_q[0]),
    .rxin1_valid  (rx_valid[1]),
    .rxin1_i      (rx_i[1]),
    .rxin1_q      (rx_q[1]),
    .rxin2_valid  (rx_valid[2]),
    .rxin2_i      (rx_i[2]),
    .rxin2_q      (rx_q[2]),
    .rxin3_valid  (rx_valid[3]),
    .rxin3_i      (rx_i[3]),
    .rxin3_q      (rx_q[3]),
    .agc0_strobe  (agc_strobe[0]),
    .agc0_state   (agc_state[0]),
    .agc1_strobe  (agc_strobe[1]),
    .agc1_state   (agc_state[1]),
    .agc2_strobe  (agc_strobe[2]),
    .agc2_state   (agc_state[2]),
    .agc3_strobe  (agc_strobe[3]),
    .agc3_state   (agc_state[3]),
    .rxout0_valid (out_valid[0]),
    .rxout0_i     (out_i[0]),
    .rxout0_q     (out_q[0]),
    .rxout1_valid (out_valid[1]),
    .rxout1_i     (out_i[1]),
    .rxout1_q     (out_q[1]),
    .rxout2_valid (out_valid[2]),
    .rxout2_i     (out_i[2]),
    .rxout2_q     (out_q[2]),
    .rxout3_valid (out_valid[3]),
    .rxout3_i     (out_i[3]),
    .rxout3_q     (out_q[3]),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state
  string            test_name = "";
  string            cases_dir = "tests/cases";
  real              period_ns = 7.299;
  real              drive_ns = 0.9;
  real              reg_drive_ns = 2.0;
  bit               loaded = 1'b0;
  bit               verbose = 1'b0;
  bit               finished = 1'b0;
  int               errors = 0;
  int               edge_count = 0;
  int               end_cycle = -1;
  int               core_release_edge = 10;
  int               reg_reset_left = 0;
  int               ack_hold_cycles = 0;

  stream_event_t    streams[$];
  expect_event_t    expected[4][$];
  reg_event_t       accesses[$];
  int               stream_index = 0;
  int               access_index = 0;

  // Scoreboard state
  int               core_count = 0;
  bit               core_pulse = 1'b0;
  bit               core_armed = 1'b0;
  bit [7:0]         active_ring = '0;
  bit [7:0][3:0]    rxin_ring = '0;
  int               pending_in[4][$];
  int               last_rx_edge[4] = '{-1, -1, -1, -1};
  int               min_spacing = 0;
  int               min_latency = 0;
  int               max_latency = 0;
  int               outputs_checked = 0;

  // Register port state
  int               port_live = 0;
  int               port_count = 0;
  int               reg_edge = 0;
  bit               reg_armed = 1'b0;
  bit               reg_reset_seen = 1'b0;
  bit               ack_seen = 1'b0;
  bit               ack_prev = 1'b0;
  bit               req_prev = 1'b0;
  bit               request_takeable = 1'b0;
  logic [31:0]      rdata_seen = '0;
  logic [31:0]      rdata_prev = '0;
  int               master_phase = 0;
  bit               first_pending = 1'b1;
  int               reset_kind = 0;
  int               resets_seen[3] = '{1, 0, 0};
  int               first_checked[3] = '{0, 0, 0};
  int               core_resets_in_ack = 0;
  int               transfers_done = 0;
  logic [31:0]      status_at_end = '0;
  bit               status_read = 1'b0;
  bit               pulse_armed = 1'b0;
  bit               pulse_given = 1'b0;
  bit               pulse_watch = 1'b0;
  int               core_edges = 0;
  int               port_edges = 0;
  int               ready_edge = 0;
  int               write_edges = 0;
  int               done_edge = 0;

  // Status flag state
  bit               request_raised = 1'b0;
  bit               request_taken = 1'b0;
  int               request_edge = 0;
  bit [1:0]         busy_seen = '0;
  int               bist_start_edge = 0;
  int               corr_path = 0;

  // A Verilator run stops at the first $error unless told otherwise, so every
  // mismatch is printed as an error line and counted, and the verdict
  // comes once at the end.
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("%%Error: %0.3f ns: %s", $realtime, text);
    else if (errors == ERROR_PRINT_LIMIT + 1)
      $display("further errors are counted but not printed");
  endfunction

  function automatic void port_fail(string text);
    fail($sformatf("cycle %0d, reg_clk edge %0d: %s", edge_count, reg_edge, text));
  endfunction

  // Vector file
  task automatic load_vectors(input string path);
    int            fd;
    int            fields;
    int            line_number;
    int            cycle;
    int            unit;
    int            last_cycle;
    int            phase_first;
    int            values[5];
    string         line;
    string         kind;
    stream_event_t stream;
    expect_event_t exp_event;
    reg_event_t    access;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open vector file %s", path));
      return;
    end
    line_number = 0;
    last_cycle = 0;
    phase_first = -1;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      line_number++;
      kind = "";
      fields = $sscanf(line, "%d %s", cycle, kind);
      if (fields < 2 || line.substr(0, 0) == "#")
        continue;
      if (cycle < last_cycle)
        fail($sformatf("%s line %0d: cycle %0d out of order", path, line_number, cycle));
      last_cycle = cycle;
      stream = '0;
      access = '0;
      stream.cycle = cycle;
      access.cycle = cycle;
      case (kind)
        "TX": begin
          fields = $sscanf(line, "%d %s %d %h %h", cycle, kind, unit, values[0], values[1]);
          stream.kind = EV_TX;
          stream.unit = 8'(unit);
          stream.data_i = 16'(values[0]);
          stream.data_q = 16'(values[1]);
          if (fields != 5 || unit > 1)
            fail($sformatf("%s line %0d: bad TX", path, line_number));
          streams.push_back(stream);
        end
        "RX": begin
          fields = $sscanf(line, "%d %s %d %h %h %d %d", cycle, kind, unit, values[0], values[1], values[2], values[3]);
          stream.kind = EV_RX;
          stream.unit = 8'(unit);
          stream.data_i = 16'(values[0]);
          stream.data_q = 16'(values[1]);
          stream.strobe = values[2][0];
          stream.state = 3'(values[3]);
          if (fields != 7 || unit > 3)
            fail($sformatf("%s line %0d: bad RX", path, line_number));
          streams.push_back(stream);
        end
        "EXP": begin
          fields = $sscanf(line, "%d %s %d %h %h", cycle, kind, unit, values[0], values[1]);
          exp_event.cycle = cycle;
          exp_event.data_i = 16'(values[0]);
          exp_event.data_q = 16'(values[1]);
          if (fields != 5 || unit > 3)
            fail($sformatf("%s line %0d: bad EXP", path, line_number));
          else
            expected[unit].push_back(exp_event);
        end
        "RSTC", "RSTR": begin
          fields = $sscanf(line, "%d %s %d", cycle, kind, values[0]);
          stream.kind = (kind == "RSTC") ? EV_RSTC : EV_RSTR;
          stream.count = values[0];
          if (fields != 3 || values[0] < 1)
            fail($sformatf("%s line %0d: bad %s", path, line_number, kind));
          streams.push_back(stream);
        end
        "WR", "WRP", "RD", "POLL": begin
          if (kind == "WR" || kind == "WRP") begin
            fields = $sscanf(line, "%d %s %h %h", cycle, kind, values[0], values[1]);
            access.kind = (kind == "WRP") ? EV_WRP : EV_WR;
            values[2] = 0;
            fields = fields + 2;
          end else if (kind == "RD") begin
            fields = $sscanf(line, "%d %s %h %h %h", cycle, kind, values[0], values[1], values[2]);
            access.kind = EV_RD;
            fields = fields + 1;
          end else begin
            fields = $sscanf(line, "%d %s %h %h %h %d", cycle, kind, values[0], values[1], values[2], values[3]);
            access.kind = EV_POLL;
            access.timeout = values[3];
          end
          if (fields != 6)
            fail($sformatf("%s line %0d: bad %s", path, line_number, kind));
          access.addr = 16'(values[0]);
          access.data = 32'(values[1]);
          access.mask = 32'(values[2]);

          // Group accesses into phases for the progress lines
          if (phase_first < 0 || cycle - accesses[accesses.size() - 1].cycle > PHASE_GAP)
            phase_first = accesses.size();
          accesses.push_back(access);
          accesses[phase_first].phase_size++;
        end
        "END": begin
          end_cycle = cycle;
        end
        default:
          fail($sformatf("%s line %0d: unknown event %s", path, line_number, kind));
      endcase
    end
    $fclose(fd);
    if (end_cycle < 0)
      fail($sformatf("%s has no END", path));
  endtask

  // Clocks
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 8.0;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      reg_clk = 1'b1;
      #10.0 reg_clk = 1'b0;
      #10.0;
    end
  end

  // Stream player
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
      void'($value$plusargs("cases=%s", cases_dir));
      verbose = $test$plusargs("verbose");
      if (test_name == "reset_core")
        ack_hold_cycles = 10;
      load_vectors({cases_dir, "/", test_name, ".vec"});
    end else begin
      fail("no +test=NAME given");
    end

    if (errors == 0) begin
      $display("im2c_tb: test %s, %0d stream events, %0d register accesses, end at cycle %0d, clk %0.3f ns",
               test_name, streams.size(), accesses.size(), end_cycle, period_ns);
      loaded = 1'b1;
      play_streams();
      wait_for_master();

      // Read STATUS once more for the throughput figure
      if (test_name == "power_virus") begin
        reg_event_t own;
        own = '0;
        own.kind = EV_OWN;
        own.addr = 16'h0002;
        own.cycle = edge_count;
        accesses.push_back(own);
        wait_for_master();
      end
    end
    finish_run();
  end

  task automatic play_streams();
    stream_event_t event_now;

    forever begin
      @(posedge clk);
      #(drive_ns);
      if (edge_count >= end_cycle)
        break;

      // Release resets
      if (edge_count == core_release_edge)
        rst_n = 1'b1;
      if (edge_count == 10)
        reg_rst_n = 1'b1;

      // Apply events of the next edge
      tx_valid = '0;
      tx_i = '0;
      tx_q = '0;
      rx_valid = '0;
      rx_i = '0;
      rx_q = '0;
      agc_strobe = '0;
      agc_state = '0;
      while (stream_index < streams.size() && streams[stream_index].cycle <= edge_count + 1) begin
        event_now = streams[stream_index];
        stream_index++;
        if (event_now.cycle <= edge_count) begin
          fail($sformatf("event at cycle %0d cannot be applied", event_now.cycle));
          continue;
        end
        case (event_now.kind)
          EV_TX: begin
            tx_valid[event_now.unit[0]] = 1'b1;
            tx_i[event_now.unit[0]] = event_now.data_i[13:0];
            tx_q[event_now.unit[0]] = event_now.data_q[13:0];
          end
          EV_RX: begin
            rx_valid[event_now.unit[1:0]] = 1'b1;
            rx_i[event_now.unit[1:0]] = event_now.data_i;
            rx_q[event_now.unit[1:0]] = event_now.data_q;
            agc_strobe[event_now.unit[1:0]] = event_now.strobe;
            agc_state[event_now.unit[1:0]] = event_now.state;
          end
          EV_RSTC: begin
            $display("cycle %0d: core reset for %0d cycles", event_now.cycle, event_now.count);
            rst_n = 1'b0;
            core_release_edge = edge_count + event_now.count;
          end
          EV_RSTR: begin
            $display("cycle %0d: register port reset for %0d reg_clk cycles", event_now.cycle, event_now.count);
            reg_rst_n = 1'b0;
            reg_reset_left = event_now.count;
          end
          default: ;
        endcase
      end

      if (edge_count % PROGRESS_CYCLES == 0)
        $display("cycle %0d: %0d outputs checked, %0d register transfers, %0d errors",
                 edge_count, outputs_checked, transfers_done, errors);
    end

    // Quiet the streams after the end
    tx_valid = '0;
    rx_valid = '0;
    agc_strobe = '0;
  endtask

  task automatic wait_for_master();
    int waited;
    waited = 0;
    while ((access_index < accesses.size() || master_phase != 0) && waited < DRAIN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_CYCLES)
      fail($sformatf("register accesses not finished %0d cycles after the end", DRAIN_CYCLES));
  endtask

  // First core edge after the reg_clk edge that takes a request. An idle port
  // takes a request at the first reg_clk edge after it rises.
  always @(posedge reg_clk) begin
    if (request_raised) begin
      request_raised = 1'b0;
      request_taken = 1'b1;
    end
  end

  always @(posedge clk) begin
    edge_count++;
    if (request_taken) begin
      request_taken = 1'b0;
      request_edge = edge_count;
    end
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((end_cycle + 2 * DRAIN_CYCLES) * period_ns);
    fail("watchdog expired");
    finish_run();
  end

  // Output checks, on the value each core edge samples
  always @(negedge clk) begin
    if (loaded)
      check_core(edge_count + 1);
  end

  task automatic check_core(input int cycle);
    bit active_now;
    bit predicted;
    int latency;
    expect_event_t exp_event;

    core_count = (rst_n && !core_pulse) ? core_count + 1 : 0;
    core_pulse = 1'b0;
    active_now = core_count >= 4;
    if (active_now)
      core_armed = 1'b1;
    active_ring = {active_ring[6:0], active_now};
    rxin_ring = {rxin_ring[6:0], rx_valid};
    if (!core_armed)
      return;

    for (int p = 0; p < 4; p++) begin
      if ($isunknown(out_valid[p]) || $isunknown(out_i[p]) || $isunknown(out_q[p]))
        fail($sformatf("cycle %0d: rxout%0d has X or Z", cycle, p));

      // Valid two cycles after the input, outside reset
      predicted = rxin_ring[2][p] && active_ring[2] && active_ring[1] && active_ring[0];
      if (out_valid[p] !== predicted) begin
        if (!active_now && out_valid[p] === 1'b1)
          fail($sformatf("cycle %0d: rxout%0d_valid high during core reset", cycle, p));
        else
          fail($sformatf("cycle %0d: rxout%0d_valid is %b, expected %b (rxin%0d_valid two cycles earlier: %b)", cycle,
                         p, out_valid[p], predicted, p, rxin_ring[2][p]));
      end

      // Compare with the model
      while (expected[p].size() != 0 && expected[p][0].cycle < cycle) begin
        fail($sformatf("cycle %0d: rxout%0d: expected output of cycle %0d not given", cycle, p, expected[p][0].cycle));
        void'(expected[p].pop_front());
      end
      if (expected[p].size() != 0 && expected[p][0].cycle == cycle) begin
        exp_event = expected[p].pop_front();
        if (out_valid[p] !== 1'b1)
          fail($sformatf("cycle %0d: rxout%0d: expected %h %h, got no valid", cycle, p, exp_event.data_i, exp_event.data_q));
        else if (out_i[p] !== exp_event.data_i || out_q[p] !== exp_event.data_q)
          fail($sformatf("cycle %0d: rxout%0d: expected %h %h, got %h %h", cycle, p, exp_event.data_i, exp_event.data_q, out_i[p], out_q[p]));
        else
          outputs_checked++;
      end else if (out_valid[p] === 1'b1 && predicted) begin
        fail($sformatf("cycle %0d: rxout%0d: valid with no expected output, got %h %h", cycle, p, out_i[p], out_q[p]));
      end

      // Latency from rxin valid
      if (out_valid[p] === 1'b1 && pending_in[p].size() != 0) begin
        latency = cycle - pending_in[p].pop_front();
        if (min_latency == 0 || latency < min_latency)
          min_latency = latency;
        if (latency > max_latency)
          max_latency = latency;
      end
      while (pending_in[p].size() != 0 && pending_in[p][0] < cycle - 8)
        void'(pending_in[p].pop_front());

      // Receive spacing
      if (!active_now) begin
        last_rx_edge[p] = -1;
        pending_in[p].delete();
      end else if (rx_valid[p]) begin
        pending_in[p].push_back(cycle);
        if (last_rx_edge[p] >= 0 && (min_spacing == 0 || cycle - last_rx_edge[p] < min_spacing))
          min_spacing = cycle - last_rx_edge[p];
        last_rx_edge[p] = cycle;
      end
    end

    if ($isunknown(scan_out))
      fail($sformatf("cycle %0d: scan_out has X or Z", cycle));
  endtask

  // Core reset pulse inside a write. Drop rst_n 16 ns after the first reg_clk edge
  // that samples the request and release it 1 ns before the next edge. The core
  // may hold the request by then but cannot have finished the write.
  always @(posedge reg_clk) begin
    if (pulse_armed && reg_req) begin
      pulse_armed = 1'b0;
      $display("cycle %0d: core reset pulse of 3.000 ns in a register write", edge_count);
      #16.0 rst_n = 1'b0;
      #3.0 rst_n = 1'b1;
      pulse_given = 1'b1;
      pulse_watch = 1'b1;
      core_edges = 0;
      port_edges = 0;
      ready_edge = 0;
      write_edges = 0;
      done_edge = 0;
    end
  end

  // Acknowledge edge of the cut write. The core is released at the third clk edge
  // after rst_n rises, leaves CORE_SETTLE at the sixth and registers core_ready at
  // the seventh. The port samples core_ready from the third reg_clk edge, raises the
  // request again two edges after it sees it high, and acknowledges at the third
  // reg_clk edge after the core finishes the write (four clk edges after the request).
  // With the release 1 ns before a reg_clk edge, the seventh clk edge always falls
  // between the third and fourth reg_clk edges, so the settle cycles decide the edge.
  always @(posedge clk) begin
    if (pulse_watch) begin
      if (core_edges < 7)
        core_edges++;
      if (ready_edge != 0 && port_edges >= ready_edge + 2 && write_edges < 4)
        write_edges++;
    end
  end

  always @(posedge reg_clk) begin
    if (pulse_watch) begin
      port_edges++;
      if (ready_edge == 0 && port_edges >= 3 && core_edges == 7)
        ready_edge = port_edges;
      if (done_edge == 0 && write_edges == 4)
        done_edge = port_edges;
    end
  end

  always @(negedge reg_clk) begin
    if (pulse_watch && reg_ack === 1'b1) begin
      pulse_watch = 1'b0;
      if (done_edge == 0)
        port_fail($sformatf("write cut by the core reset acknowledged at reg_clk edge %0d after the release, before the core could finish it",
                            port_edges));
      else if (port_edges != done_edge + 2)
        port_fail($sformatf("write cut by the core reset acknowledged at reg_clk edge %0d after the release, expected %0d",
                            port_edges, done_edge + 2));
      else
        $display("cycle %0d: write cut by the core reset acknowledged at reg_clk edge %0d after the release",
                 edge_count, port_edges);
    end
  end

  // Register port reset count, as the port's synchronizers see it
  always @(posedge reg_clk or negedge rst_n or negedge reg_rst_n) begin
    if (!rst_n || !reg_rst_n)
      port_live <= 0;
    else if (port_live < 1000)
      port_live <= port_live + 1;
  end

  always @(posedge reg_clk) begin
    #1.0;
    port_count = port_live;
  end

  // Assert both resets with an edge, so that flops on a stopped gated clock
  // clear at once whatever their start value
  initial begin
    #0.5;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  always @(negedge reg_rst_n) begin
    if ($realtime > 1.0) begin
      reg_reset_seen = 1'b1;
      first_pending = 1'b1;
      reset_kind = 2;
      resets_seen[2]++;
    end
  end

  always @(negedge rst_n) begin
    core_pulse = 1'b1;
    busy_seen = '0;
    if ($realtime > 1.0) begin
      first_pending = 1'b1;
      reset_kind = 1;
      resets_seen[1]++;
      if (reg_req && (ack_seen || reg_ack === 1'b1))
        core_resets_in_ack++;
    end
  end

  always @(posedge reg_clk) begin
    #(reg_drive_ns);
    if (reg_reset_left > 0) begin
      reg_reset_left--;
      if (reg_reset_left == 0)
        reg_rst_n = 1'b1;
    end
  end

  // Handshake checks, on the value each reg_clk edge samples
  always @(negedge reg_clk) begin
    if (loaded)
      check_port();
  end

  task automatic check_port();
    bit reset_event;

    reg_edge++;
    reset_event = reg_reset_seen || !reg_rst_n;
    reg_reset_seen = 1'b0;
    if (port_count >= 3)
      reg_armed = 1'b1;

    if (!reg_armed) begin
      ack_prev = 1'b0;
      req_prev = reg_req;
      return;
    end

    if ($isunknown(reg_ack) || $isunknown(reg_rdata))
      port_fail("reg_ack or reg_rdata has X or Z");

    if (!reg_rst_n && reg_ack === 1'b1)
      port_fail("reg_ack high during register port reset");

    // An acknowledge needs a request that the port could take at an
    // earlier edge, outside both resets and their synchronizer delay. A
    // request taken before a core reset may still be acknowledged.
    if (reg_ack === 1'b1 && !ack_prev) begin
      if (!req_prev)
        port_fail("reg_ack rose while reg_req was low");
      else if (!request_takeable)
        port_fail($sformatf("reg_ack rose for a request the port could not take yet (%0d edges out of reset)", port_count));
    end
    if (reset_event || !req_prev)
      request_takeable = 1'b0;
    else if (port_count >= 3)
      request_takeable = 1'b1;

    if (reg_ack === 1'b0 && ack_prev && !reset_event && req_prev)
      port_fail("reg_ack fell while reg_req was high");

    if (reg_ack === 1'b1 && ack_prev && !reset_event && reg_rdata !== rdata_prev)
      port_fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_prev, reg_rdata));

    ack_seen = (reg_ack === 1'b1);
    rdata_seen = reg_rdata;
    ack_prev = ack_seen;
    rdata_prev = reg_rdata;
    req_prev = reg_req;
  endtask

  // Register master
  task automatic reg_step();
    @(posedge reg_clk);
    #(reg_drive_ns);
    if (first_pending && port_count == 2 && master_phase == 1) begin
      first_pending = 1'b0;
      first_checked[reset_kind]++;
    end
  endtask

  task automatic transfer(input bit write, input logic [15:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output bit ok);
    int waited;

    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    master_phase = 1;
    request_raised = 1'b1;
    rdata = '0;
    ok = 1'b0;

    // Wait for the acknowledge
    waited = 0;
    do begin
      reg_step();
      if (port_count >= 3)
        waited++;
    end while (!ack_seen && waited < ACK_LIMIT);
    if (!ack_seen) begin
      port_fail($sformatf("no reg_ack for %0s of %h within %0d reg_clk cycles", write ? "write" : "read", addr, ACK_LIMIT));
      reg_req = 1'b0;
      master_phase = 0;
      return;
    end
    rdata = rdata_seen;
    ok = 1'b1;

    // Hold the request, then release it
    master_phase = 2;
    for (int i = 0; i < ack_hold_cycles && ack_seen; i++)
      reg_step();
    reg_req = 1'b0;
    master_phase = 3;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (ack_seen && waited < ACK_LIMIT);
    if (ack_seen)
      port_fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_LIMIT));
    master_phase = 0;
    transfers_done++;
    if (verbose)
      $display("cycle %0d: %0s %h data %h", edge_count, write ? "write" : "read", addr, write ? data : rdata);
  endtask

  // Status words of the correlator and the BIST. Once a read has shown BUSY, every
  // later read that shows BUSY low must show DONE, until a write clears DONE or the
  // core is reset.
  task automatic check_status(input logic [15:0] addr, input logic [31:0] rdata, input bit timed);
    int unit;
    int sampled;

    if (addr != ADDR_CORR_STATUS && addr != ADDR_BIST_STATUS)
      return;
    unit = (addr == ADDR_BIST_STATUS);
    sampled = request_edge + READ_SAMPLE_EDGES;
    if (rdata[0])
      busy_seen[unit] = 1'b1;
    else if (busy_seen[unit] && !rdata[1])
      fail($sformatf("cycle %0d: read of %h sampled in cycle %0d returned %h, BUSY low without DONE after a read showed BUSY",
                     edge_count, addr, sampled, rdata));

    // Place of a read whose value depends on the timing
    if (timed && unit == 1)
      $display("cycle %0d: BIST_STATUS %h sampled in cycle %0d, %0d cycles after the start",
               edge_count, rdata, sampled, sampled - bist_start_edge);
    else if (timed)
      $display("cycle %0d: CORR_STATUS %h sampled in cycle %0d, %0d cycles after the last receive sample of path %0d",
               edge_count, rdata, sampled, sampled - last_rx_edge[corr_path], corr_path);
  endtask

  task automatic note_write(input logic [15:0] addr, input logic [31:0] data);
    if (addr == ADDR_CORR_STATUS && data[1])
      busy_seen[0] = 1'b0;
    if (addr == ADDR_BIST_STATUS && data[1])
      busy_seen[1] = 1'b0;
    if (addr == ADDR_BIST_CTRL && data[0])
      bist_start_edge = request_edge;
    if (addr == ADDR_CORR_CTRL && data[0])
      corr_path = int'(data[5:4]);
  endtask

  task automatic play_access(input reg_event_t access, input bit first);
    logic [31:0] rdata;
    bit          ok;
    bit          matched;

    if (access.phase_size != 0)
      $display("cycle %0d: register phase, %0d accesses", edge_count, access.phase_size);
    if (first)
      first_checked[reset_kind]++;

    case (access.kind)
      EV_WR: begin
        transfer(1'b1, access.addr, access.data, rdata, ok);
        note_write(access.addr, access.data);
      end
      EV_WRP: begin
        pulse_given = 1'b0;
        pulse_armed = 1'b1;
        transfer(1'b1, access.addr, access.data, rdata, ok);
        note_write(access.addr, access.data);
        pulse_armed = 1'b0;
        pulse_watch = 1'b0;
        if (!pulse_given)
          port_fail($sformatf("no core reset pulse given in the write of %h", access.addr));
      end
      EV_RD: begin
        transfer(1'b0, access.addr, '0, rdata, ok);
        if (ok)
          check_status(access.addr, rdata, access.mask == '0);
        if (ok && (rdata & access.mask) !== (access.data & access.mask))
          port_fail($sformatf("read of %h: expected %h (mask %h), got %h", access.addr, access.data, access.mask, rdata));
      end
      EV_POLL: begin
        matched = 1'b0;
        do begin
          transfer(1'b0, access.addr, '0, rdata, ok);
          if (ok)
            check_status(access.addr, rdata, 1'b0);
          matched = ok && ((rdata & access.mask) === (access.data & access.mask));
        end while (ok && !matched && edge_count <= access.cycle + access.timeout);
        if (ok && !matched)
          port_fail($sformatf("poll of %h for %h (mask %h) timed out after %0d cycles, last read %h",
                         access.addr, access.data, access.mask, access.timeout, rdata));
      end
      EV_OWN: begin
        transfer(1'b0, access.addr, '0, rdata, ok);
        status_at_end = rdata;
        status_read = ok;
      end
      default: ;
    endcase
  endtask

  initial begin
    reg_event_t  probe;
    bit          due;
    int          probe_clearance;

    probe = '0;
    probe.kind = EV_RD;
    probe.addr = 16'h0000;
    probe.data = ID_VALUE;
    probe.mask = 32'hFFFF_FFFF;
    wait (loaded);
    probe_clearance = $rtoi((16 + ack_hold_cycles) * 20.0 / period_ns);
    forever begin
      reg_step();
      due = access_index < accesses.size() && accesses[access_index].cycle <= edge_count;

      // First edge after a reset that can take a request. The probe read
      // is left out when it could delay a vector access, so the vector
      // timing stays as the model assumes.
      if (first_pending && port_count >= 2) begin
        first_pending = 1'b0;
        if (port_count > 2) begin
          $display("cycle %0d: register port busy as a reset ended, first access not checked", edge_count);
        end else if (due) begin
          access_index++;
          play_access(accesses[access_index - 1], 1'b1);
        end else if (access_index >= accesses.size() || accesses[access_index].cycle > edge_count + probe_clearance) begin
          play_access(probe, 1'b1);
        end else begin
          $display("cycle %0d: access due at cycle %0d, first access after the reset not checked",
                   edge_count, accesses[access_index].cycle);
        end
      end else if (due) begin
        access_index++;
        play_access(accesses[access_index - 1], 1'b0);
      end
    end
  end

  // Verdict
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    for (int p = 0; p < 4; p++)
      while (expected[p].size() != 0) begin
        fail($sformatf("rxout%0d: expected output of cycle %0d not given", p, expected[p][0].cycle));
        void'(expected[p].pop_front());
      end
    if (loaded && stream_index < streams.size())
      fail($sformatf("%0d stream events after END", streams.size() - stream_index));

    if (test_name == "reset_core" && core_resets_in_ack == 0)
      fail("no core reset fell while reg_ack was high");
    if (test_name == "reset_core" && first_checked[1] == 0)
      fail("no access in the first cycle after a core reset");
    if (test_name == "reset_reg" && first_checked[2] == 0)
      fail("no access in the first cycle after a register port reset");

    if (min_latency != max_latency)
      fail($sformatf("receive latency varied from %0d to %0d cycles", min_latency, max_latency));

    if (test_name == "power_virus") begin
      if (!status_read)
        fail("STATUS not read at the end");
      else if (status_at_end[3:0] != 4'h0)
        fail($sformatf("STATUS shows RX_OVERRUN %b at the end", status_at_end[3:0]));
      if (max_latency != 0)
        $display("FIGURE rx_latency_cycles %0d", max_latency);
      else
        fail("no receive latency measured");
      if (min_spacing == 0)
        fail("no receive spacing measured");
      else if (errors == 0)
        $display("FIGURE rx_sample_cycles %0d", min_spacing);
    end else if ($test$plusargs("figures")) begin
      $display("FIGURE rx_latency_cycles %0d", max_latency);
      $display("FIGURE rx_sample_cycles %0d", min_spacing);
    end

    $display("cycle %0d: %0d outputs checked, %0d register transfers, first accesses after %0d of %0d resets, %0d errors",
             edge_count, outputs_checked, transfers_done, first_checked[0] + first_checked[1] + first_checked[2],
             resets_seen[0] + resets_seen[1] + resets_seen[2], errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
