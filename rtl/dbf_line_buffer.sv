// ---------------------------------------------------------------------------
// dbf_line_buffer.sv : rows above the CTU row in ten macros
// ---------------------------------------------------------------------------

// Word A of column group g (4 columns) is word g of the ten macros taken as
// one array (macro g[10:8], address g[7:0]). It holds the beat of row 63 in
// bits 119:0 and the luma of rows 60, 61 and 62 in bits 159:120, 199:160 and
// 239:200. Word B of groups 3t to 3t+2 is word 1920 + t and holds the chroma
// of row 62, group 3t + k in bits 80k+79:80k (pixel j: Cb in 20j+9:20j, Cr in
// 20j+19:20j+10). The 1,920 A words and 640 B words fill the 2,560 words.
// A and B of one group never share a macro, so one request reaches both.
//
// Word B is written when the copy reaches the third group of its triple, and
// the chroma of the first two waits in the held registers until then. Where
// a window boundary splits a triple, the readers of the next CTU row can
// reach the first groups before that write (group 14 begins the second
// window, which in a picture two CTUs wide is the window just before the
// next row's first). A read of a position that is held and not yet written
// therefore takes the held register instead of the macro.
//
// Each user keeps its own phase of rotation[1:0], so at most one request
// arrives per cycle. A request reaches the macros three cycles later and
// read data returns five cycles after the request. A writer holds its data
// for at least three cycles after the request.

module dbf_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hread_valid,
  input  logic [10:0]  hread_group,
  output logic         hread_return,
  input  logic         hwrite_valid,
  input  logic [10:0]  hwrite_group,
  input  logic [239:0] hwrite_word,

  input  logic         oread_valid,
  input  logic [10:0]  oread_group,
  output logic         oread_return,
  input  logic         cwrite_valid,
  input  logic [10:0]  cwrite_group,
  input  logic         cwrite_flush,
  input  logic [239:0] cwrite_word,
  input  logic [79:0]  cwrite_chroma,

  output logic [239:0] read_word,
  output logic [79:0]  read_chroma
);

  localparam int          MACROS = 10;
  localparam logic [11:0] B_BASE = 12'd1920;

  // ==========================================================================
  // Request select and addresses
  // ==========================================================================

  logic [3:0]  request_kind;
  logic [10:0] request_group;
  // verilator lint_off UNUSEDSIGNAL
  logic [12:0] group_times_3;
  logic [13:0] group_times_5;
  // verilator lint_on UNUSEDSIGNAL
  logic [12:1] request_times_3;
  logic [13:2] request_times_5;
  logic        request_flush;
  logic [10:0] group;
  logic [9:0]  divided_triple;
  logic [1:0]  divided_position;
  logic [3:0]  address_kind;
  logic [10:0] address_group;
  logic        address_flush;
  logic [9:0]  triple;
  logic [1:0]  position;
  logic [11:0] b_index;
  logic [3:0]  a_macro;
  logic [3:0]  b_macro;
  logic        request_read;
  logic        request_write;
  logic        b_complete;
  logic        uses_b;
  logic [9:0]  pending_triple;
  logic [1:0]  pending_count;
  logic [1:0]  held_hit;

  // Requests are registered first, so that the address arithmetic starts
  // from a local register; kind bits are horizontal read, output read,
  // horizontal write and copy write
  always_comb begin
    group = cwrite_group;
    if (hread_valid) begin
      group = hread_group;
    end else if (oread_valid) begin
      group = oread_group;
    end else if (hwrite_valid) begin
      group = hwrite_group;
    end
  end

  // The low bits of 3g and 5g are those of g, held in request_group
  assign group_times_3 = 13'(group) + {1'b0, group, 1'b0};
  assign group_times_5 = 14'(group) + {1'b0, group, 2'b00};

  always_ff @(posedge clk) begin
    request_kind    <= {hread_valid, oread_valid, hwrite_valid, cwrite_valid};
    request_group   <= group;
    request_times_3 <= group_times_3[12:1];
    request_times_5 <= group_times_5[13:2];
    request_flush   <= cwrite_flush;
    if (!rst_n) begin
      request_kind <= '0;
    end
  end

  dbf_line_buffer_address u_address (
    .group         (request_group),
    .group_times_3 ({request_times_3, request_group[0]}),
    .group_times_5 ({request_times_5, request_group[1:0]}),
    .triple        (divided_triple),
    .position      (divided_position)
  );

  // The division by three takes a cycle of its own
  always_ff @(posedge clk) begin
    address_kind  <= request_kind;
    address_group <= request_group;
    address_flush <= request_flush;
    triple        <= divided_triple;
    position      <= divided_position;
    if (!rst_n) begin
      address_kind <= '0;
    end
  end

  assign b_index       = B_BASE + 12'(triple);
  assign a_macro       = {1'b0, address_group[10:8]};
  assign b_macro       = b_index[11:8];
  assign request_read  = address_kind[3] | address_kind[2];
  assign request_write = address_kind[1] | address_kind[0];
  assign b_complete    = address_kind[0] & ((position == 2'd2) | address_flush);
  assign uses_b        = request_read | b_complete;

  // Positions of the last triple that are held but not yet in word B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else if (b_complete) begin
      pending_count <= '0;
    end else if (address_kind[0]) begin
      pending_count <= position + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (address_kind[0]) begin
      pending_triple <= triple;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_held_hit
    assign held_hit[k] = request_read & (position == 2'(k)) & (pending_count > 2'(k)) & (triple == pending_triple);
  end

  // ==========================================================================
  // Macro request registers
  // ==========================================================================

  // B words start at macro 7, so macros 0 to 6 share one A address
  logic [MACROS-1:0]       macro_enable;
  logic                    macro_write;
  logic                    shared_select_b;
  logic [7:0]              a_address;
  logic [MACROS-1:7][7:0]  b_address;
  // Bits 255:240 of each word are written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [MACROS-1:0][255:0] macro_rdata;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      macro_enable[m] <= ((request_read | request_write) & (a_macro == 4'(m))) | (uses_b & (b_macro == 4'(m)));
    end
    for (int m = 7; m < MACROS; m++) begin
      b_address[m] <= (uses_b & (b_macro == 4'(m))) ? b_index[7:0] : address_group[7:0];
    end
    a_address       <= address_group[7:0];
    macro_write     <= request_write;
    shared_select_b <= uses_b & (b_macro == 4'd7);
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write  <= 1'b0;
    end
  end

  // ==========================================================================
  // Write data and the chroma triple held across windows
  // ==========================================================================

  // The macros take write data from the users' own registers, which hold
  // it through the cycle after the request; the held chroma of positions 0
  // and 1 is already updated by then, so a partial triple at the end of a
  // row writes correctly too
  logic         write_horizontal;
  logic [239:0] word_a;
  logic [239:0] word_b;
  logic [79:0]  held_first;
  logic [79:0]  held_second;
  logic         held_first_clk;
  logic         held_second_clk;

  always_ff @(posedge clk) begin
    write_horizontal <= address_kind[1];
  end

  assign word_a = write_horizontal ? hwrite_word : cwrite_word;
  assign word_b = {cwrite_chroma, held_second, held_first};

  dbf_clock_gate u_held_first_gate (
    .clk       (clk),
    .enable    (address_kind[0] & (position == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (held_first_clk)
  );

  always_ff @(posedge held_first_clk) begin
    held_first <= cwrite_chroma;
  end

  dbf_clock_gate u_held_second_gate (
    .clk       (clk),
    .enable    (address_kind[0] & (position == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (held_second_clk)
  );

  always_ff @(posedge held_second_clk) begin
    held_second <= cwrite_chroma;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Macros 0 to 6 hold only A words and 8 and 9 only B words
  for (genvar m = 0; m < MACROS; m++) begin : gen_macro
    logic [239:0] wdata;
    logic [7:0]   address;

    if (m < 7) begin : gen_a
      assign wdata   = word_a;
      assign address = a_address;
    end else if (m > 7) begin : gen_b
      assign wdata   = word_b;
      assign address = b_address[m];
    end else begin : gen_both
      assign wdata   = shared_select_b ? word_b : word_a;
      assign address = b_address[m];
    end

    dbf_sram_256x256 u_sram (
      .clk     (clk),
      .ce      (macro_enable[m]),
      .we      (macro_write),
      .address (address),
      .wdata   ({16'd0, wdata}),
      .rdata   (macro_rdata[m])
    );
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic [1:0]   access_kind;
  logic [3:0]   access_a_macro;
  logic [3:0]   access_b_macro;
  logic [1:0]   access_position;
  logic [1:0]   data_kind;
  logic [7:0]   data_a_select;
  logic [9:7]   data_b_select;
  logic [2:0]   data_position_select;
  logic [1:0]   access_held;
  logic [1:0]   data_held;
  logic         return_clk;

  // Kind bit 0 is a read by the horizontal pass, bit 1 a read by the output
  always_ff @(posedge clk) begin
    access_kind     <= {address_kind[2], address_kind[3]};
    access_a_macro  <= a_macro;
    access_b_macro  <= b_macro;
    access_position <= position;
    access_held     <= held_hit;
    data_held       <= access_held;
    data_kind       <= access_kind;
    hread_return    <= data_kind[0];
    oread_return    <= data_kind[1];
    if (!rst_n) begin
      access_kind  <= '0;
      data_kind    <= '0;
      access_held  <= '0;
      data_held    <= '0;
      hread_return <= 1'b0;
      oread_return <= 1'b0;
    end
  end

  // The macro and position are decoded a cycle ahead, so that the return
  // mux across the die starts from one register per macro
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      data_a_select[m] <= access_a_macro == 4'(m);
    end
    for (int m = 7; m < MACROS; m++) begin
      data_b_select[m] <= access_b_macro == 4'(m);
    end
    for (int k = 0; k < 3; k++) begin
      data_position_select[k] <= (access_position == 2'(k)) & (access_held == 2'b00);
    end
  end

  // The select is joined per pin channel of the floorplan first (floorplan
  // plan, tier layout): macros 0, 1, 5 and 6 face the first line-buffer
  // channel, 2, 3, 7 and 8 the second, 4 and 9 the third. Joined as one
  // AND-OR, synthesis paired macros of different channels in each gate, a
  // different pair for each bit, and their read wires crossed the macros
  // between the channels (global route of place_30). Chroma words are
  // joined with their position, so that 80 wires leave a channel, not 240.
  logic [2:0][239:0] channel_word;
  logic [1:0][79:0]  channel_chroma;
  logic [2:0][79:0]  chroma_slice [MACROS-1:7];
  logic [2:0]        chroma_select [MACROS-1:7];

  dbf_line_buffer_select #(.WORDS(4), .WIDTH(240)) u_select_a0 (
    .select   ({data_a_select[6], data_a_select[5], data_a_select[1], data_a_select[0]}),
    .word     ({macro_rdata[6][239:0], macro_rdata[5][239:0], macro_rdata[1][239:0], macro_rdata[0][239:0]}),
    .selected (channel_word[0])
  );

  dbf_line_buffer_select #(.WORDS(3), .WIDTH(240)) u_select_a1 (
    .select   ({data_a_select[7], data_a_select[3], data_a_select[2]}),
    .word     ({macro_rdata[7][239:0], macro_rdata[3][239:0], macro_rdata[2][239:0]}),
    .selected (channel_word[1])
  );

  dbf_line_buffer_select #(.WORDS(1), .WIDTH(240)) u_select_a2 (
    .select   (data_a_select[4]),
    .word     (macro_rdata[4][239:0]),
    .selected (channel_word[2])
  );

  for (genvar m = 7; m < MACROS; m++) begin : gen_chroma
    for (genvar k = 0; k < 3; k++) begin : gen_position
      assign chroma_slice[m][k]  = macro_rdata[m][80*k+79:80*k];
      assign chroma_select[m][k] = data_b_select[m] & data_position_select[k];
    end
  end

  dbf_line_buffer_select #(.WORDS(6), .WIDTH(80)) u_select_b1 (
    .select   ({chroma_select[8], chroma_select[7]}),
    .word     ({chroma_slice[8], chroma_slice[7]}),
    .selected (channel_chroma[0])
  );

  dbf_line_buffer_select #(.WORDS(3), .WIDTH(80)) u_select_b2 (
    .select   (chroma_select[9]),
    .word     (chroma_slice[9]),
    .selected (channel_chroma[1])
  );

  dbf_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (data_kind != 2'b00),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    read_word   <= channel_word[0] | channel_word[1] | channel_word[2];
    read_chroma <= channel_chroma[0] | channel_chroma[1] |
                   ({80{data_held[0]}} & held_first) | ({80{data_held[1]}} & held_second);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((request_kind & (request_kind - 4'd1)) == 4'd0)
        else $error("line buffer requests collide");
      assert (!(uses_b && (a_macro == b_macro)))
        else $error("line buffer words A and B of group %0d share a macro", address_group);
      assert ((request_kind == 4'd0) || request_group < 11'd1920)
        else $error("line buffer group %0d beyond 7,680 samples", request_group);
      assert (!(address_kind[0] && position < 2'd2 && ((access_held | data_held) & (2'b01 << position)) != 2'b00))
        else $error("line buffer held chroma %0d replaced under a read that takes it", position);
    end
  end

endmodule
