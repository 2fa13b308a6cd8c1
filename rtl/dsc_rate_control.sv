// Buffer-fullness rate control across the two loop stages
//
// In the first stage we know QP, the fullness and the predicted sizes but not
// the group's bits. For MPP and ICH the bit count is already fixed there, so
// both outcomes are worked out in full. For P the bits are 4 + 4 * S - sum(pred),
// with S the sum of the coded sizes, so every decision turns into a compare of
// S against a bound. Over the 28 values S can take in P mode the fullness moves
// by less than two threshold steps of 1,024, so only three fullness bands can
// result, and their threshold compares are made ahead. The second stage compares
// S, which only chooses among QPs and fullness values formed beside it.
module dsc_rate_control
  import dsc_pkg::*;
(
  input  logic                                        clk,

  // Active parameter set
  input  logic [9:0]                                  bpp,
  input  logic [13:0]                                 rc_model_size,
  input  logic [7:0]                                  rc_tgt_offset_hi,
  input  logic [7:0]                                  rc_tgt_offset_lo,
  input  logic [RC_THRESHOLDS-1:0][7:0]               rc_buf_thresh,
  input  logic [RC_RANGES-1:0][QP_BITS-1:0]           rc_min_qp,
  input  logic [RC_RANGES-1:0][QP_BITS-1:0]           rc_max_qp,

  // First stage
  input  logic [QP_BITS-1:0]      qp,
  input  logic [17:0]             fullness,
  input  logic [5:0]              pred_sum,
  input  logic [6:0]              mpp_bits,

  // Second stage
  input  logic [5:0]              coded_sum,
  input  logic [1:0]              mode,
  output logic [3:0]              ich_bound,
  output logic                    ich_beats_mpp,
  output logic [QP_CANDIDATES-1:0][QP_BITS-1:0] qp_candidate,
  output logic [QP_CANDIDATES-1:0] qp_choice,
  output logic [QP_BITS-1:0]      qp_next,
  output logic [17:0]             fullness_next
);

  localparam int BANDS = 3;
  localparam int ICH_GROUP_BITS = 17;

  // Parameter-derived terms, one cycle behind the active set. A set is copied
  // only while the engine is empty, and a group spends a cycle in the
  // neighbour stage before it reaches the loop, so the lag is never seen.
  logic [11:0]              target_q;
  logic signed [19:0]       p_offset_q;
  logic signed [19:0]       ich_offset_q;
  logic [17:0]              fullness_max_q;
  logic [11:0]              fullness_high_less_q;
  logic [7:0]               band_max_q;
  logic [RC_THRESHOLDS-1:0] thresh_zero_q;
  logic [RC_THRESHOLDS-1:0] thresh_max_q;
  logic signed [10:0]       up_limit_q;
  logic signed [10:0]       down_limit_q;

  logic [11:0]              target;

  assign target = 12'(bpp) * 12'd3;

  // The target is folded into the fullness offsets of P and ICH, so that L1 adds two terms, not three.
  // The maximum fullness less a low part of under 64 is the maximum's high part, or one less when the
  // low part exceeds the maximum's own. A threshold compare of a clamped fullness gives the compare of
  // 0 or of the maximum's band when the clamp acts, and those are kept here.
  always_ff @(posedge clk) begin
    target_q <= target;
    p_offset_q <= 20'sd64 - $signed(20'(target));
    ich_offset_q <= 20'sd272 - $signed(20'(target));
    fullness_max_q <= {rc_model_size, 4'd0};
    fullness_high_less_q <= rc_model_size[13:2] - 12'd1;
    band_max_q <= 8'(rc_model_size >> 6);
    for (int t = 0; t < RC_THRESHOLDS; t++) begin
      thresh_zero_q[t] <= rc_buf_thresh[t] == 8'd0;
      thresh_max_q[t] <= rc_buf_thresh[t] <= 8'(rc_model_size >> 6);
    end
    up_limit_q <= $signed(11'(target >> 4)) + $signed(11'(rc_tgt_offset_hi));
    down_limit_q <= $signed(11'((target + 12'd15) >> 4)) - $signed(11'(rc_tgt_offset_lo));
  end

  function automatic logic [3:0] count_ones(input logic [RC_THRESHOLDS-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int t = 0; t < RC_THRESHOLDS; t++) begin
      total = total + 4'(bits[t]);
    end
    return total;
  endfunction

  // Threshold compares of limit_fullness(value, maximum) in bits 17 to 10, made on the value beside the
  // clamps
  function automatic logic [RC_THRESHOLDS-1:0] fullness_below(
    input logic signed [19:0]                value,
    input logic [17:0]                       high,
    input logic [RC_THRESHOLDS-1:0][7:0]     thresh,
    input logic [RC_THRESHOLDS-1:0]          thresh_zero,
    input logic [RC_THRESHOLDS-1:0]          thresh_max
  );
    logic [RC_THRESHOLDS-1:0] below;
    for (int t = 0; t < RC_THRESHOLDS; t++) begin
      below[t] = thresh[t] <= value[17:10];
    end
    if (value < 0) begin
      return thresh_zero;
    end else if (value > $signed({2'b00, high})) begin
      return thresh_max;
    end
    return below;
  endfunction

  function automatic logic [17:0] limit_fullness(
    input logic signed [19:0] value,
    input logic [17:0]        high
  );
    if (value < 0) begin
      return '0;
    end else if (value > $signed({2'b00, high})) begin
      return high;
    end
    return value[17:0];
  endfunction

  // First stage
  logic signed [19:0]                  p_base;
  logic [BANDS-1:0][RC_THRESHOLDS-1:0] p_below;
  logic signed [13:0]                  p_step;
  logic signed [19:0]                  p_negative_sum;
  logic signed [14:0]                  p_negative_bound;
  logic [11:0]                         p_positive_high;
  logic [4:0]                          p_region_bound;
  logic signed [9:0]                   p_up_bound;
  logic signed [9:0]                   p_down_bound;
  logic [3:0]                          p_ich_bound;
  logic [17:0]                         mpp_fullness;
  logic [17:0]                         ich_fullness;
  logic [RC_THRESHOLDS-1:0]            mpp_below;
  logic [RC_THRESHOLDS-1:0]            ich_below;
  logic [1:0]                          mpp_step;
  logic [1:0]                          ich_step;

  // Fullness after a P group, less 64 * S
  logic signed [19:0]                  f_base;
  logic                                borrow;
  logic [BANDS:0][RC_THRESHOLDS-1:0]   level_below;

  assign f_base = $signed({2'b00, fullness}) + p_offset_q;
  assign p_base = f_base - $signed(20'({pred_sum, 4'd0}));

  // Threshold compares ahead of the predicted sizes. 16 * pred_sum is below 1,024, so it takes the band
  // of f_base down by one at most, and p_base's band j is f_base's band j - 1 or j.
  assign borrow = f_base[9:4] < pred_sum;

  always_comb begin
    for (int m = 0; m <= BANDS; m++) begin
      logic signed [10:0] level;
      level = $signed({f_base[19], f_base[19:10]}) + 11'(m) - 11'sd1;
      for (int t = 0; t < RC_THRESHOLDS; t++) begin
        level_below[m][t] = rc_buf_thresh[t] <= level[7:0];
      end
      if (level < 0) begin
        level_below[m] = thresh_zero_q;
      end else if (level > $signed({3'b000, band_max_q})) begin
        level_below[m] = thresh_max_q;
      end
    end
    for (int j = 0; j < BANDS; j++) begin
      p_below[j] = borrow ? level_below[j] : level_below[j + 1];
    end
  end

  // Bounds on S: fullness clamps, next band, QP step and ICH
  assign p_step = p_base[19:6];
  // -floor(p_base / 64) is floor((63 - p_base) / 64), and 63 - p_base is target - 1 - fullness + 16 * pred_sum,
  // a sum of three terms beside p_base rather than a negation after it
  assign p_negative_sum = $signed(20'(target_q)) + $signed(~{2'b00, fullness}) + $signed(20'({pred_sum, 4'd0}));
  assign p_negative_bound = 15'($signed(p_negative_sum[19:6]));
  // Below a model size of 4 the difference wraps and the P fullness is not clamped at its maximum. The
  // fullness then differs from the model's, but a model size below 64 clamps every band to 0, so
  // neither QP nor the stream depends on it.
  assign p_positive_high = (p_base[5:0] > fullness_max_q[5:0]) ? fullness_high_less_q : fullness_max_q[17:6];
  assign p_region_bound = 5'd16 - 5'(p_base[9:6]);
  assign p_up_bound = 10'((up_limit_q + $signed(11'(pred_sum)) - 11'sd4) >>> 2) + 10'sd1;
  assign p_down_bound = 10'((down_limit_q + $signed(11'(pred_sum)) - 11'sd1) >>> 2);
  assign p_ich_bound = 4'((6'd13 + pred_sum) >> 2) + 4'd1;

  // MPP and ICH outcomes
  logic signed [19:0]                  mpp_value;
  logic signed [19:0]                  ich_value;

  assign mpp_value = $signed({2'b00, fullness}) - $signed(20'(target_q)) + $signed(20'({mpp_bits, 4'd0}));
  assign ich_value = $signed({2'b00, fullness}) + ich_offset_q;
  assign mpp_fullness = limit_fullness(mpp_value, fullness_max_q);
  assign ich_fullness = limit_fullness(ich_value, fullness_max_q);
  assign mpp_below = fullness_below(mpp_value, fullness_max_q, rc_buf_thresh, thresh_zero_q, thresh_max_q);
  assign ich_below = fullness_below(ich_value, fullness_max_q, rc_buf_thresh, thresh_zero_q, thresh_max_q);

  always_comb begin
    if ($signed(11'(mpp_bits)) > up_limit_q) begin
      mpp_step = 2'd2;
    end else if ($signed(11'(mpp_bits)) < down_limit_q) begin
      mpp_step = 2'd0;
    end else begin
      mpp_step = 2'd1;
    end
    if (11'sd17 > up_limit_q) begin
      ich_step = 2'd2;
    end else if (11'sd17 < down_limit_q) begin
      ich_step = 2'd0;
    end else begin
      ich_step = 2'd1;
    end
  end

  // Stage register
  logic [QP_BITS-1:0]                  qp_q;
  logic [BANDS-1:0][RC_THRESHOLDS-1:0] p_below_q;
  logic signed [13:0]                  p_step_q;
  logic [5:0]                          p_low_q;
  logic signed [14:0]                  p_negative_bound_q;
  logic [11:0]                         p_positive_high_q;
  logic [4:0]                          p_region_bound_q;
  logic signed [9:0]                   p_up_bound_q;
  logic signed [9:0]                   p_down_bound_q;
  logic [3:0]                          p_ich_bound_q;
  logic [17:0]                         mpp_fullness_q;
  logic [17:0]                         ich_fullness_q;
  logic [RC_THRESHOLDS-1:0]            mpp_below_q;
  logic [RC_THRESHOLDS-1:0]            ich_below_q;
  logic [1:0]                          mpp_step_q;
  logic [1:0]                          ich_step_q;
  logic                                ich_beats_mpp_q;

  always_ff @(posedge clk) begin
    qp_q <= qp;
    p_below_q <= p_below;
    p_step_q <= p_step;
    p_low_q <= p_base[5:0];
    p_negative_bound_q <= p_negative_bound;
    p_positive_high_q <= p_positive_high;
    p_region_bound_q <= p_region_bound;
    p_up_bound_q <= p_up_bound;
    p_down_bound_q <= p_down_bound;
    p_ich_bound_q <= p_ich_bound;
    mpp_fullness_q <= mpp_fullness;
    ich_fullness_q <= ich_fullness;
    mpp_below_q <= mpp_below;
    ich_below_q <= ich_below;
    mpp_step_q <= mpp_step;
    ich_step_q <= ich_step;
    ich_beats_mpp_q <= mpp_bits > 7'(ICH_GROUP_BITS);
  end

  assign ich_bound = p_ich_bound_q;
  assign ich_beats_mpp = ich_beats_mpp_q;

  // Second stage: QP candidates, ahead of S
  logic [BANDS-1:0][2:0][QP_BITS-1:0] p_qp;
  logic [QP_BITS-1:0]                 mpp_qp;
  logic [QP_BITS-1:0]                 ich_qp;

  // Each candidate is qp + step - 1 held to the limits of its range: a value below the low limit takes
  // the low limit, or the high one where the two cross, and any other value above the high limit takes
  // the high limit. The compares with every range's limits are made from qp and the parameters beside
  // the range counts, so that a count only selects.
  logic [RC_RANGES-1:0][2:0]          below_low;
  logic [RC_RANGES-1:0][2:0]          above_high;
  logic [RC_RANGES-1:0][QP_BITS-1:0]  low_result;
  logic [2:0][QP_BITS-1:0]            stepped;

  always_comb begin
    for (int step = 0; step < 3; step++) begin
      logic signed [QP_BITS+1:0] value;
      value = $signed({2'b00, qp_q}) + 7'(step) - 7'sd1;
      stepped[step] = value[QP_BITS-1:0];
      for (int r = 0; r < RC_RANGES; r++) begin
        below_low[r][step] = value < $signed({2'b00, rc_min_qp[r]});
        above_high[r][step] = value > $signed({2'b00, rc_max_qp[r]});
      end
    end
    for (int r = 0; r < RC_RANGES; r++) begin
      low_result[r] = (rc_min_qp[r] > rc_max_qp[r]) ? rc_max_qp[r] : rc_min_qp[r];
    end
  end

  function automatic logic [QP_BITS-1:0] pick_qp(
    input logic [3:0]                         range,
    input logic [1:0]                         step,
    input logic [RC_RANGES-1:0][2:0]          below,
    input logic [RC_RANGES-1:0][2:0]          above,
    input logic [RC_RANGES-1:0][QP_BITS-1:0]  low,
    input logic [RC_RANGES-1:0][QP_BITS-1:0]  high,
    input logic [2:0][QP_BITS-1:0]            value
  );
    if (below[range][step]) begin
      return low[range];
    end else if (above[range][step]) begin
      return high[range];
    end
    return value[step];
  endfunction

  always_comb begin
    logic [3:0] range;
    for (int j = 0; j < BANDS; j++) begin
      range = count_ones(p_below_q[j]);
      for (int step = 0; step < 3; step++) begin
        p_qp[j][step] = pick_qp(range, 2'(step), below_low, above_high, low_result, rc_max_qp, stepped);
      end
    end
    range = count_ones(mpp_below_q);
    mpp_qp = pick_qp(range, mpp_step_q, below_low, above_high, low_result, rc_max_qp, stepped);
    range = count_ones(ich_below_q);
    ich_qp = pick_qp(range, ich_step_q, below_low, above_high, low_result, rc_max_qp, stepped);
  end

  // Second stage: compares of S
  localparam int QP_MPP = 3 * BANDS;
  localparam int QP_ICH = 3 * BANDS + 1;

  logic signed [14:0] sum_wide;
  logic [BANDS-1:0]   region;
  logic [2:0]         p_step_choice;
  logic [17:0]        fullness_p;
  logic [11:0]        fullness_p_step;

  assign sum_wide = $signed({9'd0, coded_sum});

  // One-hot band and QP step of a P group
  always_comb begin
    logic above_region;
    logic above_next_region;
    logic step_up;
    logic step_down;
    above_next_region = coded_sum >= 6'(p_region_bound_q) + 6'd16;
    above_region = coded_sum >= 6'(p_region_bound_q);
    region = {above_next_region, above_region && !above_next_region, !above_region && !above_next_region};
    step_up = $signed({4'd0, coded_sum}) >= p_up_bound_q;
    step_down = $signed({4'd0, coded_sum}) < p_down_bound_q;
    p_step_choice = {step_up, !step_up && !step_down, !step_up && step_down};
  end

  // Every candidate QP is ready ahead of S, and the loop core decodes each one, so S only drives the
  // choice among them
  always_comb begin
    logic p_mode;
    p_mode = mode != MODE_ICH && mode != MODE_MPP;
    for (int j = 0; j < BANDS; j++) begin
      for (int step = 0; step < 3; step++) begin
        qp_candidate[3 * j + step] = p_qp[j][step];
        qp_choice[3 * j + step] = p_mode && region[j] && p_step_choice[step];
      end
    end
    qp_candidate[QP_MPP] = mpp_qp;
    qp_candidate[QP_ICH] = ich_qp;
    qp_choice[QP_MPP] = mode == MODE_MPP;
    qp_choice[QP_ICH] = mode == MODE_ICH;
    qp_next = '0;
    for (int k = 0; k < QP_CANDIDATES; k++) begin
      qp_next = qp_next | (qp_candidate[k] & {QP_BITS{qp_choice[k]}});
    end
  end

  logic signed [14:0] p_positive_bound;

  assign p_positive_bound = $signed(15'(p_positive_high_q)) - $signed({p_step_q[13], p_step_q});
  assign fullness_p_step = p_step_q[11:0] + 12'(coded_sum);

  always_comb begin
    if (sum_wide < p_negative_bound_q) begin
      fullness_p = '0;
    end else if (sum_wide > p_positive_bound) begin
      fullness_p = fullness_max_q;
    end else begin
      fullness_p = {fullness_p_step[11:0], p_low_q};
    end
  end

  always_comb begin
    if (mode == MODE_ICH) begin
      fullness_next = ich_fullness_q;
    end else if (mode == MODE_MPP) begin
      fullness_next = mpp_fullness_q;
    end else begin
      fullness_next = fullness_p;
    end
  end

endmodule
