// Configuration registers behind an AXI4-Lite slave on cfg_clk. CONTROL and the AXI handshake live on cfg_clk,
// while the two event counters and the error-injection arms live on clk beside their events and are read over the
// synchronous path between the clocks. A command write sets a request flop for one cfg_clk cycle, which clk sees on
// two edges, so the clk side acts on its rising edge only and every write gives exactly one clk pulse.
module l1i_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst_pin_n,
  input  logic        cfg_reset_n,
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        cache_enable,
  output logic        parity_enable,
  output logic        invalidate_all,
  output logic        inject_tag_parity,
  output logic        inject_mirror_parity,
  input  logic        inject_tag_used,
  input  logic        inject_mirror_used,
  input  logic        parity_error_fetch,
  input  logic        parity_error_snoop,
  input  logic        squash_event
);

  localparam logic [7:0] ADDRESS_CONTROL       = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND       = 8'h04;
  localparam logic [7:0] ADDRESS_PARITY_ERRORS = 8'h08;
  localparam logic [7:0] ADDRESS_SQUASHES      = 8'h0C;
  localparam logic [7:0] ADDRESS_ERROR_INJECT  = 8'h10;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        write_ready;
  logic        write_taken;
  logic        write_enable;
  logic        write_mapped;
  logic        write_response_next;
  logic        read_taken;
  logic        read_mapped;
  logic        read_response_next;
  logic [31:0] read_value;

  logic        invalidate_request;
  logic        clear_parity_request;
  logic        clear_squash_request;
  logic        inject_request;
  logic [1:0]  inject_value;

  logic        invalidate_seen;
  logic        clear_parity_seen;
  logic        clear_squash_seen;
  logic        inject_seen;
  logic        invalidate_pulse;
  logic        clear_parity_pulse;
  logic        clear_squash_pulse;
  logic        inject_pulse;

  logic        parity_error_fetch_registered;
  logic        parity_error_snoop_registered;
  logic        squash_registered;
  logic [1:0]  parity_error_increment;
  logic [31:0] parity_error_sum;
  logic [31:0] parity_error_count;
  logic [31:0] squash_sum;
  logic [31:0] squash_count;

  logic        unused_write_bits;

  assign unused_write_bits = ^{axi_wdata[31:3], axi_wstrb[3:1]};

  // write handshake
  // The ready pair rises for one cycle only once both valids are up, so an address sent ahead of its data is
  // never half taken.
  assign write_taken = write_ready && axi_awvalid && axi_wvalid;
  assign write_enable = write_taken && axi_wstrb[0];
  assign write_response_next = cfg_rst_pin_n && (write_taken || (axi_bvalid && !axi_bready));

  always_comb begin
    case (axi_awaddr)
      ADDRESS_CONTROL,
      ADDRESS_COMMAND,
      ADDRESS_PARITY_ERRORS,
      ADDRESS_SQUASHES,
      ADDRESS_ERROR_INJECT: write_mapped = 1'b1;
      default:              write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    write_ready <= cfg_rst_pin_n && axi_awvalid && axi_wvalid && !write_ready && !write_response_next;
    axi_bvalid <= write_response_next;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n)
      axi_bresp <= RESPONSE_OKAY;
    else if (write_taken)
      axi_bresp <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  // CONTROL
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      cache_enable <= 1'b1;
      parity_enable <= 1'b1;
    end
    else if (write_enable && axi_awaddr == ADDRESS_CONTROL) begin
      cache_enable <= axi_wdata[0];
      parity_enable <= axi_wdata[1];
    end
  end

  // command requests, one cfg_clk cycle each
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      invalidate_request <= 1'b0;
      clear_parity_request <= 1'b0;
      clear_squash_request <= 1'b0;
      inject_request <= 1'b0;
    end
    else begin
      invalidate_request <= write_enable && axi_awaddr == ADDRESS_COMMAND && axi_wdata[0];
      clear_parity_request <= write_enable && axi_awaddr == ADDRESS_COMMAND && axi_wdata[1];
      clear_squash_request <= write_enable && axi_awaddr == ADDRESS_COMMAND && axi_wdata[2];
      inject_request <= write_enable && axi_awaddr == ADDRESS_ERROR_INJECT;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n)
      inject_value <= 2'b00;
    else if (write_enable && axi_awaddr == ADDRESS_ERROR_INJECT)
      inject_value <= axi_wdata[1:0];
  end

  // rising edges on clk
  assign invalidate_pulse = invalidate_request && !invalidate_seen;
  assign clear_parity_pulse = clear_parity_request && !clear_parity_seen;
  assign clear_squash_pulse = clear_squash_request && !clear_squash_seen;
  assign inject_pulse = inject_request && !inject_seen;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      invalidate_seen <= 1'b0;
      clear_parity_seen <= 1'b0;
      clear_squash_seen <= 1'b0;
      inject_seen <= 1'b0;
      invalidate_all <= 1'b0;
    end
    else begin
      invalidate_seen <= invalidate_request;
      clear_parity_seen <= clear_parity_request;
      clear_squash_seen <= clear_squash_request;
      inject_seen <= inject_request;
      invalidate_all <= invalidate_pulse;
    end
  end

  // event counters
  // Events are registered before the 32-bit adders, so the adders start from flops whatever drives the event
  // pins. A clear drops the old count but keeps the registered events, so no event is ever lost.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      parity_error_fetch_registered <= 1'b0;
      parity_error_snoop_registered <= 1'b0;
      squash_registered <= 1'b0;
    end
    else begin
      parity_error_fetch_registered <= parity_error_fetch;
      parity_error_snoop_registered <= parity_error_snoop;
      squash_registered <= squash_event;
    end
  end

  assign parity_error_increment = {1'b0, parity_error_fetch_registered} + {1'b0, parity_error_snoop_registered};
  assign parity_error_sum = parity_error_count + {30'd0, parity_error_increment};
  assign squash_sum = squash_count + {31'd0, squash_registered};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      parity_error_count <= 32'd0;
      squash_count <= 32'd0;
    end
    else begin
      parity_error_count <= clear_parity_pulse ? {30'd0, parity_error_increment} : parity_error_sum;
      squash_count <= clear_squash_pulse ? {31'd0, squash_registered} : squash_sum;
    end
  end

  // error injection arms
  // A write in the same cycle as a use wins, because it is the newer request.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      inject_tag_parity <= 1'b0;
      inject_mirror_parity <= 1'b0;
    end
    else if (inject_pulse) begin
      inject_tag_parity <= inject_value[0];
      inject_mirror_parity <= inject_value[1];
    end
    else begin
      inject_tag_parity <= inject_tag_parity && !inject_tag_used;
      inject_mirror_parity <= inject_mirror_parity && !inject_mirror_used;
    end
  end

  // read handshake
  assign read_taken = axi_arready && axi_arvalid;
  assign read_response_next = cfg_rst_pin_n && (read_taken || (axi_rvalid && !axi_rready));

  always_comb begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (axi_araddr)
      ADDRESS_CONTROL:       read_value = {30'd0, parity_enable, cache_enable};
      ADDRESS_COMMAND:       read_value = 32'd0;
      ADDRESS_PARITY_ERRORS: read_value = parity_error_count;
      ADDRESS_SQUASHES:      read_value = squash_count;
      ADDRESS_ERROR_INJECT:  read_value = {30'd0, inject_mirror_parity, inject_tag_parity};
      default:               read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    axi_arready <= cfg_rst_pin_n && !read_response_next;
    axi_rvalid <= read_response_next;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      axi_rdata <= 32'd0;
      axi_rresp <= RESPONSE_OKAY;
    end
    else if (read_taken) begin
      axi_rdata <= read_value;
      axi_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

endmodule
