// ---------------------------------------------------------------------------
// dbf_strength.sv : boundary strength unit and parameter line store
// ---------------------------------------------------------------------------

// The four 256x128 macros are used as follows. The line store keeps 26 bits
// per unit, four units to a word, so that it fits in two macros, and the
// other two hold the edge record queues.
//
//   Macro              Words 0 to 239                    Words 240 to 255
//   line macro 0       line store, even CTU columns      units of even rows
//   line macro 1       line store, odd CTU columns       units of odd rows and
//                                                        of the row above
//   vertical store     vertical records, words 0 to 127  left column
//   horizontal store   horizontal records                horizontal records
//
// A record is read from the macros in the cycle after its second beat
// (stage 0) and its own unit is written back three cycles later (stage 3).
// Stage 0 always falls on one cycle parity and stage 3 on the other, so
// reads and write-backs never meet. A unit row is read by the row below it
// at least four cycles after it was written, and the line store of a CTU is
// read by its above records before its own last unit row overwrites it.
//
// The edge engine takes the vertical edge of a unit in stage 2 and its
// horizontal edge in stage 3, and needs four cycles for each.
module dbf_strength
  import dbf_pkg::*;
  import dbf_strength_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 par_in_valid,
  input  logic [63:0]          par_in_data,
  output logic                 par_in_ready,

  input  logic                 cfg_format_422,
  input  logic [12:0]          cfg_width,
  input  logic [12:0]          cfg_height,
  input  logic [3*76*7-1:0]    cqp_table,

  output logic                 ctx_valid,
  input  logic                 ctx_ready,
  output ctu_context_t         ctx,

  output logic                 vrec_valid,
  input  logic                 vrec_ready,
  output edge_record_t         vrec,

  output logic                 hrec_even_valid,
  input  logic                 hrec_even_ready,
  output edge_record_t         hrec_even,
  output logic                 hrec_odd_valid,
  input  logic                 hrec_odd_ready,
  output edge_record_t         hrec_odd,

  output logic                 mismatch_valid,
  output logic [6:0]           mismatch_expected_x,
  output logic [6:0]           mismatch_expected_y,
  output logic [6:0]           mismatch_received_x,
  output logic [6:0]           mismatch_received_y,
  output logic                 ctu_accepted
);

  localparam logic [3:0] UNIT_AREA      = 4'hF;
  localparam int         PAD_WIDTH      = 128 - SIDE_WIDTH;
  localparam int         SLOT_PAD_WIDTH = LINE_SLOT_WIDTH - LINE_ENTRY_WIDTH;

  // Edge flags of one direction
  typedef struct packed {
    logic       transform;
    logic       prediction;
    logic       chroma;
    logic [2:0] len_p;
    logic [2:0] len_q;
    logic       long_p;
    logic       long_q;
  } edge_flags_t;

  // ==========================================================================
  // Parameter port and framing
  // ==========================================================================

  logic         record_valid;
  record_info_t record_info;
  logic [63:0]  beat_a;
  logic [63:0]  beat_b;
  offsets_t     offsets [2];
  logic [8:0]   vertical_read;
  logic [1:0][7:0] horizontal_read;

  dbf_strength_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .par_in_valid        (par_in_valid),
    .par_in_data         (par_in_data),
    .par_in_ready        (par_in_ready),
    .cfg_format_422      (cfg_format_422),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .ctx_valid           (ctx_valid),
    .ctx_ready           (ctx_ready),
    .ctx                 (ctx),
    .mismatch_valid      (mismatch_valid),
    .mismatch_expected_x (mismatch_expected_x),
    .mismatch_expected_y (mismatch_expected_y),
    .mismatch_received_x (mismatch_received_x),
    .mismatch_received_y (mismatch_received_y),
    .ctu_accepted        (ctu_accepted),
    .vertical_read       (vertical_read),
    .horizontal_read     (horizontal_read),
    .record_valid        (record_valid),
    .record_info         (record_info),
    .beat_a              (beat_a),
    .beat_b              (beat_b),
    .offsets             (offsets)
  );

  // ==========================================================================
  // Stage 0: unit fields and macro reads
  // ==========================================================================

  // Luma filter length: code 2 means 5 on a transform edge and 2 on a
  // subblock edge that is not one
  function automatic logic [2:0] luma_length(input logic [1:0] code, input logic transform);
    if ((code == 2'd2) & !transform) begin
      return 3'd2;
    end
    return {code, 1'b1};
  endfunction

  logic [1:0]  unit_mode;
  logic        unit_inter;
  logic        unit_ibc;
  logic        unit_list0;
  logic        unit_list1;
  motion_t     unit_motion;
  edge_flags_t unit_edge_v;
  edge_flags_t unit_edge_h;
  logic [2:0]  unit_len_h_p;

  assign unit_mode  = beat_a[RA_MODE+:2];
  assign unit_inter = (unit_mode == 2'(MODE_INTER));
  assign unit_ibc   = (unit_mode == 2'(MODE_IBC));
  assign unit_list0 = unit_inter & beat_a[RA_PRED_L0];
  assign unit_list1 = unit_inter & beat_a[RA_PRED_L1];

  // IBC refers to the current picture through list 0
  always_comb begin
    unit_motion = '0;
    if (unit_ibc) begin
      unit_motion.ref0 = 5'b10000;
    end else if (unit_list0) begin
      unit_motion.ref0 = {1'b1, beat_a[RA_REF_L0+:4]};
    end
    if (unit_list1) begin
      unit_motion.ref1 = {1'b1, beat_a[RA_REF_L1+:4]};
    end
    if (unit_ibc | unit_list0) begin
      unit_motion.mv0_x = beat_b[RB_MV0_X+:18];
      unit_motion.mv0_y = beat_b[RB_MV0_Y+:18];
    end
    if (unit_list1) begin
      unit_motion.mv1_x = beat_b[RB_MV1_X+:18];
      unit_motion.mv1_y = {beat_a[RA_MV1_Y_HIGH+:8], beat_b[RB_MV1_Y_LOW+:10]};
    end
  end

  // The block limits maxFilterLengthP to 3 on a CTU row boundary
  assign unit_len_h_p = luma_length(beat_a[RA_LEN_H_P+:2], beat_a[RA_TEDGE_H]);

  always_comb begin
    unit_edge_v.transform  = beat_a[RA_TEDGE_V];
    unit_edge_v.prediction = beat_a[RA_PEDGE_V];
    unit_edge_v.chroma     = beat_a[RA_CEDGE_V];
    unit_edge_v.len_p      = luma_length(beat_a[RA_LEN_V_P+:2], beat_a[RA_TEDGE_V]);
    unit_edge_v.len_q      = luma_length(beat_a[RA_LEN_V_Q+:2], beat_a[RA_TEDGE_V]);
    unit_edge_v.long_p     = beat_a[RA_CLEN_V_P];
    unit_edge_v.long_q     = beat_a[RA_CLEN_V_Q];
    unit_edge_h.transform  = beat_a[RA_TEDGE_H];
    unit_edge_h.prediction = beat_a[RA_PEDGE_H];
    unit_edge_h.chroma     = beat_a[RA_CEDGE_H];
    unit_edge_h.len_p      = (record_info.ctb_boundary & (unit_len_h_p > 3'd3)) ? 3'd3 : unit_len_h_p;
    unit_edge_h.len_q      = luma_length(beat_a[RA_LEN_H_Q+:2], beat_a[RA_TEDGE_H]);
    unit_edge_h.long_p     = beat_a[RA_CLEN_H_P];
    unit_edge_h.long_q     = beat_a[RA_CLEN_H_Q];
  end

  // Chroma QP of the unit, ready in stage 2
  logic [6:0] unit_qp_cb;
  logic [6:0] unit_qp_cr;

  // Edge engine signals shared with the chroma map
  logic        engine2_tag;
  logic        engine3_tag;
  // verilator lint_off UNUSEDSIGNAL
  offsets_t    luma_offsets;
  offsets_t    chroma_offsets;
  // verilator lint_on UNUSEDSIGNAL
  side_t       engine_p;
  side_t       current_side;
  logic [1:0]  current_mode;
  logic [4:0]  current_flags;
  logic [6:0]  current_qp_y;
  motion_t     current_motion;
  logic [6:0]  current_qp_cb;
  logic [6:0]  current_qp_cr;
  edge_flags_t engine_edge;
  logic        engine_allowed;
  logic        engine_grid;
  logic        chroma_cb_enable;
  logic [6:0]  chroma_cb_beta;
  logic [8:0]  chroma_cb_tc;
  logic        chroma_cr_enable;
  logic [6:0]  chroma_cr_beta;
  logic [8:0]  chroma_cr_tc;
  logic        chroma_long_p;
  logic        chroma_long_q;

  dbf_chroma_map u_chroma_map (
    .clk            (clk),
    .cqp_table      (cqp_table),
    .unit_qp        (beat_a[RA_DUAL_TREE] ? beat_b[RB_QP_C+:7] : beat_a[RA_QP_Y+:7]),
    .unit_offset_cb (beat_a[RA_CQP_CB+:6]),
    .unit_offset_cr (beat_a[RA_CQP_CR+:6]),
    .unit_joint     (beat_a[RA_JOINT_CBCR]),
    .unit_qp_cb     (unit_qp_cb),
    .unit_qp_cr     (unit_qp_cr),
    .edge_exists    (engine_edge.chroma & engine_grid),
    .edge_allowed   (engine_allowed),
    .edge_long_p    (engine_edge.long_p),
    .edge_long_q    (engine_edge.long_q),
    .mode_p         (engine_p.mode),
    .mode_q         (current_side.mode),
    .line_p         (engine_p.line),
    .line_q         (current_side.line),
    .qp_q_cb        (current_qp_cb),
    .qp_q_cr        (current_qp_cr),
    .beta_offset_cb (chroma_offsets.beta_cb),
    .tc_offset_cb   (chroma_offsets.tc_cb),
    .beta_offset_cr (chroma_offsets.beta_cr),
    .tc_offset_cr   (chroma_offsets.tc_cr),
    .cb_enable      (chroma_cb_enable),
    .cb_beta        (chroma_cb_beta),
    .cb_tc          (chroma_cb_tc),
    .cr_enable      (chroma_cr_enable),
    .cr_beta        (chroma_cr_beta),
    .cr_tc          (chroma_cr_tc),
    .long_p         (chroma_long_p),
    .long_q         (chroma_long_q)
  );

  // ==========================================================================
  // Stage 1 register
  // ==========================================================================

  logic         stage1_valid;
  logic         stage1_clk;
  record_info_t stage1_info;
  logic [1:0]   stage1_mode;
  logic [4:0]   stage1_flags;
  logic [6:0]   stage1_qp_y;
  motion_t      stage1_motion;
  edge_flags_t  stage1_edge_v;
  edge_flags_t  stage1_edge_h;

  dbf_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (record_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_info  <= record_info;
    stage1_mode  <= unit_mode;
    stage1_flags <= {beat_a[RA_BDPCM_Y],
                      beat_a[RA_BDPCM_C],
                      beat_a[RA_CBF_Y],
                      beat_a[RA_CBF_CB] | beat_a[RA_JOINT_CBCR],
                      beat_a[RA_CBF_CR] | beat_a[RA_JOINT_CBCR]};
    stage1_qp_y   <= beat_a[RA_QP_Y+:7];
    stage1_motion <= unit_motion;
    stage1_edge_v <= unit_edge_v;
    stage1_edge_h <= unit_edge_h;
  end

  // ==========================================================================
  // Pipeline valid and record position
  // ==========================================================================

  logic         stage2_valid;
  logic         stage3_valid;
  // verilator lint_off UNUSEDSIGNAL
  record_info_t stage2_info;
  record_info_t stage3_info;
  // verilator lint_on UNUSEDSIGNAL
  logic         unit0;
  logic         above0;
  logic         unit1;
  logic         unit2;
  logic         unit3;
  logic         above3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= record_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // The stage 2 position stays until the next record reaches stage 2, which
  // is after stage 3 of this one
  assign stage3_info = stage2_info;

  assign unit0  = record_valid & !record_info.above;
  assign above0 = record_valid & record_info.above;
  assign unit1  = stage1_valid & !stage1_info.above;
  assign unit2  = stage2_valid & !stage2_info.above;
  assign unit3  = stage3_valid & !stage3_info.above;
  assign above3 = stage3_valid & stage3_info.above;

  // ==========================================================================
  // Line-store macros
  // ==========================================================================

  logic [127:0] line_rdata [2];
  logic [127:0] line_word;
  line_entry_t  line_hold [3];

  // Four units of the bottom row, the last from the current record
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if ((slot == 3) | (2'(slot) == stage3_info.column[1:0])) begin
        line_word[LINE_SLOT_WIDTH*slot +: LINE_SLOT_WIDTH] = {{SLOT_PAD_WIDTH{1'b0}}, current_side.line};
      end else begin
        line_word[LINE_SLOT_WIDTH*slot +: LINE_SLOT_WIDTH] = {{SLOT_PAD_WIDTH{1'b0}}, line_hold[slot]};
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : gen_line

    logic       read_unit;
    logic       read_above;
    logic       write_unit;
    logic       write_above;
    logic       write_line;
    logic       sram_ce;
    logic       sram_we;
    logic [7:0] sram_address;
    logic       select_line;

    // Row r reads row r - 1, the above records counting as row -1
    assign read_unit   = unit0 & record_info.read_top & (record_info.row[0] != 1'(m));
    assign read_above  = above0 & (record_info.ctu_x_odd == 1'(m));
    assign write_unit  = unit3 & stage3_info.write_top & (stage3_info.row[0] == 1'(m));
    assign write_above = above3 & (m == 1);
    assign write_line  = unit3 & stage3_info.write_line & (stage3_info.ctu_x_odd == 1'(m));
    assign sram_ce     = read_unit | read_above | write_unit | write_above | write_line;
    assign sram_we     = write_unit | write_above | write_line;

    always_comb begin
      if (read_unit) begin
        sram_address = {UNIT_AREA, record_info.column};
      end else if (read_above) begin
        sram_address = {record_info.ctu_x_half, record_info.column[3:2]};
      end else if (write_line) begin
        sram_address = {stage3_info.ctu_x_half, stage3_info.column[3:2]};
      end else begin
        sram_address = {UNIT_AREA, stage3_info.column};
      end
    end

    // The data select drives all 128 data pins, so it comes from a register
    // set one stage early
    always_ff @(posedge clk) begin
      select_line <= unit2 & stage2_info.write_line & (stage2_info.ctu_x_odd == 1'(m));
    end

    dbf_sram_256x128 u_sram (
      .clk     (clk),
      .ce      (sram_ce),
      .we      (sram_we),
      .address (sram_address),
      .wdata   (select_line ? line_word : {{PAD_WIDTH{1'b0}}, current_side}),
      .rdata   (line_rdata[m])
    );

    always @(posedge clk) begin
      if (rst_n) begin
        assert (!((read_unit | read_above) & (write_unit | write_above | write_line)))
          else $error("strength: line macro read meets a write-back");
      end
    end

  end

  // Units of the bottom row waiting for the rest of their word
  logic line_hold_clk;

  dbf_clock_gate u_line_hold_gate (
    .clk       (clk),
    .enable    (unit3 & stage3_info.hold_line),
    .scan_en   (scan_en),
    .gated_clk (line_hold_clk)
  );

  always_ff @(posedge line_hold_clk) begin
    line_hold[stage3_info.column[1:0]] <= current_side.line;
  end

  // ==========================================================================
  // Left column, in the vertical store macro
  // ==========================================================================

  logic         left_read;
  logic         left_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] vertical_rdata;
  // verilator lint_on UNUSEDSIGNAL

  assign left_read  = unit0 & record_info.read_left;
  assign left_write = unit3 & stage3_info.write_left;

  // ==========================================================================
  // Stages 1 and 2: current unit and edge operands
  // ==========================================================================

  logic         current_clk;
  logic         qp_clk;
  logic         engine_clk;
  line_entry_t  above_line;
  logic [127:0] above_word;
  logic [6:0]   above_qp_cb;
  logic [6:0]   above_qp_cr;
  side_t        top_side;
  edge_flags_t  stage2_edge_h;

  assign above_word = line_rdata[stage1_info.ctu_x_odd];
  assign above_line = above_word[LINE_SLOT_WIDTH*stage1_info.column[1:0] +: LINE_ENTRY_WIDTH];

  dbf_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  // For an above record the current unit is the P side of the top edge of
  // row 0: line-store fields with the motion of the stream
  always_ff @(posedge current_clk) begin
    current_mode   <= stage1_mode;
    current_motion <= stage1_motion;
    stage2_info    <= stage1_info;
    above_qp_cb    <= above_line.qp_cb;
    above_qp_cr    <= above_line.qp_cr;
    top_side       <= line_rdata[!stage1_info.row[0]][SIDE_WIDTH-1:0];
    stage2_edge_h  <= stage1_edge_h;
    if (stage1_info.above) begin
      current_flags <= {above_line.bdpcm_y, above_line.bdpcm_c, above_line.cbf_y, above_line.cbf_cb,
                        above_line.cbf_cr};
      current_qp_y  <= above_line.qp_y;
    end else begin
      current_flags <= stage1_flags;
      current_qp_y  <= stage1_qp_y;
    end
  end

  dbf_clock_gate u_qp_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (qp_clk)
  );

  always_ff @(posedge qp_clk) begin
    current_qp_cb <= stage2_info.above ? above_qp_cb : unit_qp_cb;
    current_qp_cr <= stage2_info.above ? above_qp_cr : unit_qp_cr;
  end

  // Current unit with its chroma QP, complete from stage 3
  always_comb begin
    current_side.mode   = current_mode;
    current_side.line   = {current_flags, current_qp_y, current_qp_cb, current_qp_cr};
    current_side.motion = current_motion;
  end

  // Edge operands: the vertical edge from stage 1, the horizontal edge from
  // stage 2. The left side is the previous unit or the previous CTU's last
  // column, the top side the row above.
  logic       engine_valid;
  logic       engine_horizontal;
  logic       engine_ctb_boundary;
  logic       engine_tag;
  logic       engine_second;
  logic [8:0] engine_address;
  logic       engine_own;

  dbf_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (unit1 | unit2),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (unit1) begin
      engine_p            <= stage1_info.read_left ? vertical_rdata[SIDE_WIDTH-1:0] : current_side;
      engine_edge         <= stage1_edge_v;
      engine_allowed      <= stage1_info.allowed_v;
      engine_grid         <= stage1_info.grid_v;
      engine_ctb_boundary <= 1'b0;
      engine_tag          <= stage1_info.tag;
      engine_second       <= stage1_info.column[0];
      engine_address      <= {stage1_info.row[0], stage1_info.horizontal_address};
      engine_own          <= stage1_info.horizontal_own;
    end else begin
      engine_p            <= top_side;
      engine_edge         <= stage2_edge_h;
      engine_allowed      <= stage2_info.allowed_h;
      engine_grid         <= stage2_info.grid_h;
      engine_ctb_boundary <= stage2_info.ctb_boundary;
      engine_tag          <= stage2_info.tag;
      engine_second       <= stage2_info.column[0];
      engine_address      <= {stage2_info.row[0], stage2_info.horizontal_address};
      engine_own          <= stage2_info.horizontal_own;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
    end else begin
      engine_valid <= unit1 | unit2;
    end
  end

  // Direction and pair flags count only with a valid bit, so they have no reset
  always_ff @(posedge clk) begin
    engine_horizontal <= unit2;
  end

  // ==========================================================================
  // Edge engine, stage 1: flags, compares and QP average
  // ==========================================================================

  logic intra_p;
  logic intra_q;

  assign intra_p = (engine_p.mode == 2'(MODE_INTRA));
  assign intra_q = (current_side.mode == 2'(MODE_INTRA));

  logic       engine2_valid;
  logic       engine2_horizontal;
  logic       engine2_second;
  logic [8:0] engine2_address;
  logic       engine2_own;
  logic       engine2_allowed;
  logic       engine2_exists;
  logic       engine2_intra;
  logic       engine2_bdpcm_both;
  logic       engine2_coded;
  logic       engine2_prediction;
  logic       engine2_mode_differ;
  logic [2:0] engine2_len_p;
  logic [2:0] engine2_len_q;
  logic       engine2_ctb_boundary;
  logic       engine2_no_p;
  logic       engine2_no_q;
  logic [6:0] engine2_average;
  logic       engine2_motion_edge;

  dbf_strength_motion u_motion (
    .clk         (clk),
    .motion_p    (engine_p.motion),
    .motion_q    (current_side.motion),
    .motion_edge (engine2_motion_edge)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine2_valid <= 1'b0;
    end else begin
      engine2_valid <= engine_valid;
    end
  end

  always_ff @(posedge clk) begin
    engine2_horizontal   <= engine_horizontal;
    engine2_second       <= engine_second;
    engine2_address      <= engine_address;
    engine2_own          <= engine_own;
    engine2_tag          <= engine_tag;
    engine2_allowed      <= engine_allowed;
    engine2_exists       <= engine_edge.transform | engine_edge.prediction;
    engine2_intra        <= intra_p | intra_q;
    engine2_bdpcm_both   <= intra_p & intra_q & engine_p.line.bdpcm_y & current_side.line.bdpcm_y;
    engine2_coded        <= engine_edge.transform & (engine_p.line.cbf_y | current_side.line.cbf_y);
    engine2_prediction   <= engine_edge.prediction;
    engine2_mode_differ  <= (engine_p.mode != current_side.mode);
    engine2_len_p        <= engine_edge.len_p;
    engine2_len_q        <= engine_edge.len_q;
    engine2_ctb_boundary <= engine_ctb_boundary;
    engine2_no_p         <= (engine_p.mode == 2'(MODE_PALETTE));
    engine2_no_q         <= (current_side.mode == 2'(MODE_PALETTE));
    engine2_average      <= average_qp(engine_p.line.qp_y, current_side.line.qp_y);
  end

  // ==========================================================================
  // Edge engine, stage 2: luma bS and table indices
  // ==========================================================================

  assign luma_offsets   = offsets[engine2_tag];
  assign chroma_offsets = offsets[engine3_tag];

  // Transform-only edges inside a prediction block skip the motion compare
  logic [1:0] strength_y;

  always_comb begin
    if (!engine2_exists) begin
      strength_y = 2'd0;
    end else if (engine2_intra) begin
      strength_y = engine2_bdpcm_both ? 2'd0 : 2'd2;
    end else if (engine2_coded) begin
      strength_y = 2'd1;
    end else if (!engine2_prediction) begin
      strength_y = 2'd0;
    end else if (engine2_mode_differ) begin
      strength_y = 2'd1;
    end else begin
      strength_y = {1'b0, engine2_motion_edge};
    end
  end

  logic       engine3_valid;
  logic       engine3_horizontal;
  logic       engine3_second;
  logic [8:0] engine3_address;
  logic       engine3_own;
  logic       engine3_enable;
  logic       engine3_strong;
  logic [2:0] engine3_len_p;
  logic [2:0] engine3_len_q;
  logic       engine3_ctb_boundary;
  logic       engine3_no_p;
  logic       engine3_no_q;
  logic [5:0] engine3_beta_index;
  logic [7:0] engine3_tc_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine3_valid <= 1'b0;
    end else begin
      engine3_valid <= engine2_valid;
    end
  end

  always_ff @(posedge clk) begin
    engine3_horizontal   <= engine2_horizontal;
    engine3_second       <= engine2_second;
    engine3_address      <= engine2_address;
    engine3_own          <= engine2_own;
    engine3_tag          <= engine2_tag;
    engine3_enable       <= engine2_allowed & (strength_y != 2'd0);
    engine3_strong       <= (strength_y == 2'd2);
    engine3_len_p        <= engine2_len_p;
    engine3_len_q        <= engine2_len_q;
    engine3_ctb_boundary <= engine2_ctb_boundary;
    engine3_no_p         <= engine2_no_p;
    engine3_no_q         <= engine2_no_q;
    engine3_beta_index   <= beta_index(engine2_average, luma_offsets.beta_y);
    engine3_tc_base      <= tc_sum(engine2_average, luma_offsets.tc_y, 1'b0);
  end

  // ==========================================================================
  // Edge engine, stage 3: tC index and beta lookup
  // ==========================================================================

  logic       engine4_valid;
  logic       engine4_horizontal;
  logic       engine4_second;
  logic [8:0] engine4_address;
  logic       engine4_own;
  logic       engine4_enable;
  logic [2:0] engine4_len_p;
  logic [2:0] engine4_len_q;
  logic       engine4_ctb_boundary;
  logic       engine4_no_p;
  logic       engine4_no_q;
  logic [6:0] engine4_beta;
  logic [6:0] engine4_tc_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine4_valid <= 1'b0;
    end else begin
      engine4_valid <= engine3_valid;
    end
  end

  always_ff @(posedge clk) begin
    engine4_horizontal   <= engine3_horizontal;
    engine4_second       <= engine3_second;
    engine4_address      <= engine3_address;
    engine4_own          <= engine3_own;
    engine4_enable       <= engine3_enable;
    engine4_len_p        <= engine3_len_p;
    engine4_len_q        <= engine3_len_q;
    engine4_ctb_boundary <= engine3_ctb_boundary;
    engine4_no_p         <= engine3_no_p;
    engine4_no_q         <= engine3_no_q;
    engine4_beta         <= beta_prime(engine3_beta_index);
    engine4_tc_index     <= tc_index(engine3_tc_base + {6'd0, engine3_strong, 1'b0});
  end

  // ==========================================================================
  // Edge engine, stage 4: tC lookup and the stored record
  // ==========================================================================

  stored_record_t assembled;

  always_comb begin
    assembled.ctb_boundary = engine4_ctb_boundary;
    assembled.no_q         = engine4_no_q;
    assembled.no_p         = engine4_no_p;
    assembled.long_q       = chroma_long_q;
    assembled.long_p       = chroma_long_p;
    assembled.cr_tc        = chroma_cr_tc;
    assembled.cr_beta      = chroma_cr_beta;
    assembled.cr_enable    = chroma_cr_enable;
    assembled.cb_tc        = chroma_cb_tc;
    assembled.cb_beta      = chroma_cb_beta;
    assembled.cb_enable    = chroma_cb_enable;
    assembled.y_tc         = engine4_enable ? tc_prime(engine4_tc_index) : '0;
    assembled.y_beta       = engine4_enable ? engine4_beta : '0;
    assembled.y_len_q      = engine4_enable ? engine4_len_q : '0;
    assembled.y_len_p      = engine4_enable ? engine4_len_p : '0;
    assembled.y_enable     = engine4_enable;
  end

  logic           done_valid;
  logic           done_horizontal;
  logic           done_second;
  logic [8:0]     done_address;
  logic           done_own;
  logic           done_clk;
  stored_record_t done_record;
  logic [8:0]     vertical_write;

  dbf_clock_gate u_done_gate (
    .clk       (clk),
    .enable    (engine4_valid),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_record <= assembled;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= engine4_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_horizontal <= engine4_horizontal;
    done_second     <= engine4_second;
    done_address    <= engine4_address;
    done_own        <= engine4_own;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertical_write <= '0;
    end else if (done_valid & !done_horizontal & done_second) begin
      vertical_write <= vertical_write + 9'd1;
    end
  end

  // ==========================================================================
  // Record stores
  // ==========================================================================

  // A vertical edge never lies on a CTU row boundary, so the vertical
  // stream carries no such flag
  dbf_strength_store #(
    .DEPTH_BITS   (7),
    .ROW_BOUNDARY (1'b0)
  ) u_vertical_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .record_valid   (done_valid & !done_horizontal),
    .record_second  (done_second),
    .record_address (vertical_write),
    .record_advance (1'b1),
    .record         (done_record),
    .owner_ce       (left_read | left_write),
    .owner_we       (left_write),
    .owner_address  (left_write ? {UNIT_AREA, stage3_info.row} : {UNIT_AREA, record_info.row}),
    .owner_wdata    ({{PAD_WIDTH{1'b0}}, current_side}),
    .read_data      (vertical_rdata),
    .read_position  (vertical_read),
    .out_valid      (vrec_valid),
    .out_ready      (vrec_ready),
    .out_record     (vrec)
  );

  // Even unit rows in the lower half of the macro, odd ones in the upper
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0]    horizontal_rdata;
  logic [1:0][8:0] horizontal_position;
  // verilator lint_on UNUSEDSIGNAL

  dbf_strength_store #(
    .DEPTH_BITS (8),
    .OWNER_PORT (1'b0),
    .SPLIT      (1'b1)
  ) u_horizontal_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .record_valid   (done_valid & done_horizontal),
    .record_second  (done_second),
    .record_address (done_address),
    .record_advance (done_own),
    .record         (done_record),
    .owner_ce       (1'b0),
    .owner_we       (1'b0),
    .owner_address  (8'd0),
    .owner_wdata    ('0),
    .read_data      (horizontal_rdata),
    .read_position  (horizontal_position),
    .out_valid      ({hrec_odd_valid, hrec_even_valid}),
    .out_ready      ({hrec_odd_ready, hrec_even_ready}),
    .out_record     ({hrec_odd, hrec_even})
  );

  assign horizontal_read = {horizontal_position[1][7:0], horizontal_position[0][7:0]};

endmodule
