// =============================================================================
// vcp_reset_tree.sv: port registers and fan-out of both resets
// =============================================================================

module vcp_reset_tree #(
  parameter int LEAVES = 4
) (
  input  logic              clk,
  input  logic              axi_clk,
  input  logic              rst_n,
  input  logic              axi_rst_n,
  output logic [LEAVES-1:0] core_reset_n,
  output logic              axi_reset_n
);

  // ---------------------------------------------------------------------------
  // clk domain
  // ---------------------------------------------------------------------------
  // Every leaf follows rst_n two edges late and holds each level as long as
  // the port did.
  logic core_port;

  always_ff @(posedge clk) begin
    core_port    <= rst_n;
    core_reset_n <= {LEAVES{core_port}};
  end

  // ---------------------------------------------------------------------------
  // axi_clk domain
  // ---------------------------------------------------------------------------
  logic axi_port;

  always_ff @(posedge axi_clk) begin
    axi_port    <= axi_rst_n;
    axi_reset_n <= axi_port;
  end

endmodule
