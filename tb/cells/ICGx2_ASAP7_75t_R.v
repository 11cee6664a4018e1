// ==========================================================================
// ICGx2_ASAP7_75t_R.v  Simulation model of the larger ASAP7 clock gate
// ==========================================================================

// The tree stage sizes every clock gate up to this cell, which has the
// same function as ICGx1.
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
