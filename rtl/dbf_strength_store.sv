// ---------------------------------------------------------------------------
// dbf_strength_store.sv : edge record queue in one 256x128 macro
// ---------------------------------------------------------------------------

// Records are written in pairs, two to a word, at the position where the
// stream reads them. A word becomes readable once a write with
// record_advance has passed it, so words written ahead of the stream (the
// horizontal records of the next window) wait until the stream reaches them.
// A pair that meets an owner access waits in the pending register. The owner
// never holds the port for more than two cycles in a row and pairs come at
// least four cycles apart, so one such register is enough. A split queue is
// two queues in the two halves of the macro, chosen by address bit 8, each
// with its own limit and read side; its positions count words within a half.
// Without ROW_BOUNDARY every record leaves with its CTU row boundary flag
// clear.
module dbf_strength_store
  import dbf_pkg::*;
  import dbf_strength_pkg::*;
#(
  parameter int DEPTH_BITS   = 8,
  parameter bit OWNER_PORT   = 1'b1,
  parameter bit SPLIT        = 1'b0,
  parameter bit ROW_BOUNDARY = 1'b1,
  localparam int SIDES       = SPLIT ? 2 : 1
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Records from the engine
  input  logic           record_valid,
  input  logic           record_second,
  input  logic [8:0]     record_address,
  input  logic           record_advance,
  input  stored_record_t record,

  // Accesses of the owner, which take priority
  input  logic           owner_ce,
  input  logic           owner_we,
  input  logic [7:0]     owner_address,
  input  logic [127:0]   owner_wdata,
  output logic [127:0]   read_data,

  // Words issued for reading, for flow control
  output logic [SIDES-1:0][8:0]     read_position,

  // Record streams
  output logic [SIDES-1:0]          out_valid,
  input  logic [SIDES-1:0]          out_ready,
  output edge_record_t [SIDES-1:0]  out_record
);

  localparam int PAD_WIDTH = 128 - 2 * STORED_RECORD_WIDTH;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic           pair_arrives;
  logic           write_now;
  logic           first_clk;
  stored_record_t first_record;
  logic           pending;
  stored_record_t pending_record;
  logic [8:0]     pending_address;
  logic           pending_advance;
  stored_record_t write_record;
  logic [8:0]     write_address;
  logic           write_advance;
  logic [8:0]     limit [SIDES];

  assign pair_arrives  = record_valid & record_second;
  assign write_now     = (pair_arrives | pending) & !owner_ce;
  assign write_record  = pending ? pending_record : record;
  assign write_address = pending ? pending_address : record_address;
  assign write_advance = pending ? pending_advance : record_advance;

  dbf_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (record_valid & !record_second),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_record <= record;
  end

  // Without an owner the port is never taken, and no pair waits
  if (OWNER_PORT) begin : gen_pending
    logic pending_clk;

    dbf_clock_gate u_pending_gate (
      .clk       (clk),
      .enable    (pair_arrives & owner_ce),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_record  <= record;
      pending_address <= record_address;
      pending_advance <= record_advance;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (pair_arrives & owner_ce) begin
        pending <= 1'b1;
      end else if (!owner_ce) begin
        pending <= 1'b0;
      end
    end
  end else begin : gen_no_pending
    assign pending_record  = '0;
    assign pending_address = '0;
    assign pending_advance = 1'b0;
    assign pending         = 1'b0;
  end

  for (genvar side = 0; side < SIDES; side++) begin : gen_limit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        limit[side] <= '0;
      end else if (write_now & write_advance & (!SPLIT | (write_address[8] == 1'(side)))) begin
        limit[side] <= SPLIT ? {1'b0, write_address[7:0] + 8'd1} : write_address + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Macro port: owner, then pair write, then stream read
  // ==========================================================================

  logic [SIDES-1:0] take;
  logic [SIDES-1:0] read_want;
  logic [SIDES-1:0] read_go;
  logic [SIDES-1:0] read_in_flight;
  logic             read_turn;
  logic [1:0]       pair_count [SIDES];
  logic             sram_ce;
  logic             sram_we;
  logic [7:0]       sram_address;
  logic [127:0]     sram_wdata;
  logic [7:0]       read_address;

  // Reads of the two halves take the port in turn
  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      take[side]      = (pair_count[side] != 2'd0) & (!out_valid[side] | out_ready[side]);
      read_want[side] = !owner_ce
                      & !write_now
                      & (read_in_flight == '0)
                      & (read_position[side] != limit[side])
                      & ((pair_count[side] == 2'd0) | ((pair_count[side] == 2'd1) & take[side]));
    end
    for (int side = 0; side < SIDES; side++) begin
      read_go[side] = read_want[side] & ((read_want != '1) | (SIDES == 1) | (read_turn == 1'(side)));
    end
    read_address = 8'(read_position[0][DEPTH_BITS-1:0]);
    if (SPLIT && read_go[SIDES-1]) begin
      read_address = {1'b1, read_position[SIDES-1][6:0]};
    end else if (SPLIT) begin
      read_address = {1'b0, read_position[0][6:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 1'b0;
    end else if (read_go != '0) begin
      read_turn <= !read_go[SIDES-1];
    end
  end

  always_comb begin
    if (owner_ce) begin
      sram_ce      = 1'b1;
      sram_we      = owner_we;
      sram_address = owner_address;
      sram_wdata   = owner_wdata;
    end else if (write_now) begin
      sram_ce      = 1'b1;
      sram_we      = 1'b1;
      sram_address = SPLIT ? {write_address[8], write_address[6:0]} : 8'(write_address[DEPTH_BITS-1:0]);
      sram_wdata   = {{PAD_WIDTH{1'b0}}, write_record, first_record};
    end else begin
      sram_ce      = read_go != '0;
      sram_we      = 1'b0;
      sram_address = read_address;
      sram_wdata   = '0;
    end
  end

  dbf_sram_256x128 u_sram (
    .clk     (clk),
    .ce      (sram_ce),
    .we      (sram_we),
    .address (sram_address),
    .wdata   (sram_wdata),
    .rdata   (read_data)
  );

  // A pending pair is written before the next record arrives, and no pair
  // overwrites a word that its read side has not read
  logic [8:0] write_lead;
  logic [8:0] write_side_read;

  assign write_side_read = (SPLIT && write_address[8]) ? read_position[SIDES-1] : read_position[0];
  assign write_lead      = SPLIT ? {1'b0, write_address[7:0] - write_side_read[7:0]}
                                 : write_address - write_side_read;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(pending & record_valid & (record_second | owner_ce)))
        else $error("record store: record arrives while a pair is pending");
      assert (!(write_now && write_lead >= (SPLIT ? 9'd128 : 9'(1 << DEPTH_BITS))))
        else $error("record store: pair written over a word that is not yet read");
    end
  end

  // Scale beta' and clear the flags of disabled components
  function automatic edge_record_t expand(input stored_record_t stored);
    edge_record_t result;
    result.ctb_boundary = stored.ctb_boundary & ROW_BOUNDARY;
    result.cr_no_q      = stored.no_q & stored.cr_enable;
    result.cr_no_p      = stored.no_p & stored.cr_enable;
    result.cr_tc        = stored.cr_tc;
    result.cr_beta      = {stored.cr_beta, 2'b00};
    result.cr_long_q    = stored.long_q & stored.cr_enable;
    result.cr_long_p    = stored.long_p & stored.cr_enable;
    result.cr_enable    = stored.cr_enable;
    result.cb_no_q      = stored.no_q & stored.cb_enable;
    result.cb_no_p      = stored.no_p & stored.cb_enable;
    result.cb_tc        = stored.cb_tc;
    result.cb_beta      = {stored.cb_beta, 2'b00};
    result.cb_long_q    = stored.long_q & stored.cb_enable;
    result.cb_long_p    = stored.long_p & stored.cb_enable;
    result.cb_enable    = stored.cb_enable;
    result.y_no_q       = stored.no_q & stored.y_enable;
    result.y_no_p       = stored.no_p & stored.y_enable;
    result.y_tc         = stored.y_tc;
    result.y_beta       = {stored.y_beta, 2'b00};
    result.y_len_q      = stored.y_len_q;
    result.y_len_p      = stored.y_len_p;
    result.y_enable     = stored.y_enable;
    return result;
  endfunction

  // ==========================================================================
  // Read sides: one word of two records, then the output register
  // ==========================================================================

  for (genvar side = 0; side < SIDES; side++) begin : gen_side
    logic           pair_clk;
    logic           out_clk;
    stored_record_t pair_low;
    stored_record_t pair_high;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_in_flight[side] <= 1'b0;
      end else begin
        read_in_flight[side] <= read_go[side];
      end
    end

    // A split queue counts words within a half, so bit 8 stays zero
    if (SPLIT) begin : gen_half
      logic [7:0] half_position;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          half_position <= '0;
        end else begin
          half_position <= half_position + {7'd0, read_go[side]};
        end
      end

      assign read_position[side] = {1'b0, half_position};
    end else begin : gen_whole
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_position[side] <= '0;
        end else begin
          read_position[side] <= read_position[side] + {8'd0, read_go[side]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_count[side] <= '0;
      end else if (read_in_flight[side]) begin
        pair_count[side] <= 2'd2;
      end else if (take[side]) begin
        pair_count[side] <= pair_count[side] - 2'd1;
      end
    end

    dbf_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (read_in_flight[side] | take[side]),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (read_in_flight[side]) begin
        pair_low  <= read_data[STORED_RECORD_WIDTH-1:0];
        pair_high <= read_data[2*STORED_RECORD_WIDTH-1:STORED_RECORD_WIDTH];
      end else begin
        pair_low <= pair_high;
      end
    end

    dbf_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (take[side]),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    edge_record_t expanded;

    always_ff @(posedge out_clk) begin
      expanded <= expand(pair_low);
    end

    assign out_record[side] = expanded;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[side] <= 1'b0;
      end else if (take[side]) begin
        out_valid[side] <= 1'b1;
      end else if (out_ready[side]) begin
        out_valid[side] <= 1'b0;
      end
    end
  end

endmodule
