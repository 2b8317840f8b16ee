// Register port whose logic takes the core reset without a synchronizer (known bad case)

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_arst_n,
  input  logic        core_arst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_PEND,
    PORT_ACKED
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_SETTLE,
    CORE_READY,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  logic        port_rst_n;
  logic        core_seen_n;
  logic        core_up;
  logic        core_ready;
  port_state_t port_state;
  logic        req_level;
  logic        ack_seen;
  logic        take;
  logic        deliver;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  core_state_t core_state;
  logic [1:0]  settle;
  logic        req_seen;
  logic        ack_level;
  logic        capture;
  logic [31:0] core_rdata;

  // synchronize the port reset
  reset_sync u_port_rst (
    .clk       (reg_clk),
    .arst_n    (reg_arst_n),
    .test_mode (test_mode),
    .rst_n     (port_rst_n)
  );

  // Follow the core reset in this domain. It asserts asynchronously, so even
  // a short core reset pulse is seen.
  reset_sync u_core_seen (
    .clk       (reg_clk),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n     (core_seen_n)
  );

  // Take requests only once the core has settled after its reset. Waiting on the core's
  // own level, not on a count of edges, keeps a new request out of CORE_SETTLE at any
  // ratio of the two clocks.
  sync_2ff u_ready_sync (
    .clk   (reg_clk),
    .rst_n (core_seen_n),
    .d     (core_ready),
    .q     (core_up)
  );

  // synchronize the acknowledge
  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // take a request only with both domains out of reset and the last one closed
  assign take    = port_rst_n & core_up & ~ack_seen & reg_req & (port_state == PORT_IDLE);
  assign deliver = core_up & ack_seen & (port_state == PORT_WAIT);

  // A core reset before the acknowledge drops the request level and keeps
  // the holding registers, so the access is made again once the core is up.
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
      req_level  <= 1'b0;
      reg_ack    <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (take) begin
            req_level  <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (!core_up) begin
            req_level  <= 1'b0;
            port_state <= PORT_PEND;
          end else if (ack_seen) begin
            req_level  <= 1'b0;
            reg_ack    <= 1'b1;
            port_state <= PORT_ACKED;
          end
        end
        PORT_PEND: begin
          if (core_up && !ack_seen) begin
            req_level  <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Load the holding registers only when a request is taken. They have no
  // reset, so a port reset never changes what the core may still sample.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // capture read data once the acknowledge has crossed
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_rdata <= '0;
    end else if (deliver) begin
      reg_rdata <= core_rdata;
    end
  end

  // synchronize the request
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  assign capture = (core_state == CORE_READY) & req_seen;

  // After a core reset the request synchronizer reads low for two cycles
  // whatever the real level, so the core waits that long and then for a
  // low request before it takes one. A stale request is never repeated, and
  // the port raises no new one before it has seen core_ready.
  // A port reset drops the request under a transfer in flight. The core then
  // closes it within four cycles, long before the port can take the next
  // request three reg_clk edges after the reset is released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state   <= CORE_SETTLE;
      settle       <= 2'b00;
      ack_level    <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      settle       <= {settle[0], 1'b1};
      access_valid <= capture;
      case (core_state)
        CORE_SETTLE: begin
          if (settle[1] && !req_seen) begin
            core_state <= CORE_READY;
          end
        end
        CORE_READY: begin
          if (req_seen) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            ack_level  <= 1'b1;
            core_state <= CORE_ACK;
          end else if (!req_seen) begin
            // abandon a read whose request was withdrawn by a port reset
            core_state <= CORE_READY;
          end
        end
        default: begin
          if (!req_seen) begin
            ack_level  <= 1'b0;
            core_state <= CORE_READY;
          end
        end
      endcase
    end
  end

  // flag the core as settled for the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= (core_state != CORE_SETTLE);
    end
  end

  // copy the request into the core domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else if (capture) begin
      access_write <= hold_we;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // Hold the read data from completion until the next access. It has no
  // reset, so a core reset cannot disturb it while the acknowledge crosses.
  always_ff @(posedge clk) begin
    if ((core_state == CORE_BUSY) && access_done) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
