// CLIP next-state rule, bound into nlec_mailbox for nlec_clip_priority.sby
module nlec_clip_priority (
  input logic        clk,
  input logic        rst,
  input logic        ready,
  input logic        config_write,
  input logic [15:0] addr,
  input logic [15:0] wdata,
  input logic        res_valid,
  input logic [63:0] res,
  input logic [3:0]  clip
);

  logic [3:0] set;
  logic [3:0] clear;
  logic [3:0] expected;
  logic [3:0] met;
  logic       checking = 1'b0;
  logic       reset_seen = 1'b0;

  // Full-scale residuals and the landing of a CLIP write
  for (genvar lane = 0; lane < 4; lane++) begin : u_lane
    assign set[lane] = res_valid && (res[16 * lane +: 16] == 16'h7fff || res[16 * lane +: 16] == 16'h8000);
  end

  // The proof starts from any state, in which config_write can meet an address
  // that is no configuration register, so the write is decoded as the RTL does it.
  assign clear = ready && config_write && addr[2:0] == 3'd5 ? wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    checking <= !rst;
    reset_seen <= reset_seen || rst;
    expected <= (clip & ~clear) | set;
    met <= set & clear;
  end

  // Set wins
  always_comb
    if (checking) begin
      same_edge: assert ((clip & met) == met);
      next_state: assert (clip == expected);
    end

  // The case itself, reached from a reset through a whole mailbox access
  always_comb
    reached: cover (reset_seen && checking && met != 4'd0);

endmodule

bind nlec_mailbox nlec_clip_priority u_clip_priority (
  .clk          (clk),
  .rst          (rst),
  .ready        (ready),
  .config_write (config_write),
  .addr         (addr),
  .wdata        (wdata),
  .res_valid    (res_valid),
  .res          (res),
  .clip         (clip)
);
