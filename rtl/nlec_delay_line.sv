// Transmit symbol buffer and the six-symbol window of each pair. Symbol n of all
// four pairs is written at position n mod DEPTH of the macro, and a streaming read
// keeps one symbol of look-ahead beside the window flops, so the window of the
// current cycle is either held or shifted by one. The macro is read only when
// the fetch reaches a new word. After a new bulk delay the read
// restarts seven symbols behind its new place, and the window catches up by taking
// two symbols in cycles with a new symbol and one in the others. That takes at
// most eleven cycles whatever the traffic.
//
// DEPTH is 256 (a fakeregfile_64x64) or 512 (a fakeregfile_128x64), with
// four symbols a word. The macro's wrapper is chosen by NLEC_DELAY_512, the
// define of the level, and not by a generate block, so that the RAM stays
// u_ram in every layout; DEPTH must agree with it (see lesath_nlec).
module nlec_delay_line #(
  parameter int DEPTH = 256,
  localparam int POS_BITS = $clog2(DEPTH)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep,
  input  logic [6:0]  sweep_addr,
  input  logic        tx_valid,
  input  logic [15:0] tx_sym,
  input  logic [POS_BITS-1:0] bulk_delay,
  input  logic        reload,
  output logic        reload_done,
  output logic [95:0] window
);

  // Word of a position in the macro
  localparam int WORD_BITS = POS_BITS - 2;

  logic [POS_BITS-1:0]  write_pos;
  logic        clearing;
  logic        ram_wen;
  logic [WORD_BITS-1:0] ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;

  logic [POS_BITS-1:0] jump_pos;
  logic        jumping;
  logic [POS_BITS-1:0] fetch_pos;
  logic [POS_BITS-1:0] fetch_base;
  logic [POS_BITS-1:0] fetch_next;
  logic [2:0]  behind;
  logic        catch_up;
  logic        shift;
  logic        double_shift;
  logic        gain;
  logic        ram_ren;
  logic        clock_window;
  logic [63:0] ram_rdata;
  logic [15:0] fetched;
  logic [15:0] fetched_next;
  logic [15:0] ahead;
  logic [95:0] held;
  logic [95:0] shifted;
  logic [95:0] shifted_twice;

  // Write side: the symbol in the pin register goes to write_pos
  always_ff @(posedge clk)
    if (rst)
      write_pos <= '0;
    else if (tx_valid)
      write_pos <= write_pos + POS_BITS'(1);

  // The sweep clears the 64 words in its first half, or at a depth of 512 the
  // 128 words over its whole length, so that positions not yet written read
  // as code 0, the code of the symbols before number 0.
  assign clearing = sweep && (WORD_BITS == 7 || !sweep_addr[6]);
  assign ram_wen = clearing || tx_valid;
  assign ram_waddr = clearing ? sweep_addr[WORD_BITS-1:0] : write_pos[POS_BITS-1:2];
  assign ram_wdata = clearing ? 64'd0 : {4{tx_sym}};

  always_comb
    for (int group = 0; group < 4; group++)
      ram_wmask[16 * group +: 16] = {16{clearing || write_pos[1:0] == 2'(group)}};

  // Read side
  // fetch_pos is the position of the symbol after the look-ahead, and the read
  // data always holds its word. While behind is not zero the window runs that many
  // symbols late. It then shifts every cycle, and by two where a new symbol comes
  // and the next two symbols share the read word, so it gains a symbol in at least
  // two cycles of three. Reads and writes never meet on one word: the write leads
  // the read by 14 to DEPTH - 11 positions.
  assign catch_up = behind != 3'd0;
  assign shift = tx_valid || catch_up;
  assign double_shift = catch_up && tx_valid && fetch_pos[1:0] != 2'd3;
  assign gain = catch_up && (double_shift || !tx_valid);

  // Jump after a reload: the new place is registered first, so that only an
  // incrementer stands between the flops and the read address.
  always_ff @(posedge clk) begin
    jump_pos <= write_pos + {(POS_BITS-1)'(0), tx_valid} - bulk_delay - POS_BITS'(6);
    jumping <= reload;
  end

  assign fetch_base = jumping ? jump_pos : fetch_pos;
  assign fetch_next = fetch_base + (double_shift ? POS_BITS'(2) : {(POS_BITS-1)'(0), shift});

  // The reset position is 1 - D for no symbol yet and the reset delay of 16
  always_ff @(posedge clk)
    if (rst) begin
      fetch_pos <= POS_BITS'(DEPTH - 15);
      behind <= 3'd0;
    end else begin
      fetch_pos <= fetch_next;
      if (jumping)
        behind <= 3'd7;
      else if (gain)
        behind <= behind - 3'd1;
    end

  assign reload_done = behind == 3'd1 && gain;

  // The read data keeps its word until the fetch moves to the next one, so
  // the macro is read only then, after a jump, and through the sweep, whose
  // last reads leave the cleared word.
  assign ram_ren = sweep || jumping || fetch_next[POS_BITS-1:2] != fetch_pos[POS_BITS-1:2];

`ifdef NLEC_DELAY_512
  nlec_sram_128x64 u_ram (
`else
  nlec_sram_64x64 u_ram (
`endif
    .clk     (clk),
    .test_en (scan_en),
    .ren     (ram_ren),
    .raddr   (fetch_next[POS_BITS-1:2]),
    .rdata   (ram_rdata),
    .wen     (ram_wen),
    .waddr   (ram_waddr),
    .wdata   (ram_wdata),
    .wmask   (ram_wmask)
  );

  // Window: a 2:1 select between the held and the shifted flops
  assign fetched = ram_rdata[16 * fetch_pos[1:0] +: 16];
  assign fetched_next = ram_rdata[16 * 2'(fetch_pos[1:0] + 2'd1) +: 16];

  always_comb
    for (int pair = 0; pair < 4; pair++) begin
      shifted[24 * pair +: 24] = {held[24 * pair +: 20], ahead[4 * pair +: 4]};
      shifted_twice[24 * pair +: 24] = {held[24 * pair +: 16], ahead[4 * pair +: 4], fetched[4 * pair +: 4]};
    end

  assign window = shift ? shifted : held;

  nlec_clock_gate u_gate_window (
    .clk     (clk),
    .en      (rst || shift),
    .test_en (scan_en),
    .gclk    (clock_window)
  );

  always_ff @(posedge clock_window)
    if (rst) begin
      held <= '0;
      ahead <= '0;
    end else if (double_shift) begin
      held <= shifted_twice;
      ahead <= fetched_next;
    end else begin
      held <= window;
      if (shift)
        ahead <= fetched;
    end

endmodule
