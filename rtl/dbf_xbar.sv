// ---------------------------------------------------------------------------
// dbf_xbar.sv : working-store banks behind a rotating crossbar
// ---------------------------------------------------------------------------

module dbf_xbar
  import dbf_pkg::*;
#(
  parameter logic [PORTS-1:0] WRITERS = '1,
  parameter logic [PORTS-1:0] READERS = '1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  output logic [2:0]                  rotation,
  input  logic [PORTS-1:0]            req_valid,
  input  logic [PORTS-1:0]            req_write,
  input  logic [PORTS*BANK_ADDR-1:0]  req_address,
  input  logic [PORTS*BEAT_WIDTH-1:0] req_data,
  output logic [PORTS-1:0]            rsp_valid,
  output logic [PORTS*BEAT_WIDTH-1:0] rsp_data,
  input  logic                        latency_clear,
  output logic [3:0]                  worst_latency
);

  localparam int STAMP_WIDTH  = 4;
  localparam int READ_LATENCY = 4;

  // ==========================================================================
  // Rotation and cycle stamps
  // ==========================================================================

  logic [STAMP_WIDTH-1:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  assign rotation = cycle_count[2:0];

  // The stamps advance in every cycle, accessed or not, so one stamp per
  // pipeline edge serves every bank and port
  logic [STAMP_WIDTH-1:0] request_stamp;
  logic [STAMP_WIDTH-1:0] access_stamp;
  logic [STAMP_WIDTH-1:0] return_stamp;
  logic [STAMP_WIDTH-1:0] lane_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_stamp <= '0;
      access_stamp  <= '0;
      return_stamp  <= '0;
      lane_stamp    <= '0;
    end else begin
      request_stamp <= cycle_count;
      access_stamp  <= request_stamp;
      return_stamp  <= access_stamp;
      lane_stamp    <= return_stamp;
    end
  end

  // ==========================================================================
  // Banks: request register, SRAM, return register
  // ==========================================================================

  logic [BANKS-1:0]                 return_valid_bus;
  logic [BANKS-1:0][BEAT_WIDTH-1:0] return_data_bus;
  logic [BANKS-1:0][PORTS-1:0]      request_select_bus;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank

    logic [PORTS-1:0]       bank_request_select;
    logic                   bank_request_valid;
    logic                   bank_request_write;
    logic [BANK_ADDR-1:0]   bank_request_address;
    logic [BEAT_WIDTH-1:0]  bank_request_data;
    logic                   bank_access_read;
    logic                   bank_return_valid;
    logic [BEAT_WIDTH-1:0]  bank_return_data;

    logic                   request_valid;
    logic                   request_write;
    logic [BANK_ADDR-1:0]   request_address;
    logic [BEAT_WIDTH-1:0]  request_data;
    logic                   request_clk;
    logic                   return_clk;
    // verilator lint_off UNUSEDSIGNAL
    logic [WORD_WIDTH-1:0]  read_word;
    // verilator lint_on UNUSEDSIGNAL

    // Port select, one-hot at (b - rotation) mod 8
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_request_select <= PORTS'(1) << b;
      end else begin
        bank_request_select <= {bank_request_select[0], bank_request_select[PORTS-1:1]};
      end
    end

    // Request mux. Write data and the write flag come only from the ports
    // that write, so the data mux has as many inputs as there are writers.
    always_comb begin
      request_valid   = 1'b0;
      request_write   = 1'b0;
      request_address = '0;
      request_data    = '0;
      for (int p = 0; p < PORTS; p++) begin
        request_valid   = request_valid   | (bank_request_select[p] & req_valid[p]);
        request_address = request_address | ({BANK_ADDR{bank_request_select[p]}} & req_address[BANK_ADDR*p +: BANK_ADDR]);
        if (WRITERS[p]) begin
          request_write = request_write | (bank_request_select[p] & req_write[p]);
          request_data  = request_data  | ({BEAT_WIDTH{bank_request_select[p]}} & req_data[BEAT_WIDTH*p +: BEAT_WIDTH]);
        end
      end
    end

    // Edge 1: bank request register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_request_valid <= 1'b0;
        bank_request_write <= 1'b0;
      end else begin
        bank_request_valid <= request_valid;
        bank_request_write <= request_write;
      end
    end

    // Address without reset
    always_ff @(posedge clk) begin
      bank_request_address <= request_address;
    end

    dbf_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (request_valid & request_write),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
      bank_request_data <= request_data;
    end

    // Edge 2: SRAM
    dbf_sram_256x128 u_bank (
      .clk     (clk),
      .ce      (bank_request_valid),
      .we      (bank_request_write),
      .address (bank_request_address),
      .wdata   ({{(WORD_WIDTH-BEAT_WIDTH){1'b0}}, bank_request_data}),
      .rdata   (read_word)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_access_read <= 1'b0;
      end else begin
        bank_access_read <= bank_request_valid & !bank_request_write;
      end
    end

    // Edge 3: bank return register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_return_valid <= 1'b0;
      end else begin
        bank_return_valid <= bank_access_read;
      end
    end

    dbf_clock_gate u_return_gate (
      .clk       (clk),
      .enable    (bank_access_read),
      .scan_en   (scan_en),
      .gated_clk (return_clk)
    );

    // The SRAM output is captured only after a read, so idle cycles never
    // depend on what the macro drives between accesses
    always_ff @(posedge return_clk) begin
      bank_return_data <= read_word[BEAT_WIDTH-1:0];
    end

    assign return_valid_bus[b]   = bank_return_valid;
    assign return_data_bus[b]    = bank_return_data;
    assign request_select_bus[b] = bank_request_select;

    // Select follows the rotation
    always @(posedge clk) begin
      if (rst_n) begin
        assert (bank_request_select == (PORTS'(1) << (3'(b) - rotation)))
          else $error("bank %0d select %b off the rotation %0d", b, bank_request_select, rotation);
      end
    end

  end

  // No two ports on one bank, and every port on exactly one bank
  logic [PORTS-1:0] ports_selected;
  logic             select_overlap;

  always_comb begin
    ports_selected = '0;
    select_overlap = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      select_overlap = select_overlap | ((request_select_bus[k] & (request_select_bus[k] - 1'b1)) != '0);
      select_overlap = select_overlap | ((ports_selected & request_select_bus[k]) != '0);
      ports_selected = ports_selected | request_select_bus[k];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!select_overlap && ports_selected == '1)
        else $error("bank selects are not a permutation of the ports");
    end
  end

  // ==========================================================================
  // Lanes: return mux and lane data register
  // ==========================================================================

  for (genvar m = 0; m < PORTS; m++) begin : gen_port

    if (READERS[m]) begin : gen_read

      logic [BANKS-1:0]       lane_return_select;
      logic [2:0]             port_read_pending;
      logic                   lane_valid;
      logic [BEAT_WIDTH-1:0]  lane_data;

      logic                   return_valid;
      logic [BEAT_WIDTH-1:0]  return_data;
      logic                   lane_clk;

      // Bank select, one-hot at (rotation + m + 5) mod 8, which is the bank
      // that this port reached three cycles earlier
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_return_select <= BANKS'(1) << ((m + 5) % BANKS);
        end else begin
          lane_return_select <= {lane_return_select[BANKS-2:0], lane_return_select[BANKS-1]};
        end
      end

      // Return mux
      always_comb begin
        return_valid = 1'b0;
        return_data  = '0;
        for (int k = 0; k < BANKS; k++) begin
          return_valid = return_valid | (lane_return_select[k] & return_valid_bus[k]);
          return_data  = return_data  | ({BEAT_WIDTH{lane_return_select[k]}} & return_data_bus[k]);
        end
      end

      // Reads in flight, kept at the lane so that the data clock gate is
      // enabled from a local flip-flop rather than across the crossbar
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          port_read_pending <= '0;
        end else begin
          port_read_pending <= {port_read_pending[1:0], req_valid[m] & !req_write[m]};
        end
      end

      // Edge 4: lane data register
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_valid <= 1'b0;
        end else begin
          lane_valid <= return_valid;
        end
      end

      dbf_clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (port_read_pending[2]),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_data <= return_data;
      end

      assign rsp_valid[m]                         = lane_valid;
      assign rsp_data[BEAT_WIDTH*m +: BEAT_WIDTH] = lane_data;

      // Read returns exactly four cycles after issue
      always @(posedge clk) begin
        if (rst_n) begin
          assert (lane_return_select == (BANKS'(1) << (rotation + 3'(m + 5))))
            else $error("port %0d return select %b off the rotation %0d", m, lane_return_select, rotation);
          assert (return_valid == port_read_pending[2])
            else $error("port %0d read return %0b where %0b was issued", m, return_valid, port_read_pending[2]);
          if (lane_valid) begin
            assert (STAMP_WIDTH'(cycle_count - lane_stamp) == STAMP_WIDTH'(READ_LATENCY))
              else $error("port %0d read latency %0d", m, STAMP_WIDTH'(cycle_count - lane_stamp));
          end
        end
      end

    end else begin : gen_write_only

      // A port that only writes has no return path
      assign rsp_valid[m]                         = 1'b0;
      assign rsp_data[BEAT_WIDTH*m +: BEAT_WIDTH] = '0;

    end

  end

  // Port roles. Writes come only from the writers and reads only from the
  // readers, because the request and return muxes leave out the other ports.
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((req_valid & req_write & ~WRITERS) == '0)
        else $error("write request on a port that only reads: %b", req_valid & req_write & ~WRITERS);
      assert ((req_valid & ~req_write & ~READERS) == '0)
        else $error("read request on a port that only writes: %b", req_valid & ~req_write & ~READERS);
    end
  end

  // ==========================================================================
  // Worst read latency
  // ==========================================================================

  // Latencies are kept as thermometer codes, bit k set for a latency of at
  // least k, so that the maximum over the ports is an OR and stays shallow
  localparam int LATENCY_LIMIT = (1 << STAMP_WIDTH) - 1;

  logic [STAMP_WIDTH-1:0] read_latency;
  logic [LATENCY_LIMIT:1] latency_newest;
  logic [LATENCY_LIMIT:1] latency_seen;

  assign read_latency = cycle_count - lane_stamp;

  // Reads returning now
  always_comb begin
    for (int k = 1; k <= LATENCY_LIMIT; k++) begin
      latency_newest[k] = (rsp_valid != '0) & (read_latency >= STAMP_WIDTH'(k));
    end
  end

  // A read returning in the clearing cycle is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_seen <= '0;
    end else if (latency_clear) begin
      latency_seen <= latency_newest;
    end else begin
      latency_seen <= latency_seen | latency_newest;
    end
  end

  // Highest latency seen
  always_comb begin
    worst_latency = '0;
    for (int k = 1; k <= LATENCY_LIMIT; k++) begin
      if (latency_seen[k]) begin
        worst_latency = STAMP_WIDTH'(k);
      end
    end
  end

endmodule
