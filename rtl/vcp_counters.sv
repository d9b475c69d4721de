// =============================================================================
// vcp_counters.sv: event counters and register copies in clk domain
// =============================================================================

module vcp_counters
  import vcp_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [7:0]  conflict_event,
  input  logic [7:0]  stall_event,
  input  logic        ld_tag_error,
  input  logic [7:0]  idle,
  input  logic        stall_now,

  input  logic [7:0]  enable_axi,
  input  logic [31:0] weight_axi,
  input  logic [8:0]  clear_axi,
  input  logic [4:0]  read_select,

  output logic [7:0]  enable,
  output logic [31:0] weight,
  output logic [31:0] read_data
);

  // ---------------------------------------------------------------------------
  // Crossings from axi_clk
  // ---------------------------------------------------------------------------
  // The copies follow the axi_clk registers in every cycle and take no reset
  // of their own, so rst_n leaves them as software set them.
  logic [4:0] select_sampled;

  always_ff @(posedge clk) begin
    enable         <= enable_axi;
    weight         <= weight_axi;
    select_sampled <= read_select;
  end

  // Clear pulse
  // The axi_clk pulse spans two clk cycles; its first cycle alone clears.
  logic [8:0] clear_sampled;
  logic [8:0] clear_previous;
  logic [8:0] clear_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_sampled  <= 9'd0;
      clear_previous <= 9'd0;
    end else begin
      clear_sampled  <= clear_axi;
      clear_previous <= clear_sampled;
    end
  end

  assign clear_now = clear_sampled & ~clear_previous;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // Seventeen counters in order: CONFLICT[0..7], STALL[0..7], LDERR. Each one
  // is clocked only on its event, its clear or reset, and the clear wins.
  localparam int COUNTERS = 17;

  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [31:0]         count [COUNTERS];

  assign count_event = {ld_tag_error, stall_event, conflict_event};
  assign count_clear = {clear_now[8], clear_now[7:0], clear_now[7:0]};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    vcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (~reset_n | count_clear[k] | count_event[k]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!reset_n || count_clear[k]) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[k] = value;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic [8:0] status;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= 9'd0;
    end else begin
      status <= {stall_now, idle};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data to axi_clk
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (select_sampled[4]) begin
      case (select_sampled)
        SELECT_LDERR:  read_data <= count[16];
        SELECT_STATUS: read_data <= {23'd0, status};
        default:       read_data <= 32'd0;
      endcase
    end else begin
      read_data <= count[{1'b0, select_sampled[3:0]}];
    end
  end

endmodule
