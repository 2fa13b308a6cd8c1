// Indexed color history search of one group, inside the loop
//
// The older entries come with the least ql at which each matches each pixel,
// worked out a stage earlier, so they only need a compare with this group's ql.
// The previous group's three reconstructions, when its push is still pending,
// are compared here in full and take indices 0 to 2 ahead of the older entries.
// The lowest matching entry of each pixel is picked in the next stage.
module dsc_ich
  import dsc_pkg::*;
(
  input  logic [3:0]                                      ql,
  input  logic [C_BITS+1:0]                               luma_tolerance,
  input  logic [C_BITS+1:0]                               chroma_tolerance,
  input  logic [2:0][$bits(pixel_t)-1:0]                  orig,
  input  logic [2:0][HISTORY_ENTRIES-1:0][3:0]            level,
  input  logic                                            newest_valid,
  input  logic [2:0][$bits(pixel_t)-1:0]                  newest,
  output logic [2:0][HISTORY_ENTRIES-1:0]                 match
);

  localparam int WIDE = C_BITS + 2;

  function automatic logic near(
    input logic [C_BITS-1:0] entry,
    input logic [C_BITS-1:0] sample,
    input logic [WIDE-1:0]   tolerance
  );
    logic signed [WIDE-1:0] difference;
    difference = $signed({2'b00, entry}) - $signed({2'b00, sample});
    return (difference <= $signed(tolerance)) && (difference >= -$signed(tolerance));
  endfunction

  function automatic logic pixel_near(
    input pixel_t entry,
    input pixel_t sample,
    input logic [WIDE-1:0] luma,
    input logic [WIDE-1:0] chroma
  );
    return near(C_BITS'(entry.y), C_BITS'(sample.y), luma)
        && near(entry.co, sample.co, chroma)
        && near(entry.cg, sample.cg, chroma);
  endfunction

  // Candidates in index order
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [HISTORY_ENTRIES-1:0] older;
      for (int j = 0; j < HISTORY_ENTRIES; j++) begin
        older[j] = level[i][j] <= ql;
      end
      if (newest_valid) begin
        match[i] = {older[HISTORY_ENTRIES-4:0], 3'b000};
        for (int k = 0; k < 3; k++) begin
          match[i][k] = pixel_near(newest[k], orig[i], luma_tolerance, chroma_tolerance);
        end
      end else begin
        match[i] = older;
      end
    end
  end

endmodule
