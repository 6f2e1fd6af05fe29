module uvtx_kernel_bfy #(
  parameter int WW = 20,
  parameter int CB = 0
) (
  input  logic [1:0][WW+1:0]   x,
  input  logic [1:0][WW+1:0]   y,
  input  logic [1:0][1:0]      ones,
  input  logic                 sat_u,
  input  logic                 sat_v,
  input  logic [1:0]           shift_u,
  input  logic [1:0]           shift_v,
  input  logic                 neg_u,
  input  logic                 neg_v,
  output logic signed [WW-1:0] out_u,
  output logic signed [WW-1:0] out_v
);

  localparam int WS = WW + 2;
  localparam int CL = CB > 1 ? CB : 2;

  // The saturation range of a negated result is mirrored, so -clamp(s) = clamp'(-s). The
  // limits are found from the upper bits of the sum, so no compare follows the add. The
  // schedules never saturate and shift one output.
  function automatic logic signed [WW-1:0] finish(input logic signed [WS-1:0] sum,
                                                  input logic saturate,
                                                  input logic negate,
                                                  input logic [1:0] shift);
    logic signed [WS-1:0] limited;
    logic                 sign;
    logic                 upper_any;
    logic                 upper_all;
    logic                 top_any;
    logic                 low_any;
    logic                 over;
    logic                 under;
    limited = sum;
    if (CB > 0) begin
      sign      = sum[WS-1];
      upper_any = |sum[WS-2:CL-1];
      upper_all = &sum[WS-2:CL-1];
      top_any   = |sum[WS-2:CL];
      low_any   = |sum[CL-2:0];
      if (negate) begin
        over  = !sign && (top_any || (sum[CL-1] && low_any));
        under = sign && (!upper_all || !low_any);
      end else begin
        over  = !sign && upper_any;
        under = sign && !upper_all;
      end
      if (over)
        limited = negate ? WS'((1 <<< (CB - 1))) : WS'((1 <<< (CB - 1)) - 1);
      else if (under)
        limited = negate ? -WS'((1 <<< (CB - 1)) - 1) : -WS'((1 <<< (CB - 1)));
    end
    return CB > 0 && saturate ? WW'(limited) : WW'(sum <<< shift);
  endfunction

  logic [1:0][2:0][WS-1:0] rows;
  logic [1:0][WS-1:0]      rows_sum;
  logic [1:0][WS-1:0]      rows_carry;
  logic signed [WS-1:0]    sum_u;
  logic signed [WS-1:0]    sum_v;

  // operands arrive with the coefficient applied; a minus is a ones' complement, and its
  // one is added here
  for (genvar o = 0; o < 2; o++) begin : g_sum
    assign rows[o][0] = x[o];
    assign rows[o][1] = y[o];
    assign rows[o][2] = WS'(ones[o]);

    uvtx_pipe_csa_tree #(.N(3), .W(WS)) u_tree (
      .rows (rows[o]),
      .sum  (rows_sum[o]),
      .carry(rows_carry[o])
    );
  end

  assign sum_u = rows_sum[0] + rows_carry[0];
  assign sum_v = rows_sum[1] + rows_carry[1];
  assign out_u = finish(sum_u, sat_u, neg_u, shift_u);
  assign out_v = finish(sum_v, sat_v, neg_v, shift_v);

endmodule
