// Memory BIST controller

module mbist (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       start,
  input  logic [2:0] group,
  input  logic       corr_busy,
  output logic       busy,
  output logic       done,
  output logic       refused,
  output logic [1:0] hold_tx_next,
  output logic [1:0] clear_tx_next,
  output logic [3:0] hold_rx,
  output logic       hold_corr,
  output logic [4:0] group_clear,
  output logic [4:0] stage_group_en,
  output logic       stage_men,
  output logic       stage_wen,
  output logic [7:0] stage_addr,
  output logic       stage_data
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_ARM,
    PHASE_MARCH,
    PHASE_DRAIN,
    PHASE_RELEASE
  } phase_t;

  // Hold leads the group enables by three cycles and trails them by three,
  // and the enables frame the march with two idle cycles at each end, so no
  // access falls next to a BIST_EN change at any macro. A phase lasts one
  // cycle more than its count.
  localparam logic [2:0] ARM_CYCLES     = 3'd1;
  localparam logic [2:0] DRAIN_CYCLES   = 3'd1;
  localparam logic [2:0] RELEASE_CYCLES = 3'd4;

  logic        rst_n;
  phase_t      phase;
  logic [2:0]  step;
  logic [4:0]  active;
  logic [4:0]  active_next;
  logic [4:0]  clear_next;
  logic        conflict;
  logic        accept;
  logic        small_range;
  logic        gclk;

  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        single;
  logic        down;
  logic [7:0]  top;
  logic        last_address;
  logic        last_operation;
  logic [7:0]  first_address;
  logic [4:0]  march_enable;
  logic        march_men;
  logic        march_wen;
  logic        march_data;

  logic [4:0]  stage_enable;

  reset_stage u_reset_stage (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // Check the start request. No group starts beside a correlator run, whatever
  // macros the run uses: the run's accumulator macro and logic would add to the
  // group's own power, and a group must stay below the power virus.
  assign conflict = corr_busy;
  assign accept   = start & ~busy & (group <= 3'd4) & ~conflict;

  // Work out the group's enables and clear ahead of their registers. The transmit paths
  // load their own copies from these, so hold and clear reach them on the same edge.
  assign clear_next = accept ? (5'b00001 << group) : 5'b00000;

  always_comb begin
    active_next = active;
    if (phase == PHASE_IDLE && accept) begin
      active_next = 5'b00001 << group;
    end else if (phase > PHASE_DRAIN && step == 3'd0) begin
      active_next = '0;
    end
  end

  assign hold_tx_next  = active_next[1:0];
  assign clear_tx_next = clear_next[1:0];

  // Flag the end of the group in the cycle before busy falls, so that the
  // register bank sets DONE at the edge at which busy falls
  assign done = (phase == PHASE_RELEASE) & (step == 3'd0);

  // sequence one group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= PHASE_IDLE;
      step        <= '0;
      active      <= '0;
      busy        <= 1'b0;
      refused     <= 1'b0;
      group_clear <= '0;
    end else begin
      refused     <= start & ~accept;
      group_clear <= clear_next;
      active      <= active_next;
      case (phase)
        PHASE_IDLE: begin
          if (accept) begin
            phase  <= PHASE_WAIT;
            busy   <= 1'b1;
          end
        end
        PHASE_WAIT: begin
          phase <= PHASE_ARM;
          step  <= ARM_CYCLES;
        end
        PHASE_ARM: begin
          if (step == 3'd0) begin
            phase <= PHASE_MARCH;
          end else begin
            step <= step - 3'd1;
          end
        end
        PHASE_MARCH: begin
          if (last_operation) begin
            phase <= PHASE_DRAIN;
            step  <= DRAIN_CYCLES;
          end
        end
        PHASE_DRAIN: begin
          if (step == 3'd0) begin
            phase <= PHASE_RELEASE;
            step  <= RELEASE_CYCLES;
          end else begin
            step <= step - 3'd1;
          end
        end
        default: begin
          if (step == 3'd0) begin
            phase  <= PHASE_IDLE;
            busy   <= 1'b0;
          end else begin
            step <= step - 3'd1;
          end
        end
      endcase
    end
  end

  // stop the owning units for the whole run
  assign hold_rx   = {active[3], active[3], active[2], active[2]};
  assign hold_corr = active[4];

  // gate the generator clock outside a run
  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (busy),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // decode the range and the element
  assign small_range    = active[0] | active[1];
  assign top            = small_range ? 8'd63 : 8'd255;
  assign single         = (element == 3'd0) | (element == 3'd5);
  assign down           = (element == 3'd3) | (element == 3'd4);
  assign last_address   = down ? (address == 8'd0) : (address == top);
  assign last_operation = (element == 3'd5) & last_address;
  assign first_address  = ((element == 3'd2) | (element == 3'd3)) ? top : 8'd0;

  // step through the march, one operation a cycle
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else if (phase != PHASE_MARCH) begin
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else if (!single && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!last_address) begin
        address <= down ? (address - 8'd1) : (address + 8'd1);
      end else begin
        element <= element + 3'd1;
        address <= first_address;
      end
    end
  end

  // decode the current operation
  assign march_enable = ((phase == PHASE_ARM) | (phase == PHASE_MARCH) | (phase == PHASE_DRAIN)) ? active : 5'b00000;
  assign march_men    = (phase == PHASE_MARCH);
  assign march_wen    = (element == 3'd0) | (second & ~single);

  always_comb begin
    case (element)
      3'd1,
      3'd3: march_data = second;
      3'd2,
      3'd4: march_data = ~second;
      default: march_data = 1'b0;
    endcase
  end

  // Take the first stage of the broadcast here. Each transmit path, receive path and the
  // correlator takes the second stage beside its macros, so that no path from this
  // generator reaches a wrapper's falling-edge registers in half a cycle. Group enables move
  // with the operations, so the idle cycles either side of BIST_EN hold at the macros.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable <= '0;
      stage_men    <= 1'b0;
      stage_wen    <= 1'b0;
      stage_addr   <= '0;
      stage_data   <= 1'b0;
    end else begin
      stage_enable <= march_enable;
      stage_men    <= march_men;
      stage_wen    <= march_men & march_wen;
      stage_addr   <= address;
      stage_data   <= march_men & march_data;
    end
  end

  assign stage_group_en = stage_enable;

endmodule
