// Boundary flops of the four data interfaces and their link states. Valid and
// credit bits pass only while the interface's link state is high, in both
// directions, so that nothing is sent or taken while the partition is down.
module mse_port_regs
  import mse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   link_up,

  // Read requests
  input  logic                   core_rreq_valid,
  input  logic [TAG_W-1:0]       core_rreq_tag,
  input  logic [ADDR_W-1:0]      core_rreq_addr,
  input  logic [9:0]             core_rreq_len,
  input  logic [FUNC_W-1:0]      core_rreq_func,
  output logic                   core_rreq_credit,
  output logic                   rreq_valid,
  output logic [TAG_W-1:0]       rreq_tag,
  output logic [ADDR_W-1:0]      rreq_addr,
  output logic [9:0]             rreq_len,
  output logic [FUNC_W-1:0]      rreq_func,
  input  logic                   rreq_credit,
  output logic                   rreq_up,

  // Completions
  input  logic                   cpl_valid,
  input  logic [TAG_W-1:0]       cpl_tag,
  input  logic [3:0]             cpl_beat,
  input  logic [1:0]             cpl_status,
  input  logic [BEAT_BITS-1:0]   cpl_data,
  input  logic [BEAT_BITS/8-1:0] cpl_parity,
  input  logic                   cpl_idle,
  output logic                   cpl_credit,
  output logic                   cpl_up,
  output logic                   core_cpl_valid,
  output logic [TAG_W-1:0]       core_cpl_tag,
  output logic [3:0]             core_cpl_beat,
  output logic [1:0]             core_cpl_status,
  output logic [BEAT_BITS-1:0]   core_cpl_data,
  output logic [BEAT_BITS/8-1:0] core_cpl_parity,
  output logic                   cpl_idle_q,
  input  logic                   core_cpl_credit,

  // Writes
  input  logic                   core_wr_valid,
  input  logic                   core_wr_beat,
  input  logic [SEQ_W-1:0]       core_wr_seq,
  input  logic [ADDR_W-1:0]      core_wr_addr,
  input  logic [FUNC_W-1:0]      core_wr_func,
  input  logic                   core_wr_first,
  input  logic                   core_wr_last,
  input  logic                   core_wr_retry,
  input  logic [BEAT_BITS-1:0]   core_wr_data,
  input  logic [BEAT_BITS/8-1:0] core_wr_be,
  input  logic [BEAT_BITS/8-1:0] core_wr_parity,
  input  logic                   core_wr_crc_valid,
  input  logic [5:0]             core_wr_crc_pos,
  input  logic [31:0]            core_wr_crc,
  output logic                   core_wr_credit,
  output logic                   wr_valid,
  output logic                   wr_beat,
  output logic [SEQ_W-1:0]       wr_seq,
  output logic [ADDR_W-1:0]      wr_addr,
  output logic [FUNC_W-1:0]      wr_func,
  output logic                   wr_first,
  output logic                   wr_last,
  output logic                   wr_retry,
  output logic [BEAT_BITS-1:0]   wr_data,
  output logic [BEAT_BITS/8-1:0] wr_be,
  output logic [BEAT_BITS/8-1:0] wr_parity,
  output logic                   wr_crc_valid,
  output logic [5:0]             wr_crc_pos,
  output logic [31:0]            wr_crc,
  input  logic                   wr_credit,
  output logic                   wr_up,

  // Acknowledgments
  input  logic                   ack_valid,
  input  logic [63:0]            ack_data,
  input  logic                   ack_idle,
  output logic                   ack_up,
  output logic                   core_ack_valid,
  output logic [63:0]            core_ack_data,
  output logic                   ack_idle_q
);

  // Link states and handshake bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_up <= 1'b0;
      cpl_up <= 1'b0;
      wr_up <= 1'b0;
      ack_up <= 1'b0;
      rreq_valid <= 1'b0;
      core_rreq_credit <= 1'b0;
      core_cpl_valid <= 1'b0;
      cpl_credit <= 1'b0;
      wr_valid <= 1'b0;
      core_wr_credit <= 1'b0;
      core_ack_valid <= 1'b0;
      cpl_idle_q <= 1'b0;
      ack_idle_q <= 1'b0;
    end else begin
      rreq_up <= link_up;
      cpl_up <= link_up;
      wr_up <= link_up;
      ack_up <= link_up;
      rreq_valid <= core_rreq_valid & link_up;
      core_rreq_credit <= rreq_credit & rreq_up;
      core_cpl_valid <= cpl_valid & cpl_up;
      cpl_credit <= core_cpl_credit & link_up;
      wr_valid <= core_wr_valid & link_up;
      core_wr_credit <= wr_credit & wr_up;
      core_ack_valid <= ack_valid & ack_up;
      cpl_idle_q <= cpl_idle;
      ack_idle_q <= ack_idle;
    end
  end

  // Read request fields
  always_ff @(posedge clk) begin
    rreq_tag <= core_rreq_tag;
    rreq_addr <= core_rreq_addr;
    rreq_len <= core_rreq_len;
    rreq_func <= core_rreq_func;
  end

  // Completion fields
  always_ff @(posedge clk) begin
    core_cpl_tag <= cpl_tag;
    core_cpl_beat <= cpl_beat;
    core_cpl_status <= cpl_status;
    core_cpl_data <= cpl_data;
    core_cpl_parity <= cpl_parity;
  end

  // Write fields
  always_ff @(posedge clk) begin
    wr_beat <= core_wr_beat;
    wr_seq <= core_wr_seq;
    wr_addr <= core_wr_addr;
    wr_func <= core_wr_func;
    wr_first <= core_wr_first;
    wr_last <= core_wr_last;
    wr_retry <= core_wr_retry;
    wr_data <= core_wr_data;
    wr_be <= core_wr_be;
    wr_parity <= core_wr_parity;
    wr_crc_valid <= core_wr_crc_valid;
    wr_crc_pos <= core_wr_crc_pos;
    wr_crc <= core_wr_crc;
  end

  // Acknowledgment fields
  always_ff @(posedge clk) begin
    core_ack_data <= ack_data;
  end

endmodule
