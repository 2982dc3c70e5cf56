// SRAM wrapper cut at its ports, for proofs whose mutant lies outside every wrapper.

// The wrapper takes its inputs only in a cycle with a request out of reset, so only those
// are compared. Its read data is an input that both designs share.
(* blackbox *)
module proof_sram_request #(
  parameter int BITS = 64
) (
  input  logic            enable,
  input  logic            write,
  input  logic [7:0]      address,
  input  logic [BITS-1:0] data,
  output logic [BITS-1:0] word
);
endmodule

module clm_sram #(
  parameter int BITS = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request,
  input  logic            write,
  input  logic [7:0]      address,
  input  logic [BITS-1:0] write_data,
  output logic [BITS-1:0] read_data
);

  logic taken;

  assign taken = rst_n & request;

  proof_sram_request #(
    .BITS(BITS)
  ) u_request (
    .enable(taken),
    .write(taken & write),
    .address(taken ? address : 8'd0),
    .data(taken & write ? write_data : {BITS{1'b0}}),
    .word(read_data)
  );

endmodule
