// ---------------------------------------------------------------------------
// dbf_vertical_delay.sv : fixed delay of a valid and its data
// ---------------------------------------------------------------------------

module dbf_vertical_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
) (
  // verilator lint_off UNUSEDSIGNAL
  input  logic             clk,
  input  logic             rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH == 0) begin : gen_wire
    assign out_valid = in_valid;
    assign out_data  = in_data;
  end else begin : gen_stages
    logic [DEPTH-1:0]            stage_valid;
    logic [DEPTH-1:0][WIDTH-1:0] stage_data;

    always_ff @(posedge clk) begin
      stage_valid[0] <= in_valid;
      for (int i = 1; i < DEPTH; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
      if (!rst_n) begin
        stage_valid <= '0;
      end
    end

    // Data without reset
    always_ff @(posedge clk) begin
      stage_data[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) begin
        stage_data[i] <= stage_data[i-1];
      end
    end

    assign out_valid = stage_valid[DEPTH-1];
    assign out_data  = stage_data[DEPTH-1];
  end

endmodule
