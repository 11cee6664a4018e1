// ==========================================================================
// pfu_prefix_adder.v  Kogge-Stone adder, sum modulo 2^WIDTH
// ==========================================================================

module pfu_prefix_adder #(
  parameter WIDTH = 50
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  output [WIDTH-1:0] sum
);

  function integer prefix_levels;
    input integer width;
    integer span;
    begin
      prefix_levels = 0;
      for (span = 1; span < width; span = span * 2)
        prefix_levels = prefix_levels + 1;
    end
  endfunction

  localparam LEVELS = prefix_levels(WIDTH);

  // Group generate and propagate, one WIDTH-bit slice per level
  wire [WIDTH*(LEVELS+1)-1:0] group_generate;
  wire [WIDTH*(LEVELS+1)-1:0] group_propagate;
  wire [WIDTH-1:0]            carry;

  assign group_generate[WIDTH-1:0]  = a & b;
  assign group_propagate[WIDTH-1:0] = a ^ b;

  // Prefix levels
  genvar level;
  genvar i;
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : prefix_level
      for (i = 0; i < WIDTH; i = i + 1) begin : node
        localparam SPAN = 1 << (level - 1);
        localparam HERE = WIDTH * level + i;
        localparam PREV = WIDTH * (level - 1) + i;

        if (i >= SPAN) begin : combine
          assign group_generate[HERE]  = group_generate[PREV] | (group_propagate[PREV] & group_generate[PREV-SPAN]);
          assign group_propagate[HERE] = group_propagate[PREV] & group_propagate[PREV-SPAN];
        end else begin : pass
          assign group_generate[HERE]  = group_generate[PREV];
          assign group_propagate[HERE] = group_propagate[PREV];
        end
      end
    end
  endgenerate

  // Sum
  assign carry = {group_generate[WIDTH*LEVELS +: WIDTH-1], 1'b0};
  assign sum   = group_propagate[WIDTH-1:0] ^ carry;

endmodule
