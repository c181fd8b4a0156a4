// ---------------------------------------------------------------------------
// dbf_horizontal_delay.sv : fixed delay of a lane result
// ---------------------------------------------------------------------------

// verilator lint_off UNUSEDSIGNAL
module dbf_horizontal_delay #(
  parameter int WIDTH     = 8,
  parameter int TAG_WIDTH = 0,
  parameter int DEPTH     = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);
// verilator lint_on UNUSEDSIGNAL

  localparam int PAYLOAD_WIDTH = WIDTH - TAG_WIDTH;

  if (DEPTH == 0) begin : gen_none
    assign out_valid = in_valid;
    assign out_data  = in_data;
  end else begin : gen_stages
    logic [DEPTH:0]                    valid;
    logic [DEPTH:0][TAG_WIDTH:0]       control;
    logic [DEPTH:0][PAYLOAD_WIDTH-1:0] payload;

    // The top TAG_WIDTH bits of the data steer the result, so they travel
    // with the valid bit and keep their reset
    if (TAG_WIDTH == 0) begin : gen_untagged
      assign control[0] = in_valid;
    end else begin : gen_tagged
      assign control[0] = {in_data[WIDTH-1 -: TAG_WIDTH], in_valid};
    end
    assign payload[0] = in_data[PAYLOAD_WIDTH-1:0];

    for (genvar s = 0; s <= DEPTH; s++) begin : gen_valid
      assign valid[s] = control[s][0];
    end

    for (genvar s = 1; s <= DEPTH; s++) begin : gen_stage
      logic                     stage_clk;
      logic [PAYLOAD_WIDTH-1:0] stage_payload;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          control[s] <= '0;
        end else begin
          control[s] <= control[s - 1];
        end
      end

      dbf_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (valid[s - 1]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stage_payload <= payload[s - 1];
      end

      assign payload[s] = stage_payload;
    end

    assign out_valid = valid[DEPTH];
    if (TAG_WIDTH == 0) begin : gen_untagged_out
      assign out_data = payload[DEPTH];
    end else begin : gen_tagged_out
      assign out_data = {control[DEPTH][TAG_WIDTH:1], payload[DEPTH]};
    end
  end

endmodule
