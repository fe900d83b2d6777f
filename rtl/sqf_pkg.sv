// Wuppertal-SQF shared sizes and codes

package sqf_pkg;

  // queues and banks
  localparam int QID_WIDTH = 10;
  localparam int TAIL_WIDTH = 16;
  localparam int BANKS = 4;
  localparam int BANK_ROWS = 256;
  localparam int ROW_WIDTH = 8;

  // ring and state words
  localparam int BASE_WIDTH = 40;
  localparam int SIZE_WIDTH = 16;
  localparam int FUNC_WIDTH = 8;
  localparam int CLASS_WIDTH = 2;
  localparam int ADDR_WIDTH = 46;

  // flag macros
  localparam int FLAG_ROWS = 32;
  localparam int FLAG_BITS = 32;
  localparam int FLAG_ROW_WIDTH = 5;

  // reads, tags and buffer
  localparam int TAGS = 64;
  localparam int TAG_WIDTH = 6;
  localparam int MAX_ENTRIES = 8;
  localparam int LEN_WIDTH = 3;
  localparam int COUNT_WIDTH = 4;
  localparam int BUFFER_ROWS = 128;
  localparam int BUFFER_ROW_WIDTH = 7;
  localparam int BEAT_WIDTH = 4;
  localparam int BEAT_DATA_WIDTH = 256;
  localparam int ENTRY_WIDTH = 512;

  // fabric
  localparam int FABRIC_DATA_WIDTH = 512;
  localparam int FABRIC_CTL_WIDTH = 40;

  // scan chains: 0-7 clk_core, 8 clk_fab west, 9 clk_fab east, 10 pclk, 11 clk_a leg, 12 clk_b leg
  localparam int SCAN_CHAINS = 13;

  // queue classes
  localparam logic [1:0] CLASS_URGENT = 2'd0;
  localparam logic [1:0] CLASS_HIGH = 2'd1;
  localparam logic [1:0] CLASS_MEDIUM = 2'd2;
  localparam logic [1:0] CLASS_LOW = 2'd3;

  // commands from the APB registers into clk_core
  localparam logic [2:0] COMMAND_NONE = 3'd0;
  localparam logic [2:0] COMMAND_CREATE = 3'd1;
  localparam logic [2:0] COMMAND_DELETE = 3'd2;
  localparam logic [2:0] COMMAND_READ_QUEUE = 3'd3;
  localparam logic [2:0] COMMAND_SET_WEIGHTS = 3'd4;
  localparam logic [2:0] COMMAND_READ_STATUS = 3'd5;

  // configuration operations in a bank pipeline
  localparam logic [1:0] CONFIG_CREATE = 2'd0;
  localparam logic [1:0] CONFIG_DELETE = 2'd1;
  localparam logic [1:0] CONFIG_READ = 2'd2;

endpackage
