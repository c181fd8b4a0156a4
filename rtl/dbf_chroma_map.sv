// ---------------------------------------------------------------------------
// dbf_chroma_map.sv : chroma QP, chroma bS, beta and tC
// ---------------------------------------------------------------------------

// Each unit's chroma QP follows ITU-T H.266, section 8.7.1: the table is
// applied to the clipped QP of the unit, and the offsets are added after it.
// The unit path takes two cycles. The edge path takes four, as the luma
// path does, and takes the Q side's chroma QP in its second stage.
module dbf_chroma_map
  import dbf_pkg::*;
  import dbf_strength_pkg::*;
(
  input  logic                 clk,
  input  logic [3*76*7-1:0]    cqp_table,

  // Unit chroma QP, results two cycles after the inputs
  input  logic [6:0]           unit_qp,
  input  logic [5:0]           unit_offset_cb,
  input  logic [5:0]           unit_offset_cr,
  input  logic                 unit_joint,
  output logic [6:0]           unit_qp_cb,
  output logic [6:0]           unit_qp_cr,

  // Edge, first stage
  input  logic                 edge_exists,
  input  logic                 edge_allowed,
  input  logic                 edge_long_p,
  input  logic                 edge_long_q,
  input  logic [1:0]           mode_p,
  input  logic [1:0]           mode_q,
  // verilator lint_off UNUSEDSIGNAL
  input  line_entry_t          line_p,
  input  line_entry_t          line_q,
  // verilator lint_on UNUSEDSIGNAL

  // Edge, second stage
  input  logic [6:0]           qp_q_cb,
  input  logic [6:0]           qp_q_cr,

  // Edge, third stage
  input  logic [4:0]           beta_offset_cb,
  input  logic [4:0]           tc_offset_cb,
  input  logic [4:0]           beta_offset_cr,
  input  logic [4:0]           tc_offset_cr,

  // Edge, fourth stage
  output logic                 cb_enable,
  output logic [6:0]           cb_beta,
  output logic [8:0]           cb_tc,
  output logic                 cr_enable,
  output logic [6:0]           cr_beta,
  output logic [8:0]           cr_tc,
  output logic                 long_p,
  output logic                 long_q
);

  localparam int TABLE_ENTRIES = 76;
  localparam int QP_WIDTH      = 7;

  // ==========================================================================
  // Unit chroma QP
  // ==========================================================================

  logic [QP_WIDTH-1:0]      table_entry [3][TABLE_ENTRIES];
  logic [7:0]               index_sum;
  logic [6:0]               index;
  logic [TABLE_ENTRIES-1:0] select_stage;
  logic                     joint_stage;
  logic [5:0]               offset_cb_stage;
  logic [5:0]               offset_cr_stage;
  logic [6:0]               mapped_cb;
  logic [6:0]               mapped_cr;
  logic [5:0]               offset_cb_mapped;
  logic [5:0]               offset_cr_mapped;

  for (genvar t = 0; t < 3; t++) begin : gen_table
    for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : gen_entry
      assign table_entry[t][e] = cqp_table[QP_WIDTH*(TABLE_ENTRIES*t+e) +: QP_WIDTH];
    end
  end

  // Table index of Clip3(-12, 63, qp), the qp being at most 63
  assign index_sum = {unit_qp[6], unit_qp} + 8'd12;
  assign index     = index_sum[7] ? 7'd0 : index_sum[6:0];

  // The entry is registered one-hot, because a binary index would drive
  // some 800 mux inputs in the lookup cycle
  always_ff @(posedge clk) begin
    select_stage    <= TABLE_ENTRIES'(1) << index;
    joint_stage     <= unit_joint;
    offset_cb_stage <= unit_offset_cb;
    offset_cr_stage <= unit_offset_cr;
  end

  logic [QP_WIDTH-1:0] entry [3];

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      entry[t] = '0;
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        entry[t] = entry[t] | ({QP_WIDTH{select_stage[e]}} & table_entry[t][e]);
      end
    end
  end

  // Table 2 serves both components of a joint Cb-Cr residual
  always_ff @(posedge clk) begin
    mapped_cb        <= joint_stage ? entry[2] : entry[0];
    mapped_cr        <= joint_stage ? entry[2] : entry[1];
    offset_cb_mapped <= offset_cb_stage;
    offset_cr_mapped <= offset_cr_stage;
  end

  // Offset and Clip3(-12, 63, ...)
  function automatic logic [6:0] offset_qp(input logic [6:0] mapped, input logic [5:0] offset);
    logic signed [7:0] sum;
    sum = $signed({mapped[6], mapped}) + $signed({{2{offset[5]}}, offset});
    if (sum < -8'sd12) begin
      return -7'sd12;
    end else if (sum > 8'sd63) begin
      return 7'd63;
    end
    return sum[6:0];
  endfunction

  assign unit_qp_cb = offset_qp(mapped_cb, offset_cb_mapped);
  assign unit_qp_cr = offset_qp(mapped_cr, offset_cr_mapped);

  // ==========================================================================
  // Edge stage 1: chroma bS
  // ==========================================================================

  logic       intra_any;
  logic       bdpcm_both;

  // bS 2 is the same for both planes, and bS 1 differs by the coded flags
  logic       stage2_strong;
  logic       stage2_coded_cb;
  logic       stage2_coded_cr;
  logic [6:0] stage2_qp_p_cb;
  logic [6:0] stage2_qp_p_cr;
  logic       stage2_allowed;
  logic       stage2_long_p;
  logic       stage2_long_q;

  assign intra_any  = (mode_p == 2'(MODE_INTRA)) | (mode_q == 2'(MODE_INTRA));
  assign bdpcm_both = (mode_p == 2'(MODE_INTRA)) & (mode_q == 2'(MODE_INTRA)) & line_p.bdpcm_c & line_q.bdpcm_c;

  always_ff @(posedge clk) begin
    stage2_strong      <= edge_exists & intra_any & !bdpcm_both;
    stage2_coded_cb    <= edge_exists & !intra_any & (line_p.cbf_cb | line_q.cbf_cb);
    stage2_coded_cr    <= edge_exists & !intra_any & (line_p.cbf_cr | line_q.cbf_cr);
    stage2_qp_p_cb     <= line_p.qp_cb;
    stage2_qp_p_cr     <= line_p.qp_cr;
    stage2_allowed     <= edge_allowed;
    stage2_long_p      <= edge_long_p;
    stage2_long_q      <= edge_long_q;
  end

  // ==========================================================================
  // Edge stage 2: QP average and enables
  // ==========================================================================

  logic       stage3_enable_cb;
  logic       stage3_enable_cr;
  logic       stage3_strong;
  logic [6:0] stage3_average_cb;
  logic [6:0] stage3_average_cr;
  logic       stage3_long_p;
  logic       stage3_long_q;

  always_ff @(posedge clk) begin
    stage3_enable_cb  <= stage2_allowed & (stage2_strong | (stage2_coded_cb & stage2_long_p & stage2_long_q));
    stage3_enable_cr  <= stage2_allowed & (stage2_strong | (stage2_coded_cr & stage2_long_p & stage2_long_q));
    stage3_strong     <= stage2_strong;
    stage3_average_cb <= average_qp(stage2_qp_p_cb, qp_q_cb);
    stage3_average_cr <= average_qp(stage2_qp_p_cr, qp_q_cr);
    stage3_long_p     <= stage2_long_p;
    stage3_long_q     <= stage2_long_q;
  end

  // ==========================================================================
  // Edge stage 3: table indices
  // ==========================================================================

  logic       stage4_enable_cb;
  logic       stage4_enable_cr;
  logic [5:0] stage4_beta_index_cb;
  logic [5:0] stage4_beta_index_cr;
  logic [7:0] stage4_tc_sum_cb;
  logic [7:0] stage4_tc_sum_cr;
  logic       stage4_long_p;
  logic       stage4_long_q;

  always_ff @(posedge clk) begin
    stage4_enable_cb     <= stage3_enable_cb;
    stage4_enable_cr     <= stage3_enable_cr;
    stage4_beta_index_cb <= beta_index(stage3_average_cb, beta_offset_cb);
    stage4_beta_index_cr <= beta_index(stage3_average_cr, beta_offset_cr);
    stage4_tc_sum_cb     <= tc_sum(stage3_average_cb, tc_offset_cb, stage3_strong);
    stage4_tc_sum_cr     <= tc_sum(stage3_average_cr, tc_offset_cr, stage3_strong);
    stage4_long_p        <= stage3_long_p;
    stage4_long_q        <= stage3_long_q;
  end

  // ==========================================================================
  // Edge stage 4: tC clip and table lookup
  // ==========================================================================

  assign cb_enable = stage4_enable_cb;
  assign cb_beta   = stage4_enable_cb ? beta_prime(stage4_beta_index_cb) : '0;
  assign cb_tc     = stage4_enable_cb ? tc_prime(tc_index(stage4_tc_sum_cb)) : '0;
  assign cr_enable = stage4_enable_cr;
  assign cr_beta   = stage4_enable_cr ? beta_prime(stage4_beta_index_cr) : '0;
  assign cr_tc     = stage4_enable_cr ? tc_prime(tc_index(stage4_tc_sum_cr)) : '0;
  assign long_p    = stage4_long_p;
  assign long_q    = stage4_long_q;

endmodule
