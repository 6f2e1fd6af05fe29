module uvtx_kernel_rot #(
  parameter int WW = 20
) (
  input  logic                        clk,
  input  logic                        pair_valid,
  input  logic                        q4_valid,
  input  logic                        q4_first,
  input  logic signed [WW-1:0]        x,
  input  logic signed [WW-1:0]        y,
  input  logic signed [3:0][14:0]     coef,
  input  logic [5:0]                  dst_u,
  input  logic [5:0]                  dst_v,
  input  logic                        wr_u,
  input  logic                        wr_v,
  input  logic                        neg_u,
  input  logic                        neg_v,
  output logic                        early_wr_u,
  output logic                        early_wr_v,
  output logic [5:0]                  early_dst_u,
  output logic [5:0]                  early_dst_v,
  output logic signed [WW-1:0]        out_u,
  output logic signed [WW-1:0]        out_v,
  output logic signed [3:0][WW-1:0]   q4_y
);

  // only the bits from 13 up to 13 + WW are used, so the sums are kept modulo 2^(WW + 13)
  localparam int WA = WW + 13;

  localparam int WM = WW + 1;

  // Radix-4 Booth rows of value * constant. Each row carries its sign bit inverted instead
  // of a sign extension, and the constant that this leaves out joins the row of negation ones.
  function automatic logic [8:0][WA-1:0] booth_rows(input logic signed [WW-1:0] value,
                                                   input logic signed [14:0] constant);
    logic [8:0][WA-1:0] rows;
    logic [15:0]        digits;
    logic [WA-1:0]      correction;
    logic [WA-1:0]      offset;
    logic [WM-1:0]      multiple;
    logic [WM-1:0]      term;
    logic               low;
    logic               negative;
    digits     = {constant[14], constant};
    correction = '0;
    offset     = '0;
    for (int i = 0; i < 8; i++) begin
      low      = i == 0 ? 1'b0 : digits[2*i-1];
      negative = digits[2*i+1] && !(digits[2*i] && low);
      if (digits[2*i] ^ low)
        multiple = WM'(value);
      else if (digits[2*i+1] != digits[2*i])
        multiple = WM'(value) <<< 1;
      else
        multiple = '0;
      term       = negative ? ~multiple : multiple;
      rows[i]    = WA'({!term[WM-1], term[WM-2:0]}) << (2 * i);
      correction = correction | (WA'(negative) << (2 * i));
      offset     = offset + (WA'(1) << (WM - 1 + 2 * i));
    end
    rows[8] = correction | (-offset);
    return rows;
  endfunction

  // products in carry-save form
  logic [3:0][8:0][WA-1:0] rows;
  logic [3:0][WA-1:0]      product_sum;
  logic [3:0][WA-1:0]      product_carry;

  for (genvar k = 0; k < 4; k++) begin : g_product
    assign rows[k] = booth_rows(k % 2 == 0 ? x : y, coef[k]);

    uvtx_pipe_csa_tree #(.N(9), .W(WA)) u_tree (
      .rows (rows[k]),
      .sum  (product_sum[k]),
      .carry(product_carry[k])
    );
  end

  logic               s1_pair;
  logic               s1_q4;
  logic               s1_first;
  logic               s1_restart;
  logic [3:0][WA-1:0] s1_sum;
  logic [3:0][WA-1:0] s1_carry;
  logic [5:0]         s1_dst_u;
  logic [5:0]         s1_dst_v;
  logic               s1_wr_u;
  logic               s1_wr_v;
  logic               s1_neg_u;
  logic               s1_neg_v;

  always_ff @(posedge clk) begin
    s1_pair    <= pair_valid;
    s1_q4      <= q4_valid;
    s1_first   <= q4_first;
    s1_restart <= pair_valid || q4_first;
    s1_sum     <= product_sum;
    s1_carry   <= product_carry;
    s1_dst_u   <= dst_u;
    s1_dst_v   <= dst_v;
    s1_wr_u    <= wr_u & pair_valid;
    s1_wr_v    <= wr_v & pair_valid;
    s1_neg_u   <= neg_u;
    s1_neg_v   <= neg_v;
  end

  // sums: a pair adds two products, a 4-point step adds one product to its accumulator;
  // a negated output has negated constants and a rounding offset one lower
  logic signed [WA-1:0] acc [4];
  logic [3:0][4:0][WA-1:0] terms;
  logic [3:0][WA-1:0]      terms_sum;
  logic [3:0][WA-1:0]      terms_carry;

  // Odd accumulators serve the 4-point steps only, so they restart on the first step
  // alone and keep the restart and pair selects apart from those of the even ones.
  for (genvar k = 0; k < 4; k++) begin : g_sum
    assign terms[k][0] = s1_sum[k];
    assign terms[k][1] = s1_carry[k];

    if (k % 2 == 0) begin : g_even
      assign terms[k][2] = s1_pair ? s1_sum[k + 1] : '0;
      assign terms[k][3] = s1_pair ? s1_carry[k + 1] : '0;
      assign terms[k][4] = s1_restart ? WA'(4096) - WA'(k == 0 ? s1_neg_u : s1_neg_v) : acc[k];
    end else begin : g_odd
      assign terms[k][2] = '0;
      assign terms[k][3] = '0;
      assign terms[k][4] = s1_first ? WA'(4096) : acc[k];
    end

    uvtx_pipe_csa_tree #(.N(5), .W(WA)) u_tree (
      .rows (terms[k]),
      .sum  (terms_sum[k]),
      .carry(terms_carry[k])
    );

    always_ff @(posedge clk) begin
      if ((s1_pair && k % 2 == 0) || s1_q4)
        acc[k] <= terms_sum[k] + terms_carry[k];
    end
  end

  // Write flags and words leave a cycle ahead of their results, so that the bank can
  // register its word selects.
  assign early_wr_u  = s1_wr_u;
  assign early_wr_v  = s1_wr_v;
  assign early_dst_u = s1_dst_u;
  assign early_dst_v = s1_dst_v;

  // results, rounded by 13
  assign out_u = WW'(acc[0] >>> 13);
  assign out_v = WW'(acc[2] >>> 13);

  for (genvar k = 0; k < 4; k++) begin : g_y
    assign q4_y[k] = WW'(acc[k] >>> 13);
  end

endmodule
