// Correlator constants and types

package sheave_pkg;

  // Every unit imports the whole package but uses only some of its constants.
  /* verilator lint_off UNUSEDPARAM */

  // sizes
  localparam int BOARDS           = 4;
  localparam int CHANNELS         = 16;
  localparam int LANES            = 4;
  localparam int FRAME_BITS       = 48;
  localparam int COARSE_BITS      = 32;
  localparam int CODE_BITS        = 8;
  localparam int FINE_BITS        = 12;
  localparam int TIME_BITS        = COARSE_BITS + FINE_BITS;   // 44, LSB 4 ns / 4096
  localparam int DELAY_BITS       = 20;                        // signed, +-2^19 LSB
  localparam int CAL_WINDOW_LOG2  = 16;                        // M = 2^16 tags
  localparam int CAL_SWAP_DELAY   = 1024;                      // tags after a window ends
  localparam int HISTOGRAMS       = 48;
  localparam int BANKS            = 4;
  localparam int HIST_PER_BANK    = 12;
  localparam int BINS             = 2048;
  localparam int BIN_BITS         = 11;
  localparam int BANK_ADDR_BITS   = 15;                        // local histogram x 2048 + bin
  localparam int LOW_BITS         = 18;
  localparam int UPPER_BITS       = 30;
  localparam int COUNT_BITS       = 48;
  localparam int BIN_SHIFT_MAX    = 12;                        // k
  localparam int HISTORY_DEPTH    = 512;
  localparam int HISTORY_TIME_BITS = 35;
  localparam int HISTORY_RESET_GAP = 1 << 23;                  // LSB, empties older entries
  localparam int NFOLD_SLOTS      = 8;
  localparam int NFOLD_PAIRS      = 28;
  localparam int NFOLD_WINDOW_BITS = 16;
  localparam int NFOLD_OPEN_GROUPS = 4;
  localparam int LABELS           = 256;
  localparam int REF_TICKS        = 25;                        // coarse ticks per reference period
  localparam int MARKER_PERIOD_LOG2 = 20;                      // reference periods per marker

  // frame fields
  localparam int F_KIND    = 47;
  localparam int F_CHAN_HI = 46;
  localparam int F_CHAN_LO = 45;
  localparam int F_LOCKED  = 46;
  localparam int F_VALID   = 45;
  localparam int F_BASIS   = 44;
  localparam int F_COARSE_HI = 43;
  localparam int F_COARSE_LO = 12;
  localparam int F_CODE_HI = 11;
  localparam int F_CODE_LO = 4;

  /* verilator lint_on UNUSEDPARAM */

  typedef logic [TIME_BITS-1:0] time_t;

  // raw tag from a board unit to a channel unit
  typedef struct packed {
    logic [COARSE_BITS-1:0] coarse;
    logic [CODE_BITS-1:0]   code;
    logic                   basis;
  } raw_tag_t;

  // calibrated, delayed tag of one channel
  typedef struct packed {
    time_t time_;
    logic  basis;
  } chan_tag_t;

  // merged tag
  typedef struct packed {
    time_t      time_;
    logic [3:0] channel;
    logic       basis;
  } tag_t;

  // increment to a histogram bank
  typedef struct packed {
    logic [3:0]          hist;   // 0..11 within the bank
    logic [BIN_BITS-1:0] bin;
  } increment_t;

  // bank queue to SDRAM, in order
  typedef enum logic [1:0] {
    UPPER_CARRY = 2'd0,
    UPPER_READ  = 2'd1,
    UPPER_CLEAR = 2'd2
  } upper_op_e;

  typedef struct packed {
    upper_op_e                 op;
    logic [1:0]                bank;
    logic [BANK_ADDR_BITS-1:0] addr;
    logic [LOW_BITS-1:0]       low;    // read only
    logic                      flag;   // read only
  } upper_req_t;

  // stream record types
  localparam logic [3:0] REC_TAG  = 4'h0;
  localparam logic [3:0] REC_GAP  = 4'h1;
  localparam logic [3:0] REC_DROP = 4'h2;
  localparam logic [3:0] REC_TIME = 4'h3;

  // CRC-4, x^4 + x + 1, zero start, frame bits 47..4 MSB first
  function automatic logic [3:0] crc4(input logic [43:0] bits);
    logic [3:0] c;
    c = 4'd0;
    for (int i = 43; i >= 0; i--) begin
      logic fb;
      fb = c[3] ^ bits[i];
      c = {c[2:0], 1'b0} ^ (fb ? 4'b0011 : 4'b0000);
    end
    return c;
  endfunction

endpackage
