// Bad input for scripts/x_after_reset.py: snoop_ack has no reset.
module omolon_l1i #(
  parameter int FQ_DEPTH = 8
) (
  // clocks and resets
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // fetch request
  input  logic         fetch_req_valid,
  output logic         fetch_req_ready,
  input  logic [39:5]  fetch_req_addr,
  input  logic         fetch_flush,

  // fetch response
  output logic         fetch_rsp_valid,
  output logic [39:5]  fetch_rsp_addr,
  output logic [255:0] fetch_rsp_data,
  output logic [31:0]  fetch_rsp_predecode,
  output logic         fetch_rsp_retry,

  // miss request to the cluster L2
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [39:5]  miss_addr,
  output logic         miss_id,

  // refill beats from the cluster L2
  input  logic         refill_valid,
  input  logic         refill_id,
  input  logic [255:0] refill_data,

  // snoops from the cluster
  input  logic         snoop_valid,
  input  logic [39:6]  snoop_addr,
  output logic         snoop_credit,
  output logic         snoop_ack,

  // AXI4-Lite configuration slave on cfg_clk
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Every handshake output is reset except snoop_ack, which is the fault
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req_ready <= 1'b0;
      fetch_rsp_valid <= 1'b0;
      fetch_rsp_retry <= 1'b0;
      miss_valid <= 1'b0;
      miss_id <= 1'b0;
      snoop_credit <= 1'b0;
    end else begin
      fetch_req_ready <= 1'b1;
      fetch_rsp_valid <= fetch_req_valid;
      fetch_rsp_retry <= fetch_flush;
      miss_valid <= fetch_req_valid & miss_ready;
      miss_id <= refill_id;
      snoop_credit <= snoop_valid;
    end
    snoop_ack <= snoop_ack ^ snoop_valid;
    fetch_rsp_addr <= fetch_req_addr;
    miss_addr <= fetch_req_addr;
    fetch_rsp_data <= refill_data;
    fetch_rsp_predecode <= '0;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_awready <= 1'b1;
      axi_wready <= 1'b1;
      axi_bvalid <= axi_awvalid & axi_wvalid;
      axi_arready <= 1'b1;
      axi_rvalid <= axi_arvalid;
    end
    axi_rdata <= axi_wdata;
  end

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;
  assign scan_out = '0;

endmodule
