module uvtx_kernel_c32 #(
  parameter int WW = 20
) (
  input  logic                 clk,
  input  logic                 valid,
  input  logic signed [WW-1:0] x,
  input  logic signed [WW-1:0] y,
  input  logic                 neg_x,
  input  logic [1:0]           mode_y,
  input  logic                 k5793,
  input  logic                 double,
  input  logic [5:0]           dst,
  input  logic                 neg,
  output logic                 early_wr,
  output logic [5:0]           early_dst,
  output logic signed [WW-1:0] out_u
);

  // only the bits from 13 up to 13 + WW are used, so the product is kept modulo 2^(WW + 13)
  localparam int WS = WW + 3;
  localparam int WP = WW + 13;

  // pre-add of the operands or their ones' complements; the missing ones are added after
  // the multiply, and a negated output arrives with negated operands
  logic               flip_x;
  logic               flip_y;
  logic [WS-1:0]      term_x;
  logic [WS-1:0]      term_y;
  logic [1:0]         ones;
  logic [WP-1:0]      constant;
  logic [WS-1:0]      s1_sum;
  logic [WP-1:0]      s1_offset;
  logic               s1_valid;
  logic               s1_one;
  logic [5:0]         s1_dst;

  assign flip_x = neg_x;
  assign flip_y = mode_y == 2'd3;
  assign term_x = WS'(x) ^ {WS{flip_x}};
  assign term_y = mode_y == 2'd0 ? '0 : WS'(y) ^ {WS{flip_y}};
  assign ones   = 2'(flip_x) + 2'(flip_y);

  // rounding offset with the constant times the missing ones, formed ahead of the multiply
  always_comb begin
    constant = k5793 ? WP'(5793) : WP'(5792);
    if (double)
      constant = constant <<< 2;
  end

  always_ff @(posedge clk) begin
    s1_valid  <= valid;
    s1_sum    <= double ? (term_x + term_y) <<< 2 : term_x + term_y;
    s1_offset <= WP'(4096) - WP'(neg) + (ones[0] ? constant : '0) + (ones[1] ? constant <<< 1 : '0);
    s1_one    <= k5793;
    s1_dst    <= dst;
  end

  // product rounded by 13 with the constant 5792 (2896 at 12 bits), 5793, or 23172 (11586 at
  // 12 bits, the operand sum taken four times)
  logic [6:0][WP-1:0]   terms;
  logic [WP-1:0]        terms_sum;
  logic [WP-1:0]        terms_carry;
  logic                 low_carry;
  logic [WW-1:0]        s2_sum;
  logic [WW-1:0]        s2_carry;
  logic                 s2_low_carry;

  always_comb begin
    terms[0] = WP'($signed(s1_sum)) <<< 12;
    terms[1] = WP'($signed(s1_sum)) <<< 10;
    terms[2] = WP'($signed(s1_sum)) <<< 9;
    terms[3] = WP'($signed(s1_sum)) <<< 7;
    terms[4] = WP'($signed(s1_sum)) <<< 5;
    terms[5] = s1_one ? WP'($signed(s1_sum)) : '0;
    terms[6] = s1_offset;
  end

  uvtx_pipe_csa_tree #(.N(7), .W(WP)) u_tree (.rows(terms), .sum(terms_sum), .carry(terms_carry));

  // The product is registered in carry-save form, with the carry out of the 13 dropped bits,
  // and the final add is made in the write cycle. This splits the multiply and its add
  // across two cycles without a change of latency.
  assign low_carry = (14'(terms_sum[12:0]) + 14'(terms_carry[12:0])) >> 13;

  always_ff @(posedge clk) begin
    s2_sum       <= terms_sum[WP-1:13];
    s2_carry     <= terms_carry[WP-1:13];
    s2_low_carry <= low_carry;
  end

  // the write flag and word lead the result by a cycle
  assign early_wr  = s1_valid;
  assign early_dst = s1_dst;
  assign out_u     = $signed(s2_sum + s2_carry + WW'(s2_low_carry));

endmodule
