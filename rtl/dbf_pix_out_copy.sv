// ---------------------------------------------------------------------------
// dbf_pix_out_copy.sv : copy of rows 60 to 63 into the line buffer
// ---------------------------------------------------------------------------

module dbf_pix_out_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   next_rotation,

  // Windows in output order
  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic         entry_copy,
  input  logic [2:0]   entry_window,
  input  logic [4:0]   entry_groups,
  input  logic [10:0]  entry_base,
  input  logic         entry_first_in_row,
  input  logic         entry_last_in_row,

  // Windows whose line-buffer rows the output has read, and windows that
  // the horizontal pass has finished
  input  logic [2:0]   read_windows,
  input  logic [2:0]   done_windows,

  // Crossbar port 1
  output logic         req_valid,
  output logic [7:0]   req_address,
  input  logic         rsp_valid,
  input  logic [119:0] rsp_data,

  output logic         lb_write_valid,
  output logic [10:0]  lb_write_group,
  output logic         lb_write_flush,
  output logic [239:0] lb_write_word,
  output logic [79:0]  lb_write_chroma,

  // Windows copied, and the last band of their slots free
  output logic [2:0]   copied_windows,
  output logic         release_request,
  output logic         release_previous,
  output logic         release_own,
  output logic         release_parity
);

  // ==========================================================================
  // Window queue
  // ==========================================================================

  typedef struct packed {
    logic        copy;
    logic [2:0]  window;
    logic [4:0]  groups;
    logic [10:0] base;
    logic        first_in_row;
    logic        last_in_row;
  } entry_t;

  entry_t [1:0] queue;
  logic   [1:0] queue_count;
  logic         queue_write;
  logic         queue_read;
  logic         queue_pop;
  entry_t       entry;
  // verilator lint_off UNUSEDSIGNAL
  entry_t       current;
  // verilator lint_on UNUSEDSIGNAL

  assign entry_ready = queue_count != 2'd2;
  assign entry       = queue[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue       <= '0;
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      if (entry_valid && entry_ready) begin
        queue[queue_write] <= {entry_copy, entry_window, entry_groups, entry_base, entry_first_in_row, entry_last_in_row};
        queue_write        <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + 2'(entry_valid & entry_ready) - 2'(queue_pop);
    end
  end

  // ==========================================================================
  // Sequence: one group at a time, four reads then one line-buffer write
  // ==========================================================================

  logic [2:0]   read_lead;
  logic [2:0]   done_lead;
  logic         start;
  logic         active;
  logic [4:0]   group_index;
  logic [3:0]   pending;
  logic [3:0]   present;
  logic         write_now;
  logic         group_last;
  logic         request;
  logic [1:0]   request_row;
  logic [3:0]   group;
  logic         slot;

  // The output must have read the old rows of the window, and the
  // horizontal pass must have finished it
  assign read_lead  = read_windows - entry.window;
  assign done_lead  = done_windows - entry.window;
  assign start      = !active & (queue_count != 2'd0) & (read_lead != 3'd0) & (read_lead < 3'd4) &
                      (!entry.copy | ((done_lead != 3'd0) & (done_lead < 3'd4)));
  assign queue_pop  = start;
  assign group_last = group_index == current.groups - 5'd1;

  // Line-buffer write held at rotation 3 mod 4
  assign write_now  = active & (present == 4'b1111) & (next_rotation[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current     <= '0;
      active      <= 1'b0;
      group_index <= '0;
      pending     <= '0;
    end else if (start) begin
      current     <= entry;
      active      <= entry.copy;
      group_index <= '0;
      pending     <= 4'b1111;
    end else if (write_now) begin
      if (group_last) begin
        active <= 1'b0;
      end
      group_index <= group_index + 5'd1;
      pending     <= 4'b1111;
    end else if (request) begin
      pending[request_row] <= 1'b0;
    end
  end

  // Group of the working store: the previous CTU's last two, then its own
  always_comb begin
    if (!current.first_in_row && group_index < 5'd2) begin
      slot  = ~current.window[0];
      group = {3'b111, group_index[0]};
    end else begin
      slot  = current.window[0];
      group = 4'(group_index - (current.first_in_row ? 5'd0 : 5'd2));
    end
  end

  // Rows 60 to 63 sit in banks {~g[0], 0..3}
  always_comb begin
    logic [2:0] bank;
    bank        = next_rotation + 3'd1;
    request_row = bank[1:0];
    request     = active & (bank[2] == ~group[0]) & pending[bank[1:0]];
  end

  logic [4:0][2:0] tag;

  assign req_valid = tag[0][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag[0] <= {request, request_row};
      for (int s = 1; s < 5; s++) begin
        tag[s] <= tag[s - 1];
      end
    end
  end

  // Address without reset
  always_ff @(posedge clk) begin
    req_address <= {slot, 3'b111, group};
  end

  // ==========================================================================
  // Rows returned: luma of 60 to 62, chroma of 62, row 63 whole
  // ==========================================================================

  logic [3:0] row_clk;

  for (genvar i = 0; i < 4; i++) begin : gen_row
    dbf_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (tag[4][2] & (tag[4][1:0] == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (row_clk[i])
    );
  end

  logic [39:0]  luma_60;
  logic [39:0]  luma_61;
  logic [39:0]  luma_62;
  logic [79:0]  chroma_62;
  logic [119:0] beat_63;

  always_ff @(posedge row_clk[0]) begin
    for (int k = 0; k < 4; k++) begin
      luma_60[10*k +: 10] <= rsp_data[30*k +: 10];
    end
  end

  always_ff @(posedge row_clk[1]) begin
    for (int k = 0; k < 4; k++) begin
      luma_61[10*k +: 10] <= rsp_data[30*k +: 10];
    end
  end

  always_ff @(posedge row_clk[2]) begin
    for (int k = 0; k < 4; k++) begin
      luma_62[10*k +: 10]   <= rsp_data[30*k +: 10];
      chroma_62[20*k +: 20] <= rsp_data[30*k + 10 +: 20];
    end
  end

  always_ff @(posedge row_clk[3]) begin
    beat_63 <= rsp_data;
  end

  assign lb_write_word   = {luma_62, luma_61, luma_60, beat_63};
  assign lb_write_chroma = chroma_62;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
    end else if (start || write_now) begin
      present <= '0;
    end else if (tag[4][2]) begin
      present[tag[4][1:0]] <= 1'b1;
    end
  end

  // ==========================================================================
  // Line-buffer write, count and release
  // ==========================================================================

  logic window_done;

  assign window_done = (start & !entry.copy) | (write_now & group_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_write_valid   <= 1'b0;
      lb_write_flush   <= 1'b0;
      copied_windows   <= '0;
      release_request  <= 1'b0;
      release_previous <= 1'b0;
      release_own      <= 1'b0;
      release_parity   <= 1'b0;
    end else begin
      lb_write_valid <= write_now;
      if (write_now) begin
        lb_write_flush <= group_last & current.last_in_row;
      end
      if (window_done) begin
        copied_windows <= copied_windows + 3'd1;
      end
      release_request <= write_now & group_last;
      if (write_now && group_last) begin
        release_previous <= !current.first_in_row;
        release_own      <= current.last_in_row;
        release_parity   <= current.window[0];
      end
    end
  end

  // Line-buffer address without reset
  always_ff @(posedge clk) begin
    if (write_now) begin
      lb_write_group <= current.base + 11'(group_index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tag[4][2] ^ rsp_valid))
        else $error("port 1 return does not match its request");
    end
  end

endmodule
