// Signed multiplier over two pipeline stages, product valid two cycles after the operands

module albatross_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  // The first stage reduces one partial-product row per bit of b to a sum
  // and a carry word with rows of full adders, and the second stage adds the
  // two words. All rows are taken modulo 2^P, which is exact because the
  // product fits in P bits. The row of the sign bit of b is subtracted as its
  // inverse plus one, the one standing alone in an extra row.
  localparam int P = A_WIDTH + B_WIDTH;
  localparam int ROWS = B_WIDTH + 1;

  function automatic int rows_after(input int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [P-1:0] a_extended;
  logic [P-1:0] partial [ROWS];

  assign a_extended = P'(a);

  // partial products
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    if (r == B_WIDTH) begin : g_correction
      assign partial[r] = P'(b[B_WIDTH-1]);
    end else if (r == B_WIDTH - 1) begin : g_sign
      assign partial[r] = b[r] ? ~(a_extended << r) : '0;
    end else begin : g_plain
      assign partial[r] = b[r] ? a_extended << r : '0;
    end
  end

  // carry-save reduction, three rows into two at each level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_at(l);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(IN_ROWS);

    logic [P-1:0] in_rows [IN_ROWS];
    logic [P-1:0] out_rows [OUT_ROWS];

    if (l == 0) begin : g_first
      assign in_rows = partial;
    end else begin : g_next
      assign in_rows = g_level[l-1].out_rows;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [P-1:0] x;
      logic [P-1:0] y;
      logic [P-1:0] z;

      assign x = in_rows[3*g];
      assign y = in_rows[3*g+1];
      assign z = in_rows[3*g+2];
      assign out_rows[2*g] = x ^ y ^ z;
      assign out_rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign out_rows[2*GROUPS+r-3*GROUPS] = in_rows[r];
    end
  end

  // sum and carry words, bit 0 of the carry word being always 0
  logic [P-1:0] sum_q;
  logic [P-1:1] carry_q;
  logic [P-1:0] carry_last;

  assign carry_last = g_level[LEVELS-1].out_rows[1];

  always_ff @(posedge clk) begin
    sum_q <= g_level[LEVELS-1].out_rows[0];
    carry_q <= carry_last[P-1:1];
  end

  // final add
  always_ff @(posedge clk) begin
    product <= $signed(sum_q + {carry_q, 1'b0});
  end

endmodule
