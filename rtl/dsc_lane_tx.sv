// Lane transmitter: each slice's rate-buffer words onto its lane pair, two lane_clk cycles a word,
// with the start code in the cycle before a frame's first word. Every lane's data and valid come
// straight from its own output registers, so they leave with the forwarded clock.
module dsc_lane_tx
  import dsc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [SLICES-1:0] word_valid,
  input  logic [SLICES-1:0][MUX_WORD_BITS-1:0] word,
  input  logic [SLICES-1:0] word_first,
  output logic [SLICES-1:0] word_take,
  output logic [LANES*16-1:0] lane_data,
  output logic [LANES-1:0] lane_valid
);

  logic [SLICES-1:0] valid_next;
  logic [SLICES-1:0][31:0] pair_next;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic second_half;
    logic start_sent;
    logic [MUX_WORD_BITS-1:0] word_q;
    logic send_code;
    logic send_word;

    // Word or start code this cycle
    // A frame's first word is taken with its start code and held here, so a flush that empties the
    // rate buffer in the next cycle cannot leave the code on the pins without its word. Nothing is
    // taken while the reset is asserted, so the control needs no reset of its own.
    assign send_code = ~rst & ~second_half & ~start_sent & word_valid[slice] & word_first[slice];
    assign send_word = ~rst & ~second_half & ~start_sent & word_valid[slice] & ~word_first[slice];
    assign word_take[slice] = send_code | send_word;

    always_ff @(posedge clk) begin
      second_half <= send_word | start_sent;
      start_sent <= send_code;
    end

    always_ff @(posedge clk) begin
      if (send_code | send_word) begin
        word_q <= word[slice];
      end
    end

    // Lane 2s in the low half of the pair, lane 2s+1 in the high half
    always_comb begin
      if (second_half) begin
        valid_next[slice] = 1'b1;
        pair_next[slice] = {word_q[15:0], word_q[31:16]};
      end else if (start_sent) begin
        valid_next[slice] = 1'b1;
        pair_next[slice] = {word_q[47:32], word_q[63:48]};
      end else if (send_word) begin
        valid_next[slice] = 1'b1;
        pair_next[slice] = {word[slice][47:32], word[slice][63:48]};
      end else if (send_code) begin
        valid_next[slice] = 1'b0;
        pair_next[slice] = {LANE_START_CODE, LANE_START_CODE};
      end else begin
        valid_next[slice] = 1'b0;
        pair_next[slice] = '0;
      end
    end
  end

  // Output registers
  // Both lanes of a slice load the same valid, so each lane's register is kept to stop synthesis
  // from merging them: every lane needs its own, beside its pins and its forwarded clock.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid[lane] <= 1'b0;
        lane_data[16*lane +: 16] <= '0;
      end else begin
        lane_valid[lane] <= valid_next[lane/2];
        lane_data[16*lane +: 16] <= pair_next[lane/2][16*(lane%2) +: 16];
      end
    end
  end

endmodule
