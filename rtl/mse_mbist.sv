// March C- test of all nine window macros in parallel, one operation per cycle
// over the 256 words: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
// The "0" word is 0x5555... and the "1" word its inverse, so that neighbouring
// bit lines always differ. Read data is compared one cycle after each read, and
// any mismatch sets a sticky fail that the next accepted start clears.
module mse_mbist (
  input  logic         clk,
  input  logic         rst_n,

  // Control and status
  input  logic         start,
  input  logic         engine_idle,
  output logic         busy,
  output logic         done,
  output logic         fail,
  output logic         reject,

  // Macro side, shared by both windows
  output logic         bist_en,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [127:0] bist_wdata,
  input  logic [511:0] reorder_rdata,
  input  logic [575:0] sender_rdata
);

  localparam int MACROS = 9;

  logic         running;
  logic [2:0]   element;
  logic         phase;
  logic [7:0]   address;
  logic         accept;

  logic         descending;
  logic         single_op;
  logic         op_write;
  logic         read_one;
  logic         op_one;
  logic         address_last;
  logic         op_last;
  logic         element_end;
  logic         test_end;
  logic [7:0]   address_step;

  logic         op_one_q;
  logic         op_read_q;
  logic         op_end_q;
  logic         read_valid_q;
  logic         expect_one_q;
  logic         read_end_q;
  logic [MACROS-1:0] mismatch_q;
  logic         compare_end_q;

  logic [127:0] expect_word;
  logic [MACROS-1:0] mismatch;

  assign accept = start & engine_idle & ~busy;

  // Element decode
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign single_op = (element == 3'd0) | (element == 3'd5);
  assign op_write = (element == 3'd0) | phase;
  assign read_one = (element == 3'd2) | (element == 3'd4);
  assign op_one = op_write ? (element != 3'd0) & ~read_one : read_one;
  assign address_last = descending ? (address == 8'd0) : (address == 8'd255);
  assign op_last = single_op | phase;
  assign element_end = op_last & address_last;
  assign test_end = element_end & (element == 3'd5);
  assign address_step = descending ? address - 8'd1 : address + 8'd1;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (accept) begin
      running <= 1'b1;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      phase <= ~op_last;
      if (op_last) begin
        // Turning from up to down or back starts on the same word
        if (!element_end || (element != 3'd2 && element != 3'd4))
          address <= address_step;
        if (element_end)
          element <= element + 3'd1;
        if (test_end)
          running <= 1'b0;
      end
    end
  end

  // Operation registers in front of the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      op_read_q <= 1'b0;
      op_end_q <= 1'b0;
    end else begin
      bist_ce <= running;
      op_read_q <= running & ~op_write;
      op_end_q <= running & test_end;
    end
  end

  always_ff @(posedge clk) begin
    bist_we <= op_write;
    bist_addr <= address;
    op_one_q <= op_one;
  end

  assign bist_wdata = {64{op_one_q, ~op_one_q}};

  // Compare, one cycle behind the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      expect_one_q <= 1'b0;
      read_end_q <= 1'b0;
    end else begin
      read_valid_q <= op_read_q;
      expect_one_q <= op_one_q;
      read_end_q <= op_end_q;
    end
  end

  assign expect_word = {64{expect_one_q, ~expect_one_q}};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mismatch[k] = |(reorder_rdata[128*k +: 128] ^ expect_word);
      mismatch[4+k] = |(sender_rdata[128*k +: 128] ^ expect_word);
    end
    mismatch[8] = |(sender_rdata[575:512] ^ expect_word[63:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q <= '0;
      compare_end_q <= 1'b0;
    end else begin
      mismatch_q <= mismatch & {MACROS{read_valid_q}};
      compare_end_q <= read_end_q;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      reject <= 1'b0;
    end else begin
      reject <= start & ~accept;
      if (accept) begin
        busy <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
      end else begin
        fail <= fail | (|mismatch_q);
        if (compare_end_q) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign bist_en = busy;

endmodule
