// APB3 register file on pclk, with no wait states. Read data and the error
// response are registered in the setup phase and held through the access
// phase, and writes take effect at the end of the access phase. A write to
// DESC_GO or a start written to MBIST_CTRL hands a command to the clock
// crossing, and is refused with pslverr while the previous one is pending.
module mse_apb_regs
  import mse_pkg::*;
(
  input  logic                 pclk,
  input  logic                 rst_n,

  // APB target
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:0]          paddr,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pslverr,
  output logic                 irq,

  // Commands
  output logic                 cmd_launch,
  output logic                 cmd_mbist,
  output logic [STREAM_W-1:0]  cmd_stream,
  output logic [ADDR_W-1:0]    cmd_src,
  output logic [ADDR_W-1:0]    cmd_dst,
  output logic [LEN_W-1:0]     cmd_len,
  output logic [FUNC_W-1:0]    cmd_func,
  input  logic                 cmd_pending,
  output logic [TIMEOUT_W-1:0] read_timeout,
  output logic [TIMEOUT_W-1:0] ack_timeout,

  // Status and events
  input  logic [STREAMS-1:0]   status_stream_busy,
  input  logic                 status_link_up,
  input  logic                 status_rail_on,
  input  logic                 status_engine_idle,
  input  logic                 status_mbist_busy,
  input  logic                 status_mbist_done,
  input  logic                 status_mbist_fail,
  input  logic [STREAMS-1:0]   event_stream_done,
  input  logic [STREAMS-1:0]   event_stream_error,
  input  logic                 event_mbist_done,
  input  logic                 event_protocol_error,
  input  logic                 event_reject
);

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] ADDR_STREAM_BUSY  = 12'h010;
  localparam logic [11:0] ADDR_READ_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_ACK_TIMEOUT  = 12'h018;
  localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h01C;
  localparam logic [11:0] ADDR_DESC_SRC_LO  = 12'h020;
  localparam logic [11:0] ADDR_DESC_SRC_HI  = 12'h024;
  localparam logic [11:0] ADDR_DESC_DST_LO  = 12'h028;
  localparam logic [11:0] ADDR_DESC_DST_HI  = 12'h02C;
  localparam logic [11:0] ADDR_DESC_LEN     = 12'h030;
  localparam logic [11:0] ADDR_DESC_FUNC    = 12'h034;
  localparam logic [11:0] ADDR_DESC_GO      = 12'h038;

  localparam logic [31:0] BLOCK_ID = 32'h4D53_0100;
  localparam logic [TIMEOUT_W-1:0] TIMEOUT_RESET = 16'h0100;

  // IRQ_STATUS and IRQ_ENABLE fields
  localparam int IRQ_ERROR_LSB = 16;
  localparam int IRQ_MBIST_DONE = 28;
  localparam int IRQ_PROTOCOL_ERROR = 29;
  localparam int IRQ_REJECT = 30;

  logic                 setup;
  logic                 write;
  logic                 mapped;
  logic                 refused;
  logic [31:0]          read_value;
  logic [31:0]          irq_status_word;
  logic [31:0]          irq_enable_word;
  logic                 irq_clear;
  logic                 irq_enable_write;

  logic [STREAMS-1:0]   irq_done;
  logic [STREAMS-1:0]   irq_error;
  logic                 irq_mbist_done;
  logic                 irq_protocol_error;
  logic                 irq_reject;
  logic [STREAMS-1:0]   enable_done;
  logic [STREAMS-1:0]   enable_error;
  logic                 enable_mbist_done;
  logic                 enable_protocol_error;
  logic                 enable_reject;

  assign setup = psel & ~penable;
  assign write = psel & penable & pwrite & ~pslverr;

  always_comb begin
    case (paddr)
      ADDR_ID, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_STREAM_BUSY,
      ADDR_READ_TIMEOUT, ADDR_ACK_TIMEOUT, ADDR_MBIST_CTRL,
      ADDR_DESC_SRC_LO, ADDR_DESC_SRC_HI, ADDR_DESC_DST_LO, ADDR_DESC_DST_HI,
      ADDR_DESC_LEN, ADDR_DESC_FUNC, ADDR_DESC_GO:
        mapped = 1'b1;
      default:
        mapped = 1'b0;
    endcase
  end

  assign refused = pwrite & cmd_pending
                   & (paddr == ADDR_DESC_GO || paddr == ADDR_MBIST_CTRL && pwdata[0]);

  always_comb begin
    irq_status_word = '0;
    irq_status_word[STREAMS-1:0] = irq_done;
    irq_status_word[IRQ_ERROR_LSB +: STREAMS] = irq_error;
    irq_status_word[IRQ_MBIST_DONE] = irq_mbist_done;
    irq_status_word[IRQ_PROTOCOL_ERROR] = irq_protocol_error;
    irq_status_word[IRQ_REJECT] = irq_reject;
    irq_enable_word = '0;
    irq_enable_word[STREAMS-1:0] = enable_done;
    irq_enable_word[IRQ_ERROR_LSB +: STREAMS] = enable_error;
    irq_enable_word[IRQ_MBIST_DONE] = enable_mbist_done;
    irq_enable_word[IRQ_PROTOCOL_ERROR] = enable_protocol_error;
    irq_enable_word[IRQ_REJECT] = enable_reject;
  end

  // Read mux
  always_comb begin
    read_value = '0;
    case (paddr)
      ADDR_ID:
        read_value = BLOCK_ID;
      ADDR_STATUS:
        read_value[6:0] = {status_mbist_fail, status_mbist_done, status_mbist_busy, status_engine_idle,
                           cmd_pending, status_rail_on, status_link_up};
      ADDR_IRQ_STATUS:
        read_value = irq_status_word;
      ADDR_IRQ_ENABLE:
        read_value = irq_enable_word;
      ADDR_STREAM_BUSY:
        read_value[STREAMS-1:0] = status_stream_busy;
      ADDR_READ_TIMEOUT:
        read_value[TIMEOUT_W-1:0] = read_timeout;
      ADDR_ACK_TIMEOUT:
        read_value[TIMEOUT_W-1:0] = ack_timeout;
      ADDR_DESC_SRC_LO:
        read_value = cmd_src[31:0];
      ADDR_DESC_SRC_HI:
        read_value = cmd_src[63:32];
      ADDR_DESC_DST_LO:
        read_value = cmd_dst[31:0];
      ADDR_DESC_DST_HI:
        read_value = cmd_dst[63:32];
      ADDR_DESC_LEN:
        read_value = cmd_len;
      ADDR_DESC_FUNC:
        read_value[FUNC_W-1:0] = cmd_func;
      default:
        read_value = '0;
    endcase
  end

  // Response, registered in the setup phase. A transfer that meets the reset
  // gets an error response and has no effect.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      prdata <= '0;
      pslverr <= 1'b1;
    end else if (setup) begin
      prdata <= pwrite ? '0 : read_value;
      pslverr <= ~mapped | refused;
    end
  end

  // Configuration and descriptor
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      read_timeout <= TIMEOUT_RESET;
      ack_timeout <= TIMEOUT_RESET;
      cmd_src <= '0;
      cmd_dst <= '0;
      cmd_len <= '0;
      cmd_func <= '0;
    end else if (write) begin
      case (paddr)
        ADDR_READ_TIMEOUT:
          read_timeout <= pwdata[TIMEOUT_W-1:0];
        ADDR_ACK_TIMEOUT:
          ack_timeout <= pwdata[TIMEOUT_W-1:0];
        ADDR_DESC_SRC_LO:
          cmd_src[31:0] <= pwdata;
        ADDR_DESC_SRC_HI:
          cmd_src[63:32] <= pwdata;
        ADDR_DESC_DST_LO:
          cmd_dst[31:0] <= pwdata;
        ADDR_DESC_DST_HI:
          cmd_dst[63:32] <= pwdata;
        ADDR_DESC_LEN:
          cmd_len <= pwdata;
        ADDR_DESC_FUNC:
          cmd_func <= pwdata[FUNC_W-1:0];
        default:
          ;
      endcase
    end
  end

  // Commands
  assign cmd_launch = write & (paddr == ADDR_DESC_GO || paddr == ADDR_MBIST_CTRL && pwdata[0]);
  assign cmd_mbist = paddr == ADDR_MBIST_CTRL;
  assign cmd_stream = pwdata[STREAM_W-1:0];

  // Interrupt status: a new event wins over a clear in the same cycle
  assign irq_clear = write & (paddr == ADDR_IRQ_STATUS);
  assign irq_enable_write = write & (paddr == ADDR_IRQ_ENABLE);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_done <= '0;
      irq_error <= '0;
      irq_mbist_done <= 1'b0;
      irq_protocol_error <= 1'b0;
      irq_reject <= 1'b0;
    end else begin
      irq_done <= irq_done & ~({STREAMS{irq_clear}} & pwdata[STREAMS-1:0]) | event_stream_done;
      irq_error <= irq_error & ~({STREAMS{irq_clear}} & pwdata[IRQ_ERROR_LSB +: STREAMS])
                   | event_stream_error;
      irq_mbist_done <= irq_mbist_done & ~(irq_clear & pwdata[IRQ_MBIST_DONE]) | event_mbist_done;
      irq_protocol_error <= irq_protocol_error & ~(irq_clear & pwdata[IRQ_PROTOCOL_ERROR])
                            | event_protocol_error;
      irq_reject <= irq_reject & ~(irq_clear & pwdata[IRQ_REJECT]) | event_reject;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      enable_done <= '0;
      enable_error <= '0;
      enable_mbist_done <= 1'b0;
      enable_protocol_error <= 1'b0;
      enable_reject <= 1'b0;
    end else if (irq_enable_write) begin
      enable_done <= pwdata[STREAMS-1:0];
      enable_error <= pwdata[IRQ_ERROR_LSB +: STREAMS];
      enable_mbist_done <= pwdata[IRQ_MBIST_DONE];
      enable_protocol_error <= pwdata[IRQ_PROTOCOL_ERROR];
      enable_reject <= pwdata[IRQ_REJECT];
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= |(irq_status_word & irq_enable_word);
  end

endmodule
