// ---------------------------------------------------------------------------
// dbf_strength_input.sv : parameter port, CTU position and stream framing
// ---------------------------------------------------------------------------

// Record beats A fall on even cycles of a free-running phase and beats B on
// odd ones, so that every record reaches the pipeline on the same cycle
// parity and the macro accesses of the pipeline never meet. A header enters
// no macro, so it is taken in any cycle, and par_in_ready holds steady while
// the port waits for one.
//
// The port drives only the beat state and par_in_ready. Every other register
// takes the beat from the port register in the next cycle, where the record
// counters still describe the record that the beat belongs to.
module dbf_strength_input
  import dbf_pkg::*;
  import dbf_strength_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Parameter port
  input  logic         par_in_valid,
  input  logic [63:0]  par_in_data,
  output logic         par_in_ready,

  // Live configuration
  input  logic         cfg_format_422,
  input  logic [12:0]  cfg_width,
  input  logic [12:0]  cfg_height,

  // CTU context
  output logic         ctx_valid,
  input  logic         ctx_ready,
  output ctu_context_t ctx,

  // Header position check
  output logic         mismatch_valid,
  output logic [6:0]   mismatch_expected_x,
  output logic [6:0]   mismatch_expected_y,
  output logic [6:0]   mismatch_received_x,
  output logic [6:0]   mismatch_received_y,
  output logic         ctu_accepted,

  // Record store positions for flow control
  input  logic [8:0]   vertical_read,
  input  logic [1:0][7:0] horizontal_read,

  // Records, one cycle after their second beat
  output logic         record_valid,
  output record_info_t record_info,
  output logic [63:0]  beat_a,
  output logic [63:0]  beat_b,
  output offsets_t     offsets [2]
);

  localparam logic [8:0] VERTICAL_WORDS   = 9'd128;
  localparam logic [7:0] HORIZONTAL_WORDS = 8'd128;
  localparam logic [2:0] WAIT_CYCLES      = 3'd4;

  typedef enum logic [2:0] {
    S_HEADER,
    S_WAIT,
    S_ABOVE_A,
    S_ABOVE_B,
    S_UNIT_A,
    S_UNIT_B
  } state_t;

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================

  logic        phase;
  logic        ready;
  state_t      state;
  state_t      state_next;
  logic        accept;
  logic        port_valid;
  state_t      port_state;
  logic [63:0] port_data;
  logic        take_header;
  logic        take_a;
  logic        take_b;

  // Beats taken during reset change nothing, the control state being reset
  assign par_in_ready = ready & rst_n;
  assign accept       = par_in_valid & ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= 1'b0;
      port_valid <= 1'b0;
      port_state <= S_HEADER;
    end else begin
      phase      <= !phase;
      port_valid <= accept;
      port_state <= state;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= par_in_data;
  end

  assign take_header = port_valid & (port_state == S_HEADER);
  assign take_a      = port_valid & ((port_state == S_ABOVE_A) | (port_state == S_UNIT_A));
  assign take_b      = port_valid & ((port_state == S_ABOVE_B) | (port_state == S_UNIT_B));

  // ==========================================================================
  // Picture and CTU position
  // ==========================================================================

  logic [6:0]  expected_x;
  logic [6:0]  expected_y;
  logic [6:0]  ctu_x;
  logic [6:0]  ctu_y;
  logic [12:0] picture_width;
  logic [12:0] picture_height;
  logic        format_422;
  logic        tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_x          <= '0;
      ctu_y          <= '0;
      picture_width  <= '0;
      picture_height <= '0;
      tag            <= 1'b0;
    end else if (take_header) begin
      ctu_x <= expected_x;
      ctu_y <= expected_y;
      tag   <= !tag;
      if ((expected_x == '0) & (expected_y == '0)) begin
        picture_width  <= cfg_width;
        picture_height <= cfg_height;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header & (expected_x == '0) & (expected_y == '0)) begin
      format_422 <= cfg_format_422;
    end
  end

  // Header fields of the current CTU, offsets per CTU parity
  logic header_disable;
  logic header_left_enable;
  logic header_top_enable;
  logic offsets_clk;

  always_ff @(posedge clk) begin
    if (take_header) begin
      header_disable     <= port_data[HDR_DISABLE];
      header_left_enable <= port_data[HDR_LEFT_EN];
      header_top_enable  <= port_data[HDR_TOP_EN];
    end
  end

  dbf_clock_gate u_offsets_gate (
    .clk       (clk),
    .enable    (take_header),
    .scan_en   (scan_en),
    .gated_clk (offsets_clk)
  );

  // The new CTU takes the parity that the CTUs in flight do not use
  always_ff @(posedge offsets_clk) begin
    offsets[!tag] <= port_data[HDR_TC_CR+4:HDR_BETA_Y];
  end

  // Position check
  assign mismatch_expected_x = ctu_x;
  assign mismatch_expected_y = ctu_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_valid      <= 1'b0;
      mismatch_received_x <= '0;
      mismatch_received_y <= '0;
      ctu_accepted        <= 1'b0;
    end else begin
      mismatch_valid <= take_header
                      & ((port_data[HDR_CTU_X+:7] != expected_x) | (port_data[HDR_CTU_Y+:7] != expected_y));
      ctu_accepted <= take_header;
      if (take_header) begin
        mismatch_received_x <= port_data[HDR_CTU_X+:7];
        mismatch_received_y <= port_data[HDR_CTU_Y+:7];
      end
    end
  end

  // ==========================================================================
  // CTU geometry, two and three cycles after the header
  // ==========================================================================

  logic [2:0]  wait_count;
  logic [3:0]  column;
  logic [3:0]  row;
  logic        last_column;
  logic        last_unit_row;
  logic [12:0] remaining_width;
  logic [12:0] remaining_height;
  logic [12:0] next_remaining_width;
  logic        geometry_last_in_row;
  logic        geometry_last_row;
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  geometry_width;
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0]  geometry_height;

  logic [4:0] groups;
  logic [4:0] unit_rows;
  logic [6:0] rows;
  logic       first_in_row;
  logic       first_row;
  logic       last_in_row;
  logic       last_row;
  logic       next_last_in_row;
  logic [3:0] next_half_groups;

  assign remaining_width      = picture_width - {ctu_x, 6'd0};
  assign remaining_height     = picture_height - {ctu_y, 6'd0};
  assign next_remaining_width = remaining_width - 13'd64;
  assign geometry_last_in_row = (remaining_width <= 13'd64);
  assign geometry_last_row    = (remaining_height <= 13'd64);
  assign geometry_width       = geometry_last_in_row ? remaining_width[6:0] : 7'd64;
  assign geometry_height      = geometry_last_row ? remaining_height[6:0] : 7'd64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups           <= '0;
      unit_rows        <= '0;
      first_in_row     <= 1'b0;
      first_row        <= 1'b0;
      last_in_row      <= 1'b0;
      last_row         <= 1'b0;
      next_last_in_row <= 1'b0;
      next_half_groups <= '0;
      expected_x       <= '0;
      expected_y       <= '0;
    end else if ((state == S_WAIT) & (wait_count == 3'd1)) begin
      groups           <= geometry_width[6:2];
      unit_rows        <= geometry_height[6:2];
      first_in_row     <= (ctu_x == '0);
      first_row        <= (ctu_y == '0);
      last_in_row      <= geometry_last_in_row;
      last_row         <= geometry_last_row;
      next_last_in_row <= (next_remaining_width <= 13'd64);
      next_half_groups <= next_remaining_width[6:3];
      expected_x       <= geometry_last_in_row ? 7'd0 : ctu_x + 7'd1;
      if (geometry_last_in_row) begin
        expected_y <= geometry_last_row ? 7'd0 : ctu_y + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_WAIT) & (wait_count == 3'd1)) begin
      rows <= geometry_height;
    end
  end

  // Context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= 1'b0;
    end else if ((state == S_WAIT) & (wait_count == 3'd2)) begin
      ctx_valid <= 1'b1;
    end else if (ctx_ready) begin
      ctx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_WAIT) & (wait_count == 3'd2)) begin
      ctx.format_422      <= format_422;
      ctx.last_in_picture <= last_in_row & last_row;
      ctx.last_row        <= last_row;
      ctx.first_row       <= first_row;
      ctx.last_in_row     <= last_in_row;
      ctx.first_in_row    <= first_in_row;
      ctx.rows            <= rows;
      ctx.groups          <= groups;
      ctx.ctu_x           <= ctu_x;
    end
  end

  // ==========================================================================
  // Horizontal record positions
  // ==========================================================================

  // A window row holds the previous CTU's last two groups, then the CTU's own
  // groups except its last two, in pairs. The last two groups of each row go
  // to the same row of the next window, whose base is known here because
  // every CTU that is not last in its row is 64 samples wide. Even and odd
  // unit rows go to the two halves of the queue, each with its own bases.
  logic            own_start;
  logic [3:0]      pairs_current;
  logic [3:0]      pairs_next;
  logic [1:0][7:0] own_row_base;
  logic [1:0][7:0] saved_row_base;
  logic [1:0][7:0] row_limit;
  logic            row_end;

  assign row_end = take_b & (port_state == S_UNIT_B) & last_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_current  <= '0;
      pairs_next     <= '0;
      own_row_base   <= '0;
      saved_row_base <= '0;
    end else if ((state == S_WAIT) & (wait_count == 3'd2)) begin
      pairs_current <= {3'd0, !first_in_row} + groups[4:1] - {3'd0, !last_in_row};
      pairs_next    <= next_last_in_row ? 4'd1 + next_half_groups : 4'd8;
      for (int h = 0; h < 2; h++) begin
        saved_row_base[h] <= own_row_base[h] + {1'b0, unit_rows, 2'b00} - (first_in_row ? {4'd0, unit_rows[4:1]} : 8'd0);
      end
    end else if (row_end) begin
      own_row_base[row[0]]   <= own_row_base[row[0]] + {4'd0, pairs_current};
      saved_row_base[row[0]] <= saved_row_base[row[0]] + {4'd0, pairs_next};
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_WAIT) & (wait_count == 3'd2)) begin
      own_start <= !first_in_row;
    end
  end

  // End of the words that the next unit row of each half writes. Unless the
  // CTU is last in its row, the highest of them is the word carried to the
  // next window.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n) begin
        row_limit[h] <= '0;
      end else if (last_in_row) begin
        row_limit[h] <= own_row_base[h] + {4'd0, pairs_current};
      end else begin
        row_limit[h] <= saved_row_base[h] + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic [8:0] vertical_reserved;
  logic [8:0] vertical_reserved_next;
  logic       vertical_space;
  logic [1:0] horizontal_fits;
  logic       horizontal_room;
  logic       room_taken;
  logic       room_held;
  logic       ctx_valid_next;
  logic       ready_next;

  assign last_column   = ({1'b0, column} == groups - 5'd1);
  assign last_unit_row = ({1'b0, row} == unit_rows - 5'd1);

  // Next state with and without a beat taken in this cycle. The port only
  // selects between the two, which keeps it two gates from the registers.
  state_t state_taken;
  state_t state_held;

  always_comb begin
    state_taken = state;
    case (state)
      S_HEADER: begin
        state_taken = S_WAIT;
      end
      S_ABOVE_A: begin
        state_taken = S_ABOVE_B;
      end
      S_ABOVE_B: begin
        if (last_column) begin
          state_taken = S_UNIT_A;
        end else begin
          state_taken = S_ABOVE_A;
        end
      end
      S_UNIT_A: begin
        state_taken = S_UNIT_B;
      end
      S_UNIT_B: begin
        if (last_column & last_unit_row) begin
          state_taken = S_HEADER;
        end else begin
          state_taken = S_UNIT_A;
        end
      end
      default: begin
        state_taken = state;
      end
    endcase
  end

  always_comb begin
    state_held = state;
    if ((state == S_WAIT) & (wait_count == WAIT_CYCLES)) begin
      if (first_row) begin
        state_held = S_UNIT_A;
      end else begin
        state_held = S_ABOVE_A;
      end
    end
  end

  always_comb begin
    if (accept) begin
      state_next = state_taken;
    end else begin
      state_next = state_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= S_HEADER;
      wait_count <= '0;
      column     <= '0;
      row        <= '0;
    end else begin
      state      <= state_next;
      wait_count <= (state == S_WAIT) ? wait_count + 3'd1 : 3'd0;
      if (take_b) begin
        column <= last_column ? 4'd0 : column + 4'd1;
        if ((port_state == S_UNIT_B) & last_column) begin
          row <= last_unit_row ? 4'd0 : row + 4'd1;
        end
      end
    end
  end

  // Flow control. A unit's first beat is taken only while both stores can
  // hold every word that it and the units before it write, without a word
  // that is not yet read being overwritten. A store may fill completely,
  // because a CTU's whole parameter stream must pass while its samples wait.
  // Only the first unit of a pair needs vertical space, as it reserves the
  // word of both. When the port takes a second beat, the next unit's column
  // parity is the opposite of the counter's.
  assign vertical_reserved_next = vertical_reserved + {8'd0, take_a & (port_state == S_UNIT_A) & !column[0]};
  assign vertical_space         = ((vertical_reserved_next - vertical_read) < VERTICAL_WORDS);

  // Each half is checked for the unit row that it writes next. In the last
  // unit row the other half waits for the next CTU and is not checked.
  for (genvar h = 0; h < 2; h++) begin : gen_fits
    assign horizontal_fits[h] = ((row_limit[h] - horizontal_read[h]) <= HORIZONTAL_WORDS);
  end

  assign horizontal_room = horizontal_fits[row[0]] & (horizontal_fits[!row[0]] | last_unit_row);
  assign ctx_valid_next  = ((state == S_WAIT) & (wait_count == 3'd2)) | (ctx_valid & !ctx_ready);

  // Ready for the kind of beat that a state takes, in the next cycle
  function automatic logic ready_for(input state_t next, input logic phase_now, input logic header_room,
                                     input logic unit_room);
    case (next)
      S_HEADER:  return header_room;
      S_ABOVE_A: return phase_now;
      S_UNIT_A:  return phase_now & unit_room;
      S_ABOVE_B: return !phase_now;
      S_UNIT_B:  return !phase_now;
      default:   return 1'b0;
    endcase
  endfunction

  assign room_taken = (vertical_space | !column[0]) & horizontal_room;
  assign room_held  = (vertical_space | column[0]) & horizontal_room;
  assign ready_next = accept ? ready_for(state_taken, phase, !ctx_valid_next, room_taken)
                             : ready_for(state_held, phase, !ctx_valid_next, room_held);

  // The ready register resets to 1, so that a header beat is taken in the
  // first cycle after reset; par_in_ready is held low by rst_n until then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready             <= 1'b1;
      vertical_reserved <= '0;
    end else begin
      ready             <= ready_next;
      vertical_reserved <= vertical_reserved_next;
    end
  end

  // Waiting for a header, the port is ready exactly while no context waits
  always @(posedge clk) begin
    if (rst_n && state == S_HEADER) begin
      assert (par_in_ready == !ctx_valid)
        else $error("par_in_ready %b while waiting for a header, ctx_valid %b", par_in_ready, ctx_valid);
    end
  end

  // ==========================================================================
  // Beat registers and record position
  // ==========================================================================

  logic beat_a_clk;

  dbf_clock_gate u_beat_a_gate (
    .clk       (clk),
    .enable    (take_a),
    .scan_en   (scan_en),
    .gated_clk (beat_a_clk)
  );

  always_ff @(posedge beat_a_clk) begin
    beat_a <= port_data;
  end

  // The second beat is used from the port register, with the first held
  assign beat_b       = port_data;
  assign record_valid = take_b;

  record_info_t info;
  logic         own_word;

  assign own_word = last_in_row | ({1'b0, column} < groups - 5'd2);

  always_comb begin
    info                    = '0;
    info.above              = (state == S_ABOVE_B);
    info.tag                = tag;
    info.row                = row;
    info.column             = column;
    info.ctu_x_odd          = ctu_x[0];
    info.ctu_x_half         = ctu_x[6:1];
    info.read_top           = !((row == '0) & first_row);
    info.read_left          = (column == '0) & !first_in_row;
    info.write_top          = !last_unit_row;
    info.write_left         = last_column & !last_in_row;
    info.write_line         = last_unit_row & !last_row & ((column[1:0] == 2'd3) | last_column);
    info.hold_line          = last_unit_row & !last_row & (column[1:0] != 2'd3);
    info.allowed_v          = !header_disable & !((column == '0) & (first_in_row | !header_left_enable));
    info.allowed_h          = !header_disable & !((row == '0) & (first_row | !header_top_enable));
    info.grid_v             = format_422 ? (column[1:0] == 2'd0) : !column[0];
    info.grid_h             = !row[0];
    info.ctb_boundary       = (row == '0) & !first_row;
    info.horizontal_own     = own_word;
    info.horizontal_address = own_word ? own_row_base[row[0]] + {7'd0, own_start} + {5'd0, column[3:1]}
                                       : saved_row_base[row[0]];
  end

  // Valid with the beat in the port register, the info being taken in the
  // cycle of the acceptance
  always_ff @(posedge clk) begin
    record_info <= info;
  end

endmodule
