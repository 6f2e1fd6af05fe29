module uvtx_resid_buf
  import uvtx_pkg::*;
  import uvtx_pipe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          clk_adv,
  input  logic                          rst,
  input  logic                          rst_sync,
  input  logic                          adv_next,
  input  logic                          scan_en,

  input  logic                          resid_valid,
  input  logic [95:0]                   resid_data,
  output logic                          resid_ready,

  input  logic                          rec_valid,
  input  logic                          rec_not_eval,
  input  logic [1:0]                    rec_log2w,
  input  logic [1:0]                    rec_log2h,
  input  logic                          rec_two_tx_x,
  input  logic                          rec_two_tx_y,
  output logic                          rec_room,

  output logic [3:0]                    tx_written,
  input  logic                          free_due,
  input  logic [1:0]                    free_sram,
  input  logic [8:0]                    free_words,

  input  logic                          fwd_valid,
  input  logic                          fwd_first,
  input  logic [1:0]                    fwd_sram,
  input  logic [3:0]                    fwd_hot,
  input  logic [7:0]                    fwd_addr,
  input  logic [5:0]                    fwd_pad,
  input  logic                          rr_valid,
  input  logic [1:0]                    rr_sram,
  input  logic [3:0]                    rr_hot,
  input  logic [7:0]                    rr_addr,
  input  logic [5:0]                    rr_delay,
  input  logic                          rr_free,

  output logic                          col_early_valid,
  output logic                          col_early_first,
  output logic [LANES-1:0][W_RES-1:0]   col_data,
  output logic [83:0]                   rr_word,

  output logic                          holding
);

  // own copy of the advance enable
  logic  adv;

  always_ff @(posedge clk) begin
    if (rst)
      adv <= 1'b0;
    else
      adv <= adv_next;
  end

  // residual skid buffer, two entries, head in entry 0
  logic [1:0][83:0]  entry;
  logic [1:0]        count;
  logic              take;
  logic              pop;
  logic [1:0]        count_next;

  assign take = resid_valid & resid_ready;
  assign count_next = count + 2'(take) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else
      count <= count_next;
  end

  // cleared one edge ahead of the unit copy, as desc_ready is
  always_ff @(posedge clk) begin
    if (rst || rst_sync)
      resid_ready <= 1'b0;
    else
      resid_ready <= count_next != 2'd2;
  end

  // The free entry takes the port's data whenever resid_ready is high, and resid_valid moves only the
  // count, so the late port input drives one register and not the 168 entry bits. A word taken while
  // resid_valid is low lands in an entry that the count leaves empty.
  always_ff @(posedge clk) begin
    if (pop && count == 2'd2)
      entry[0] <= entry[1];
    if (resid_ready) begin
      if (count == 2'd0 || (count == 2'd1 && pop))
        entry[0] <= resid_data[83:0];
      else if (count == 2'd1)
        entry[1] <= resid_data[83:0];
    end
  end

  // block records of the write side
  // A record holds what the write decision needs in the form it is used, its last word and
  // transform block and whether a plane fills the ring, so none of it is decoded at the head.
  localparam int REC_DEPTH = 4;

  typedef struct packed {
    logic       not_eval;
    logic       fills;
    logic [1:0] last_tx;
    logic [7:0] last_word;
  } wr_rec_t;

  wr_rec_t [REC_DEPTH-1:0]  rec_q;
  logic [2:0]               rec_count;
  logic                     rec_pop;
  logic [2:0]               rec_count_next;
  wr_rec_t                  rec_in;
  wr_rec_t                  head;

  assign rec_in = '{not_eval: rec_not_eval,
                    fills: (rec_log2w == 2'd3) & (rec_log2h == 2'd3),
                    last_tx: rec_two_tx_x & rec_two_tx_y ? 2'd3 : rec_two_tx_x | rec_two_tx_y ? 2'd1 : 2'd0,
                    last_word: 8'((10'd4 << (3'(rec_log2w) + 3'(rec_log2h))) - 10'd1)};
  assign head = rec_q[0];

  // Both outcomes of a record push are formed from local state, and rec_valid, which comes
  // from the scheduler's handshake, only selects between them.
  logic [2:0]             rec_count_kept;
  logic [REC_DEPTH-1:0]   rec_slot;

  assign rec_count_kept = rec_count - 3'(rec_pop);
  assign rec_count_next = rec_valid ? rec_count_kept + 3'd1 : rec_count_kept;

  always_comb begin
    for (int i = 0; i < REC_DEPTH; i++)
      rec_slot[i] = 3'(i) == rec_count_kept;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_count <= '0;
      rec_room <= 1'b0;
    end else begin
      rec_count <= rec_count_next;
      rec_room <= rec_valid ? rec_count_kept + 3'd1 < 3'(REC_DEPTH - 1) : rec_count_kept < 3'(REC_DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REC_DEPTH; i++) begin
      if (rec_pop && i < REC_DEPTH - 1)
        rec_q[i] <= rec_q[i + 1];
      if (rec_valid && rec_slot[i])
        rec_q[i] <= rec_in;
    end
  end

  // position of the head word within its block
  logic [7:0]  word_index;
  logic        plane;
  logic [1:0]  tx_index;
  logic        parity;
  logic        end_of_plane;
  logic        last_plane;
  logic        end_of_block;
  logic [1:0]  target;

  assign end_of_block = end_of_plane & last_plane;
  assign target = {plane, parity};

  // End of plane and last plane of the block are registers, formed when the head word moves.
  // A new head record arrives only at word 0 of a U plane, where both are 0 for every size.
  always_ff @(posedge clk) begin
    if (rst) begin
      end_of_plane <= 1'b0;
      last_plane <= 1'b0;
    end else if (pop) begin
      end_of_plane <= ~end_of_plane & (word_index + 8'd1 == head.last_word);
      if (end_of_plane)
        last_plane <= ~plane & (tx_index == head.last_tx);
    end
  end

  // one-hot copy of the target, so the write decision needs no select
  logic [3:0]  target_hot;

  // Rings: words are counted in arrival order. A 32x32 plane fills its ring, and its words are
  // freed one by one as its last re-read passes them, in an order that the next 32x32 plane on that
  // SRAM follows with its rotated layout. Any other plane after a 32x32 one waits for an empty ring.
  logic [3:0][8:0]  wr_ptr;
  logic [3:0][8:0]  free_ptr;
  logic [3:0]       ring_full;
  logic [3:0]       ring_empty;
  logic [3:0]       ring_used;
  logic [3:0]       ring_held;
  logic [3:0]       read_now;
  logic [3:0]       capture_wait;
  logic [3:0]       write_slot;
  logic             word_ready;
  logic             write_now;

  logic [3:0]       ring_last;
  logic [3:0]       write_here;
  logic [3:0]       free_here;
  logic [3:0]       free_word;
  logic [3:0][8:0]  free_ptr_next;

  // rotation of the last plane written to each SRAM, and whether it filled the ring
  logic [3:0][2:0]  rotation;
  logic [3:0]       filled;

  for (genvar s = 0; s < 4; s++) begin : g_ring
    assign ring_last[s] = (wr_ptr[s] - free_ptr[s]) == 9'd255;
    assign ring_used[s] = wr_ptr[s] != free_ptr[s];
    assign ring_held[s] = filled[s] & ~ring_empty[s] & ~head.fills;
    assign read_now[s] = adv & ((fwd_valid & fwd_hot[s]) | (rr_valid & rr_hot[s]));
    assign write_slot[s] = ~read_now[s] & ~(capture_wait[s] & ~adv) & ~ring_full[s] & ~ring_held[s];
  end

  assign word_ready = (count != 2'd0) & (rec_count != 3'd0);
  assign write_now = word_ready & ~head.not_eval & |(target_hot & write_slot);
  assign pop = word_ready & (head.not_eval | |(target_hot & write_slot));
  assign rec_pop = pop & end_of_block;

  // A word re-read by a 32x32 entry that frees counts as free from the next cycle. A write to it
  // then still waits on capture_wait while adv is low, so the read register takes the word first.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_here[s] = word_ready & ~head.not_eval & target_hot[s] & write_slot[s];
      free_here[s] = adv & free_due & (free_sram == 2'(s));
      free_word[s] = adv & rr_valid & rr_hot[s] & rr_free;
      free_ptr_next[s] = free_ptr[s] + (free_here[s] ? free_words : 9'd0) + 9'(free_word[s]);
    end
  end

  // The full and empty flags are kept as registers so that the pointer subtract stays off the
  // write decision. A free always leaves room, and a write never leaves the ring empty.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst || free_here[s] || free_word[s])
        ring_full[s] <= 1'b0;
      else if (write_here[s] && ring_last[s])
        ring_full[s] <= 1'b1;
      if (rst)
        ring_empty[s] <= 1'b1;
      else if (write_here[s])
        ring_empty[s] <= 1'b0;
      else
        ring_empty[s] <= wr_ptr[s] == free_ptr_next[s];
    end
  end

  logic  plane_next;
  logic  parity_next;

  assign plane_next = pop & end_of_plane ? ~plane : plane;
  assign parity_next = pop & end_of_plane & plane & ~head.not_eval ? ~parity : parity;

  always_ff @(posedge clk) begin
    if (rst)
      target_hot <= 4'b0001;
    else
      target_hot <= 4'b0001 << {plane_next, parity_next};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= '0;
      plane <= 1'b0;
      tx_index <= '0;
      parity <= 1'b0;
    end else if (pop) begin
      if (!end_of_plane) begin
        word_index <= word_index + 8'd1;
      end else begin
        word_index <= '0;
        plane <= ~plane;
        if (plane) begin
          tx_index <= end_of_block ? 2'd0 : tx_index + 2'd1;
          if (!head.not_eval)
            parity <= ~parity;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        wr_ptr[s] <= '0;
        free_ptr[s] <= '0;
        capture_wait[s] <= 1'b0;
      end else begin
        if (write_here[s])
          wr_ptr[s] <= wr_ptr[s] + 9'd1;
        if (free_here[s] || free_word[s])
          free_ptr[s] <= free_ptr_next[s];
        if (adv)
          capture_wait[s] <= read_now[s];
      end
    end
  end

  // Address of the head word, formed ahead. Word 0 of a plane is always at the ring pointer, so the
  // plane's rotation is needed only from word 1 on, when its record is known to be at the head.
  logic [7:0]  write_addr;
  logic [7:0]  plane_base;
  logic [2:0]  plane_rotation;
  logic        first_word;
  logic        fills_filled;
  logic [2:0]  rotation_start;
  logic [7:0]  base_now;
  logic [2:0]  rotation_now;
  logic [15:0] offset_next;
  logic [1:0]  target_after;

  assign first_word = word_index == 8'd0;
  assign fills_filled = head.fills & |(target_hot & filled);
  assign rotation_start = fills_filled ? rotation[target] + 3'd3 : 3'd0;
  assign base_now = first_word ? write_addr : plane_base;
  assign rotation_now = first_word ? rotation_start : plane_rotation;
  assign offset_next = {2{word_index + 8'd1}} << rotation_now;
  assign target_after = {~plane, parity ^ (plane & ~head.not_eval)};

  always_ff @(posedge clk) begin
    if (rst)
      write_addr <= '0;
    else if (pop)
      write_addr <= end_of_plane ? wr_ptr[target_after][7:0] : base_now + offset_next[15:8];
  end

  always_ff @(posedge clk) begin
    if (write_now && first_word) begin
      plane_base <= write_addr;
      plane_rotation <= rotation_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        rotation[s] <= '0;
        filled[s] <= 1'b0;
      end else if (write_here[s] && first_word) begin
        rotation[s] <= rotation_start;
        filled[s] <= head.fills;
      end
    end
  end

  // registered, so the write arbitration stays off the scheduler's issue path
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst)
        tx_written[s] <= 1'b0;
      else
        tx_written[s] <= write_here[s] & end_of_plane;
    end
  end

  // words that wait for a descriptor not yet decoded don't count, so HOLD can always reach idle
  assign holding = (rec_count != 3'd0) | (|ring_used);

  // plane SRAMs, each clocked only in the cycles it is accessed
  logic [3:0]         sram_clk;
  logic [3:0]         sram_access;
  logic [3:0]         sram_we;
  logic [3:0][7:0]    sram_addr;
  logic [3:0][127:0]  sram_rd;
  logic [127:0]       write_word;

  assign write_word = {44'd0, entry[0]};

  for (genvar s = 0; s < 4; s++) begin : g_bank
    assign sram_access[s] = read_now[s] | write_here[s];
    assign sram_we[s] = write_here[s];
    assign sram_addr[s] = write_here[s] ? write_addr
                        : (fwd_valid && fwd_hot[s]) ? fwd_addr : rr_addr;
    uvtx_clock_gate u_cg (.clk(clk), .en(sram_access[s]), .test_en(scan_en), .gclk(sram_clk[s]));
  end

  uvtx_sram u_sram_u0 (.clk(sram_clk[0]), .ce(sram_access[0]), .we(sram_we[0]), .addr(sram_addr[0]),
                       .wdata(write_word), .rdata(sram_rd[0]));
  uvtx_sram u_sram_u1 (.clk(sram_clk[1]), .ce(sram_access[1]), .we(sram_we[1]), .addr(sram_addr[1]),
                       .wdata(write_word), .rdata(sram_rd[1]));
  uvtx_sram u_sram_v0 (.clk(sram_clk[2]), .ce(sram_access[2]), .we(sram_we[2]), .addr(sram_addr[2]),
                       .wdata(write_word), .rdata(sram_rd[2]));
  uvtx_sram u_sram_v1 (.clk(sram_clk[3]), .ce(sram_access[3]), .we(sram_we[3]), .addr(sram_addr[3]),
                       .wdata(write_word), .rdata(sram_rd[3]));

  // read registers beside each macro
  logic               fwd_valid1;
  logic               fwd_first1;
  logic [1:0]         fwd_sram1;
  logic [5:0]         fwd_pad1;
  logic               rr_valid1;
  logic [1:0]         rr_sram1;
  logic [5:0]         rr_delay1;
  logic               fwd_valid2;
  logic               fwd_first2;
  logic [1:0]         fwd_sram2;
  logic [5:0]         fwd_pad2;
  logic               fwd_unpadded2;
  logic               rr_valid2;
  logic [1:0]         rr_sram2;
  logic [5:0]         rr_delay2;
  logic [3:0][83:0]   near;

  always_ff @(posedge clk_adv) begin
    if (rst) begin
      fwd_valid1 <= 1'b0;
      rr_valid1 <= 1'b0;
      fwd_valid2 <= 1'b0;
      fwd_unpadded2 <= 1'b0;
      rr_valid2 <= 1'b0;
    end else begin
      fwd_valid1 <= fwd_valid;
      rr_valid1 <= rr_valid;
      fwd_valid2 <= fwd_valid1;
      fwd_unpadded2 <= fwd_valid1 && fwd_pad1 == 6'd0;
      rr_valid2 <= rr_valid1;
    end
  end

  always_ff @(posedge clk_adv) begin
    fwd_first1 <= fwd_first;
    fwd_sram1 <= fwd_sram;
    fwd_pad1 <= fwd_pad;
    rr_sram1 <= rr_sram;
    rr_delay1 <= rr_delay;
    fwd_first2 <= fwd_first1;
    fwd_sram2 <= fwd_sram1;
    fwd_pad2 <= fwd_pad1;
    rr_sram2 <= rr_sram1;
    rr_delay2 <= rr_delay1;
    for (int s = 0; s < 4; s++)
      if ((fwd_valid1 && fwd_sram1 == 2'(s)) || (rr_valid1 && rr_sram1 == 2'(s)))
        near[s] <= sram_rd[s][83:0];
  end

  // Forward words enter the pad line at the stage that makes their delay the size's pad,
  // so the column pass always takes them from the last stage.
  localparam int PAD_STAGES = FWD_PAD_MAX + 1;

  logic [PAD_STAGES-1:0]                  pad_valid;
  logic [PAD_STAGES-1:0]                  pad_first;
  logic [PAD_STAGES-1:0][LANES-1:0][W_RES-1:0] pad_data;
  logic [LANES-1:0][W_RES-1:0]            fwd_word;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      fwd_word[l] = near[fwd_sram2][21 * l +: W_RES];
  end

  logic [PAD_STAGES-1:0] pad_enter;

  always_comb begin
    for (int k = 0; k < PAD_STAGES; k++)
      pad_enter[k] = fwd_valid2 && int'(fwd_pad2) == PAD_STAGES - 1 - k;
  end

  always_ff @(posedge clk_adv) begin
    for (int k = 0; k < PAD_STAGES; k++) begin
      if (rst)
        pad_valid[k] <= 1'b0;
      else if (pad_enter[k])
        pad_valid[k] <= 1'b1;
      else
        pad_valid[k] <= (k > 0) ? pad_valid[k > 0 ? k - 1 : 0] : 1'b0;
    end
  end

  always_ff @(posedge clk_adv) begin
    for (int k = 0; k < PAD_STAGES; k++) begin
      if (pad_enter[k]) begin
        pad_first[k] <= fwd_first2;
        pad_data[k] <= fwd_word;
      end else if (k == 0) begin
        pad_first[k] <= 1'b0;
      end else begin
        pad_first[k] <= pad_first[k > 0 ? k - 1 : 0];
        pad_data[k] <= pad_data[k > 0 ? k - 1 : 0];
      end
    end
  end

  // flags of the last stage one cycle ahead, registered by the column pass and the scheduler
  assign col_early_valid = fwd_unpadded2 | pad_valid[PAD_STAGES-2];
  assign col_early_first = fwd_unpadded2 ? fwd_first2 : pad_valid[PAD_STAGES-2] & pad_first[PAD_STAGES-2];
  assign col_data = pad_data[PAD_STAGES-1];

  // re-read words wait the size's delay to meet the inverse column pass output
  localparam int RR_STAGES = REREAD_DELAY_MAX + 1;

  logic [RR_STAGES-1:0][83:0] rr_line;

  always_ff @(posedge clk_adv) begin
    for (int k = 0; k < RR_STAGES; k++) begin
      if (rr_valid2 && int'(rr_delay2) == RR_STAGES - 1 - k)
        rr_line[k] <= near[rr_sram2];
      else if (k > 0)
        rr_line[k] <= rr_line[k > 0 ? k - 1 : 0];
    end
  end

  assign rr_word = rr_line[RR_STAGES-1];

endmodule
