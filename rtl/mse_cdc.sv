// Crossings between pclk and clk. A command (descriptor load or MBIST start)
// goes to clk by a four-phase request and acknowledge, with its fields held
// stable in pclk flops until the clk side has taken them. Events go back to
// pclk by one four-phase handshake per IRQ_STATUS bit. Status levels go back,
// and the timeouts forward, through plain synchronizers.
module mse_cdc
  import mse_pkg::*;
(
  input  logic                 pclk,
  input  logic                 prst_n,
  input  logic                 clk,
  input  logic                 rst_n,

  // Commands from the registers (pclk)
  input  logic                 cmd_launch,
  input  logic                 cmd_mbist,
  input  logic [STREAM_W-1:0]  cmd_stream,
  input  logic [ADDR_W-1:0]    cmd_src,
  input  logic [ADDR_W-1:0]    cmd_dst,
  input  logic [LEN_W-1:0]     cmd_len,
  input  logic [FUNC_W-1:0]    cmd_func,
  output logic                 cmd_pending,
  input  logic [TIMEOUT_W-1:0] read_timeout,
  input  logic [TIMEOUT_W-1:0] ack_timeout,

  // Status and events to the registers (pclk)
  output logic [STREAMS-1:0]   status_stream_busy,
  output logic                 status_link_up,
  output logic                 status_rail_on,
  output logic                 status_engine_idle,
  output logic                 status_mbist_busy,
  output logic                 status_mbist_done,
  output logic                 status_mbist_fail,
  output logic [STREAMS-1:0]   event_stream_done,
  output logic [STREAMS-1:0]   event_stream_error,
  output logic                 event_mbist_done,
  output logic                 event_protocol_error,
  output logic                 event_reject,

  // Power controller (clk)
  input  logic                 link_up,
  input  logic                 rail_on,
  input  logic                 abort,

  // Partition, clamped (clk)
  input  logic [STREAMS-1:0]   stream_busy,
  input  logic [STREAMS-1:0]   stream_error,
  input  logic                 desc_reject,
  input  logic                 protocol_error,
  input  logic                 engine_idle,
  input  logic                 mbist_busy,
  input  logic                 mbist_done,
  input  logic                 mbist_fail,

  // Partition inputs (clk)
  output logic                 desc_valid,
  output logic [STREAM_W-1:0]  desc_stream,
  output logic [ADDR_W-1:0]    desc_src,
  output logic [ADDR_W-1:0]    desc_dst,
  output logic [LEN_W-1:0]     desc_len,
  output logic [FUNC_W-1:0]    desc_func,
  output logic                 mbist_start,
  output logic [TIMEOUT_W-1:0] cfg_read_timeout,
  output logic [TIMEOUT_W-1:0] cfg_ack_timeout
);

  localparam int EVENTS = 2 * STREAMS + 3;
  localparam int STATUS = STREAMS + 6;

  // Command request (pclk)
  logic                 cmd_req;
  logic                 cmd_ack;
  logic                 cmd_ack_sync;
  logic                 cmd_req_sync;
  logic                 hold_mbist;
  logic [STREAM_W-1:0]  hold_stream;
  logic [ADDR_W-1:0]    hold_src;
  logic [ADDR_W-1:0]    hold_dst;
  logic [LEN_W-1:0]     hold_len;
  logic [FUNC_W-1:0]    hold_func;
  logic                 cmd_accept;

  assign cmd_pending = cmd_req | cmd_ack_sync;
  assign cmd_accept = cmd_launch & ~cmd_pending;

  always_ff @(posedge pclk) begin
    if (!prst_n)
      cmd_req <= 1'b0;
    else if (cmd_accept)
      cmd_req <= 1'b1;
    else if (cmd_ack_sync)
      cmd_req <= 1'b0;
  end

  // A reset clears the held fields only once the request is down, so that a
  // transfer cut by presetn still finds them stable on the clk side.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      if (!cmd_req) begin
        hold_mbist <= 1'b0;
        hold_stream <= '0;
        hold_src <= '0;
        hold_dst <= '0;
        hold_len <= '0;
        hold_func <= '0;
      end
    end else if (cmd_accept) begin
      hold_mbist <= cmd_mbist;
      hold_stream <= cmd_stream;
      hold_src <= cmd_src;
      hold_dst <= cmd_dst;
      hold_len <= cmd_len;
      hold_func <= cmd_func;
    end
  end

  // Held at 1 through reset, so that no new request starts before the
  // other side's acknowledge is seen low
  mse_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_cmd_ack (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (cmd_ack),
    .q     (cmd_ack_sync)
  );

  // Command take-over (clk)
  logic cmd_take;
  logic cmd_refused;

  mse_sync u_sync_cmd_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (cmd_req_sync)
  );

  assign cmd_take = cmd_req_sync & ~cmd_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack <= 1'b0;
      desc_valid <= 1'b0;
      mbist_start <= 1'b0;
      cmd_refused <= 1'b0;
    end else begin
      cmd_ack <= cmd_req_sync;
      desc_valid <= cmd_take & link_up & ~hold_mbist;
      mbist_start <= cmd_take & link_up & hold_mbist;
      cmd_refused <= cmd_take & ~link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_stream <= '0;
      desc_src <= '0;
      desc_dst <= '0;
      desc_len <= '0;
      desc_func <= '0;
    end else if (cmd_take) begin
      desc_stream <= hold_stream;
      desc_src <= hold_src;
      desc_dst <= hold_dst;
      desc_len <= hold_len;
      desc_func <= hold_func;
    end
  end

  // Timeouts (clk). A value is taken only when two samples in a row agree, so
  // that a change, presetn included, never reaches the partition torn.
  localparam logic [TIMEOUT_W-1:0] TIMEOUT_RESET = 16'h0100;

  logic [2*TIMEOUT_W-1:0] timeout_sync;
  logic [2*TIMEOUT_W-1:0] timeout_last;

  mse_sync #(
    .WIDTH       (2 * TIMEOUT_W),
    .RESET_VALUE ({TIMEOUT_RESET, TIMEOUT_RESET})
  ) u_sync_timeout (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({read_timeout, ack_timeout}),
    .q     (timeout_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_last <= {TIMEOUT_RESET, TIMEOUT_RESET};
      cfg_read_timeout <= TIMEOUT_RESET;
      cfg_ack_timeout <= TIMEOUT_RESET;
    end else begin
      timeout_last <= timeout_sync;
      if (timeout_sync == timeout_last)
        {cfg_read_timeout, cfg_ack_timeout} <= timeout_sync;
    end
  end

  // Event sources (clk)
  logic [STREAMS-1:0] busy_q;
  logic [3:0]         status_q;
  logic [STREAMS-1:0] stream_end;
  logic [EVENTS-1:0]  event_set;
  logic [STREAMS-1:0] load_set;
  logic [STREAMS-1:0] load_pending;
  logic [STREAMS-1:0] abort_view;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      status_q <= '0;
    end else begin
      busy_q <= stream_busy;
      status_q <= {engine_idle, mbist_busy, mbist_done, mbist_fail};
    end
  end

  // A load counts as busy from the cycle it leaves until the partition shows
  // the stream busy or rejects it, so that rst_n in between still reports it.
  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      load_set[s] = cmd_take & link_up & ~hold_mbist & (hold_stream == STREAM_W'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= '0;
      abort_view <= '0;
    end else begin
      load_pending <= (load_pending | load_set) & ~stream_busy & ~{STREAMS{desc_reject}};
      abort_view <= stream_busy | load_pending | load_set;
    end
  end

  // Every stream that ends reports done or error. One still busy when the link
  // falls for power-off is aborted and reports an error.
  assign stream_end = busy_q & ~stream_busy & {STREAMS{link_up}};
  assign event_set = {desc_reject | cmd_refused,
                      protocol_error,
                      mbist_done & ~status_q[1],
                      stream_end & stream_error | busy_q & {STREAMS{abort}},
                      stream_end & ~stream_error};

  // Event handshakes (clk)
  logic [EVENTS-1:0] event_pending;
  logic [EVENTS-1:0] event_req;
  logic [EVENTS-1:0] event_ack;
  logic [EVENTS-1:0] event_ack_sync;
  logic [EVENTS-1:0] event_launch;

  assign event_launch = ~event_req & ~event_ack_sync & (event_pending | event_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pending <= '0;
      event_req <= '0;
    end else begin
      event_pending <= (event_pending | event_set) & ~event_launch;
      event_req <= event_launch | event_req & ~event_ack_sync;
    end
  end

  mse_sync #(
    .WIDTH       (EVENTS),
    .RESET_VALUE ({EVENTS{1'b1}})
  ) u_sync_event_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_ack),
    .q     (event_ack_sync)
  );

  // Event handshakes (pclk)
  logic [EVENTS-1:0] event_req_sync;
  logic [EVENTS-1:0] event_seen;

  mse_sync #(
    .WIDTH (EVENTS)
  ) u_sync_event_req (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (event_req),
    .q     (event_req_sync)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n)
      event_ack <= '0;
    else
      event_ack <= event_req_sync;
  end

  assign event_seen = event_req_sync & ~event_ack;

  // Status levels (pclk)
  mse_sync #(
    .WIDTH (STATUS)
  ) u_sync_status (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({busy_q, link_up, rail_on, status_q}),
    .q     ({status_stream_busy, status_link_up, status_rail_on, status_engine_idle,
             status_mbist_busy, status_mbist_done, status_mbist_fail})
  );

  // The clk domain reset, which asserts without a clock, seen from pclk. The
  // streams busy or loading up to three pclk cycles before it was seen are
  // reported as aborted, because their busy bits fall on the same reset and may
  // be seen first. A stream whose end was reported in the four cycles before is
  // left out, and ends that arrive during the reset are dropped, so that every
  // stream sets only one of its two bits.
  logic               clk_arst_sync_n;
  logic               clk_reset_q;
  logic               clk_reset_edge;
  logic [STREAMS-1:0] abort_view_sync;
  logic [STREAMS-1:0] loaded_d1;
  logic [STREAMS-1:0] loaded_d2;
  logic [STREAMS-1:0] loaded_d3;
  logic [STREAMS-1:0] ended;
  logic [STREAMS-1:0] ended_d1;
  logic [STREAMS-1:0] ended_d2;
  logic [STREAMS-1:0] ended_d3;
  logic [STREAMS-1:0] ended_d4;
  logic [STREAMS-1:0] aborted;

  mse_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_clk_reset (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (rst_n),
    .q     (clk_arst_sync_n)
  );

  mse_sync #(
    .WIDTH (STREAMS)
  ) u_sync_abort_view (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (abort_view),
    .q     (abort_view_sync)
  );

  assign clk_reset_edge = ~clk_arst_sync_n & ~clk_reset_q;
  assign event_stream_done = event_seen[STREAMS-1:0] & {STREAMS{clk_arst_sync_n}};
  assign ended = event_stream_done | event_seen[2*STREAMS-1:STREAMS] & {STREAMS{clk_arst_sync_n}};
  assign aborted = {STREAMS{clk_reset_edge}} & (abort_view_sync | loaded_d1 | loaded_d2 | loaded_d3)
                   & ~(ended_d1 | ended_d2 | ended_d3 | ended_d4);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      clk_reset_q <= 1'b0;
      loaded_d1 <= '0;
      loaded_d2 <= '0;
      loaded_d3 <= '0;
      ended_d1 <= '0;
      ended_d2 <= '0;
      ended_d3 <= '0;
      ended_d4 <= '0;
    end else begin
      clk_reset_q <= ~clk_arst_sync_n;
      loaded_d1 <= abort_view_sync;
      loaded_d2 <= loaded_d1;
      loaded_d3 <= loaded_d2;
      ended_d1 <= ended;
      ended_d2 <= ended_d1;
      ended_d3 <= ended_d2;
      ended_d4 <= ended_d3;
    end
  end

  assign event_stream_error = event_seen[2*STREAMS-1:STREAMS] & {STREAMS{clk_arst_sync_n}} | aborted;
  assign event_mbist_done = event_seen[2*STREAMS];
  assign event_protocol_error = event_seen[2*STREAMS+1];
  assign event_reject = event_seen[2*STREAMS+2];

endmodule
