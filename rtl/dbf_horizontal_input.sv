// ---------------------------------------------------------------------------
// dbf_horizontal_input.sv : two group windows of sixteen rows
// ---------------------------------------------------------------------------

module dbf_horizontal_input #(
  parameter int LANES = 2
) (
  input  logic                       clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       scan_en,

  // Rows with w[2] clear (0-3, 8-11) and set (4-7, 12-15)
  input  logic                       low_valid,
  input  logic                       low_parity,
  input  logic [2:0]                 low_index,
  input  logic [119:0]               low_data,
  input  logic                       high_valid,
  input  logic                       high_parity,
  input  logic [2:0]                 high_index,
  input  logic [119:0]               high_data,

  // Rows 4 to 7 from the line buffer
  input  logic                       lb_valid,
  input  logic                       lb_parity,
  input  logic [239:0]               lb_word,
  input  logic [79:0]                lb_chroma,

  // Lane lines
  input  logic                       feed_parity,
  input  logic [1:0]                 luma_column,
  output logic [159:0]               luma_line,
  output logic [159:0]               luma_first,
  output logic [159:0]               luma_last,
  input  logic                       chroma_parity,
  input  logic                       subsampled,
  input  logic [LANES-1:0]           chroma_plane,
  input  logic [LANES-1:0][1:0]      chroma_pixel,
  output logic [LANES-1:0][79:0]     chroma_line,
  output logic [LANES-1:0][79:0]     chroma_first,
  output logic [LANES-1:0][79:0]     chroma_last,

  input  logic                       stage_lines,

  // Chroma staging register: rows 1 to 14 of both planes, loaded from one
  // window in the cycle of its last Cb line
  input  logic                       stage_load,
  input  logic                       stage_parity,
  output logic [1:0][3:0][13:0][9:0] staged
);

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [1119:0] stage_flat;

  assign stage_flat = staged;

  // Row arrays are unpacked, because Icarus takes a variable index only in
  // unpacked dimensions and in the last packed one
  logic [119:0] rows [2][16];
  logic [239:0] lb_rows;

  // Line-buffer rows 60 and 61 as beats without chroma
  always_comb begin
    lb_rows = '0;
    for (int k = 0; k < 4; k++) begin
      lb_rows[30*k +: 10]       = lb_word[120 + 10*k +: 10];
      lb_rows[120 + 30*k +: 10] = lb_word[160 + 10*k +: 10];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_parity
    for (genvar w = 0; w < 16; w++) begin : gen_row

      localparam bit         HIGH    = (w / 4) % 2 == 1;
      localparam bit         FROM_LB = (w >= 4) && (w < 8);
      localparam logic [2:0] INDEX   = 3'((w / 8) * 4 + w % 4);

      logic         load_stream;
      logic         load_lb;
      logic [119:0] lb_beat;
      logic [119:0] row;
      logic         row_clk;

      if (HIGH) begin : gen_high
        assign load_stream = high_valid & (high_parity == 1'(p)) & (high_index == INDEX);
      end else begin : gen_low
        assign load_stream = low_valid & (low_parity == 1'(p)) & (low_index == INDEX);
      end

      if (FROM_LB) begin : gen_lb
        assign load_lb = lb_valid & (lb_parity == 1'(p));
      end else begin : gen_no_lb
        assign load_lb = 1'b0;
      end

      // Row 62 takes its chroma from word B, row 63 is a whole beat
      always_comb begin
        lb_beat = '0;
        if (w == 4) begin
          lb_beat = lb_rows[119:0];
        end else if (w == 5) begin
          lb_beat = lb_rows[239:120];
        end else if (w == 6) begin
          for (int k = 0; k < 4; k++) begin
            lb_beat[30*k +: 10]      = lb_word[200 + 10*k +: 10];
            lb_beat[30*k + 10 +: 20] = lb_chroma[20*k +: 20];
          end
        end else begin
          lb_beat = lb_word[119:0];
        end
      end

      dbf_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (load_stream | load_lb),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        if (load_lb) begin
          row <= lb_beat;
        end else if (HIGH) begin
          row <= high_data;
        end else begin
          row <= low_data;
        end
      end

      assign rows[p][w] = row;

    end
  end

  // ==========================================================================
  // Lane lines
  // ==========================================================================

  // One-hot selects and AND-OR trees keep the column and window choice to a
  // few levels; a computed part-select would become a shifter
  logic [1:0]            luma_window;
  logic [1:0]            chroma_window;
  logic [3:0]            luma_pick;
  logic [7:0]            chroma_pick      [LANES];
  logic [3:0]            chroma_last_pick [LANES];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      luma_window[p]   = feed_parity == 1'(p);
      chroma_window[p] = chroma_parity == 1'(p);
    end
    for (int k = 0; k < 4; k++) begin
      luma_pick[k] = luma_column == 2'(k);
    end
    for (int n = 0; n < LANES; n++) begin
      for (int c = 0; c < 8; c++) begin
        chroma_pick[n][c] = (chroma_plane[n] == 1'(c / 4)) && (chroma_pixel[n] == 2'(c % 4));
      end
      for (int c = 0; c < 4; c++) begin
        chroma_last_pick[n][c] = (chroma_plane[n] == 1'(c / 2)) && (subsampled == (c % 2 == 0));
      end
    end
  end

  always_comb begin
    luma_line  = '0;
    luma_first = '0;
    luma_last  = '0;
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 16; w++) begin
        for (int k = 0; k < 4; k++) begin
          luma_line[10*w +: 10] = luma_line[10*w +: 10] | ({10{luma_window[p] & luma_pick[k]}} & rows[p][w][30*k +: 10]);
        end
        luma_first[10*w +: 10] = luma_first[10*w +: 10] | ({10{luma_window[p]}} & rows[p][w][0 +: 10]);
        luma_last[10*w +: 10]  = luma_last[10*w +: 10]  | ({10{luma_window[p]}} & rows[p][w][90 +: 10]);
      end
    end
  end

  // Chroma lines take rows 4 to 11; the last line of a 4:2:2 segment is pixel 2
  always_comb begin
    logic [79:0] line;
    logic [79:0] first;
    logic [79:0] last;
    for (int n = 0; n < LANES; n++) begin
      line  = '0;
      first = '0;
      last  = '0;
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 8; i++) begin
          for (int c = 0; c < 8; c++) begin
            line[10*i +: 10] = line[10*i +: 10] |
              ({10{chroma_window[p] & chroma_pick[n][c]}} & rows[p][4 + i][30*(c % 4) + 10 + 10*(c / 4) +: 10]);
          end
          for (int c = 0; c < 2; c++) begin
            first[10*i +: 10] = first[10*i +: 10] |
              ({10{chroma_window[p] & (chroma_plane[n] == 1'(c))}} & rows[p][4 + i][10 + 10*c +: 10]);
          end
          for (int c = 0; c < 4; c++) begin
            last[10*i +: 10] = last[10*i +: 10] |
              ({10{chroma_window[p] & chroma_last_pick[n][c]}} & rows[p][4 + i][(c % 2 == 0 ? 70 : 100) + 10*(c / 2) +: 10]);
          end
        end
      end
      if (stage_lines) begin
        line  = '0;
        for (int c = 0; c < 4; c++) begin
          line = line | ({80{chroma_pixel[n] == 2'(c)}} & stage_flat[((4 + c) * 14 + 3) * 10 +: 80]);
        end
        first = stage_flat[(4 * 14 + 3) * 10 +: 80];
        last  = stage_flat[(7 * 14 + 3) * 10 +: 80];
      end
      chroma_line[n]  = line;
      chroma_first[n] = first;
      chroma_last[n]  = last;
    end
  end

  // ==========================================================================
  // Chroma staging
  // ==========================================================================

  // Flat vectors, with sample (plane, k, w) at ((4 plane + k) 14 + w - 1) 10,
  // because Icarus takes a variable index only in the last packed dimension
  logic          stage_clk;
  logic [1119:0] stage_next;

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int k = 0; k < 4; k++) begin
        for (int w = 1; w < 15; w++) begin
          stage_next[((4 * plane + k) * 14 + w - 1) * 10 +: 10] = stage_parity ? rows[1][w][30*k + 10 + 10*plane +: 10]
                                                                               : rows[0][w][30*k + 10 + 10*plane +: 10];
        end
      end
    end
  end

  dbf_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged <= stage_next;
  end

endmodule
