// =============================================================================
// vcp_queue.sv: operation queues of four cores, one body macro
// =============================================================================

module vcp_queue
  import vcp_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,

  input  logic [3:0]       ingress_valid,
  input  operation_t [3:0] ingress_data,
  output logic [3:0]       ingress_drain,

  input  logic [3:0]       issue,
  output logic [3:0]       head_valid,
  output head_t [3:0]      head
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  // Each core keeps its head (decoded) and two more operations in flops, and
  // the rest in eight macro rows. The macro is read ahead so that a core can
  // issue in consecutive cycles.
  logic [3:0]       second_valid;
  logic [3:0]       third_valid;
  operation_t [3:0] second;
  operation_t [3:0] third;
  logic [3:0][3:0]  body_count;
  logic [3:0][2:0]  body_write;
  logic [3:0][2:0]  body_read;
  logic [3:0]       staged;

  // ---------------------------------------------------------------------------
  // Body macro
  // ---------------------------------------------------------------------------
  logic        read_enable;
  logic [4:0]  read_address;
  operation_t  read_data;
  logic        write_enable;
  logic [4:0]  write_address;
  operation_t  write_data;

  vcp_queue_ram u_body (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ---------------------------------------------------------------------------
  // Ingress routing
  // ---------------------------------------------------------------------------
  // An operation goes straight to the flops when the body is empty and no read
  // is on its way, otherwise it waits for the macro's write port.
  logic [3:0] direct;
  logic [3:0] write_request;
  logic [3:0] write_grant;
  logic [3:0] read_request;
  logic [3:0] read_grant;

  // The flop stages fill from the head, so the third one alone tells that
  // all three are taken.
  for (genvar c = 0; c < 4; c++) begin : g_route
    logic body_empty;

    assign body_empty       = body_count[c] == 4'd0;
    assign direct[c]        = ingress_valid[c] & body_empty & ~staged[c] & ~third_valid[c];
    assign write_request[c] = ingress_valid[c] & ~direct[c];
    assign read_request[c]  = ~body_empty & ~third_valid[c] & ~(second_valid[c] & staged[c]);
  end

  assign ingress_drain = direct | write_grant;

  // ---------------------------------------------------------------------------
  // Round-robin arbiters
  // ---------------------------------------------------------------------------
  // A mask of the cores after the last grant gives them priority, the lowest
  // request wins within each half.
  logic [3:0] write_after;
  logic [3:0] read_after;

  function automatic logic [3:0] lowest(logic [3:0] request);
    return request & (~request + 4'd1);
  endfunction

  function automatic logic [3:0] rotate_pick(logic [3:0] request, logic [3:0] after);
    return ((request & after) != 4'd0) ? lowest(request & after) : lowest(request);
  endfunction

  function automatic logic [1:0] encode(logic [3:0] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  assign write_grant = rotate_pick(write_request, write_after);
  assign read_grant  = rotate_pick(read_request, read_after);

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------
  logic [2:0] write_slot;
  logic [2:0] read_slot;

  always_comb begin
    write_slot = '0;
    read_slot  = '0;
    write_data = '0;
    for (int c = 0; c < 4; c++) begin
      write_slot = write_slot | ({3{write_grant[c]}} & body_write[c]);
      read_slot  = read_slot | ({3{read_grant[c]}} & body_read[c]);
      write_data = write_data | ({$bits(operation_t){write_grant[c]}} & ingress_data[c]);
    end
  end

  assign write_enable  = |write_grant;
  assign write_address = {encode(write_grant), write_slot};
  assign read_enable   = |read_grant;
  assign read_address  = {encode(read_grant), read_slot};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged       <= '0;
      write_after  <= '0;
      read_after   <= '0;
    end else begin
      staged       <= read_grant;
      if (write_enable) begin
        write_after <= ~((write_grant << 1) - 4'd1);
      end
      if (read_enable) begin
        read_after <= ~((read_grant << 1) - 4'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Per-core body pointers and flop stages
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < 4; c++) begin : g_core
    logic       arrive;
    operation_t arrive_data;
    logic       head_load;
    logic       second_load;
    logic       third_load;
    logic       head_clk;
    logic       second_clk;
    logic       third_clk;

    assign arrive      = staged[c] | direct[c];
    assign arrive_data = staged[c] ? read_data : ingress_data[c];

    // Body pointers
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        body_count[c] <= '0;
        body_write[c] <= '0;
        body_read[c]  <= '0;
      end else begin
        if (write_grant[c] & ~read_grant[c]) begin
          body_count[c] <= body_count[c] + 4'd1;
        end else if (read_grant[c] & ~write_grant[c]) begin
          body_count[c] <= body_count[c] - 4'd1;
        end
        body_write[c] <= body_write[c] + {2'd0, write_grant[c]};
        body_read[c]  <= body_read[c] + {2'd0, read_grant[c]};
      end
    end

    // Stage loads
    // Entries stay packed towards the head. A pop shifts them by one and the
    // arriving operation takes the first free place.
    assign head_load   = (issue[c] | ~head_valid[c]) & (second_valid[c] | arrive);
    assign second_load = issue[c] ? (third_valid[c] | arrive)
                                  : (~second_valid[c] & head_valid[c] & arrive);
    assign third_load  = issue[c] ? (third_valid[c] & arrive)
                                  : (~third_valid[c] & second_valid[c] & arrive);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_valid[c]   <= 1'b0;
        second_valid[c] <= 1'b0;
        third_valid[c]  <= 1'b0;
      end else if (issue[c]) begin
        head_valid[c]   <= second_valid[c] | arrive;
        second_valid[c] <= third_valid[c] | (second_valid[c] & arrive);
        third_valid[c]  <= third_valid[c] & arrive;
      end else begin
        head_valid[c]   <= head_valid[c] | arrive;
        second_valid[c] <= second_valid[c] | (head_valid[c] & arrive);
        third_valid[c]  <= third_valid[c] | (second_valid[c] & arrive);
      end
    end

    vcp_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    vcp_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    vcp_clock_gate u_third_gate (
      .clk         (clk),
      .enable      (third_load),
      .test_enable (scan_en),
      .gated_clk   (third_clk)
    );

    head_t head_value;

    always_ff @(posedge head_clk) begin
      head_value <= decode_head(second_valid[c] ? second[c] : arrive_data);
    end

    assign head[c] = head_value;

    // Without a pop the second stage only loads while the third is empty
    always_ff @(posedge second_clk) begin
      second[c] <= third_valid[c] ? third[c] : arrive_data;
    end

    always_ff @(posedge third_clk) begin
      third[c] <= arrive_data;
    end
  end

endmodule
