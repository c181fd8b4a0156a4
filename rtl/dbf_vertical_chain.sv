// ---------------------------------------------------------------------------
// dbf_vertical_chain.sv : filtered groups of a band awaiting write
// ---------------------------------------------------------------------------

module dbf_vertical_chain
  import dbf_pkg::*;
(
  input  logic                  clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  scan_en,

  // A line leaves the lanes
  input  logic                  line_valid,
  input  logic [1:0]            line_row,
  input  logic                  band_start,
  input  logic                  flush,
  input  logic                  format_422,
  input  logic [159:0]          luma_line,
  input  logic [3:0]            luma_mask_0,
  input  logic [3:0]            luma_mask_1,
  input  logic [3:0]            luma_mask_2,
  input  logic [79:0]           fresh_chroma,
  input  logic [3:0][79:0]      left_chroma,
  input  logic                  cb_valid,
  input  logic                  cb_deferred,
  input  logic [79:0]           cb_line,
  input  logic                  cr_valid,
  input  logic                  cr_deferred,
  input  logic [79:0]           cr_line,

  output logic [BEAT_WIDTH-1:0] emit_first,
  output logic [BEAT_WIDTH-1:0] emit_second
);

  localparam int GROUP  = 4 * BEAT_WIDTH;
  localparam int Y_BIT  = 0;
  localparam int CB_BIT = 10;
  localparam int CR_BIT = 20;

  // Groups s-3 to s of each row after the line of step s-1, beat j of a
  // row at bits BEAT_WIDTH*j
  logic [3:0][GROUP-1:0]       held;

  // Groups s-3 to s+1 of the line's row with the line of step s applied
  logic [GROUP-1:0]            current;
  logic [GROUP+BEAT_WIDTH-1:0] merged;
  logic [79:0]                 row_left_chroma;

  // One row a cycle, so the rows share one merge
  assign current         = held[line_row];
  assign row_left_chroma = left_chroma[line_row];

  // ==========================================================================
  // Merge
  // ==========================================================================

  // Offsets into merged: beat j, pixel k, component bit c
  function automatic int at(input int j, input int k, input int c);
    return BEAT_WIDTH * j + 30 * k + c;
  endfunction

  always_comb begin
    merged = {{BEAT_WIDTH{1'b0}}, current};

    // New group: luma from the lane, chroma as it entered
    for (int k = 0; k < 4; k++) begin
      merged[at(4, k, Y_BIT)  +: 10] = luma_line[10*(12+k) +: 10];
      merged[at(4, k, CB_BIT) +: 20] = fresh_chroma[20*k +: 20];
    end

    // Luma: whole groups at a band start, changed samples otherwise
    for (int k = 0; k < 4; k++) begin
      if (band_start) begin
        merged[at(1, k, Y_BIT)  +: 10] = luma_line[10*k +: 10];
        merged[at(1, k, CB_BIT) +: 20] = row_left_chroma[20*k +: 20];
        merged[at(2, k, Y_BIT)  +: 10] = luma_line[10*(4+k) +: 10];
        merged[at(3, k, Y_BIT)  +: 10] = luma_line[10*(8+k) +: 10];
      end else begin
        if (luma_mask_0[k]) begin
          merged[at(1, k, Y_BIT) +: 10] = luma_line[10*k +: 10];
        end
        if (luma_mask_1[k]) begin
          merged[at(2, k, Y_BIT) +: 10] = luma_line[10*(4+k) +: 10];
        end
        if (luma_mask_2[k]) begin
          merged[at(3, k, Y_BIT) +: 10] = luma_line[10*(8+k) +: 10];
        end
      end
    end

    // Clear the unused 4:2:2 chroma of groups s-1 and s at a band start,
    // because the held row there still has the band before or power-up values
    if (band_start && format_422) begin
      for (int j = 2; j < 4; j++) begin
        merged[at(j, 1, CB_BIT) +: 20] = '0;
        merged[at(j, 3, CB_BIT) +: 20] = '0;
      end
    end

    // Chroma: every sample of the line, since chroma edges never share a
    // group; a deferred line sits one group earlier. The group offset is a
    // loop constant because Yosys writes a part-select at a variable offset
    // as a shift by a negative amount, which Verilator reads as out of range.
    for (int offset = 0; offset < 2; offset++) begin
      if (cb_valid && cb_deferred != 1'(offset)) begin
        if (format_422) begin
          for (int j = 0; j < 4; j++) begin
            merged[at(j + offset, 0, CB_BIT) +: 10] = cb_line[10*(2*j)   +: 10];
            merged[at(j + offset, 2, CB_BIT) +: 10] = cb_line[10*(2*j+1) +: 10];
          end
        end else begin
          for (int k = 0; k < 4; k++) begin
            merged[at(1 + offset, k, CB_BIT) +: 10] = cb_line[10*k     +: 10];
            merged[at(2 + offset, k, CB_BIT) +: 10] = cb_line[10*(4+k) +: 10];
          end
        end
      end
      if (cr_valid && cr_deferred != 1'(offset)) begin
        if (format_422) begin
          for (int j = 0; j < 4; j++) begin
            merged[at(j + offset, 0, CR_BIT) +: 10] = cr_line[10*(2*j)   +: 10];
            merged[at(j + offset, 2, CR_BIT) +: 10] = cr_line[10*(2*j+1) +: 10];
          end
        end else begin
          for (int k = 0; k < 4; k++) begin
            merged[at(1 + offset, k, CR_BIT) +: 10] = cr_line[10*k     +: 10];
            merged[at(2 + offset, k, CR_BIT) +: 10] = cr_line[10*(4+k) +: 10];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Held groups
  // ==========================================================================

  for (genvar r = 0; r < 4; r++) begin : gen_row
    logic [GROUP-1:0] groups;
    logic             row_clk;

    dbf_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_valid & !flush & (line_row == 2'(r))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      groups <= merged[BEAT_WIDTH +: GROUP];
    end

    assign held[r] = groups;
  end

  // Finished groups: s-3 and, at the last step, s-2; at a flush the last two
  // groups of the band before
  assign emit_first  = (band_start | flush) ? current[BEAT_WIDTH   +: BEAT_WIDTH] : merged[0          +: BEAT_WIDTH];
  assign emit_second = (band_start | flush) ? current[2*BEAT_WIDTH +: BEAT_WIDTH] : merged[BEAT_WIDTH +: BEAT_WIDTH];

endmodule
