// ---------------------------------------------------------------------------
// dbf_sequencer.sv : register port, configuration and status
// ---------------------------------------------------------------------------

module dbf_sequencer
  import dbf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     reg_req,
  input  logic                                     reg_we,
  input  logic [7:0]                               reg_addr,
  input  logic [31:0]                              reg_wdata,
  output logic                                     reg_ack,
  output logic [31:0]                              reg_rdata,

  output logic                                     cfg_format_422,
  output logic [12:0]                              cfg_width,
  output logic [12:0]                              cfg_height,
  output logic [CQP_TABLES*CQP_ENTRIES*CQP_WIDTH-1:0] cqp_table,

  input  logic                                     mismatch_valid,
  input  logic [6:0]                               mismatch_expected_x,
  input  logic [6:0]                               mismatch_expected_y,
  input  logic [6:0]                               mismatch_received_x,
  input  logic [6:0]                               mismatch_received_y,
  input  logic                                     ctu_accepted,
  input  logic                                     picture_start,
  input  logic                                     picture_done,
  input  logic [3:0]                               worst_latency,
  output logic                                     latency_clear
);

  // Register addresses
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONFIG       = 8'h01;
  localparam logic [7:0] ADDR_PIC_SIZE     = 8'h02;
  localparam logic [7:0] ADDR_STATUS       = 8'h03;
  localparam logic [7:0] ADDR_MISMATCH_POS = 8'h04;
  localparam logic [7:0] ADDR_BANK_LATENCY = 8'h05;
  localparam logic [7:0] ADDR_CTU_COUNT    = 8'h06;
  localparam logic [7:0] ADDR_PIC_COUNT    = 8'h07;

  localparam logic [31:0] ID_VALUE         = 32'h4442_4601;
  localparam int          TABLE_WORDS      = 19;

  // Port registers
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] wdata_q;
  logic        served;
  logic        access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q   <= reg_we;
    address_q <= reg_addr;
    wdata_q   <= reg_wdata;
  end

  // One access per request; the request must drop after the acknowledge
  assign access = request_q & ~served;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
    end else if (!request_q) begin
      served <= 1'b0;
    end else if (access) begin
      served <= 1'b1;
    end
  end

  // Address decode
  logic write_config;
  logic write_pic_size;
  logic write_status;
  logic write_latency;

  assign write_config   = access & write_q & (address_q == ADDR_CONFIG);
  assign write_pic_size = access & write_q & (address_q == ADDR_PIC_SIZE);
  assign write_status   = access & write_q & (address_q == ADDR_STATUS);
  assign write_latency  = access & write_q & (address_q == ADDR_BANK_LATENCY);
  assign latency_clear  = write_latency;

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_format_422 <= 1'b0;
    end else if (write_config) begin
      cfg_format_422 <= wdata_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_width  <= 13'd7680;
      cfg_height <= 13'd4320;
    end else if (write_pic_size) begin
      cfg_width  <= wdata_q[12:0];
      cfg_height <= wdata_q[28:16];
    end
  end

  // Position mismatch, set wins over clear
  logic        mismatch_flag;
  logic [27:0] mismatch_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_flag <= 1'b0;
    end else if (mismatch_valid) begin
      mismatch_flag <= 1'b1;
    end else if (write_status & wdata_q[1]) begin
      mismatch_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_position <= '0;
    end else if (mismatch_valid & ~mismatch_flag) begin
      mismatch_position <= {mismatch_received_y, mismatch_received_x,
                            mismatch_expected_y, mismatch_expected_x};
    end
  end

  // Counters
  logic [31:0] ctu_count;
  logic [31:0] picture_count;
  logic [3:0]  pictures_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_count <= '0;
    end else if (ctu_accepted) begin
      ctu_count <= ctu_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_count <= '0;
    end else if (picture_done) begin
      picture_count <= picture_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pictures_open <= '0;
    end else if (picture_start & ~picture_done) begin
      pictures_open <= pictures_open + 4'd1;
    end else if (picture_done & ~picture_start) begin
      pictures_open <= pictures_open - 4'd1;
    end
  end

  // Chroma QP tables, one gated word of four entries per register
  logic [CQP_TABLES*TABLE_WORDS*4*CQP_WIDTH-1:0] table_words;

  for (genvar table_index = 0; table_index < CQP_TABLES; table_index++) begin : gen_table
    for (genvar word = 0; word < TABLE_WORDS; word++) begin : gen_word
      localparam logic [7:0] WORD_ADDRESS = 8'h40 + 8'(32 * table_index) + 8'(word);
      localparam int         BASE         = (table_index * TABLE_WORDS + word) * 4 * CQP_WIDTH;

      logic                     write_word;
      logic                     gated_clk;
      logic [4*CQP_WIDTH-1:0]   word_value;

      assign write_word = access & write_q & (address_q == WORD_ADDRESS);

      dbf_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_word | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      // Reset to the identity mapping, entry e holds qPi = e - 12
      for (genvar lane = 0; lane < 4; lane++) begin : gen_entry
        localparam int ENTRY = word * 4 + lane;

        always_ff @(posedge gated_clk) begin
          if (!rst_n) begin
            word_value[lane*CQP_WIDTH +: CQP_WIDTH] <= 7'(ENTRY - 12);
          end else begin
            word_value[lane*CQP_WIDTH +: CQP_WIDTH] <= wdata_q[lane*8 +: CQP_WIDTH];
          end
        end
      end

      assign table_words[BASE +: 4*CQP_WIDTH] = word_value;

      for (genvar lane = 0; lane < 4; lane++) begin : gen_out
        localparam int ENTRY = word * 4 + lane;

        if (ENTRY < CQP_ENTRIES) begin : gen_used
          assign cqp_table[(table_index*CQP_ENTRIES + ENTRY)*CQP_WIDTH +: CQP_WIDTH] =
            table_words[BASE + lane*CQP_WIDTH +: CQP_WIDTH];
        end
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address_q)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONFIG:       read_value = {31'd0, cfg_format_422};
      ADDR_PIC_SIZE:     read_value = {3'd0, cfg_height, 3'd0, cfg_width};
      ADDR_STATUS:       read_value = {30'd0, mismatch_flag, (pictures_open != 4'd0)};
      ADDR_MISMATCH_POS: read_value = {1'b0, mismatch_position[27:21], 1'b0, mismatch_position[20:14],
                                       1'b0, mismatch_position[13:7], 1'b0, mismatch_position[6:0]};
      ADDR_BANK_LATENCY: read_value = {28'd0, worst_latency};
      ADDR_CTU_COUNT:    read_value = ctu_count;
      ADDR_PIC_COUNT:    read_value = picture_count;
      default: begin
        for (int table_index = 0; table_index < CQP_TABLES; table_index++) begin
          for (int word = 0; word < TABLE_WORDS; word++) begin
            if (address_q == 8'h40 + 8'(32 * table_index) + 8'(word)) begin
              for (int lane = 0; lane < 4; lane++) begin
                read_value[lane*8 +: CQP_WIDTH] =
                  table_words[(table_index*TABLE_WORDS + word)*4*CQP_WIDTH + lane*CQP_WIDTH +: CQP_WIDTH];
              end
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= access;
      reg_rdata <= (access & ~write_q) ? read_value : 32'd0;
    end
  end

endmodule
