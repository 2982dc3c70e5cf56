// Single-port SRAM macro behind registered inputs and a registered read port.
module clm_sram #(
  parameter int BITS = 64
) (
  input  logic            clk,
  input  logic            rst_n,       // synchronous use only: clears the enables
  input  logic            request,
  input  logic            write,
  input  logic [7:0]      address,
  input  logic [BITS-1:0] write_data,
  output logic [BITS-1:0] read_data
);

  // INPUT REGISTERS
  // No asynchronous reset here: a reset in mid-access must not move the
  // address or enables inside the macro's setup and hold window.
  logic            enable_q;
  logic            write_q;
  logic [7:0]      address_q;
  logic [BITS-1:0] data_q;
  logic            read_pending_q;

  always_ff @(posedge clk) begin
    enable_q <= rst_n & request;
    write_q <= rst_n & request & write;
    if (request) begin
      address_q <= address;
      data_q <= write_data;
    end
  end

  // MACRO
  logic [BITS-1:0] macro_read;

  generate
    if (BITS == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable_q), .A_WEN(write_q), .A_REN(enable_q & ~write_q),
        .A_ADDR(address_q), .A_DIN(data_q), .A_DLY(1'b1), .A_DOUT(macro_read), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0), .A_BIST_DIN({BITS{1'b0}}), .A_BIST_BM({BITS{1'b0}})
      );
    end else if (BITS == 48) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable_q), .A_WEN(write_q), .A_REN(enable_q & ~write_q),
        .A_ADDR(address_q), .A_DIN(data_q), .A_DLY(1'b1), .A_DOUT(macro_read), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0), .A_BIST_DIN({BITS{1'b0}}), .A_BIST_BM({BITS{1'b0}})
      );
    end else begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable_q), .A_WEN(write_q), .A_REN(enable_q & ~write_q),
        .A_ADDR(address_q), .A_DIN(data_q), .A_DLY(1'b1), .A_DOUT(macro_read), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0), .A_BIST_DIN({BITS{1'b0}}), .A_BIST_BM({BITS{1'b0}})
      );
    end
  endgenerate

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_pending_q <= enable_q & ~write_q;
    if (read_pending_q) begin
      read_data <= macro_read;
    end
  end

endmodule
