// ---------------------------------------------------------------------------
// dbf_reset_stage.sv : one unit's copy of the synchronized reset
// ---------------------------------------------------------------------------

module dbf_reset_stage (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // No reset, because this register carries the reset
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

endmodule
