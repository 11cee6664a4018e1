// ==========================================================================
// stubs.v  Lane and clock gate models of the front_empty proof
// ==========================================================================

// Lane outputs are free
module pfu_lane #(
  parameter HALF = 0
) (
  input          clk,
  input          core_rst,
  input          scan_en,

  input          head_valid,
  input  [49:0]  head_tile,
  input  [2:0]   head_multiplicity,
  input  [7:0]   head_set,
  output         head_pop,

  input  [1:0]   visit_request,
  input  [15:0]  visit_set,
  input  [5:0]   visit_claim,
  output         visit_issue,

  input          sweep_write,
  input  [7:0]   sweep_set,

  output         busy,
  output [2:0]   claim_release,
  output         count_saturated,

  output [3:0]   handoff_valid,
  output [7:0]   handoff_set,
  output [247:0] handoff_entry
);
  assign head_pop = $anyseq;
  assign visit_issue = $anyseq;
  assign busy = $anyseq;
  assign claim_release = $anyseq;
  assign count_saturated = $anyseq;
  assign handoff_valid = $anyseq;
  assign handoff_set = $anyseq;
  assign handoff_entry = $anyseq;
endmodule

// The gated data registers load every cycle here. Ready does not read them.
module pfu_clock_gate (input clk, input enable, input test_enable, output gated_clk);
  assign gated_clk = clk;
endmodule
