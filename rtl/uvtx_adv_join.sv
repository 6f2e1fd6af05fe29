module uvtx_adv_join (
  input  logic adv_want,
  input  logic level_full,
  input  logic cost_full,
  output logic adv_next
);

  assign adv_next = adv_want & ~level_full & ~cost_full;

endmodule
