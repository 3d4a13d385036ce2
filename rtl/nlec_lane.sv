// One pair, made of the table unit, the Volterra section and the estimate, with
// the flags that each sample carries from X0. A sample reads and subtracts only
// when its lane was enabled at X0, and it updates only when adaptation was
// enabled as well, so a change of either applies from one sample on. The
// residual register is the east pin register and holds its value through bubbles.
module nlec_lane #(
  parameter int NUM_PRODUCTS = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep,
  input  logic [6:0]  sweep_addr,
  input  logic        scan_en,
  input  logic        x0_valid,
  input  logic [15:0] x0_sample,
  input  logic [23:0] x0_window,
  input  logic        lane_en,
  input  logic        adapt_en,
  input  logic [2:0]  step_t,
  input  logic [2:0]  step_w,
  output logic [15:0] res,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [1:0]  acc_space,
  input  logic [8:0]  acc_index,
  input  logic [15:0] acc_wdata,
  output logic        acc_done,
  output logic [15:0] acc_rdata
);

  // one sign copy per two weights
  localparam int SIGN_COPIES = (NUM_PRODUCTS + 1) / 2;

  logic       active_x0;
  logic [8:0] index_x0;

  logic valid_x1;
  logic valid_x2;
  logic valid_x3;
  logic active_x1;
  logic active_x2;
  logic update_x1;
  logic update_x2;
  logic update_x3;
  logic update_u0;

  logic [1:0]         sample_slot_next;
  logic [1:0]         sample_slot_x1;
  logic [1:0]         sample_slot_x2;
  logic [2:0]         sample_slot_x3;
  logic [2:0]         sample_clock;
  logic               clock_res;
  logic signed [15:0] sample_x3;
  logic signed [15:0] entry_x2;
  logic signed [25:0] sum_x2;
  logic signed [15:0] residual_x3;
  logic               table_negative_u0;
  logic [SIGN_COPIES-1:0] weight_negative_u0;

  logic        select_access;
  logic        weight_access;
  logic        table_access;
  logic        register_take;
  logic        register_done;
  logic        table_done;
  logic [15:0] register_data;

  // X0: flags and table index {c0, c1[3:1], c2[3:2]}
  assign active_x0 = x0_valid & lane_en;
  assign index_x0 = {x0_window[3:0], x0_window[7:5], x0_window[11:10]};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_x1 <= 1'b0;
      valid_x2 <= 1'b0;
      valid_x3 <= 1'b0;
      active_x1 <= 1'b0;
      active_x2 <= 1'b0;
      update_x1 <= 1'b0;
      update_x2 <= 1'b0;
      update_x3 <= 1'b0;
      update_u0 <= 1'b0;
    end else begin
      valid_x1 <= x0_valid;
      valid_x2 <= valid_x1;
      valid_x3 <= valid_x2;
      active_x1 <= active_x0;
      active_x2 <= active_x1;
      update_x1 <= active_x0 & adapt_en;
      update_x2 <= update_x1;
      update_x3 <= update_x2;
      update_u0 <= update_x3;
    end
  end

  // Sample slots
  // A sample waits in one of three slots from X0 to the subtract in X3 and
  // carries the slot's number, so each slot is written once in three
  // samples. The third sample after it writes the same slot at the edge
  // that ends X3.
  always_ff @(posedge clk)
    if (rst)
      sample_slot_next <= 2'd0;
    else if (x0_valid)
      sample_slot_next <= (sample_slot_next == 2'd2) ? 2'd0 : sample_slot_next + 2'd1;

  always_ff @(posedge clk) begin
    if (x0_valid)
      sample_slot_x1 <= sample_slot_next;
    if (valid_x1)
      sample_slot_x2 <= sample_slot_x1;
    if (valid_x2)
      sample_slot_x3 <= 3'b001 << sample_slot_x2;
  end

  for (genvar slot = 0; slot < 3; slot++) begin : sample_slots
    logic signed [15:0] sample;

    nlec_clock_gate u_gate (
      .clk     (clk),
      .en      (x0_valid & (sample_slot_next == 2'(slot))),
      .test_en (scan_en),
      .gclk    (sample_clock[slot])
    );

    always_ff @(posedge sample_clock[slot])
      sample <= x0_sample;
  end

  // sample_slot_x3 is one-hot
  assign sample_x3 = ({16{sample_slot_x3[0]}} & sample_slots[0].sample)
                   | ({16{sample_slot_x3[1]}} & sample_slots[1].sample)
                   | ({16{sample_slot_x3[2]}} & sample_slots[2].sample);

  // Mailbox: SEL and WEIGHT complete at once, TABLE waits for its slot
  assign select_access = acc_req & (acc_space == 2'd1);
  assign weight_access = acc_req & (acc_space == 2'd2);
  assign table_access = acc_req & (acc_space == 2'd3);
  assign register_take = (select_access | weight_access) & ~register_done;

  always_ff @(posedge clk) begin
    if (rst)
      register_done <= 1'b0;
    else
      register_done <= register_take;
  end

  assign acc_done = register_done | table_done;
  assign acc_rdata = (acc_space == 2'd3) ? entry_x2 : register_data;

  nlec_table_unit u_table (
    .clk            (clk),
    .rst            (rst),
    .sweep          (sweep),
    .sweep_addr     (sweep_addr),
    .scan_en        (scan_en),
    .read_x0        (active_x0),
    .index_x0       (index_x0),
    .update_x1      (update_x1),
    .update_x2      (update_x2),
    .update_x3      (update_x3),
    .update_u0      (update_u0),
    .step_t         (step_t),
    .negative_u0    (table_negative_u0),
    .entry_x2       (entry_x2),
    .access_request (table_access),
    .access_write   (acc_write),
    .access_index   (acc_index),
    .access_data    (acc_wdata),
    .access_done    (table_done)
  );

  nlec_volterra #(
    .NUM_PRODUCTS (NUM_PRODUCTS),
    .SIGN_COPIES  (SIGN_COPIES)
  ) u_volterra (
    .clk          (clk),
    .rst          (rst),
    .sweep        (sweep),
    .scan_en      (scan_en),
    .active_x0    (active_x0),
    .active_x1    (active_x1),
    .window_x0    (x0_window),
    .update_x1    (update_x1),
    .update_x2    (update_x2),
    .update_x3    (update_x3),
    .update_u0    (update_u0),
    .step_w       (step_w),
    .negative_u0  (weight_negative_u0),
    .sum_x2       (sum_x2),
    .select_write (select_access & acc_write & ~register_done),
    .weight_write (weight_access & acc_write & ~register_done),
    .read_weight  (acc_space[1]),
    .access_index (acc_index[3:0]),
    .access_data  (acc_wdata[13:0]),
    .read_data    (register_data)
  );

  nlec_estimate #(
    .SIGN_COPIES (SIGN_COPIES)
  ) u_estimate (
    .clk                (clk),
    .scan_en            (scan_en),
    .valid_x2           (valid_x2),
    .active_x2          (active_x2),
    .entry_x2           (entry_x2),
    .sum_x2             (sum_x2),
    .sample_x3          (sample_x3),
    .residual_x3        (residual_x3),
    .table_negative_u0  (table_negative_u0),
    .weight_negative_u0 (weight_negative_u0)
  );

  // Residual: east pin register
  nlec_clock_gate u_gate_res (
    .clk     (clk),
    .en      (valid_x3),
    .test_en (scan_en),
    .gclk    (clock_res)
  );

  always_ff @(posedge clock_res)
    res <= residual_x3;

endmodule
