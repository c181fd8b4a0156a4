// ---------------------------------------------------------------------------
// dbf_line_buffer_select.sv : AND-OR select over the words of one pin channel
// ---------------------------------------------------------------------------

// The line buffer's read return joins the words of the macros that face one
// pin channel in an instance of its own, so that synthesis keeps the
// channel's words together; each channel then sends one partial word along
// the central channel. At most one select bit is set.

module dbf_line_buffer_select #(
  parameter int WORDS = 1,
  parameter int WIDTH = 240
) (
  input  logic [WORDS-1:0]            select,
  input  logic [WORDS-1:0][WIDTH-1:0] word,
  output logic [WIDTH-1:0]            selected
);

  always_comb begin
    selected = '0;
    for (int w = 0; w < WORDS; w++) begin
      selected = selected | ({WIDTH{select[w]}} & word[w]);
    end
  end

endmodule
