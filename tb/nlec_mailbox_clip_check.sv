// CLIP flags of the mailbox against their next-state rule, bound into every nlec_mailbox
`timescale 1ns/1ps

module nlec_mailbox_clip_check (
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
  logic [3:0] both;
  logic [3:0] previous;
  logic [3:0] was_set;
  logic [3:0] was_cleared;
  logic [3:0] expected;
  logic [3:0] met;
  logic       armed = 1'b0;
  logic       checking = 1'b0;
  logic       counting = 1'b0;
  realtime    edge_ns;
  int         events = 0;

  // Full-scale residuals and the landing of a CLIP write
  for (genvar lane = 0; lane < 4; lane++) begin : u_lane
    assign set[lane] = res_valid && (res[16 * lane +: 16] == 16'h7fff || res[16 * lane +: 16] == 16'h8000);
  end

  assign clear = ready && config_write && addr == 16'h0005 ? wdata[3:0] : 4'd0;
  assign both = set & clear;

  // Every input comes from a register of the design, so this block reads each one
  // as it was before the edge. The state before the first reset is unknown, and
  // checking starts at the first edge after it.
  always @(posedge clk) begin
    if (checking)
      for (int lane = 0; lane < 4; lane++) begin
        if (met[lane] && clip[lane] !== 1'b1)
          $error("CLIP flag %0d cleared by a write at the edge of its full-scale residual (edge at %0.3f ns)",
                 lane, edge_ns);
        else if (clip[lane] !== expected[lane])
          $error("CLIP flag %0d is %b after the edge at %0.3f ns, expected %b (was %b, set %b, clear %b)",
                 lane, clip[lane], edge_ns, expected[lane], previous[lane], was_set[lane], was_cleared[lane]);
      end

    if (rst)
      armed <= 1'b1;
    checking <= armed && !rst;
    edge_ns <= $realtime;
    previous <= clip;
    was_set <= set;
    was_cleared <= clear;
    expected <= (clip & ~clear) | set;
    met <= armed && !rst ? both : 4'd0;

    // Running count, so that the last such line of a log gives the run's total
    if (armed && !rst && !counting) begin
      counting <= 1'b1;
      $display("CLIP same-edge set-and-clear events: %0d", events);
    end
    if (armed && !rst && both != 4'd0) begin
      events += $countones(both);
      $display("CLIP same-edge set-and-clear events: %0d (flags %b at %0.3f ns)", events, both, $realtime);
    end
  end

endmodule

bind nlec_mailbox nlec_mailbox_clip_check u_clip_check (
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
