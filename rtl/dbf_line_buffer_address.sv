// ---------------------------------------------------------------------------
// dbf_line_buffer_address.sv : line-buffer triple and position of a group
// ---------------------------------------------------------------------------

module dbf_line_buffer_address (
  input  logic [10:0] group,
  input  logic [12:0] group_times_3,
  input  logic [13:0] group_times_5,
  output logic [9:0]  triple,
  output logic [1:0]  position
);

  logic [17:0] group_times_85;
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0] product;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]  chunk_sum;

  // group * 683 / 2048 is group / 3 exactly for every group below 2048;
  // 683 = 3 + 8 * 85, and the caller registers 3g and 5g a cycle earlier
  assign group_times_85 = 18'(group_times_5) + {group_times_5, 4'd0};
  assign product        = 21'(group_times_3) + {group_times_85, 3'd0};
  assign triple         = product[20:11];

  // Remainder from the two-bit chunks, since 4 is 1 modulo 3
  assign chunk_sum = 5'(group[1:0]) + 5'(group[3:2]) + 5'(group[5:4]) + 5'(group[7:6]) +
                     5'(group[9:8]) + 5'(group[10]);

  always_comb begin
    position = 2'(chunk_sum % 5'd3);
  end

endmodule
