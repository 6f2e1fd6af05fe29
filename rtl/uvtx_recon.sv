module uvtx_recon
  import uvtx_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            in_early_valid,
  input  logic                            in_early_first,
  input  pc_ctx_t                         in_early_ctx,
  input  logic [LANES-1:0][W_IRES-1:0]    in_data,
  input  logic [LANES-1:0][15:0]          in_side,
  input  logic [83:0]                     in_word,

  output logic                            beat_valid,
  output logic [LANES-1:0][W_LEVEL-1:0]   beat_level,
  output logic [LANES-1:0][9:0]           beat_recon,
  output logic [1:0]                      beat_cand,
  output logic                            beat_plane,
  output logic                            beat_last,
  output logic [1:0]                      beat_tx_index,
  output logic                            beat_last_tx,

  output logic                            sse_valid,
  output logic [W_SSE-1:0]                sse_value,
  output pc_ctx_t                         sse_ctx
);

  // beat flags come a cycle early and are registered at the boundary
  logic     in_valid;
  logic     in_first;
  pc_ctx_t  in_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= in_early_valid;
      in_first <= in_early_first;
    end
    in_ctx <= in_early_ctx;
  end

  // beat count within the plane-candidate
  pc_ctx_t     ctx_q;
  pc_ctx_t     ctx_now;
  logic [7:0]  beat_count;
  logic [7:0]  beat_now;
  logic [7:0]  last_beat;
  logic        count_last;
  logic        is_last;

  // A plane-candidate has at least four beats, so its first beat is never its last. The
  // compare of the count with the last beat is registered a cycle ahead, because beat_last
  // runs on into the output unit's block queue.
  assign ctx_now = in_first ? in_ctx : ctx_q;
  assign beat_now = in_first ? 8'd0 : beat_count;
  assign last_beat = 8'((10'd4 << (3'(ctx_now.log2w) + 3'(ctx_now.log2h))) - 10'd1);
  assign is_last = ~in_first & count_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      count_last <= 1'b0;
    end else if (in_valid) begin
      beat_count <= beat_now + 8'd1;
      count_last <= beat_now + 8'd1 == last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first)
      ctx_q <= in_ctx;
  end

  // Reconstruction is combinational, so the output skid buffer takes the beat in the cycle the
  // inverse column pass presents it; the error path keeps its own registers.
  always_comb begin
    beat_valid = in_valid;
    beat_level = in_side;
    beat_cand = ctx_now.cand;
    beat_plane = ctx_now.plane;
    beat_last = is_last;
    beat_tx_index = ctx_now.tx_index;
    beat_last_tx = ctx_now.last_tx;
    for (int l = 0; l < LANES; l++) begin
      logic signed [W_IRES:0] sum;
      sum = (W_IRES+1)'(signed'(in_data[l])) + signed'((W_IRES+1)'(in_word[21 * l + 11 +: 10]));
      if (sum < 0)
        beat_recon[l] = 10'd0;
      else if (sum > 1023)
        beat_recon[l] = 10'd1023;
      else
        beat_recon[l] = 10'(sum);
    end
  end

  // stage 1: reconstructed and original samples
  logic                              valid1;
  logic                              first1;
  logic                              last1;
  logic [LANES-1:0][9:0]             recon1;
  logic [LANES-1:0][11:0]            orig1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      first1 <= 1'b0;
      last1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      first1 <= in_valid & in_first;
      last1 <= in_valid & is_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      recon1 <= beat_recon;
      for (int l = 0; l < LANES; l++)
        orig1[l] <= 12'(signed'(in_word[21 * l +: 11])) + 12'(in_word[21 * l + 11 +: 10]);
    end
  end

  // stage 2: magnitude of the error against the original sample
  logic                              valid2;
  logic                              first2;
  logic                              last2;
  logic [LANES-1:0][10:0]            error2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      first2 <= 1'b0;
      last2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      first2 <= first1;
      last2 <= last1;
    end
  end

  // both differences are formed and the non-negative one kept, so no negation follows the subtract
  always_ff @(posedge clk) begin
    if (valid1)
      for (int l = 0; l < LANES; l++) begin
        logic [12:0] ahead;
        logic [12:0] behind;
        ahead = 13'(signed'(orig1[l])) - 13'(recon1[l]);
        behind = 13'(recon1[l]) - 13'(signed'(orig1[l]));
        error2[l] <= ahead[12] ? behind[10:0] : ahead[10:0];
      end
  end

  // stage 3: square in carry-save form
  logic                              valid3;
  logic                              first3;
  logic                              last3;
  logic [LANES-1:0][23:0]            square_sum3;
  logic [LANES-1:0][23:0]            square_carry3;
  logic [LANES-1:0][23:0]            square_sum2;
  logic [LANES-1:0][23:0]            square_carry2;

  // Row i holds e[i] * (4^i + sum over j > i of e[j] * 2^(i+j+1)). Rows i and i + 6 do not
  // overlap for an 11-bit error, so they share a row and the tree takes six rows, not eleven.
  for (genvar l = 0; l < LANES; l++) begin : g_square
    logic [10:0][23:0] term;
    logic [5:0][23:0]  rows;

    always_comb begin
      for (int i = 0; i < 11; i++)
        term[i] = error2[l][i] ? (((24'(error2[l]) >> (i + 1)) << (2 * i + 2)) | (24'd1 << (2 * i))) : '0;
      for (int k = 0; k < 5; k++)
        rows[k] = term[k] | term[k + 6];
      rows[5] = term[5];
    end

    uvtx_pipe_csa_tree #(.N(6), .W(24)) u_square (
      .rows(rows), .sum(square_sum2[l]), .carry(square_carry2[l]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
      first3 <= 1'b0;
      last3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      first3 <= first2;
      last3 <= last2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      square_sum3 <= square_sum2;
      square_carry3 <= square_carry2;
    end
  end

  // stage 4: squares of the beat compressed to two rows
  logic                              valid4;
  logic                              first4;
  logic                              last4;
  logic [2*LANES-1:0][23:0]          beat_rows3;
  logic [23:0]                       beat_sum3;
  logic [23:0]                       beat_carry3;
  logic [23:0]                       beat_sum4;
  logic [23:0]                       beat_carry4;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      beat_rows3[2 * l] = square_sum3[l];
      beat_rows3[2 * l + 1] = square_carry3[l];
    end
  end

  uvtx_pipe_csa_tree #(.N(2 * LANES), .W(24)) u_beat_tree (
    .rows(beat_rows3), .sum(beat_sum3), .carry(beat_carry3));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
      first4 <= 1'b0;
      last4 <= 1'b0;
    end else begin
      valid4 <= valid3;
      first4 <= first3;
      last4 <= last3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      beat_sum4 <= beat_sum3;
      beat_carry4 <= beat_carry3;
    end
  end

  // stage 5: sum over the plane-candidate
  // Every row is non-negative and the beat total stays below 2^24, so the rows are exact and
  // enter one 3:2 level with the running sum ahead of a single carry-propagate add.
  logic [W_SSE-1:0] sse_sum;
  logic [W_SSE-1:0] sse_base;
  logic [W_SSE-1:0] sse_x;
  logic [W_SSE-1:0] sse_y;

  assign sse_base = first4 ? '0 : sse_sum;
  assign sse_x = sse_base ^ W_SSE'(beat_sum4) ^ W_SSE'(beat_carry4);
  assign sse_y = ((sse_base & W_SSE'(beat_sum4)) | (sse_base & W_SSE'(beat_carry4))
                 | (W_SSE'(beat_sum4) & W_SSE'(beat_carry4))) << 1;

  always_ff @(posedge clk) begin
    if (rst)
      sse_valid <= 1'b0;
    else
      sse_valid <= valid4 & last4;
  end

  always_ff @(posedge clk) begin
    if (valid4)
      sse_sum <= sse_x + sse_y;
  end

  assign sse_value = sse_sum;

  // context of the plane-candidate whose sum completes
  pc_ctx_t ctx1;
  pc_ctx_t ctx2;
  pc_ctx_t ctx3;
  pc_ctx_t ctx4;

  always_ff @(posedge clk) begin
    if (in_valid && in_first)
      ctx1 <= in_ctx;
    if (first1)
      ctx2 <= ctx1;
    if (first2)
      ctx3 <= ctx2;
    if (first3)
      ctx4 <= ctx3;
    if (first4)
      sse_ctx <= ctx4;
  end

endmodule
