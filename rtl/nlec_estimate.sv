// Estimate and residual of one lane. X2 rounds the table entry and the Volterra
// sum, each to nearest with ties up, and X3 subtracts both from the sample in one
// sum and clamps it. The estimate itself needs no clamp, because its parts stay
// within 2,048 and 18,000 in magnitude and their sum fits 16 bits. The residual
// sign is registered once for the table and once for each group of weights.
module nlec_estimate #(
  parameter int SIGN_COPIES = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid_x2,
  input  logic        active_x2,
  input  logic signed [15:0] entry_x2,
  input  logic signed [25:0] sum_x2,
  input  logic signed [15:0] sample_x3,
  output logic signed [15:0] residual_x3,
  output logic        table_negative_u0,
  output logic [SIGN_COPIES-1:0] weight_negative_u0
);

  logic signed [12:0] table_rounded;
  logic signed [15:0] volterra_rounded;

  logic signed [12:0] table_rounded_x3;
  logic signed [15:0] volterra_rounded_x3;
  logic signed [16:0] difference;
  logic               clock_x3;

  // X2: rounding
  assign table_rounded = 13'((17'(entry_x2) + 17'sd8) >>> 4);
  assign volterra_rounded = 16'((sum_x2 + 26'sd512) >>> 10);

  nlec_clock_gate u_gate_x3 (
    .clk     (clk),
    .en      (valid_x2),
    .test_en (scan_en),
    .gclk    (clock_x3)
  );

  // A disabled lane subtracts nothing.
  always_ff @(posedge clock_x3) begin
    if (active_x2) begin
      table_rounded_x3 <= table_rounded;
      volterra_rounded_x3 <= volterra_rounded;
    end else begin
      table_rounded_x3 <= 13'sd0;
      volterra_rounded_x3 <= 16'sd0;
    end
  end

  // X3: residual
  assign difference = 17'(sample_x3) - 17'(table_rounded_x3) - 17'(volterra_rounded_x3);

  always_comb begin
    if (difference[16] != difference[15])
      residual_x3 = difference[16] ? 16'sh8000 : 16'sh7fff;
    else
      residual_x3 = difference[15:0];
  end

  // Sign copies, one per consumer group. Each is kept as its own flop, because
  // synthesis would otherwise join the equal registers into one.
  (* keep *) logic table_negative;

  always_ff @(posedge clk)
    table_negative <= difference[16];

  assign table_negative_u0 = table_negative;

  for (genvar copy = 0; copy < SIGN_COPIES; copy++) begin : weight_sign
    (* keep *) logic negative;

    always_ff @(posedge clk)
      negative <= difference[16];

    assign weight_negative_u0[copy] = negative;
  end

endmodule
