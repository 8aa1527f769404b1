// Power controller for the switched partition. It starts in the off state
// (clamped, reset, clock stopped) and brings the partition up once pwr_good is
// high and pwr_off_req low, one step at a time with fixed waits, ending with the
// link states once the far side reports idle. An off request, or pwr_good
// falling, takes the same steps back in reverse order and then raises pwr_off_ack.
module mse_pwr_ctrl
  import mse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Power manager
  input  logic               pwr_off_req,
  input  logic               pwr_good,
  output logic               pwr_off_ack,
  output logic               pwr_idle,

  // Far side
  input  logic               cpl_idle,
  input  logic               ack_idle,

  // Partition
  input  logic [STREAMS-1:0] stream_busy,
  output logic               core_clk,
  output logic               core_rst_n,
  output logic               clamp_n,

  // Strip
  output logic               link_up,
  output logic               rail_on,
  output logic               abort
);

  typedef enum logic [3:0] {
    PWR_OFF,
    PWR_SETTLE,
    PWR_RESET,
    PWR_UNCLAMP,
    PWR_START,
    PWR_LINK,
    PWR_RUN,
    PWR_QUIESCE,
    PWR_CLAMP,
    PWR_HALT,
    PWR_GATE
  } pwr_state_t;

  pwr_state_t state;
  pwr_state_t state_next;
  logic [4:0] step_count;
  logic [4:0] step_last;
  logic       step_done;

  logic       off_req_sync;
  logic       good_sync;
  logic       power_wanted;
  logic [1:0] idle_count;
  logic       clock_enable;
  logic       clamp_n_q;

  mse_sync #(
    .WIDTH (2)
  ) u_sync_pwr (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({pwr_off_req, pwr_good}),
    .q     ({off_req_sync, good_sync})
  );

  assign power_wanted = good_sync & ~off_req_sync;

  // Step lengths in cycles, less one
  always_comb begin
    case (state)
      PWR_SETTLE: step_last = 5'd15;
      PWR_RESET: step_last = 5'd31;
      PWR_START: step_last = 5'd7;
      PWR_HALT: step_last = 5'd15;
      default: step_last = 5'd3;
    endcase
  end

  assign step_done = step_count == step_last;

  // Far side idle for two cycles in a row since the link fell
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_count <= 2'd0;
    else if (state == PWR_RUN || !(cpl_idle && ack_idle))
      idle_count <= 2'd0;
    else if (idle_count != 2'd2)
      idle_count <= idle_count + 2'd1;
  end

  always_comb begin
    state_next = state;
    case (state)
      PWR_OFF:
        if (power_wanted)
          state_next = PWR_SETTLE;
      PWR_SETTLE:
        if (!power_wanted)
          state_next = PWR_OFF;
        else if (step_done)
          state_next = PWR_RESET;
      PWR_RESET:
        if (!power_wanted)
          state_next = PWR_HALT;
        else if (step_done)
          state_next = PWR_UNCLAMP;
      PWR_UNCLAMP:
        if (!power_wanted)
          state_next = PWR_CLAMP;
        else if (step_done)
          state_next = PWR_START;
      PWR_START:
        if (!power_wanted)
          state_next = PWR_QUIESCE;
        else if (step_done)
          state_next = PWR_LINK;
      PWR_LINK:
        if (!power_wanted)
          state_next = PWR_QUIESCE;
        else if (idle_count == 2'd2)
          state_next = PWR_RUN;
      PWR_RUN:
        if (!power_wanted)
          state_next = PWR_QUIESCE;
      PWR_QUIESCE:
        if (step_done)
          state_next = PWR_CLAMP;
      PWR_CLAMP:
        if (step_done)
          state_next = PWR_HALT;
      PWR_HALT:
        if (step_done)
          state_next = PWR_GATE;
      PWR_GATE:
        if (step_done)
          state_next = PWR_OFF;
      default:
        state_next = PWR_OFF;
    endcase
  end

  // Sequence state and the registered controls of the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PWR_OFF;
      step_count <= 5'd0;
      clock_enable <= 1'b0;
      core_rst_n <= 1'b0;
      clamp_n_q <= 1'b0;
      link_up <= 1'b0;
      abort <= 1'b0;
      pwr_off_ack <= 1'b0;
      pwr_idle <= 1'b1;
    end else begin
      state <= state_next;
      if (state_next != state)
        step_count <= 5'd0;
      else if (!step_done)
        step_count <= step_count + 5'd1;
      clock_enable <= state_next != PWR_OFF && state_next != PWR_SETTLE && state_next != PWR_GATE;
      core_rst_n <= state_next == PWR_START || state_next == PWR_LINK || state_next == PWR_RUN
                    || state_next == PWR_QUIESCE || state_next == PWR_CLAMP;
      clamp_n_q <= state_next == PWR_UNCLAMP || state_next == PWR_START || state_next == PWR_LINK
                   || state_next == PWR_RUN || state_next == PWR_QUIESCE;
      link_up <= state_next == PWR_RUN;
      abort <= state == PWR_RUN && state_next != PWR_RUN;
      pwr_off_ack <= state_next == PWR_OFF && off_req_sync;
      pwr_idle <= ~|stream_busy;
    end
  end

  // Scan opens the clamps and the clock gate
  assign clamp_n = clamp_n_q | test_mode;
  assign rail_on = clamp_n_q;

  mse_icg u_icg (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (core_clk)
  );

endmodule
