// Graph store macro for the proofs

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  // No claim reads the records, so the macro returns 0 and keeps no contents.
  assign rd_out = '0;

endmodule
