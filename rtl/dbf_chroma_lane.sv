// ---------------------------------------------------------------------------
// dbf_chroma_lane.sv : chroma edge decisions and filters
// ---------------------------------------------------------------------------

module dbf_chroma_lane #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [79:0]          in_line,
  input  logic [79:0]          in_first,
  input  logic [79:0]          in_last,
  input  logic                 in_enable,
  input  logic                 in_long_p,
  input  logic                 in_long_q,
  input  logic                 in_ctb_boundary,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]           in_beta,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [8:0]           in_tc,
  input  logic                 in_no_p,
  input  logic                 in_no_q,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [79:0]          out_line,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = 3;

  // Sample i of a line, p3 at 0 and q3 at 7
  typedef logic [7:0][9:0] line_t;

  // One side's samples, p0 (or q0) at 0
  typedef logic [3:0][9:0] side_t;

  // Decision terms of one line of the segment
  typedef struct packed {
    logic [10:0] dp;
    logic [10:0] dq;
    logic [9:0]  sp;
    logic [9:0]  sq;
    logic [9:0]  step;
  } measure_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic side_t p_side(input line_t line);
    side_t side;
    for (int k = 0; k < 4; k++) begin
      side[k] = line[3 - k];
    end
    return side;
  endfunction

  function automatic side_t q_side(input line_t line);
    side_t side;
    for (int k = 0; k < 4; k++) begin
      side[k] = line[4 + k];
    end
    return side;
  endfunction

  // At a CTU row boundary only p0 and p1 are available, and p1 stands in
  // for p2 and p3 in every decision and filter sum
  function automatic line_t row_boundary(input line_t line, input logic ctb_boundary);
    line_t result;
    result = line;
    if (ctb_boundary) begin
      result[0] = line[2];
      result[1] = line[2];
    end
    return result;
  endfunction

  // |a - b|
  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] up;
    logic [10:0] down;
    up   = {1'b0, a} - {1'b0, b};
    down = {1'b0, b} - {1'b0, a};
    return up[10] ? down[9:0] : up[9:0];
  endfunction

  // |a - 2 b + c|
  function automatic logic [10:0] second_difference(input logic [9:0] a, input logic [9:0] b,
                                                    input logic [9:0] c);
    logic [12:0] up;
    logic [12:0] down;
    up   = {3'd0, a} + {3'd0, c} - {2'd0, b, 1'b0};
    down = {2'd0, b, 1'b0} - {3'd0, a} - {3'd0, c};
    return up[12] ? down[10:0] : up[10:0];
  endfunction

  // Clip3(center - bound, center + bound, value)
  function automatic logic [9:0] clip_around(input logic [9:0] value, input logic [9:0] center,
                                             input logic [8:0] bound);
    logic [11:0] low;
    logic [11:0] high;
    logic [11:0] below;
    logic [11:0] above;
    logic [9:0]  result;
    low    = {2'd0, center} - {3'd0, bound};
    high   = {2'd0, center} + {3'd0, bound};
    below  = {2'd0, value} + {3'd0, bound} - {2'd0, center};
    above  = {2'd0, center} + {3'd0, bound} - {2'd0, value};
    result = value;
    if (below[11]) begin
      result = low[9:0];
    end
    else if (above[11]) begin
      result = high[9:0];
    end
    return result;
  endfunction

  // Clip1 of a signed sum to 0..1023
  function automatic logic [9:0] clip_sample(input logic signed [11:0] value);
    logic [9:0] result;
    result = value[9:0];
    if (value < 0) begin
      result = 10'd0;
    end
    else if (value > 12'sd1023) begin
      result = 10'd1023;
    end
    return result;
  endfunction

  // Decision terms of one line
  function automatic measure_t measure(input line_t line);
    side_t    p;
    side_t    q;
    measure_t result;
    p           = p_side(line);
    q           = q_side(line);
    result.dp   = second_difference(p[2], p[1], p[0]);
    result.dq   = second_difference(q[2], q[1], q[0]);
    result.sp   = distance(p[3], p[0]);
    result.sq   = distance(q[3], q[0]);
    result.step = distance(p[0], q[0]);
    return result;
  endfunction

  // ==========================================================================
  // Stage 0: input registers
  // ==========================================================================

  typedef struct packed {
    logic                 valid;
    logic [TAG_WIDTH-1:0] tag;
    line_t                line;
    line_t                first;
    line_t                last;
    logic                 enable;
    logic                 long_p;
    logic                 long_q;
    logic                 ctb_boundary;
    logic [8:2]           beta;
    logic [8:0]           tc;
    logic                 no_p;
    logic                 no_q;
  } stage0_t;

  stage0_t s0;

  // Only the valid bits are reset, because every use of the other fields
  // is qualified by valid
  always_ff @(posedge clk) begin
    s0.valid        <= in_valid;
    s0.tag          <= in_tag;
    s0.line         <= in_line;
    s0.first        <= in_first;
    s0.last         <= in_last;
    s0.enable       <= in_enable;
    s0.long_p       <= in_long_p;
    s0.long_q       <= in_long_q;
    s0.ctb_boundary <= in_ctb_boundary;
    s0.beta         <= in_beta[8:2];
    s0.tc           <= in_tc;
    s0.no_p         <= in_no_p;
    s0.no_q         <= in_no_q;
    if (!rst_n) begin
      s0.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 1: line terms and filter sums
  // ==========================================================================

  typedef struct packed {
    logic                 valid;
    logic [TAG_WIDTH-1:0] tag;
    line_t                line;
    logic                 enable;
    logic                 long_sides;
    logic                 ctb_boundary;
    logic [8:2]           beta;
    logic [8:0]           tc;
    logic                 no_p;
    logic                 no_q;
    measure_t             first;
    measure_t             last;
    logic [10:0]          step_limit;
    logic [5:0][9:0]      strong_value;
    logic [9:0]           weak_delta;
  } stage1_t;

  stage1_t s1;
  stage1_t s1_next;

  always_comb begin
    side_t              p;
    side_t              q;
    logic [11:0]        step_sum;
    logic [12:0]        strong_p0;
    logic [12:0]        strong_p1;
    logic [12:0]        strong_p2;
    logic [12:0]        strong_q0;
    logic [12:0]        strong_q1;
    logic [12:0]        strong_q2;
    logic [13:0]        delta_sum;
    logic signed [10:0] delta;
    logic signed [10:0] tc_signed;

    p = p_side(row_boundary(s0.line, s0.ctb_boundary));
    q = q_side(s0.line);

    // Pass-through
    s1_next.valid        = s0.valid;
    s1_next.tag          = s0.tag;
    s1_next.line         = s0.line;
    s1_next.enable       = s0.enable;
    s1_next.long_sides   = s0.long_p && s0.long_q;
    s1_next.ctb_boundary = s0.ctb_boundary;
    s1_next.beta         = s0.beta;
    s1_next.tc           = s0.tc;
    s1_next.no_p         = s0.no_p;
    s1_next.no_q         = s0.no_q;

    // Decision terms of the first and last line
    s1_next.first = measure(row_boundary(s0.first, s0.ctb_boundary));
    s1_next.last  = measure(row_boundary(s0.last, s0.ctb_boundary));

    // Threshold (5 tC + 1) >> 1
    step_sum           = {1'b0, s0.tc, 2'd0} + {3'd0, s0.tc} + 12'd1;
    s1_next.step_limit = step_sum[11:1];

    // Strong filter, before clipping
    strong_p2 = {2'd0, p[3], 1'b0} + {3'd0, p[3]} + {2'd0, p[2], 1'b0} + {3'd0, p[1]} + {3'd0, p[0]}
              + {3'd0, q[0]} + 13'd4;
    strong_p1 = {2'd0, p[3], 1'b0} + {3'd0, p[2]} + {2'd0, p[1], 1'b0} + {3'd0, p[0]} + {3'd0, q[0]}
              + {3'd0, q[1]} + 13'd4;
    strong_p0 = {3'd0, p[3]} + {3'd0, p[2]} + {3'd0, p[1]} + {2'd0, p[0], 1'b0} + {3'd0, q[0]}
              + {3'd0, q[1]} + {3'd0, q[2]} + 13'd4;
    strong_q0 = {3'd0, p[2]} + {3'd0, p[1]} + {3'd0, p[0]} + {2'd0, q[0], 1'b0} + {3'd0, q[1]}
              + {3'd0, q[2]} + {3'd0, q[3]} + 13'd4;
    strong_q1 = {3'd0, p[1]} + {3'd0, p[0]} + {3'd0, q[0]} + {2'd0, q[1], 1'b0} + {3'd0, q[2]}
              + {2'd0, q[3], 1'b0} + 13'd4;
    strong_q2 = {3'd0, p[0]} + {3'd0, q[0]} + {3'd0, q[1]} + {2'd0, q[2], 1'b0} + {2'd0, q[3], 1'b0}
              + {3'd0, q[3]} + 13'd4;
    s1_next.strong_value[0] = strong_p0[12:3];
    s1_next.strong_value[1] = strong_p1[12:3];
    s1_next.strong_value[2] = strong_p2[12:3];
    s1_next.strong_value[3] = strong_q0[12:3];
    s1_next.strong_value[4] = strong_q1[12:3];
    s1_next.strong_value[5] = strong_q2[12:3];

    // Weak filter: (4 (q0 - p0) + p1 - q1 + 4) >> 3, clipped to tC
    delta_sum = {2'd0, q[0], 2'd0} + {4'd0, p[1]} + 14'd4 - {2'd0, p[0], 2'd0} - {4'd0, q[1]};
    delta     = signed'(delta_sum[13:3]);
    tc_signed = signed'({2'd0, s0.tc});
    if (delta > tc_signed) begin
      delta = tc_signed;
    end
    else if (delta < -tc_signed) begin
      delta = -tc_signed;
    end
    s1_next.weak_delta = delta[9:0];
  end

  always_ff @(posedge clk) begin
    s1 <= s1_next;
    if (!rst_n) begin
      s1.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 2: decision, clipping and output
  // ==========================================================================

  line_t line_next;

  always_comb begin
    side_t              p;
    side_t              q;
    side_t              new_p;
    side_t              new_q;
    logic [13:0]        first_margin;
    logic [13:0]        last_margin;
    logic [11:0]        flat_first;
    logic [11:0]        flat_last;
    logic               strong_first;
    logic               strong_last;
    logic               strong_filter;
    logic signed [11:0] delta;

    p     = p_side(s1.line);
    q     = q_side(s1.line);
    new_p = p;
    new_q = q;

    // Decision, each comparison as the sign of one sum. The activity check
    // d < beta is left out: it follows from 2 dpq < beta >> 2 on both lines.
    first_margin  = {7'd0, s1.beta[8:2]} - {2'd0, s1.first.dp, 1'b0} - {2'd0, s1.first.dq, 1'b0} - 14'd1;
    last_margin   = {7'd0, s1.beta[8:2]} - {2'd0, s1.last.dp, 1'b0} - {2'd0, s1.last.dq, 1'b0} - 14'd1;
    flat_first    = {6'd0, s1.beta[8:3]} - {2'd0, s1.first.sp} - {2'd0, s1.first.sq} - 12'd1;
    flat_last     = {6'd0, s1.beta[8:3]} - {2'd0, s1.last.sp} - {2'd0, s1.last.sq} - 12'd1;
    strong_first  = !first_margin[13] && !flat_first[11] && ({1'b0, s1.first.step} < s1.step_limit);
    strong_last   = !last_margin[13] && !flat_last[11] && ({1'b0, s1.last.step} < s1.step_limit);
    strong_filter = s1.long_sides && strong_first && strong_last;

    // Weak filter
    delta    = {{2{s1.weak_delta[9]}}, s1.weak_delta};
    new_p[0] = clip_sample(signed'({2'd0, p[0]}) + delta);
    new_q[0] = clip_sample(signed'({2'd0, q[0]}) - delta);

    // Strong filter
    if (strong_filter) begin
      new_p[0] = clip_around(s1.strong_value[0], p[0], s1.tc);
      new_q[0] = clip_around(s1.strong_value[3], q[0], s1.tc);
      new_q[1] = clip_around(s1.strong_value[4], q[1], s1.tc);
      new_q[2] = clip_around(s1.strong_value[5], q[2], s1.tc);
      if (!s1.ctb_boundary) begin
        new_p[1] = clip_around(s1.strong_value[1], p[1], s1.tc);
        new_p[2] = clip_around(s1.strong_value[2], p[2], s1.tc);
      end
    end
    if (s1.no_p || !s1.enable) begin
      new_p = p;
    end
    if (s1.no_q || !s1.enable) begin
      new_q = q;
    end

    for (int k = 0; k < 4; k++) begin
      line_next[3 - k] = new_p[k];
      line_next[4 + k] = new_q[k];
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= s1.valid;
    out_tag   <= s1.tag;
    out_line  <= line_next;
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
  end

endmodule
