// Reference model and shared state of the migration stream engine testbench
`timescale 1ns/1ps

package mse_ref_pkg;

  localparam int BLOCK_BYTES = 512;
  localparam int SEQ_COUNT = 4096;

  // Run settings
  int unsigned seed = 1;
  real skew_ns = 0.2;
  bit ports_on = 0;

  // Errors
  int errors = 0;
  int error_limit = 40;

  function automatic void fail(string what);
    errors++;
    $display("ERROR %0d ns: %s", $time, what);
  endfunction

  function automatic void note(string what);
    $display("note %0d ns: %s", $time, what);
  endfunction

  // Random numbers, one generator per user so that runs repeat
  class rng;
    int unsigned state = 0;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int one_in);
      return one_in > 0 && next() % one_in == 0;
    endfunction
  endclass

  // Source memory
  int unsigned salt = 32'h5EED_0001;

  function automatic logic [7:0] src_byte(logic [63:0] addr);
    logic [63:0] x;
    x = addr ^ {salt, ~salt};
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    return x[23:16];
  endfunction

  // CRC-32C, reflected
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_of_source(logic [63:0] addr, int unsigned len);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int unsigned i = 0; i < len; i++) crc = crc_step(crc, src_byte(addr + i));
    return ~crc;
  endfunction

  // Known CRC-32C answers
  function automatic bit crc_self_test();
    logic [31:0] crc;
    logic [31:0] zeros_32;
    string text;
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) crc = crc_step(crc, text[i]);
    zeros_32 = 32'hFFFF_FFFF;
    for (int i = 0; i < 32; i++) zeros_32 = crc_step(zeros_32, 8'h00);
    if (~zeros_32 != 32'h8A91_36AA) return 0;
    for (int i = 32; i < 512; i++) zeros_32 = crc_step(zeros_32, 8'h00);
    return ~crc == 32'hE306_9283 && ~zeros_32 == 32'h30FC_EDC0;
  endfunction

  function automatic logic [31:0] byte_parity(logic [255:0] data);
    logic [31:0] parity;
    for (int i = 0; i < 32; i++) parity[i] = ^data[8*i +: 8];
    return parity;
  endfunction

  // One read of a stream
  typedef struct {
    logic [63:0] addr;
    int unsigned len;
    int unsigned offset;
    logic [31:0] crc;
  } chunk_t;

  // One expected destination write
  typedef struct {
    logic [63:0] addr;
    int start;
    int stop;
    bit first;
    bit last;
    bit crc_valid;
    int crc_pos;
    logic [31:0] crc;
    int chunk;
  } write_t;

  typedef enum int {
    INJECT_NONE,
    INJECT_STATUS,
    INJECT_PARITY,
    INJECT_WITHHOLD,
    INJECT_DUPLICATE,
    INJECT_OUTSIDE
  } inject_t;

  // A descriptor and what the ports must show for it
  class transfer;
    int stream = 0;
    logic [63:0] src = '0;
    logic [63:0] dst = '0;
    int unsigned len = 0;
    logic [7:0] func = '0;
    chunk_t chunks[$];
    write_t writes[$];

    // Progress at the ports
    int next_read = 0;
    int next_write = 0;
    int acked_writes = 0;
    int unsigned acked_bytes = 0;
    bit written[];
    bit crc_seen[];
    int run_epoch = -1;
    bit aborted = 0;
    bit either_status = 0;
    bit complete = 0;
    longint complete_cycle = 0;
    longint first_read_cycle = -1;
    longint last_read_cycle = -1;
    int first_read_tag = -1;
    bit reject = 0;
    bit may_skip = 0;
    bit idle_flagged = 0;

    // Reads of each other stream since this one's last read, counted from its load
    int load_epoch = -1;
    bit waiting = 0;
    int passed_by [16] = '{default: 0};

    // Read failure, injected by the read responder
    int inject_chunk = -1;
    inject_t inject = INJECT_NONE;
    int fail_chunk = -1;
    longint fail_cycle = -1;

    function new(int stream, logic [63:0] src, logic [63:0] dst, int unsigned len, logic [7:0] func);
      this.stream = stream;
      this.src = src;
      this.dst = dst;
      this.len = len;
      this.func = func;
      build();
    endfunction

    // Chunks end at 512-byte source boundaries. The realigner keeps a residue
    // per stream, and a destination line carries at most one chunk end.
    function void build();
      int unsigned offset;
      int unsigned size;
      logic [63:0] addr;
      bit open;
      write_t pending;
      bit first;

      chunks.delete();
      writes.delete();
      offset = 0;
      addr = src;
      while (offset < len) begin
        chunk_t c;
        size = BLOCK_BYTES - int'(addr[8:0]);
        if (size > len - offset) size = len - offset;
        c.addr = addr;
        c.len = size;
        c.offset = offset;
        c.crc = crc_of_source(addr, size);
        chunks.push_back(c);
        addr += size;
        offset += size;
      end

      open = 0;
      first = 1;
      foreach (chunks[k]) begin
        logic [63:0] chunk_end;
        chunk_end = dst + chunks[k].offset + chunks[k].len - 1;
        if (open && pending.crc_valid && (chunk_end >> 6) == (pending.addr >> 6)) begin
          pending.first = first;
          first = 0;
          writes.push_back(pending);
          open = 0;
        end
        for (int unsigned i = 0; i < chunks[k].len; i++) begin
          logic [63:0] d;
          d = dst + chunks[k].offset + i;
          if (!open) begin
            open = 1;
            pending = '{addr: {d[63:6], 6'd0}, start: int'(d[5:0]), stop: int'(d[5:0]),
                        first: 0, last: 0, crc_valid: 0, crc_pos: 0, crc: 0, chunk: -1};
          end
          pending.stop = int'(d[5:0]);
          if (i == chunks[k].len - 1) begin
            pending.crc_valid = 1;
            pending.crc_pos = int'(d[5:0]);
            pending.crc = chunks[k].crc;
            pending.chunk = k;
          end
          if (d[5:0] == 6'd63) begin
            pending.first = first;
            first = 0;
            writes.push_back(pending);
            open = 0;
          end
        end
      end
      if (open) begin
        pending.first = first;
        writes.push_back(pending);
      end
      if (writes.size() > 0) writes[writes.size() - 1].last = 1;
      written = new[len];
      crc_seen = new[chunks.size()];
    endfunction

    function int unsigned fail_offset();
      return fail_chunk < 0 ? len : chunks[fail_chunk].offset;
    endfunction

    function string name();
      return $sformatf("stream %0d func %0h", stream, func);
    endfunction
  endclass

  // Registry of descriptors, by function number
  transfer by_func[int];
  transfer transfers[$];
  int next_func = 1;
  int epoch = 0;

  function automatic transfer find(logic [7:0] func);
    if (by_func.exists(int'(func))) return by_func[int'(func)];
    return null;
  endfunction

  // Read timer. Its ticks count from tick_origin, the first cycle with the
  // partition out of reset, which is TICK_LEAD cycles before the link states
  // are first seen high when the far side is idle at power-up. A tick ends
  // every cycle 16k + 15 from there. A read takes the count of the cycle two
  // before its request is on rreq_valid, and the oldest read fails in the
  // write slot after its age reaches READ_TIMEOUT ticks.
  localparam int TICK_LEAD = 8;
  localparam int TIMEOUT_SLOT = 3;
  localparam int CREDIT_TO_REQUEST = 7;
  // The last cycle in which a completion beat 0 still beats the timeout, counted back from it
  localparam int LINE_LEAD = 6;
  longint tick_origin = -1;

  function automatic int read_phase(longint request_cycle);
    return int'((request_cycle - 2 - tick_origin) % 16);
  endfunction

  function automatic longint read_timeout_cycle(longint request_cycle, int ticks);
    longint stamp;
    stamp = (request_cycle - 2 - tick_origin) / 16;
    return tick_origin + 16 * (stamp + ticks) + TIMEOUT_SLOT;
  endfunction

  // Read responder settings
  int rtt_cycles = 200;
  int spread = 32;
  int req_credits = 4;
  int req_credit_delay = 4;
  bit req_credit_batch = 0;
  // Returned request credits still to be granted, without limit when negative
  int req_credit_budget = -1;
  bit rr_paced = 0;
  int last_read_stream = -1;
  int prior_read_stream = -1;
  int cpl_idle_hold = 20;
  bit first_cycle_access = 0;
  int release_withheld = 0;
  longint release_cycle = 0;
  // Extra request credits, each granted at its cycle whatever the budget
  longint credit_at[$];
  int inject_tag[$];
  int inject_line[$];
  bit quarantined[32] = '{default: 0};

  // Read responder statistics
  longint cpl_lines = 0;
  longint reads = 0;
  longint reads_out_of_order = 0;
  longint late_lines = 0;
  longint credit_stalls = 0;
  int cpl_credit_level = 0;
  int outstanding_reads = 0;

  // Write receiver settings
  int wr_credits = 12;
  int wr_credit_delay = 3;
  bit wr_credit_batch = 0;
  int ack_min = 20;
  int ack_max = 60;
  int nak_every = 0;
  int nak_gap = 64;
  int lose_line = -1;
  int ack_idle_hold = 20;
  bit wr_credit_pause = 0;
  int hold_next = 0;
  int held_seqs[$];
  int manual_seq[$];
  int manual_kind[$];
  int ack_timeout_cycles = 4096;
  int read_timeout_cycles = 4096;
  bit no_retransmit[int];

  // Write receiver statistics
  longint wr_lines = 0;
  longint wr_new_lines = 0;
  longint wr_retransmits = 0;
  longint wr_timeouts = 0;
  longint naks_sent = 0;
  longint nak_measured = 0;
  int nak_worst = -1;
  int seq_wraps = 0;
  int next_seq = 0;
  int epoch_lines = 0;
  int retx_count[int];
  longint retx_at[int];
  int wr_credit_level = 0;
  int outstanding_writes = 0;

  // Steady-state window
  bit window_on = 0;
  longint window_cycles = 0;
  longint window_cpl_bytes = 0;
  longint window_wr_bytes = 0;

endpackage
