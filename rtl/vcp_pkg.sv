// =============================================================================
// vcp_pkg.sv: shared encodings, sizes and operation layout
// =============================================================================

// The lane count may be set from the build; 16 is the signed-off size.
`ifndef VCP_LANES
`define VCP_LANES 16
`endif

package vcp_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES          = `VCP_LANES;
  localparam int CORES          = 8;
  localparam int CORE_BITS      = 3;
  localparam int REGISTERS      = 64;
  localparam int REGISTER_BITS  = 6;
  localparam int BANKS          = 8;
  localparam int BANK_ROWS      = 64;
  localparam int ELEMENTS       = 16;
  localparam int ELEMENT_WIDTH  = 16;
  localparam int VECTOR_WIDTH   = ELEMENTS * ELEMENT_WIDTH;
  localparam int OPERATION_WIDTH = 46;
  localparam int QUEUE_DEPTH    = 8;
  localparam int QUEUE_ROWS     = 32;
  localparam int RETIRE_CREDITS = 4;

  // ---------------------------------------------------------------------------
  // Opcodes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OPCODE_QMADD = 4'd0;
  localparam logic [3:0] OPCODE_QMUL  = 4'd1;
  localparam logic [3:0] OPCODE_ADDS  = 4'd2;
  localparam logic [3:0] OPCODE_SUBS  = 4'd3;
  localparam logic [3:0] OPCODE_MADDW = 4'd4;
  localparam logic [3:0] OPCODE_LOAD  = 4'd5;
  localparam logic [3:0] OPCODE_STORE = 4'd6;

  // ---------------------------------------------------------------------------
  // Operand b sources
  // ---------------------------------------------------------------------------
  localparam logic [1:0] BSRC_VECTOR  = 2'd0;
  localparam logic [1:0] BSRC_SCALAR  = 2'd1;
  localparam logic [1:0] BSRC_ELEMENT = 2'd2;
  localparam logic [1:0] BSRC_ZERO    = 2'd3;

  // ---------------------------------------------------------------------------
  // Operation layout
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]  opcode;
    logic [1:0]  bsrc;
    logic [5:0]  vd;
    logic [5:0]  va;
    logic [5:0]  vc;
    logic [5:0]  vb;
    logic [15:0] scalar;
  } operation_t;

endpackage
