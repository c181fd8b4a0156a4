// ---------------------------------------------------------------------------
// dbf_line_buffer_address.sv : line-buffer triple and position of a group
// ---------------------------------------------------------------------------

module dbf_line_buffer_address (
  input  logic [10:0] group,
  output logic [9:0]  triple,
  output logic [1:0]  position
);

  // verilator lint_off UNUSEDSIGNAL
  logic [20:0] product;
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0] triple_times_three;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] remainder;
  // verilator lint_on UNUSEDSIGNAL

  // Multiplying by 683 / 2048 gives group / 3 exactly for every group below 2048
  assign product            = 21'(group) * 21'd683;
  assign triple             = product[20:11];
  assign triple_times_three = {1'b0, triple, 1'b0} + {2'b00, triple};
  assign remainder          = {1'b0, group} - triple_times_three;
  assign position           = remainder[1:0];

endmodule
