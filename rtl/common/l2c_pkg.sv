// Sizes and codes shared by the correlator tiles and the top.
package l2c_pkg;

  // SIZING
  localparam int COLUMNS = 24;                    // code-phase columns per tile, multiple of 4
  localparam int GROUPS = COLUMNS / 4;
  localparam int PREROLL = (2 * COLUMNS + 5) / 8; // generator cycles ahead of a pass
  localparam int WINDOW = 8 * PREROLL + 8;        // replica samples held per cycle
  localparam int DOPPLER_BINS = 512 / COLUMNS;
  localparam int TILES = 4;
  localparam int TILE_CHANNELS = 12;
  localparam int CHANNELS = TILES * TILE_CHANNELS;
  localparam int TILE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 62;

  // CODE GENERATOR
  localparam logic [26:0] CODE_FEEDBACK = 27'o445112474;
  localparam int CM_LENGTH = 10230;
  localparam int CL_LENGTH = 767250;

  // COMMAND OPCODES
  localparam logic [3:0] CMD_CTX_WRITE = 4'd1;
  localparam logic [3:0] CMD_CTX_READ = 4'd2;
  localparam logic [3:0] CMD_REG_WRITE = 4'd3;
  localparam logic [3:0] CMD_REG_READ = 4'd4;
  localparam logic [3:0] CMD_LOOP = 4'd5;
  localparam logic [3:0] CMD_SEARCH = 4'd6;

  // EVENT TYPES
  localparam logic [3:0] EVT_TRACK = 4'd1;
  localparam logic [3:0] EVT_SEARCH = 4'd2;
  localparam logic [3:0] EVT_READ = 4'd3;

  // MEASUREMENT TYPES
  localparam logic [3:0] MEAS_TRACK = 4'd1;
  localparam logic [3:0] MEAS_SEARCH = 4'd2;

  // CHANNEL MODES
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_SEARCH = 2'd1;
  localparam logic [1:0] MODE_TRACK = 2'd2;

  // REPLICA MASKS
  localparam logic [1:0] MASK_CM = 2'd1;
  localparam logic [1:0] MASK_CL = 2'd2;

endpackage
