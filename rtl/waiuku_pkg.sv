// Sizes, formats and shared types of the Waiuku-ICP block.
package waiuku_pkg;

  // ACCUMULATOR
  localparam int MAC_COLUMNS = 4;

  // SCAN CHAINS
  localparam int SCAN_CHAINS_CORE = 28;
  localparam int SCAN_CHAINS_FAB = 4;
  localparam int SCAN_CHAINS_NOC = 2;
  localparam int SCAN_CHAINS = SCAN_CHAINS_CORE + SCAN_CHAINS_FAB + SCAN_CHAINS_NOC;

  // NOC LINK
  localparam int NOC_FLIT_BITS = 288;
  localparam int NOC_CREDIT_BITS = 4;

  // BRICK FILL
  localparam logic [95:0] FILL_HEADER_TAG = 96'h5741_4955_4B55_4649_4C4C_4844;

  // REGISTER VALUES
  localparam logic [31:0] BLOCK_ID = 32'h5749_4350;
  localparam logic [7:0] WALK_LIMIT_RESET = 8'd16;

  // DIRECTORY ENTRY
  typedef struct packed {
    logic        valid;
    logic [9:0]  reserved;
    logic        last;
    logic [7:0]  next;
    logic [4:0]  slot;
    logic [38:0] key;
  } dir_entry_t;

  // POSE AND PASS SETTINGS
  typedef struct packed {
    logic [15:0]      sequence_number;
    logic [4:0]       j_shift;
    logic [23:0]      lever_limit;
    logic [19:0]      max_residual;
    logic [2:0][23:0] origin;          // [0] is x
    logic [2:0][31:0] translation;
    logic [8:0][19:0] rotation;        // [3*i+j] is R[i][j]
  } pose_t;

  // POINT AFTER THE TRANSFORM
  typedef struct packed {
    logic             first;           // head of a pass
    logic             last;
    logic             range_error;
    logic             reject;          // range or lever arm
    logic [2:0][24:0] lever;           // v - ORIGIN, 1/256 voxel
    logic [2:0][7:0]  fraction;
    logic [2:0][15:0] index;
  } voxel_point_t;

  // POINT WITH ITS EIGHT CORNERS
  typedef struct packed {
    logic             first;
    logic             last;
    logic             range_error;
    logic             walk_error;
    logic             reject;          // range, lever arm or brick missing
    logic [2:0][24:0] lever;
    logic [2:0][7:0]  fraction;
    logic [7:0][15:0] corner;          // corner a+2b+4c is voxel (x+a, y+b, z+c)
  } corner_point_t;

  // SETTINGS THAT FOLLOW A PASS DOWNSTREAM
  typedef struct packed {
    logic [15:0] sequence_number;
    logic [4:0]  j_shift;
    logic [19:0] max_residual;
  } pass_settings_t;

endpackage
