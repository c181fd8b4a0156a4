// ---------------------------------------------------------------------------
// dbf_sync.sv : two-stage synchronizer
// ---------------------------------------------------------------------------

module dbf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // No reset, because the reset itself is synchronized here
  always_ff @(posedge clk) begin
    first_stage  <= async_in;
    second_stage <= first_stage;
  end

  assign sync_out = second_stage;

endmodule
