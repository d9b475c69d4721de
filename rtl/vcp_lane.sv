// =============================================================================
// vcp_lane.sv: one 16-bit element lane, three register stages
// =============================================================================

module vcp_lane
  import vcp_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        stall,
  input  logic [2:0]  stage_valid,
  input  logic [3:0]  opcode,
  input  logic [1:0]  bsrc,
  input  logic [15:0] a,
  input  logic [15:0] b_vector,
  input  logic [15:0] c,
  input  logic [15:0] b_broadcast,
  output logic [15:0] result
);

  // ---------------------------------------------------------------------------
  // Stage clock gates
  // ---------------------------------------------------------------------------
  logic [2:0] stage_enable;
  logic [2:0] stage_clk;

  assign stage_enable = stage_valid & {3{~stall}};

  for (genvar s = 0; s < 3; s++) begin : g_stage_gate
    vcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // ---------------------------------------------------------------------------
  // BC: operand b, decode, Booth recoding
  // ---------------------------------------------------------------------------
  logic [15:0] b;

  always_comb begin
    case (bsrc)
      BSRC_VECTOR: b = b_vector;
      BSRC_ZERO:   b = 16'd0;
      default:     b = b_broadcast;
    endcase
  end

  logic is_qmadd;
  logic is_qmul;
  logic is_adds;
  logic is_subs;
  logic is_maddw;
  logic is_add_subtract;

  assign is_qmadd        = opcode == OPCODE_QMADD;
  assign is_qmul         = opcode == OPCODE_QMUL;
  assign is_adds         = opcode == OPCODE_ADDS;
  assign is_subs         = opcode == OPCODE_SUBS;
  assign is_maddw        = opcode == OPCODE_MADDW;
  assign is_add_subtract = is_adds | is_subs;

  // Radix-4 digits of b
  // Add and subtract reuse the multiplier. Their digits are forced to +2 in
  // the top position, which makes the product a << 15, and b goes into the
  // addend row.
  logic [16:0] b_padded;
  logic [7:0]  booth_one;
  logic [7:0]  booth_two;
  logic [7:0]  booth_negative;

  assign b_padded = {b, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic [2:0] triple;

    assign triple            = b_padded[2*i+2:2*i];
    assign booth_one[i]      = ~is_add_subtract & (triple[1] ^ triple[0]);
    assign booth_two[i]      = is_add_subtract ? (i == 7) : ((triple == 3'b100) | (triple == 3'b011));
    assign booth_negative[i] = ~is_add_subtract & triple[2];
  end

  // Addend row source
  logic [15:0] addend;

  always_comb begin
    if (is_adds) begin
      addend = b;
    end else if (is_subs) begin
      addend = ~b;
    end else if (is_qmul) begin
      addend = 16'd0;
    end else begin
      addend = c;
    end
  end

  // ---------------------------------------------------------------------------
  // BC register
  // ---------------------------------------------------------------------------
  logic [15:0] bc_a;
  logic [7:0]  bc_one;
  logic [7:0]  bc_two;
  logic [7:0]  bc_negative;
  logic [15:0] bc_addend;
  logic        bc_round;
  logic        bc_subtract;
  logic        bc_wrap;

  always_ff @(posedge stage_clk[0]) begin
    bc_a        <= a;
    bc_one      <= booth_one;
    bc_two      <= booth_two;
    bc_negative <= booth_negative;
    bc_addend   <= addend;
    bc_round    <= is_qmadd | is_qmul;
    bc_subtract <= is_subs;
    bc_wrap     <= is_maddw;
  end

  // ---------------------------------------------------------------------------
  // EX1: partial products and carry-save tree
  // ---------------------------------------------------------------------------
  // Rows are 32 bits, modulo 2^32
  logic [31:0] row [9];

  for (genvar i = 0; i < 8; i++) begin : g_partial
    logic [16:0] multiple;
    logic [16:0] partial;
    logic [31:0] shifted;

    assign multiple = bc_one[i] ? {bc_a[15], bc_a} : (bc_two[i] ? {bc_a, 1'b0} : 17'd0);
    assign partial  = multiple ^ {17{bc_negative[i]}};
    assign shifted  = {15'd0, ~partial[16], partial[15:0]} << (2 * i);

    // The previous row's negation bit sits in the free column below this row
    if (i == 0) begin : g_first
      assign row[i] = shifted;
    end else begin : g_next
      assign row[i] = shifted | ({31'd0, bc_negative[i-1]} << (2 * i - 2));
    end
  end

  // The addend row holds c or b at bit 15 with the rounding half at bit 14,
  // or c at bit 0 for wrapping results. Those keep only the low 16 bits, so
  // the upper half of the row needs no selection.
  logic [15:0] addend_low;

  assign addend_low = bc_wrap ? bc_addend : {bc_addend[0], bc_round, 14'd0};
  assign row[8]     = {bc_addend[15], bc_addend[15:1], addend_low};

  // Wallace tree, nine rows to two
  function automatic logic [31:0] save_sum(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] save_carry(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    return {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
  endfunction

  logic [31:0] level1_sum   [3];
  logic [31:0] level1_carry [3];
  logic [31:0] level2_sum   [2];
  logic [31:0] level2_carry [2];
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;
  logic [31:0] tree_sum;
  logic [31:0] tree_carry;

  for (genvar k = 0; k < 3; k++) begin : g_level1
    assign level1_sum[k]   = save_sum(row[3*k], row[3*k+1], row[3*k+2]);
    assign level1_carry[k] = save_carry(row[3*k], row[3*k+1], row[3*k+2]);
  end

  assign level2_sum[0]   = save_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = save_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1]   = save_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = save_carry(level1_carry[1], level1_sum[2], level1_carry[2]);

  assign level3_sum   = save_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = save_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

  assign tree_sum   = save_sum(level3_sum, level3_carry, level2_carry[1]);
  assign tree_carry = save_carry(level3_sum, level3_carry, level2_carry[1]);

  // ---------------------------------------------------------------------------
  // EX1 register
  // ---------------------------------------------------------------------------
  logic [31:0] ex1_sum;
  logic [31:1] ex1_carry;
  logic        ex1_negative_top;
  logic        ex1_subtract;
  logic        ex1_round;
  logic        ex1_wrap;

  always_ff @(posedge stage_clk[1]) begin
    ex1_sum          <= tree_sum;
    ex1_carry        <= tree_carry[31:1];
    ex1_negative_top <= bc_negative[7];
    ex1_subtract     <= bc_subtract;
    ex1_round        <= bc_round;
    ex1_wrap         <= bc_wrap;
  end

  // ---------------------------------------------------------------------------
  // EX2: constant row, carry-propagate add, ties to even, saturation
  // ---------------------------------------------------------------------------
  // Each partial product carries its sign bit inverted, and the constant row
  // takes away the 2^(16+2i) that this adds. It also holds the last row's
  // negation bit and the subtract carry-in, and joins after the tree because
  // it is nearly constant.
  localparam logic [31:0] SIGN_CORRECTION = 32'hAAAB_0000;

  logic [31:0] correction;
  logic [31:0] final_sum;
  logic [31:0] final_carry;
  logic [31:0] total;
  logic        tie;
  logic        overflow;
  logic [15:0] rounded;
  logic [15:0] saturated;
  logic [15:0] selected;

  assign correction  = SIGN_CORRECTION | {16'd0, ex1_subtract, ex1_negative_top, 14'd0};
  assign final_sum   = save_sum(ex1_sum, {ex1_carry, 1'b0}, correction);
  assign final_carry = save_carry(ex1_sum, {ex1_carry, 1'b0}, correction);
  assign total       = final_sum + final_carry;

  // The rounding half is already in the sum, so a tie shows as zero low bits
  // and is taken back to even by clearing the quotient's last bit.
  assign tie      = ex1_round & (total[14:0] == 15'd0);
  assign rounded  = {total[30:16], total[15] & ~tie};
  assign overflow = total[31] ^ total[30];

  always_comb begin
    if (overflow) begin
      saturated = total[31] ? 16'h8000 : 16'h7FFF;
    end else begin
      saturated = rounded;
    end
  end

  assign selected = ex1_wrap ? total[15:0] : saturated;

  // ---------------------------------------------------------------------------
  // EX2 register
  // ---------------------------------------------------------------------------
  always_ff @(posedge stage_clk[2]) begin
    result <= selected;
  end

endmodule
