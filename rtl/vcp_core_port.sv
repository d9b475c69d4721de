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
  // port serves the other cores of its group. The front entry feeds the queue
  // straight from its flops, the back entry catches a push while it waits.
  logic       accept;
  logic       back_valid;
  operation_t back;
  logic       front_load;
  logic       back_load;
  logic       front_clk;
  logic       back_clk;

  assign accept             = op_valid & op_ready;
  assign front_load         = (~ingress_valid | ingress_drain) & (back_valid | accept);
  assign back_load          = accept & ingress_valid & ~ingress_drain;

  vcp_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  vcp_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_load),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk) begin
    ingress_data <= back_valid ? back : op_data;
  end

  always_ff @(posedge back_clk) begin
    back <= op_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_valid <= 1'b0;
      back_valid    <= 1'b0;
    end else begin
      ingress_valid <= ingress_valid ? (~ingress_drain | back_valid | accept) : accept;
      back_valid    <= back_valid ? ~ingress_drain : back_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy and ready
  // ---------------------------------------------------------------------------
  // The count holds every operation between acceptance and issue. Ready looks
  // at it before this cycle's issue, so it rises one cycle after a pop. Both
  // outcomes of the port are prepared, and the push only selects one.
  logic [3:0] occupancy;
  logic       kept_after_drain;
  logic       ready_if_push;
  logic       ready_if_none;

  assign kept_after_drain = ingress_valid & back_valid & ~ingress_drain;
  assign ready_if_push    = enable & ~(ingress_valid & ~ingress_drain) & ~back_valid
                          & (occupancy < 4'(QUEUE_DEPTH - 1));
  assign ready_if_none    = enable & ~kept_after_drain & (occupancy < 4'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= '0;
      op_ready  <= 1'b0;
    end else begin
      if (accept & ~issue) begin
        occupancy <= occupancy + 4'd1;
      end else if (issue & ~accept) begin
        occupancy <= occupancy - 4'd1;
      end
      op_ready <= accept ? ready_if_push : ready_if_none;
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

  // The retire decision comes late in the cycle, so it only selects between
  // zero tests made ahead of it.
  logic zero_if_retire;
  logic zero_if_none;

  assign zero_if_retire = credit_return ? (credits == 3'd0) : (credits == 3'd1);
  assign zero_if_none   = ~credit_return & (credits == 3'd0);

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
        credits_zero <= retire ? zero_if_retire : zero_if_none;
      end
    end
  end

  assign credit_block = enable & credits_zero;

endmodule
