// =============================================================================
// vcp_issue.sv: readiness, weighted round-robin pick, issue register
// =============================================================================

module vcp_issue
  import vcp_pkg::*;
#(
  parameter int LANE_COUNT = 16
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             stall,

  input  logic [7:0]       head_valid,
  input  head_t [7:0]      head,
  input  logic [7:0][63:0] busy,
  input  logic [31:0]      weight,
  input  logic [7:0]       load_room,
  input  logic             load_aged,
  input  logic [7:0]       load_aged_bank,

  output logic [7:0]       issue,
  output logic             load_reserve,
  output logic [7:0]       conflict,

  output logic             ra_valid,
  output logic [2:0]       ra_core,
  output head_t            ra_head,
  output logic [2:0]       ra_read_now,
  output logic             ra_last,
  output logic [7:0]       in_flight
);

  // Cycle after the pick in which the result is written, with no two sources
  // in one bank
  localparam int PASSES        = ELEMENTS / LANE_COUNT;
  localparam int WRITE_OFFSET  = 5 + PASSES;
  localparam int RESERVE_DEPTH = WRITE_OFFSET + 2;

  // ---------------------------------------------------------------------------
  // Scheduler state
  // ---------------------------------------------------------------------------
  // reserve[k] holds the banks written at the edge that ends the k-th cycle
  // from now.
  logic [7:0]      reserve [1:RESERVE_DEPTH];
  logic [1:0]      block;
  logic [7:0]      last;
  logic [7:0]      after_last;
  logic [2:0]      last_index;
  logic [4:0]      run;
  logic [7:0][5:0] age;

  logic            open;
  logic            counting;

  assign open = ~stall & (block == 2'd0);

  // Head ages count bank conflicts in unstalled cycles, and at 8 lanes in
  // all of them but the spacing cycle that follows a pick or an aged load's
  // cycle. Cycles held by same-bank serialization count. spaced tells whether
  // the last unstalled cycle picked or reserved for an aged load.
  if (PASSES == 1) begin : g_count_unstalled
    assign counting = ~stall;
  end else begin : g_count_spaced
    logic spaced;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        spaced <= 1'b0;
      end else if (!stall) begin
        spaced <= (issue != 8'd0) | load_reserve;
      end
    end

    assign counting = ~stall & ~spaced;
  end

  // ---------------------------------------------------------------------------
  // Readiness
  // ---------------------------------------------------------------------------
  logic [7:0] ready;
  logic [7:0] starved;

  for (genvar c = 0; c < CORES; c++) begin : g_ready
    logic       scoreboard_clear;
    logic       read_conflict;
    logic [7:0] write_slot;
    logic       write_conflict;
    logic       bank_free;
    logic       load_wait;

    assign scoreboard_clear = ~|(busy[c] & head[c].register_mask);
    assign read_conflict    = |(head[c].read_first & reserve[1])
                            | |(head[c].read_second & reserve[2])
                            | |(head[c].read_third & reserve[3]);
    assign write_slot       = ({8{head[c].read_cycles[0]}} & reserve[WRITE_OFFSET])
                            | ({8{head[c].read_cycles[1]}} & reserve[WRITE_OFFSET + 1])
                            | ({8{head[c].read_cycles[2]}} & reserve[WRITE_OFFSET + 2]);
    assign write_conflict   = |(head[c].write_bank & write_slot);
    assign bank_free        = ~read_conflict & ~write_conflict;
    assign load_wait        = head[c].load & ~load_room[c];

    assign ready[c]    = head_valid[c] & scoreboard_clear & bank_free & ~load_wait;
    assign conflict[c] = counting & head_valid[c] & scoreboard_clear & ~bank_free;
    assign starved[c]  = age[c][5];
  end

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------
  // The last core keeps the grant while its run is within its weight. Else the
  // first eligible core after it wins, the last core itself coming last.
  logic [7:0] eligible;
  logic [7:0] after_eligible;
  logic [7:0] rotated;
  logic [7:0] grant;
  logic       keep;
  logic [3:0] last_weight;
  logic [2:0] picked_core;
  head_t      picked;

  assign eligible       = ready & (|(starved & head_valid) ? starved : 8'hFF);
  assign last_weight    = weight[4 * last_index +: 4];
  assign keep           = |(eligible & last) & (run <= {1'b0, last_weight});
  assign after_eligible = eligible & after_last;
  assign rotated        = (after_eligible != 8'd0) ? after_eligible & (~after_eligible + 8'd1)
                                                   : eligible & (~eligible + 8'd1);
  assign grant          = keep ? last : rotated;
  assign issue          = (open & ~load_aged) ? grant : 8'd0;
  assign load_reserve   = open & load_aged;
  assign picked_core    = {|grant[7:4], |grant[7:6] | |grant[3:2], grant[7] | grant[5] | grant[3] | grant[1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last       <= 8'h80;
      after_last <= 8'h00;
      last_index <= 3'd7;
      run        <= 5'd16;
    end else if (issue != 8'd0) begin
      last       <= grant;
      after_last <= ~((grant << 1) - 8'd1);
      last_index <= picked_core;
      run        <= keep ? run + 5'd1 : 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Head ages
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < CORES; c++) begin : g_age
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        age[c] <= '0;
      end else if (~head_valid[c] | issue[c]) begin
        age[c] <= '0;
      end else if (conflict[c] & ~age[c][5]) begin
        age[c] <= age[c] + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write reservations and same-bank block
  // ---------------------------------------------------------------------------
  logic [2:0] issue_cycles;
  logic [7:0] issue_write [3];

  always_comb begin
    issue_cycles = '0;
    for (int n = 0; n < 3; n++) begin
      issue_write[n] = '0;
    end
    for (int c = 0; c < CORES; c++) begin
      issue_cycles = issue_cycles | ({3{issue[c]}} & head[c].read_cycles);
      for (int n = 0; n < 3; n++) begin
        issue_write[n] = issue_write[n] | ({8{issue[c] & head[c].read_cycles[n]}} & head[c].write_bank);
      end
    end
  end

  // The reservations shift only in unstalled cycles. A reset clears them at
  // its second edge at the latest, since the first one ends any stall.
  logic reserve_clk;

  vcp_clock_gate u_reserve_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (reserve_clk)
  );

  always_ff @(posedge reserve_clk) begin
    if (!reset_n) begin
      for (int k = 1; k <= RESERVE_DEPTH; k++) begin
        reserve[k] <= '0;
      end
    end else begin
      for (int k = 1; k < RESERVE_DEPTH; k++) begin
        reserve[k] <= reserve[k + 1];
      end
      reserve[RESERVE_DEPTH]    <= '0;
      reserve[WRITE_OFFSET - 1] <= reserve[WRITE_OFFSET] | issue_write[0]
                                 | (load_reserve ? load_aged_bank : 8'd0);
      reserve[WRITE_OFFSET]     <= reserve[WRITE_OFFSET + 1] | issue_write[1];
      reserve[WRITE_OFFSET + 1] <= reserve[WRITE_OFFSET + 2] | issue_write[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block <= '0;
    end else if (!stall) begin
      if (issue != 8'd0) begin
        block <= 2'(PASSES - 1) + {1'b0, issue_cycles[2]} + {1'b0, issue_cycles[2] | issue_cycles[1]};
      end else if (load_reserve) begin
        block <= 2'(PASSES - 1);
      end else if (block != 2'd0) begin
        block <= block - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------
  // An operation stays here for one cycle per read edge.
  logic  [2:0] ra_cycle;
  logic        ra_clk;

  // The data follows the grant, and the gate's enable alone carries the
  // stall and the block, which keeps them off the wide multiplexer.
  always_comb begin
    picked = '0;
    for (int c = 0; c < CORES; c++) begin
      picked = picked | ({$bits(head_t){grant[c]}} & head[c]);
    end
  end

  vcp_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue != 8'd0),
    .test_enable (scan_en),
    .gated_clk   (ra_clk)
  );

  always_ff @(posedge ra_clk) begin
    ra_head <= picked;
    ra_core <= picked_core;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ra_valid <= 1'b0;
      ra_cycle <= 3'b001;
    end else if (!stall) begin
      if (issue != 8'd0) begin
        ra_valid <= 1'b1;
        ra_cycle <= 3'b001;
      end else if (ra_valid & ~ra_last) begin
        ra_cycle <= ra_cycle << 1;
      end else begin
        ra_valid <= 1'b0;
      end
    end
  end

  assign ra_last     = |(ra_cycle & ra_head.read_cycles);
  assign ra_read_now = {3{ra_valid}} & {|(ra_head.cycle_c & ra_cycle),
                                         |(ra_head.cycle_b & ra_cycle),
                                         |(ra_head.cycle_a & ra_cycle)};
  assign in_flight   = ra_valid ? 8'd1 << ra_core : 8'd0;

endmodule
