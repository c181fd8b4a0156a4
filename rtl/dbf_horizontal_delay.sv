// ---------------------------------------------------------------------------
// dbf_horizontal_delay.sv : fixed delay of a lane result
// ---------------------------------------------------------------------------

// verilator lint_off UNUSEDSIGNAL
module dbf_horizontal_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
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

  if (DEPTH == 0) begin : gen_none
    assign out_valid = in_valid;
    assign out_data  = in_data;
  end else begin : gen_stages
    logic [DEPTH:0]            valid;
    logic [DEPTH:0][WIDTH-1:0] data;

    assign valid[0] = in_valid;
    assign data[0]  = in_data;

    for (genvar s = 1; s <= DEPTH; s++) begin : gen_stage
      logic             stage_clk;
      logic [WIDTH-1:0] stage_data;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[s] <= 1'b0;
        end else begin
          valid[s] <= valid[s - 1];
        end
      end

      dbf_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (valid[s - 1] | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
          stage_data <= '0;
        end else begin
          stage_data <= data[s - 1];
        end
      end

      assign data[s] = stage_data;
    end

    assign out_valid = valid[DEPTH];
    assign out_data  = data[DEPTH];
  end

endmodule
