// =============================================================================
// vcp_scoreboard.sv: busy bits of every core's registers
// =============================================================================

module vcp_scoreboard
  import vcp_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic [7:0]       issue,
  input  logic [7:0]       head_marks,
  input  logic [7:0][5:0]  head_vd,

  input  logic             write_clear,
  input  logic [2:0]       write_core,
  input  logic [5:0]       write_register,
  input  logic             load_clear,
  input  logic [2:0]       load_core,
  input  logic [5:0]       load_register,

  output logic [7:0][63:0] busy
);

  // ---------------------------------------------------------------------------
  // Set at issue, clear at the register write
  // ---------------------------------------------------------------------------
  // A set and a clear never meet on one bit, because a busy register is never
  // issued as a destination.
  for (genvar c = 0; c < CORES; c++) begin : g_core
    logic [63:0] set;
    logic [63:0] clear;

    assign set   = (issue[c] & head_marks[c]) ? 64'd1 << head_vd[c] : 64'd0;
    assign clear = ((write_clear & (write_core == c)) ? 64'd1 << write_register : 64'd0)
                 | ((load_clear & (load_core == c)) ? 64'd1 << load_register : 64'd0);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        busy[c] <= '0;
      end else begin
        busy[c] <= (busy[c] & ~clear) | set;
      end
    end
  end

endmodule
