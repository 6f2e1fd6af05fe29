module uvtx_desc_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_sync,
  input  logic        hold,
  input  logic        desc_valid,
  input  logic [95:0] desc_data,
  output logic        desc_ready,
  output logic        out_valid,
  output logic [95:0] out_data,
  input  logic        out_ready,
  output logic        busy
);

  logic        push;
  logic        pop;
  logic        full_q;
  logic        head_q;
  logic [1:0]  slot_free;
  logic [1:0][95:0] slot_q;

  assign push = desc_valid & desc_ready;
  assign pop  = out_valid & out_ready;

  // out_valid and full_q count the words held, head_q points at the older one
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      full_q    <= 1'b0;
      head_q    <= 1'b0;
    end else begin
      case ({push, pop})
        2'b10: begin
          out_valid <= 1'b1;
          full_q    <= out_valid;
        end
        2'b01: begin
          out_valid <= full_q;
          full_q    <= 1'b0;
        end
        default: ;
      endcase
      if (pop)
        head_q <= ~head_q;
    end
  end

  // A free slot takes the port's data at every edge, so that the slot enables follow the held
  // words alone and neither the port nor the downstream accept reaches the 96-bit registers.
  assign slot_free[0] = head_q ? ~full_q : ~out_valid;
  assign slot_free[1] = head_q ? ~out_valid : ~full_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (slot_free[i])
        slot_q[i] <= desc_data;
    end
  end

  assign out_data = slot_q[head_q];

  // Ready falls on the edge after hold is set, and stays low while both entries are taken. The
  // synchronizer output clears it one edge ahead of the unit copy, so no descriptor is taken at the
  // edge that resets the intake.
  always_ff @(posedge clk) begin
    if (rst || rst_sync)
      desc_ready <= 1'b0;
    else
      desc_ready <= ~hold & ~(full_q & ~pop) & ~(out_valid & push & ~pop);
  end

  assign busy = out_valid;

endmodule
