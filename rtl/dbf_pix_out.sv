// ---------------------------------------------------------------------------
// dbf_pix_out.sv : output window, luma delay and sample output port
// ---------------------------------------------------------------------------

module dbf_pix_out
  import dbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         pix_out_valid,
  output logic [119:0] pix_out_data,
  input  logic         pix_out_ready,

  input  logic [2:0]   rotation,

  // Index 0 is crossbar port 1, index 1 port 5
  output logic [1:0]   req_valid,
  output logic [1:0]   req_write,
  output logic [15:0]  req_address,
  output logic [239:0] req_data,
  input  logic [1:0]   rsp_valid,
  input  logic [239:0] rsp_data,

  output logic         release_valid,
  output logic         release_slot,
  output logic [3:0]   release_band,
  output logic         picture_done,

  input  logic         window_valid,
  output logic         window_ready,
  input  ctu_context_t window_context,
  input  logic [2:0]   done_windows,
  input  logic [4:0]   done_rows,
  output logic [2:0]   copied_windows,

  output logic         lb_read_valid,
  output logic [10:0]  lb_read_group,
  input  logic         lb_read_return,
  input  logic [239:0] lb_read_word,
  input  logic [79:0]  lb_read_chroma,
  output logic         lb_write_valid,
  output logic [10:0]  lb_write_group,
  output logic         lb_write_flush,
  output logic [239:0] lb_write_word,
  output logic [79:0]  lb_write_chroma
);

  localparam int BUFFERS = 5;
  localparam int INDEX   = $clog2(BUFFERS);
  localparam int GROUPS  = 18;

  // One column group of one band of four beat rows. A band j reads rows
  // 4j-2 to 4j+1 (R0 to R3); beat i carries the chroma of R[i] and the luma
  // of row 4j-4+i, which is R[i-2] or, for i < 2, the previous band's R2
  // and R3 kept per group
  typedef struct packed {
    logic        lb;
    logic [1:0]  exists;        // rows R0-R1 (bit 0) and R2-R3 (bit 1)
    logic [1:0]  first_beat;
    logic [4:0]  window_group;
    logic        slot;
    logic [3:1]  group;         // bit 0 is window_group[0]
    logic [4:0]  band;
    logic [10:1] lb_group;      // bit 0 is window_group[0]
    logic        band_last;
    logic        window_last;
    logic        picture_last;
    logic        subsampled;
    logic        parity;
    logic        release_previous;
    logic        release_own;
  } buffer_t;

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // Rotation of the next cycle from a local register: the crossbar's
  // counter advances by one every cycle, and its own output arrives late
  // and would fan out to every bank choice
  logic [2:0] next_rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_rotation <= 3'd1;
    end else begin
      next_rotation <= rotation + 3'd2;
    end
  end

  // ==========================================================================
  // Windows from the horizontal pass
  // ==========================================================================

  ctu_context_t [1:0] context_entry;
  logic         [1:0] context_count;
  logic               context_write;
  logic               context_read;
  logic               context_pop;
  ctu_context_t       next_context;

  assign window_ready = context_count != 2'd2;
  assign next_context = context_entry[context_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_entry <= '0;
      context_count <= '0;
      context_write <= 1'b0;
      context_read  <= 1'b0;
    end else begin
      if (window_valid && window_ready) begin
        context_entry[context_write] <= window_context;
        context_write                <= ~context_write;
      end
      if (context_pop) begin
        context_read <= ~context_read;
      end
      context_count <= context_count + 2'(window_valid & window_ready) - 2'(context_pop);
    end
  end

  // ==========================================================================
  // Window being allocated
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  ctu_context_t window;
  logic [10:0]  window_base;
  // verilator lint_on UNUSEDSIGNAL
  logic         window_active;
  logic [2:0]   window_index;
  logic [2:0]   next_window;
  logic [4:0]   window_groups;
  logic [4:0]   unit_rows;
  logic [4:0]   last_band;
  logic [4:0]   band;
  logic [4:0]   window_group;
  logic         window_start;
  logic         copy_ready;
  logic         allocate;
  logic         allocate_last;
  logic [2:0]   pass_lead;
  logic [4:0]   rows_needed;
  logic         rows_ready;

  assign window_start  = !window_active & (context_count != 2'd0) & copy_ready;
  assign context_pop   = window_start;
  assign allocate_last = (band == last_band) & (window_group == window_groups - 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window        <= '0;
      window_active <= 1'b0;
      window_index  <= '0;
      next_window   <= '0;
      window_groups <= '0;
      unit_rows     <= '0;
      last_band     <= '0;
      band          <= '0;
      window_group  <= '0;
    end else if (window_start) begin
      window        <= next_context;
      window_active <= 1'b1;
      window_index  <= next_window;
      next_window   <= next_window + 3'd1;
      window_groups <= (next_context.first_in_row ? 5'd0 : 5'd2) +
                       (next_context.last_in_row ? next_context.groups : next_context.groups - 5'd2);
      unit_rows     <= 5'(next_context.rows[6:2]);
      last_band     <= 5'(next_context.rows[6:2]) - (next_context.last_row ? 5'd0 : 5'd1);
      band          <= '0;
      window_group  <= '0;
    end else if (allocate) begin
      if (allocate_last) begin
        window_active <= 1'b0;
      end
      if (window_group == window_groups - 5'd1) begin
        window_group <= '0;
        band         <= band + 5'd1;
      end else begin
        window_group <= window_group + 5'd1;
      end
    end
  end

  // Line-buffer base, two groups left of the CTU except in the first
  // column. Only its upper bits are registered, without reset, because bits
  // 3 to 1 follow first_in_row and bit 0 is zero.
  logic [10:4] window_base_upper;

  always_ff @(posedge clk) begin
    if (window_start) begin
      window_base_upper <= next_context.first_in_row ? 7'd0 : next_context.ctu_x - 7'd1;
    end
  end

  assign window_base = {window_base_upper, {3{!window.first_in_row}}, 1'b0};

  // Band j may be read once the horizontal pass has finished edge 4j + 8
  assign pass_lead   = done_windows - window_index;
  assign rows_needed = (band + 5'd3 < unit_rows) ? band + 5'd3 : unit_rows;
  assign rows_ready  = ((pass_lead != 3'd0) && (pass_lead < 3'd4)) || (done_rows >= rows_needed);

  // ==========================================================================
  // Group buffers, allocated and emitted in output order
  // ==========================================================================

  buffer_t [BUFFERS-1:0]           buffer;
  logic    [BUFFERS-1:0]           buffer_valid;
  logic    [BUFFERS-1:0][3:0]      buffer_pending;
  logic    [BUFFERS-1:0]           buffer_lb_pending;
  logic    [BUFFERS-1:0][3:0]      buffer_present;
  logic    [BUFFERS-1:0][1:0]      buffer_beat;
  logic    [BUFFERS-1:0][3:0][119:0] buffer_row;
  logic    [BUFFERS-1:0][1:0][39:0]  buffer_lb_luma;
  logic    [INDEX-1:0]             allocate_pointer;
  logic    [INDEX-1:0]             emit_pointer;
  buffer_t                         fresh;
  logic                            push;

  function automatic logic [INDEX-1:0] next_index(input logic [INDEX-1:0] index, input int step);
    int sum;
    sum = int'(index) + step;
    return INDEX'((sum >= BUFFERS) ? sum - BUFFERS : sum);
  endfunction
  logic                            previous;
  logic                            top_band;
  logic                            bottom_band;
  logic                            emit_done;

  assign allocate = window_active & !buffer_valid[allocate_pointer] & rows_ready;

  always_comb begin
    previous    = !window.first_in_row && (window_group < 5'd2);
    top_band    = window.first_row && (band == 5'd0);
    bottom_band = window.last_row && (band == unit_rows);

    fresh.lb               = !window.first_row && (band == 5'd0);
    fresh.exists           = {top_band | !bottom_band, !top_band};
    fresh.first_beat       = top_band ? 2'd2 : 2'd0;
    fresh.window_group     = window_group;
    fresh.slot             = previous ? ~window_index[0] : window_index[0];
    fresh.group            = previous ? 3'b111 : 3'(window_group[3:1] - (window.first_in_row ? 4'd0 : 4'd1));
    fresh.band             = band;
    fresh.lb_group         = window_base[10:1] + 10'(window_group[4:1]);
    fresh.band_last        = window_group == window_groups - 5'd1;
    fresh.window_last      = allocate_last;
    fresh.picture_last     = allocate_last && window.last_in_picture;
    fresh.subsampled       = window.format_422;
    fresh.parity           = window_index[0];
    fresh.release_previous = !window.first_in_row;
    fresh.release_own      = window.last_in_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      emit_pointer     <= '0;
    end else begin
      if (allocate) begin
        allocate_pointer <= next_index(allocate_pointer, 1);
      end
      if (emit_done) begin
        emit_pointer <= next_index(emit_pointer, 1);
      end
    end
  end

  // ==========================================================================
  // Reads of port 5 in rotation order, oldest buffer first
  // ==========================================================================

  // Buffer f was allocated before buffer e. The array is unpacked, because
  // Icarus takes a variable index only in unpacked dimensions and in the
  // last packed one.
  logic [BUFFERS-1:0] older [BUFFERS];

  always_comb begin
    for (int e = 0; e < BUFFERS; e++) begin
      for (int f = 0; f < BUFFERS; f++) begin
        older[e][f] = next_index(INDEX'(f), BUFFERS - int'(emit_pointer)) < next_index(INDEX'(e), BUFFERS - int'(emit_pointer));
      end
    end
  end

  // Bank b holds row i = (b + 6 + 4 * ~(j[0] ^ g[0])) mod 8 of a buffer when
  // that value is below 4. The read for cycle t is chosen in cycle t - 2,
  // oldest buffer first, and its address formed in cycle t - 1
  logic [BUFFERS-1:0]      candidate;
  logic [BUFFERS-1:0]      chosen;
  logic [BUFFERS-1:0][1:0] candidate_row;
  logic                    choice_valid;
  logic [BUFFERS-1:0]      choice_pick;
  logic [INDEX-1:0]        choice_buffer;
  logic [1:0]              choice_row;
  logic                    read_request;
  logic [INDEX-1:0]        read_buffer;
  logic [1:0]              read_row;
  logic [7:0]              read_address;
  // verilator lint_off UNUSEDSIGNAL
  buffer_t                 selected;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    // verilator lint_off UNUSEDSIGNAL
    buffer_t    entry;
    // verilator lint_on UNUSEDSIGNAL
    logic [3:0] pending;
    logic [2:0] bank;
    logic [2:0] row;
    bank = next_rotation + 3'd6;
    for (int e = 0; e < BUFFERS; e++) begin
      entry            = buffer[e];
      pending          = buffer_pending[e];
      row              = bank + 3'd6 + {~(entry.band[0] ^ entry.window_group[0]), 2'b00};
      candidate_row[e] = row[1:0];
      candidate[e]     = buffer_valid[e] && !row[2] && pending[row[1:0]];
    end
    for (int e = 0; e < BUFFERS; e++) begin
      chosen[e] = candidate[e] && ((candidate & older[e]) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid  <= 1'b0;
      choice_pick   <= '0;
      choice_buffer <= '0;
      choice_row    <= '0;
    end else begin
      choice_valid <= candidate != '0;
      choice_pick  <= chosen;
      for (int e = 0; e < BUFFERS; e++) begin
        if (chosen[e]) begin
          choice_buffer <= INDEX'(e);
          choice_row    <= candidate_row[e];
        end
      end
    end
  end

  // Fields of the chosen buffer, by an AND-OR select
  always_comb begin
    // verilator lint_off UNUSEDSIGNAL
    logic [7:0] y;
    // verilator lint_on UNUSEDSIGNAL
    selected = '0;
    for (int e = 0; e < BUFFERS; e++) begin
      selected = selected | ({$bits(buffer_t){choice_pick[e]}} & buffer[e]);
    end
    y            = {1'b0, selected.band, 2'b00} - 8'd2 + 8'(choice_row);
    read_address = {selected.slot, y[5:3], selected.group, selected.window_group[0]};
  end

  assign read_request = choice_valid;
  assign read_buffer  = choice_buffer;
  assign read_row     = choice_row;

  // Line-buffer read held at rotation 0 mod 4
  logic                    lb_request;
  logic [BUFFERS-1:0]      lb_chosen;
  logic [INDEX-1:0]        lb_buffer;
  logic [10:0]             lb_selected_group;

  always_comb begin
    // verilator lint_off UNUSEDSIGNAL
    buffer_t            entry;
    // verilator lint_on UNUSEDSIGNAL
    logic [BUFFERS-1:0] waiting;
    waiting           = buffer_valid & buffer_lb_pending;
    lb_buffer         = '0;
    lb_selected_group = '0;
    for (int e = 0; e < BUFFERS; e++) begin
      entry             = buffer[e];
      lb_chosen[e]      = waiting[e] && ((waiting & older[e]) == '0) && (next_rotation[1:0] == 2'd0);
      lb_selected_group = lb_selected_group | ({11{lb_chosen[e]}} & {entry.lb_group, entry.window_group[0]});
      if (lb_chosen[e]) begin
        lb_buffer = INDEX'(e);
      end
    end
    lb_request = lb_chosen != '0;
  end

  // Tags of reads in flight: {valid, buffer, row} and {valid, buffer}
  logic [4:0][INDEX+2:0] read_tag;
  logic [5:0][INDEX:0]   lb_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag      <= '0;
      lb_read_valid <= 1'b0;
      lb_tag        <= '0;
    end else begin
      read_tag[0]  <= {read_request, read_buffer, read_row};
      for (int s = 1; s < 5; s++) begin
        read_tag[s] <= read_tag[s - 1];
      end
      lb_read_valid <= lb_request;
      lb_tag[0]     <= {lb_request, lb_buffer};
      for (int s = 1; s < 6; s++) begin
        lb_tag[s] <= lb_tag[s - 1];
      end
    end
  end

  assign req_valid[1] = read_tag[0][INDEX+2];

  // Addresses without reset
  always_ff @(posedge clk) begin
    req_address[15:8] <= read_address;
    if (lb_request) begin
      lb_read_group <= lb_selected_group;
    end
  end

  // ==========================================================================
  // Buffer state and rows
  // ==========================================================================

  logic             return_valid;
  logic [INDEX-1:0] return_buffer;
  logic [1:0]       return_row;
  logic             lb_valid;
  logic [INDEX-1:0] lb_return_buffer;

  assign return_valid     = read_tag[4][INDEX+2];
  assign return_buffer    = read_tag[4][INDEX+1:2];
  assign return_row       = read_tag[4][1:0];
  assign lb_valid         = lb_read_return;
  assign lb_return_buffer = lb_tag[5][INDEX-1:0];

  // One process per buffer, so that every index below is a constant for Icarus
  for (genvar e = 0; e < BUFFERS; e++) begin : gen_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer[e]            <= '0;
        buffer_valid[e]      <= 1'b0;
        buffer_pending[e]    <= '0;
        buffer_lb_pending[e] <= 1'b0;
        buffer_present[e]    <= '0;
        buffer_beat[e]       <= '0;
      end else if (allocate && allocate_pointer == INDEX'(e)) begin
        buffer[e]            <= fresh;
        buffer_valid[e]      <= 1'b1;
        buffer_pending[e]    <= fresh.lb ? 4'b1100 : {{2{fresh.exists[1]}}, {2{fresh.exists[0]}}};
        buffer_lb_pending[e] <= fresh.lb;
        buffer_present[e]    <= '0;
        buffer_beat[e]       <= fresh.first_beat;
      end else begin
        if (push && emit_pointer == INDEX'(e)) begin
          buffer_beat[e] <= buffer_beat[e] + 2'd1;
        end
        if (emit_done && emit_pointer == INDEX'(e)) begin
          buffer_valid[e] <= 1'b0;
        end
        if (chosen[e]) begin
          buffer_pending[e][candidate_row[e]] <= 1'b0;
        end
        if (lb_chosen[e]) begin
          buffer_lb_pending[e] <= 1'b0;
        end
        if (return_valid && return_buffer == INDEX'(e)) begin
          buffer_present[e][return_row] <= 1'b1;
        end
        if (lb_valid && lb_return_buffer == INDEX'(e)) begin
          buffer_present[e][1:0] <= 2'b11;
        end
      end
    end
  end

  for (genvar e = 0; e < BUFFERS; e++) begin : gen_buffer
    for (genvar i = 0; i < 4; i++) begin : gen_row
      logic         row_clk;
      logic         load_read;
      logic         load_lb;
      logic [119:0] row;

      assign load_read = return_valid & (return_buffer == INDEX'(e)) & (return_row == 2'(i));
      assign load_lb   = (i < 2) & lb_valid & (lb_return_buffer == INDEX'(e));

      dbf_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (load_read | load_lb),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      // Line-buffer rows 62 (luma from word A, chroma from word B) and 63
      always_ff @(posedge row_clk) begin
        if (load_read) begin
          row <= rsp_data[120 +: 120];
        end else if (i == 0) begin
          for (int k = 0; k < 4; k++) begin
            row[30*k +: 10]      <= lb_read_word[200 + 10*k +: 10];
            row[30*k + 10 +: 20] <= lb_read_chroma[20*k +: 20];
          end
        end else begin
          row <= lb_read_word[119:0];
        end
      end

      assign buffer_row[e][i] = row;
    end

    // Luma of rows 60 and 61 for the first two beats
    logic            lb_luma_clk;
    logic [1:0][39:0] lb_luma;

    dbf_clock_gate u_lb_luma_gate (
      .clk       (clk),
      .enable    (lb_valid & (lb_return_buffer == INDEX'(e))),
      .scan_en   (scan_en),
      .gated_clk (lb_luma_clk)
    );

    always_ff @(posedge lb_luma_clk) begin
      lb_luma <= lb_read_word[199:120];
    end

    assign buffer_lb_luma[e] = lb_luma;
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  logic [GROUPS-1:0][1:0][39:0] delayed_luma;
  // verilator lint_off UNUSEDSIGNAL
  buffer_t                      emit;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]                   emit_beat;
  logic                         emit_ready;
  logic                         push_ready;
  logic [119:0]                 push_data;
  logic                         push_last;
  logic [3:0][119:0]            emit_row;
  logic [1:0][39:0]             emit_delayed;

  logic [BUFFERS-1:0]           emit_pick;
  logic [3:0]                   emit_present;
  logic [3:0]                   emit_exists;
  logic                         emit_valid;
  logic [1:0][39:0]             emit_lb_luma;

  // The emitted buffer as a one-hot register, beside emit_pointer, so that
  // its wide selects start from a flip-flop rather than a decoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_pick <= BUFFERS'(1);
    end else if (emit_done) begin
      emit_pick <= {emit_pick[BUFFERS-2:0], emit_pick[BUFFERS-1]};
    end
  end

  // The emitted buffer's fields, by AND-OR selects
  always_comb begin
    emit         = '0;
    emit_beat    = '0;
    emit_row     = '0;
    emit_present = '0;
    emit_valid   = 1'b0;
    emit_lb_luma = '0;
    for (int e = 0; e < BUFFERS; e++) begin
      emit         = emit         | ({$bits(buffer_t){emit_pick[e]}} & buffer[e]);
      emit_beat    = emit_beat    | ({2{emit_pick[e]}} & buffer_beat[e]);
      emit_row     = emit_row     | ({480{emit_pick[e]}} & buffer_row[e]);
      emit_present = emit_present | ({4{emit_pick[e]}} & buffer_present[e]);
      emit_valid   = emit_valid   | (emit_pick[e] & buffer_valid[e]);
      emit_lb_luma = emit_lb_luma | ({80{emit_pick[e]}} & buffer_lb_luma[e]);
    end
    emit_delayed = '0;
    for (int g = 0; g < GROUPS; g++) begin
      emit_delayed = emit_delayed | ({80{emit.window_group == 5'(g)}} & delayed_luma[g]);
    end
  end

  // The chroma row must have arrived; the luma rows came before it
  assign emit_exists = {{2{emit.exists[1]}}, {2{emit.exists[0]}}};
  assign emit_ready  = emit_valid & (emit_present[emit_beat] | !emit_exists[emit_beat]);
  assign push       = emit_ready & push_ready;
  assign emit_done  = push & (emit_beat == 2'd3);
  assign push_last  = emit_done & emit.picture_last;

  // Beat i: chroma of R[i], luma of R[i-2] or of the row two above R0
  always_comb begin
    logic [119:0] row;
    logic [39:0]  luma;
    logic [79:0]  chroma;
    luma   = '0;
    chroma = '0;
    for (int i = 0; i < 4; i++) begin
      row = emit_row[i];
      for (int k = 0; k < 4; k++) begin
        if (!emit.subsampled || k % 2 == 0) begin
          chroma[20*k +: 20] = chroma[20*k +: 20] | ({20{emit_beat == 2'(i) && emit_exists[i]}} & row[30*k + 10 +: 20]);
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      row = emit_row[i];
      for (int k = 0; k < 4; k++) begin
        luma[10*k +: 10] = luma[10*k +: 10] | ({10{emit_beat == 2'(i + 2) && emit_exists[i]}} & row[30*k +: 10]);
      end
      luma = luma | ({40{emit_beat == 2'(i) && emit.lb}} & emit_lb_luma[i]);
      luma = luma | ({40{emit_beat == 2'(i) && !emit.lb}} & emit_delayed[i]);
    end
    for (int k = 0; k < 4; k++) begin
      push_data[30*k +: 10]      = luma[10*k +: 10];
      push_data[30*k + 10 +: 20] = chroma[20*k +: 20];
    end
  end

  // Luma of R2 and R3 kept for the first two beats of the next band. It is
  // staged in a register at the last beat and written a cycle later, which
  // keeps the group decode off the emission path
  logic             delay_write;
  logic [4:0]       delay_group;
  logic [1:0][39:0] delay_luma;
  logic             delay_luma_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_write <= 1'b0;
    end else begin
      delay_write <= emit_done;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_done) begin
      delay_group <= emit.window_group;
    end
  end

  dbf_clock_gate u_delay_luma_gate (
    .clk       (clk),
    .enable    (emit_done),
    .scan_en   (scan_en),
    .gated_clk (delay_luma_clk)
  );

  always_ff @(posedge delay_luma_clk) begin
    for (int k = 0; k < 4; k++) begin
      delay_luma[0][10*k +: 10] <= emit_row[2][30*k +: 10];
      delay_luma[1][10*k +: 10] <= emit_row[3][30*k +: 10];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_delay
    logic             delay_clk;
    logic             load;
    logic [1:0][39:0] luma;

    assign load = delay_write & (delay_group == 5'(g));

    dbf_clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      luma <= delay_luma;
    end

    assign delayed_luma[g] = luma;
  end

  // ==========================================================================
  // Compose register, output register and a skid register behind it
  // ==========================================================================

  // A composed beat waits in its own register, so that the wide buffer
  // selects end there; it moves on whenever the skid register is empty
  logic         compose_valid;
  logic [119:0] compose_data;
  logic         compose_last;
  logic         compose_clk;
  logic         drain;
  logic         skid_valid;
  logic [119:0] skid_data;
  logic         skid_last;
  logic         out_last;
  logic         take;
  logic         head_load;
  logic         skid_load;
  logic         head_clk;
  logic         skid_clk;

  assign drain      = compose_valid & !skid_valid;
  assign push_ready = !(compose_valid & skid_valid);
  assign take       = pix_out_valid & pix_out_ready;
  assign head_load  = !pix_out_valid | take;
  assign skid_load  = drain & !head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compose_valid <= 1'b0;
      compose_last  <= 1'b0;
    end else if (push) begin
      compose_valid <= 1'b1;
      compose_last  <= push_last;
    end else if (drain) begin
      compose_valid <= 1'b0;
    end
  end

  dbf_clock_gate u_compose_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (compose_clk)
  );

  always_ff @(posedge compose_clk) begin
    compose_data <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      out_last      <= 1'b0;
      skid_valid    <= 1'b0;
      skid_last     <= 1'b0;
      picture_done  <= 1'b0;
    end else begin
      if (head_load) begin
        pix_out_valid <= skid_valid | drain;
        out_last      <= skid_valid ? skid_last : compose_last;
        skid_valid    <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
        skid_last  <= compose_last;
      end
      picture_done <= take & out_last;
    end
  end

  dbf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load & (skid_valid | drain)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      pix_out_data <= skid_data;
    end else begin
      pix_out_data <= compose_data;
    end
  end

  dbf_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= compose_data;
  end

  // ==========================================================================
  // Copy of rows 60 to 63, one window at a time after its first band
  // ==========================================================================

  logic [2:0] read_windows;
  logic       copy_release;
  logic       copy_release_previous;
  logic       copy_release_own;
  logic       copy_release_parity;

  // End of a band, registered at its last beat: {band 0, later band,
  // own CTU, previous CTU, window parity, band}
  logic       band_end_first;
  logic       band_end_later;
  logic       band_end_own;
  logic       band_end_previous;
  logic       band_end_parity;
  logic [3:0] band_end_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_end_first    <= 1'b0;
      band_end_later    <= 1'b0;
      band_end_own      <= 1'b0;
      band_end_previous <= 1'b0;
      band_end_parity   <= 1'b0;
      band_end_number   <= '0;
    end else begin
      band_end_first <= emit_done & emit.band_last & (emit.band == 5'd0);
      band_end_later <= emit_done & emit.band_last & (emit.band != 5'd0);
      if (emit_done) begin
        band_end_own      <= emit.release_own;
        band_end_previous <= emit.release_previous;
        band_end_parity   <= emit.parity;
        band_end_number   <= 4'(emit.band - 5'd1);
      end
    end
  end

  // Windows whose line-buffer rows have all been read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_windows <= '0;
    end else if (band_end_first) begin
      read_windows <= read_windows + 3'd1;
    end
  end

  dbf_pix_out_copy u_copy (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .next_rotation      (next_rotation),
    .entry_valid        (window_start),
    .entry_ready        (copy_ready),
    .entry_copy         (!next_context.last_row),
    .entry_window       (next_window),
    .entry_groups       ((next_context.first_in_row ? 5'd0 : 5'd2) +
                         (next_context.last_in_row ? next_context.groups : next_context.groups - 5'd2)),
    .entry_base         (next_context.first_in_row ? 11'd0 : {next_context.ctu_x, 4'd0} - 11'd2),
    .entry_first_in_row (next_context.first_in_row),
    .entry_last_in_row  (next_context.last_in_row),
    .read_windows       (read_windows),
    .done_windows       (done_windows),
    .req_valid          (req_valid[0]),
    .req_address        (req_address[7:0]),
    .rsp_valid          (rsp_valid[0]),
    .rsp_data           (rsp_data[119:0]),
    .lb_write_valid     (lb_write_valid),
    .lb_write_group     (lb_write_group),
    .lb_write_flush     (lb_write_flush),
    .lb_write_word      (lb_write_word),
    .lb_write_chroma    (lb_write_chroma),
    .copied_windows     (copied_windows),
    .release_request    (copy_release),
    .release_previous   (copy_release_previous),
    .release_own        (copy_release_own),
    .release_parity     (copy_release_parity)
  );

  assign req_write = 2'b00;
  assign req_data  = '0;

  // ==========================================================================
  // Release of slot bands
  // ==========================================================================

  // Band j - 1 of a slot is free once band j of every window that reads it
  // has been read; the last band of a CTU row above the bottom one waits for
  // the copy. A window releases the previous CTU (its first two groups) and,
  // at the end of a row, its own CTU.
  logic [1:0] band_pending;
  logic       band_parity;
  logic [3:0] band_number;
  logic [1:0] copy_pending;
  logic       copy_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_pending  <= '0;
      band_parity   <= 1'b0;
      band_number   <= '0;
      copy_pending  <= '0;
      copy_parity   <= 1'b0;
      release_valid <= 1'b0;
      release_slot  <= 1'b0;
      release_band  <= '0;
    end else begin
      release_valid <= 1'b0;
      if (band_pending[0]) begin
        release_valid   <= 1'b1;
        release_slot    <= ~band_parity;
        release_band    <= band_number;
        band_pending[0] <= 1'b0;
      end else if (band_pending[1]) begin
        release_valid   <= 1'b1;
        release_slot    <= band_parity;
        release_band    <= band_number;
        band_pending[1] <= 1'b0;
      end else if (copy_pending[0]) begin
        release_valid   <= 1'b1;
        release_slot    <= ~copy_parity;
        release_band    <= 4'd15;
        copy_pending[0] <= 1'b0;
      end else if (copy_pending[1]) begin
        release_valid   <= 1'b1;
        release_slot    <= copy_parity;
        release_band    <= 4'd15;
        copy_pending[1] <= 1'b0;
      end
      if (band_end_later) begin
        band_pending <= {band_end_own, band_end_previous};
        band_parity  <= band_end_parity;
        band_number  <= band_end_number;
      end
      if (copy_release) begin
        copy_pending <= {copy_release_own, copy_release_previous};
        copy_parity  <= copy_release_parity;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (next_rotation == rotation + 3'd1)
        else $error("local rotation lost step with the crossbar");
      assert (!(band_end_later && band_pending != 2'b00))
        else $error("band release overrun");
      assert (!(copy_release && copy_pending != 2'b00))
        else $error("copy release overrun");
      assert (!(read_tag[4][INDEX+2] ^ rsp_valid[1]))
        else $error("port 5 return does not match its request");
      assert (!(lb_tag[5][INDEX] ^ lb_read_return))
        else $error("line-buffer return does not match its request");
    end
  end

endmodule
