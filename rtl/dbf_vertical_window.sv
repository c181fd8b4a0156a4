// ---------------------------------------------------------------------------
// dbf_vertical_window.sv : four-group sample window and left-edge groups
// ---------------------------------------------------------------------------

module dbf_vertical_window
  import dbf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Beats into the staging group
  input  logic                            write,
  input  logic [BEAT_WIDTH-1:0]           write_data,
  output logic                            can_write,

  // Moves at the start of a step
  input  logic                            shift_step,
  input  logic                            shift_band,
  input  logic                            shift_fill,
  output logic [2:0]                      staging_rows,
  output logic                            next_valid,

  // Left-edge groups read back from the working store
  input  logic                            left_write,
  input  logic                            left_group,
  input  logic [1:0]                      left_row,
  input  logic [BEAT_WIDTH-1:0]           left_data,

  // Groups s-2 to s+1 of step s, and the chroma of the first left group
  output logic [3:0][3:0][BEAT_WIDTH-1:0] window,
  output logic [3:0][79:0]                left_chroma
);

  // ==========================================================================
  // Staging group
  // ==========================================================================

  logic [3:0][BEAT_WIDTH-1:0] staging;
  logic [2:0]                 count;
  logic                       any_shift;
  logic [1:0]                 write_row;

  assign any_shift    = shift_step | shift_band | shift_fill;
  assign can_write    = (count != 3'd4) | any_shift;
  assign write_row    = any_shift ? 2'd0 : count[1:0];
  assign staging_rows = count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (any_shift) begin
      count <= {2'd0, write};
    end else begin
      count <= count + {2'd0, write};
    end
  end

  for (genvar r = 0; r < 4; r++) begin : gen_staging
    logic [BEAT_WIDTH-1:0] beat;
    logic                  staging_clk;

    dbf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & (write_row == 2'(r))),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      beat <= write_data;
    end

    assign staging[r] = beat;
  end

  // ==========================================================================
  // Left-edge groups
  // ==========================================================================

  logic [1:0][3:0][BEAT_WIDTH-1:0] left;

  for (genvar g = 0; g < 2; g++) begin : gen_left_group
    for (genvar r = 0; r < 4; r++) begin : gen_left_row
      logic [BEAT_WIDTH-1:0] beat;
      logic                  left_clk;

      dbf_clock_gate u_gate (
        .clk       (clk),
        .enable    (left_write & (left_group == 1'(g)) & (left_row == 2'(r))),
        .scan_en   (scan_en),
        .gated_clk (left_clk)
      );

      always_ff @(posedge left_clk) begin
        beat <= left_data;
      end

      assign left[g][r] = beat;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : gen_left_chroma
    for (genvar k = 0; k < 4; k++) begin : gen_pixel
      assign left_chroma[r][20*k +: 20] = left[0][r][30*k + 10 +: 20];
    end
  end

  // ==========================================================================
  // Window groups
  // ==========================================================================

  // A band starts with the two left groups in front of groups 0 and 1
  logic [3:0][BEAT_WIDTH-1:0] group_0_next;
  logic [3:0][BEAT_WIDTH-1:0] group_1_next;
  logic                       low_clk;
  logic                       high_clk;

  assign group_0_next = shift_band ? left[0] : window[1];
  assign group_1_next = shift_band ? left[1] : window[2];

  dbf_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (shift_step | shift_band),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  dbf_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (any_shift),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  logic [2:0][3:0][BEAT_WIDTH-1:0] low_groups;
  logic [3:0][BEAT_WIDTH-1:0]      high_group;

  always_ff @(posedge low_clk) begin
    low_groups[0] <= group_0_next;
    low_groups[1] <= group_1_next;
    low_groups[2] <= high_group;
  end

  always_ff @(posedge high_clk) begin
    high_group <= staging;
  end

  assign window = {high_group, low_groups};

  // Group s+1 is present; after the last step of a band it is the next
  // band's group 0, which may not have arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (any_shift) begin
      next_valid <= (count == 3'd4);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(shift_band || shift_fill) || count == 3'd4)
        else $error("window moved without a complete staging group");
      assert (!shift_step || count == 3'd4 || count == 3'd0)
        else $error("window step with a partial staging group");
      assert (!(shift_step && shift_band) && !(shift_fill && (shift_step || shift_band)))
        else $error("two window moves in one cycle");
      assert (!write || can_write)
        else $error("staging group overrun");
    end
  end

endmodule
