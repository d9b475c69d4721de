// =============================================================================
// age_mutant.sv: head age of vcp_issue beside its bit-4 mutants
// =============================================================================

// One head age as rtl/vcp_issue.sv updates it. VARIANT 1 inverts bit 4 at the
// adder's input, the planted mutant; VARIANT 2 inverts it at the output.
module age_counter #(
  parameter int VARIANT = 0
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       head_valid,
  input  logic       issue,
  input  logic       conflict,
  output logic [5:0] age
);

  logic [5:0] next_age;

  always_comb begin
    case (VARIANT)
      1:       next_age = (age ^ 6'd16) + 6'd1;
      2:       next_age = (age + 6'd1) ^ 6'd16;
      default: next_age = age + 6'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age <= '0;
    end else if (~head_valid | issue) begin
      age <= '0;
    end else if (conflict & ~age[5]) begin
      age <= next_age;
    end
  end

endmodule

// Only bit 5 (starved) leaves the age, so the two copies must agree on it in
// every cycle after the first reset.
module age_mutant #(
  parameter int VARIANT = 1
) (
  input logic clk,
  input logic reset_n,
  input logic head_valid,
  input logic issue,
  input logic conflict
);

  logic [5:0] age_design;
  logic [5:0] age_mutant;
  logic       reset_seen = 1'b0;

  age_counter #(.VARIANT(0)) u_design (
    .clk        (clk),
    .reset_n    (reset_n),
    .head_valid (head_valid),
    .issue      (issue),
    .conflict   (conflict),
    .age        (age_design)
  );

  age_counter #(.VARIANT(VARIANT)) u_mutant (
    .clk        (clk),
    .reset_n    (reset_n),
    .head_valid (head_valid),
    .issue      (issue),
    .conflict   (conflict),
    .age        (age_mutant)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (age_design[5] == age_mutant[5]);
    end
  end

endmodule
