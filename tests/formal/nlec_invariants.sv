// Invariants of the original RTL, bound into it for the mutant miter
module nlec_mailbox_invariant (
  input logic acc_req,
  input logic serving_lane
);

  // The payload registers load only in IDLE, so they hold while a lane is served.
  always_comb
    assert (!acc_req || serving_lane);

endmodule

module nlec_lane_invariant #(
  parameter int NUM_PRODUCTS = 10
) (
  input logic        register_done,
  input logic        acc_req,
  input logic        acc_write,
  input logic [1:0]  acc_space,
  input logic [8:0]  acc_index,
  input logic [15:0] acc_wdata
);

  // A SEL write lands at the edge that raises register_done, so SEL already
  // holds the data whenever a write meets register_done high. u_volterra is
  // found upwards, in the lane that this checker is bound into.
  for (genvar k = 0; k < NUM_PRODUCTS; k++) begin : product
    always_comb
      assert (!(register_done && acc_req && acc_write && acc_space == 2'd1 && acc_index[3:0] == 4'(k))
              || u_volterra.product[k].select == acc_wdata[5:0]);
  end

endmodule

bind nlec_mailbox nlec_mailbox_invariant u_invariant (
  .acc_req      (acc_req),
  .serving_lane (state == LANE)
);

bind nlec_lane nlec_lane_invariant #(
  .NUM_PRODUCTS (NUM_PRODUCTS)
) u_invariant (
  .register_done (register_done),
  .acc_req       (acc_req),
  .acc_write     (acc_write),
  .acc_space     (acc_space),
  .acc_index     (acc_index),
  .acc_wdata     (acc_wdata)
);
