module uvtx_kernel_lane
  import uvtx_kernel_pkg::*;
#(
  parameter int PASS = 0,
  parameter int IW   = 11,
  parameter int OW   = 20,
  parameter int BW   = 13,
  parameter int WW   = 19,
  parameter int CB   = 0,
  parameter bit SIDE = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  lane_ctrl_t                  ctl_next,
  input  logic                        in_valid,
  input  logic signed [IW-1:0]        in_data,
  input  logic [15:0]                 in_side,
  input  logic                        in_vec_valid,
  input  logic signed [3:0][IW-1:0]   in_vec,
  input  logic [3:0][15:0]            in_vec_side,
  output logic signed [OW-1:0]        out_data,
  output logic [15:0]                 out_side,
  output logic signed [3:0][OW-1:0]   out_vec,
  output logic [3:0][15:0]            out_vec_side
);

  localparam int PASS_FWD_COL = 0;
  localparam int PASS_FWD_ROW = 1;
  localparam int PASS_INV_ROW = 2;
  localparam int PASS_INV_COL = 3;
  localparam int WORDS        = 40;
  localparam bit INV          = PASS >= PASS_INV_ROW;
  localparam bit VEC_IN       = PASS == PASS_FWD_ROW || PASS == PASS_INV_COL;
  localparam bit VEC_OUT      = !VEC_IN;

  localparam logic [39:0] READ_ROT_X  = INV ? INV_READ_ROT_X  : FWD_READ_ROT_X;
  localparam logic [39:0] READ_ROT_Y  = INV ? INV_READ_ROT_Y  : FWD_READ_ROT_Y;
  localparam logic [39:0] READ_C32_X  = INV ? INV_READ_C32_X  : FWD_READ_C32_X;
  localparam logic [39:0] READ_C32_Y  = INV ? INV_READ_C32_Y  : FWD_READ_C32_Y;
  localparam logic [39:0] READ_BFY0_X = INV ? INV_READ_BFY0_X : FWD_READ_BFY0_X;
  localparam logic [39:0] READ_BFY0_Y = INV ? INV_READ_BFY0_Y : FWD_READ_BFY0_Y;
  localparam logic [39:0] READ_BFY1_X = INV ? INV_READ_BFY1_X : FWD_READ_BFY1_X;
  localparam logic [39:0] READ_BFY1_Y = INV ? INV_READ_BFY1_Y : FWD_READ_BFY1_Y;
  localparam logic [39:0] LOAD_ROT_X  = INV ? INV_LOAD_ROT_X  : FWD_LOAD_ROT_X;
  localparam logic [39:0] LOAD_ROT_Y  = INV ? INV_LOAD_ROT_Y  : FWD_LOAD_ROT_Y;
  localparam logic [39:0] LOAD_C32_X  = INV ? INV_LOAD_C32_X  : FWD_LOAD_C32_X;
  localparam logic [39:0] LOAD_C32_Y  = INV ? INV_LOAD_C32_Y  : FWD_LOAD_C32_Y;
  localparam logic [39:0] LOAD_BFY0_X = INV ? INV_LOAD_BFY0_X : FWD_LOAD_BFY0_X;
  localparam logic [39:0] LOAD_BFY0_Y = INV ? INV_LOAD_BFY0_Y : FWD_LOAD_BFY0_Y;
  localparam logic [39:0] LOAD_BFY1_X = INV ? INV_LOAD_BFY1_X : FWD_LOAD_BFY1_X;
  localparam logic [39:0] LOAD_BFY1_Y = INV ? INV_LOAD_BFY1_Y : FWD_LOAD_BFY1_Y;
  localparam logic [6:0] BYPASS_ROT_X  = INV ? INV_BYPASS_ROT_X  : FWD_BYPASS_ROT_X;
  localparam logic [6:0] BYPASS_ROT_Y  = INV ? INV_BYPASS_ROT_Y  : FWD_BYPASS_ROT_Y;
  localparam logic [6:0] BYPASS_C32_X  = INV ? INV_BYPASS_C32_X  : FWD_BYPASS_C32_X;
  localparam logic [6:0] BYPASS_C32_Y  = INV ? INV_BYPASS_C32_Y  : FWD_BYPASS_C32_Y;
  localparam logic [6:0] BYPASS_BFY0_X = INV ? INV_BYPASS_BFY0_X : FWD_BYPASS_BFY0_X;
  localparam logic [6:0] BYPASS_BFY0_Y = INV ? INV_BYPASS_BFY0_Y : FWD_BYPASS_BFY0_Y;
  localparam logic [6:0] BYPASS_BFY1_X = INV ? INV_BYPASS_BFY1_X : FWD_BYPASS_BFY1_X;
  localparam logic [6:0] BYPASS_BFY1_Y = INV ? INV_BYPASS_BFY1_Y : FWD_BYPASS_BFY1_Y;
  localparam logic [6:0][39:0] WRITE_MASK = INV
    ? {INV_WRITE_BFY1_V, INV_WRITE_BFY1_U, INV_WRITE_BFY0_V, INV_WRITE_BFY0_U,
       INV_WRITE_C32_U, INV_WRITE_ROT_V, INV_WRITE_ROT_U}
    : {FWD_WRITE_BFY1_V, FWD_WRITE_BFY1_U, FWD_WRITE_BFY0_V, FWD_WRITE_BFY0_U,
       FWD_WRITE_C32_U, FWD_WRITE_ROT_V, FWD_WRITE_ROT_U};

  // Own copy of the control, so that no control net fans out across the lanes. The keep
  // stops synthesis from merging the identical registers of the lanes into one. Operand
  // and write words are decoded from the next control into select registers below, so
  // the copy leaves them out.
  lane_ctrl_t ctl_d;
  lane_ctrl_t ctl_kept;
  lane_ctrl_t ctl;

  always_comb begin
    ctl_d    = rst ? '0 : ctl_next;
    ctl_kept = ctl_d;
    ctl_kept.rot_src_x = '0;
    ctl_kept.rot_src_y = '0;
    ctl_kept.c32_src_x = '0;
    ctl_kept.c32_src_y = '0;
    ctl_kept.bfy_src_x = '0;
    ctl_kept.bfy_src_y = '0;
    ctl_kept.bfy_dst_u = '0;
    ctl_kept.bfy_dst_v = '0;
    ctl_kept.bfy_wr_u  = '0;
    ctl_kept.bfy_wr_v  = '0;
    ctl_kept.bfy_coef  = '0;
    ctl_kept.fetch_load = '0;
  end

  (* keep *)
  always_ff @(posedge clk)
    ctl <= ctl_kept;

  // input registers
  logic signed [IW-1:0]      in_q;
  logic [15:0]               side_q;
  logic signed [3:0][IW-1:0] vec_q;
  logic [3:0][15:0]          vec_side_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_q   <= in_data;
      side_q <= in_side;
    end
    if (VEC_IN && in_vec_valid) begin
      vec_q      <= in_vec;
      vec_side_q <= in_vec_side;
    end
  end

  // input conditioning, and the value it will take in the next cycle
  logic signed [BW-1:0] cond_in;
  logic signed [BW-1:0] cond_next;
  logic [15:0]          cond_side;

  generate
    if (PASS == PASS_FWD_COL) begin : g_in_shift
      assign cond_in   = BW'(in_q) <<< 2;
      assign cond_next = BW'(in_data) <<< 2;
      assign cond_side = side_q;
    end else if (PASS == PASS_INV_ROW) begin : g_in_prescale
      localparam int WS = BW + 12;

      // x * 2896 for 2:1 rectangles and x * 4096 otherwise, both rounded by 12
      logic [5:0][WS-1:0]   terms;
      logic [WS-1:0]        terms_sum;
      logic [WS-1:0]        terms_carry;
      logic signed [WS-1:0] scaled;
      logic signed [BW-1:0] prescale_q;
      logic [15:0]          side_d;

      always_comb begin
        if (ctl.pre_rect)
          terms[4:0] = {WS'(in_q) <<< 11, WS'(in_q) <<< 9, WS'(in_q) <<< 8, WS'(in_q) <<< 6, WS'(in_q) <<< 4};
        else
          terms[4:0] = {WS'(in_q) <<< 12, {4{WS'(0)}}};
        terms[5] = WS'(2048);
      end

      uvtx_pipe_csa_tree #(.N(6), .W(WS)) u_prescale_tree (.rows(terms), .sum(terms_sum), .carry(terms_carry));

      assign scaled = $signed(terms_sum + terms_carry) >>> 12;

      always_ff @(posedge clk) begin
        prescale_q <= BW'(scaled);
        side_d     <= side_q;
      end

      assign cond_in   = prescale_q;
      assign cond_next = BW'(scaled);
      assign cond_side = side_d;
    end else begin : g_in_plain
      assign cond_in   = BW'(in_q);
      assign cond_next = BW'(in_data);
      assign cond_side = side_q;
    end
  endgenerate

  // input buffer
  logic signed [BW-1:0] ibuf [32];

  always_ff @(posedge clk) begin
    if (ctl.in_we)
      ibuf[ctl.in_addr] <= cond_in;
  end

  // Operand of a 4-point step in the next cycle: a serial beat arriving now, element 0 of a
  // vector arriving now, or the next element of the held vector. It is loaded into the
  // rotation operands whenever they fetch nothing, so the step multiplies from registers.
  logic signed [WW-1:0] q4_next;

  generate
    if (VEC_IN) begin : g_q4_vector
      always_comb begin
        if (in_valid)
          q4_next = WW'(cond_next);
        else if (in_vec_valid)
          q4_next = WW'($signed(in_vec[0]));
        else
          q4_next = WW'($signed(vec_q[ctl.q4_elem + 2'd1]));
      end
    end else begin : g_q4_serial
      assign q4_next = WW'(cond_next);
    end
  endgenerate

  // work bank; each unit port reaches only the words its schedules use
  logic signed [WW-1:0] work [WORDS];

  // unit results written at the end of this cycle, in the order rot_u, rot_v, c32_u,
  // bfy0_u, bfy0_v, bfy1_u, bfy1_v, with their flags and words one cycle ahead
  logic                      rot_early_wr_u;
  logic                      rot_early_wr_v;
  logic [5:0]                rot_early_dst_u;
  logic [5:0]                rot_early_dst_v;
  logic signed [WW-1:0]      rot_u;
  logic signed [WW-1:0]      rot_v;
  logic                      c32_early_wr;
  logic [5:0]                c32_early_dst;
  logic signed [WW-1:0]      c32_u;
  logic signed [1:0][WW-1:0] bfy_u;
  logic signed [1:0][WW-1:0] bfy_v;
  logic [6:0]                next_write_valid;
  logic [6:0][5:0]           next_write_word;
  logic signed [6:0][WW-1:0] write_value;

  assign next_write_valid = {ctl_d.bfy_valid[1] & ctl_d.bfy_wr_v[1], ctl_d.bfy_valid[1] & ctl_d.bfy_wr_u[1],
                             ctl_d.bfy_valid[0] & ctl_d.bfy_wr_v[0], ctl_d.bfy_valid[0] & ctl_d.bfy_wr_u[0],
                             c32_early_wr, rot_early_wr_v, rot_early_wr_u};
  assign next_write_word  = {ctl_d.bfy_dst_v[1], ctl_d.bfy_dst_u[1], ctl_d.bfy_dst_v[0], ctl_d.bfy_dst_u[0],
                             c32_early_dst, rot_early_dst_v, rot_early_dst_u};
  assign write_value      = {bfy_v[1], bfy_u[1], bfy_v[0], bfy_u[0], c32_u, rot_v, rot_u};

  // words that take the input buffer at the end of this cycle
  logic [WORDS-1:0]          loading;
  logic signed [WW-1:0]      loaded [WORDS];

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      loaded[w]  = WW'(ibuf[w % 32]);
      loading[w] = w < 32 && ctl.w_load[w / 8];
    end
  end

  // Operand selects, registered in the cycle before the fetch. A word written at the end of
  // the fetch cycle is taken from its writer, and a word loaded then from the input buffer,
  // so the operand equals a read in the issue cycle. The masks name the words, loads and
  // writers that each port can meet.
  typedef struct packed {
    logic [WORDS-1:0] work;
    logic [WORDS-1:0] load;
    logic [6:0]       pass;
  } fetch_sel_t;

  // words of the load groups that take the input buffer in the next cycle
  logic [WORDS-1:0] next_loading;

  always_comb begin
    next_loading = '0;
    for (int g = 0; g < 4; g++)
      next_loading[8*g +: 8] = {8{ctl_d.fetch_load[g]}};
  end

  function automatic fetch_sel_t fetch_select(input logic [5:0] address, input logic [39:0] read_mask,
                                              input logic [39:0] load_mask, input logic [6:0] bypass_mask);
    fetch_sel_t       sel;
    logic [WORDS-1:0] word;
    logic [WORDS-1:0] loads;
    for (int s = 0; s < 7; s++)
      sel.pass[s] = bypass_mask[s] && next_write_valid[s] && next_write_word[s] == address;
    word     = sel.pass == '0 ? WORDS'(1) << address : '0;
    loads    = load_mask & next_loading;
    sel.load = word & loads;
    sel.work = word & read_mask & ~loads;
    return sel;
  endfunction

  function automatic logic signed [WW-1:0] fetch(input fetch_sel_t sel);
    logic signed [WW-1:0] term [64];
    logic signed [WW-1:0] passed;
    for (int w = 0; w < 64; w++) begin
      term[w] = '0;
      if (w < WORDS && sel.load[w])
        term[w] = loaded[w];
      else if (w < WORDS && sel.work[w])
        term[w] = work[w];
    end

    // balanced OR tree; a chain here would set the clock
    for (int step = 1; step < 64; step = step * 2) begin
      for (int w = 0; w + step < 64; w = w + 2 * step)
        term[w] = term[w] | term[w + step];
    end

    passed = '0;
    for (int s = 0; s < 7; s++) begin
      if (sel.pass[s])
        passed = passed | write_value[s];
    end
    return passed | term[0];
  endfunction

  fetch_sel_t       sel_rot_x;
  fetch_sel_t       sel_rot_y;
  fetch_sel_t       sel_c32_x;
  fetch_sel_t       sel_c32_y;
  fetch_sel_t [1:0] sel_bfy_x;
  fetch_sel_t [1:0] sel_bfy_y;

  (* keep *)
  always_ff @(posedge clk) begin
    sel_rot_x    <= fetch_select(ctl_d.rot_src_x, READ_ROT_X, LOAD_ROT_X, BYPASS_ROT_X);
    sel_rot_y    <= fetch_select(ctl_d.rot_src_y, READ_ROT_Y, LOAD_ROT_Y, BYPASS_ROT_Y);
    sel_c32_x    <= fetch_select(ctl_d.c32_src_x, READ_C32_X, LOAD_C32_X, BYPASS_C32_X);
    sel_c32_y    <= fetch_select(ctl_d.c32_src_y, READ_C32_Y, LOAD_C32_Y, BYPASS_C32_Y);
    sel_bfy_x[0] <= fetch_select(ctl_d.bfy_src_x[0], READ_BFY0_X, LOAD_BFY0_X, BYPASS_BFY0_X);
    sel_bfy_y[0] <= fetch_select(ctl_d.bfy_src_y[0], READ_BFY0_Y, LOAD_BFY0_Y, BYPASS_BFY0_Y);
    sel_bfy_x[1] <= fetch_select(ctl_d.bfy_src_x[1], READ_BFY1_X, LOAD_BFY1_X, BYPASS_BFY1_X);
    sel_bfy_y[1] <= fetch_select(ctl_d.bfy_src_y[1], READ_BFY1_Y, LOAD_BFY1_Y, BYPASS_BFY1_Y);
  end

  // Butterfly operands take their coefficient code on the way into the register, one copy
  // for each output: 0 zero, 1 plus, 3 minus, where a minus is the ones' complement and its
  // one joins the correction row.
  function automatic logic [WW+1:0] operand(input logic [1:0] code, input logic signed [WW-1:0] value);
    case (code)
      2'd1:    return (WW+2)'(value);
      2'd3:    return ~(WW+2)'(value);
      default: return '0;
    endcase
  endfunction

  function automatic logic [1:0] ones(input logic [1:0] code_x, input logic [1:0] code_y);
    return {code_x == 2'd3 && code_y == 2'd3, (code_x == 2'd3) ^ (code_y == 2'd3)};
  endfunction

  // operand registers
  logic signed [WW-1:0]         rot_x;
  logic signed [WW-1:0]         rot_y;
  logic signed [WW-1:0]         c32_x;
  logic signed [WW-1:0]         c32_y;
  logic [1:0][1:0][WW+1:0]      bfy_x;
  logic [1:0][1:0][WW+1:0]      bfy_y;
  logic [1:0][1:0][1:0]         bfy_ones;

  // the correction bits follow the control alone, and without the keep synthesis merges the lanes' copies
  (* keep *)
  always_ff @(posedge clk) begin
    logic signed [WW-1:0] fetched_x;
    logic signed [WW-1:0] fetched_y;
    rot_x <= ctl.rot_fetch ? fetch(sel_rot_x) : q4_next;
    rot_y <= ctl.rot_fetch ? fetch(sel_rot_y) : q4_next;
    c32_x <= fetch(sel_c32_x);
    c32_y <= fetch(sel_c32_y);
    for (int b = 0; b < 2; b++) begin
      fetched_x = fetch(sel_bfy_x[b]);
      fetched_y = fetch(sel_bfy_y[b]);
      for (int o = 0; o < 2; o++) begin
        bfy_x[b][o]    <= operand(ctl_d.bfy_coef[b][4*o +: 2], fetched_x);
        bfy_y[b][o]    <= operand(ctl_d.bfy_coef[b][4*o + 2 +: 2], fetched_y);
        bfy_ones[b][o] <= ones(ctl_d.bfy_coef[b][4*o +: 2], ctl_d.bfy_coef[b][4*o + 2 +: 2]);
      end
    end
  end

  // units
  logic signed [3:0][WW-1:0] q4_y;

  uvtx_kernel_rot #(.WW(WW)) u_rot (
    .clk       (clk),
    .pair_valid(ctl.rot_valid),
    .q4_valid  (ctl.q4_valid),
    .q4_first  (ctl.q4_first),
    .x         (rot_x),
    .y         (rot_y),
    .coef      (ctl.rot_coef),
    .dst_u     (ctl.rot_dst_u),
    .dst_v     (ctl.rot_dst_v),
    .wr_u      (ctl.rot_wr_u),
    .wr_v      (ctl.rot_wr_v),
    .neg_u     (ctl.rot_neg_u),
    .neg_v     (ctl.rot_neg_v),
    .early_wr_u (rot_early_wr_u),
    .early_wr_v (rot_early_wr_v),
    .early_dst_u(rot_early_dst_u),
    .early_dst_v(rot_early_dst_v),
    .out_u     (rot_u),
    .out_v     (rot_v),
    .q4_y      (q4_y)
  );

  uvtx_kernel_c32 #(.WW(WW)) u_c32 (
    .clk     (clk),
    .valid   (ctl.c32_valid),
    .x       (c32_x),
    .y       (c32_y),
    .neg_x   (ctl.c32_neg_x),
    .mode_y  (ctl.c32_mode_y),
    .k5793   (ctl.c32_k5793),
    .double  (ctl.c32_double),
    .dst     (ctl.c32_dst),
    .neg     (ctl.c32_neg),
    .early_wr (c32_early_wr),
    .early_dst(c32_early_dst),
    .out_u   (c32_u)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bfy
    uvtx_kernel_bfy #(.WW(WW), .CB(CB)) u_bfy (
      .x       (bfy_x[b]),
      .y       (bfy_y[b]),
      .ones    (bfy_ones[b]),
      .sat_u   (ctl.bfy_sat_u[b]),
      .sat_v   (ctl.bfy_sat_v[b]),
      .shift_u (ctl.bfy_shift_u[b]),
      .shift_v (ctl.bfy_shift_v[b]),
      .neg_u   (ctl.bfy_neg_u[b]),
      .neg_v   (ctl.bfy_neg_v[b]),
      .out_u   (bfy_u[b]),
      .out_v   (bfy_v[b])
    );
  end

  // Work-bank writes, with the word selects registered from the next cycle's writers. The
  // schedule never writes one word twice in a cycle.
  logic [6:0][WORDS-1:0] write_sel;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int s = 0; s < 7; s++)
      write_sel[s] <= next_write_valid[s] ? WRITE_MASK[s] & (WORDS'(1) << next_write_word[s]) : '0;
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic                 hit;
    logic signed [WW-1:0] value;

    always_comb begin
      hit   = 1'b0;
      value = '0;
      for (int s = 0; s < 7; s++) begin
        if (write_sel[s][w]) begin
          hit   = 1'b1;
          value = value | write_value[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (loading[w])
        work[w] <= loaded[w];
      else if (hit)
        work[w] <= value;
    end
  end

  // 4-point results, with the inverse DCT4 output butterflies
  logic signed [3:0][WW:0]   q4_sum;
  logic signed [3:0][WW-1:0] q4_out;

  // true when value lies outside the signed range of the given width, found from the bits
  // above it rather than by a compare after the add
  function automatic logic above(input logic signed [WW:0] value, input int bits);
    logic upper;
    upper = 1'b0;
    for (int i = bits - 1; i < WW; i++)
      upper = upper | value[i];
    return !value[WW] && upper;
  endfunction

  function automatic logic below(input logic signed [WW:0] value, input int bits);
    logic upper;
    upper = 1'b1;
    for (int i = bits - 1; i < WW; i++)
      upper = upper & value[i];
    return value[WW] && !upper;
  endfunction

  function automatic logic signed [WW-1:0] clamp_h(input logic signed [WW:0] value);
    if (CB == 0)
      return WW'(value);
    if (above(value, CB))
      return WW'((1 <<< (CB - 1)) - 1);
    if (below(value, CB))
      return -WW'(1 <<< (CB - 1));
    return WW'(value);
  endfunction

  always_comb begin
    if (INV && ctl.q4_post) begin
      q4_sum[0] = (WW+1)'($signed(q4_y[1])) + (WW+1)'($signed(q4_y[3]));
      q4_sum[1] = (WW+1)'($signed(q4_y[0])) + (WW+1)'($signed(q4_y[2]));
      q4_sum[2] = (WW+1)'($signed(q4_y[0])) - (WW+1)'($signed(q4_y[2]));
      q4_sum[3] = (WW+1)'($signed(q4_y[1])) - (WW+1)'($signed(q4_y[3]));
      for (int k = 0; k < 4; k++)
        q4_out[k] = clamp_h(q4_sum[k]);
    end else begin
      for (int k = 0; k < 4; k++) begin
        q4_sum[k] = (WW+1)'($signed(q4_y[k]));
        q4_out[k] = q4_y[k];
      end
    end
  end

  // output shift register
  logic signed [WW-1:0] obuf [32];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (ctl.o_load && ctl.o_from_q4) begin
        if (k < 4)
          obuf[k] <= $signed(q4_out[k]);
      end else if (ctl.o_load)
        obuf[k] <= (ctl.o_upper && k < 8) ? work[k + 16] : work[k];
      else if (ctl.o_shift && k < 31)
        obuf[k] <= obuf[k + 1];
    end
  end

  // output conditioning
  // Round2 as the shifted value plus the last bit shifted out. The inverse row pass then
  // saturates to 16 bits; the limits are decided from the shifted value and that bit in
  // parallel with the add.
  function automatic logic signed [OW-1:0] round_out(input logic signed [WW-1:0] value,
                                                     input logic [2:0] shift);
    logic signed [WW:0] shifted;
    logic               half;
    logic signed [WW:0] rounded;
    logic               over;
    logic               under;
    case (shift)
      3'd1:    begin shifted = (WW+1)'(value >>> 1); half = value[0]; end
      3'd2:    begin shifted = (WW+1)'(value >>> 2); half = value[1]; end
      3'd4:    begin shifted = (WW+1)'(value >>> 4); half = value[3]; end
      default: begin shifted = (WW+1)'(value); half = 1'b0; end
    endcase
    rounded = shifted + (WW+1)'(half);
    if (PASS == PASS_INV_ROW) begin
      over  = above(shifted, 16) || (shifted == (WW+1)'(32767) && half);
      under = below(shifted, 16);
      if (over)
        return OW'(32767);
      if (under)
        return -OW'(32768);
    end
    return OW'(rounded);
  endfunction

  generate
    if (PASS == PASS_FWD_ROW) begin : g_out_rect
      localparam int WS = OW + 12;

      // x * 5793 for 2:1 rectangles and x * 4096 otherwise, both rounded by 12
      logic [6:0][WS-1:0]   terms;
      logic [WS-1:0]        terms_sum;
      logic [WS-1:0]        terms_carry;
      logic signed [WS-1:0] product;
      logic signed [OW-1:0] scaled_q;

      always_comb begin
        if (ctl.out_rect)
          terms[5:0] = {WS'(obuf[0]) <<< 12, WS'(obuf[0]) <<< 10, WS'(obuf[0]) <<< 9, WS'(obuf[0]) <<< 7,
                        WS'(obuf[0]) <<< 5, WS'(obuf[0])};
        else
          terms[5:0] = {WS'(obuf[0]) <<< 12, {5{WS'(0)}}};
        terms[6] = WS'(2048);
      end

      uvtx_pipe_csa_tree #(.N(7), .W(WS)) u_rect_tree (.rows(terms), .sum(terms_sum), .carry(terms_carry));

      assign product = $signed(terms_sum + terms_carry);

      always_ff @(posedge clk) begin
        if (ctl.out_beat)
          scaled_q <= OW'(product >>> 12);
        out_data <= scaled_q;
      end
    end else begin : g_out_round
      always_ff @(posedge clk) begin
        if (ctl.out_beat)
          out_data <= round_out(obuf[0], ctl.out_shift);
      end
    end
  endgenerate

  // Vector output; vectors are 4x4 only, whose output shift is 0. The inverse row pass
  // saturates the butterfly sums to 16 bits directly, which equals the 18-bit clamp followed
  // by the output saturation.
  function automatic logic signed [OW-1:0] vector_out(input logic signed [WW:0] sum,
                                                      input logic signed [WW-1:0] value);
    if (PASS != PASS_INV_ROW)
      return OW'(value);
    if (above(sum, 16))
      return OW'(32767);
    if (below(sum, 16))
      return -OW'(32768);
    return OW'(sum);
  endfunction

  generate
    if (VEC_OUT) begin : g_vec_out
      always_ff @(posedge clk) begin
        if (ctl.vec_out) begin
          for (int k = 0; k < 4; k++)
            out_vec[k] <= vector_out(q4_sum[k], q4_out[k]);
        end
      end
    end else begin : g_no_vec_out
      assign out_vec = '0;
    end
  endgenerate

  // sideband: levels follow their element index through the pass
  generate
    if (SIDE) begin : g_side
      logic [15:0] side_in  [32];
      logic [15:0] side_hold [32];
      logic [15:0] side_out [32];
      logic [15:0] side_q1;

      always_ff @(posedge clk) begin
        if (VEC_IN && ctl.vec_side) begin
          for (int k = 0; k < 4; k++)
            side_in[k + (ctl.in_addr[4] ? 16 : 0)] <= vec_side_q[k];
        end else if (ctl.in_we) begin
          side_in[ctl.in_addr] <= cond_side;
        end
      end

      always_ff @(posedge clk) begin
        for (int w = 0; w < 32; w++) begin
          if (ctl.sw_load[w / 8])
            side_hold[w] <= side_in[w];
        end
      end

      always_ff @(posedge clk) begin
        for (int k = 0; k < 32; k++) begin
          if (ctl.side_load)
            side_out[k] <= (ctl.o_upper && k < 8) ? side_hold[k + 16] : side_hold[k];
          else if (ctl.side_shift && k < 31)
            side_out[k] <= side_out[k + 1];
        end
      end

      always_ff @(posedge clk) begin
        if (ctl.out_beat)
          side_q1 <= side_out[0];
      end

      if (VEC_OUT) begin : g_vec_side
        always_ff @(posedge clk) begin
          if (ctl.vec_out) begin
            for (int k = 0; k < 4; k++)
              out_vec_side[k] <= ctl.o_upper ? side_hold[k + 16] : side_hold[k];
          end
        end
      end else begin : g_no_vec_side
        assign out_vec_side = '0;
      end

      assign out_side = side_q1;
    end else begin : g_no_side
      assign out_side     = '0;
      assign out_vec_side = '0;
    end
  endgenerate

endmodule
