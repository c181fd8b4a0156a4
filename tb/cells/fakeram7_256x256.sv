// ---------------------------------------------------------------------------
// fakeram7_256x256.sv : simulation model of the 256x256 SRAM macro
// ---------------------------------------------------------------------------

// A write replaces the whole word, unlike the kit's model, which ORs the new
// data into the old word. Between accesses the output is undefined, as in the
// kit's model, which drives it unknown when ce_in is low: random data stands
// for that here, so a reader that relies on a held output fails.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // Read returns the old word on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {8{$urandom}};
    end
  end

  // The inputs come from registers on the rising edge, so in zero-delay
  // simulation they change only while this macro's clock is high. A change
  // while it is low means that the macro samples half a cycle away from its
  // request registers, as with an inverted clock.
  always @(ce_in or we_in or addr_in or wd_in) begin
    if ($realtime > 0.0 && clk !== 1'b1) begin
      $error("%m: input changed at %0t while the clock was low", $realtime);
    end
  end

endmodule
