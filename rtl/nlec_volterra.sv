// Sparse second-order Volterra section of one lane. Product k multiplies the
// levels of the two window symbols that SEL[k] picks, X1 multiplies each product
// by its weight and X2 adds them up. The products wait in a slot until U0, where
// an update steps every weight by its own product shifted by m_w and signed by
// the residual. Each weight sits behind its own clock gate, so a mailbox write opens
// only the gate of the weight written, and the product and multiply
// registers take only the lane's samples.
module nlec_volterra #(
  parameter int NUM_PRODUCTS = 10,
  parameter int SIGN_COPIES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep,
  input  logic        scan_en,
  input  logic        active_x0,
  input  logic        active_x1,
  input  logic [23:0] window_x0,
  // samples that will update, by stage
  input  logic        update_x1,
  input  logic        update_x2,
  input  logic        update_x3,
  input  logic        update_u0,
  input  logic [2:0]  step_w,
  input  logic [SIGN_COPIES-1:0] negative_u0,
  output logic signed [25:0] sum_x2,
  // mailbox access to SEL and WEIGHT
  input  logic        select_write,
  input  logic        weight_write,
  input  logic        read_weight,
  input  logic [3:0]  access_index,
  input  logic [13:0] access_data,
  output logic [15:0] read_data
);

  function automatic logic [3:0] window_symbol(input logic [23:0] window, input logic [2:0] position);
    case (position)
      3'd0: return window[3:0];
      3'd1: return window[7:4];
      3'd2: return window[11:8];
      3'd3: return window[15:12];
      3'd4: return window[19:16];
      default: return window[23:20];
    endcase
  endfunction

  // code k stands for level 2k-15
  function automatic logic signed [4:0] level(input logic [3:0] code);
    return {~code[3], code[2:0], 1'b1};
  endfunction

  function automatic logic signed [13:0] saturate14(input logic signed [14:0] value);
    if (value[14] != value[13])
      return value[14] ? 14'sh2000 : 14'sh1fff;
    return value[13:0];
  endfunction

  logic clear;

  logic signed [21:0] weighted_x2 [NUM_PRODUCTS];
  logic [15:0]        register_data [NUM_PRODUCTS];

  logic clock_x1;
  logic clock_weighted;
  logic clock_select;

  logic [1:0]        slot_next;
  logic [1:0]        slot_x2;
  logic [1:0]        slot_x3;
  logic [2:0]        slot_u0;
  logic [2:0]        slot_clock;

  assign clear = rst | sweep;

  // Products and weighted products, for the lane's samples only
  nlec_clock_gate u_gate_x1 (
    .clk     (clk),
    .en      (active_x0),
    .test_en (scan_en),
    .gclk    (clock_x1)
  );

  nlec_clock_gate u_gate_weighted (
    .clk     (clk),
    .en      (active_x1),
    .test_en (scan_en),
    .gclk    (clock_weighted)
  );

  // SEL, for reset and mailbox writes
  nlec_clock_gate u_gate_select (
    .clk     (clk),
    .en      (rst | select_write),
    .test_en (scan_en),
    .gclk    (clock_select)
  );

  // Product slots
  // An updating sample leaves its products in one of three slots at the end
  // of X1 and carries the slot's number to U0, where they are read. Three
  // slots are enough, because the sample after the next two writes its slot
  // at the edge that ends U0. Each slot is written once in three updates,
  // where a chain of stages would copy every product three times.
  always_ff @(posedge clk)
    if (rst)
      slot_next <= 2'd0;
    else if (update_x1)
      slot_next <= (slot_next == 2'd2) ? 2'd0 : slot_next + 2'd1;

  always_ff @(posedge clk) begin
    if (update_x1)
      slot_x2 <= slot_next;
    if (update_x2)
      slot_x3 <= slot_x2;
    if (update_x3)
      slot_u0 <= 3'b001 << slot_x3;
  end

  for (genvar slot = 0; slot < 3; slot++) begin : product_slot
    nlec_clock_gate u_gate (
      .clk     (clk),
      .en      (update_x1 & (slot_next == 2'(slot))),
      .test_en (scan_en),
      .gclk    (slot_clock[slot])
    );
  end

  for (genvar k = 0; k < NUM_PRODUCTS; k++) begin : product
    logic               select_here;
    logic               write_here;
    logic [5:0]         select;
    logic signed [13:0] weight;
    logic signed [8:0]  level_a;
    logic signed [8:0]  level_b;
    logic signed [8:0]  product_x0;
    logic signed [7:0]  half_x1;
    logic signed [7:0]  half_u0;
    logic signed [8:0]  product_x1;
    logic signed [8:0]  product_u0;
    logic               negative;
    logic signed [8:0]  shifted;
    logic signed [14:0] moved;
    logic signed [13:0] updated;
    logic               weight_clock;

    assign select_here = select_write & (access_index == 4'(k));
    assign write_here = weight_write & (access_index == 4'(k));

    // SEL[k] = {b, a}
    always_ff @(posedge clock_select) begin
      if (rst)
        select <= 6'd0;
      else if (select_here)
        select <= access_data[5:0];
    end

    // X0: product former
    assign level_a = 9'(level(window_symbol(window_x0, select[2:0])));
    assign level_b = 9'(level(window_symbol(window_x0, select[5:3])));
    assign product_x0 = level_a * level_b;

    // A product of two odd levels is odd, so we store only p >>> 1.
    always_ff @(posedge clock_x1)
      half_x1 <= 8'(product_x0 >>> 1);

    assign product_x1 = {half_x1, 1'b1};

    // X1: weight times product
    always_ff @(posedge clock_weighted)
      weighted_x2[k] <= weight * product_x1;

    for (genvar slot = 0; slot < 3; slot++) begin : product_slot
      logic signed [7:0] half;

      always_ff @(posedge slot_clock[slot])
        half <= half_x1;
    end

    // slot_u0 is one-hot
    assign half_u0 = ({8{slot_u0[0]}} & product_slot[0].half)
                   | ({8{slot_u0[1]}} & product_slot[1].half)
                   | ({8{slot_u0[2]}} & product_slot[2].half);

    assign product_u0 = {half_u0, 1'b1};

    // U0: weight update
    assign shifted = product_u0 >>> step_w;
    assign negative = negative_u0[k * SIGN_COPIES / NUM_PRODUCTS];
    assign moved = negative ? 15'(weight) - 15'(shifted) : 15'(weight) + 15'(shifted);
    assign updated = saturate14(moved);

    nlec_clock_gate u_gate_weight (
      .clk     (clk),
      .en      (update_u0 | write_here | clear),
      .test_en (scan_en),
      .gclk    (weight_clock)
    );

    // a mailbox write wins over an update at the same edge
    always_ff @(posedge weight_clock) begin
      if (clear)
        weight <= 14'sd0;
      else if (write_here)
        weight <= signed'(access_data);
      else
        weight <= updated;
    end

    assign register_data[k] = read_weight ? 16'(weight) : {10'd0, select};
  end

  // X2: adder tree
  always_comb begin
    sum_x2 = 26'sd0;
    for (int k = 0; k < NUM_PRODUCTS; k++)
      sum_x2 = sum_x2 + 26'(weighted_x2[k]);
  end

  // Mailbox read
  always_comb begin
    read_data = 16'd0;
    for (int k = 0; k < NUM_PRODUCTS; k++)
      if (access_index == 4'(k))
        read_data = register_data[k];
  end

endmodule
