// Behavioural model of the kit's fakeram_256x128, with the pins of its LEF.
// Read data is the row before the write and goes unknown in a cycle without
// an access. Unlike the kit's own model, a write replaces the row.
module fakeram_256x128 (
  output logic [127:0]  rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [127:0]  wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [127:0] rows [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= rows[addr_in];
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
