// First stage of the update multiplier, which reduces radix-4 Booth rows to a carry-save pair.
module clm_update_product
  import clm_pkg::*;
#(
  parameter int BITS = 76
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [SUM_BITS-1:0] multiplicand,
  input  logic [17:0]         multiplier,
  output logic [BITS-1:0]     product_sum,
  output logic [BITS-1:0]     product_carry
);

  localparam int DIGITS = 9;
  localparam int ROW_BITS = SUM_BITS + 2;
  localparam int ROWS = DIGITS + 1;

  // Each row takes its top bit inverted, which stands for -2^57 at its place: the sum of
  // these offsets and the +1 of every negated row make the last row.
  function automatic logic [BITS-1:0] row_offsets();
    logic [BITS-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset - (BITS'(1) << (ROW_BITS - 1 + 2 * digit));
    end
    return offset;
  endfunction

  localparam logic [BITS-1:0] OFFSET = row_offsets();

  // BOOTH ROWS
  logic [18:0] recoded;
  logic [ROW_BITS-1:0] wide;
  logic [BITS-1:0] rows [ROWS];
  logic [BITS-1:0] negations;

  assign recoded = {multiplier, 1'b0};
  assign wide = ROW_BITS'(signed'(multiplicand));

  always_comb begin
    logic one;
    logic two;
    logic negative;
    logic [ROW_BITS-1:0] magnitude;
    logic [ROW_BITS-1:0] row;
    negations = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      one = recoded[2*digit+1] ^ recoded[2*digit];
      two = (recoded[2*digit+2] & ~recoded[2*digit+1] & ~recoded[2*digit])
          | (~recoded[2*digit+2] & recoded[2*digit+1] & recoded[2*digit]);
      negative = recoded[2*digit+2] & ~(recoded[2*digit+1] & recoded[2*digit]);
      magnitude = one ? wide : (two ? wide << 1 : '0);
      row = negative ? ~magnitude : magnitude;
      rows[digit] = BITS'({~row[ROW_BITS-1], row[ROW_BITS-2:0]}) << (2 * digit);
      negations[2*digit] = negative;
    end
    rows[DIGITS] = OFFSET | negations;
  end

  // CARRY-SAVE REDUCTION
  logic [BITS-1:0] reduced [ROWS];

  always_comb begin
    int count;
    int groups;
    logic [BITS-1:0] a;
    logic [BITS-1:0] b;
    logic [BITS-1:0] c;
    reduced = rows;
    count = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      groups = count / 3;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < groups) begin
          a = reduced[3*group];
          b = reduced[3*group+1];
          c = reduced[3*group+2];
          reduced[2*group] = a ^ b ^ c;
          reduced[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * groups && row < count) begin
          reduced[row-groups] = reduced[row];
        end
      end
      count = count - groups;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum <= '0;
      product_carry <= '0;
    end else begin
      product_sum <= reduced[0];
      product_carry <= reduced[1];
    end
  end

endmodule
