// Pixel input of the front end: skid buffer, slot counter, frame counters and group issue.
// Groups land in a three-entry skid buffer straight from the pins. The head group is placed by
// the frame counters (slice, group, line) and issued only in its slice's slot, so a gap of odd
// length costs one cycle and never moves a slice into the other's slot. Outside a frame the head
// is discarded unless it carries pix_sof, which waits until the engine has been empty for a few
// cycles and no commit is pending, and then starts the frame in slot 0.
module dsc_input
  import dsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_q,
  input  logic                  flush,

  input  logic [89:0]           pix_data,
  input  logic                  pix_valid,
  input  logic                  pix_sof,
  input  logic                  pix_sol,
  input  logic [1:0]            pix_slice,
  output logic                  pix_ready,

  input  logic [9:0]            slice_groups,
  input  logic [11:0]           slice_height,
  input  logic                  params_valid,
  input  logic                  copy_pending,
  input  logic                  engine_empty,
  input  logic                  rb_high,

  output logic [SLICE_BITS-1:0] slot,

  // Line-store read for the group being issued, in the issue cycle
  output logic                  read_valid,
  output logic [SLICE_BITS-1:0] read_slice,
  output logic [8:0]            read_word,

  // Issued group, the cycle after the issue
  output logic                  issue_valid,
  output logic [SLICE_BITS-1:0] issue_slice,
  output logic                  issue_first,
  output logic                  issue_last,
  output logic                  issue_line0,
  output logic                  issue_col0,
  output logic                  issue_col_last,
  output logic [9:0]            issue_group,
  output logic [89:0]           issue_rgb,

  output logic                  frame_active,
  output logic                  frame_start,
  output logic                  marker_toggle
);

  localparam int DEPTH = 3;
  localparam int QUIET_CYCLES = 3;

  logic clear;

  assign clear = rst_q | flush;

  // Slot counter
  logic [SLICE_BITS-1:0] slot_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot_q <= '0;
    end else if (slot_q == SLICE_BITS'(SLICES - 1)) begin
      slot_q <= '0;
    end else begin
      slot_q <= slot_q + 1'b1;
    end
  end

  assign slot = slot_q;

  // Skid buffer
  logic [89:0]      entry_data [DEPTH];
  logic [DEPTH-1:0] entry_sof;
  logic [DEPTH-1:0] entry_sol;
  logic [1:0]       entry_slice [DEPTH];
  logic [1:0]       write_index_q;
  logic [1:0]       read_index_q;
  logic [1:0]       count_q;
  logic [1:0]       sof_count_q;
  logic             push;
  logic             pop;

  assign push = pix_valid & pix_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_index_q] <= pix_data;
      entry_sof[write_index_q] <= pix_sof;
      entry_sol[write_index_q] <= pix_sol;
      entry_slice[write_index_q] <= pix_slice;
    end
  end

  logic        head_valid;
  logic [89:0] head_data;
  logic        head_sof;
  logic        head_sol;
  logic [1:0]  head_slice;

  assign head_valid = count_q != 2'd0;
  assign head_data = entry_data[read_index_q];
  assign head_sof = entry_sof[read_index_q];
  assign head_sol = entry_sol[read_index_q];
  assign head_slice = entry_slice[read_index_q];

  // Frame start condition
  // engine_empty is an AND of idle flags registered in several units, and a group handed from
  // one unit to the next can leave a single cycle in which all of them read idle. We start a
  // frame only after the condition has held for QUIET_CYCLES cycles to stay clear of that gap.
  logic       quiet;
  logic [1:0] quiet_count_q;
  logic       start_armed;

  assign quiet = engine_empty & params_valid & ~copy_pending;

  always_ff @(posedge clk) begin
    if (rst_q | ~quiet) begin
      quiet_count_q <= '0;
    end else if (quiet_count_q != 2'(QUIET_CYCLES)) begin
      quiet_count_q <= quiet_count_q + 1'b1;
    end
  end

  assign start_armed = quiet & (quiet_count_q == 2'(QUIET_CYCLES));

  // Frame counters
  logic                  in_frame_q;
  logic [SLICE_BITS-1:0] count_slice_q;
  logic [9:0]            count_group_q;
  logic [11:0]           count_line_q;
  logic                  slice_last;
  logic                  group_last;
  logic                  line_last;

  assign slice_last = count_slice_q == SLICE_BITS'(SLICES - 1);
  assign group_last = count_group_q == slice_groups - 10'd1;
  assign line_last = count_line_q == slice_height - 12'd1;

  // Issue decision
  logic start;
  logic discard;
  logic issue;
  logic frame_end;

  assign start = ~in_frame_q & head_valid & head_sof & start_armed & (slot_q == '0) & ~clear;
  assign discard = ~in_frame_q & head_valid & (~head_sof | (~params_valid & ~copy_pending)) & ~clear;
  assign issue = start | (in_frame_q & head_valid & (count_slice_q == slot_q) & ~clear);
  assign pop = issue | discard;
  assign frame_end = issue & slice_last & group_last & line_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      in_frame_q <= 1'b0;
    end else if (start) begin
      in_frame_q <= 1'b1;
    end else if (frame_end) begin
      in_frame_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count_slice_q <= '0;
      count_group_q <= '0;
      count_line_q <= '0;
    end else if (issue) begin
      if (!slice_last) begin
        count_slice_q <= count_slice_q + 1'b1;
      end else begin
        count_slice_q <= '0;
        if (!group_last) begin
          count_group_q <= count_group_q + 10'd1;
        end else begin
          count_group_q <= '0;
          count_line_q <= line_last ? 12'd0 : count_line_q + 12'd1;
        end
      end
    end
  end

  // Buffer pointers and registered ready
  logic [1:0] count_next;
  logic [1:0] sof_count_next;

  always_comb begin
    count_next = count_q + {1'b0, push} - {1'b0, pop};
    sof_count_next = sof_count_q + {1'b0, push & pix_sof} - {1'b0, pop & head_sof};
    if (clear) begin
      count_next = '0;
      sof_count_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_index_q <= '0;
      read_index_q <= '0;
    end else begin
      if (push) begin
        write_index_q <= (write_index_q == 2'(DEPTH - 1)) ? 2'd0 : write_index_q + 2'd1;
      end
      if (pop) begin
        read_index_q <= (read_index_q == 2'(DEPTH - 1)) ? 2'd0 : read_index_q + 2'd1;
      end
    end
    count_q <= count_next;
    sof_count_q <= sof_count_next;
  end

  // Ready stays low while a pix_sof group sits in the buffer waiting for the engine or a copy,
  // so the display pipe is held at the port and not only once the buffer has filled. A start
  // that waits only for slot 0 keeps ready up, and the third entry absorbs that cycle.
  // Ready is also low while a rate-buffer flush lasts. A lane reset's flush ends several cycles
  // after lane_rst_n rises, and a group taken before then would be cleared from the buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ~flush & ~rb_high & (count_next != 2'(DEPTH)) &
                   ((sof_count_next == 2'd0) | start_armed);
    end
  end

  // Marker check
  logic marker_error;

  assign marker_error = issue & ((head_sof != ~in_frame_q) | (head_sol != (count_group_q == 10'd0)) |
                                 (head_slice != 2'(count_slice_q)));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      marker_toggle <= 1'b0;
    end else if (marker_error) begin
      marker_toggle <= ~marker_toggle;
    end
  end

  // Line-store read
  // Group g needs the line above up to column 3g+3, which is word (3g+3)/4. That word is new for
  // every group except those with g a nonzero multiple of 4. Line 0 has no line above.
  logic [10:0] right_column;

  assign right_column = {count_group_q, 1'b0} + {1'b0, count_group_q} + 11'd3;
  assign read_valid = issue & (count_line_q != 12'd0) & ((count_group_q[1:0] != 2'd0) | (count_group_q == 10'd0));
  assign read_slice = count_slice_q;
  assign read_word = 9'(right_column >> 2);

  // Issue register
  always_ff @(posedge clk) begin
    if (clear) begin
      issue_valid <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      issue_valid <= issue;
      frame_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    issue_slice <= count_slice_q;
    issue_first <= (count_line_q == 12'd0) & (count_group_q == 10'd0);
    issue_last <= line_last & group_last;
    issue_line0 <= count_line_q == 12'd0;
    issue_col0 <= count_group_q == 10'd0;
    issue_col_last <= group_last;
    issue_group <= count_group_q;
    issue_rgb <= head_data;
  end


  assign frame_active = in_frame_q;

  // Invariants
  assert property (@(posedge clk) disable iff (rst_q) !(push && count_q == 2'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst_q) !(pop && !head_valid));

endmodule
