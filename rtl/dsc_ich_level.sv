// Least luma ql at which each history entry matches each pixel of a group
//
// Entry j matches a pixel at ql when |dY| <= (1 << ql) >> 1 and |dC| <= 1 << ql for both
// chroma components. None of this depends on ql itself, so we work out the least ql
// for every entry and pixel a stage ahead of the loop, and the loop compares that
// number with the group's ql.
//
// The least ql is formed as a thermometer: bit k is set when ql = k does not match.
// A chroma component fails at k when |d| > 2^k, luma when |d| > 2^(k-1) (and at k = 0
// when d is not 0). The three components' thermometers are ORed, which gives the
// largest of the three, and only that is encoded. With f the sign-folded difference
// (d, or ~d when d is negative), |d| > 2^k is "f has a one at k or above" for a
// negative d, and "a one above k, or a one at k with d's lower bits not all zero" for
// a positive d. The lower bits of d are zero exactly when those of the two operands
// are equal, so that test needs no carry.
module dsc_ich_level
  import dsc_pkg::*;
(
  input  logic [2:0][$bits(pixel_t)-1:0]                  orig,
  input  logic [HISTORY_ENTRIES-1:0][$bits(pixel_t)-1:0]  entries,
  input  logic [HISTORY_ENTRIES-1:0]                      offered,
  output logic [2:0][HISTORY_ENTRIES-1:0][3:0]            level
);

  localparam logic [3:0] NEVER = 4'hf;
  // Thermometer length: |d| > 2^k can hold up to k = C_BITS - 1
  localparam int STEPS = C_BITS;

  // Bit k set when |entry - sample| > 2^k
  function automatic logic [STEPS-1:0] exceeds(
    input logic [C_BITS-1:0] entry,
    input logic [C_BITS-1:0] sample
  );
    logic [C_BITS:0]   difference;
    logic              negative;
    logic [C_BITS-1:0] folded;
    logic [C_BITS:0]   above;
    logic [C_BITS-1:0] differs;
    logic [C_BITS:0]   below;
    logic [STEPS-1:0]  result;
    difference = {1'b0, entry} - {1'b0, sample};
    negative = difference[C_BITS];
    folded = difference[C_BITS-1:0] ^ {C_BITS{negative}};
    differs = entry ^ sample;
    // above[k]: a one in folded at k or higher; below[k]: a one in d below k
    above[C_BITS] = 1'b0;
    for (int b = C_BITS - 1; b >= 0; b--) begin
      above[b] = above[b+1] | folded[b];
    end
    below[0] = 1'b0;
    for (int b = 1; b <= C_BITS; b++) begin
      below[b] = below[b-1] | differs[b-1];
    end
    for (int k = 0; k < STEPS; k++) begin
      result[k] = above[k+1] | (folded[k] & (negative | below[k]));
    end
    return result;
  endfunction

  // Count of a thermometer of up to 11 ones
  function automatic logic [3:0] encode(input logic [STEPS-1:0] t);
    logic [3:0] value;
    value[3] = t[7];
    value[2] = t[3] & ~t[7];
    value[1] = (t[1] & ~t[3]) | (t[5] & ~t[7]) | t[9];
    value[0] = (t[0] & ~t[1]) | (t[2] & ~t[3]) | (t[4] & ~t[5]) | (t[6] & ~t[7]) | (t[8] & ~t[9]) | t[10];
    return value;
  endfunction

  for (genvar i = 0; i < 3; i++) begin : g_pixel
    for (genvar j = 0; j < HISTORY_ENTRIES; j++) begin : g_entry
      pixel_t           sample;
      pixel_t           entry;
      logic [STEPS-1:0] luma_exceeds;
      logic [STEPS-1:0] fails;

      assign sample = pixel_t'(orig[i]);
      assign entry = pixel_t'(entries[j]);
      assign luma_exceeds = exceeds(C_BITS'(entry.y), C_BITS'(sample.y));

      // Luma fails at 0 when d is not 0, and at k when |d| > 2^(k-1)
      assign fails = {luma_exceeds[STEPS-2:0], entry.y != sample.y}
                   | exceeds(entry.co, sample.co) | exceeds(entry.cg, sample.cg);
      assign level[i][j] = offered[j] ? encode(fails) : NEVER;
    end
  end

endmodule
