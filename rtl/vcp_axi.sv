// =============================================================================
// vcp_axi.sv: AXI4-Lite register slave in the axi_clk domain
// =============================================================================

module vcp_axi
  import vcp_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        core_reset_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic [7:0]  enable_axi,
  output logic [31:0] weight_axi,
  output logic [8:0]  clear_axi,
  output logic [4:0]  read_select,
  input  logic [31:0] read_data_clk
);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    TARGET_ENABLE,
    TARGET_WEIGHT,
    TARGET_CLEAR,
    TARGET_READ_ONLY,
    TARGET_UNMAPPED
  } target_t;

  function automatic target_t decode_target(logic [11:0] address);
    if (address[11:2] == ADDRESS_ENABLE[11:2]) begin
      return TARGET_ENABLE;
    end
    if (address[11:2] == ADDRESS_WEIGHT[11:2]) begin
      return TARGET_WEIGHT;
    end
    if (address[11:2] == ADDRESS_CLEAR[11:2]) begin
      return TARGET_CLEAR;
    end
    if (address[11:2] == ADDRESS_STATUS[11:2]) begin
      return TARGET_READ_ONLY;
    end
    if (address[11:5] == ADDRESS_CONFLICT[11:5]) begin
      return TARGET_READ_ONLY;
    end
    if (address[11:5] == ADDRESS_STALL[11:5]) begin
      return TARGET_READ_ONLY;
    end
    if (address[11:2] == ADDRESS_LDERR[11:2]) begin
      return TARGET_READ_ONLY;
    end
    return TARGET_UNMAPPED;
  endfunction

  function automatic logic [4:0] decode_select(logic [11:0] address);
    if (address[11:5] == ADDRESS_CONFLICT[11:5]) begin
      return SELECT_CONFLICT | {2'd0, address[4:2]};
    end
    if (address[11:5] == ADDRESS_STALL[11:5]) begin
      return SELECT_STALL | {2'd0, address[4:2]};
    end
    if (address[11:2] == ADDRESS_LDERR[11:2]) begin
      return SELECT_LDERR;
    end
    return SELECT_STATUS;
  endfunction

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  // The clk domain reset is registered here before use. No channel accepts
  // while either domain is in reset.
  logic core_running;
  logic accepting;

  always_ff @(posedge axi_clk) begin
    core_running <= core_reset_n;
  end

  assign accepting = axi_reset_n & core_running;

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------
  logic        address_held;
  logic        data_held;
  logic        write_perform;
  logic        write_settling;
  logic        write_busy;
  target_t     write_target;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign write_busy    = write_settling | axi_bvalid;
  assign write_perform = address_held & data_held;
  assign axi_awready   = accepting & ~address_held & ~write_busy;
  assign axi_wready    = accepting & ~data_held & ~write_busy;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      address_held <= 1'b0;
      write_target <= TARGET_UNMAPPED;
    end else if (axi_awvalid && axi_awready) begin
      address_held <= 1'b1;
      write_target <= decode_target(axi_awaddr);
    end else if (write_perform) begin
      address_held <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      data_held    <= 1'b0;
      write_data   <= 32'd0;
      write_strobe <= 4'd0;
    end else if (axi_wvalid && axi_wready) begin
      data_held    <= 1'b1;
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end else if (write_perform) begin
      data_held <= 1'b0;
    end
  end

  // Write response
  // The response waits one cycle after the register update, which is when the
  // clk domain copy and the counter clear have taken effect.
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_settling <= 1'b0;
      axi_bvalid     <= 1'b0;
      axi_bresp      <= RESPONSE_OKAY;
    end else begin
      write_settling <= write_perform;
      if (write_perform) begin
        axi_bresp <= (write_target == TARGET_UNMAPPED) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
      if (write_settling) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic write_enable_register;
  logic write_weight_register;
  logic write_clear_register;

  assign write_enable_register = write_perform & (write_target == TARGET_ENABLE);
  assign write_weight_register = write_perform & (write_target == TARGET_WEIGHT);
  assign write_clear_register  = write_perform & (write_target == TARGET_CLEAR);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      enable_axi <= RESET_ENABLE[7:0];
    end else if (write_enable_register && write_strobe[0]) begin
      enable_axi <= write_data[7:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_weight_byte
    always_ff @(posedge axi_clk) begin
      if (!axi_reset_n) begin
        weight_axi[8*i+7:8*i] <= RESET_WEIGHT[8*i+7:8*i];
      end else if (write_weight_register && write_strobe[i]) begin
        weight_axi[8*i+7:8*i] <= write_data[8*i+7:8*i];
      end
    end
  end

  // Clear pulse, one axi_clk cycle
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      clear_axi <= 9'd0;
    end else if (write_clear_register) begin
      clear_axi[7:0] <= write_data[7:0] & {8{write_strobe[0]}};
      clear_axi[8]   <= write_data[8] & write_strobe[1];
    end else begin
      clear_axi <= 9'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read channels
  // ---------------------------------------------------------------------------
  // Reads take three edges. The select reaches the clk domain at the first,
  // the local registers are sampled at the second (after any write accepted
  // before the read, before one accepted with it), and the clk domain's
  // registered read data is taken at the third.
  logic        read_held;
  logic [1:0]  read_step;
  target_t     read_target;
  logic [31:0] local_data;

  assign axi_arready = accepting & ~read_held;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      read_held   <= 1'b0;
      read_step   <= 2'd0;
      read_target <= TARGET_UNMAPPED;
      read_select <= SELECT_STATUS;
    end else begin
      read_step <= {read_step[0], 1'b0};
      if (axi_arvalid && axi_arready) begin
        read_held    <= 1'b1;
        read_step[0] <= 1'b1;
        read_target  <= decode_target(axi_araddr);
        read_select  <= decode_select(axi_araddr);
      end else if (axi_rvalid && axi_rready) begin
        read_held <= 1'b0;
      end
    end
  end

  // Local registers, second edge
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      local_data <= 32'd0;
    end else if (read_step[0]) begin
      case (read_target)
        TARGET_ENABLE: local_data <= {24'd0, enable_axi};
        TARGET_WEIGHT: local_data <= weight_axi;
        default:       local_data <= 32'd0;
      endcase
    end
  end

  // Read response, third edge
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata  <= 32'd0;
      axi_rresp  <= RESPONSE_OKAY;
    end else if (read_step[1]) begin
      axi_rvalid <= 1'b1;
      case (read_target)
        TARGET_READ_ONLY: axi_rdata <= read_data_clk;
        default:          axi_rdata <= local_data;
      endcase
      axi_rresp <= (read_target == TARGET_UNMAPPED) ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
