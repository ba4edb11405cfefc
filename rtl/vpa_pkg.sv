package vpa_pkg;

  // array size
  localparam int PE_ROWS = 4;
  localparam int COLUMNS = 6;
  localparam int PIXEL_BITS = 16;
  localparam int WORD_BITS = 64;
  localparam int LANE_BITS = PE_ROWS * PIXEL_BITS;
  localparam int ACC_BITS = 40;
  localparam int RF_ENTRIES = 8;
  localparam int BANK_WORDS = 256;
  localparam int ADDR_BITS = 8;

  // micro-operation fields
  localparam int UOP_BITS = 30;

  localparam logic [2:0] XSEL_HOLD = 3'd0;
  localparam logic [2:0] XSEL_BANK = 3'd1;
  localparam logic [2:0] XSEL_NORTH = 3'd2;
  localparam logic [2:0] XSEL_SOUTH = 3'd3;
  localparam logic [2:0] XSEL_WEST = 3'd4;
  localparam logic [2:0] XSEL_EAST = 3'd5;
  localparam logic [2:0] XSEL_ALU = 3'd6;
  localparam logic [2:0] XSEL_RF = 3'd7;

  localparam logic [1:0] MAC_NONE = 2'd0;
  localparam logic [1:0] MAC_START = 2'd1;
  localparam logic [1:0] MAC_ACCUMULATE = 2'd2;

  localparam logic [1:0] MSRC_X_WEIGHT = 2'd0;
  localparam logic [1:0] MSRC_A_WEIGHT = 2'd1;
  localparam logic [1:0] MSRC_X_RF = 2'd2;
  localparam logic [1:0] MSRC_X_PASS = 2'd3;

  localparam logic [2:0] ALU_ADD = 3'd0;
  localparam logic [2:0] ALU_SUB = 3'd1;
  localparam logic [2:0] ALU_ABSDIFF = 3'd2;
  localparam logic [2:0] ALU_MIN = 3'd3;
  localparam logic [2:0] ALU_MAX = 3'd4;
  localparam logic [2:0] ALU_SHL = 3'd5;
  localparam logic [2:0] ALU_ASR = 3'd6;
  localparam logic [2:0] ALU_PASS = 3'd7;

  typedef struct packed {
    logic [5:0] shift;
    logic wb;
    logic rf_wsrc;
    logic [2:0] rf_wa;
    logic rf_we;
    logic [2:0] rb;
    logic [2:0] ra;
    logic [2:0] alu;
    logic [1:0] msrc;
    logic [1:0] mac;
    logic asel;
    logic [2:0] xsel;
    logic valid;
  } uop_t;

  // operation word
  localparam logic [3:0] OPC_NOP = 4'd0;
  localparam logic [3:0] OPC_LOAD = 4'd1;
  localparam logic [3:0] OPC_DRAIN = 4'd2;
  localparam logic [3:0] OPC_CONV3X3 = 4'd3;
  localparam logic [3:0] OPC_WINDOW = 4'd4;
  localparam logic [3:0] OPC_EWISE = 4'd5;
  localparam logic [3:0] OPC_CNN = 4'd6;

  localparam logic [2:0] FN_ADD = 3'd0;
  localparam logic [2:0] FN_SUB = 3'd1;
  localparam logic [2:0] FN_ABSDIFF = 3'd2;
  localparam logic [2:0] FN_MIN = 3'd3;
  localparam logic [2:0] FN_MAX = 3'd4;
  localparam logic [2:0] FN_MUL = 3'd5;
  localparam logic [2:0] FN_SHL = 3'd6;
  localparam logic [2:0] FN_ASR = 3'd7;

  typedef struct packed {
    logic [3:0] opcode;
    logic [2:0] src;
    logic [2:0] aux;
    logic [2:0] dst;
    logic [5:0] shift;
    logic [2:0] func;
    logic [1:0] reserved;
    logic [7:0] count;
  } op_word_t;

  // region descriptor
  typedef struct packed {
    logic [1:0] reserved;
    logic [2:0] abank;
    logic weights;
    logic has_south;
    logic has_north;
    logic [7:0] south;
    logic [7:0] north;
    logic [7:0] base;
  } descriptor_t;

endpackage
