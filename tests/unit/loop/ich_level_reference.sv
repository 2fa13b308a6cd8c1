// Reference for the history levels: the history-level module of release 1.0, which counts the bit
// length of each component's difference and takes the largest of the three. The RTL forms the same
// number from thermometers; tests/unit/loop/level_proof.sh proves the two equal for every input.
//
// Entry j matches a pixel at ql when |dY| <= (1 << ql) >> 1 and |dC| <= 1 << ql for both
// chroma components. None of this depends on ql itself, so we work out the least ql
// for every entry and pixel a stage ahead of the loop, and the loop compares that
// number with the group's ql. For chroma it is the bit length of d (of ~d when d is
// negative), less one when d is a positive power of two. Luma needs one more unless
// d is 0.
module ich_level_reference
  import dsc_pkg::*;
(
  input  logic [2:0][$bits(pixel_t)-1:0]                  orig,
  input  logic [HISTORY_ENTRIES-1:0][$bits(pixel_t)-1:0]  entries,
  input  logic [HISTORY_ENTRIES-1:0]                      offered,
  output logic [2:0][HISTORY_ENTRIES-1:0][3:0]            level
);

  localparam logic [3:0] NEVER = 4'hf;

  // Least ql of one component, chroma counted in luma ql
  function automatic logic [3:0] component_level(
    input logic [C_BITS-1:0] entry,
    input logic [C_BITS-1:0] sample,
    input logic              luma
  );
    logic signed [C_BITS+1:0] difference;
    logic                     negative;
    logic [C_BITS-1:0]        folded;
    logic [C_BITS:0]          above;
    logic                     more;
    logic [3:0]               length;
    difference = $signed({2'b00, entry}) - $signed({2'b00, sample});
    negative = difference[C_BITS+1];
    folded = difference[C_BITS-1:0] ^ {C_BITS{negative}};

    // Bit length, and whether a second one follows the leading one
    above = '0;
    more = 1'b0;
    length = '0;
    for (int b = C_BITS - 1; b >= 0; b--) begin
      above[b] = above[b+1] | folded[b];
      more = more | (folded[b] & above[b+1]);
      length = length + 4'(above[b]);
    end
    if (!negative && !more && above[0]) begin
      length = length - 4'd1;
    end
    if (luma && (negative || above[0])) begin
      length = length + 4'd1;
    end
    return length;
  endfunction

  function automatic logic [3:0] largest(input logic [3:0] u, input logic [3:0] v, input logic [3:0] w);
    logic [3:0] result;
    result = (u > v) ? u : v;
    return (w > result) ? w : result;
  endfunction

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      pixel_t sample;
      sample = pixel_t'(orig[i]);
      for (int j = 0; j < HISTORY_ENTRIES; j++) begin
        pixel_t entry;
        entry = pixel_t'(entries[j]);
        if (offered[j]) begin
          level[i][j] = largest(component_level(C_BITS'(entry.y), C_BITS'(sample.y), 1'b1),
                                component_level(entry.co, sample.co, 1'b0),
                                component_level(entry.cg, sample.cg, 1'b0));
        end else begin
          level[i][j] = NEVER;
        end
      end
    end
  end

endmodule
