// =============================================================================
// vcp_core_port.sv: operation ingress, retire pulse and credits
// =============================================================================

module vcp_core_port
  import vcp_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,
  input  logic        enable,

  input  logic        op_valid,
  output logic        op_ready,
  input  operation_t  op_data,
  output logic        ret_valid,
  input  logic        ret_credit,

  output logic        ingress_valid,
  output operation_t  ingress_data,
  input  logic        ingress_drain,
  input  logic        issue,
  input  logic        retire,
  output logic        credit_block,
  output logic        empty
);

  // ---------------------------------------------------------------------------
  // Ingress buffer
  // ---------------------------------------------------------------------------
  // Two entries let the core push every cycle while the queue macro's write
  // port serves the other cores of its group.
  logic       accept;
  logic [1:0] ingress_count;
  logic [1:0] ingress_count_next;
  logic       write_pointer;
  logic       read_pointer;
  operation_t entry [2];

  assign accept = op_valid & op_ready;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    vcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    operation_t value;

    always_ff @(posedge entry_clk) begin
      value <= op_data;
    end

    assign entry[i] = value;
  end

  assign ingress_count_next = ingress_count + {1'b0, accept} - {1'b0, ingress_drain};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_count <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      ingress_count <= ingress_count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ ingress_drain;
    end
  end

  assign ingress_valid = ingress_count != 2'd0;
  assign ingress_data  = entry[read_pointer];

  // ---------------------------------------------------------------------------
  // Occupancy and ready
  // ---------------------------------------------------------------------------
  // The count holds every operation between acceptance and issue. Ready looks
  // at it before this cycle's issue, so it rises one cycle after a pop.
  logic [3:0] occupancy;
  logic [3:0] occupancy_accepted;

  assign occupancy_accepted = occupancy + {3'd0, accept};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= '0;
      op_ready  <= 1'b0;
    end else begin
      occupancy <= occupancy_accepted - {3'd0, issue};
      op_ready  <= enable & (ingress_count_next != 2'd2) & (occupancy_accepted < 4'(QUEUE_DEPTH));
    end
  end

  assign empty = occupancy == 4'd0;

  // ---------------------------------------------------------------------------
  // Retire and credits
  // ---------------------------------------------------------------------------
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic       credit_return;
  logic       credits_zero;

  always_comb begin
    credits_next = credits;
    if (credit_return & ~retire & (credits != 3'(RETIRE_CREDITS))) begin
      credits_next = credits + 3'd1;
    end else if (retire & ~credit_return) begin
      credits_next = credits - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_valid     <= 1'b0;
      credit_return <= 1'b0;
      credits       <= 3'(RETIRE_CREDITS);
      credits_zero  <= 1'b0;
    end else begin
      ret_valid     <= retire;
      credit_return <= ret_credit;
      if (!enable) begin
        credits      <= 3'(RETIRE_CREDITS);
        credits_zero <= 1'b0;
      end else begin
        credits      <= credits_next;
        credits_zero <= credits_next == 3'd0;
      end
    end
  end

  assign credit_block = enable & credits_zero;

endmodule
