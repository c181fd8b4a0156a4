// ---------------------------------------------------------------------------
// dbf_pix_in.sv : sample input register and CTU beat position
// ---------------------------------------------------------------------------

module dbf_pix_in
  import dbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pix_in_valid,
  input  logic [BEAT_WIDTH-1:0] pix_in_data,
  output logic                  pix_in_ready,

  input  logic                  ctx_valid,
  output logic                  ctx_ready,
  input  ctu_context_t          ctx,

  output logic                  beat_valid,
  input  logic                  beat_ready,
  output logic [BEAT_WIDTH-1:0] beat_data,
  output logic                  beat_ctu_first,
  output logic                  beat_band_first,
  output ctu_context_t          beat_ctx
);

  localparam int DEPTH = 2;

  // ==========================================================================
  // CTU contexts
  // ==========================================================================

  // The context of the CTU at the port, and the next one taken early so that
  // a CTU boundary costs no cycle
  ctu_context_t current_ctx;
  logic         current_valid;
  ctu_context_t next_ctx;
  logic         next_valid;

  // Position of the next beat at the port
  logic [1:0]   row;
  logic [3:0]   group;
  logic [3:0]   band;

  logic         push;
  logic         pop;
  logic         take_ctx;
  logic         last_row;
  logic         last_group;
  logic         last_band;
  logic         ctu_done;
  logic         current_valid_next;

  assign push       = pix_in_valid & pix_in_ready;
  assign pop        = beat_valid & beat_ready;
  assign ctx_ready  = rst_n & !next_valid;
  assign take_ctx   = ctx_valid & ctx_ready;

  assign last_row   = (row == 2'd3);
  assign last_group = ({1'b0, group} == current_ctx.groups - 5'd1);
  assign last_band  = ({1'b0, band} == current_ctx.rows[6:2] - 5'd1);
  assign ctu_done   = push & last_row & last_group & last_band;

  always_comb begin
    current_valid_next = current_valid;
    if (ctu_done) begin
      current_valid_next = next_valid | take_ctx;
    end else if (!current_valid) begin
      current_valid_next = take_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_ctx   <= '0;
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      current_valid <= current_valid_next;
      if (ctu_done) begin
        current_ctx <= next_valid ? next_ctx : ctx;
        next_valid  <= 1'b0;
      end else if (!current_valid) begin
        current_ctx <= ctx;
      end else if (take_ctx) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_valid && !ctu_done && take_ctx) begin
      next_ctx <= ctx;
    end
  end

  // Beat position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row   <= '0;
      group <= '0;
      band  <= '0;
    end else if (push) begin
      row <= row + 2'd1;
      if (last_row) begin
        group <= last_group ? 4'd0 : group + 4'd1;
        if (last_group) begin
          band <= last_band ? 4'd0 : band + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Input registers, two entries
  // ==========================================================================

  logic [DEPTH-1:0][BEAT_WIDTH-1:0] entry_data;
  logic [DEPTH-1:0]                 entry_ctu_first;
  logic [DEPTH-1:0]                 entry_band_first;
  ctu_context_t [DEPTH-1:0]         entry_ctx;
  logic                             write_pointer;
  logic                             read_pointer;
  logic [1:0]                       count;
  logic [1:0]                       count_next;
  logic [BEAT_WIDTH-1:0]            masked_data;

  // In 4:2:2 the chroma of pixels 1 and 3 is ignored, and zero from here on
  always_comb begin
    masked_data = pix_in_data;
    if (current_ctx.format_422) begin
      masked_data[59:40]   = '0;
      masked_data[119:100] = '0;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [BEAT_WIDTH-1:0] data;
    logic                  ctu_first;
    logic                  band_first;
    ctu_context_t          ctu;
    logic                  entry_clk;

    dbf_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push & (write_pointer == 1'(e))) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        ctu_first  <= 1'b0;
        band_first <= 1'b0;
      end else begin
        ctu_first  <= (row == 2'd0) & (group == 4'd0) & (band == 4'd0);
        band_first <= (row == 2'd0) & (group == 4'd0);
      end
    end

    always_ff @(posedge entry_clk) begin
      data <= masked_data;
      ctu  <= current_ctx;
    end

    assign entry_data[e]       = data;
    assign entry_ctu_first[e]  = ctu_first;
    assign entry_band_first[e] = band_first;
    assign entry_ctx[e]        = ctu;
  end

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // Ready is a register, so it leaves room for the beat that arrives in the
  // cycle after it falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      pix_in_ready  <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
      pix_in_ready  <= (count_next < 2'(DEPTH)) & current_valid_next;
    end
  end

  assign beat_valid      = (count != 2'd0);
  assign beat_data       = entry_data[read_pointer];
  assign beat_ctu_first  = entry_ctu_first[read_pointer];
  assign beat_band_first = entry_band_first[read_pointer];
  assign beat_ctx        = entry_ctx[read_pointer];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || count < 2'(DEPTH))
        else $error("sample input register overrun");
      assert (!push || current_valid)
        else $error("sample beat accepted without its CTU context");
    end
  end

endmodule
