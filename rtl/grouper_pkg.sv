// Grouper-RFI shared definitions
package grouper_pkg;

  // sizing parameter: update initiation interval in cycles (1 or 2)
  localparam int UPDATE_II = 2;

  // stream
  localparam int NUM_IF     = 4;
  localparam int NUM_BINS   = 256;
  localparam int BIN_BITS   = 12;
  localparam int CLEAN_BITS = 16;
  localparam int ADDR_BITS  = 8;

  // stored formats
  localparam int WORD_BITS   = 32;
  localparam int WEIGHT_BITS = 16;
  localparam int WEIGHT_FRAC = 12;
  localparam int CORR_FRAC   = 7;
  localparam int POWER_FRAC  = 8;
  localparam int MAX_SHIFT   = 10;

  // port-B write issue, in clock edges after the port-A read of the same bin
  localparam int CP_WRITE_LATENCY     = 5;
  localparam int WEIGHT_WRITE_LATENCY = 13;

  // scan
  localparam int PART_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS  = 32;

  // BIST command bus: {op[1:0], port_b, data, address[7:0]}
  localparam int BIST_CMD_BITS = 12;
  localparam logic [1:0] BIST_OP_IDLE  = 2'b00;
  localparam logic [1:0] BIST_OP_WRITE = 2'b01;
  localparam logic [1:0] BIST_OP_READ  = 2'b10;
  localparam logic [1:0] BIST_OP_CLEAR = 2'b11;

  // macro index m in BIST_CTRL and BIST_STATUS
  localparam int NUM_MACROS      = 20;
  localparam int MACRO_POWER     = 0;
  localparam int MACRO_CORR_RE   = 1;
  localparam int MACRO_CORR_IM   = 2;
  localparam int MACRO_WEIGHT    = 3;
  localparam int MACRO_RESID_BASE = 16;

  // control-port word addresses
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h001;
  localparam logic [11:0] REG_CLEAR      = 12'h002;
  localparam logic [11:0] REG_SHIFT      = 12'h003;
  localparam logic [11:0] REG_FRAME_ERR  = 12'h004;
  localparam logic [11:0] REG_INT_COUNT  = 12'h005;
  localparam logic [11:0] REG_INT_SHIFT  = 12'h006;
  localparam logic [11:0] REG_INT_START  = 12'h007;
  localparam logic [11:0] REG_INT_STATUS = 12'h008;
  localparam logic [11:0] RESID_BASE     = 12'h400;

  // block identifier and mask revision (0x06, release 1.7's masks)
  localparam logic [31:0] ID_VALUE = 32'h4752_4606;

  // register reset values
  localparam logic [3:0]  RESET_SHIFT     = 4'd4;
  localparam logic [15:0] RESET_INT_COUNT = 16'd1;

  // TAP instructions; every other code selects BYPASS
  localparam int IR_BITS = 4;
  localparam logic [3:0] IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS      = 4'hF;
  localparam logic [3:0] IR_CAPTURE     = 4'b0001;

endpackage
