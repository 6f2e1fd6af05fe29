module uvtx_kernel_ctrl
  import uvtx_kernel_pkg::*;
#(
  parameter int PASS = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       in_valid,
  input  logic                       in_first,
  input  uvtx_pkg::pc_ctx_t          in_ctx,
  input  logic                       in_vec_valid,
  output lane_ctrl_t                lane_ctl,
  output logic                       out_early_valid,
  output logic                       out_early_first,
  output uvtx_pkg::pc_ctx_t          out_early_ctx,
  output logic                       out_early_vec_valid
);

  localparam int  PASS_FWD_COL = 0;
  localparam int  PASS_FWD_ROW = 1;
  localparam int  PASS_INV_ROW = 2;
  localparam int  PASS_INV_COL = 3;
  localparam bit  INV          = PASS >= PASS_INV_ROW;
  localparam bit  ROW          = PASS == PASS_FWD_ROW || PASS == PASS_INV_ROW;
  localparam bit  VEC_IN       = PASS == PASS_FWD_ROW || PASS == PASS_INV_COL;
  localparam bit  DELAY_IN     = PASS == PASS_INV_ROW;
  localparam int  OUT_DELAY    = PASS == PASS_FWD_ROW ? 4 : 3;

  // per plane-candidate configuration of this pass
  typedef struct packed {
    logic [1:0] log2n;
    logic       half;
    logic [3:0] sched;
    logic       cos13;
    logic       q4_shift13;
    logic       post;
    logic       vector;
    logic [2:0] out_shift;
    logic       rect;
  } cfg_t;

  function automatic cfg_t derive(input uvtx_pkg::pc_ctx_t ctx);
    cfg_t       cfg;
    logic [1:0] kind;
    logic       flip;
    logic [1:0] shape;
    kind = ROW ? ctx.row_kind : ctx.col_kind;
    case (PASS)
      PASS_FWD_COL: flip = ctx.ud_flip;
      PASS_INV_ROW: flip = ctx.lr_flip;
      PASS_INV_COL: flip = ctx.ud_flip;
      default:      flip = 1'b0;
    endcase
    shape          = (kind == uvtx_pkg::KIND_ADST && flip) ? 2'd3 : kind;
    cfg.log2n      = ROW ? ctx.log2w : ctx.log2h;
    cfg.half       = ctx.log2w >= 2'd2 || ctx.log2h >= 2'd2;
    cfg.sched      = {shape, cfg.log2n};
    case (PASS)
      PASS_FWD_COL: cfg.cos13 = fwd_col_cos13(ctx.log2w, ctx.log2h);
      PASS_FWD_ROW: cfg.cos13 = fwd_row_cos13(ctx.log2w, ctx.log2h);
      default:      cfg.cos13 = 1'b0;
    endcase
    cfg.q4_shift13 = cfg.cos13 && kind != uvtx_pkg::KIND_IDTX;
    cfg.post       = INV && kind == uvtx_pkg::KIND_DCT;
    cfg.vector     = ctx.log2w == 2'd0 && ctx.log2h == 2'd0;
    case (PASS)
      PASS_FWD_COL: cfg.out_shift = fwd_col_shift(ctx.log2w, ctx.log2h);
      PASS_INV_ROW: cfg.out_shift = inv_row_shift(ctx.log2w, ctx.log2h);
      PASS_INV_COL: cfg.out_shift = 3'd4;
      default:      cfg.out_shift = 3'd0;
    endcase
    cfg.rect       = ctx.log2w == ctx.log2h + 2'd1 || ctx.log2h == ctx.log2w + 2'd1;
    return cfg;
  endfunction

  // constants are scaled to a rounding shift of 13 and carry the output negation, so the
  // lanes need neither a shift select nor a negation after rounding
  function automatic logic [14:0] constant_value(input logic [7:0] code, input logic cos13,
                                                 input logic shift13, input logic negate);
    logic [13:0] magnitude;
    logic [14:0] scaled;
    if (code[6:0] == 7'h7F)
      return '0;
    magnitude = INV ? inv_constant(code[6:0]) : fwd_constant(cos13, code[6:0]);
    scaled    = shift13 ? {1'b0, magnitude} : {magnitude, 1'b0};
    return code[7] ^ negate ? -scaled : scaled;
  endfunction

  // serial input beats
  cfg_t       cur_cfg;
  logic [4:0] elem_count;
  logic       count_last;
  logic       parity;
  cfg_t       beat_cfg_now;
  logic [4:0] beat_elem_now;
  logic       beat_start_now;

  assign beat_cfg_now   = in_first ? derive(in_ctx) : cur_cfg;
  assign beat_elem_now  = in_first ? 5'd0 : elem_count;
  assign beat_start_now = beat_elem_now == 5'd0;

  // count_last marks a held count at the last element, so the bank load starts from flops.
  // A first beat is never a last one.
  always_ff @(posedge clk) begin
    if (rst) begin
      elem_count <= '0;
      count_last <= 1'b0;
      parity     <= 1'b0;
    end else if (in_valid) begin
      elem_count <= beat_elem_now == (5'(4) << beat_cfg_now.log2n) - 5'd1 ? 5'd0 : beat_elem_now + 5'd1;
      count_last <= beat_elem_now + 5'd1 == (5'(4) << beat_cfg_now.log2n) - 5'd1;
      if (beat_start_now)
        parity <= !parity;
    end else if (VEC_IN && in_vec_valid) begin
      parity <= !parity;
    end
  end

  logic cur_first;

  always_ff @(posedge clk) begin
    if (in_valid && in_first)
      cur_cfg <= derive(in_ctx);
    if (in_valid && beat_start_now)
      cur_first <= in_first;
  end

  // vector input: four beats from the held vector
  logic [1:0] vec_count;
  logic       vec_busy;
  cfg_t       vec_cfg;
  logic       vec_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      vec_busy  <= 1'b0;
      vec_count <= '0;
    end else if (VEC_IN && in_vec_valid) begin
      vec_busy  <= 1'b1;
      vec_count <= 2'd1;
    end else if (vec_busy) begin
      vec_count <= vec_count + 2'd1;
      vec_busy  <= vec_count != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (in_vec_valid) begin
      vec_cfg    <= derive(in_ctx);
      vec_parity <= !parity;
    end
  end

  // internal beat
  typedef struct packed {
    logic       valid;
    cfg_t       cfg;
    logic [4:0] elem;
    logic       last;
    logic       par;
    logic       first;
    logic       from_vec;
  } beat_t;

  beat_t raw_beat;
  beat_t beat;

  always_comb begin
    raw_beat = '0;
    if (in_valid) begin
      raw_beat.valid = 1'b1;
      raw_beat.cfg   = beat_cfg_now;
      raw_beat.elem  = beat_elem_now;
      raw_beat.last  = !in_first && count_last;
      raw_beat.par   = beat_start_now ? !parity : parity;
      raw_beat.first = beat_start_now ? in_first : cur_first;
    end else if (VEC_IN && in_vec_valid) begin
      raw_beat.valid    = 1'b1;
      raw_beat.first    = 1'b1;
      raw_beat.cfg      = derive(in_ctx);
      raw_beat.elem     = 5'd0;
      raw_beat.par      = !parity;
      raw_beat.from_vec = 1'b1;
    end else if (VEC_IN && vec_busy) begin
      raw_beat.valid    = 1'b1;
      raw_beat.cfg      = vec_cfg;
      raw_beat.elem     = {3'd0, vec_count};
      raw_beat.last     = vec_count == 2'd3;
      raw_beat.par      = vec_parity;
      raw_beat.first    = 1'b1;
      raw_beat.from_vec = 1'b1;
    end
  end

  generate
    if (DELAY_IN) begin : g_delay_in
      beat_t beat_q;
      always_ff @(posedge clk) begin
        if (rst)
          beat_q <= '0;
        else
          beat_q <= raw_beat;
      end
      assign beat = beat_q;
    end else begin : g_direct_in
      assign beat = raw_beat;
    end
  endgenerate

  // Everything below runs one cycle ahead of the lanes, so the lane control leaves a
  // register. The bank load is therefore taken in the cycle of the last element.
  typedef struct packed {
    logic valid;
    cfg_t cfg;
    logic par;
    logic first;
  } vector_t;

  vector_t load;
  vector_t q4_done_q;
  cfg_t    load_cfg;
  logic    load_par;

  // A load is never taken at a first beat, so its configuration and parity are selected
  // from registers rather than from the beat, which keeps the input context off the
  // owner and operation lookups. The held vector is chosen by vec_busy alone, because no
  // serial beat arrives while it is busy (asserted below).
  always_comb begin
    if (DELAY_IN) begin
      load_cfg = beat.cfg;
      load_par = beat.par;
    end else if (VEC_IN && vec_busy) begin
      load_cfg = vec_cfg;
      load_par = vec_parity;
    end else begin
      load_cfg = cur_cfg;
      load_par = parity;
    end
  end

  assign load.valid = beat.valid && beat.last;
  assign load.cfg   = load_cfg;
  assign load.par   = load_par;
  assign load.first = beat.first;

  // the 4-point stage keeps the beat's own fields, which reach the lane control in every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      q4_done_q <= '0;
    end else begin
      q4_done_q.valid <= load.valid && load.cfg.log2n == 2'd0;
      q4_done_q.cfg   <= beat.cfg;
      q4_done_q.par   <= beat.par;
      q4_done_q.first <= beat.first;
    end
  end

  // work-bank timers, one per vector parity
  typedef struct packed {
    logic       active;
    logic [5:0] count;
    cfg_t       cfg;
    logic       upper;
    logic       first;
  } timer_t;

  timer_t timer [2];
  logic   load_full;
  logic   load_upper;

  assign load_full  = load.cfg.log2n >= 2'd2;
  assign load_upper = load.par && !load_full;

  logic [1:0] unload_now;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      unload_now[p] = timer[p].active &&
                      timer[p].count == (INV ? inv_unload(timer[p].cfg.log2n)
                                             : fwd_unload(timer[p].cfg.log2n));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        timer[p].active <= 1'b0;
      end else if (load.valid && load.cfg.log2n != 2'd0 && load.par == p[0]) begin
        timer[p].active <= 1'b1;
        timer[p].count  <= '0;
        timer[p].cfg    <= load.cfg;
        timer[p].upper  <= load_upper;
        timer[p].first  <= load.first;
      end else if (unload_now[p]) begin
        timer[p].active <= 1'b0;
      end else if (timer[p].active) begin
        timer[p].count <= timer[p].count + 6'd1;
      end
    end
  end

  // butterfly coefficient codes with the output negation applied (0 zero, 1 plus, 3 minus)
  function automatic logic [7:0] signed_codes(input logic [7:0] codes, input logic neg_u, input logic neg_v);
    logic [7:0] result;
    for (int t = 0; t < 4; t++) begin
      result[2*t +: 2] = codes[2*t +: 2];
      if ((t < 2 ? neg_u : neg_v) && codes[2*t +: 2] != 2'd0)
        result[2*t + 1] = !codes[2*t + 1];
    end
    return result;
  endfunction

  // unit operations of the timer inside each unit's span
  function automatic logic in_span(input timer_t t, input logic [5:0] first, input logic [5:0] last);
    return t.active && t.count >= first && t.count <= last;
  endfunction

  // only 8-point vectors use the upper region, and their words are below 16
  function automatic logic [5:0] word(input logic [5:0] rel, input logic upper);
    return rel | {1'b0, upper, 4'd0};
  endfunction

  typedef struct packed {
    rot_op_t rot;
    c32_op_t c32;
    bfy_op_t bfy0;
    bfy_op_t bfy1;
    logic    rot_upper;
    logic    rot_cos13;
    logic    c32_upper;
    logic    c32_cos13;
    logic    bfy0_upper;
    logic    bfy1_upper;
  } ops_t;

  // units whose span holds the timer
  function automatic logic [3:0] unit_spans(input timer_t t);
    logic [3:0] span;
    if (INV) begin
      span[0] = in_span(t, inv_rot_first(t.cfg.sched), inv_rot_last(t.cfg.sched));
      span[1] = in_span(t, inv_c32_first(t.cfg.sched), inv_c32_last(t.cfg.sched));
      span[2] = in_span(t, inv_bfy0_first(t.cfg.sched), inv_bfy0_last(t.cfg.sched));
      span[3] = in_span(t, inv_bfy1_first(t.cfg.sched), inv_bfy1_last(t.cfg.sched));
    end else begin
      span[0] = in_span(t, fwd_rot_first(t.cfg.sched), fwd_rot_last(t.cfg.sched));
      span[1] = in_span(t, fwd_c32_first(t.cfg.sched), fwd_c32_last(t.cfg.sched));
      span[2] = in_span(t, fwd_bfy0_first(t.cfg.sched), fwd_bfy0_last(t.cfg.sched));
      span[3] = in_span(t, fwd_bfy1_first(t.cfg.sched), fwd_bfy1_last(t.cfg.sched));
    end
    return span;
  endfunction

  // unit spans of a vector loaded now, at counts 0 and 1
  function automatic logic [1:0][3:0] start_spans(input cfg_t cfg);
    timer_t t;
    t        = '0;
    t.active = 1'b1;
    t.cfg    = cfg;
    for (int c = 0; c < 2; c++) begin
      t.count        = 6'(c);
      start_spans[c] = unit_spans(t);
    end
  endfunction

  // start spans of the held serial and vector configurations
  logic [1:0][3:0] cur_spans;
  logic [1:0][3:0] vec_spans;
  logic [1:0][3:0] load_spans;

  always_ff @(posedge clk) begin
    if (in_valid && in_first)
      cur_spans <= start_spans(derive(in_ctx));
    if (in_vec_valid)
      vec_spans <= start_spans(derive(in_ctx));
  end

  always_comb begin
    if (DELAY_IN)
      load_spans = start_spans(beat.cfg);
    else if (VEC_IN && vec_busy)
      load_spans = vec_spans;
    else
      load_spans = cur_spans;
  end

  // Timers of the next cycle when no vector loads, kept in their own registers together
  // with the timer that will own each unit, so the fetch lookups of running timers start
  // from flops. A vector loaded now starts at count 0 and takes a lookup of its schedule
  // alone, which replaces the running owner unless the odd timer holds the unit.
  typedef struct packed {
    logic       span;
    logic       odd;
    logic [5:0] count;
    logic [3:0] sched;
    logic       upper;
    logic       cos13;
  } owner_t;

  logic            load_any;
  logic [1:0]      load_here;
  logic [1:0]      step_active;
  logic [1:0][5:0] step_count;
  timer_t          loaded;
  timer_t          stepped_on [2];
  timer_t          candidate [2];
  logic [1:0][3:0] candidate_span;
  owner_t          owner [4];
  owner_t          owner_next [4];

  always_comb begin
    load_any      = load.valid && load.cfg.log2n != 2'd0;
    loaded        = '0;
    loaded.active = 1'b1;
    loaded.cfg    = load.cfg;
    loaded.upper  = load_upper;
    for (int p = 0; p < 2; p++) begin
      load_here[p]         = load_any && load.par == p[0];
      stepped_on[p]        = timer[p];
      stepped_on[p].active = step_active[p] &&
                             step_count[p] != (INV ? inv_unload(timer[p].cfg.log2n) : fwd_unload(timer[p].cfg.log2n));
      stepped_on[p].count  = step_count[p] + 6'd1;
      candidate[p]         = stepped_on[p];
      if (load_here[p]) begin
        candidate[p]       = loaded;
        candidate[p].count = 6'd1;
      end
      candidate_span[p] = load_here[p] ? load_spans[1] : unit_spans(stepped_on[p]);
    end
    for (int u = 0; u < 4; u++) begin
      owner_next[u].span  = candidate_span[0][u] || candidate_span[1][u];
      owner_next[u].odd   = candidate_span[1][u];
      owner_next[u].count = candidate_span[1][u] ? candidate[1].count : candidate[0].count;
      owner_next[u].sched = candidate_span[1][u] ? candidate[1].cfg.sched : candidate[0].cfg.sched;
      owner_next[u].upper = candidate_span[1][u] ? candidate[1].upper : candidate[0].upper;
      owner_next[u].cos13 = candidate_span[1][u] ? candidate[1].cfg.cos13 : candidate[0].cfg.cos13;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst)
        step_active[p] <= 1'b0;
      else
        step_active[p] <= candidate[p].active;
      step_count[p] <= candidate[p].count;
    end
    for (int u = 0; u < 4; u++) begin
      owner[u] <= owner_next[u];
      if (rst) begin
        owner[u].span <= 1'b0;
        owner[u].odd  <= 1'b0;
      end
    end
  end

  logic [3:0] take_load;
  logic [3:0] fetch_on;
  ops_t       next_ops;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      take_load[u] = load_any && load_spans[0][u] && !owner[u].odd;
      fetch_on[u]  = take_load[u] || owner[u].span;
    end

    if (INV) begin
      next_ops.rot  = take_load[0] ? inv_rot_op(load.cfg.sched, 6'd0) : inv_rot_op(owner[0].sched, owner[0].count);
      next_ops.c32  = take_load[1] ? inv_c32_op(load.cfg.sched, 6'd0) : inv_c32_op(owner[1].sched, owner[1].count);
      next_ops.bfy0 = take_load[2] ? inv_bfy0_op(load.cfg.sched, 6'd0) : inv_bfy0_op(owner[2].sched, owner[2].count);
      next_ops.bfy1 = take_load[3] ? inv_bfy1_op(load.cfg.sched, 6'd0) : inv_bfy1_op(owner[3].sched, owner[3].count);
    end else begin
      next_ops.rot  = take_load[0] ? fwd_rot_op(load.cfg.sched, 6'd0) : fwd_rot_op(owner[0].sched, owner[0].count);
      next_ops.c32  = take_load[1] ? fwd_c32_op(load.cfg.sched, 6'd0) : fwd_c32_op(owner[1].sched, owner[1].count);
      next_ops.bfy0 = take_load[2] ? fwd_bfy0_op(load.cfg.sched, 6'd0) : fwd_bfy0_op(owner[2].sched, owner[2].count);
      next_ops.bfy1 = take_load[3] ? fwd_bfy1_op(load.cfg.sched, 6'd0) : fwd_bfy1_op(owner[3].sched, owner[3].count);
    end
    next_ops.rot.valid  = next_ops.rot.valid && fetch_on[0];
    next_ops.c32.valid  = next_ops.c32.valid && fetch_on[1];
    next_ops.bfy0.valid = next_ops.bfy0.valid && fetch_on[2];
    next_ops.bfy1.valid = next_ops.bfy1.valid && fetch_on[3];
    next_ops.rot_upper  = take_load[0] ? load_upper : owner[0].upper;
    next_ops.rot_cos13  = take_load[0] ? load.cfg.cos13 : owner[0].cos13;
    next_ops.c32_upper  = take_load[1] ? load_upper : owner[1].upper;
    next_ops.c32_cos13  = take_load[1] ? load.cfg.cos13 : owner[1].cos13;
    next_ops.bfy0_upper = take_load[2] ? load_upper : owner[2].upper;
    next_ops.bfy1_upper = take_load[3] ? load_upper : owner[3].upper;
  end

  // the operations due now are those fetched for in the previous cycle
  ops_t now_ops;

  always_ff @(posedge clk) begin
    now_ops <= next_ops;
    if (rst) begin
      now_ops.rot.valid  <= 1'b0;
      now_ops.c32.valid  <= 1'b0;
      now_ops.bfy0.valid <= 1'b0;
      now_ops.bfy1.valid <= 1'b0;
    end
  end

  // output stage: one vector leaves at a time
  typedef struct packed {
    logic       active;
    logic       beat_due;
    logic [4:0] beat;
    logic       wait_cycle;
    cfg_t       cfg;
  } ostage_t;

  ostage_t    ostage;
  logic       o_load_w;
  logic       o_load_q4;
  logic       vec_out_now;
  cfg_t       o_load_cfg;
  logic       o_load_upper;
  logic       beat_now;
  logic       last_beat_now;

  always_comb begin
    o_load_w     = 1'b0;
    o_load_q4    = 1'b0;
    vec_out_now  = 1'b0;
    o_load_cfg   = q4_done_q.cfg;
    o_load_upper = q4_done_q.par;
    for (int p = 0; p < 2; p++) begin
      if (unload_now[p]) begin
        o_load_w     = 1'b1;
        o_load_cfg   = timer[p].cfg;
        o_load_upper = timer[p].upper;
      end
    end
    if (q4_done_q.valid) begin
      if (!VEC_IN && q4_done_q.cfg.vector)
        vec_out_now = 1'b1;
      else
        o_load_q4 = 1'b1;
    end
  end

  assign beat_now      = ostage.active && ostage.beat_due && !ostage.wait_cycle;
  assign last_beat_now = beat_now && ostage.beat == (5'(4) << ostage.cfg.log2n) - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ostage.active <= 1'b0;
    end else if (o_load_w || o_load_q4) begin
      ostage.active     <= 1'b1;
      ostage.beat_due   <= 1'b1;
      ostage.beat       <= '0;
      ostage.wait_cycle <= 1'b0;
      ostage.cfg        <= o_load_cfg;
    end else if (last_beat_now) begin
      ostage.active <= 1'b0;
    end else if (beat_now) begin
      ostage.beat       <= ostage.beat + 5'd1;
      ostage.wait_cycle <= ostage.cfg.half;
    end else if (ostage.active) begin
      ostage.wait_cycle <= 1'b0;
    end
  end

  // plane-candidate context from the first input beat to the first output beat
  uvtx_pkg::pc_ctx_t ctx_fifo [4];
  logic [1:0]        ctx_wr;
  logic [1:0]        ctx_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_wr <= '0;
    end else if ((in_valid || (VEC_IN && in_vec_valid)) && in_first) begin
      ctx_fifo[ctx_wr] <= in_ctx;
      ctx_wr           <= ctx_wr + 2'd1;
    end
  end

  logic first_flag_load;

  always_comb begin
    first_flag_load = q4_done_q.first;
    for (int p = 0; p < 2; p++) begin
      if (unload_now[p])
        first_flag_load = timer[p].first;
    end
  end

  logic ostage_first;

  always_ff @(posedge clk) begin
    if (rst)
      ostage_first <= 1'b0;
    else if (o_load_w || o_load_q4)
      ostage_first <= first_flag_load;
    else if (beat_now)
      ostage_first <= 1'b0;
  end

  // 4-point coefficients by shape, scale and element, as one constant table
  function automatic logic [63:0][3:0][14:0] q4_coef_table();
    logic [63:0][3:0][14:0] table_value;
    logic [1:0]             shape;
    logic                   cos13;
    logic                   shift13;
    logic [1:0]             elem;
    for (int i = 0; i < 64; i++) begin
      {shape, cos13, shift13, elem} = 6'(i);
      for (int k = 0; k < 4; k++) begin
        if (INV)
          table_value[i][k] = constant_value(inv_q4_column(shape, 1'b0, elem)[k], 1'b0, 1'b0, 1'b0);
        else
          table_value[i][k] = constant_value(fwd_q4_column(shape, cos13, elem)[k], cos13, shift13, 1'b0);
      end
    end
    return table_value;
  endfunction

  localparam logic [63:0][3:0][14:0] Q4_COEF = q4_coef_table();

  // input beat fields of the lane control
  function automatic lane_ctrl_t beat_fields(input beat_t b);
    lane_ctrl_t fields;
    fields = '0;
    if (b.valid && !b.from_vec) begin
      fields.in_we   = 1'b1;
      fields.in_addr = b.elem | {b.cfg.log2n <= 2'd1 && b.par, 4'd0};
    end
    if (b.valid && b.from_vec && b.elem == 5'd0) begin
      fields.vec_side = 1'b1;
      fields.in_addr  = {b.par, 4'd0};
    end
    if (b.valid && b.cfg.log2n == 2'd0) begin
      fields.q4_valid    = 1'b1;
      fields.q4_first    = b.elem == 5'd0;
      fields.q4_from_vec = b.from_vec;
      fields.q4_elem     = b.elem[1:0];
      fields.rot_coef    = INV ? Q4_COEF[{b.cfg.sched[3:2], 2'b00, b.elem[1:0]}]
                                 : Q4_COEF[{b.cfg.sched[3:2], b.cfg.cos13, b.cfg.q4_shift13, b.elem[1:0]}];
    end
    return fields;
  endfunction

  // lane control of the next cycle
  lane_ctrl_t ctl;

  always_comb begin
    ctl = '0;

    // input beat of the delayed pass
    if (DELAY_IN)
      ctl = beat_fields(raw_beat);

    // bank loads; vectors of 8 points or fewer in the upper region use input words 16-23
    if (load.valid) begin
      ctl.sw_load = {load_full, load_full || load_upper, load_full, load_full || !load_upper};
      if (load.cfg.log2n != 2'd0) begin
        ctl.w_load     = ctl.sw_load;
        ctl.fetch_load = ctl.sw_load;
      end
    end

    // work-bank units
    if (now_ops.rot.valid) begin
      ctl.rot_valid   = 1'b1;
      ctl.rot_dst_u   = word(now_ops.rot.dst_u, now_ops.rot_upper);
      ctl.rot_dst_v   = word(now_ops.rot.dst_v, now_ops.rot_upper);
      ctl.rot_wr_u    = now_ops.rot.wr_u;
      ctl.rot_wr_v    = now_ops.rot.wr_v;
      ctl.rot_neg_u   = now_ops.rot.neg_u;
      ctl.rot_neg_v   = now_ops.rot.neg_v;
      for (int k = 0; k < 4; k++)
        ctl.rot_coef[k] = constant_value(now_ops.rot.coef[k], now_ops.rot_cos13, INV ? 1'b0 : now_ops.rot_cos13,
                                         k < 2 ? now_ops.rot.neg_u : now_ops.rot.neg_v);
    end
    if (now_ops.c32.valid) begin
      ctl.c32_valid  = 1'b1;
      ctl.c32_dst    = word(now_ops.c32.dst, now_ops.c32_upper);
      ctl.c32_neg_x  = now_ops.c32.neg_x ^ now_ops.c32.neg;
      ctl.c32_mode_y = now_ops.c32.mode_y ^ {now_ops.c32.neg && now_ops.c32.mode_y != 2'd0, 1'b0};
      ctl.c32_k5793  = now_ops.c32.identity || (!INV && now_ops.c32_cos13);
      ctl.c32_double = now_ops.c32.identity;
      ctl.c32_neg    = now_ops.c32.neg;
    end
    if (now_ops.bfy0.valid) begin
      ctl.bfy_valid[0]   = 1'b1;
      ctl.bfy_dst_u[0]   = word(now_ops.bfy0.dst_u, now_ops.bfy0_upper);
      ctl.bfy_dst_v[0]   = word(now_ops.bfy0.dst_v, now_ops.bfy0_upper);
      ctl.bfy_wr_u[0]    = now_ops.bfy0.wr_u;
      ctl.bfy_wr_v[0]    = now_ops.bfy0.wr_v;
      ctl.bfy_coef[0]    = signed_codes(now_ops.bfy0.coef, now_ops.bfy0.neg_u, now_ops.bfy0.neg_v);
      ctl.bfy_sat_u[0]   = now_ops.bfy0.sat_u;
      ctl.bfy_sat_v[0]   = now_ops.bfy0.sat_v;
      ctl.bfy_shift_u[0] = now_ops.bfy0.shift_u;
      ctl.bfy_shift_v[0] = now_ops.bfy0.shift_v;
      ctl.bfy_neg_u[0]   = now_ops.bfy0.neg_u;
      ctl.bfy_neg_v[0]   = now_ops.bfy0.neg_v;
    end
    if (now_ops.bfy1.valid) begin
      ctl.bfy_valid[1]   = 1'b1;
      ctl.bfy_dst_u[1]   = word(now_ops.bfy1.dst_u, now_ops.bfy1_upper);
      ctl.bfy_dst_v[1]   = word(now_ops.bfy1.dst_v, now_ops.bfy1_upper);
      ctl.bfy_wr_u[1]    = now_ops.bfy1.wr_u;
      ctl.bfy_wr_v[1]    = now_ops.bfy1.wr_v;
      ctl.bfy_coef[1]    = signed_codes(now_ops.bfy1.coef, now_ops.bfy1.neg_u, now_ops.bfy1.neg_v);
      ctl.bfy_sat_u[1]   = now_ops.bfy1.sat_u;
      ctl.bfy_sat_v[1]   = now_ops.bfy1.sat_v;
      ctl.bfy_shift_u[1] = now_ops.bfy1.shift_u;
      ctl.bfy_shift_v[1] = now_ops.bfy1.shift_v;
      ctl.bfy_neg_u[1]   = now_ops.bfy1.neg_u;
      ctl.bfy_neg_v[1]   = now_ops.bfy1.neg_v;
    end

    // Operand words of the next cycle's operations. Table entries without an operation are
    // all zero, so the words are gated by the span flags, which leave registers or the short
    // count-0 lookup, rather than by the looked-up valid bit.
    ctl.rot_fetch = next_ops.rot.valid;
    if (fetch_on[0]) begin
      ctl.rot_src_x = word(next_ops.rot.src_x, next_ops.rot_upper && next_ops.rot.valid);
      ctl.rot_src_y = word(next_ops.rot.src_y, next_ops.rot_upper && next_ops.rot.valid);
    end
    if (fetch_on[1]) begin
      ctl.c32_src_x = word(next_ops.c32.src_x, next_ops.c32_upper && next_ops.c32.valid);
      ctl.c32_src_y = word(next_ops.c32.src_y, next_ops.c32_upper && next_ops.c32.valid);
    end
    if (fetch_on[2]) begin
      ctl.bfy_src_x[0] = word(next_ops.bfy0.src_x, next_ops.bfy0_upper && next_ops.bfy0.valid);
      ctl.bfy_src_y[0] = word(next_ops.bfy0.src_y, next_ops.bfy0_upper && next_ops.bfy0.valid);
    end
    if (fetch_on[3]) begin
      ctl.bfy_src_x[1] = word(next_ops.bfy1.src_x, next_ops.bfy1_upper && next_ops.bfy1.valid);
      ctl.bfy_src_y[1] = word(next_ops.bfy1.src_y, next_ops.bfy1_upper && next_ops.bfy1.valid);
    end

    // output loads and beats
    ctl.o_load    = o_load_w || o_load_q4;
    ctl.side_load = o_load_w || o_load_q4;
    ctl.o_from_q4 = o_load_q4;
    ctl.vec_out   = vec_out_now;
    ctl.o_upper   = o_load_upper;
    ctl.q4_post   = q4_done_q.cfg.post;
    if (vec_out_now)
      ctl.out_shift = q4_done_q.cfg.out_shift;
    if (beat_now) begin
      ctl.out_beat   = 1'b1;
      ctl.o_shift    = 1'b1;
      ctl.side_shift = 1'b1;
      ctl.out_shift  = ostage.cfg.out_shift;
      ctl.out_rect   = ostage.cfg.rect;
    end
  end

  lane_ctrl_t ctl_q;
  lane_ctrl_t beat_now_fields;

  always_ff @(posedge clk) begin
    if (rst)
      ctl_q <= '0;
    else
      ctl_q <= ctl;
  end

  // beat variants
  beat_t first_beat;
  beat_t held_beat;

  always_comb begin
    first_beat          = '0;
    first_beat.valid    = 1'b1;
    first_beat.cfg      = derive(in_ctx);
    first_beat.par      = !parity;
    first_beat.from_vec = VEC_IN && !in_valid;

    held_beat       = '0;
    held_beat.valid = 1'b1;
    if (VEC_IN && vec_busy) begin
      held_beat.cfg      = vec_cfg;
      held_beat.elem     = {3'd0, vec_count};
      held_beat.par      = vec_parity;
      held_beat.from_vec = 1'b1;
    end else begin
      held_beat.cfg  = cur_cfg;
      held_beat.elem = elem_count;
      held_beat.par  = elem_count == 5'd0 ? !parity : parity;
    end

    // The input beat of an undelayed pass is only known in its own cycle, so its fields join
    // after the register. They are formed for a first beat and for a held count apart, which
    // leaves the input flags only the final select. A rotation pair takes the coefficients
    // ahead of a 4-point step.
    if (DELAY_IN)
      beat_now_fields = '0;
    else if ((in_valid && in_first) || (VEC_IN && in_vec_valid))
      beat_now_fields = beat_fields(first_beat);
    else if (in_valid || (VEC_IN && vec_busy))
      beat_now_fields = beat_fields(held_beat);
    else
      beat_now_fields = '0;

    lane_ctl          = ctl_q | beat_now_fields;
    lane_ctl.pre_rect = in_valid && (in_first ? first_beat.cfg.rect : cur_cfg.rect);
    if (!ctl_q.rot_valid)
      lane_ctl.rot_coef = ctl_q.rot_coef | beat_now_fields.rot_coef;
    else
      lane_ctl.rot_coef = ctl_q.rot_coef;
  end

  // the scheduler must keep plane-candidates apart and in order; these catch a violation
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && in_vec_valid));
      assert (!(in_valid && in_first && elem_count != 5'd0));
      assert (!(VEC_IN && vec_busy && (in_valid || in_vec_valid)));
      assert (!(load.valid && load.cfg.log2n != 2'd0 && timer[load.par].active &&
                !unload_now[load.par]));
      assert (!((o_load_w || o_load_q4) && ostage.active && !last_beat_now));
      assert (!(o_load_w && o_load_q4));
      assert (!(vec_out_now && q4_done_q.cfg.out_shift != 3'd0));
      for (int p = 0; p < 2; p++)
        assert (!(timer[p].active && timer[p].upper && timer[p].cfg.log2n != 2'd1));
    end
  end

  // Output flags run one cycle ahead of the lane output registers, because every successor
  // registers them at its boundary.
  logic [OUT_DELAY-2:0] valid_pipe;
  logic [OUT_DELAY-2:0] first_pipe;
  logic [1:0]           vec_pipe;
  logic [1:0]           vec_first_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe     <= '0;
      first_pipe     <= '0;
      vec_pipe       <= '0;
      vec_first_pipe <= '0;
      ctx_rd         <= '0;
    end else begin
      valid_pipe     <= {valid_pipe[OUT_DELAY-3:0], beat_now};
      first_pipe     <= {first_pipe[OUT_DELAY-3:0], beat_now && ostage.beat == 5'd0 && ostage_first};
      vec_pipe       <= {vec_pipe[0], vec_out_now};
      vec_first_pipe <= {vec_first_pipe[0], vec_out_now && first_flag_load};
      if (first_pipe[OUT_DELAY-3] || vec_first_pipe[0])
        ctx_rd <= ctx_rd + 2'd1;
    end
  end

  // the read pointer moves a cycle before the first flag leaves, so the context leaves a register
  always_ff @(posedge clk)
    out_early_ctx <= ctx_fifo[ctx_rd];

  assign out_early_valid     = valid_pipe[OUT_DELAY-2];
  assign out_early_vec_valid = vec_pipe[1];
  assign out_early_first     = first_pipe[OUT_DELAY-2] || vec_first_pipe[1];

endmodule
