// Core side of the mailbox. The payload is copied on the first cycle in which the
// synchronized request is seen high, one access runs to completion, and the
// acknowledge rises with its result and falls when the request is seen low. After
// reset the request is ignored until it has been seen low, so a request from
// before the reset is never performed twice. A request that falls while its
// access runs was cut by a ring reset, and that access completes without an
// acknowledge so that its result can't pass for that of the next request.
// CLIP collects full-scale residuals, one flag a lane, and is cleared by a
// write of ones, so that a read whose result a ring reset drops loses no flag.
module nlec_mailbox #(
  parameter int NUM_PRODUCTS = 10,
  parameter int DELAY_SYMBOLS = 256,
  localparam int DELAY_BITS = $clog2(DELAY_SYMBOLS)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ready,
  input  logic        req_sync,
  input  logic [7:0]  pay_cmd,
  input  logic [15:0] pay_addr,
  input  logic [15:0] pay_wdata,
  output logic        ack,
  output logic [15:0] result_rdata,
  output logic        result_error,
  output logic [3:0]  lane_en,
  output logic [3:0]  adapt_en,
  output logic [DELAY_BITS-1:0] bulk_delay,
  output logic [2:0]  step_t,
  output logic [2:0]  step_w,
  output logic        reload,
  input  logic        reload_done,
  output logic        acc_req,
  output logic        acc_write,
  output logic [1:0]  acc_space,
  output logic [8:0]  acc_index,
  output logic [15:0] acc_wdata,
  output logic [3:0]  acc_lane_sel,
  input  logic [63:0] acc_rdata_all,
  input  logic [3:0]  acc_done_all,
  input  logic        res_valid,
  input  logic [63:0] res
);

  localparam logic [3:0] PRODUCTS = 4'(NUM_PRODUCTS);

  // BULK_DELAY holds a position of the delay buffer, 16 to DELAY_SYMBOLS - 16,
  // and INFO[8] tells the depth: 0 at 256 symbols, 1 at 512
  localparam logic [DELAY_BITS-1:0] DELAY_MAX = DELAY_BITS'(DELAY_SYMBOLS - 16);
  localparam logic DEPTH_512 = DELAY_SYMBOLS == 512;

  typedef enum logic [2:0] {
    RELEASE,
    IDLE,
    DECODE,
    EXECUTE,
    LANE,
    RELOAD
  } state_t;

  state_t      state;

  logic        cmd_write;
  logic [15:0] addr;
  logic [15:0] wdata;

  logic        is_config;
  logic        is_product;
  logic        is_table;
  logic [1:0]  lane;
  logic        select_bad;
  logic        delay_bad;
  logic        refused;
  logic        refused_q;
  logic        config_q;
  logic        config_write;
  logic        delay_write;
  logic [15:0] config_rdata;
  logic        lane_done;
  logic [15:0] lane_rdata;

  logic        finish;
  logic [15:0] finish_rdata;
  logic        finish_error;
  logic        withdrawn;

  logic [3:0]  revision;
  logic [3:0]  full_scale;
  logic [3:0]  clip_clear;
  logic [3:0]  clip;

  // Payload, copied once per request
  always_ff @(posedge clk)
    if (ready && state == IDLE && req_sync) begin
      cmd_write <= pay_cmd[0];
      addr <= pay_addr;
      wdata <= pay_wdata;
    end

  // Address decode
  assign is_config = addr[15:3] == 13'd0 && addr[2:0] <= 3'd5;
  assign is_product = (addr[15:12] == 4'h1 || addr[15:12] == 4'h2) && addr[11:6] == 6'd0 && addr[3:0] < PRODUCTS;
  assign is_table = addr[15:12] == 4'h3 && !addr[11];
  assign lane = is_table ? addr[10:9] : addr[5:4];

  // Refused accesses
  assign select_bad = addr[15:12] == 4'h1 && (wdata[2:0] > 3'd5 || wdata[5:3] > 3'd5);
  assign delay_bad = lane_en != 4'd0 || wdata[DELAY_BITS-1:0] < DELAY_BITS'(16)
                  || wdata[DELAY_BITS-1:0] > DELAY_MAX;

  assign refused = !(is_config || is_product || is_table)
                || (cmd_write && is_config && addr[2:0] == 3'd4)
                || (cmd_write && is_config && addr[2:0] == 3'd2 && delay_bad)
                || (cmd_write && is_product && select_bad);

  // The decode is registered in DECODE and used in EXECUTE
  always_ff @(posedge clk) begin
    refused_q <= refused;
    config_q <= is_config;
  end

  assign config_write = state == EXECUTE && cmd_write && config_q && !refused_q;
  assign delay_write = config_write && addr[2:0] == 3'd2;

  // Configuration registers
  always_comb
    case (addr[2:0])
      3'd0: config_rdata = {12'd0, lane_en};
      3'd1: config_rdata = {12'd0, adapt_en};
      3'd2: config_rdata = {(16-DELAY_BITS)'(0), bulk_delay};
      3'd3: config_rdata = {9'd0, step_w, 1'b0, step_t};
      3'd5: config_rdata = {12'd0, clip};
      default: config_rdata = {7'd0, DEPTH_512, revision, PRODUCTS};
    endcase

  always_ff @(posedge clk)
    if (rst) begin
      lane_en <= 4'd0;
      adapt_en <= 4'd0;
      bulk_delay <= DELAY_BITS'(16);
      step_t <= 3'd0;
      step_w <= 3'd0;
    end else if (ready && config_write) begin
      case (addr[2:0])
        3'd0: lane_en <= wdata[3:0];
        3'd1: adapt_en <= wdata[3:0];
        3'd2: bulk_delay <= wdata[DELAY_BITS-1:0];
        3'd3: begin
          step_t <= wdata[2:0];
          step_w <= wdata[6:4];
        end
        default: ;
      endcase
    end

  // Revision of INFO, one tie cell a bit
  nlec_revision u_revision (
    .revision (revision)
  );

  // Full-scale residuals
  for (genvar lane_index = 0; lane_index < 4; lane_index++) begin : u_full_scale
    assign full_scale[lane_index] = res[16 * lane_index +: 16] == 16'h7fff
                                 || res[16 * lane_index +: 16] == 16'h8000;
  end

  // A flag set at the edge of its clearing write stays set
  assign clip_clear = ready && config_write && addr[2:0] == 3'd5 ? wdata[3:0] : 4'd0;

  always_ff @(posedge clk)
    if (rst)
      clip <= 4'd0;
    else
      clip <= (clip & ~clip_clear) | (res_valid ? full_scale : 4'd0);

  // ready is low in every cycle in which rst is high, so the pulse needs no reset
  always_ff @(posedge clk)
    reload <= ready && delay_write;

  // Lane objects
  assign acc_write = cmd_write;
  assign acc_space = addr[13:12];
  assign acc_index = is_table ? addr[8:0] : {5'd0, addr[3:0]};
  assign acc_wdata = wdata;
  assign acc_lane_sel = 4'b0001 << lane;
  assign lane_done = acc_done_all[lane];
  assign lane_rdata = acc_rdata_all[16 * lane +: 16];

  // Completion: writes and refused accesses return zero
  always_comb begin
    finish = 1'b0;
    finish_rdata = 16'd0;
    finish_error = 1'b0;
    case (state)
      EXECUTE:
        if (refused_q) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (config_q && !delay_write) begin
          finish = 1'b1;
          if (!cmd_write)
            finish_rdata = config_rdata;
        end
      LANE:
        if (lane_done) begin
          finish = 1'b1;
          if (!cmd_write)
            finish_rdata = lane_rdata;
        end
      RELOAD:
        finish = reload_done;
      default: ;
    endcase
  end

  // Handshake
  // Nothing moves while the core is not ready. That happens only in reset and the
  // sweep, and rst follows within two cycles to clear what is in flight.
  // withdrawn is cleared in IDLE ahead of every access, so it needs no reset
  always_ff @(posedge clk)
    if (ready && state == IDLE)
      withdrawn <= 1'b0;
    else if (ready && !req_sync)
      withdrawn <= 1'b1;

  always_ff @(posedge clk)
    if (rst) begin
      state <= RELEASE;
      ack <= 1'b0;
      acc_req <= 1'b0;
    end else if (ready) begin
      if (finish && (withdrawn || !req_sync)) begin
        // cut request: no acknowledge
        state <= IDLE;
        acc_req <= 1'b0;
      end else if (finish) begin
        state <= RELEASE;
        ack <= 1'b1;
        acc_req <= 1'b0;
      end else begin
        case (state)
          RELEASE:
            if (!req_sync) begin
              state <= IDLE;
              ack <= 1'b0;
            end
          IDLE:
            if (req_sync)
              state <= DECODE;
          DECODE:
            state <= EXECUTE;
          EXECUTE:
            if (delay_write)
              state <= RELOAD;
            else begin
              state <= LANE;
              acc_req <= 1'b1;
            end
          default: ;
        endcase
      end
    end

  // Result, without reset so that a core reset can't turn it into zeros
  always_ff @(posedge clk)
    if (ready && finish) begin
      result_rdata <= finish_rdata;
      result_error <= finish_error;
    end

endmodule
