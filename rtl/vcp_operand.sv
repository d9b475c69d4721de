// =============================================================================
// vcp_operand.sv: operand selection, registers and b broadcast
// =============================================================================

module vcp_operand
  import vcp_pkg::*;
#(
  parameter int LANE_COUNT = 16
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset_n,
  input  logic                  stall,

  input  logic                  ra_valid,
  input  logic [2:0]            ra_core,
  input  head_t                 ra_head,
  input  logic [2:0]            ra_read_now,
  input  logic                  ra_last,

  input  logic [7:0][255:0]     bank_data,

  output logic                  lane_valid,
  output logic [3:0]            lane_opcode,
  output logic [1:0]            lane_bsrc,
  output logic [LANE_COUNT*16-1:0]   lane_a,
  output logic [LANE_COUNT*16-1:0]   lane_b,
  output logic [LANE_COUNT*16-1:0]   lane_c,
  output logic [15:0]           b_broadcast,

  output logic                  bc_valid,
  output logic                  bc_final,
  output logic                  bc_computes,
  output logic [2:0]            bc_core,
  output logic [5:0]            bc_vd,
  output logic [5:0]            bc_va,
  output logic                  bc_writes,
  output logic                  bc_store,
  output logic [7:0]            in_flight
);

  localparam int PASSES      = ELEMENTS / LANE_COUNT;
  localparam int SLICES      = 4;
  localparam int SLICE_WIDTH = VECTOR_WIDTH / SLICES;

  // ---------------------------------------------------------------------------
  // RD stage register
  // ---------------------------------------------------------------------------
  // One entry per read edge of the operation in RA, with the operands whose
  // banks were read at that edge.
  logic        rd_valid;
  logic        rd_last;
  logic [2:0]  rd_capture;
  logic [3:0]  rd_opcode;
  logic [1:0]  rd_bsrc;
  logic        rd_scalar_broadcast;
  logic [15:0] rd_scalar;
  logic [15:0] rd_element;
  logic        rd_computes;
  logic        rd_writes;
  logic        rd_store;
  logic [2:0]  rd_core;
  logic [5:0]  rd_vd;
  logic [5:0]  rd_va;
  logic        rd_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid   <= 1'b0;
      rd_last    <= 1'b0;
      rd_capture <= '0;
    end else if (!stall) begin
      rd_valid   <= ra_valid;
      rd_last    <= ra_last;
      rd_capture <= ra_read_now;
    end
  end

  vcp_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (ra_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  // A store passes the lanes as a saturating add of zero, which returns va.
  always_ff @(posedge rd_clk) begin
    rd_opcode           <= ra_head.store ? OPCODE_ADDS : ra_head.op.opcode;
    rd_bsrc             <= ra_head.store ? BSRC_ZERO : ra_head.op.bsrc;
    rd_scalar_broadcast <= ra_head.op.bsrc == BSRC_SCALAR;
    rd_scalar           <= ra_head.op.scalar;
    rd_element          <= 16'd1 << ra_head.op.scalar[3:0];
    rd_computes         <= ra_head.computes;
    rd_writes           <= ra_head.writes;
    rd_store            <= ra_head.store;
    rd_core             <= ra_core;
    rd_vd               <= ra_head.op.vd;
    rd_va               <= ra_head.op.va;
  end

  // ---------------------------------------------------------------------------
  // Operand selection and registers
  // ---------------------------------------------------------------------------
  // Each slice keeps its own copy of the bank select, so that no select net
  // spans the whole operand in the cycle of the bank read.
  logic [2:0][7:0]   bank_of;
  logic [2:0][255:0] operand;

  assign bank_of = {ra_head.bank_c, ra_head.bank_b, ra_head.bank_a};

  for (genvar x = 0; x < 3; x++) begin : g_operand
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic                   slice_clk;
      logic [7:0]             select;
      logic [SLICE_WIDTH-1:0] selected;
      logic [SLICE_WIDTH-1:0] value;

      always_ff @(posedge rd_clk) begin
        select <= bank_of[x];
      end

      always_comb begin
        selected = '0;
        for (int b = 0; b < BANKS; b++) begin
          selected = selected | ({SLICE_WIDTH{select[b]}} & bank_data[b][s*SLICE_WIDTH +: SLICE_WIDTH]);
        end
      end

      vcp_clock_gate u_gate (
        .clk         (clk),
        .enable      (rd_valid & rd_capture[x] & ~stall),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        value <= selected;
      end

      assign operand[x][s*SLICE_WIDTH +: SLICE_WIDTH] = value;
    end
  end

  // ---------------------------------------------------------------------------
  // BC stage register
  // ---------------------------------------------------------------------------
  // At 8 lanes an operation stays here for two cycles, low elements first.
  logic        bc_scalar_broadcast;
  logic [15:0] bc_scalar;
  logic [15:0] bc_element;
  logic        bc_clk;
  logic        bc_load;

  assign bc_load = rd_valid & rd_last & ~stall;

  if (PASSES == 1) begin : g_one_pass
    assign bc_final = 1'b1;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bc_valid <= 1'b0;
      end else if (!stall) begin
        bc_valid <= rd_valid & rd_last;
      end
    end
  end else begin : g_two_passes
    logic bc_pass;

    assign bc_final = bc_pass;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bc_valid <= 1'b0;
        bc_pass  <= 1'b0;
      end else if (!stall) begin
        if (rd_valid & rd_last) begin
          bc_valid <= 1'b1;
          bc_pass  <= 1'b0;
        end else if (bc_valid & ~bc_pass) begin
          bc_pass <= 1'b1;
        end else begin
          bc_valid <= 1'b0;
        end
      end
    end
  end

  vcp_clock_gate u_bc_gate (
    .clk         (clk),
    .enable      (bc_load),
    .test_enable (scan_en),
    .gated_clk   (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    lane_opcode         <= rd_opcode;
    lane_bsrc           <= rd_bsrc;
    bc_scalar_broadcast <= rd_scalar_broadcast;
    bc_scalar           <= rd_scalar;
    bc_element          <= rd_element;
    bc_computes         <= rd_computes;
    bc_writes           <= rd_writes;
    bc_store            <= rd_store;
    bc_core             <= rd_core;
    bc_vd               <= rd_vd;
    bc_va               <= rd_va;
  end

  // ---------------------------------------------------------------------------
  // Lane inputs and broadcast
  // ---------------------------------------------------------------------------
  logic [15:0] element;

  always_comb begin
    element = '0;
    for (int i = 0; i < ELEMENTS; i++) begin
      element = element | ({16{bc_element[i]}} & operand[1][16*i +: 16]);
    end
  end

  assign b_broadcast = bc_scalar_broadcast ? bc_scalar : element;
  assign lane_valid  = bc_valid & bc_computes;

  if (PASSES == 1) begin : g_full
    assign lane_a = operand[0];
    assign lane_b = operand[1];
    assign lane_c = operand[2];
  end else begin : g_half
    assign lane_a = bc_final ? operand[0][255:128] : operand[0][127:0];
    assign lane_b = bc_final ? operand[1][255:128] : operand[1][127:0];
    assign lane_c = bc_final ? operand[2][255:128] : operand[2][127:0];
  end

  // ---------------------------------------------------------------------------
  // Cores with an operation here
  // ---------------------------------------------------------------------------
  assign in_flight = (rd_valid ? 8'd1 << rd_core : 8'd0) | (bc_valid ? 8'd1 << bc_core : 8'd0);

endmodule
