// Running CRC-32C of the chunk that passes through the realigner, one line at
// a time. Each half line gets its data-only term from an XOR tree, and the two
// terms are folded into the state once per line. Bytes outside the line's
// range are zero, so a chunk's first line starts from the initial value rewound
// by its head offset, and a last line that ends before byte 63 has its
// trailing zero bytes undone in three stages, which then hand the CRC back
// with the line's tag.
module mse_crc32c
  import mse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Input stage
  input  logic                  capture,
  input  logic [LINE_BITS-1:0]  line_data,
  input  logic [LINE_BYTES-1:0] line_bytes,

  // Rotate stage
  input  logic                  fold,
  input  logic                  chunk_first,
  input  logic [5:0]            head,

  // Merge stage
  input  logic                  enter,
  input  logic [5:0]            tail,
  input  logic                  hand_back,
  input  logic [STREAM_W-1:0]   tag,
  output logic [31:0]           crc,
  output logic                  crc_ready,

  // Rewound CRC
  output logic                  store_valid,
  output logic [STREAM_W-1:0]   store_tag,
  output logic [31:0]           store_crc,
  output logic                  busy
);

  // Register steps, one bit, forward and back
  function automatic logic [31:0] step_forward(input logic [31:0] value);
    step_forward = (value >> 1) ^ (value[0] ? CRC32C_POLY_REFLECTED : 32'd0);
  endfunction

  // The polynomial's top bit is set, so the bit shifted out shows in bit 31
  function automatic logic [31:0] step_back(input logic [31:0] value);
    step_back = {value[30:0] ^ ({31{value[31]}} & CRC32C_POLY_REFLECTED[30:0]), value[31]};
  endfunction

  // Rows of the matrix that moves the state over zero bits
  function automatic logic [31:0][31:0] power_rows(input int bits, input logic back);
    logic [31:0] value;
    for (int j = 0; j < 32; j++) begin
      value = 32'd1 << j;
      for (int n = 0; n < bits; n++) begin
        value = back ? step_back(value) : step_forward(value);
      end
      for (int k = 0; k < 32; k++) begin
        power_rows[k][j] = value[k];
      end
    end
  endfunction

  // Rows of the data-only term of 32 bytes
  function automatic logic [31:0][255:0] block_rows();
    logic [31:0] value;
    for (int j = 0; j < 256; j++) begin
      value = 32'd1 << (j % 8);
      for (int n = 0; n < 8 * (32 - j / 8); n++) begin
        value = step_forward(value);
      end
      for (int k = 0; k < 32; k++) begin
        block_rows[k][j] = value[k];
      end
    end
  endfunction

  // State after a whole first line whose bytes below head are zero
  function automatic logic [63:0][31:0] lead_table();
    logic [31:0] value;
    for (int h = 0; h < 64; h++) begin
      value = CRC32C_INIT;
      for (int n = 0; n < 8 * (64 - h); n++) begin
        value = step_forward(value);
      end
      lead_table[h] = value;
    end
  endfunction

  localparam logic [31:0][255:0] BLOCK = block_rows();
  localparam logic [31:0][31:0] ACROSS_LINE = power_rows(512, 1'b0);
  localparam logic [31:0][31:0] ACROSS_HALF = power_rows(256, 1'b0);
  localparam logic [63:0][31:0] LEAD = lead_table();
  localparam logic [31:0][31:0] BACK_1 = power_rows(8, 1'b1);
  localparam logic [31:0][31:0] BACK_2 = power_rows(16, 1'b1);
  localparam logic [31:0][31:0] BACK_4 = power_rows(32, 1'b1);
  localparam logic [31:0][31:0] BACK_8 = power_rows(64, 1'b1);
  localparam logic [31:0][31:0] BACK_16 = power_rows(128, 1'b1);
  localparam logic [31:0][31:0] BACK_32 = power_rows(256, 1'b1);

  function automatic logic [31:0] times(input logic [31:0][31:0] rows, input logic [31:0] value);
    for (int k = 0; k < 32; k++) begin
      times[k] = ^(rows[k] & value);
    end
  endfunction

  function automatic logic [31:0] block_term(input logic [255:0] data);
    for (int k = 0; k < 32; k++) begin
      block_term[k] = ^(BLOCK[k] & data);
    end
  endfunction

  // Half-line terms
  logic [LINE_BITS-1:0] masked;
  logic [31:0]          low_term;
  logic [31:0]          high_term;

  always_comb begin
    for (int i = 0; i < LINE_BYTES; i++) begin
      masked[8*i +: 8] = line_data[8*i +: 8] & {8{line_bytes[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      low_term <= block_term(masked[255:0]);
      high_term <= block_term(masked[511:256]);
    end
  end

  // Fold once per line
  logic [31:0] state;
  logic [31:0] carried;

  assign carried = chunk_first ? LEAD[head] : times(ACROSS_LINE, state);

  always_ff @(posedge clk) begin
    if (fold) begin
      state <= carried ^ times(ACROSS_HALF, low_term) ^ high_term;
    end
  end

  // Age of the line in the merge stage
  logic [1:0] age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= 2'd3;
    end else if (enter) begin
      age <= 2'd0;
    end else if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // Undo trailing zero bytes, two steps a stage. The stages run on, so a line
  // that waits in the merge stage sees its result from age 3 on. A line that
  // leaves earlier is handed back by tag once the last stage is done.
  logic [5:0]          zeros;
  logic [31:0]         step_a;
  logic [31:0]         step_b;
  logic [31:0]         step_c;
  logic [31:0]         rewind_a;
  logic [31:0]         rewind_b;
  logic [31:0]         rewind_c;
  logic [5:2]          zeros_a;
  logic [5:4]          zeros_b;
  logic [STREAM_W-1:0] tag_a;
  logic [STREAM_W-1:0] tag_b;
  logic [STREAM_W-1:0] tag_c;
  logic                valid_a;
  logic                valid_b;
  logic                valid_c;

  assign zeros = ~tail;
  assign step_a = zeros[0] ? times(BACK_1, state) : state;
  assign step_b = zeros_a[2] ? times(BACK_4, rewind_a) : rewind_a;
  assign step_c = zeros_b[4] ? times(BACK_16, rewind_b) : rewind_b;

  always_ff @(posedge clk) begin
    rewind_a <= zeros[1] ? times(BACK_2, step_a) : step_a;
    rewind_b <= zeros_a[3] ? times(BACK_8, step_b) : step_b;
    rewind_c <= zeros_b[5] ? times(BACK_32, step_c) : step_c;
    zeros_a <= zeros[5:2];
    zeros_b <= zeros_a[5:4];
    tag_a <= tag;
    tag_b <= tag_a;
    tag_c <= tag_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
    end else begin
      valid_a <= hand_back;
      valid_b <= valid_a;
      valid_c <= valid_b;
    end
  end

  assign crc_ready = (zeros == 6'd0) || (age == 2'd3);
  assign crc = ~((zeros == 6'd0) ? state : rewind_c);
  assign store_valid = valid_c;
  assign store_tag = tag_c;
  assign store_crc = ~rewind_c;
  assign busy = (valid_a && tag_a == tag) || (valid_b && tag_b == tag) || (valid_c && tag_c == tag);

endmodule
