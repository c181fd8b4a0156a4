// ---------------------------------------------------------------------------
// dbf_strength_motion.sv : motion vector and reference compare
// ---------------------------------------------------------------------------

// Motion part of the luma bS of ITU-T H.266, section 8.8.3.5. The compares
// are registered, and motion_edge follows the inputs by one cycle.
module dbf_strength_motion
  import dbf_strength_pkg::*;
(
  input  logic    clk,
  input  motion_t motion_p,
  input  motion_t motion_q,
  output logic    motion_edge
);

  // |a - b| >= 8 in 1/16 sample, from the parts above and below bit 3. The
  // equality forms avoid an 18-bit subtraction in the first stage.
  function automatic logic far_apart(input logic [17:0] a, input logic [17:0] b);
    logic [15:0] a_high;
    logic [15:0] b_high;
    logic        borrow;
    logic        near;
    a_high = {a[17], a[17:3]};
    b_high = {b[17], b[17:3]};
    borrow = (a[2:0] < b[2:0]);
    if (a_high == b_high) begin
      near = 1'b1;
    end else if (borrow) begin
      near = (a_high == b_high + 16'd1);
    end else begin
      near = (b_high == a_high + 16'd1) & (a[2:0] != b[2:0]);
    end
    return !near;
  endfunction

  // ==========================================================================
  // Stage 1: vector compares and reference matches
  // ==========================================================================

  logic far_q0_p0;
  logic far_q1_p1;
  logic far_q1_p0;
  logic far_q0_p1;
  logic same_p0_q0;
  logic same_p1_q1;
  logic same_p0_q1;
  logic same_p1_q0;
  logic same_p0_p1;

  always_ff @(posedge clk) begin
    far_q0_p0  <= far_apart(motion_q.mv0_x, motion_p.mv0_x) | far_apart(motion_q.mv0_y, motion_p.mv0_y);
    far_q1_p1  <= far_apart(motion_q.mv1_x, motion_p.mv1_x) | far_apart(motion_q.mv1_y, motion_p.mv1_y);
    far_q1_p0  <= far_apart(motion_q.mv1_x, motion_p.mv0_x) | far_apart(motion_q.mv1_y, motion_p.mv0_y);
    far_q0_p1  <= far_apart(motion_q.mv0_x, motion_p.mv1_x) | far_apart(motion_q.mv0_y, motion_p.mv1_y);
    same_p0_q0 <= (motion_p.ref0 == motion_q.ref0);
    same_p1_q1 <= (motion_p.ref1 == motion_q.ref1);
    same_p0_q1 <= (motion_p.ref0 == motion_q.ref1);
    same_p1_q0 <= (motion_p.ref1 == motion_q.ref0);
    same_p0_p1 <= (motion_p.ref0 == motion_p.ref1);
  end

  // ==========================================================================
  // Stage 2: pairing of the vectors
  // ==========================================================================

  logic same_order;
  logic crossed;
  logic far_same_order;
  logic far_crossed;

  assign same_order     = same_p0_q0 & same_p1_q1;
  assign crossed        = same_p0_q1 & same_p1_q0;
  assign far_same_order = far_q0_p0 | far_q1_p1;
  assign far_crossed    = far_q1_p0 | far_q0_p1;

  // Where both vectors of a side refer to one picture, either pairing may
  // match, so the edge is strong only if both pairings differ
  always_comb begin
    if (!(same_order | crossed)) begin
      motion_edge = 1'b1;
    end else if (!same_p0_p1) begin
      motion_edge = same_p0_q0 ? far_same_order : far_crossed;
    end else begin
      motion_edge = far_same_order & far_crossed;
    end
  end

endmodule
