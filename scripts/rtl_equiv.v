// Clock gate model and clock harness for the proof from reset in rtl_equiv.py

// kit clock gate, enable latched while the clock is low
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// One step is half a clk period. cfg_clk rises with every second rising edge
// of clk, on the odd or the even edges as cfg_phase chooses in step 0. Both
// resets are held low for the first four cfg_clk cycles and are free after.
module rtl_equiv_harness (
  input  rst_n_free,
  input  cfg_rst_n_free,
  input  cfg_phase,
  output trigger
);

  reg [1:0] phase = 0;
  reg [4:0] steps = 0;
  reg       phase_held = 0;

  always @($global_clock) begin
    phase <= phase + 1;
    if (!steps[4]) steps <= steps + 1;
    if (steps == 0) phase_held <= cfg_phase;
  end

  wire clk = phase[0];
  wire cfg_clk = steps != 0 && (phase_held ? phase == 3 || phase == 0 : phase == 1 || phase == 2);
  wire rst_n = steps[4] && rst_n_free;
  wire cfg_rst_n = steps[4] && cfg_rst_n_free;

  miter u_miter (
    .in_clk       (clk),
    .in_cfg_clk   (cfg_clk),
    .in_rst_n     (rst_n),
    .in_cfg_rst_n (cfg_rst_n),
    .in_scan_en   (1'b0),
    .trigger      (trigger)
  );

  always @* begin
    assert (!trigger);
  end

endmodule
