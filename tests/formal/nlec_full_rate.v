// Bounded runs: both clocks toggle at every step, so the sweep unrolls in the fewest steps
module nlec_full_rate;

  reg clock = 1'b0;

  always @($global_clock)
    clock <= !clock;

  nlec_miter u_miter (
    .in_clk_core (clock),
    .in_clk_ring (clock)
  );

endmodule
