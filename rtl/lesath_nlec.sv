// Lesath-NLEC top: pin registers, core reset and clearing sweep, the delay line,
// four pair lanes, and the mailbox between the ring and the core. The fir_ port
// takes nothing at an edge that samples rst_core_n low, nor until the sweep after
// reset has ended, and ffe_res_valid stays low over the same edges.
//
// DELAY_SYMBOLS is the depth of the transmit-symbol delay buffer: 256, the
// released blocks', or 512, the derivative lesath_nlec_d512's. The level
// sets the define NLEC_DELAY_512 for 512, which gives the parameter its
// default and chooses the delay RAM's wrapper (nlec_delay_line); the two
// must agree.
module lesath_nlec #(
  parameter int NUM_PRODUCTS = 10,
`ifdef NLEC_DELAY_512
  parameter int DELAY_SYMBOLS = 512
`else
  parameter int DELAY_SYMBOLS = 256
`endif
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        fir_tx_valid,
  input  logic [15:0] fir_tx_sym,
  input  logic        fir_rx_valid,
  input  logic [63:0] fir_rx_sample,
  output logic        ffe_res_valid,
  output logic [63:0] ffe_res,
  input  logic        ring_in_frame,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_frame,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic        rst_pin_n;
  logic        rst;
  logic        sweep;
  logic [6:0]  sweep_addr;
  logic        accept;
  logic        accept_now;
  logic        ready;

  logic        tx_valid;
  logic [15:0] tx_sym;
  logic        rx_valid;
  logic [63:0] rx_sample;
  logic        clock_tx;
  logic        clock_rx;
  logic [2:0]  res_valid_pipe;

  logic [95:0] window;
  logic        reload;
  logic        reload_done;

  logic        ring_req;
  logic        req_sync;
  logic [7:0]  pay_cmd;
  logic [15:0] pay_addr;
  logic [15:0] pay_wdata;
  logic        ack;
  logic [15:0] result_rdata;
  logic        result_error;

  logic [3:0]  lane_en;
  logic [3:0]  adapt_en;
  logic [$clog2(DELAY_SYMBOLS)-1:0] bulk_delay;
  logic [2:0]  step_t;
  logic [2:0]  step_w;

  logic        acc_req;
  logic        acc_write;
  logic [1:0]  acc_space;
  logic [8:0]  acc_index;
  logic [15:0] acc_wdata;
  logic [3:0]  acc_lane_sel;
  logic [63:0] acc_rdata_all;
  logic [3:0]  acc_done_all;

  // Core reset: pin register, then the domain's reset
  always_ff @(posedge clk_core) begin
    rst_pin_n <= rst_core_n;
    rst <= !rst_pin_n;
  end

  // Clearing sweep over cycles R+1 to R+128, R being the first edge with the reset pin high
  always_ff @(posedge clk_core)
    if (rst)
      sweep <= rst_pin_n;
    else if (sweep_addr == 7'd127)
      sweep <= 1'b0;

  always_ff @(posedge clk_core)
    if (rst)
      sweep_addr <= 7'd0;
    else if (sweep)
      sweep_addr <= sweep_addr + 7'd1;

  // Accept gating and core ready
  // The sweep restarts two edges after the pin samples a reset, so accept also
  // looks at the reset pin and its register to cover those edges. accept is high
  // from cycle R+129, the fir_ port takes transfers from edge R+130 on, and ready
  // is high from cycle R+130.
  always_ff @(posedge clk_core)
    accept <= rst_core_n && rst_pin_n && !rst && (!sweep || sweep_addr == 7'd127);

  assign accept_now = rst_core_n && accept;

  always_ff @(posedge clk_core)
    ready <= accept_now;

  // West pin registers
  // The symbol and sample registers take their clock only with their valid.
  always_ff @(posedge clk_core) begin
    tx_valid <= fir_tx_valid && accept_now;
    rx_valid <= fir_rx_valid && accept_now;
  end

  nlec_clock_gate u_gate_tx (
    .clk     (clk_core),
    .en      (fir_tx_valid),
    .test_en (scan_en),
    .gclk    (clock_tx)
  );

  always_ff @(posedge clock_tx)
    tx_sym <= fir_tx_sym;

  nlec_clock_gate u_gate_rx (
    .clk     (clk_core),
    .en      (fir_rx_valid),
    .test_en (scan_en),
    .gclk    (clock_rx)
  );

  always_ff @(posedge clock_rx)
    rx_sample <= fir_rx_sample;

  // East: residual valid four edges after its sample. accept_now also keeps the
  // samples that were in flight at a reset from leaving.
  always_ff @(posedge clk_core) begin
    res_valid_pipe <= {res_valid_pipe[1:0], rx_valid};
    ffe_res_valid <= res_valid_pipe[2] && accept_now;
  end

  // Delay line
  nlec_delay_line #(
    .DEPTH (DELAY_SYMBOLS)
  ) u_delay (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .sweep       (sweep),
    .sweep_addr  (sweep_addr),
    .tx_valid    (tx_valid),
    .tx_sym      (tx_sym),
    .bulk_delay  (bulk_delay),
    .reload      (reload),
    .reload_done (reload_done),
    .window      (window)
  );

  // Pair lanes
  for (genvar pair = 0; pair < 4; pair++) begin : u_lane
    nlec_lane #(
      .NUM_PRODUCTS (NUM_PRODUCTS)
    ) u_pair (
      .clk        (clk_core),
      .rst        (rst),
      .sweep      (sweep),
      .sweep_addr (sweep_addr),
      .scan_en    (scan_en),
      .x0_valid   (rx_valid),
      .x0_sample  (rx_sample[16 * pair +: 16]),
      .x0_window  (window[24 * pair +: 24]),
      .lane_en    (lane_en[pair]),
      .adapt_en   (adapt_en[pair]),
      .step_t     (step_t),
      .step_w     (step_w),
      .res        (ffe_res[16 * pair +: 16]),
      .acc_req    (acc_req && acc_lane_sel[pair]),
      .acc_write  (acc_write),
      .acc_space  (acc_space),
      .acc_index  (acc_index),
      .acc_wdata  (acc_wdata),
      .acc_done   (acc_done_all[pair]),
      .acc_rdata  (acc_rdata_all[16 * pair +: 16])
    );
  end

  // Ring node on clk_ring
  nlec_ring_node u_ring (
    .clk          (clk_ring),
    .rst_n        (rst_ring_n),
    .in_frame     (ring_in_frame),
    .in_data      (ring_in_data),
    .out_frame    (ring_out_frame),
    .out_data     (ring_out_data),
    .req          (ring_req),
    .pay_cmd      (pay_cmd),
    .pay_addr     (pay_addr),
    .pay_wdata    (pay_wdata),
    .ack          (ack),
    .ready        (ready),
    .result_rdata (result_rdata),
    .result_error (result_error)
  );

  // Mailbox request into clk_core
  nlec_sync u_req_sync (
    .clk (clk_core),
    .d   (ring_req),
    .q   (req_sync)
  );

  nlec_mailbox #(
    .NUM_PRODUCTS  (NUM_PRODUCTS),
    .DELAY_SYMBOLS (DELAY_SYMBOLS)
  ) u_mailbox (
    .clk           (clk_core),
    .rst           (rst),
    .ready         (ready),
    .req_sync      (req_sync),
    .pay_cmd       (pay_cmd),
    .pay_addr      (pay_addr),
    .pay_wdata     (pay_wdata),
    .ack           (ack),
    .result_rdata  (result_rdata),
    .result_error  (result_error),
    .lane_en       (lane_en),
    .adapt_en      (adapt_en),
    .bulk_delay    (bulk_delay),
    .step_t        (step_t),
    .step_w        (step_w),
    .reload        (reload),
    .reload_done   (reload_done),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_space     (acc_space),
    .acc_index     (acc_index),
    .acc_wdata     (acc_wdata),
    .acc_lane_sel  (acc_lane_sel),
    .acc_rdata_all (acc_rdata_all),
    .acc_done_all  (acc_done_all),
    .res_valid     (ffe_res_valid),
    .res           (ffe_res)
  );

  // Scan chains are stitched in layout
  assign scan_out = 9'd0;

endmodule
