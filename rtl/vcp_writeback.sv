// =============================================================================
// vcp_writeback.sv: result stages, store buffer, retire and stall
// =============================================================================

module vcp_writeback
  import vcp_pkg::*;
#(
  parameter int LANE_COUNT = 16
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset_n,

  input  logic                  bc_valid,
  input  logic                  bc_final,
  input  logic                  bc_computes,
  input  logic [2:0]            bc_core,
  input  logic [5:0]            bc_vd,
  input  logic [5:0]            bc_va,
  input  logic                  bc_writes,
  input  logic                  bc_store,

  output logic [1:0]            lane_valid,
  input  logic [LANE_COUNT*16-1:0]   lane_result,

  input  logic [7:0]            credit_block,
  output logic                  stall,
  output logic [7:0]            retire,

  output logic                  write_valid,
  output logic                  write_clear,
  output logic [2:0]            write_core,
  output logic [5:0]            write_register,
  output logic [255:0]          write_data,

  output logic                  st_valid,
  input  logic                  st_ready,
  output logic [2:0]            st_core,
  output logic [5:0]            st_reg,
  output logic [255:0]          st_data,

  input  logic [7:0]            busy_elsewhere,
  output logic [7:0]            stall_event,
  output logic [7:0]            idle
);

  localparam int PASSES = ELEMENTS / LANE_COUNT;

  // ---------------------------------------------------------------------------
  // EX1, EX2 and WB control
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       final_pass;
    logic       computes;
    logic [7:0] core;
    logic [5:0] vd;
    logic [5:0] va;
    logic       writes;
    logic       store;
  } control_t;

  control_t bc_control;
  control_t ex1;
  control_t ex2;
  control_t wb;
  logic     ex1_valid;
  logic     ex2_valid;
  logic     wb_valid;
  logic     ex1_clk;
  logic     ex2_clk;
  logic     wb_clk;

  assign bc_control = '{final_pass: bc_final, computes: bc_computes, core: 8'd1 << bc_core,
                        vd: bc_vd, va: bc_va, writes: bc_writes, store: bc_store};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ex1_valid <= 1'b0;
      ex2_valid <= 1'b0;
      wb_valid  <= 1'b0;
    end else if (!stall) begin
      ex1_valid <= bc_valid;
      ex2_valid <= ex1_valid;
      wb_valid  <= ex2_valid;
    end
  end

  vcp_clock_gate u_ex1_gate (
    .clk         (clk),
    .enable      (bc_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (ex1_clk)
  );

  vcp_clock_gate u_ex2_gate (
    .clk         (clk),
    .enable      (ex1_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (ex2_clk)
  );

  vcp_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (ex2_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge ex1_clk) begin
    ex1 <= bc_control;
  end

  always_ff @(posedge ex2_clk) begin
    ex2 <= ex1;
  end

  always_ff @(posedge wb_clk) begin
    wb <= ex2;
  end

  assign lane_valid = {ex2_valid & ex2.computes, ex1_valid & ex1.computes};

  // ---------------------------------------------------------------------------
  // Global stall
  // ---------------------------------------------------------------------------
  logic       leaving;
  logic       store_full;
  logic       spare_valid;

  assign leaving     = wb_valid & wb.final_pass;
  assign store_full  = st_valid & spare_valid;
  assign stall       = leaving & (|(wb.core & credit_block) | (wb.store & store_full));
  assign stall_event = {8{stall}} & wb.core;
  assign retire      = {8{leaving & ~stall}} & wb.core;

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  logic [255:0] result;

  if (PASSES == 1) begin : g_full
    assign result = lane_result;
  end else begin : g_half
    logic [127:0] low_half;
    logic         low_clk;

    vcp_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (wb_valid & ~wb.final_pass & ~stall),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= lane_result;
    end

    assign result = {lane_result, low_half};
  end

  assign write_valid    = leaving & wb.writes;
  assign write_clear    = write_valid & ~stall;
  assign write_core     = {|wb.core[7:4], |wb.core[7:6] | |wb.core[3:2],
                           wb.core[7] | wb.core[5] | wb.core[3] | wb.core[1]};
  assign write_register = wb.vd;
  assign write_data     = result;

  // ---------------------------------------------------------------------------
  // Store buffer
  // ---------------------------------------------------------------------------
  // The port entry drives the store port from its flops. The second entry
  // takes a store while the port entry waits, and moves up when it leaves.
  logic         push;
  logic         pop;
  logic         port_load;
  logic         spare_load;
  logic [255:0] spare_data;
  logic [2:0]   spare_core;
  logic [5:0]   spare_register;
  logic [7:0]   spare_owner;
  logic [7:0]   port_owner;
  logic         port_clk;
  logic         spare_clk;

  assign push        = leaving & wb.store & ~stall;
  assign pop         = st_valid & st_ready;
  assign port_load   = (pop & (spare_valid | push)) | (~st_valid & push);
  assign spare_load  = push & st_valid & (spare_valid | ~pop);

  vcp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  vcp_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge port_clk) begin
    st_data    <= spare_valid ? spare_data : result;
    st_core    <= spare_valid ? spare_core : write_core;
    st_reg     <= spare_valid ? spare_register : wb.va;
    port_owner <= spare_valid ? spare_owner : wb.core;
  end

  always_ff @(posedge spare_clk) begin
    spare_data     <= result;
    spare_core     <= write_core;
    spare_register <= wb.va;
    spare_owner    <= wb.core;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      st_valid    <= st_valid ? (~pop | spare_valid | push) : push;
      spare_valid <= spare_valid ? (~pop | push) : spare_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle cores
  // ---------------------------------------------------------------------------
  logic [7:0] here;

  assign here = ({8{ex1_valid}} & ex1.core)
              | ({8{ex2_valid}} & ex2.core)
              | ({8{wb_valid}} & wb.core)
              | ({8{st_valid}} & port_owner)
              | ({8{spare_valid}} & spare_owner);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= '1;
    end else begin
      idle <= ~(busy_elsewhere | here);
    end
  end

endmodule
