// ============================================================================
// jrp_pkg.sv  Shared types and field codes
// ============================================================================

package jrp_pkg;

  // ==========================================================================
  // Error codes
  // ==========================================================================

  localparam logic [2:0] ERROR_NONE       = 3'd0;
  localparam logic [2:0] ERROR_FORMAT     = 3'd1;
  localparam logic [2:0] ERROR_LINE       = 3'd2;
  localparam logic [2:0] ERROR_KEY        = 3'd3;
  localparam logic [2:0] ERROR_TABLE      = 3'd4;
  localparam logic [2:0] ERROR_DISABLED   = 3'd5;
  localparam logic [2:0] ERROR_MALFORMED  = 3'd6;
  localparam logic [2:0] ERROR_STEP_LIMIT = 3'd7;

  // ==========================================================================
  // Command opcodes
  // ==========================================================================

  localparam logic [3:0] OPCODE_END         = 4'h0;
  localparam logic [3:0] OPCODE_KEY_LOAD    = 4'h1;
  localparam logic [3:0] OPCODE_TABLE_FETCH = 4'h2;
  localparam logic [3:0] OPCODE_OPERATION   = 4'h3;
  localparam logic [3:0] OPCODE_STORE       = 4'h4;
  localparam logic [3:0] OPCODE_JUMP        = 4'h5;

  localparam int STEP_LIMIT = 16;

  // ==========================================================================
  // AXI4 read identifiers
  // ==========================================================================

  localparam logic [3:0] AXI_ID_LINE  = 4'd0;
  localparam logic [3:0] AXI_ID_KEY   = 4'd1;
  localparam logic [3:0] AXI_ID_TABLE = 4'd8;

  // ==========================================================================
  // Job context
  // ==========================================================================

  typedef struct packed {
    logic [15:0] job_id;
    logic [2:0]  engine;
    logic [3:0]  table_count;
    logic [4:0]  table_start;
    logic [31:0] data_length;
    logic [2:0]  error;
  } jrp_job_t;

  typedef struct packed {
    jrp_job_t    job;
    logic [31:0] operation;
    logic [39:0] store_address;
    logic        has_key;
    logic        has_table;
    logic [2:0]  table_index;
  } jrp_cmd_t;

endpackage
