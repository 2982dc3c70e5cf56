// Stand-ins for the kit cells and SRAM macros, read only by the mutant proofs.

// CLOCK GATE
// A box: the proof script turns the registers behind each gate into registers with an
// enable.
(* blackbox *)
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
endmodule

// SRAM PORT
// The macro acts only at a clock edge with A_MEN high. A read loads the output register
// with the addressed word, a write with A_REN low leaves it as it was. The stored words
// are not modelled: the addressed word comes from a box that the proof turns into an
// input shared by both designs, and the pins that matter are compared through it.
(* blackbox *)
module proof_sram_pins #(
  parameter BITS = 32
) (
  input             enable,
  input             write,
  input             read,
  input  [7:0]      address,
  input  [BITS-1:0] data,
  output [BITS-1:0] word
);
endmodule

module proof_sram #(
  parameter BITS = 32
) (
  input                 clk,
  input                 enable,
  input                 write,
  input                 read,
  input      [7:0]      address,
  input      [BITS-1:0] data,
  input      [BITS-1:0] mask,
  output reg [BITS-1:0] read_data
);

  wire [BITS-1:0] word;
  wire [BITS-1:0] written;

  // Address and data count only while the macro is enabled.
  proof_sram_pins #(
    .BITS(BITS)
  ) u_pins (
    .enable(enable),
    .write(enable & write),
    .read(enable & read),
    .address(enable ? address : 8'd0),
    .data(enable & write ? data & mask : {BITS{1'b0}}),
    .word(word)
  );

  assign written = (word & ~mask) | (data & mask);

  always @(posedge clk)
    if (enable && write) begin
      if (read)
        read_data <= written;
    end else if (enable && read) begin
      read_data <= word;
    end

endmodule

// MACROS
// The BIST port is tied off in every wrapper and is left out.
`define PROOF_MACRO(NAME, WIDTH) \
module NAME ( \
  input             A_CLK, \
  input             A_MEN, \
  input             A_WEN, \
  input             A_REN, \
  input  [7:0]      A_ADDR, \
  input  [WIDTH-1:0] A_DIN, \
  input             A_DLY, \
  output [WIDTH-1:0] A_DOUT, \
  input  [WIDTH-1:0] A_BM, \
  input             A_BIST_CLK, \
  input             A_BIST_EN, \
  input             A_BIST_MEN, \
  input             A_BIST_WEN, \
  input             A_BIST_REN, \
  input  [7:0]      A_BIST_ADDR, \
  input  [WIDTH-1:0] A_BIST_DIN, \
  input  [WIDTH-1:0] A_BIST_BM \
); \
  proof_sram #(.BITS(WIDTH)) u_port ( \
    .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR), \
    .data(A_DIN), .mask(A_BM), .read_data(A_DOUT) \
  ); \
endmodule

`PROOF_MACRO(RM_IHPSG13_1P_256x32_c2_bm_bist, 32)
`PROOF_MACRO(RM_IHPSG13_1P_256x48_c2_bm_bist, 48)
`PROOF_MACRO(RM_IHPSG13_1P_256x64_c2_bm_bist, 64)
