// ==========================================================================
// ICGx1_ASAP7_75t_R.v  Simulation model of the ASAP7 clock gate
// ==========================================================================

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // The latch is written as a feedback assign rather than an always block,
  // so that Icarus evaluates it at time zero as well.
  /* verilator lint_off UNOPTFLAT */
  wire enable_latch;
  /* verilator lint_on UNOPTFLAT */

  assign enable_latch = CLK ? enable_latch : (ENA | SE);
  assign GCLK         = CLK & enable_latch;

endmodule
