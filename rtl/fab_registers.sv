// Fabric register file: pose and settings, directory access, status and counters.
module fab_registers
  import waiuku_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // REGISTER ACCESS
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic        access_refused,

  // CTRL
  output logic        keep_pose,
  output logic [7:0]  walk_limit,

  // COMMIT
  output logic        commit_start,
  output pose_t       commit_pose,
  input  logic        commit_busy,
  input  logic        commit_abort,

  // DIRECTORY COMMAND
  output logic        dir_start,
  output logic        dir_write,
  output logic        dir_table,
  output logic [7:0]  dir_address,
  output logic [63:0] dir_write_data,
  input  logic        dir_busy,
  input  logic        dir_abort,
  input  logic        dir_read_valid,
  input  logic [63:0] dir_read_data,

  // CORE STATUS
  input  logic        core_in_reset,
  input  logic        pose_loaded,
  input  logic [15:0] pass_count,
  input  logic [15:0] walk_errors,
  input  logic [15:0] fill_dropped,
  input  logic        walk_error_event,
  input  logic        overflow_event,
  input  logic        fill_lost_event
);

  // WORD ADDRESSES
  localparam logic [9:0] ID_WORD           = 10'h000;
  localparam logic [9:0] CTRL_WORD         = 10'h001;
  localparam logic [9:0] STATUS_WORD       = 10'h002;
  localparam logic [9:0] COMMIT_WORD       = 10'h003;
  localparam logic [9:0] POSE0_WORD        = 10'h004;
  localparam logic [9:0] J_SHIFT_WORD      = 10'h015;
  localparam logic [9:0] POSE_SEQ_WORD     = 10'h016;
  localparam logic [9:0] DIR_INDEX_WORD    = 10'h018;
  localparam logic [9:0] DIR_DATA_LO_WORD  = 10'h019;
  localparam logic [9:0] DIR_DATA_HI_WORD  = 10'h01A;
  localparam logic [9:0] DIR_CMD_WORD      = 10'h01B;
  localparam logic [9:0] PASS_COUNT_WORD   = 10'h01C;
  localparam logic [9:0] WALK_ERRORS_WORD  = 10'h01D;
  localparam logic [9:0] FILL_DROPPED_WORD = 10'h01E;
  localparam logic [9:0] ABORT_COUNT_WORD  = 10'h01F;
  localparam logic [9:0] CONFIG_WORD       = 10'h020;

  localparam int SETTINGS_WORDS = 17;          // POSE0 to LEVER_LIMIT

  localparam logic [31:0] CONFIG_VALUE = {16'h0000, 8'(SCAN_CHAINS), 4'h0, 4'(MAC_COLUMNS)};

  function automatic int settings_width(int index);
    if (index < 12) begin
      return (index % 4 == 3) ? 32 : 20;
    end
    if (index == 15) begin
      return 20;
    end
    return 24;
  endfunction

  logic                             write_strobe;
  logic [SETTINGS_WORDS-1:0][31:0]  settings_word;
  logic [4:0]                       j_shift;
  logic [15:0]                      pose_sequence;
  logic [8:0]                       dir_index;
  logic [31:0]                      dir_data_low;
  logic [31:0]                      dir_data_high;
  logic [15:0]                      abort_count;
  logic                             aborted;
  logic                             walk_error;
  logic                             overflow;
  logic                             fill_lost;
  logic [31:0]                      status_value;

  assign write_strobe = access_valid & access_write;

  // REFUSED ACCESSES
  logic mapped;
  logic settings_locked;
  logic directory_locked;
  logic core_locked;

  always_comb begin
    mapped           = (access_word <= POSE_SEQ_WORD) || (access_word >= DIR_INDEX_WORD && access_word <= CONFIG_WORD);
    settings_locked  = commit_busy && access_word >= COMMIT_WORD && access_word <= J_SHIFT_WORD;
    directory_locked = dir_busy && access_word >= DIR_INDEX_WORD && access_word <= DIR_CMD_WORD;
    core_locked      = core_in_reset && (access_word == COMMIT_WORD || access_word == DIR_CMD_WORD);
    access_refused   = !mapped || (access_write && (settings_locked || directory_locked || core_locked));
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (reset) begin
      keep_pose  <= 1'b0;
      walk_limit <= WALK_LIMIT_RESET;
    end else if (write_strobe && access_word == CTRL_WORD) begin
      keep_pose  <= access_write_data[0];
      walk_limit <= access_write_data[15:8];
    end
  end

  // POSE AND SETTINGS
  for (genvar index = 0; index < SETTINGS_WORDS; index++) begin : g_settings
    localparam int WIDTH = settings_width(index);

    logic             enable;
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    assign enable = write_strobe && access_word == POSE0_WORD + 10'(index);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= access_write_data[WIDTH-1:0];
      end
    end

    assign settings_word[index] = 32'(value);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      j_shift <= '0;
    end else if (write_strobe && access_word == J_SHIFT_WORD) begin
      j_shift <= access_write_data[4:0];
    end
  end

  // COMMIT
  assign commit_start = write_strobe && access_word == COMMIT_WORD && access_write_data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      pose_sequence <= '0;
    end else if (commit_start) begin
      pose_sequence <= pose_sequence + 16'd1;
    end
  end

  logic [8:0][19:0] rotation;
  logic [2:0][31:0] translation;
  logic [2:0][23:0] origin;

  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar column = 0; column < 3; column++) begin : g_column
      assign rotation[3*row+column] = settings_word[4*row+column][19:0];
    end
    assign translation[row] = settings_word[4*row+3];
    assign origin[row]      = settings_word[12+row][23:0];
  end

  // Packed in the field order of pose_t, sequence number first
  assign commit_pose = {pose_sequence + 16'd1, j_shift, settings_word[16][23:0],
                        settings_word[15][19:0], origin, translation, rotation};

  // DIRECTORY ACCESS
  logic dir_low_enable;
  logic dir_high_enable;
  logic dir_low_clk;
  logic dir_high_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      dir_index <= '0;
    end else if (write_strobe && access_word == DIR_INDEX_WORD) begin
      dir_index <= access_write_data[8:0];
    end
  end

  // A completed read loads both data words, in a cycle when software cannot write them
  assign dir_low_enable  = (write_strobe && access_word == DIR_DATA_LO_WORD) || dir_read_valid;
  assign dir_high_enable = (write_strobe && access_word == DIR_DATA_HI_WORD) || dir_read_valid;

  clock_gate u_gate_dir_low (
    .clk         (clk),
    .enable      (dir_low_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (dir_low_clk)
  );

  clock_gate u_gate_dir_high (
    .clk         (clk),
    .enable      (dir_high_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (dir_high_clk)
  );

  always_ff @(posedge dir_low_clk) begin
    if (reset) begin
      dir_data_low <= '0;
    end else if (dir_read_valid) begin
      dir_data_low <= dir_read_data[31:0];
    end else begin
      dir_data_low <= access_write_data;
    end
  end

  always_ff @(posedge dir_high_clk) begin
    if (reset) begin
      dir_data_high <= '0;
    end else if (dir_read_valid) begin
      dir_data_high <= dir_read_data[63:32];
    end else begin
      dir_data_high <= access_write_data;
    end
  end

  assign dir_start      = write_strobe && access_word == DIR_CMD_WORD &&
                          (access_write_data[1:0] == 2'd1 || access_write_data[1:0] == 2'd2);
  assign dir_write      = access_write_data[1:0] == 2'd2;
  assign dir_table      = dir_index[8];
  assign dir_address    = dir_index[7:0];
  assign dir_write_data = {dir_data_high, dir_data_low};

  // STATUS FLAGS
  logic       status_write;
  logic [3:0] sticky_clear;

  assign status_write = write_strobe && access_word == STATUS_WORD;
  assign sticky_clear = status_write ? access_write_data[11:8] : 4'b0000;

  // An event in the cycle of a clearing write is kept
  always_ff @(posedge clk) begin
    if (reset) begin
      aborted    <= 1'b0;
      walk_error <= 1'b0;
      overflow   <= 1'b0;
      fill_lost  <= 1'b0;
    end else begin
      aborted    <= (aborted & ~sticky_clear[0]) | commit_abort | dir_abort;
      walk_error <= (walk_error & ~sticky_clear[1]) | walk_error_event;
      overflow   <= (overflow & ~sticky_clear[2]) | overflow_event;
      fill_lost  <= (fill_lost & ~sticky_clear[3]) | fill_lost_event;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_count <= '0;
    end else if (commit_abort || dir_abort) begin
      abort_count <= abort_count + 16'(commit_abort) + 16'(dir_abort);
    end
  end

  assign status_value = {20'h00000, fill_lost, overflow, walk_error, aborted,
                         4'h0, dir_busy, commit_busy, pose_loaded, core_in_reset};

  // READ DATA
  always_comb begin
    access_read_data = '0;
    if (access_word >= POSE0_WORD && access_word < POSE0_WORD + 10'(SETTINGS_WORDS)) begin
      access_read_data = settings_word[access_word - POSE0_WORD];
    end
    case (access_word)
      ID_WORD:           access_read_data = BLOCK_ID;
      CTRL_WORD:         access_read_data = {16'h0000, walk_limit, 7'h00, keep_pose};
      STATUS_WORD:       access_read_data = status_value;
      J_SHIFT_WORD:      access_read_data = {27'h0000000, j_shift};
      POSE_SEQ_WORD:     access_read_data = {16'h0000, pose_sequence};
      DIR_INDEX_WORD:    access_read_data = {23'h000000, dir_index};
      DIR_DATA_LO_WORD:  access_read_data = dir_data_low;
      DIR_DATA_HI_WORD:  access_read_data = dir_data_high;
      DIR_CMD_WORD:      access_read_data = {31'h00000000, dir_busy};
      PASS_COUNT_WORD:   access_read_data = {16'h0000, pass_count};
      WALK_ERRORS_WORD:  access_read_data = {16'h0000, walk_errors};
      FILL_DROPPED_WORD: access_read_data = {16'h0000, fill_dropped};
      ABORT_COUNT_WORD:  access_read_data = {16'h0000, abort_count};
      CONFIG_WORD:       access_read_data = CONFIG_VALUE;
      default:           ;
    endcase
  end

endmodule
