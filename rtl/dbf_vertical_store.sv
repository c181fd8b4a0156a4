// ---------------------------------------------------------------------------
// dbf_vertical_store.sv : working-store requests and left-edge reads
// ---------------------------------------------------------------------------

module dbf_vertical_store
  import dbf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [2:0]                       rotation,

  // Finished words, at most two in a cycle, for the two banks offered next
  input  logic [1:0]                       emit_valid,
  input  logic [1:0][2:0]                  emit_bank,
  input  logic [1:0][BANK_ADDR-1:0]        emit_address,
  input  logic [1:0][BEAT_WIDTH-1:0]       emit_data,

  // Left-edge groups of one band
  input  logic                             read_start,
  input  logic                             read_slot,
  input  logic [3:0]                       read_band,
  output logic                             read_done,
  output logic                             left_write,
  output logic                             left_group,
  output logic [1:0]                       left_row,
  output logic [BEAT_WIDTH-1:0]            left_data,

  // Lane address registers of ports 0 and 4, and their data registers
  output logic [1:0]                       req_valid,
  output logic [1:0]                       req_write,
  output logic [2*BANK_ADDR-1:0]           req_address,
  output logic [2*BEAT_WIDTH-1:0]          req_data,
  input  logic [1:0]                       rsp_valid,
  input  logic [2*BEAT_WIDTH-1:0]          rsp_data
);

  localparam int READ_LATENCY = 4;
  localparam int LEFT_WORDS   = 8;

  // ==========================================================================
  // Left-edge reads
  // ==========================================================================

  logic [BANKS-1:0] read_pending;
  logic             left_slot;
  logic [3:0]       left_band;
  logic [3:0]       returned;

  // Bank k holds row k[1:0] of group 14 or 15, by the band's parity
  function automatic logic read_group(input logic half, input logic band_odd);
    return half ^ band_odd;
  endfunction

  // ==========================================================================
  // Requests for the banks that the rotation offers next cycle
  // ==========================================================================

  // Finished words leave in the cycle in which their bank is offered, since
  // the pass starts its steps in step with the rotation
  logic [1:0][2:0]            offer_bank;
  logic [1:0]                 take_first;
  logic [1:0]                 take_second;
  logic [1:0]                 take_write;
  logic [1:0]                 take_read;
  logic [1:0]                 next_valid;
  logic [1:0][BANK_ADDR-1:0]  next_address;
  logic [1:0][BEAT_WIDTH-1:0] next_data;

  logic [1:0]                 offer_half;

  assign offer_bank[0] = rotation + 3'd1;
  assign offer_bank[1] = rotation + 3'd5;
  assign offer_half[0] = offer_bank[0][2];
  assign offer_half[1] = offer_bank[1][2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      take_first[i]  = emit_valid[0] & (emit_bank[0] == offer_bank[i]);
      take_second[i] = emit_valid[1] & (emit_bank[1] == offer_bank[i]);
      take_write[i]  = take_first[i] | take_second[i];
      next_data[i]   = take_first[i] ? emit_data[0] : emit_data[1];
    end

    // One read at most in a cycle, on a port that no word needs
    take_read[0] = !take_write[0] & read_pending[offer_bank[0]];
    take_read[1] = !take_write[1] & read_pending[offer_bank[1]] & !take_read[0];

    for (int i = 0; i < 2; i++) begin
      next_valid[i] = take_write[i] | take_read[i];
      if (take_first[i]) begin
        next_address[i] = emit_address[0];
      end else if (take_second[i]) begin
        next_address[i] = emit_address[1];
      end else begin
        next_address[i] = {left_slot, left_band[3:1], 3'b111, read_group(offer_half[i], left_band[0])};
      end
    end
  end

  // Lane address registers
  logic [1:0][BANK_ADDR-1:0] port_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_write <= '0;
    end else begin
      req_valid <= next_valid;
      req_write <= take_write;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= next_address;
  end

  for (genvar i = 0; i < 2; i++) begin : gen_port
    logic [BEAT_WIDTH-1:0] data;
    logic                  port_clk;

    dbf_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_write[i]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      data <= next_data[i];
    end

    assign req_address[BANK_ADDR*i +: BANK_ADDR] = port_address[i];
    assign req_data[BEAT_WIDTH*i +: BEAT_WIDTH]  = data;
  end

  // ==========================================================================
  // Read state and returns
  // ==========================================================================

  // Tag of each read in flight: valid, port, group, row
  logic [READ_LATENCY:0]      flight_valid;
  logic [READ_LATENCY:0]      flight_port;
  logic [READ_LATENCY:0]      flight_group;
  logic [READ_LATENCY:0][1:0] flight_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      left_slot    <= 1'b0;
      left_band    <= '0;
      returned     <= '0;
    end else begin
      if (read_start) begin
        read_pending <= '1;
        left_slot    <= read_slot;
        left_band    <= read_band;
        returned     <= '0;
      end else begin
        for (int i = 0; i < 2; i++) begin
          if (take_read[i]) begin
            read_pending[offer_bank[i]] <= 1'b0;
          end
        end
        if (flight_valid[READ_LATENCY]) begin
          returned <= returned + 4'd1;
        end
      end
    end
  end

  assign read_done = (returned == 4'(LEFT_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid[0] <= take_read[0] | take_read[1];
      for (int s = 1; s <= READ_LATENCY; s++) begin
        flight_valid[s] <= flight_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_port[0]  <= take_read[1];
    flight_group[0] <= read_group(take_read[1] ? offer_bank[1][2] : offer_bank[0][2], left_band[0]);
    flight_row[0]   <= take_read[1] ? offer_bank[1][1:0] : offer_bank[0][1:0];
    for (int s = 1; s <= READ_LATENCY; s++) begin
      flight_port[s]  <= flight_port[s-1];
      flight_group[s] <= flight_group[s-1];
      flight_row[s]   <= flight_row[s-1];
    end
  end

  assign left_write = flight_valid[READ_LATENCY];
  assign left_group = flight_group[READ_LATENCY];
  assign left_row   = flight_row[READ_LATENCY];
  assign left_data  = flight_port[READ_LATENCY] ? rsp_data[BEAT_WIDTH +: BEAT_WIDTH]
                                                : rsp_data[0 +: BEAT_WIDTH];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int w = 0; w < 2; w++) begin
        assert (!emit_valid[w] || emit_bank[w] == offer_bank[0] || emit_bank[w] == offer_bank[1])
          else $error("finished word for bank %0d, which the rotation does not offer", emit_bank[w]);
      end
      assert (rsp_valid == {flight_valid[READ_LATENCY] & flight_port[READ_LATENCY],
                            flight_valid[READ_LATENCY] & !flight_port[READ_LATENCY]})
        else $error("working-store read returned off its four-cycle slot");
      assert (!read_start || (read_pending == '0 && flight_valid == '0))
        else $error("left-edge reads restarted with reads in flight");
    end
  end

endmodule
