// ============================================================================
// vcp_unknown_ready.sv : stand-in vcp with one ready never reset
// ============================================================================

// Deliberately wrong: core_op_ready[0] comes from a register that no reset
// reaches, so it stays unknown and the reset check must fail on it.
module vcp (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic [7:0]   core_op_valid,
  output logic [7:0]   core_op_ready,
  input  logic [367:0] core_op_data,
  output logic [7:0]   core_ret_valid,
  input  logic [7:0]   core_ret_credit,
  input  logic         ld_valid,
  output logic [7:0]   ld_ready,
  input  logic [2:0]   ld_core,
  input  logic [5:0]   ld_reg,
  input  logic [255:0] ld_data,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [2:0]   st_core,
  output logic [5:0]   st_reg,
  output logic [255:0] st_data,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic held;

  always_ff @(posedge clk)
    held <= held;

  assign core_op_ready  = {7'd0, held};
  assign core_ret_valid = '0;
  assign ld_ready       = '0;
  assign st_valid       = 1'b0;
  assign st_core        = '0;
  assign st_reg         = '0;
  assign st_data        = '0;
  assign axi_awready    = 1'b0;
  assign axi_wready     = 1'b0;
  assign axi_bvalid     = 1'b0;
  assign axi_bresp      = '0;
  assign axi_arready    = 1'b0;
  assign axi_rvalid     = 1'b0;
  assign axi_rdata      = '0;
  assign axi_rresp      = '0;
  assign scan_out       = '0;

endmodule
