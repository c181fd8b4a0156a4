// ---------------------------------------------------------------------------
// dbf_horizontal_output.sv : filtered group windows awaiting write-back
// ---------------------------------------------------------------------------

module dbf_horizontal_output #(
  parameter int LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Luma lane results, tag {parity, column}
  input  logic                       luma_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [159:0]               luma_line,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       luma_parity,
  input  logic [1:0]                 luma_column,

  // Chroma lane results, tag {parity, plane, pixel, last line}
  input  logic [LANES-1:0]           chroma_valid,
  input  logic [LANES-1:0][79:0]     chroma_line,
  input  logic [LANES-1:0]           chroma_parity,
  input  logic [LANES-1:0]           chroma_plane,
  input  logic [LANES-1:0][1:0]      chroma_pixel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES-1:0]           chroma_last,
  // verilator lint_on UNUSEDSIGNAL

  // Both lanes done with a window; cleared when its write-back starts
  output logic [1:0]                 complete,
  input  logic [1:0]                 clear,

  // Write-back beats of rows 1 to 14; the rows of the two ports share
  // w[1:0] (their banks are four apart) and differ in w[3:2]. The window
  // and w[1:0] come one-hot, as register outputs.
  input  logic [1:0]                 write_window,
  input  logic [1:0][3:0]            write_pick,
  input  logic                       subsampled,
  input  logic [1:0][1:0]            write_high,
  input  logic [1:0][79:0]           pass_chroma,
  output logic [1:0][119:0]          write_beat,
  output logic [239:0]               lb_word
);

  // ==========================================================================
  // Storage: luma rows 1 to 14, chroma rows 4 to 11
  // ==========================================================================

  // Sample arrays are unpacked, because Icarus takes a variable index only
  // in unpacked dimensions and in the last packed one
  logic [13:0][9:0] luma   [2][4];
  logic [7:0][9:0]  chroma [2][2][4];
  logic [1:0]       luma_done;
  logic [1:0]       chroma_done;

  for (genvar p = 0; p < 2; p++) begin : gen_parity

    for (genvar c = 0; c < 4; c++) begin : gen_luma
      logic             column_clk;
      logic             load;
      logic [13:0][9:0] column;

      assign load = luma_valid & (luma_parity == 1'(p)) & (luma_column == 2'(c));

      dbf_clock_gate u_luma_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (column_clk)
      );

      always_ff @(posedge column_clk) begin
        column <= luma_line[149:10];
      end

      assign luma[p][c] = column;
    end

    for (genvar plane = 0; plane < 2; plane++) begin : gen_plane
      for (genvar k = 0; k < 4; k++) begin : gen_pixel
        logic         pixel_clk;
        logic         load;
        logic [79:0]  line;
        logic [79:0]  samples;

        always_comb begin
          load = 1'b0;
          line = chroma_line[0];
          for (int n = 0; n < LANES; n++) begin
            if (chroma_valid[n] && chroma_parity[n] == 1'(p) && chroma_plane[n] == 1'(plane) && chroma_pixel[n] == 2'(k)) begin
              load = 1'b1;
              line = chroma_line[n];
            end
          end
        end

        dbf_clock_gate u_chroma_gate (
          .clk       (clk),
          .enable    (load),
          .scan_en   (scan_en),
          .gated_clk (pixel_clk)
        );

        always_ff @(posedge pixel_clk) begin
          samples <= line;
        end

        assign chroma[p][plane][k] = samples;
      end
    end

    // Completion
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        luma_done[p]   <= 1'b0;
        chroma_done[p] <= 1'b0;
      end else if (clear[p]) begin
        luma_done[p]   <= 1'b0;
        chroma_done[p] <= 1'b0;
      end else begin
        if (luma_valid && luma_parity == 1'(p) && luma_column == 2'd3) begin
          luma_done[p] <= 1'b1;
        end
        if (chroma_valid[0] && chroma_parity[0] == 1'(p) && chroma_last[0]) begin
          chroma_done[p] <= 1'b1;
        end
      end
    end

    assign complete[p] = luma_done[p] & chroma_done[p];

    // A result for a window that is still waiting for its write-back
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(complete[p] && luma_valid && luma_parity == 1'(p)))
          else $error("luma result overwrites window %0d before its write-back", p);
        assert (!(complete[p] && (chroma_valid & ~(chroma_parity ^ {LANES{1'(p)}})) != '0))
          else $error("chroma result overwrites window %0d before its write-back", p);
      end
    end

  end

  // ==========================================================================
  // Write-back beats
  // ==========================================================================

  // Candidates w = 4h + w[1:0] for h = 0 to 3, then one per port; rows
  // outside 4 to 11 keep their unfiltered chroma, and 4:2:2 pixels 1 and 3
  // carry no chroma
  logic [9:0]   luma_candidate   [4][4];
  logic [19:0]  chroma_candidate [2:1][4];

  always_comb begin
    logic [3:0] pick;
    for (int h = 0; h < 4; h++) begin
      for (int k = 0; k < 4; k++) begin
        luma_candidate[h][k] = '0;
        if (h >= 1 && h <= 2) begin
          chroma_candidate[h][k] = '0;
        end
        for (int p = 0; p < 2; p++) begin
          pick = write_pick[p];
          for (int l = 0; l < 4; l++) begin
            if (4*h + l >= 1 && 4*h + l <= 14) begin
              luma_candidate[h][k] = luma_candidate[h][k] | ({10{pick[l]}} & luma[p][k][4*h + l - 1]);
            end
            if (h >= 1 && h <= 2 && (!subsampled || k % 2 == 0)) begin
              chroma_candidate[h][k][9:0]   = chroma_candidate[h][k][9:0]   | ({10{pick[l]}} & chroma[p][0][k][4*h + l - 4]);
              chroma_candidate[h][k][19:10] = chroma_candidate[h][k][19:10] | ({10{pick[l]}} & chroma[p][1][k][4*h + l - 4]);
            end
          end
        end
      end
    end
  end

  always_comb begin
    logic [119:0] beat;
    logic [79:0]  passed;
    for (int j = 0; j < 2; j++) begin
      beat   = '0;
      passed = pass_chroma[j];
      for (int k = 0; k < 4; k++) begin
        for (int h = 0; h < 4; h++) begin
          beat[30*k +: 10] = beat[30*k +: 10] | ({10{write_high[j] == 2'(h)}} & luma_candidate[h][k]);
        end
        for (int h = 1; h < 3; h++) begin
          beat[30*k + 10 +: 20] = beat[30*k + 10 +: 20] | ({20{write_high[j] == 2'(h)}} & chroma_candidate[h][k]);
        end
        beat[30*k + 10 +: 20] = beat[30*k + 10 +: 20] |
                                ({20{write_high[j] == 2'd0 || write_high[j] == 2'd3}} & passed[20*k +: 20]);
      end
      write_beat[j] = beat;
    end
  end

  // Rows 4 to 7 of a window on the CTU row boundary are line-buffer rows 60 to 63
  always_comb begin
    lb_word = '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        lb_word[30*k +: 10]       = lb_word[30*k +: 10]       | ({10{write_window[p]}} & luma[p][k][6]);
        lb_word[120 + 10*k +: 10] = lb_word[120 + 10*k +: 10] | ({10{write_window[p]}} & luma[p][k][3]);
        lb_word[160 + 10*k +: 10] = lb_word[160 + 10*k +: 10] | ({10{write_window[p]}} & luma[p][k][4]);
        lb_word[200 + 10*k +: 10] = lb_word[200 + 10*k +: 10] | ({10{write_window[p]}} & luma[p][k][5]);
        if (!subsampled || k % 2 == 0) begin
          lb_word[30*k + 10 +: 10] = lb_word[30*k + 10 +: 10] | ({10{write_window[p]}} & chroma[p][0][k][3]);
          lb_word[30*k + 20 +: 10] = lb_word[30*k + 20 +: 10] | ({10{write_window[p]}} & chroma[p][1][k][3]);
        end
      end
    end
  end

endmodule
