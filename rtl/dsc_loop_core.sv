// Loop core: prediction, quantization, reconstruction, ICH, mode decision and rate control
//
// A group spends one cycle in the neighbour stage (N), which forms the median
// terms from the line above and the least ql at which each older history entry
// matches each pixel, then two cycles in the loop (L1 and L2). L1 quantizes and
// reconstructs the three pixels of every component side by side, runs MPP, the
// ICH compares and the rate-control bounds. L2 sizes the residuals, picks the ICH
// entries and the mode, and takes the next QP and its quantizer terms from those
// of every QP that the group can lead to, decoded beside the size compares. The
// engine is C-slow: each slice's loop state, its 32-entry
// history included, circulates in a ring of SLICES registers, and an empty slot
// passes the state on unchanged. A group's history push is made as its slice's
// state passes L1 the next time, so the previous group's pixels are compared in
// full in L1 and only the older entries by level.
module dsc_loop_core
  import dsc_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  logic      flush,
  // The slice size and line-buffer depth are used by the front only
  // verilator lint_off UNUSEDSIGNAL
  input  params_t   params,
  // verilator lint_on UNUSEDSIGNAL

  input  logic      group_valid,
  input  group_t    group,

  output logic      recon_valid,
  output recon_t    recon,
  output logic      sym_valid,
  output symbols_t  sym,
  output logic      idle
);

  localparam int PIXEL_BITS = $bits(pixel_t);
  localparam int WIDE = C_BITS + 2;
  localparam logic [3:0] SIZE_MAX = 4'd11;

  // Quantizer terms of one QP, index 0 luma and 1 chroma
  typedef struct packed {
    logic [3:0]                         ql;
    logic [1:0][3:0]                    component_ql;
    logic [1:0][C_BITS-1:0]             mask;
    logic [1:0][C_BITS-1:0]             rounding;
    logic [1:0][C_BITS-1:0]             rounding_up;
    logic [1:0][1:0][C_BITS+1:0]        rounding_down;
    logic [1:0][3:0]                    width;
    logic [1:0][C_BITS+1:0]             tolerance;
    logic [6:0]                         mpp_bits;
  } quant_t;

  typedef struct packed {
    logic                               bound;
    logic [SLICE_BITS-1:0]              tag;
    logic [1:0]                         recent;
    logic                               push_pending;
    logic [5:0]                         count;
    logic [HISTORY_ENTRIES-1:0][PIXEL_BITS-1:0] history;
    logic [QP_BITS-1:0]                 qp;
    quant_t                             quant;
    logic [17:0]                        fullness;
    logic [2:0][4:0]                    pred_base;
    logic [PIXEL_BITS-1:0]              left;
    logic [8:0][PIXEL_BITS-1:0]         left_pixels;
  } loop_state_t;

  function automatic logic [C_BITS-1:0] component(input logic [PIXEL_BITS-1:0] pixel, input int c);
    pixel_t value;
    value = pixel_t'(pixel);
    if (c == 0) begin
      return C_BITS'(value.y);
    end else if (c == 1) begin
      return value.co;
    end
    return value.cg;
  endfunction

  function automatic logic [PIXEL_BITS-1:0] make_pixel(input logic [2:0][C_BITS-1:0] value);
    pixel_t result;
    result.y = value[0][Y_BITS-1:0];
    result.co = value[1];
    result.cg = value[2];
    return result;
  endfunction

  function automatic quant_t decode(input logic [QP_BITS-1:0] qp);
    quant_t result;
    result.ql = 4'(qp >> 1);
    for (int k = 0; k < 2; k++) begin
      logic [3:0]        ql;
      logic [C_BITS+1:0] unit;
      ql = result.ql + 4'(k);
      unit = (C_BITS+2)'(1) << ql;
      result.component_ql[k] = ql;
      result.mask[k] = C_BITS'(unit - (C_BITS+2)'(1));
      result.rounding[k] = result.mask[k] >> 1;
      result.rounding_up[k] = C_BITS'(unit >> 1);
      result.rounding_down[k][0] = (C_BITS+2)'(result.rounding[k]) - unit;
      result.rounding_down[k][1] = (C_BITS+2)'(result.rounding_up[k]) - unit;
      result.width[k] = 4'(((k == 0) ? Y_BITS : C_BITS) - 32'(ql));
    end
    // Match tolerances of the history search, counted in luma ql
    result.tolerance[0] = ((C_BITS+2)'(1) << result.ql) >> 1;
    result.tolerance[1] = (C_BITS+2)'(1) << result.ql;
    result.mpp_bits = 7'd92 - 7'(result.ql) * 7'd9;
    return result;
  endfunction

  // Reset
  logic rst_q;
  logic clear;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign clear = rst_q || flush;

  // ---------------------------------------------------------------------------
  // N: median terms from the line above
  // ---------------------------------------------------------------------------

  logic [2:0][2:0][C_BITS-1:0] above;
  logic [2:0][2:0][C_BITS-1:0] above_left;
  logic [2:0][2:0][C_BITS:0]   gradient;
  logic [2:0][C_BITS-1:0]      left_start;
  logic [2:0][2:0][C_BITS-1:0] orig;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [C_BITS-1:0] b;
      logic [C_BITS-1:0] d;
      logic [C_BITS-1:0] e;
      logic [C_BITS-1:0] corner;
      logic [C_BITS-1:0] middle;
      b = component(group.above_b, c);
      d = component(group.above_d, c);
      e = component(group.above_e, c);
      corner = group.col0 ? b : component(group.above_c, c);
      middle = (c == 0) ? C_BITS'(1 << (Y_BITS - 1)) : C_BITS'(1 << (C_BITS - 1));

      // On line 0 every above term is the same, so the median is the left sample
      if (group.line0) begin
        above[c] = '0;
        above_left[c] = '0;
        left_start[c] = middle;
      end else begin
        above[c][0] = b;
        above[c][1] = d;
        above[c][2] = e;
        for (int i = 0; i < 3; i++) begin
          above_left[c][i] = corner;
        end
        left_start[c] = b;
      end
      for (int i = 0; i < 3; i++) begin
        gradient[c][i] = {1'b0, above[c][i]} - {1'b0, above_left[c][i]};
        orig[c][i] = component(group.orig[i], c);
      end
    end
  end

  // BP source of each pixel, one-hot over the nine left pixels
  logic [2:0][8:0] bp_select;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 9; k++) begin
        bp_select[i][k] = 32'(group.bp_vector) == k + 1 + i;
      end
    end
  end

  logic                         n_valid;
  logic [SLICE_BITS-1:0]        n_slice;
  logic                         n_first;
  logic                         n_last;
  logic                         n_use_bp;
  logic [2:0][8:0]              n_bp_select;
  logic [2:0][2:0][C_BITS-1:0]  n_orig;
  logic [2:0][2:0][C_BITS-1:0]  n_above;
  logic [2:0][2:0][C_BITS-1:0]  n_above_left;
  logic [2:0][2:0][C_BITS:0]    n_gradient;

  always_ff @(posedge clk) begin
    if (clear) begin
      n_valid <= 1'b0;
    end else begin
      n_valid <= group_valid;
    end
    n_slice <= group.slice;
    n_first <= group.first;
    n_last <= group.last;
    n_use_bp <= group.use_bp && !group.line0 && !group.col0;
    n_bp_select <= bp_select;
    n_orig <= orig;
    n_above <= above;
    n_above_left <= above_left;
    n_gradient <= gradient;
  end

  // History levels against the slice's state one ring position ahead of L1
  loop_state_t                                ring_state;
  loop_state_t                                p_state;
  logic                                       p_valid;
  loop_state_t                                state_q;
  loop_state_t                                ahead_state;
  logic [5:0]                                 offered_limit;
  logic [HISTORY_ENTRIES-1:0]                 offered;
  logic [2:0][PIXEL_BITS-1:0]                 group_pixel;
  logic [2:0][HISTORY_ENTRIES-1:0][3:0]       level;
  logic [2:0][HISTORY_ENTRIES-1:0][3:0]       n_level;

  always_comb begin
    for (int j = 0; j < HISTORY_ENTRIES; j++) begin
      offered[j] = !group.first && (6'(j) < ahead_state.count) && (6'(j) < offered_limit);
    end
    for (int i = 0; i < 3; i++) begin
      group_pixel[i] = make_pixel({orig[2][i], orig[1][i], orig[0][i]});
    end
  end

  dsc_ich_level u_ich_level (
    .orig(group_pixel),
    .entries(ahead_state.history),
    .offered(offered),
    .level(level)
  );

  always_ff @(posedge clk) begin
    n_level <= level;
  end

  // ---------------------------------------------------------------------------
  // L1: P-mode chain, MPP, ICH search, rate-control bounds
  // ---------------------------------------------------------------------------

  loop_state_t state;

  // Start of a slice
  always_comb begin
    state = ring_state;
    if (n_valid && n_first) begin
      state.recent = '0;
    end
  end

  logic [3:0]                   ql;
  logic [2:0][3:0]              pred;
  logic [5:0]                   pred_sum;
  logic [2:0][3:0]              coded_limit;
  logic [2:0]                   pred_over_limit;

  assign ql = state.quant.ql;

  always_comb begin
    pred_sum = '0;
    for (int c = 0; c < 3; c++) begin
      logic signed [5:0] difference;
      logic [5:0]        spread;
      difference = $signed({1'b0, state.pred_base[c]}) - $signed({2'b00, ql});
      if (n_first) begin
        pred[c] = '0;
      end else if (difference < 0) begin
        pred[c] = '0;
      end else if (difference > $signed({2'b00, SIZE_MAX})) begin
        pred[c] = SIZE_MAX;
      end else begin
        pred[c] = difference[3:0];
      end
      pred_sum = pred_sum + 6'(pred[c]);

      // P costs more than MPP when the coded size exceeds (3 * m + pred - 1) / 4
      spread = 6'(state.quant.width[(c == 0) ? 0 : 1]);
      coded_limit[c] = 4'((6'd3 * spread + 6'(pred[c]) - 6'd1) >> 2);
      pred_over_limit[c] = pred[c] > coded_limit[c];
    end
  end

  // Left sample and block-prediction candidates
  logic [2:0][C_BITS-1:0]       left;
  logic [2:0][2:0][C_BITS-1:0]  bp_prediction;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      left[c] = component(state.left, c);
      for (int i = 0; i < 3; i++) begin
        bp_prediction[c][i] = '0;
        for (int k = 0; k < 9; k++) begin
          bp_prediction[c][i] = bp_prediction[c][i] | (component(state.left_pixels[k], c) & {C_BITS{n_bp_select[i][k]}});
        end
      end
    end
  end

  logic [2:0][2:0][WIDE-1:0]    residual;
  logic [2:0][2:0][C_BITS-1:0]  rec;
  logic [2:0][2:0][C_BITS:0]    mpp_residual;
  logic [2:0][2:0][C_BITS-1:0]  mpp_rec;

  for (genvar c = 0; c < 3; c++) begin : g_component
    localparam int BITS = (c == 0) ? Y_BITS : C_BITS;
    localparam int K = (c == 0) ? 0 : 1;

    logic [2:0][BITS-1:0]       component_orig;
    logic [2:0][BITS-1:0]       component_above;
    logic [2:0][BITS-1:0]       component_above_left;
    logic [2:0][BITS:0]         component_gradient;
    logic [2:0][BITS-1:0]       component_bp;
    logic [2:0][BITS+1:0]       component_residual;
    logic [2:0][BITS-1:0]       component_rec;
    logic [2:0][BITS:0]         component_mpp_residual;
    logic [2:0][BITS-1:0]       component_mpp_rec;

    for (genvar i = 0; i < 3; i++) begin : g_pixel
      assign component_orig[i] = n_orig[c][i][BITS-1:0];
      assign component_above[i] = n_above[c][i][BITS-1:0];
      assign component_above_left[i] = n_above_left[c][i][BITS-1:0];
      assign component_gradient[i] = {n_gradient[c][i][C_BITS], n_gradient[c][i][BITS-1:0]};
      assign component_bp[i] = bp_prediction[c][i][BITS-1:0];
      assign residual[c][i] = WIDE'($signed(component_residual[i]));
      assign rec[c][i] = C_BITS'(component_rec[i]);
      assign mpp_residual[c][i] = (C_BITS+1)'($signed(component_mpp_residual[i]));
      assign mpp_rec[c][i] = C_BITS'(component_mpp_rec[i]);
    end

    dsc_predict #(.BITS(BITS)) u_predict (
      .mask(state.quant.mask[K][BITS-1:0]),
      .rounding(state.quant.rounding[K][BITS-1:0]),
      .rounding_up(state.quant.rounding_up[K][BITS-1:0]),
      .rounding_down({state.quant.rounding_down[K][1][BITS+1:0], state.quant.rounding_down[K][0][BITS+1:0]}),
      .orig(component_orig),
      .above(component_above),
      .above_left(component_above_left),
      .gradient(component_gradient),
      .left(left[c][BITS-1:0]),
      .use_bp(n_use_bp),
      .bp_prediction(component_bp),
      .residual(component_residual),
      .rec(component_rec)
    );

    dsc_mpp #(.BITS(BITS)) u_mpp (
      .mask(state.quant.mask[K][BITS-1:0]),
      .rounding(state.quant.rounding[K][BITS-1:0]),
      .orig(component_orig),
      .residual(component_mpp_residual),
      .rec(component_mpp_rec)
    );
  end

  // Previous group's push
  logic [HISTORY_ENTRIES-1:0][PIXEL_BITS-1:0] history_next;
  logic [5:0]                                 count_next;
  loop_state_t                                pushed_state;

  dsc_history u_history (
    .restart(n_valid && n_first),
    .push(ring_state.push_pending),
    .push_rec({ring_state.left_pixels[0], ring_state.left_pixels[1], ring_state.left_pixels[2]}),
    .entries(ring_state.history),
    .count(ring_state.count),
    .entries_next(history_next),
    .count_next(count_next)
  );

  always_comb begin
    pushed_state = n_valid ? state : ring_state;
    pushed_state.push_pending = 1'b0;
    pushed_state.history = history_next;
    pushed_state.count = count_next;
  end

  // ICH search: older entries by level, the previous group's pixels in full
  logic [2:0][PIXEL_BITS-1:0]      orig_pixel;
  logic [2:0][HISTORY_ENTRIES-1:0] ich_match;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      orig_pixel[i] = make_pixel({n_orig[2][i], n_orig[1][i], n_orig[0][i]});
    end
  end

  dsc_ich u_ich (
    .ql(ql),
    .luma_tolerance(state.quant.tolerance[0]),
    .chroma_tolerance(state.quant.tolerance[1]),
    .orig(orig_pixel),
    .level(n_level),
    .newest_valid(ring_state.push_pending && !n_first),
    .newest({ring_state.left_pixels[2], ring_state.left_pixels[1], ring_state.left_pixels[0]}),
    .match(ich_match)
  );

  // L1/L2 register
  logic [SLICE_BITS-1:0]        p_slice;
  logic                         p_first;
  logic                         p_last;
  logic [3:0]                   p_ql;
  logic [2:0][3:0]              p_pred;
  logic [2:0][3:0]              p_coded_limit;
  logic [2:0]                   p_pred_over_limit;
  logic [2:0][2:0][WIDE-1:0]    p_residual;
  logic [2:0][2:0][C_BITS-1:0]  p_rec;
  logic [2:0][2:0][C_BITS:0]    p_mpp_residual;
  logic [2:0][2:0][C_BITS-1:0]  p_mpp_rec;
  logic [2:0][HISTORY_ENTRIES-1:0] p_ich_match;

  always_ff @(posedge clk) begin
    if (clear) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= n_valid;
    end
    p_slice <= n_slice;
    p_first <= n_first;
    p_last <= n_last;
    p_state <= pushed_state;
    p_ql <= ql;
    p_pred <= pred;
    p_coded_limit <= coded_limit;
    p_pred_over_limit <= pred_over_limit;
    p_residual <= residual;
    p_rec <= rec;
    p_mpp_residual <= mpp_residual;
    p_mpp_rec <= mpp_rec;
    p_ich_match <= ich_match;
    if (rst_q) begin
      p_state.bound <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // L2: sizes, mode, next QP and fullness
  // ---------------------------------------------------------------------------

  // ICH: the lowest matching entry of each pixel. The reconstruction takes the entry by a one-hot
  // select of the first match, beside the index that goes to the symbols.
  logic [2:0][4:0]              ich_index;
  logic [2:0][PIXEL_BITS-1:0]   ich_entry;
  logic                         ich_possible;

  always_comb begin
    logic [2:0] found;
    for (int i = 0; i < 3; i++) begin
      logic [HISTORY_ENTRIES-1:0] earlier;
      ich_index[i] = '0;
      found[i] = |p_ich_match[i];
      for (int j = HISTORY_ENTRIES - 1; j >= 0; j--) begin
        if (p_ich_match[i][j]) begin
          ich_index[i] = 5'(j);
        end
      end
      earlier[0] = 1'b0;
      for (int j = 1; j < HISTORY_ENTRIES; j++) begin
        earlier[j] = earlier[j-1] | p_ich_match[i][j-1];
      end
      ich_entry[i] = '0;
      for (int j = 0; j < HISTORY_ENTRIES; j++) begin
        ich_entry[i] = ich_entry[i] | (p_state.history[j] & {PIXEL_BITS{p_ich_match[i][j] && !earlier[j]}});
      end
    end
    ich_possible = &found;
  end

  // MPP sizes of the quantized residuals
  localparam int MPP_SIZE_WIDTH = C_BITS + 1;

  logic [2:0][3:0]              mpp_size;

  for (genvar c = 0; c < 3; c++) begin : g_mpp_size
    logic [MPP_SIZE_WIDTH-1:0] folded;
    logic                      negative;
    logic [3:0]                length;
    logic [3:0]                component_ql;

    always_comb begin
      folded = '0;
      negative = 1'b0;
      for (int i = 0; i < 3; i++) begin
        folded = folded | (p_mpp_residual[c][i] ^ {MPP_SIZE_WIDTH{p_mpp_residual[c][i][C_BITS]}});
        negative = negative | p_mpp_residual[c][i][C_BITS];
      end
    end

    dsc_size #(.WIDTH(MPP_SIZE_WIDTH)) u_size (
      .value(folded),
      .length(length)
    );

    assign component_ql = (c == 0) ? p_ql : p_ql + 4'd1;

    always_comb begin
      if (length > component_ql) begin
        mpp_size[c] = length - component_ql + 4'd1;
      end else if (negative) begin
        mpp_size[c] = 4'd1;
      end else begin
        mpp_size[c] = 4'd0;
      end
    end
  end

  logic [2:0][3:0]    req;
  logic [2:0][3:0]    coded;
  logic [5:0]         coded_sum;
  logic [1:0]         mode;
  logic [3:0]         ich_bound;
  logic               ich_beats_mpp;
  logic [QP_BITS-1:0] qp_next;
  logic [QP_CANDIDATES-1:0][QP_BITS-1:0] qp_candidate;
  logic [QP_CANDIDATES-1:0] qp_choice;
  logic [17:0]        fullness_next;

  dsc_mode_decide u_mode_decide (
    .residual(p_residual),
    .ql(p_ql),
    .pred(p_pred),
    .coded_limit(p_coded_limit),
    .pred_over_limit(p_pred_over_limit),
    .ich_bound(ich_bound),
    .ich_possible(ich_possible),
    .ich_beats_mpp(ich_beats_mpp),
    .req(req),
    .coded(coded),
    .coded_sum(coded_sum),
    .mode(mode)
  );

  dsc_rate_control u_rate_control (
    .clk(clk),
    .bpp(params.bpp),
    .rc_model_size(params.rc_model_size),
    .rc_tgt_offset_hi(params.rc_tgt_offset_hi),
    .rc_tgt_offset_lo(params.rc_tgt_offset_lo),
    .rc_buf_thresh(params.rc_buf_thresh),
    .rc_min_qp(params.rc_min_qp),
    .rc_max_qp(params.rc_max_qp),
    .qp(state.qp),
    .fullness(state.fullness),
    .pred_sum(pred_sum),
    .mpp_bits(state.quant.mpp_bits),
    .coded_sum(coded_sum),
    .mode(mode),
    .ich_bound(ich_bound),
    .ich_beats_mpp(ich_beats_mpp),
    .qp_candidate(qp_candidate),
    .qp_choice(qp_choice),
    .qp_next(qp_next),
    .fullness_next(fullness_next)
  );

  // Reconstruction of the chosen mode
  logic [2:0][PIXEL_BITS-1:0] final_rec;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (mode == MODE_ICH) begin
        final_rec[i] = ich_entry[i];
      end else if (mode == MODE_MPP) begin
        final_rec[i] = make_pixel({p_mpp_rec[2][i], p_mpp_rec[1][i], p_mpp_rec[0][i]});
      end else begin
        final_rec[i] = make_pixel({p_rec[2][i], p_rec[1][i], p_rec[0][i]});
      end
    end
  end

  // Quantizer terms of every candidate QP. The decode runs beside the size compares, and the compares
  // only pick one of the results.
  quant_t quant_next;

  always_comb begin
    logic [$bits(quant_t)-1:0] chosen;
    chosen = '0;
    for (int k = 0; k < QP_CANDIDATES; k++) begin
      chosen = chosen | (decode(qp_candidate[k]) & {$bits(quant_t){qp_choice[k]}});
    end
    quant_next = quant_t'(chosen);
  end

  // Next loop state
  loop_state_t next_state;

  // An empty slot passes the state on with its quantizer terms decoded again from its QP, so that
  // the L1/L2 register need not hold them
  always_comb begin
    next_state = p_state;
    next_state.quant = decode(p_state.qp);
    if (p_valid) begin
      next_state.bound = 1'b1;
      next_state.tag = p_slice;
      next_state.recent = {p_state.recent[0], mode != MODE_ICH};
      next_state.push_pending = mode != MODE_ICH;
      next_state.qp = qp_next;
      next_state.quant = quant_next;
      next_state.fullness = fullness_next;
      for (int c = 0; c < 3; c++) begin
        if (mode == MODE_P) begin
          next_state.pred_base[c] = 5'(req[c]) + 5'(p_ql);
        end else if (mode == MODE_MPP) begin
          next_state.pred_base[c] = 5'(mpp_size[c]) + 5'(p_ql);
        end
      end
      next_state.left = final_rec[2];
      next_state.left_pixels = {p_state.left_pixels[5:0], final_rec[0], final_rec[1], final_rec[2]};
    end
  end

  // L2 registers: loop state, symbol fields
  logic                         y_valid;
  logic [SLICE_BITS-1:0]        y_slice;
  logic                         y_first;
  logic                         y_last;
  logic [1:0]                   y_mode;
  logic [3:0]                   y_ql;
  logic [2:0][3:0]              y_pred;
  logic [2:0][3:0]              y_coded;
  logic [2:0][2:0][WIDE-1:0]    y_residual;
  logic [2:0][2:0][C_BITS:0]    y_mpp_residual;
  logic [2:0][4:0]              y_ich_index;

  always_ff @(posedge clk) begin
    if (clear) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= p_valid;
    end
    y_slice <= p_slice;
    y_first <= p_first;
    y_last <= p_last;
    y_mode <= mode;
    y_ql <= p_ql;
    y_pred <= p_pred;
    y_coded <= coded;
    y_residual <= p_residual;
    y_mpp_residual <= p_mpp_residual;
    y_ich_index <= ich_index;
  end

  // Start of a slice. QP, its quantizer terms and the fullness are set as the state enters
  // the last ring register ahead of L1, where the select comes from the front's register,
  // because a select in L1 would sit in front of every quantizer term. The left sample of a
  // line's first group is set there too, for the same reason: the state's own left sample
  // is the last reconstruction of the slice, and the history push keeps reading left_pixels.
  loop_state_t entering;
  loop_state_t started;

  always_comb begin
    started = entering;
    if (group_valid && group.first) begin
      started.qp = params.initial_qp;
      started.quant = decode(params.initial_qp);
      started.fullness = '0;
    end
    if (group_valid && group.col0) begin
      started.left = make_pixel(left_start);
    end
  end

  // State ring: one more register for every slice beyond two
  if (SLICES > 2) begin : g_ring
    loop_state_t delay_q [SLICES-2];

    always_ff @(posedge clk) begin
      state_q <= next_state;
      delay_q[0] <= (SLICES == 3) ? started : state_q;
      for (int k = 1; k < SLICES - 2; k++) begin
        delay_q[k] <= (k == SLICES - 3) ? started : delay_q[k-1];
      end
      if (rst_q) begin
        state_q.bound <= 1'b0;
        for (int k = 0; k < SLICES - 2; k++) begin
          delay_q[k].bound <= 1'b0;
        end
      end
    end

    assign ring_state = delay_q[SLICES-3];
    if (SLICES == 3) begin : g_ahead
      assign entering = state_q;
    end else begin : g_ahead
      assign entering = delay_q[SLICES-4];
    end
    assign ahead_state = entering;

    // Past L2 the push of the latest group is still pending, unless a bubble has since passed L1
    assign offered_limit = 6'(HISTORY_OFFERED_OLD) + 6'(3 * ahead_state.recent[1])
                         + 6'(3 * (ahead_state.recent[0] && !ahead_state.push_pending));
  end else begin : g_ring
    always_ff @(posedge clk) begin
      state_q <= started;
      if (rst_q) begin
        state_q.bound <= 1'b0;
      end
    end

    assign entering = next_state;
    assign ring_state = state_q;
    assign ahead_state = p_state;

    // Ahead of L2 the latest group's push is applied and its own mode not yet known
    assign offered_limit = 6'(HISTORY_OFFERED_OLD) + 6'(3 * ahead_state.recent[0])
                         + (p_valid ? 6'd0 : 6'(3 * ahead_state.recent[1]));
  end

  // Reconstruction to the line store
  assign recon_valid = y_valid && !rst;
  assign recon.slice = y_slice;
  assign recon.rec = {state_q.left_pixels[0], state_q.left_pixels[1], state_q.left_pixels[2]};

  // ---------------------------------------------------------------------------
  // Symbols to the entropy coder
  // ---------------------------------------------------------------------------

  symbols_t symbols;

  always_comb begin
    symbols = '0;
    symbols.slice = y_slice;
    symbols.first = y_first;
    symbols.last = y_last;
    symbols.mode = y_mode;
    symbols.ich_index = y_ich_index;
    for (int c = 0; c < 3; c++) begin
      logic [3:0] component_ql;
      logic [3:0] mpp_bits;
      logic [5:0] header;
      component_ql = (c == 0) ? y_ql : y_ql + 4'd1;
      mpp_bits = 4'(((c == 0) ? Y_BITS : C_BITS) - 32'(component_ql));
      if (c == 0) begin
        header = (y_mode == MODE_P) ? 6'd1 : 6'd2;
      end else begin
        header = 6'd0;
      end
      if (y_mode == MODE_MPP) begin
        symbols.coded_size[c] = mpp_bits;
        symbols.prefix_zeros[c] = '0;
        symbols.substream_bits[c] = header + 6'd3 * 6'(mpp_bits);
        for (int i = 0; i < 3; i++) begin
          symbols.residual[c][i] = RESIDUAL_BITS'($signed(y_mpp_residual[c][i]) >>> component_ql);
        end
      end else begin
        symbols.coded_size[c] = y_coded[c];
        for (int i = 0; i < 3; i++) begin
          symbols.residual[c][i] = RESIDUAL_BITS'($signed(y_residual[c][i]) >>> component_ql);
        end
        if (y_mode == MODE_P) begin
          symbols.prefix_zeros[c] = y_coded[c] - y_pred[c];
          symbols.substream_bits[c] = header + 6'(y_coded[c] - y_pred[c]) + 6'd1 + 6'd3 * 6'(y_coded[c]);
        end else begin
          symbols.prefix_zeros[c] = '0;
          symbols.substream_bits[c] = header + 6'd5;
        end
      end
    end
  end

  logic sym_valid_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      sym_valid_q <= 1'b0;
    end else begin
      sym_valid_q <= y_valid;
    end
    sym <= symbols;
  end

  assign sym_valid = sym_valid_q && !rst;

  assign idle = !n_valid && !p_valid && !y_valid && !sym_valid_q;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // A slice's groups must reach L1 in the ring slot that holds its state
  slot_matches_slice: assert property (@(posedge clk) disable iff (rst_q)
    !(n_valid && !n_first && ring_state.bound && ring_state.tag != n_slice));

  // Exactly one decoded QP is taken, since a select of none would give zero quantizer terms
  qp_choice_onehot: assert property (@(posedge clk) disable iff (rst_q)
    !(p_valid && !$onehot(qp_choice)));

  // ICH is chosen only where every pixel has a match, which the one-hot entry select needs
  ich_has_match: assert property (@(posedge clk) disable iff (rst_q)
    !(p_valid && mode == MODE_ICH && !ich_possible));

  // The rate-control table keeps QP within 0 .. 19
  qp_in_range: assert property (@(posedge clk) disable iff (rst_q)
    !(p_valid && qp_next > QP_BITS'(QP_MAX)));

`ifndef SYNTHESIS
  // Slices with no group since the last clear. They start at zero so that a random start state
  // cannot trip the check before the first reset reaches rst_q.
  logic [SLICES-1:0] restart_pending = '0;

  always_ff @(posedge clk) begin
    if (clear) begin
      restart_pending <= '1;
    end else if (group_valid) begin
      restart_pending[group.slice] <= 1'b0;
    end
  end

  // After a clear a slice must restart at its first group, since a cut-off group leaves its left sample in the ring
  slice_restarts_first: assert property (@(posedge clk) disable iff (clear)
    !(group_valid && restart_pending[group.slice] && !group.first));
`endif

endmodule
