// ---------------------------------------------------------------------------
// dbf_horizontal_output.sv : filtered group windows awaiting write-back
// ---------------------------------------------------------------------------

module dbf_horizontal_output #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Luma lane results, tag {buffer, column}
  input  logic                          luma_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [159:0]                  luma_line,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]                    luma_buffer,
  input  logic [1:0]                    luma_column,

  // Chroma lane results, tag {buffer, plane, pixel, last line}
  input  logic [LANES-1:0]              chroma_valid,
  input  logic [LANES-1:0][79:0]        chroma_line,
  input  logic [LANES-1:0][1:0]         chroma_buffer,
  input  logic [LANES-1:0]              chroma_plane,
  input  logic [LANES-1:0][1:0]         chroma_pixel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES-1:0]              chroma_last,
  // verilator lint_on UNUSEDSIGNAL

  // Unfiltered chroma of rows 1 to 14 from the staging register; rows 4 to
  // 11 are taken only for an item without chroma lines
  input  logic                          copy_valid,
  input  logic [1:0]                    copy_buffer,
  input  logic                          copy_inner,
  input  logic [1:0][3:0][13:0][9:0]    staged,

  // All results of a window are in; cleared when its write-back starts
  output logic [3:0]                    complete,
  input  logic [3:0]                    clear,

  // Write-back beats of rows 1 to 14; the rows of the two ports share
  // w[1:0] (their banks are four apart) and differ in w[3:2]. The buffer
  // and w[1:0] come one-hot, as register outputs.
  input  logic [3:0]                    write_window,
  input  logic [3:0][3:0]               write_pick,
  input  logic                          subsampled,
  input  logic [1:0][1:0]               write_high,
  output logic [1:0][119:0]             write_beat,
  output logic [239:0]                  lb_word
);

  // ==========================================================================
  // Storage: luma rows 1 to 14, chroma rows 4 to 11 and the outer rows
  // ==========================================================================

  // Sample arrays are unpacked, because Icarus takes a variable index only
  // in unpacked dimensions and in the last packed one
  logic [13:0][9:0] luma   [4][4];
  logic [7:0][9:0]  chroma [4][2][4];
  logic [5:0][9:0]  outer  [4][2][4];
  logic [3:0]       luma_done;
  logic [3:0]       chroma_done;

  for (genvar b = 0; b < 4; b++) begin : gen_buffer

    for (genvar c = 0; c < 4; c++) begin : gen_luma
      logic             column_clk;
      logic             load;
      logic [13:0][9:0] column;

      assign load = luma_valid & (luma_buffer == 2'(b)) & (luma_column == 2'(c));

      dbf_clock_gate u_luma_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (column_clk)
      );

      always_ff @(posedge column_clk) begin
        column <= luma_line[149:10];
      end

      assign luma[b][c] = column;
    end

    for (genvar plane = 0; plane < 2; plane++) begin : gen_plane
      for (genvar k = 0; k < 4; k++) begin : gen_pixel
        logic            pixel_clk;
        logic            outer_clk;
        logic            load;
        logic            copy;
        logic [79:0]     line;
        logic [79:0]     samples;
        logic [5:0][9:0] edges;

        assign copy = copy_valid & (copy_buffer == 2'(b));

        always_comb begin
          load = copy & copy_inner;
          line = staged[plane][k][10:3];
          for (int n = 0; n < LANES; n++) begin
            if (chroma_valid[n] && chroma_buffer[n] == 2'(b) && chroma_plane[n] == 1'(plane) && chroma_pixel[n] == 2'(k)) begin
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

        dbf_clock_gate u_outer_gate (
          .clk       (clk),
          .enable    (copy),
          .scan_en   (scan_en),
          .gated_clk (outer_clk)
        );

        always_ff @(posedge outer_clk) begin
          edges <= {staged[plane][k][13:11], staged[plane][k][2:0]};
        end

        assign chroma[b][plane][k] = samples;
        assign outer[b][plane][k]  = edges;
      end
    end

    // Completion
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        luma_done[b]   <= 1'b0;
        chroma_done[b] <= 1'b0;
      end else if (clear[b]) begin
        luma_done[b]   <= 1'b0;
        chroma_done[b] <= 1'b0;
      end else begin
        if (luma_valid && luma_buffer == 2'(b) && luma_column == 2'd3) begin
          luma_done[b] <= 1'b1;
        end
        if ((chroma_valid[0] && chroma_buffer[0] == 2'(b) && chroma_last[0]) ||
            (copy_valid && copy_buffer == 2'(b) && copy_inner)) begin
          chroma_done[b] <= 1'b1;
        end
      end
    end

    assign complete[b] = luma_done[b] & chroma_done[b];

    // A result for a window that is still waiting for its write-back
    logic chroma_arrives;

    always_comb begin
      chroma_arrives = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        chroma_arrives = chroma_arrives | (chroma_valid[n] & (chroma_buffer[n] == 2'(b)));
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(complete[b] && luma_valid && luma_buffer == 2'(b)))
          else $error("luma result overwrites output buffer %0d before its write-back", b);
        assert (!(complete[b] && chroma_arrives))
          else $error("chroma result overwrites output buffer %0d before its write-back", b);
        assert (!(complete[b] && copy_valid && copy_buffer == 2'(b)))
          else $error("chroma copy overwrites output buffer %0d before its write-back", b);
      end
    end

  end

  // ==========================================================================
  // Write-back beats
  // ==========================================================================

  // Candidates w = 4h + w[1:0] for h = 0 to 3, then one per port; 4:2:2
  // pixels 1 and 3 carry no chroma
  logic [9:0]   luma_candidate   [4][4];
  logic [19:0]  chroma_candidate [4][4];

  always_comb begin
    logic [3:0] pick;
    for (int h = 0; h < 4; h++) begin
      for (int k = 0; k < 4; k++) begin
        luma_candidate[h][k]   = '0;
        chroma_candidate[h][k] = '0;
        for (int b = 0; b < 4; b++) begin
          pick = write_pick[b];
          for (int l = 0; l < 4; l++) begin
            if (4*h + l >= 1 && 4*h + l <= 14) begin
              luma_candidate[h][k] = luma_candidate[h][k] | ({10{pick[l]}} & luma[b][k][4*h + l - 1]);
            end
            if (h >= 1 && h <= 2 && (!subsampled || k % 2 == 0)) begin
              chroma_candidate[h][k][9:0]   = chroma_candidate[h][k][9:0]   | ({10{pick[l]}} & chroma[b][0][k][4*h + l - 4]);
              chroma_candidate[h][k][19:10] = chroma_candidate[h][k][19:10] | ({10{pick[l]}} & chroma[b][1][k][4*h + l - 4]);
            end
            if (h == 0 && l >= 1) begin
              chroma_candidate[h][k][9:0]   = chroma_candidate[h][k][9:0]   | ({10{pick[l]}} & outer[b][0][k][l - 1]);
              chroma_candidate[h][k][19:10] = chroma_candidate[h][k][19:10] | ({10{pick[l]}} & outer[b][1][k][l - 1]);
            end
            if (h == 3 && l <= 2) begin
              chroma_candidate[h][k][9:0]   = chroma_candidate[h][k][9:0]   | ({10{pick[l]}} & outer[b][0][k][l + 3]);
              chroma_candidate[h][k][19:10] = chroma_candidate[h][k][19:10] | ({10{pick[l]}} & outer[b][1][k][l + 3]);
            end
          end
        end
      end
    end
  end

  always_comb begin
    logic [119:0] beat;
    for (int j = 0; j < 2; j++) begin
      beat = '0;
      for (int k = 0; k < 4; k++) begin
        for (int h = 0; h < 4; h++) begin
          beat[30*k +: 10]      = beat[30*k +: 10]      | ({10{write_high[j] == 2'(h)}} & luma_candidate[h][k]);
          beat[30*k + 10 +: 20] = beat[30*k + 10 +: 20] | ({20{write_high[j] == 2'(h)}} & chroma_candidate[h][k]);
        end
      end
      write_beat[j] = beat;
    end
  end

  // Rows 4 to 7 of a window on the CTU row boundary are line-buffer rows 60 to 63
  always_comb begin
    lb_word = '0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        lb_word[30*k +: 10]       = lb_word[30*k +: 10]       | ({10{write_window[b]}} & luma[b][k][6]);
        lb_word[120 + 10*k +: 10] = lb_word[120 + 10*k +: 10] | ({10{write_window[b]}} & luma[b][k][3]);
        lb_word[160 + 10*k +: 10] = lb_word[160 + 10*k +: 10] | ({10{write_window[b]}} & luma[b][k][4]);
        lb_word[200 + 10*k +: 10] = lb_word[200 + 10*k +: 10] | ({10{write_window[b]}} & luma[b][k][5]);
        if (!subsampled || k % 2 == 0) begin
          lb_word[30*k + 10 +: 10] = lb_word[30*k + 10 +: 10] | ({10{write_window[b]}} & chroma[b][0][k][3]);
          lb_word[30*k + 20 +: 10] = lb_word[30*k + 20 +: 10] | ({10{write_window[b]}} & chroma[b][1][k][3]);
        end
      end
    end
  end

endmodule
