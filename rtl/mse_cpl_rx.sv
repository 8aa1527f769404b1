// Completion receiver
//
// Two beats of one tag and line index, in consecutive cycles, make one 512-bit line. The
// first beat looks its slot up (tag outstanding, line inside the read, slot still empty),
// the second must pair with it, and the line then waits at most one cycle for the window's
// write slot. A line with error status or bad parity is still written but fails its read,
// and every second beat returns a completion credit whether its line was kept or dropped.
module mse_cpl_rx
  import mse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         link_up,

  // Completion port
  input  logic                         cpl_valid,
  input  logic [TAG_W-1:0]             cpl_tag,
  input  logic [3:0]                   cpl_beat,
  input  logic [1:0]                   cpl_status,
  input  logic [BEAT_BITS-1:0]         cpl_data,
  input  logic [BEAT_BITS/8-1:0]       cpl_parity,
  output logic                         cpl_credit,
  output logic                         protocol_error,

  // Reorder window
  input  logic                         write_phase,
  input  logic [TAGS-1:0]              tag_open,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAGS-1:0]              tag_quar,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAGS*3-1:0]            tag_first_line,
  input  logic [TAGS*3-1:0]            tag_last_line,
  input  logic [WINDOW_LINES-1:0]      slot_filled,
  output logic                         line_write,
  output logic [SLOT_W-1:0]            line_slot,
  output logic [LINE_BITS-1:0]         line_data,
  output logic                         line_fail,
  output logic [TAG_W-1:0]             line_fail_tag
);

  logic                  beat;
  logic                  second;
  logic [2:0]            index;
  logic [SLOT_W-1:0]     slot;
  logic                  parity_bad;
  logic                  status_bad;

  assign beat = cpl_valid && link_up;
  assign second = cpl_beat[0];
  assign index = cpl_beat[3:1];
  assign slot = {cpl_tag, index};
  assign status_bad = cpl_status != 2'd0;

  // Even parity per byte
  always_comb begin
    parity_bad = 1'b0;
    for (int i = 0; i < BEAT_BITS / 8; i++) begin
      parity_bad = parity_bad | (^cpl_data[8*i +: 8] ^ cpl_parity[i]);
    end
  end

  // Slot lookup on the first beat
  logic                  line_pending;
  logic [2:0]            first_line;
  logic [2:0]            last_line;
  logic                  in_range;
  logic                  pending_slot;
  logic                  usable;

  assign first_line = tag_first_line[cpl_tag*3 +: 3];
  assign last_line = tag_last_line[cpl_tag*3 +: 3];
  assign in_range = index >= first_line && index <= last_line;

  // The line waiting for its write slot is not yet in the filled bits
  assign pending_slot = line_pending && line_slot == slot;

  assign usable = tag_open[cpl_tag] && in_range && !slot_filled[slot] && !pending_slot;

  logic                  first_valid;
  logic [TAG_W-1:0]      first_tag;
  logic [2:0]            first_index;
  logic [BEAT_BITS-1:0]  first_data;
  logic                  first_usable;
  logic                  first_status_bad;
  logic                  first_parity_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= beat && !second;
    end
  end

  always_ff @(posedge clk) begin
    if (beat && !second) begin
      first_tag <= cpl_tag;
      first_index <= index;
      first_data <= cpl_data;
      first_usable <= usable;
      first_status_bad <= status_bad;
      first_parity_bad <= parity_bad;
    end
  end

  // Pairing on the second beat
  logic paired;
  logic accept;

  assign paired = first_valid && first_tag == cpl_tag && first_index == index;
  assign accept = beat && second && paired && first_usable;

  // Protocol error on dropped beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= (first_valid && !(beat && second))
                     || (beat && second && !paired)
                     || (beat && second && paired && !first_usable);
    end
  end

  // Line register and write slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pending <= 1'b0;
      line_write <= 1'b0;
    end else begin
      line_pending <= accept || (line_pending && !line_write);
      line_write <= !write_phase && (accept || (line_pending && !line_write));
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      line_slot <= slot;
      line_data <= {cpl_data, first_data};
    end
  end

  // Read failure, one cycle after the second beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_fail <= 1'b0;
    end else begin
      line_fail <= accept && (first_status_bad || status_bad || first_parity_bad || parity_bad);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      line_fail_tag <= cpl_tag;
    end
  end

  // Completion credits: the full count after the link comes up, then one per line
  logic       link_was_up;
  logic [3:0] credits_owed;
  logic       credit_now;

  assign credit_now = credits_owed != '0 || (beat && second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_was_up <= 1'b0;
      credits_owed <= '0;
      cpl_credit <= 1'b0;
    end else begin
      link_was_up <= link_up;
      if (!link_up) begin
        credits_owed <= '0;
        cpl_credit <= 1'b0;
      end else if (!link_was_up) begin
        credits_owed <= 4'(CPL_CREDITS);
        cpl_credit <= 1'b0;
      end else begin
        credits_owed <= credits_owed + 4'(beat && second) - 4'(credit_now);
        cpl_credit <= credit_now;
      end
    end
  end

endmodule
