// Midpoint prediction of one component of a group: residuals and reconstruction
//
// The residual leaves unshifted, x = e + o + (e < 0), so that q = x >>> ql. The
// clamp of q to bits - ql bits is a clamp of x below 2 ** (bits - 1), whatever ql
// is, and the reconstruction is the midpoint plus x with its low ql bits masked.
module dsc_mpp #(
  parameter int BITS = 11
) (
  input  logic [BITS-1:0]            mask,
  input  logic [BITS-1:0]            rounding,
  input  logic [2:0][BITS-1:0]       orig,
  output logic [2:0][BITS:0]         residual,
  output logic [2:0][BITS-1:0]       rec
);

  localparam logic signed [BITS+1:0] LIMIT = (BITS+2)'((1 << (BITS - 1)) - 1);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic signed [BITS+1:0] error;
      logic signed [BITS+1:0] level;
      logic signed [BITS+1:0] clamped;
      logic [BITS+1:0]        step;

      // Residual against the midpoint, which is the top bit of the sample
      error = $signed({{3{~orig[i][BITS-1]}}, orig[i][BITS-2:0]});
      level = error + $signed({2'b00, rounding}) + $signed((BITS+2)'(error[BITS+1] && mask[0]));
      clamped = (level > LIMIT) ? LIMIT : level;
      residual[i] = clamped[BITS:0];
      step = clamped & ~{2'b00, mask};
      rec[i] = {~step[BITS-1], step[BITS-2:0]};
    end
  end

endmodule
