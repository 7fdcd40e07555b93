// Shared types and constants of the merge-join unit.
package merge_join_pkg;

  // TUPLES AND KEYS
  localparam int CODE_BITS = 32;
  localparam int ROW_BITS = 48;
  localparam int KEY_BITS = 33;
  localparam int LANES = 4;
  localparam int SLOT_BITS = 9;

  typedef struct packed {
    logic [ROW_BITS-1:0] row;
    logic [CODE_BITS-1:0] code;
  } tuple_t;

  // Right tuple after the map lookup
  typedef enum logic [1:0] {
    RIGHT_MAPPED = 2'd0,    // key is valid (exact or absent)
    RIGHT_UNMAPPED = 2'd1,  // ordered by a prefix compare
    RIGHT_ERROR = 2'd2      // reported and dropped
  } right_kind_t;

  typedef struct packed {
    right_kind_t kind;
    logic [KEY_BITS-1:0] key;    // an unmapped entry's tail slot in bits SLOT_BITS:1
    logic out_of_range;          // an error entry's code is 2048 or more, else its map entry is invalid
    logic [CODE_BITS-1:0] code;  // the right code itself
    logic [ROW_BITS-1:0] row;
  } right_entry_t;

  typedef struct packed {
    logic [KEY_BITS-1:0] key;   // 2 * code + 1
    logic [CODE_BITS-1:0] code;
    logic [ROW_BITS-1:0] row;
  } left_entry_t;

  // MAP ENTRY STATUS
  localparam logic [1:0] MAP_INVALID = 2'd0;
  localparam logic [1:0] MAP_EXACT = 2'd1;
  localparam logic [1:0] MAP_ABSENT = 2'd2;
  localparam logic [1:0] MAP_UNMAPPED = 2'd3;

  localparam int MAP_BANKS = 8;
  localparam int MAP_ROWS = 256;
  localparam int MAP_BITS = 34;
  localparam int MAP_CODES = MAP_BANKS * MAP_ROWS;
  localparam int TAIL_STORES = 4;
  localparam int TAIL_BITS = 128;
  localparam int TAIL_SLOTS = 512;

  // CONFIGURATION OPCODES AND REGISTERS
  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_MAP_WRITE = 4'd2;
  localparam logic [3:0] OP_TAIL_WRITE = 4'd3;
  localparam logic [7:0] REG_TAIL_BASE = 8'h00;

  // EXCEPTION RECORDS
  localparam logic [3:0] EXC_OUT_OF_RANGE = 4'd1;
  localparam logic [3:0] EXC_INVALID_ENTRY = 4'd2;
  localparam logic [3:0] EXC_PREFIX_TIE = 4'd3;
  localparam logic [3:0] EXC_RUN_OVERFLOW = 4'd4;
  localparam logic [3:0] EXC_OVERFLOW_TUPLE = 4'd5;
  localparam logic [3:0] EXC_MISPLACED_CONFIG = 4'd6;
  localparam logic [3:0] EXC_NO_CONFIG = 4'd7;
  localparam logic [3:0] EXC_BAD_CONFIG = 4'd8;

  typedef struct packed {
    logic [3:0] record_type;
    logic [CODE_BITS-1:0] left_code;
    logic [CODE_BITS-1:0] right_code;
    logic [11:0] reserved;
    logic [ROW_BITS-1:0] row;  // right row ID, or run length
  } exception_t;

  // PAIRS
  typedef struct packed {
    logic [CODE_BITS-1:0] left_code;
    logic [ROW_BITS-1:0] right_row;
    logic [ROW_BITS-1:0] left_row;
  } pair_t;

  // RUN BUFFER RING
  localparam int RUN_ENTRIES = 44;

  // Entry step entries after index, for an index below RUN_ENTRIES and a step of at most RUN_ENTRIES
  function automatic logic [5:0] ring_add(input logic [5:0] index, input logic [5:0] step);
    logic [6:0] sum;
    sum = 7'(index) + 7'(step);
    if (sum >= 7'(RUN_ENTRIES)) begin
      sum = sum - 7'(RUN_ENTRIES);
    end
    return sum[5:0];
  endfunction

  // MEMORY BIST
  localparam int BIST_MEMORIES = 12;

endpackage
