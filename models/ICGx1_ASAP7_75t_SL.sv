// =============================================================================
// ICGx1_ASAP7_75t_SL.sv: behavioural SLVT clock gate for plain simulation
// =============================================================================

// Used only by the project's own simulator runs. The sign-off bench and gate
// simulations take the kit cell's model instead, so this file is not listed in
// design.json.
module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
