module uvtx_cost (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,
  input  logic                          adv_next,
  input  logic [15:0]                   lambda_scale,
  input  logic [23:0]                   skip_table,
  input  logic                          blk_valid,
  input  uvtx_pkg::blk_t                blk,
  output logic                          blk_ready,
  input  logic                          rate_valid,
  input  logic [uvtx_pkg::W_RATE-1:0]   rate_value,
  input  logic                          rate_nz,
  input  logic                          sse_valid,
  input  logic [uvtx_pkg::W_SSE-1:0]    sse_value,
  input  uvtx_pkg::pc_ctx_t             sse_ctx,
  output logic                          cost_full,
  output logic                          res_valid,
  output logic [63:0]                   res_data,
  input  logic                          res_ready,
  output logic                          busy
);
  import uvtx_pkg::*;

  localparam int PRODUCT = 58;
  localparam int SCALED  = 36;

  typedef struct packed {
    logic [1:0]        cand;
    logic [W_SSE-1:0]  distortion;
    logic [W_RATE-1:0] rate;
    logic              nonzero;
  } sums_t;

  typedef struct packed {
    logic [7:0]          tag;
    logic                not_eval;
    logic                bad_desc;
    logic                luma_skip;
    logic [2:0]          num_eval;
    logic [3:0][1:0]     cand_idx;
    logic [W_LAMBDA-1:0] lambda;
  } block_t;

  // own copy of the advance enable
  logic  adv;

  always_ff @(posedge clk) begin
    if (rst)
      adv <= 1'b0;
    else
      adv <= adv_next;
  end

  // rate results wait here for the SSE of the same plane-candidate
  logic            rate_take;
  logic            sse_take;
  logic [W_RATE:0] rate_head;
  logic            rate_empty;
  logic [3:0]      rate_count;

  assign rate_take = rate_valid & adv;
  assign sse_take  = sse_valid & adv;

  uvtx_fifo #(.WIDTH(W_RATE + 1), .DEPTH(8)) u_rate_fifo (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .push      (rate_take),
    .push_data ({rate_nz, rate_value}),
    .pop       (sse_take),
    .head      (rate_head),
    .count     (rate_count),
    .empty     (rate_empty),
    .full      ()
  );

  // one plane-candidate's distortion and rate
  logic              pc_valid_q;
  logic [1:0]        pc_cand_q;
  logic              pc_start_q;
  logic              pc_end_q;
  logic [W_SSE-1:0]  pc_sse_q;
  logic [W_RATE-1:0] pc_rate_q;
  logic              pc_nz_q;

  always_ff @(posedge clk) begin
    if (rst)
      pc_valid_q <= 1'b0;
    else
      pc_valid_q <= sse_take;
  end

  always_ff @(posedge clk) begin
    if (sse_take) begin
      pc_cand_q  <= sse_ctx.cand;
      pc_start_q <= (sse_ctx.tx_index == 2'd0) && !sse_ctx.plane;
      pc_end_q   <= sse_ctx.last_tx && sse_ctx.plane;
      pc_sse_q   <= sse_value;
      pc_rate_q  <= rate_head[W_RATE-1:0];
      pc_nz_q    <= rate_head[W_RATE];
    end
  end

  // sums per candidate over transform blocks and planes, each add split over two cycles
  localparam int DIST_LOW = W_SSE / 2;
  localparam int RATE_LOW = W_RATE / 2;

  logic [$bits(sums_t)-1:0] sums [4];
  sums_t                    prior;

  assign prior = sums[pc_cand_q];

  logic                           half_valid_q;
  logic [1:0]                     half_cand_q;
  logic                           half_end_q;
  logic [DIST_LOW:0]              half_dist_low_q;
  logic [W_SSE-DIST_LOW-1:0]      half_dist_prior_q;
  logic [W_SSE-DIST_LOW-1:0]      half_dist_new_q;
  logic [RATE_LOW:0]              half_rate_low_q;
  logic [W_RATE-RATE_LOW-1:0]     half_rate_prior_q;
  logic [W_RATE-RATE_LOW-1:0]     half_rate_new_q;
  logic                           half_nz_q;

  always_ff @(posedge clk) begin
    if (rst)
      half_valid_q <= 1'b0;
    else
      half_valid_q <= pc_valid_q;
  end

  always_ff @(posedge clk) begin
    if (pc_valid_q) begin
      half_cand_q       <= pc_cand_q;
      half_end_q        <= pc_end_q;
      half_dist_low_q   <= (pc_start_q ? '0 : (DIST_LOW + 1)'(prior.distortion[DIST_LOW-1:0]))
                           + (DIST_LOW + 1)'(pc_sse_q[DIST_LOW-1:0]);
      half_dist_prior_q <= pc_start_q ? '0 : prior.distortion[W_SSE-1:DIST_LOW];
      half_dist_new_q   <= pc_sse_q[W_SSE-1:DIST_LOW];
      half_rate_low_q   <= (pc_start_q ? '0 : (RATE_LOW + 1)'(prior.rate[RATE_LOW-1:0]))
                           + (RATE_LOW + 1)'(pc_rate_q[RATE_LOW-1:0]);
      half_rate_prior_q <= pc_start_q ? '0 : prior.rate[W_RATE-1:RATE_LOW];
      half_rate_new_q   <= pc_rate_q[W_RATE-1:RATE_LOW];
      half_nz_q         <= (~pc_start_q & prior.nonzero) | pc_nz_q;
    end
  end

  sums_t pc_sum;

  always_comb begin
    pc_sum.cand       = half_cand_q;
    pc_sum.distortion = {half_dist_prior_q + half_dist_new_q + (W_SSE - DIST_LOW)'(half_dist_low_q[DIST_LOW]),
                         half_dist_low_q[DIST_LOW-1:0]};
    pc_sum.rate       = {half_rate_prior_q + half_rate_new_q + (W_RATE - RATE_LOW)'(half_rate_low_q[RATE_LOW]),
                         half_rate_low_q[RATE_LOW-1:0]};
    pc_sum.nonzero    = half_nz_q;
  end

  for (genvar c = 0; c < 4; c++) begin : g_sums
    logic  sums_clk;
    sums_t value_q;

    uvtx_clock_gate u_gate (
      .clk     (clk),
      .en      (half_valid_q && half_cand_q == 2'(c)),
      .test_en (test_en),
      .gclk    (sums_clk)
    );

    always_ff @(posedge sums_clk)
      value_q <= pc_sum;

    assign sums[c] = value_q;
  end

  // finished candidates, in completion order
  logic       job_push;
  logic       job_pop;
  sums_t      job_head;
  logic       job_empty;
  logic [2:0] job_count;

  assign job_push = half_valid_q & half_end_q;

  uvtx_fifo #(.WIDTH($bits(sums_t)), .DEPTH(4)) u_job_fifo (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .push      (job_push),
    .push_data (pc_sum),
    .pop       (job_pop),
    .head      (job_head),
    .count     (job_count),
    .empty     (job_empty),
    .full      ()
  );

  // block records, in descriptor order
  logic       block_push;
  logic       block_pop;
  block_t     block_in;
  block_t     block_head;
  logic       block_empty;
  logic [3:0] block_count;

  assign block_push = blk_valid & blk_ready;

  always_comb begin
    block_in.tag       = blk.tag;
    block_in.not_eval  = blk.not_eval;
    block_in.bad_desc  = blk.bad_desc;
    block_in.luma_skip = blk.luma_skip;
    block_in.num_eval  = blk.num_eval;
    block_in.cand_idx  = blk.cand_idx;
    block_in.lambda    = blk.lambda;
  end

  uvtx_fifo #(.WIDTH($bits(block_t)), .DEPTH(8)) u_block_fifo (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .push      (block_push),
    .push_data (block_in),
    .pop       (block_pop),
    .head      (block_head),
    .count     (block_count),
    .empty     (block_empty),
    .full      ()
  );

  always_ff @(posedge clk) begin
    if (rst)
      blk_ready <= 1'b0;
    else
      blk_ready <= (block_count + 4'(block_push) - 4'(block_pop)) < 4'd8;
  end

  // scaled lambda of the next block, L = (lambda * lambda_scale + 128) >> 8
  localparam int SCALED_LOW = SCALED / 2;

  logic                  next_valid_q;
  logic                  next_ready_q;
  logic [2:0]            scale_step_q;
  block_t                next_q;
  logic [SCALED-1:0]     scale_sum_q;
  logic [SCALED-1:0]     scale_carry_q;
  logic [SCALED-1:0]     scale_sum_next;
  logic [SCALED-1:0]     scale_carry_next;
  logic [SCALED_LOW:0]   scale_low_q;
  logic [6:0]            scale_digit_q;
  logic [W_RATE-1:0]     next_lambda_q;
  logic                  next_take;
  logic                  scale_clk;

  assign block_pop = ~block_empty & ~next_valid_q;

  // steps 0 to 2 multiply, step 3 adds the low half, step 4 the high half
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
      next_ready_q <= 1'b0;
      scale_step_q <= '0;
    end else if (block_pop) begin
      next_valid_q <= 1'b1;
      next_ready_q <= block_head.not_eval;
      scale_step_q <= '0;
    end else if (next_take) begin
      next_valid_q <= 1'b0;
      next_ready_q <= 1'b0;
    end else if (next_valid_q && !next_ready_q) begin
      scale_step_q <= scale_step_q + 3'd1;
      next_ready_q <= (scale_step_q == 3'd4);
    end
  end

  uvtx_mul_step #(.WIDTH(SCALED)) u_scale_step (
    .sum_in       (scale_sum_q),
    .carry_in     (scale_carry_q),
    .multiplicand (SCALED'(next_q.lambda)),
    .digit        (scale_digit_q),
    .sum_out      (scale_sum_next),
    .carry_out    (scale_carry_next)
  );

  uvtx_clock_gate u_scale_gate (
    .clk     (clk),
    .en      (block_pop | (next_valid_q & ~next_ready_q)),
    .test_en (test_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (block_pop) begin
      next_q        <= block_head;
      scale_sum_q   <= '0;
      scale_carry_q <= '0;
      scale_digit_q <= 7'(lambda_scale[15:14]);
    end else if (scale_step_q < 3'd3) begin
      scale_sum_q   <= scale_sum_next;
      scale_carry_q <= scale_carry_next;
      scale_digit_q <= (scale_step_q == 3'd0) ? lambda_scale[13:7] : lambda_scale[6:0];
    end else if (scale_step_q == 3'd3) begin
      scale_low_q <= (SCALED_LOW + 1)'(scale_sum_q[SCALED_LOW-1:0]) + (SCALED_LOW + 1)'(scale_carry_q[SCALED_LOW-1:0])
                     + (SCALED_LOW + 1)'(128);
    end else begin
      next_lambda_q <= W_RATE'({scale_sum_q[SCALED-1:SCALED_LOW] + scale_carry_q[SCALED-1:SCALED_LOW]
                                + (SCALED - SCALED_LOW)'(scale_low_q[SCALED_LOW]),
                                scale_low_q[SCALED_LOW-1:8]});
    end
  end

  // finisher front: rate total and product, six cycles a candidate
  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_WAIT,
    FRONT_TOTAL,
    FRONT_MULTIPLY,
    FRONT_NOT_EVAL
  } front_t;

  front_t             state_q;
  front_t             state_next;
  front_t             start_state;
  logic [1:0]         position_q;
  logic [1:0]         mul_step_q;
  block_t             block_q;
  logic [W_RATE-1:0]  lambda_q;
  logic [W_SSE-1:0]   distortion_q;
  logic [W_RATE-1:0]  rate_q;
  logic               nonzero_q;
  logic [W_RATE-1:0]  rate_total_q;
  logic               joint_skip_q;
  logic [1:0]         cand_q;
  logic [PRODUCT-1:0] product_sum_q;
  logic [PRODUCT-1:0] product_carry_q;
  logic [PRODUCT-1:0] product_sum_next;
  logic [PRODUCT-1:0] product_carry_next;
  logic               front_clk;
  logic [11:0]        skip0;
  logic [11:0]        skip1;
  logic               handoff;
  logic               last_result;
  logic               back_take;
  logic               high_take;
  logic               low_valid_q;
  logic               product_load;
  logic               first_step_q;

  assign skip0       = skip_table[11:0];
  assign skip1       = skip_table[23:12];
  assign last_result = block_q.not_eval | (3'(position_q) + 3'd1 == block_q.num_eval);

  // a candidate or a not-evaluated result moves to the back end at the end of its last front cycle
  assign handoff = (((state_q == FRONT_MULTIPLY) & (mul_step_q == 2'd3)) | (state_q == FRONT_NOT_EVAL)) & back_take;

  assign next_take = next_valid_q & next_ready_q & ((state_q == FRONT_IDLE) | (handoff & last_result));

  always_comb begin
    if (next_q.not_eval)
      start_state = FRONT_NOT_EVAL;
    else
      start_state = FRONT_WAIT;
  end

  always_comb begin
    state_next = state_q;
    job_pop    = 1'b0;
    case (state_q)
      FRONT_IDLE:
        if (next_take)
          state_next = start_state;
      FRONT_WAIT:
        if (!job_empty) begin
          job_pop    = 1'b1;
          state_next = FRONT_TOTAL;
        end
      FRONT_TOTAL:
        state_next = FRONT_MULTIPLY;
      FRONT_MULTIPLY, FRONT_NOT_EVAL:
        if (handoff) begin
          if (!last_result)
            state_next = FRONT_WAIT;
          else if (next_take)
            state_next = start_state;
          else
            state_next = FRONT_IDLE;
        end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q    <= FRONT_IDLE;
      position_q <= '0;
      mul_step_q <= '0;
    end else begin
      state_q <= state_next;
      if (next_take)
        position_q <= '0;
      else if (handoff)
        position_q <= position_q + 2'd1;
      if (product_load && mul_step_q != 2'd3)
        mul_step_q <= mul_step_q + 2'd1;
      else if (state_q != FRONT_MULTIPLY)
        mul_step_q <= '0;
    end
  end

  // rate digits from the top, seven bits a step, registered ahead of the step that uses them
  logic [W_RATE-1:0] rate_total_next;
  logic [6:0]        rate_digit_q;

  always_comb begin
    if (!block_q.luma_skip)
      rate_total_next = rate_q;
    else if (nonzero_q)
      rate_total_next = rate_q + W_RATE'(skip0);
    else
      rate_total_next = W_RATE'(skip1);
  end

  uvtx_mul_step #(.WIDTH(PRODUCT)) u_cost_step (
    .sum_in       (first_step_q ? '0 : product_sum_q),
    .carry_in     (first_step_q ? '0 : product_carry_q),
    .multiplicand (PRODUCT'(lambda_q)),
    .digit        (rate_digit_q),
    .sum_out      (product_sum_next),
    .carry_out    (product_carry_next)
  );

  // the back end reads the product registers while its first stage is full, so step 0 waits for it
  always_comb begin
    case (mul_step_q)
      2'd0:    product_load = (state_q == FRONT_MULTIPLY) & (~low_valid_q | high_take);
      2'd3:    product_load = (state_q == FRONT_MULTIPLY) & back_take;
      default: product_load = (state_q == FRONT_MULTIPLY);
    endcase
  end

  uvtx_clock_gate u_front_gate (
    .clk     (clk),
    .en      (next_take | job_pop | (state_q == FRONT_TOTAL) | product_load),
    .test_en (test_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (next_take) begin
      block_q  <= next_q;
      lambda_q <= next_lambda_q;
    end
    if (job_pop) begin
      distortion_q <= job_head.distortion;
      rate_q       <= job_head.rate;
      nonzero_q    <= job_head.nonzero;
      cand_q       <= job_head.cand;
    end
    if (state_q == FRONT_TOTAL) begin
      rate_total_q <= rate_total_next;
      rate_digit_q <= rate_total_next[27:21];
      first_step_q <= 1'b1;
      joint_skip_q <= block_q.luma_skip & ~nonzero_q;
    end
    if (product_load) begin
      product_sum_q   <= product_sum_next;
      product_carry_q <= product_carry_next;
      first_step_q    <= 1'b0;
      case (mul_step_q)
        2'd0:    rate_digit_q <= rate_total_q[20:14];
        2'd1:    rate_digit_q <= rate_total_q[13:7];
        default: rate_digit_q <= rate_total_q[6:0];
      endcase
    end
  end

  // finisher back end, J = (D << 7) + ((R * L + 256) >> 9), formed as ((D << 16) + R * L + 256) >> 9.
  // D < 2^36 and R, L < 2^28 keep the sum below 2^57, so J never reaches the saturation value.
  localparam int TOTAL_LOW = 29;

  typedef struct packed {
    logic       not_eval;
    logic       bad_desc;
    logic       joint_skip;
    logic [1:0] cand;
    logic [7:0] tag;
  } label_t;

  logic                         high_valid_q;
  logic                         pending_valid_q;
  label_t                       handoff_label;
  label_t                       low_label_q;
  label_t                       high_label_q;
  logic [W_SSE-1:0]             low_distortion_q;
  logic [TOTAL_LOW:0]           high_low_q;
  logic [PRODUCT-1:0]           high_sum_q;
  logic [PRODUCT-1:0]           high_carry_q;
  logic [63:0]                  pending_q;
  logic                         result_push;
  logic                         result_full;
  logic                         pending_free;
  logic                         back_clk;
  logic [PRODUCT-1:0]           addend;
  logic [PRODUCT-1:0]           total_sum;
  logic [PRODUCT-1:0]           total_carry;
  logic [PRODUCT-TOTAL_LOW-1:0] total_high;
  logic [63:0]                  result;

  assign result_push  = pending_valid_q & ~result_full;
  assign pending_free = ~pending_valid_q | result_push;
  assign high_take    = ~high_valid_q | pending_free;
  assign back_take    = ~low_valid_q | high_take;

  always_comb begin
    handoff_label.not_eval   = (state_q == FRONT_NOT_EVAL);
    handoff_label.bad_desc   = block_q.bad_desc;
    handoff_label.joint_skip = (state_q == FRONT_NOT_EVAL) ? 1'b0 : joint_skip_q;
    handoff_label.cand       = (state_q == FRONT_NOT_EVAL) ? 2'd0 : cand_q;
    handoff_label.tag        = block_q.tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid_q     <= 1'b0;
      high_valid_q    <= 1'b0;
      pending_valid_q <= 1'b0;
    end else begin
      if (back_take)
        low_valid_q <= handoff;
      if (high_take)
        high_valid_q <= low_valid_q;
      if (pending_free)
        pending_valid_q <= high_valid_q;
    end
  end

  // low half of the final sum
  assign addend      = (PRODUCT'(low_distortion_q) << 16) + PRODUCT'(256);
  assign total_sum   = product_sum_q ^ product_carry_q ^ addend;
  assign total_carry = ((product_sum_q & product_carry_q) | (product_sum_q & addend)
                        | (product_carry_q & addend)) << 1;

  uvtx_clock_gate u_back_gate (
    .clk     (clk),
    .en      ((back_take & handoff) | (high_take & low_valid_q) | (pending_free & high_valid_q)),
    .test_en (test_en),
    .gclk    (back_clk)
  );

  always_ff @(posedge back_clk) begin
    if (back_take && handoff) begin
      low_label_q      <= handoff_label;
      low_distortion_q <= distortion_q;
    end
    if (high_take && low_valid_q) begin
      high_label_q <= low_label_q;
      high_low_q   <= (TOTAL_LOW + 1)'(total_sum[TOTAL_LOW-1:0]) + (TOTAL_LOW + 1)'(total_carry[TOTAL_LOW-1:0]);
      high_sum_q   <= total_sum;
      high_carry_q <= total_carry;
    end
    if (pending_free && high_valid_q)
      pending_q <= result;
  end

  // high half and the result word
  assign total_high = high_sum_q[PRODUCT-1:TOTAL_LOW] + high_carry_q[PRODUCT-1:TOTAL_LOW]
                      + (PRODUCT - TOTAL_LOW)'(high_low_q[TOTAL_LOW]);

  assign result = high_label_q.not_eval
                  ? {3'b000, high_label_q.bad_desc, 1'b1, 1'b0, 2'b00, high_label_q.tag, 48'd0}
                  : {3'b000, high_label_q.bad_desc, 1'b0, high_label_q.joint_skip, high_label_q.cand,
                     high_label_q.tag, total_high[PRODUCT-TOTAL_LOW-2:0], high_low_q[TOTAL_LOW-1:9]};

  // results for the output
  logic [3:0] result_count;
  logic       result_empty;

  uvtx_fifo #(.WIDTH(64), .DEPTH(8)) u_result_fifo (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .push      (result_push),
    .push_data (pending_q),
    .pop       (res_valid && res_ready),
    .head      (res_data),
    .count     (result_count),
    .empty     (result_empty),
    .full      (result_full)
  );

  // results still owed count against the free entries
  logic       in_finisher;
  logic [3:0] owed;

  assign in_finisher = (state_q == FRONT_TOTAL) | (state_q == FRONT_MULTIPLY);
  assign owed        = result_count + 4'(pending_valid_q) + 4'(high_valid_q) + 4'(low_valid_q) + 4'(job_count)
                       + 4'(job_push) + 4'(in_finisher);

  // the count is formed before the pop, so the output unit's res_ready only selects
  logic [3:0] result_held;

  assign result_held = result_count + 4'(result_push);

  // The pipeline stops two cycles after owed passes the mark, one more than the FIFO margin was
  // first sized for, because adv is registered, so the mark is one lower.
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      cost_full <= 1'b0;
    end else begin
      res_valid <= (res_valid && res_ready) ? result_held != 4'd1 : result_held != 4'd0;
      cost_full <= owed > 4'd3;
    end
  end

  assign busy = ~rate_empty | pc_valid_q | half_valid_q | ~job_empty | ~block_empty | next_valid_q
                | (state_q != FRONT_IDLE) | low_valid_q | high_valid_q | pending_valid_q | ~result_empty;

  logic [1:0] expected_cand;
  logic [7:0] cand_list;
  logic [1:0] cand_position;

  assign cand_list     = block_q.cand_idx;
  assign cand_position = position_q;

  assign expected_cand = cand_list[2*cand_position +: 2];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(job_pop && job_head.cand != expected_cand));
      assert (!(sse_take && rate_empty && !rate_take));
      assert (!(job_push && job_count == 3'd4));
      assert (!(pc_valid_q && half_valid_q && pc_cand_q == half_cand_q));
    end
  end

endmodule
