// Self-checking top-level testbench of lesath_nlec
`timescale 1ns/1ps

package nlec_tb_pkg;
  import nlec_model_pkg::*;

  // depth of the delay buffer, from the level's define
`ifdef NLEC_DELAY_512
  localparam int DELAY_SYMBOLS = 512;
`else
  localparam int DELAY_SYMBOLS = 256;
`endif

  typedef nlec_model #(DELAY_SYMBOLS) core_model;

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // FIR source
  // ------------------------------------------------------------------

  typedef enum int {RATE_IDLE, RATE_FULL, RATE_FOUR_IN_FIVE} rate_e;
  typedef enum int {SYMBOLS_RANDOM, SYMBOLS_REPEAT, SYMBOLS_EXTREME} symbols_e;
  typedef enum int {SAMPLES_ECHO, SAMPLES_RANDOM, SAMPLES_EXTREME, SAMPLES_CONSTANT} samples_e;

  class fir_source;
    rate_e     rate = RATE_IDLE;
    symbols_e  symbols = SYMBOLS_RANDOM;
    samples_e  samples = SAMPLES_ECHO;
    bit [15:0] repeat_sym = '0;
    bit [63:0] constant = '0;
    int        echo_delay = 16;
    int        phase = 0;
    fir_beat_t script[$];
    bit [15:0] sent[$];

    function int sent_code(int pair, int back);
      int position = sent.size() - 1 - back;
      if (position < 0) return 0;
      return int'(sent[position][4 * pair +: 4]);
    endfunction

    // synthetic echo with a nonlinear part
    function bit [63:0] echo_sample();
      bit [63:0] sample;
      for (int p = 0; p < NUM_LANES; p++) begin
        int l0 = level(4'(sent_code(p, echo_delay)));
        int l1 = level(4'(sent_code(p, echo_delay + 1)));
        int l2 = level(4'(sent_code(p, echo_delay + 2)));
        int l3 = level(4'(sent_code(p, echo_delay + 3)));
        int x = (11 + p) * l0 * l1 - 6 * l0 * l0 + 5 * l1 * l2 + 3 * l0 * l3 + 9 * l2;
        x += l0 > 0 ? 420 : -380;
        x += int'($urandom_range(48)) - 24;
        sample[16 * p +: 16] = 16'(x);
      end
      return sample;
    endfunction

    function bit [15:0] extreme_value();
      case ($urandom_range(5))
        0: return 16'h7fff;
        1: return 16'h8000;
        2: return 16'h7fff - 16'($urandom_range(300));
        3: return 16'h8000 + 16'($urandom_range(300));
        default: return 16'($urandom);
      endcase
    endfunction

    function bit [63:0] next_sample();
      bit [63:0] sample;
      case (samples)
        SAMPLES_ECHO: return echo_sample();
        SAMPLES_RANDOM: return {$urandom, $urandom};
        SAMPLES_EXTREME: begin
          for (int p = 0; p < NUM_LANES; p++) sample[16 * p +: 16] = extreme_value();
          return sample;
        end
        default: return constant;
      endcase
    endfunction

    function bit [15:0] next_symbol();
      bit [15:0] symbol;
      case (symbols)
        SYMBOLS_REPEAT: return repeat_sym;
        SYMBOLS_EXTREME: begin
          for (int p = 0; p < NUM_LANES; p++) symbol[4 * p +: 4] = $urandom_range(1) ? 4'hf : 4'h0;
          return symbol;
        end
        default: return 16'($urandom);
      endcase
    endfunction

    function void push(bit tx_valid, bit [15:0] sym, bit rx_valid, bit [63:0] sample);
      fir_beat_t beat;
      beat.rst_n = 1;
      beat.tx_valid = tx_valid;
      beat.tx_sym = sym;
      beat.rx_valid = rx_valid;
      beat.rx_sample = sample;
      script.push_back(beat);
    endfunction

    // Data outside valid cycles is random, so that the core must ignore it.
    function fir_beat_t next_beat();
      fir_beat_t beat = '0;
      bit scripted = script.size() > 0;
      bit valid;
      if (scripted) begin
        beat = script.pop_front();
      end else begin
        case (rate)
          RATE_FULL: valid = 1;
          RATE_FOUR_IN_FIVE: valid = (phase % 5) != 4;
          default: valid = 0;
        endcase
        phase++;
        beat.tx_valid = valid;
        beat.rx_valid = valid;
        if (valid) beat.tx_sym = next_symbol();
      end
      if (beat.tx_valid) sent.push_back(beat.tx_sym);
      else beat.tx_sym = 16'($urandom);
      if (!scripted && beat.rx_valid) beat.rx_sample = next_sample();
      if (!beat.rx_valid) beat.rx_sample = {$urandom, $urandom};
      if (sent.size() > 600) sent = sent[300:$];
      return beat;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Residual scoreboard
  // ------------------------------------------------------------------

  typedef struct packed {
    longint      cycle;
    fir_beat_t   beat;
    logic        valid;
    logic [63:0] res;
  } cycle_rec_t;

  class residual_checker;
    core_model  models[$];
    core_model  snapshot[$];
    cycle_rec_t log[$];
    bit         access_open = 0;
    bit         armed = 0;
    int         most_models = 1;
    int         replayed = 0;

    function new();
      core_model first = new();
      models.push_back(first);
    endfunction

    static function string residual_text(logic [63:0] res);
      return $sformatf("%0d %0d %0d %0d", $signed(res[15:0]), $signed(res[31:16]),
                       $signed(res[47:32]), $signed(res[63:48]));
    endfunction

    function string compare(core_model model, cycle_rec_t rec);
      logic [63:0] expected;
      if (!armed) return "";
      if (rec.valid !== model.out_valid)
        return $sformatf("cycle %0d: ffe_res_valid is %b, model has %s", rec.cycle, rec.valid,
                         model.describe_output());
      if (!model.out_valid) return "";
      for (int p = 0; p < NUM_LANES; p++) expected[16 * p +: 16] = 16'(model.out_res[p]);
      if (rec.res !== expected)
        return $sformatf("cycle %0d: residual %s, model %s", rec.cycle, residual_text(rec.res),
                         residual_text(expected));
      return "";
    endfunction

    // one copy of each distinct state
    function void merge();
      core_model distinct[$];
      foreach (models[i]) begin
        bit duplicate = 0;
        foreach (distinct[j])
          if (distinct[j].same(models[i])) begin
            duplicate = 1;
            break;
          end
        if (!duplicate) distinct.push_back(models[i]);
      end
      models = distinct;
    endfunction

    function void advance(cycle_rec_t rec);
      core_model kept[$];
      string first_error = "";
      foreach (models[i]) begin
        string error;
        void'(models[i].step(rec.beat));
        error = compare(models[i], rec);
        if (error == "") kept.push_back(models[i]);
        else if (first_error == "") first_error = error;
      end
      if (kept.size() == 0) bench_fail(first_error);
      models = kept;
      if (models.size() > 1) merge();
    endfunction

    // checked now, or logged while an access is open
    function void record(cycle_rec_t rec);
      if (access_open) log.push_back(rec);
      else advance(rec);
    endfunction

    function void open_access();
      if (access_open) bench_fail("bench: a mailbox access opened while another is open");
      snapshot = models;
      log = {};
      access_open = 1;
    endfunction

    function bit replay(core_model model, int from, inout string error, inout longint error_cycle);
      for (int i = from; i < log.size(); i++) begin
        string mismatch;
        replayed++;
        void'(model.step(log[i].beat));
        mismatch = compare(model, log[i]);
        if (mismatch != "") begin
          if (log[i].cycle > error_cycle) begin
            error = mismatch;
            error_cycle = log[i].cycle;
          end
          return 0;
        end
      end
      return 1;
    endfunction

    // Replays the recorded cycles from one state with the access landing at each edge
    // from first to last in turn, and keeps every outcome that matches the core.
    function void search(core_model start, mb_access_t access, longint first, longint last,
                         bit may_skip, bit check_read, bit [15:0] read_value,
                         ref core_model found[$], inout string error, inout longint error_cycle);
      core_model prefix = start.copy();
      bit effective = access.write && !start.refuses(access);
      bit prefix_ok = 1;
      bit value_seen = 0;
      foreach (log[i]) begin
        cycle_rec_t rec = log[i];
        string mismatch;
        if (effective && rec.cycle >= first && rec.cycle <= last && prefix.can_land(access)) begin
          core_model landed = prefix.copy();
          void'(landed.step(rec.beat, 1, access));
          mismatch = compare(landed, rec);
          if (mismatch == "") begin
            if (replay(landed, i + 1, error, error_cycle)) found.push_back(landed);
          end else if (rec.cycle > error_cycle) begin
            error = mismatch;
            error_cycle = rec.cycle;
          end
        end
        void'(prefix.step(rec.beat));
        mismatch = compare(prefix, rec);
        if (mismatch != "") begin
          if (rec.cycle > error_cycle) begin
            error = mismatch;
            error_cycle = rec.cycle;
          end
          prefix_ok = 0;
          break;
        end
        if (check_read && rec.cycle >= first && rec.cycle <= last && prefix.read_slot(access.addr)
            && prefix.peek(access.addr) == read_value)
          value_seen = 1;
      end
      if (!prefix_ok || (effective && !may_skip)) return;
      if (check_read && !value_seen) begin
        error = $sformatf("the read returned %h, which the model never held there", read_value);
        error_cycle = last;
        return;
      end
      found.push_back(prefix);
    endfunction

    // Closes the open access. It took effect at one edge from first to last (or, with
    // may_skip, never), and a read returned what the object held at that edge.
    function void resolve(mb_access_t access, longint first, longint last, bit may_skip,
                          bit check_read, bit [15:0] read_value);
      core_model found[$];
      string error = "no state matched";
      longint error_cycle = -1;
      foreach (snapshot[s])
        search(snapshot[s], access, first, last, may_skip, check_read, read_value, found, error,
               error_cycle);
      if (found.size() == 0)
        bench_fail($sformatf("%s of %h (data %h) between cycles %0d and %0d fits no landing edge: %s",
                             access.write ? "write" : "read", access.addr, access.data, first, last,
                             error));
      models = found;
      merge();
      if (models.size() > most_models) most_models = models.size();
      snapshot = {};
      log = {};
      access_open = 0;
    endfunction
  endclass

endpackage

module lesath_nlec_tb;
  import nlec_model_pkg::*;
  import nlec_tb_pkg::*;

  // ring-side registers and response codes
  localparam int MB_ADDR_LO = 0;
  localparam int MB_ADDR_HI = 1;
  localparam int MB_WDATA_LO = 2;
  localparam int MB_WDATA_HI = 3;
  localparam int MB_CMD = 4;
  localparam int MB_STATUS = 5;
  localparam int MB_RDATA_LO = 6;
  localparam int MB_RDATA_HI = 7;

  localparam byte unsigned CODE_DONE = 8'h01;
  localparam byte unsigned CODE_BUSY = 8'h02;
  localparam byte unsigned CODE_NOT_READY = 8'h03;
  localparam byte unsigned CODE_BAD_REGISTER = 8'h04;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_READY = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_ERROR = 3;
  localparam int STATUS_ABORTED = 4;

  localparam real RING_HIGH_NS = 4.003;
  localparam real RING_LOW_NS = 4.004;
  localparam real RING_FAST_NS = 3.495;
  localparam real WATCHDOG_NS = 1_500_000.0;
  localparam int POLL_LIMIT = 400;

  string test_name = "workload";
  int    seed = 1;
  real   core_period = 1.0;
  real   ring_high_ns = RING_HIGH_NS;
  real   ring_low_ns = RING_LOW_NS;
  real   ring_stretch_ns = 0.0;

  // clocks, resets and ports
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic        fir_tx_valid = 1'b0;
  logic [15:0] fir_tx_sym = '0;
  logic        fir_rx_valid = 1'b0;
  logic [63:0] fir_rx_sample = '0;
  wire         ffe_res_valid;
  wire  [63:0] ffe_res;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_frame;
  wire  [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  lesath_nlec dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .fir_tx_valid(fir_tx_valid),
    .fir_tx_sym(fir_tx_sym),
    .fir_rx_valid(fir_rx_valid),
    .fir_rx_sample(fir_rx_sample),
    .ffe_res_valid(ffe_res_valid),
    .ffe_res(ffe_res),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  function automatic void fail(string reason);
    bench_fail(reason);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running at %0.1f ns", test_name, $realtime));
  end

  // ------------------------------------------------------------------
  // FIR driver
  // ------------------------------------------------------------------

  fir_source source = new();

  always @(negedge clk_core) begin
    fir_beat_t beat;
    beat = source.next_beat();
    fir_tx_valid <= beat.tx_valid;
    fir_tx_sym <= beat.tx_sym;
    fir_rx_valid <= beat.rx_valid;
    fir_rx_sample <= beat.rx_sample;
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_script_done();
    while (source.script.size() > 0) @(negedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // Core monitor
  // ------------------------------------------------------------------

  residual_checker scoreboard = new();
  fir_beat_t core_taken;
  bit        core_prev_rst_n = 0;
  longint    last_core_reset = -1;
  longint    residuals_checked = 0;

  // measurement windows and captures
  longint    window_from = -1;
  longint    window_to = -1;
  longint    window_count = 0;
  real       window_start_ns = 0.0;
  real       window_end_ns = 0.0;
  bit        probe_armed = 0;
  longint    probe_rx = -1;
  longint    probe_res = -1;
  bit        capture_on = 0;
  bit [63:0] captured[$];

  // Inputs change on falling edges, so that what the pins take at a rising edge is
  // never in a race with the bench, and outputs are read mid-cycle.
  always @(posedge clk_core) core_taken = '{rst_core_n, fir_tx_valid, fir_tx_sym, fir_rx_valid, fir_rx_sample};

  always @(negedge clk_core) begin
    cycle_rec_t rec;
    rec.cycle = core_cycle;
    rec.beat = core_taken;
    rec.valid = ffe_res_valid;
    rec.res = ffe_res;

    if (!rec.beat.rst_n && rec.cycle >= 3) scoreboard.armed = 1;
    if (!rec.beat.rst_n && core_prev_rst_n) last_core_reset = rec.cycle;
    core_prev_rst_n = rec.beat.rst_n;
    if (scoreboard.armed && rec.valid !== 1'b0 && rec.valid !== 1'b1)
      fail($sformatf("cycle %0d: ffe_res_valid is %b", rec.cycle, rec.valid));
    scoreboard.record(rec);

    if (scoreboard.armed && rec.valid === 1'b1) residuals_checked++;
    if (rec.cycle == window_from) window_start_ns = $realtime;
    if (rec.cycle == window_to) window_end_ns = $realtime;
    if (rec.cycle >= window_from && rec.cycle < window_to && rec.valid === 1'b1) window_count++;
    if (probe_armed && probe_rx < 0 && rec.beat.rx_valid) probe_rx = rec.cycle;
    if (probe_armed && probe_rx >= 0 && probe_res < 0 && rec.valid === 1'b1) probe_res = rec.cycle;
    if (capture_on && rec.valid === 1'b1) captured.push_back(rec.res);
  end

  // ------------------------------------------------------------------
  // Ring monitor
  // ------------------------------------------------------------------

  typedef struct packed {
    bit       rst_n;
    bit       frame;
    bit [7:0] data;
  } ring_beat_t;

  ring_beat_t   ring_taken = '0;
  bit           ring_armed = 0;
  bit           ring_live = 0;
  int           ring_index = 0;
  bit           ring_addressed = 0;
  bit [7:0]     ring_op = '0;
  bit           ring_prev_frame = 0;
  bit           expect_frame = 0;
  bit           expect_known = 0;
  bit [7:0]     expect_data = '0;
  byte unsigned reply_bytes[$];
  byte unsigned last_reply[$];
  byte unsigned earlier_reply[$];
  int           replies = 0;

  always @(posedge clk_ring) ring_taken = '{rst_ring_n, ring_in_frame, ring_in_data};

  always @(negedge clk_ring) begin
    ring_beat_t beat;
    logic       frame;
    logic [7:0] data;
    bit         want;
    bit         start;
    beat = ring_taken;
    frame = ring_out_frame;
    data = ring_out_data;

    if (!beat.rst_n && ring_cycle >= 3) ring_armed = 1;
    if (ring_armed) begin
      // Forwarding takes exactly one cycle, and reset clears the frame bit.
      want = beat.rst_n ? expect_frame : 1'b0;
      if (frame !== want)
        fail($sformatf("ring cycle %0d: ring_out_frame is %b, expected %b", ring_cycle, frame, want));
      if (frame === 1'b1 && expect_known && data !== expect_data)
        fail($sformatf("ring cycle %0d: ring_out_data is %h, expected %h (byte %0d)", ring_cycle,
                       data, expect_data, ring_index));
      if (frame === 1'b1) reply_bytes.push_back(data);
      else if (reply_bytes.size() > 0) begin
        earlier_reply = last_reply;
        last_reply = reply_bytes;
        reply_bytes = {};
        replies++;
      end
    end

    // expectation for the next cycle
    expect_frame = 0;
    if (!beat.rst_n) ring_live = 0;
    else begin
      start = beat.frame && !ring_prev_frame;
      ring_live = beat.frame && (start || ring_live);
      if (start) ring_index = 0;
      else if (ring_live) ring_index++;
      expect_frame = ring_live;
      expect_known = 1;
      expect_data = beat.data;
      if (ring_live)
        case (ring_index)
          0: begin
            ring_addressed = beat.data == 0;
            expect_data = beat.data - 8'd1;
          end
          1: ring_op = beat.data;
          2: expect_known = !ring_addressed || ring_op[7];
          3: expect_known = !ring_addressed;
          default: ;
        endcase
    end
    ring_prev_frame = beat.frame;
  end

  // ------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------

  byte unsigned shadow[5] = '{default: 8'h00};
  longint       mailbox_accesses = 0;

  // One process sends every frame, so that the callers stay small after Verilator inlines them.
  byte unsigned master_bytes[$];
  byte unsigned master_reply[$];
  bit           master_busy = 0;

  initial forever begin
    int replies_seen;
    wait (master_busy);
    @(negedge clk_ring);
    replies_seen = replies;
    foreach (master_bytes[i]) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= master_bytes[i];
      @(negedge clk_ring);
    end
    ring_in_frame <= 1'b0;
    ring_in_data <= 8'($urandom);
    repeat (3) @(negedge clk_ring);
    master_reply = {};
    if (replies != replies_seen) master_reply = last_reply;
    master_busy = 0;
  end

  task automatic ring_send(input byte unsigned bytes[$], output byte unsigned reply[$]);
    wait (!master_busy);
    master_bytes = bytes;
    master_busy = 1;
    wait (!master_busy);
    reply = master_reply;
  endtask

  task automatic ring_register(input bit write, input int register, input byte unsigned value,
                               output byte unsigned data, output byte unsigned code,
                               input byte unsigned hop = 0, input bit [3:0] op_extra = 0);
    byte unsigned reply[$];
    byte unsigned op = {write, op_extra, 3'(register)};
    ring_send('{hop, op, value, 8'hee}, reply);
    if (reply.size() != 4)
      fail($sformatf("ring frame to register %0d came back with %0d bytes", register, reply.size()));
    data = reply[2];
    code = reply[3];
  endtask

  task automatic ring_write(int register, byte unsigned value,
                            byte unsigned expect_code = CODE_DONE);
    byte unsigned data, code;
    ring_register(1, register, value, data, code);
    if (code != expect_code)
      fail($sformatf("ring write of register %0d gave code %h, expected %h", register, code,
                     expect_code));
    if (code == CODE_DONE && register <= MB_CMD) shadow[register] = value;
  endtask

  task automatic ring_read(int register, output byte unsigned value);
    byte unsigned code;
    ring_register(0, register, 8'h5a, value, code);
    if (code != CODE_DONE)
      fail($sformatf("ring read of register %0d gave code %h", register, code));
    if (register <= MB_CMD && value != shadow[register])
      fail($sformatf("ring register %0d reads %h, last written %h", register, value,
                     shadow[register]));
  endtask

  task automatic check_ring_registers();
    byte unsigned value;
    for (int r = MB_ADDR_LO; r <= MB_CMD; r++) ring_read(r, value);
  endtask

  // ------------------------------------------------------------------
  // Mailbox
  // ------------------------------------------------------------------

  mb_access_t mb_current;
  longint     mb_issue = 0;
  longint     mb_landing_limit = -1;
  longint     mb_landing_floor = -1;
  longint     mb_landing_bound = -1;
  real        command_taken_ns = 0.0;
  event       command_started;
  int         acknowledge_bounds = 0;

  task automatic set_payload(bit write, bit [15:0] addr, bit [15:0] data);
    if (shadow[MB_ADDR_LO] != addr[7:0]) ring_write(MB_ADDR_LO, addr[7:0]);
    if (shadow[MB_ADDR_HI] != addr[15:8]) ring_write(MB_ADDR_HI, addr[15:8]);
    if (write && shadow[MB_WDATA_LO] != data[7:0]) ring_write(MB_WDATA_LO, data[7:0]);
    if (write && shadow[MB_WDATA_HI] != data[15:8]) ring_write(MB_WDATA_HI, data[15:8]);
  endtask

  // Sends the command, retrying while the core reports not ready when allowed.
  task automatic mb_start_body(bit write, bit [15:0] addr, bit [15:0] data, bit allow_not_ready = 0);
    byte unsigned reply, code;
    int tries = 0;
    set_payload(write, addr, data);
    mb_current = '{write, addr, data};
    scoreboard.open_access();
    forever begin
      mb_issue = core_cycle;
      ring_register(1, MB_CMD, {7'h0, write}, reply, code);
      if (code == CODE_DONE) break;
      tries++;
      if (!(code == CODE_NOT_READY && allow_not_ready) || tries > POLL_LIMIT)
        fail($sformatf("MB_CMD for %h gave code %h", addr, code));
    end
    shadow[MB_CMD] = {7'h0, write};
    mailbox_accesses++;
  endtask

  // MB_CMD and then an MB_STATUS read after a single idle cycle. Returns the
  // command's code, the status and the time of the ring edge that takes the
  // read's first byte.
  task automatic ring_command_and_status(input byte unsigned command, output byte unsigned code,
                                         output byte unsigned status, output real first_byte_ns);
    byte unsigned frames[2][4] = '{'{8'h00, 8'h80 | 8'(MB_CMD), command, 8'hee},
                                   '{8'h00, 8'(MB_STATUS), 8'h5a, 8'hee}};
    int replies_seen;
    wait (!master_busy);
    @(negedge clk_ring);
    replies_seen = replies;
    -> command_started;
    for (int f = 0; f < 2; f++) begin
      for (int i = 0; i < 4; i++) begin
        ring_in_frame <= 1'b1;
        ring_in_data <= frames[f][i];
        if (f == 1 && i == 0) begin
          @(posedge clk_ring);
          first_byte_ns = $realtime;
        end
        if (f == 0 && i == 3) begin
          @(posedge clk_ring);
          command_taken_ns = $realtime;
        end
        @(negedge clk_ring);
      end
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'($urandom);
      @(negedge clk_ring);
    end
    repeat (2) @(negedge clk_ring);
    if (replies != replies_seen + 2 || earlier_reply.size() != 4 || last_reply.size() != 4)
      fail("MB_CMD and MB_STATUS frames one idle cycle apart did not both come back");
    code = earlier_reply[3];
    status = last_reply[2];
  endtask

  // DONE in the read right behind MB_CMD has passed the two synchronizer flops and
  // the DONE register, so the acknowledge was already high at the ring edge that
  // took the read's first byte. The access lands before the acknowledge rises, so
  // before the last core edge at or before that ring edge. A floored write is also
  // bounded from below, because the ring side cannot raise the request before the
  // ring edge that takes MB_CMD's last byte.
  task automatic mb_watched_start_body(bit write, bit [15:0] addr, bit [15:0] data, bit floored = 0);
    byte unsigned code, status;
    real first_byte_ns;
    set_payload(write, addr, data);
    mb_current = '{write, addr, data};
    scoreboard.open_access();
    mb_issue = core_cycle;
    ring_command_and_status({7'h0, write}, code, status, first_byte_ns);
    if (code != CODE_DONE) fail($sformatf("MB_CMD for %h gave code %h", addr, code));
    shadow[MB_CMD] = {7'h0, write};
    mailbox_accesses++;
    if (floored) mb_landing_floor = longint'($floor(command_taken_ns / core_period + 0.5 + 1.0e-6)) + 1;
    if (status[STATUS_DONE]) begin
      mb_landing_limit = longint'($floor(first_byte_ns / core_period + 0.5 + 1.0e-6)) - 1;
      acknowledge_bounds++;
    end
  endtask

  // MB_CMD and the MB_STATUS read one idle cycle behind it, with the low phase of
  // the idle cycle stretched by timed_stretch core cycles. The caller runs the
  // ring at whole core cycles, and MB_CMD's first byte is taken a quarter cycle
  // after a core edge, so every later ring edge keeps that phase. The stretch
  // from which DONE shows then moves one for one with the edge at which the core
  // raises the acknowledge.
  int timed_stretch = 0;
  bit timed_done = 0;

  task automatic ring_command_timed(input byte unsigned command, output byte unsigned code,
                                    output byte unsigned status);
    byte unsigned frames[2][4] = '{'{8'h00, 8'h80 | 8'(MB_CMD), command, 8'hee},
                                   '{8'h00, 8'(MB_STATUS), 8'h5a, 8'hee}};
    int replies_seen;
    real next_ns;
    real aligned_ns;
    wait (!master_busy);
    @(posedge clk_ring);
    next_ns = $realtime + ring_high_ns + ring_low_ns;
    aligned_ns = ($ceil(next_ns / core_period - 0.75 - 1.0e-6) + 0.75) * core_period;
    ring_stretch_ns = aligned_ns > next_ns ? aligned_ns - next_ns : 0.0;
    @(negedge clk_ring);
    replies_seen = replies;
    for (int f = 0; f < 2; f++) begin
      for (int i = 0; i < 4; i++) begin
        ring_in_frame <= 1'b1;
        ring_in_data <= frames[f][i];
        if (f == 0 && i == 3) begin
          @(posedge clk_ring);
          command_taken_ns = $realtime;
        end
        @(negedge clk_ring);
      end
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'($urandom);
      if (f == 0) begin
        @(posedge clk_ring);
        ring_stretch_ns = real'(timed_stretch) * core_period;
      end
      @(negedge clk_ring);
    end
    repeat (2) @(negedge clk_ring);
    if (replies != replies_seen + 2 || earlier_reply.size() != 4 || last_reply.size() != 4)
      fail("timed MB_CMD and MB_STATUS frames did not both come back");
    code = earlier_reply[3];
    status = last_reply[2];
  endtask

  task automatic mb_timed_start_body(bit write, bit [15:0] addr, bit [15:0] data);
    byte unsigned code, status;
    set_payload(write, addr, data);
    mb_current = '{write, addr, data};
    scoreboard.open_access();
    mb_issue = core_cycle;
    ring_command_timed({7'h0, write}, code, status);
    if (code != CODE_DONE) fail($sformatf("MB_CMD for %h gave code %h", addr, code));
    shadow[MB_CMD] = {7'h0, write};
    mailbox_accesses++;
    mb_landing_floor = longint'($floor(command_taken_ns / core_period + 0.5 + 1.0e-6)) + 1;
    timed_done = status[STATUS_DONE];
  endtask

  task automatic read_status(output byte unsigned status);
    ring_read(MB_STATUS, status);
  endtask

  task automatic wait_not_busy();
    byte unsigned status;
    int polls = 0;
    do begin
      read_status(status);
      if (++polls > POLL_LIMIT) fail("MB_STATUS stays BUSY");
    end while (status[STATUS_BUSY]);
  endtask

  task automatic mb_finish_body(output bit [15:0] rdata);
    byte unsigned status, low, high;
    longint done_cycle;
    longint first_cycle;
    bit refused;
    int polls = 0;
    forever begin
      read_status(status);
      if (status[STATUS_DONE]) break;
      if (!status[STATUS_BUSY])
        fail($sformatf("MB_STATUS %h: access to %h neither busy nor done", status, mb_current.addr));
      if (++polls > POLL_LIMIT) fail($sformatf("access to %h never completes", mb_current.addr));
    end
    done_cycle = core_cycle;
    if (!status[STATUS_READY] || status[STATUS_ABORTED])
      fail($sformatf("MB_STATUS %h after access to %h", status, mb_current.addr));
    rdata = '0;
    if (!mb_current.write) begin
      ring_read(MB_RDATA_LO, low);
      ring_read(MB_RDATA_HI, high);
      rdata = {high, low};
    end

    // INFO sizes the model, so the product count of its first read is taken as it
    // comes. The revision field is checked against the model like any read.
    if (mb_current.addr == ADDR_INFO && !mb_current.write && scoreboard.snapshot[0].num_products == 0) begin
      if (rdata[3:0] < 6 || rdata[3:0] > MAX_PRODUCTS)
        fail($sformatf("INFO reads %0d products", rdata[3:0]));
      if (rdata[8] !== 1'(DELAY_SYMBOLS == 512))
        fail($sformatf("INFO[8] reads %b, but the level is built for %0d symbol times", rdata[8],
                       DELAY_SYMBOLS));
      foreach (scoreboard.snapshot[i]) scoreboard.snapshot[i].num_products = int'(rdata[3:0]);
    end
    refused = scoreboard.snapshot[0].refuses(mb_current);
    if (status[STATUS_ERROR] != refused)
      fail($sformatf("%s of %h (data %h): ERROR is %b, expected %b",
                     mb_current.write ? "write" : "read", mb_current.addr, mb_current.data,
                     status[STATUS_ERROR], refused));
    if (mb_landing_limit >= 0 && mb_landing_limit < done_cycle) done_cycle = mb_landing_limit;
    mb_landing_limit = -1;
    first_cycle = mb_issue + 1;
    if (mb_landing_floor > first_cycle) first_cycle = mb_landing_floor;
    mb_landing_floor = -1;
    mb_landing_bound = done_cycle;
    scoreboard.resolve(mb_current, first_cycle, done_cycle, 0, !mb_current.write && !refused, rdata);
    wait_not_busy();
  endtask

  // One process runs every mailbox access, for the same reason as the ring master.
  typedef enum int {MB_ACCESS, MB_WATCHED, MB_START, MB_FINISH, MB_ABANDON, MB_TIMED} mb_op_e;

  mb_op_e    agent_op;
  bit        agent_write;
  bit [15:0] agent_addr;
  bit [15:0] agent_data;
  bit        agent_flag;
  bit [15:0] agent_rdata;
  bit        agent_busy = 0;

  initial forever begin
    wait (agent_busy);
    case (agent_op)
      MB_ACCESS: begin
        mb_start_body(agent_write, agent_addr, agent_data, agent_flag);
        mb_finish_body(agent_rdata);
      end
      MB_WATCHED: begin
        mb_watched_start_body(agent_write, agent_addr, agent_data, agent_flag);
        mb_finish_body(agent_rdata);
      end
      MB_START: mb_start_body(agent_write, agent_addr, agent_data, agent_flag);
      MB_FINISH: mb_finish_body(agent_rdata);
      MB_TIMED: begin
        mb_timed_start_body(agent_write, agent_addr, agent_data);
        mb_finish_body(agent_rdata);
      end
      default: mb_abandon_body(agent_flag);
    endcase
    agent_busy = 0;
  end

  task automatic mb_call(mb_op_e op, bit write, bit [15:0] addr, bit [15:0] data, bit flag,
                         output bit [15:0] rdata);
    wait (!agent_busy);
    agent_op = op;
    agent_write = write;
    agent_addr = addr;
    agent_data = data;
    agent_flag = flag;
    agent_busy = 1;
    wait (!agent_busy);
    rdata = agent_rdata;
  endtask

  task automatic mb_write(bit [15:0] addr, bit [15:0] data);
    bit [15:0] unused;
    mb_call(MB_ACCESS, 1, addr, data, 0, unused);
  endtask

  task automatic mb_watched_write(bit [15:0] addr, bit [15:0] data);
    bit [15:0] unused;
    mb_call(MB_WATCHED, 1, addr, data, 0, unused);
  endtask

  // A write bounded by MB_CMD's last byte and by the acknowledge, which keeps the
  // search over its landing edges short.
  task automatic mb_bounded_write(bit [15:0] addr, bit [15:0] data);
    bit [15:0] unused;
    mb_call(MB_WATCHED, 1, addr, data, 1, unused);
  endtask

  // whether DONE showed in the status read right behind the write
  task automatic mb_timed_write(bit [15:0] addr, bit [15:0] data, int stretch, output bit done);
    bit [15:0] unused;
    timed_stretch = stretch;
    mb_call(MB_TIMED, 1, addr, data, 0, unused);
    done = timed_done;
  endtask

  task automatic mb_read(bit [15:0] addr, output bit [15:0] data);
    mb_call(MB_ACCESS, 0, addr, 16'h0, 0, data);
  endtask

  task automatic mb_check(bit [15:0] addr);
    bit [15:0] data;
    mb_call(MB_ACCESS, 0, addr, 16'h0, 0, data);
  endtask

  // access left open while the caller acts
  task automatic mb_start(bit write, bit [15:0] addr, bit [15:0] data, bit allow_not_ready = 0);
    bit [15:0] unused;
    mb_call(MB_START, write, addr, data, allow_not_ready, unused);
  endtask

  task automatic mb_finish(output bit [15:0] rdata);
    mb_call(MB_FINISH, 0, 16'h0, 16'h0, 0, rdata);
  endtask

  task automatic mb_abandon(bit expect_aborted = 0);
    bit [15:0] unused;
    mb_call(MB_ABANDON, 0, 16'h0, 16'h0, expect_aborted, unused);
  endtask

  // address helpers
  function automatic bit [15:0] sel_addr(int lane, int product);
    return ADDR_SEL + 16'(16 * lane + product);
  endfunction

  function automatic bit [15:0] weight_addr(int lane, int product);
    return ADDR_WEIGHT + 16'(16 * lane + product);
  endfunction

  function automatic bit [15:0] table_addr(int lane, int index);
    return ADDR_TABLE + 16'(512 * lane + index);
  endfunction

  function automatic int products();
    return scoreboard.models[0].num_products;
  endfunction

  function automatic bit [15:0] random_sel();
    return 16'((int'($urandom_range(5)) << 3) | int'($urandom_range(5)));
  endfunction

  // ------------------------------------------------------------------
  // Resets and bring-up
  // ------------------------------------------------------------------

  task automatic pulse_core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(negedge clk_ring);
    rst_ring_n <= 1'b0;
    repeat (cycles) @(negedge clk_ring);
    rst_ring_n <= 1'b1;
    shadow = '{default: 8'h00};
  endtask

  task automatic wait_ready();
    byte unsigned status;
    int polls = 0;
    do begin
      read_status(status);
      if (++polls > POLL_LIMIT) fail("MB_STATUS never shows READY");
    end while (!status[STATUS_READY]);
  endtask

  task automatic bringup();
    bit [15:0] info;
    repeat (40) @(negedge clk_core);
    @(negedge clk_ring);
    rst_ring_n <= 1'b1;
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    wait_ready();
    mb_read(ADDR_INFO, info);
    $display("INFO: %0d products a lane, revision %0d, delay buffer of %0d symbol times", info[3:0],
             info[7:4], info[8] ? 512 : 256);
  endtask

  task automatic configure(bit [15:0] step, bit [3:0] lanes, bit [3:0] adapt, bit random_selections);
    mb_write(ADDR_STEP, step);
    if (random_selections)
      for (int p = 0; p < NUM_LANES; p++)
        for (int k = 0; k < products(); k++) mb_write(sel_addr(p, k), random_sel());
    mb_write(ADDR_LANE_EN, {12'h0, lanes});
    mb_write(ADDR_ADAPT_EN, {12'h0, adapt});
  endtask

  // ------------------------------------------------------------------
  // Measurements
  // ------------------------------------------------------------------

  task automatic measure_latency();
    wait_core(12);
    probe_rx = -1;
    probe_res = -1;
    probe_armed = 1;
    source.push(1, 16'($urandom), 1, source.echo_sample());
    wait_core(12);
    probe_armed = 0;
    if (probe_rx < 0 || probe_res < 0) fail("latency probe saw no residual");
    $display("FIGURE latency_cycles %0d", probe_res - probe_rx);
  endtask

  // Counts residual cycles in [from, from + cycles) and returns symbols per ns.
  task automatic measure_rate(int cycles, output real gsym_s, output real start_ns,
                              output real end_ns);
    window_count = 0;
    window_from = core_cycle + 2;
    window_to = window_from + cycles;
    while (core_cycle <= window_to) @(negedge clk_core);
    start_ns = window_start_ns;
    end_ns = window_end_ns;
    gsym_s = 4.0 * real'(window_count) / (end_ns - start_ns);
  endtask

  // Returns the index of the first sample of a full-rate burst whose residual differs
  // from the first one, with the pattern held on every symbol.
  task automatic measure_lag(bit [15:0] symbol, bit [63:0] sample, output int lag);
    int burst = 24;
    for (int i = 0; i < 32; i++) source.push(1, symbol, 0, 64'h0);
    wait_script_done();
    wait_core(8);
    captured = {};
    capture_on = 1;
    for (int i = 0; i < burst; i++) source.push(1, symbol, 1, sample);
    wait_script_done();
    wait_core(10);
    capture_on = 0;
    if (captured.size() != burst) fail($sformatf("lag burst gave %0d residuals", captured.size()));
    lag = -1;
    for (int p = 0; p < NUM_LANES; p++) begin
      int first = -1;
      for (int n = 1; n < burst; n++)
        if (captured[n][16 * p +: 16] != captured[0][16 * p +: 16]) begin
          first = n;
          break;
        end
      if (first < 0) fail($sformatf("lane %0d: no update reached a later estimate", p));
      if (lag >= 0 && first != lag) fail($sformatf("lanes disagree on the lag: %0d and %0d", lag, first));
      lag = first;
    end
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_workload();
    real gsym_s, start_ns, end_ns;
    int chunks = 12;
    bringup();
    configure(16'h0042, 4'hf, 4'hf, 1);
    measure_latency();
    source.samples = SAMPLES_ECHO;
    source.symbols = SYMBOLS_RANDOM;
    source.rate = RATE_FOUR_IN_FIVE;
    wait_core(500);

    // steady part with ring reads
    fork
      measure_rate(chunks * 1500, gsym_s, start_ns, end_ns);
      for (int i = 0; i < chunks; i++) begin
        int lane = $urandom_range(3);
        wait_core(900);
        if (i % 2 == 0) mb_check(table_addr(lane, scoreboard.models[0].pipe_index[0][lane]));
        else mb_check(weight_addr(lane, $urandom_range(products() - 1)));
      end
    join
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE sustained_gsym_s %0.3f", gsym_s);
  endtask

  task automatic test_burst();
    real gsym_s, start_ns, end_ns;
    bit [15:0] data;
    bringup();
    configure(16'h0031, 4'hf, 4'hf, 1);
    measure_latency();
    source.samples = SAMPLES_ECHO;
    source.rate = RATE_FULL;
    wait_core(20);
    measure_rate(3000, gsym_s, start_ns, end_ns);
    $display("FIGURE peak_gsym_s %0.3f", gsym_s);

    // table accesses wait for the end of a burst
    mb_start(0, table_addr(1, scoreboard.models[0].pipe_index[0][1]), 16'h0);
    wait_core(300);
    source.rate = RATE_IDLE;
    wait_core(2);
    source.rate = RATE_FULL;
    mb_finish(data);
    mb_start(1, table_addr(2, scoreboard.models[0].pipe_index[0][2]), 16'h0123);
    wait_core(300);
    source.rate = RATE_IDLE;
    wait_core(1);
    source.rate = RATE_FULL;
    mb_finish(data);

    // bursts of random length
    for (int i = 0; i < 60; i++) begin
      source.rate = RATE_FULL;
      wait_core($urandom_range(1, 60));
      source.rate = RATE_IDLE;
      wait_core($urandom_range(1, 4));
      if (i % 10 == 5) mb_write(table_addr(3, scoreboard.models[0].pipe_index[0][3]), 16'($urandom));
    end
  endtask

  task automatic test_repeat();
    int table_lag, weight_lag;
    bringup();
    configure(16'h0014, 4'hf, 4'h0, 0);

    // Table lag. Level +1 on every symbol keeps each weight step at zero.
    mb_write(ADDR_ADAPT_EN, 16'h000f);
    measure_lag(16'h8888, {4{16'sd1000}}, table_lag);
    $display("FIGURE table_lag_symbols %0d", table_lag);

    // Weight lag. A table step of one entry LSB stays below the rounding for eight updates.
    mb_write(ADDR_ADAPT_EN, 16'h0000);
    mb_write(ADDR_STEP, 16'h0000);
    mb_write(ADDR_ADAPT_EN, 16'h000f);
    measure_lag(16'hffff, {4{16'sd20000}}, weight_lag);
    $display("FIGURE weight_lag_symbols %0d", weight_lag);

    // repeated pattern at four valids in five
    for (int p = 0; p < NUM_LANES; p++) mb_write(sel_addr(p, 0), random_sel());
    mb_write(ADDR_STEP, 16'h0023);
    source.symbols = SYMBOLS_REPEAT;
    source.repeat_sym = 16'h3c96;
    source.samples = SAMPLES_ECHO;
    source.rate = RATE_FOUR_IN_FIVE;
    wait_core(600);
    for (int p = 0; p < NUM_LANES; p++) mb_check(table_addr(p, scoreboard.models[0].pipe_index[0][p]));
    source.rate = RATE_FULL;
    wait_core(400);
    source.rate = RATE_IDLE;
  endtask

  task automatic test_saturate();
    int entries[3][4] = '{'{8, -8, -9, 7}, '{-32768, 32767, 24, -24}, '{-7, 23, -25, 0}};
    int weights[3][4] = '{'{512, -512, -513, 511}, '{-8192, 8191, -1536, 1536}, '{-511, 513, 0, -1}};
    bit [15:0] sym;
    bringup();
    configure(16'h0007, 4'hf, 4'h0, 1);

    // extreme samples and weights
    for (int p = 0; p < NUM_LANES; p++)
      for (int k = 0; k < products(); k++)
        mb_write(weight_addr(p, k), p == 0 ? 16'h1fff : p == 1 ? 16'h2000 : $urandom_range(1) ? 16'h1fff : 16'h2000);
    source.symbols = SYMBOLS_EXTREME;
    source.samples = SAMPLES_EXTREME;
    source.rate = RATE_FOUR_IN_FIVE;
    wait_core(400);
    mb_write(ADDR_ADAPT_EN, 16'h000f);
    wait_core(600);

    // Entries and weights past both ends. Each lane is driven to one end and then
    // to the other, since every lane has its own clamp.
    for (int flip = 0; flip < 2; flip++) begin
      source.rate = RATE_IDLE;
      wait_core(8);
      mb_write(ADDR_ADAPT_EN, 16'h0000);
      source.symbols = SYMBOLS_REPEAT;
      source.repeat_sym = 16'h00ff;
      source.samples = SAMPLES_CONSTANT;
      for (int p = 0; p < NUM_LANES; p++)
        source.constant[16 * p +: 16] = p % 2 == flip ? 16'h7fff : 16'h8000;
      for (int i = 0; i < 30; i++) source.push(1, source.repeat_sym, 0, 64'h0);
      wait_script_done();
      wait_core(8);
      for (int p = 0; p < NUM_LANES; p++)
        mb_write(table_addr(p, table_index(p < 2 ? 15 : 0, p < 2 ? 15 : 0, p < 2 ? 15 : 0)),
                 source.constant[16 * p +: 16]);
      mb_write(ADDR_ADAPT_EN, 16'h000f);
      source.rate = RATE_FULL;
      wait_core(300);
      source.rate = RATE_IDLE;
      wait_core(8);
      for (int p = 0; p < NUM_LANES; p++) begin
        mb_check(table_addr(p, table_index(p < 2 ? 15 : 0, p < 2 ? 15 : 0, p < 2 ? 15 : 0)));
        mb_check(weight_addr(p, 0));
      end
    end

    // rounding ties after a reset
    pulse_core_reset(6);
    wait_ready();
    mb_write(ADDR_LANE_EN, 16'h000f);
    sym = 16'h8888;
    for (int i = 0; i < 30; i++) source.push(1, sym, 0, 64'h0);
    wait_script_done();
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < NUM_LANES; p++) begin
        mb_write(table_addr(p, table_index(8, 8, 8)), 16'(entries[round][p]));
        mb_write(weight_addr(p, 0), 16'(weights[round][p]));
      end
      for (int i = 0; i < 4; i++) source.push(1, sym, 1, 64'h0);
      source.push(1, sym, 1, {4{16'h7fff}});
      source.push(1, sym, 1, {4{16'h8000}});
      wait_script_done();
      wait_core(8);
    end

    // full-scale flags
    test_clip_levels();
  endtask

  task automatic test_modes();
    int bad_delays[4] = '{15, DELAY_SYMBOLS - 15, 0, DELAY_SYMBOLS - 1};
    int new_delays[3] = '{DELAY_SYMBOLS - 16, 16, 97};
    bit [15:0] data;
    bringup();
    configure(16'h0032, 4'hf, 4'hf, 1);
    source.samples = SAMPLES_ECHO;
    source.rate = RATE_FOUR_IN_FIVE;
    wait_core(300);

    // enables, steps and selections under traffic
    for (int i = 0; i < 16; i++) begin
      case (i % 4)
        0: mb_write(ADDR_LANE_EN, 16'($urandom_range(15)) | 16'hfff0);
        1: mb_write(ADDR_ADAPT_EN, 16'($urandom_range(15)));
        2: begin
          // The edge a step lands on shows only in small weight differences that
          // rounding can hide, so weights are read back to settle it.
          mb_write(ADDR_STEP, 16'($urandom));
          for (int p = 0; p < NUM_LANES; p++) mb_check(weight_addr(p, $urandom_range(products() - 1)));
        end
        default: mb_write(sel_addr($urandom_range(3), $urandom_range(products() - 1)), random_sel());
      endcase
      wait_core($urandom_range(20, 120));
      if (i % 5 == 2)
        for (int j = 0; j < 6; j++) source.push(j % 2, 16'($urandom), j % 3 != 0, source.echo_sample());
    end
    mb_write(ADDR_LANE_EN, 16'h000f);
    mb_write(ADDR_ADAPT_EN, 16'h000f);
    for (int i = 0; i < 8; i++) begin
      mb_write(ADDR_ADAPT_EN, 16'($urandom_range(15)));
      wait_core($urandom_range(5, 40));
    end
    mb_check(ADDR_LANE_EN);
    mb_check(ADDR_ADAPT_EN);
    mb_check(ADDR_STEP);

    // Selection sweep. Every product of every lane picks each window position once
    // as a and once as b, with adapted weights, so a wrong position shows in the residuals.
    mb_write(ADDR_ADAPT_EN, 16'h000f);
    mb_write(ADDR_STEP, 16'h0032);
    for (int position = 0; position < 6; position++)
      for (int k = 0; k < products(); k++)
        for (int p = 0; p < NUM_LANES; p++)
          mb_write(sel_addr(p, k), 16'(((5 - position) << 3) | position));

    // refused delays
    mb_write(ADDR_BULK_DELAY, 16'd40);
    mb_check(ADDR_BULK_DELAY);
    mb_write(ADDR_LANE_EN, 16'h0000);
    foreach (bad_delays[i]) mb_write(ADDR_BULK_DELAY, 16'(bad_delays[i]));
    mb_check(ADDR_BULK_DELAY);

    // new delay, then a sample with no symbol
    foreach (new_delays[i]) begin
      int delay = new_delays[i];
      source.rate = RATE_IDLE;
      wait_core(10);
      mb_write(ADDR_LANE_EN, 16'h0000);
      mb_write(ADDR_BULK_DELAY, (16'hc300 & ~16'(DELAY_SYMBOLS - 1)) | 16'(delay));
      source.echo_delay = delay;
      mb_write(ADDR_LANE_EN, 16'h000f);
      source.push(0, 16'h0, 1, source.echo_sample());
      wait_script_done();
      wait_core(3);
      source.push(0, 16'h0, 1, source.echo_sample());
      source.rate = RATE_FOUR_IN_FIVE;
      wait_core(delay + 200);
    end

    // A few symbols arrive at a spread of points while the window reloads, and the
    // next sample follows with no symbol in between.
    source.rate = RATE_IDLE;
    mb_write(ADDR_LANE_EN, 16'h0000);
    for (int i = 0; i < 26; i++) begin
      longint issued = mb_issue;
      int delay = 16 + 9 * i;
      fork
        mb_write(ADDR_BULK_DELAY, 16'(delay));
        begin
          wait (mb_issue != issued);
          wait_core(20 + 3 * i);
          for (int j = 0; j <= i % 2; j++) source.push(1, 16'($urandom), 0, 64'h0);
        end
      join
      source.echo_delay = delay;
      mb_write(ADDR_LANE_EN, 16'h000f);
      source.push(0, 16'h0, 1, source.echo_sample());
      wait_core(8);
      mb_write(ADDR_LANE_EN, 16'h0000);
    end
    source.rate = RATE_FOUR_IN_FIVE;

    // new delay while symbols keep coming
    mb_write(ADDR_LANE_EN, 16'h0000);
    mb_write(ADDR_BULK_DELAY, 16'd33);
    source.echo_delay = 33;
    wait_core(20);
    mb_write(ADDR_LANE_EN, 16'h000f);
    wait_core(200);
    mb_check(ADDR_BULK_DELAY);
    mb_read(ADDR_STEP, data);

    // The two seeds share the tests of the longer buffer, to keep the runs short.
    if (DELAY_SYMBOLS == 512 && seed % 2 == 1) begin
      test_long_delays();
      test_reload_time();
    end
    if (DELAY_SYMBOLS == 512 && seed % 2 == 0) test_long_reloads();
  endtask

  // Core reset in mid-traffic, with traffic and a command offered from the first cycle after it.
  task automatic test_core_reset();
    bit [15:0] data;
    byte unsigned status, value, code;
    bringup();
    configure(16'h0033, 4'hf, 4'hf, 1);
    source.samples = SAMPLES_ECHO;
    source.rate = RATE_FOUR_IN_FIVE;
    wait_core(400);

    // The ring keeps working while the core is in reset. A table write offered from the
    // first cycle after it must wait for the sweep rather than be cleared by it.
    set_payload(1, table_addr(1, 'h1f0), 16'h0155);
    fork
      pulse_core_reset(400);
      begin
        wait_core(60);
        do read_status(status); while (status[STATUS_READY]);
        ring_write(MB_WDATA_LO, 8'h66);
        ring_read(MB_WDATA_LO, value);
        ring_register(1, MB_CMD, 8'h01, value, code);
        if (code != CODE_NOT_READY) fail($sformatf("MB_CMD in core reset gave code %h", code));
        ring_write(MB_WDATA_LO, 8'h55);
        check_ring_registers();
      end
    join
    mb_start(1, table_addr(1, 'h1f0), 16'h0155, 1);
    mb_finish(data);
    mb_check(table_addr(1, 'h1f0));

    // writes with adaptation off
    mb_write(ADDR_LANE_EN, 16'h000f);
    for (int p = 0; p < NUM_LANES; p++) begin
      mb_write(weight_addr(p, p), 16'($urandom));
      mb_write(table_addr(p, scoreboard.models[0].pipe_index[0][p]), 16'($urandom));
      mb_check(weight_addr(p, p));
    end
    wait_core(200);

    // repeated pattern right after reset
    pulse_core_reset(5);
    mb_start(1, ADDR_LANE_EN, 16'h000f, 1);
    mb_finish(data);
    mb_write(ADDR_ADAPT_EN, 16'h000f);
    mb_write(ADDR_STEP, 16'h0021);
    source.symbols = SYMBOLS_REPEAT;
    source.repeat_sym = 16'h5a5a;
    wait_core(300);
    source.symbols = SYMBOLS_RANDOM;

    // Reset at a spread of points in an access. Nothing may be replayed after it, and a
    // read reported done must carry the value from before the reset.
    for (int i = 0; i < 12; i++) begin
      bit [15:0] target = weight_addr(i % 4, 2);
      longint issued = mb_issue;
      if (i % 2) mb_write(target, 16'h0300 + 16'(i));
      fork
        mb_start(i % 2 == 0, target, 16'h0100 + 16'(i), 1);
        begin
          wait (mb_issue != issued);
          wait_core(20 + 5 * i);
          pulse_core_reset(3 + i);
        end
      join
      mb_abandon();
      wait_ready();
      mb_check(target);
      mb_write(ADDR_LANE_EN, 16'h000f);
      mb_write(ADDR_ADAPT_EN, 16'h000f);
    end

    // Symbols before number 0 read as code 0, whatever the buffer held before the reset.
    source.rate = RATE_IDLE;
    pulse_core_reset(4);
    wait_ready();
    mb_write(ADDR_LANE_EN, 16'h000f);
    for (int p = 0; p < NUM_LANES; p++) begin
      mb_write(weight_addr(p, 0), 16'h0123 + 16'(p));
      mb_write(table_addr(p, 0), 16'h0456 + 16'(p));
    end
    for (int i = 0; i < 3; i++) source.push(0, 16'h0, 1, source.echo_sample());
    for (int i = 0; i < 30; i++) source.push(i % 3 != 0, 16'($urandom), 1, source.echo_sample());
    wait_script_done();
    source.rate = RATE_FOUR_IN_FIVE;
    wait_core(100);
    mb_write(ADDR_ADAPT_EN, 16'h000f);

    // reset while a table write waits
    mb_write(ADDR_STEP, 16'h0011);
    source.rate = RATE_FULL;
    wait_core(20);
    mb_start(1, table_addr(1, 5), 16'h4321);
    wait_core(40);
    pulse_core_reset(4);
    wait_core(10);
    mb_abandon(1);
    source.rate = RATE_FOUR_IN_FIVE;
    wait_ready();
    mb_check(table_addr(1, 5));

    // full-scale flags
    test_clip_core_reset();

    // The two seeds share the sweep tests, as in test_modes.
    if (DELAY_SYMBOLS == 512 && seed % 2 == 1) test_sweep_start();
    if (DELAY_SYMBOLS == 512 && seed % 2 == 0) test_sweep_clears();
  endtask

  // Settles an access cut by a reset: it may have landed before the reset or never.
  task automatic mb_abandon_body(bit expect_aborted = 0);
    byte unsigned status, low, high;
    bit [15:0] rdata;
    bit after_reset = mb_issue > last_core_reset;
    wait_not_busy();
    read_status(status);
    if (status[STATUS_DONE] == status[STATUS_ABORTED])
      fail($sformatf("MB_STATUS %h after a core reset in an access", status));
    if (expect_aborted && !status[STATUS_ABORTED])
      fail($sformatf("MB_STATUS %h: the waiting access was not withdrawn", status));
    if (after_reset && !status[STATUS_DONE])
      fail($sformatf("MB_STATUS %h: an access sent after the reset was withdrawn", status));

    rdata = '0;
    if (status[STATUS_DONE] && !mb_current.write) begin
      ring_read(MB_RDATA_LO, low);
      ring_read(MB_RDATA_HI, high);
      rdata = {high, low};
    end

    // A command refused until the core was ready again went in after the reset.
    if (after_reset)
      scoreboard.resolve(mb_current, mb_issue + 1, core_cycle, 0, !mb_current.write, rdata);
    else if (status[STATUS_DONE])
      scoreboard.resolve(mb_current, mb_issue + 1, last_core_reset, 0, !mb_current.write, rdata);
    else scoreboard.resolve(mb_current, mb_issue + 1, last_core_reset, 1, 0, 16'h0);
  endtask

  task automatic test_ring_reset();
    byte unsigned hops[4] = '{8'd1, 8'd2, 8'd255, 8'd128};
    byte unsigned bytes[$];
    byte unsigned reply[$];
    byte unsigned value;
    bit [15:0] data;
    bringup();
    configure(16'h0033, 4'hf, 4'hf, 0);
    source.samples = SAMPLES_ECHO;
    source.rate = RATE_FOUR_IN_FIVE;

    // Reset in a long frame whose later bytes look like a write addressed here.
    bytes = '{8'h03, 8'h00, 8'h11, 8'h22};
    for (int i = 0; i < 6; i++) begin
      bytes.push_back(8'h00);
      bytes.push_back(i < 5 ? 8'h80 : 8'h81);
      bytes.push_back(8'h5a);
      bytes.push_back(8'h00);
    end
    fork
      ring_send(bytes, reply);
      begin
        repeat (3) @(negedge clk_ring);
        pulse_ring_reset(3);
      end
    join
    check_ring_registers();

    // frame in the first cycle after reset
    ring_send_after_reset('{8'h00, 8'h80, 8'h33, 8'h00}, reply);
    if (reply.size() != 4 || reply[3] != CODE_DONE)
      fail("frame in the first cycle after ring reset was not taken");
    shadow[MB_ADDR_LO] = 8'h33;
    check_ring_registers();

    // Reset at a spread of points in an access. One the core has captured completes unreported.
    for (int i = 0; i < 8; i++) begin
      bit [15:0] target = weight_addr(i % 4, 3);
      mb_start(1, target, 16'h0200 + 16'(i * 37));
      repeat (i) @(negedge clk_ring);
      pulse_ring_reset(2);
      wait_core(300);
      scoreboard.resolve(mb_current, mb_issue + 1, core_cycle, 1, 0, 16'h0);
      check_ring_registers();
      mb_retry_busy(target);
    end

    // A table write the core has captured completes after a ring reset, unreported.
    source.rate = RATE_FULL;
    wait_core(20);
    mb_start(1, table_addr(2, 9), 16'h5aa5);
    wait_core(80);
    pulse_ring_reset(2);
    wait_core(40);
    source.rate = RATE_FOUR_IN_FIVE;
    wait_core(100);
    scoreboard.resolve(mb_current, mb_issue + 1, core_cycle, 0, 0, 16'h0);
    check_ring_registers();
    read_status(value);
    if (value[STATUS_DONE] || value[STATUS_ERROR] || value[STATUS_ABORTED])
      fail($sformatf("MB_STATUS %h reports an access from before the ring reset", value));
    mb_retry_busy(table_addr(2, 9));

    // frames for other nodes
    foreach (hops[i]) begin
      ring_send('{hops[i], 8'h80, 8'h77, 8'h99, 8'h12}, reply);
      if (reply.size() != 5) fail("frame for another node lost bytes");
    end
    check_ring_registers();
    mb_read(ADDR_STEP, data);

    // full-scale flags
    test_clip_ring_reset();
  endtask

  // Sends a frame whose first byte is taken at the first edge after a ring reset.
  task automatic ring_send_after_reset(input byte unsigned bytes[$], output byte unsigned reply[$]);
    int replies_seen;
    @(negedge clk_ring);
    rst_ring_n <= 1'b0;
    repeat (4) @(negedge clk_ring);
    replies_seen = replies;
    rst_ring_n <= 1'b1;
    shadow = '{default: 8'h00};
    foreach (bytes[i]) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= bytes[i];
      @(negedge clk_ring);
    end
    ring_in_frame <= 1'b0;
    repeat (3) @(negedge clk_ring);
    reply = {};
    if (replies != replies_seen) reply = last_reply;
  endtask

  // Reads back an object after a ring reset, while the core may still hold its acknowledge.
  task automatic mb_retry_busy(bit [15:0] addr);
    bit [15:0] data;
    mb_retry_busy_read(addr, data);
  endtask

  task automatic mb_retry_busy_read(input bit [15:0] addr, output bit [15:0] data);
    byte unsigned reply, code;
    int tries = 0;
    forever begin
      ring_register(1, MB_ADDR_LO, addr[7:0], reply, code);
      if (code == CODE_DONE) break;
      tries++;
      if (code != CODE_BUSY || tries > POLL_LIMIT)
        fail($sformatf("MB_ADDR_LO after ring reset gave code %h", code));
    end
    shadow[MB_ADDR_LO] = addr[7:0];
    mb_read(addr, data);
  endtask

  task automatic test_mailbox();
    byte unsigned reply[$];
    byte unsigned value, code, status;
    bit [15:0] data;
    bit [15:0] refused[$] = '{16'h0006, 16'h00ff, 16'h0800, 16'h1040, 16'h100f, 16'h2040,
                              16'h20ff, 16'h3800, 16'h4000, 16'hffff};
    bringup();

    // refused accesses
    mb_write(ADDR_INFO, 16'h0003);
    mb_check(ADDR_INFO);
    refused.push_back(sel_addr(0, products()));
    refused.push_back(weight_addr(3, products()));
    foreach (refused[i]) begin
      mb_write(refused[i], 16'h1234);
      mb_start(0, refused[i], 16'h0);
      mb_finish(data);
    end
    mb_write(sel_addr(1, 0), 16'h0006);
    mb_write(sel_addr(1, 0), 16'h0030);
    mb_check(sel_addr(1, 0));

    // unused bits
    mb_write(ADDR_LANE_EN, 16'hfff5);
    mb_write(ADDR_ADAPT_EN, 16'h0ffa);
    mb_write(ADDR_STEP, 16'hff8f);
    mb_write(sel_addr(2, 1), 16'hffe5);
    mb_write(weight_addr(2, 1), 16'h6001);
    mb_write(weight_addr(2, 2), 16'h9fff);
    for (int a = 0; a <= 4; a++) mb_check(16'(a));
    mb_check(sel_addr(2, 1));
    mb_check(weight_addr(2, 1));
    mb_check(weight_addr(2, 2));
    for (int i = 0; i < 6; i++) begin
      bit [15:0] addr = table_addr($urandom_range(3), $urandom_range(511));
      mb_write(addr, 16'($urandom));
      mb_check(addr);
    end

    // ring-side register protection
    ring_register(1, MB_STATUS, 8'hff, value, code);
    if (code != CODE_BAD_REGISTER) fail($sformatf("write of MB_STATUS gave code %h", code));
    ring_register(1, MB_RDATA_LO, 8'hff, value, code);
    if (code != CODE_BAD_REGISTER) fail($sformatf("write of MB_RDATA_LO gave code %h", code));
    ring_register(1, MB_RDATA_HI, 8'hff, value, code);
    if (code != CODE_BAD_REGISTER) fail($sformatf("write of MB_RDATA_HI gave code %h", code));
    ring_register(1, MB_ADDR_LO, 8'hc3, value, code, 0, 4'h2);
    if (code != CODE_BAD_REGISTER) fail($sformatf("write with op bits 6:3 set gave code %h", code));
    ring_register(0, MB_ADDR_LO, 8'h00, value, code, 0, 4'h8);
    if (code != CODE_BAD_REGISTER) fail($sformatf("read with op bits 6:3 set gave code %h", code));
    ring_register(1, MB_ADDR_HI, 8'hc3, value, code, 7);
    if (code != 8'hee) fail("a frame for another node had its status replaced");
    ring_send('{8'h00, 8'h80, 8'h3c}, reply);
    if (reply.size() != 3) fail("a frame cut short came back changed in length");
    ring_send('{8'h00, 8'h82, 8'h3c, 8'hee, 8'h81, 8'h00, 8'h7e}, reply);
    if (reply.size() != 7 || reply[3] != CODE_DONE) fail("a long frame addressed here was not taken");
    shadow[MB_WDATA_LO] = 8'h3c;
    ring_send_back_to_back('{8'h00, 8'h80, 8'ha7, 8'hee}, '{8'h00, 8'h81, 8'h4b, 8'hee});
    shadow[MB_ADDR_LO] = 8'ha7;
    shadow[MB_ADDR_HI] = 8'h4b;
    check_ring_registers();

    // updates meeting ring accesses
    configure(16'h0033, 4'hf, 4'hf, 1);
    source.symbols = SYMBOLS_REPEAT;
    source.repeat_sym = 16'h9e71;
    source.samples = SAMPLES_ECHO;
    source.rate = RATE_FOUR_IN_FIVE;
    wait_core(100);
    for (int i = 0; i < 12; i++) begin
      int lane = i % 4;
      bit [15:0] entry = table_addr(lane, scoreboard.models[0].pipe_index[0][lane]);
      bit [15:0] weight = weight_addr(lane, $urandom_range(products() - 1));
      case (i % 3)
        0: begin
          mb_write(entry, 16'($urandom));
          mb_check(entry);
        end
        1: begin
          mb_write(weight, 16'($urandom));
          mb_check(weight);
        end
        default: begin
          mb_check(entry);
          mb_write(entry, 16'($urandom_range(65535)));
          mb_write(weight, 16'h1000);
        end
      endcase
    end

    // second command while busy
    source.symbols = SYMBOLS_RANDOM;
    source.rate = RATE_FULL;
    wait_core(20);
    mb_start(1, table_addr(0, 17), 16'h2468);
    ring_register(1, MB_CMD, 8'h00, value, code);
    if (code != CODE_BUSY) fail($sformatf("MB_CMD while busy gave code %h", code));
    ring_register(1, MB_ADDR_LO, 8'h99, value, code);
    if (code != CODE_BUSY) fail($sformatf("MB_ADDR_LO while busy gave code %h", code));
    ring_register(1, MB_WDATA_HI, 8'h99, value, code);
    if (code != CODE_BUSY) fail($sformatf("MB_WDATA_HI while busy gave code %h", code));
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE]) fail($sformatf("MB_STATUS %h while waiting", status));
    check_ring_registers();
    source.rate = RATE_FOUR_IN_FIVE;
    mb_finish(data);
    mb_check(table_addr(0, 17));

    // same-word read and write
    test_same_word();

    // SEL writes against the acknowledge
    test_select_landing();

    // full-scale flags
    test_clip_flags();
    test_clip_landing();
  endtask

  // A SEL write lands before the core raises the acknowledge. The ring clock runs at
  // 6.99 ns here because at 8 ns the ring edge that first samples the acknowledge
  // comes one to two core cycles after it, which leaves the landing edge free by one.
  // A large weight on product 0 shows the selection in every residual of the burst.
  task automatic test_select_landing();
    bit [15:0] selections[2] = '{16'h0000, 16'h0011};
    source.rate = RATE_IDLE;
    wait_core(10);
    mb_write(ADDR_ADAPT_EN, 16'h0000);
    for (int p = 0; p < NUM_LANES; p++) mb_write(weight_addr(p, 0), 16'h1fff);
    mb_write(ADDR_LANE_EN, 16'h000f);
    ring_high_ns = RING_FAST_NS;
    ring_low_ns = RING_FAST_NS;
    source.symbols = SYMBOLS_RANDOM;
    source.samples = SAMPLES_ECHO;
    source.rate = RATE_FULL;
    acknowledge_bounds = 0;
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < NUM_LANES; p++) mb_watched_write(sel_addr(p, 0), selections[round % 2]);
    source.rate = RATE_IDLE;
    ring_high_ns = RING_HIGH_NS;
    ring_low_ns = RING_LOW_NS;
    $display("%0d of 12 SEL writes bounded by their acknowledge", acknowledge_bounds);
    if (acknowledge_bounds < 6) fail("too few SEL writes were bounded by their acknowledge");
  endtask

  // Two frames with a single idle cycle between them
  task automatic ring_send_back_to_back(input byte unsigned first[$], input byte unsigned second[$]);
    int replies_seen;
    wait (!master_busy);
    @(negedge clk_ring);
    replies_seen = replies;
    foreach (first[i]) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= first[i];
      @(negedge clk_ring);
    end
    ring_in_frame <= 1'b0;
    @(negedge clk_ring);
    foreach (second[i]) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= second[i];
      @(negedge clk_ring);
    end
    ring_in_frame <= 1'b0;
    repeat (3) @(negedge clk_ring);
    if (replies != replies_seen + 2 || last_reply[3] != CODE_DONE)
      fail("frames one idle cycle apart were not both taken");
  endtask

  // Sample n updates entry {A, B, C1} and sample n+5 reads {A, B', C2} of the same word.
  task automatic test_same_word();
    source.rate = RATE_IDLE;
    wait_core(10);
    mb_write(ADDR_LANE_EN, 16'h000f);
    mb_write(ADDR_ADAPT_EN, 16'h000f);
    mb_write(ADDR_STEP, 16'h0074);
    for (int round = 0; round < 24; round++) begin
      bit [15:0] block[8];
      for (int p = 0; p < NUM_LANES; p++) begin
        bit [3:0] a = 4'($urandom);
        bit [3:0] b = 4'($urandom);
        bit [1:0] group = 2'($urandom);
        bit [1:0] other = group + 2'(1 + (round % 3));
        block[0][4 * p +: 4] = {group, 2'($urandom)};
        block[1][4 * p +: 4] = b;
        block[2][4 * p +: 4] = a;
        block[3][4 * p +: 4] = 4'($urandom);
        block[4][4 * p +: 4] = 4'($urandom);
        block[5][4 * p +: 4] = {other, 2'($urandom)};
        block[6][4 * p +: 4] = {b[3:1], 1'($urandom)};
        block[7][4 * p +: 4] = a;
      end
      foreach (block[i]) source.push(1, block[i], 1, source.echo_sample());
    end
    for (int i = 0; i < 24; i++) source.push(1, 16'($urandom), 1, source.echo_sample());
    wait_script_done();
    wait_core(10);
  endtask

  // ------------------------------------------------------------------
  // Full-scale flags (CLIP)
  // ------------------------------------------------------------------

  // A disabled lane forwards its sample as its residual. So does an enabled lane with
  // adaptation off whose table entries and weights are all zero, because both roundings
  // then give an estimate of 0. Either way a sample sets the exact residual.
  localparam bit [15:0] PLUS_FULL = 16'h7fff;
  localparam bit [15:0] MINUS_FULL = 16'h8000;
  localparam bit [15:0] PLUS_NEAR = 16'h7ffe;
  localparam bit [15:0] MINUS_NEAR = 16'h8001;

  // The model checks the read, and the value is also compared with one that the
  // test knows on its own.
  task automatic clip_expect(bit [3:0] flags, string when);
    bit [15:0] data;
    mb_read(ADDR_CLIP, data);
    if (data !== {12'h0, flags})
      fail($sformatf("CLIP reads %h %s, expected %h", data, when, flags));
  endtask

  function automatic bit [63:0] lanes(bit [15:0] lane0, bit [15:0] lane1, bit [15:0] lane2,
                                       bit [15:0] lane3);
    return {lane3, lane2, lane1, lane0};
  endfunction

  function automatic bit [63:0] lane_sample(bit [3:0] flags, bit [15:0] value, bit [15:0] other);
    bit [63:0] sample;
    for (int p = 0; p < NUM_LANES; p++) sample[16 * p +: 16] = flags[p] ? value : other;
    return sample;
  endfunction

  // one sample with no symbol, then time for its residual to leave
  task automatic send_sample(bit [63:0] sample);
    source.push(0, 16'h0, 1, sample);
    wait_script_done();
    wait_core(8);
  endtask

  task automatic set_flags(bit [3:0] flags);
    send_sample(lane_sample(flags, MINUS_FULL, 16'h0000));
  endtask

  // Each lane's flag at both full-scale values and at neither value next to them. In
  // the four rounds every lane takes +32767, -32768, +32766 and -32767 once, and no
  // two lanes reach full scale in the same two rounds, so a flag that followed another
  // lane's residual would show. The lanes are disabled for the four rounds and enabled,
  // with every weight and entry zero, for rounds 0 and 3 again, and last the clamp of
  // an enabled lane gives full scale.
  task automatic test_clip_levels();
    bit [63:0] rounds[4];
    bit [3:0] flags[4] = '{4'h5, 4'h9, 4'h6, 4'ha};
    rounds[0] = lanes(PLUS_FULL, MINUS_NEAR, MINUS_FULL, PLUS_NEAR);
    rounds[1] = lanes(MINUS_FULL, PLUS_NEAR, PLUS_NEAR, PLUS_FULL);
    rounds[2] = lanes(PLUS_NEAR, PLUS_FULL, PLUS_FULL, MINUS_NEAR);
    rounds[3] = lanes(MINUS_NEAR, MINUS_FULL, MINUS_NEAR, MINUS_FULL);

    // flags from the extreme samples above, then a core reset
    source.rate = RATE_IDLE;
    wait_core(10);
    mb_check(ADDR_CLIP);
    pulse_core_reset(5);
    wait_ready();
    clip_expect(4'h0, "after a core reset");
    foreach (rounds[r]) begin
      send_sample(rounds[r]);
      clip_expect(flags[r], $sformatf("after round %0d with the lanes disabled", r));
      mb_bounded_write(ADDR_CLIP, 16'hffff);
    end
    mb_bounded_write(ADDR_LANE_EN, 16'h000f);
    for (int r = 0; r < 4; r += 3) begin
      send_sample(rounds[r]);
      clip_expect(flags[r], $sformatf("after round %0d with the lanes enabled", r));
      mb_bounded_write(ADDR_CLIP, 16'h000f);
    end

    // Weight 0 at +8191 (lanes 0 and 2) and -8192 (lanes 1 and 3) times the square of
    // level -15 gives estimates of +1800 and -1800. A full-scale sample then leaves a
    // residual short of full scale, and a sample 1800 inside it reaches full scale
    // exactly or through the clamp.
    for (int p = 0; p < NUM_LANES; p++) mb_bounded_write(weight_addr(p, 0), p % 2 ? 16'h2000 : 16'h1fff);
    send_sample(lanes(PLUS_FULL, MINUS_FULL, PLUS_FULL, MINUS_FULL));
    send_sample(lanes(-16'sd30967, 16'sd30966, -16'sd30967, 16'sd30966));
    clip_expect(4'h0, "after residuals short of full scale");
    send_sample(lanes(-16'sd30968, 16'sd30967, 16'sd0, 16'sd0));
    clip_expect(4'h3, "after residuals at full scale without the clamp");
    send_sample(lanes(-16'sd31000, 16'sd31000, -16'sd31000, 16'sd31000));
    clip_expect(4'hf, "after clamped residuals");
  endtask

  // Sticky over traffic and reads, cleared bit by bit, and the addresses next to INFO
  // and CLIP.
  task automatic test_clip_flags();
    int neighbour_bits[2] = '{1, 3};
    source.rate = RATE_IDLE;
    wait_core(10);
    mb_bounded_write(ADDR_LANE_EN, 16'h0000);
    set_flags(4'hf);
    source.samples = SAMPLES_ECHO;
    source.rate = RATE_FOUR_IN_FIVE;
    wait_core(200);
    source.rate = RATE_IDLE;
    wait_core(10);
    clip_expect(4'hf, "after traffic");

    // One bit at a time, so that a clear taken from another bit of the data would show
    mb_bounded_write(ADDR_CLIP, 16'hfff0);
    clip_expect(4'hf, "after a write of fff0");
    mb_bounded_write(ADDR_CLIP, 16'h0001);
    clip_expect(4'he, "after a write of 0001");
    mb_bounded_write(ADDR_CLIP, 16'h0004);
    clip_expect(4'ha, "after a write of 0004");
    mb_bounded_write(ADDR_CLIP, 16'h0008);
    clip_expect(4'h2, "after a write of 0008");
    mb_bounded_write(ADDR_CLIP, 16'h0002);
    clip_expect(4'h0, "after a write of 0002");

    // Unmapped addresses one bit away from INFO and CLIP are refused, and a write
    // there leaves the flags.
    set_flags(4'hf);
    foreach (neighbour_bits[i]) begin
      mb_check(ADDR_INFO ^ (16'h1 << neighbour_bits[i]));
      mb_bounded_write(ADDR_CLIP ^ (16'h1 << neighbour_bits[i]), 16'hffff);
    end
    clip_expect(4'hf, "after writes next to CLIP");
  endtask

  // A clearing write meets a full-scale residual.
  //
  // Each trial sets all four flags and clears them with one write, while each lane
  // carries one full-scale residual on four consecutive samples, so that the flags are
  // set again at four consecutive edges. The core lands the write at an edge that the
  // ports do not show, but before it raises the acknowledge, and with the ring at
  // 6.99 ns the MB_STATUS read right behind MB_CMD bounds that edge from above (see
  // test_select_landing). A lane whose flag is set at or after the bound must keep it,
  // whatever edge the write took.
  //
  // The read of CLIP after the write shows where it landed. A flag set before the
  // landing edge is cleared and one set at or after it is kept, so a read of e, c or 8
  // puts the landing edge on the edge that set lane 1, 2 or 3, which kept its flag
  // against the clear. The landing edge, counted from the start of the MB_CMD frame,
  // moves little from trial to trial, so each trial aims lane 2 at the one found
  // before. The model follows every landing edge that the bounds allow, and the read
  // keeps the ones that agree with the core.
  //
  // Note that a core in which the clear won would read the same as one that landed an
  // edge later. Only the bound tells the two apart, so the priority is proved only in
  // a trial whose landing edge is the bound itself.
  task automatic test_clip_landing();
    int trials = 6;
    int met = 0;
    int at_bound = 0;
    longint aim = 37;
    source.rate = RATE_IDLE;
    wait_core(10);
    mb_bounded_write(ADDR_LANE_EN, 16'h0000);
    ring_high_ns = RING_FAST_NS;
    ring_low_ns = RING_FAST_NS;
    for (int trial = 0; trial < trials; trial++) begin
      longint start, bound, landing;
      longint set_edge[NUM_LANES];
      bit [3:0] kept;
      bit [15:0] data;
      set_flags(4'hf);
      fork
        begin
          mb_bounded_write(ADDR_CLIP, 16'h000f);
          bound = mb_landing_bound;
        end
        begin
          // A beat pushed a quarter cycle after edge n is taken at edge n+1, and its
          // residual is on ffe_res in cycle n+5, which sets the flag at edge n+6.
          @(command_started);
          @(posedge clk_core);
          #(core_period / 4.0);
          start = core_cycle;
          for (longint i = 0; i < aim - 8; i++) source.push(0, 16'h0, 0, 64'h0);
          for (int p = 0; p < NUM_LANES; p++) begin
            source.push(0, 16'h0, 1, lane_sample(4'(1 << p), p % 2 ? MINUS_FULL : PLUS_FULL, 16'h0));
            set_edge[p] = start + aim - 2 + p;
          end
        end
      join
      wait_script_done();
      wait_core(8);
      mb_read(ADDR_CLIP, data);

      kept = 4'h0;
      for (int p = 0; p < NUM_LANES; p++) kept[p] = set_edge[p] >= bound;
      if ((data[3:0] & kept) != kept)
        fail($sformatf("CLIP reads %h after a clearing write bounded at edge %0d, with flags set at edges %0d to %0d",
                       data, bound, set_edge[0], set_edge[3]));

      landing = -1;
      for (int p = 1; p < NUM_LANES; p++)
        if (data[3:0] == 4'(4'hf << p)) landing = set_edge[p];
      if (landing >= 0) begin
        met++;
        if (landing == bound) at_bound++;
        aim = landing - start;
      end else if (data[3:0] == 4'hf) aim -= 2;
      else if (data[3:0] == 4'h0) aim += 2;
    end
    ring_high_ns = RING_HIGH_NS;
    ring_low_ns = RING_LOW_NS;
    $display("%0d of %0d clearing writes landed at an edge that set a flag, %0d of them at their bound",
             met, trials, at_bound);
    if (met < trials / 2) fail("too few clearing writes landed at an edge that set a flag");
  endtask

  // Ring reset while a CLIP access is in flight. The reset is first sampled the given
  // number of ring edges after the one that takes MB_CMD's last byte. From one edge on,
  // the request has been high for a whole ring cycle, which the two-flop synchronizer
  // cannot miss, so the access was captured and must complete in the core.
  task automatic mb_cut_by_ring_reset(bit write, bit [15:0] data, int delay);
    byte unsigned frame[4];
    real taken_ns;
    longint floor;
    frame = '{8'h00, {write, 4'h0, 3'(MB_CMD)}, {7'h0, write}, 8'hee};
    set_payload(write, ADDR_CLIP, data);
    mb_current = '{write, ADDR_CLIP, data};
    scoreboard.open_access();
    wait (!master_busy);
    @(negedge clk_ring);
    mb_issue = core_cycle;
    foreach (frame[i]) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= frame[i];
      @(posedge clk_ring);
      taken_ns = $realtime;
      @(negedge clk_ring);
    end
    ring_in_frame <= 1'b0;
    ring_in_data <= 8'($urandom);
    floor = longint'($floor(taken_ns / core_period + 0.5 + 1.0e-6)) + 1;
    repeat (delay) @(negedge clk_ring);
    rst_ring_n <= 1'b0;
    repeat (2) @(negedge clk_ring);
    rst_ring_n <= 1'b1;
    shadow = '{default: 8'h00};
    mailbox_accesses++;
    wait_core(60);
    scoreboard.resolve(mb_current, floor, core_cycle, delay == 0, 0, 16'h0);
  endtask

  // A read and a clearing write cut by a ring reset at each delay. A cut at delay 0
  // may come before the ring side takes the command, so its outcome is left to the
  // model and the read that follows.
  task automatic test_clip_ring_reset();
    bit [3:0] set_by[3] = '{4'hf, 4'h6, 4'h9};
    bit [3:0] cleared_by[3] = '{4'h5, 4'hb, 4'h3};
    bit [3:0] flags = 4'h0;
    byte unsigned status;
    bit [15:0] data;
    source.rate = RATE_IDLE;
    wait_core(10);
    mb_bounded_write(ADDR_LANE_EN, 16'h0000);
    mb_bounded_write(ADDR_CLIP, 16'h000f);
    for (int delay = 0; delay < 3; delay++)
      for (int write = 0; write < 2; write++) begin
        if (!write) begin
          set_flags(set_by[delay]);
          flags |= set_by[delay];
        end
        mb_cut_by_ring_reset(write[0], {12'h0, cleared_by[delay]}, delay);
        read_status(status);
        if (status[STATUS_DONE] || status[STATUS_ERROR] || status[STATUS_ABORTED])
          fail($sformatf("MB_STATUS %h reports a CLIP access from before the ring reset", status));
        mb_retry_busy_read(ADDR_CLIP, data);
        if (write) flags &= ~cleared_by[delay];
        if (delay == 0) flags = data[3:0];
        else if (data !== {12'h0, flags})
          fail($sformatf("CLIP reads %h after a ring reset %0d ring cycles into a CLIP %s, expected %h",
                         data, delay, write ? "write" : "read", flags));
      end
  endtask

  // Core reset around the edge at which a full-scale residual sets the flags. The
  // reset is first sampled from one edge before that edge to one after it, and no
  // flag may survive it.
  task automatic test_clip_core_reset();
    source.rate = RATE_IDLE;
    wait_core(10);
    mb_bounded_write(ADDR_LANE_EN, 16'h0000);
    set_flags(4'hf);
    clip_expect(4'hf, "before a core reset");
    for (int shift = -1; shift <= 1; shift++) begin
      @(posedge clk_core);
      #(core_period / 4.0);
      source.push(0, 16'h0, 1, lane_sample(4'hf, shift == 0 ? MINUS_FULL : PLUS_FULL, 16'h0));

      // The flags are set at edge n+6, where n is this cycle. The reset is driven on
      // the falling edge before the edge that first samples it.
      repeat (6 + shift) @(negedge clk_core);
      rst_core_n <= 1'b0;
      repeat (3) @(negedge clk_core);
      rst_core_n <= 1'b1;
      wait_ready();
      clip_expect(4'h0, $sformatf("after a core reset %0d edges from a full-scale residual", shift));
    end
  endtask

  // ------------------------------------------------------------------
  // Delay buffer of 512 symbol times
  // ------------------------------------------------------------------

  task automatic delay_expect(int delay, string when);
    bit [15:0] data;
    mb_read(ADDR_BULK_DELAY, data);
    if (data !== 16'(delay)) fail($sformatf("BULK_DELAY reads %0d %s, expected %0d", data, when, delay));
  endtask

  task automatic set_delay(int delay);
    mb_write(ADDR_LANE_EN, 16'h0000);
    mb_write(ADDR_BULK_DELAY, 16'(delay));
    source.echo_delay = delay;
    mb_write(ADDR_LANE_EN, 16'h000f);
  endtask

  // A refused write must report ERROR and leave D. The sample after them, with
  // no symbol in between, shows that the window was not reloaded either.
  task automatic refuse_delays(int delay, int first, int second);
    int refused[2] = '{first, second};
    byte unsigned status;
    source.rate = RATE_IDLE;
    wait_core(10);
    mb_write(ADDR_LANE_EN, 16'h0000);
    foreach (refused[i]) begin
      mb_write(ADDR_BULK_DELAY, 16'(refused[i]));
      read_status(status);
      if (!status[STATUS_ERROR])
        fail($sformatf("BULK_DELAY write of %h at a delay of %0d reports no error", 16'(refused[i]), delay));
    end
    delay_expect(delay, "after refused writes");
    mb_write(ADDR_LANE_EN, 16'h000f);
    source.push(0, 16'h0, 1, source.echo_sample());
    source.rate = RATE_FOUR_IN_FIVE;
    wait_core(100);
  endtask

  // Delays past the first 256 symbol times, and refused writes at both ends of
  // the range. Traffic has run long enough that the whole buffer holds symbols.
  task automatic test_long_delays();
    int long_delays[4] = '{241, 256, 257, DELAY_SYMBOLS - 16};
    source.samples = SAMPLES_ECHO;
    source.symbols = SYMBOLS_RANDOM;
    source.rate = RATE_FOUR_IN_FIVE;
    mb_write(ADDR_ADAPT_EN, 16'h000f);
    foreach (long_delays[i]) begin
      set_delay(long_delays[i]);
      wait_core(200);
    end
    delay_expect(DELAY_SYMBOLS - 16, "under traffic");

    // The second write of each pair also sets bits above [8:0], which the register ignores.
    refuse_delays(DELAY_SYMBOLS - 16, DELAY_SYMBOLS - 15, 16'hfe00 | (DELAY_SYMBOLS - 15));
    set_delay(16);
    refuse_delays(16, 15, 16'h0200 | 15);
  endtask

  // Reloads in both directions while symbols keep coming
  task automatic test_long_reloads();
    int reloads[6] = '{DELAY_SYMBOLS - 16, 16, 255, 257, DELAY_SYMBOLS - 17, 17};
    source.samples = SAMPLES_ECHO;
    source.symbols = SYMBOLS_RANDOM;
    source.rate = RATE_FOUR_IN_FIVE;
    mb_write(ADDR_ADAPT_EN, 16'h000f);
    foreach (reloads[i]) begin
      set_delay(reloads[i]);
      wait_core(100);
    end

    // Symbols come on every cycle from the command on, and the last one falls at
    // a spread of points around the reload. The sample after the next LANE_EN
    // write has no symbol before it, so a window that lost a symbol shows.
    source.rate = RATE_IDLE;
    wait_core(10);
    mb_write(ADDR_LANE_EN, 16'h0000);
    for (int i = 0; i < 10; i++) begin
      longint issued = mb_issue;
      int delay = i % 2 ? 16 + i : DELAY_SYMBOLS - 16 - i;
      fork
        mb_write(ADDR_BULK_DELAY, 16'(delay));
        begin
          wait (mb_issue != issued);
          for (int j = 0; j < 30 + 4 * i; j++) source.push(1, 16'($urandom), j % 2, source.echo_sample());
        end
      join
      wait_script_done();
      source.echo_delay = delay;
      mb_write(ADDR_LANE_EN, 16'h000f);
      source.push(0, 16'h0, 1, source.echo_sample());
      wait_core(8);
      mb_write(ADDR_LANE_EN, 16'h0000);
    end
    source.rate = RATE_FOUR_IN_FIVE;
    mb_write(ADDR_LANE_EN, 16'h000f);
    wait_core(200);
  endtask

  // A reload adds at most 12 cycles to a BULK_DELAY write. For a refused write,
  // which does not reload, bisection finds the stretch from which DONE shows, and
  // every accepted write must show DONE at that stretch plus 12. The ring runs at
  // a period of four core cycles here, because at eight the refused write shows
  // DONE even with the idle cycle shortened. The writes alternate between the
  // ends of the range, idle and at full rate, and a few bubbles before each one
  // move the symbols against the ring, since the length of a reload depends on
  // where the newest symbol stands in its word.
  localparam int RELOAD_CYCLES = 12;

  task automatic timed_delay(int delay, int stretch, output bit done);
    mb_timed_write(ADDR_BULK_DELAY, 16'(delay), stretch, done);
  endtask

  task automatic test_reload_time();
    int early = -1;
    int late = 16;
    int bound;
    bit done;
    source.rate = RATE_IDLE;
    wait_core(10);
    mb_write(ADDR_LANE_EN, 16'h0000);
    ring_high_ns = 2.0 * core_period;
    ring_low_ns = 2.0 * core_period;

    // refused write
    timed_delay(15, early, done);
    if (done) fail("DONE of a refused BULK_DELAY write shows with a shortened idle cycle, too early to time");
    timed_delay(15, late, done);
    if (!done) fail($sformatf("no DONE of a refused BULK_DELAY write at a stretch of %0d cycles", late));
    while (late - early > 1) begin
      int middle = (early + late) / 2;
      timed_delay(15, middle, done);
      if (done) late = middle;
      else early = middle;
    end
    bound = late + RELOAD_CYCLES;

    // accepted writes
    for (int trial = 0; trial < 12; trial++) begin
      int delay = trial % 2 ? 16 : DELAY_SYMBOLS - 16;
      source.rate = RATE_IDLE;
      wait_core(1 + trial % 3);
      if (trial >= 4) source.rate = RATE_FULL;
      timed_delay(delay, bound, done);
      if (!done)
        fail($sformatf("a reload to %0d %s takes over %0d cycles: no DONE at a stretch of %0d, and a refused write shows it from %0d",
                       delay, trial >= 4 ? "at full rate" : "idle", RELOAD_CYCLES, bound, late));
    end

    // the length of one reload at full rate, for the log
    early = late - 1;
    while (bound - early > 1) begin
      int middle = (early + bound) / 2;
      timed_delay(DELAY_SYMBOLS - 16, middle, done);
      if (done) bound = middle;
      else early = middle;
    end
    $display("a reload to %0d at full rate adds %0d cycles to a BULK_DELAY write", DELAY_SYMBOLS - 16,
             bound - late);
    ring_high_ns = RING_HIGH_NS;
    ring_low_ns = RING_LOW_NS;

    // the window after a reload with no symbol behind it
    source.rate = RATE_IDLE;
    wait_core(10);
    mb_write(ADDR_BULK_DELAY, 16'd16);
    source.echo_delay = 16;
    mb_write(ADDR_LANE_EN, 16'h000f);
    source.push(0, 16'h0, 1, source.echo_sample());
    source.rate = RATE_FOUR_IN_FIVE;
    wait_core(100);
  endtask

  // symbols of no code 0 in every position, so that a word that the sweep misses shows
  task automatic fill_buffer();
    source.rate = RATE_IDLE;
    wait_script_done();
    for (int i = 0; i < DELAY_SYMBOLS + 16; i++) source.push(1, 16'($urandom) | 16'h1111, 0, 64'h0);
    wait_script_done();
  endtask

  // Transfers offered on every cycle from edge R: the first taken must be at R+130.
  task automatic test_sweep_start();
    bit [15:0] data;
    source.rate = RATE_IDLE;
    wait_script_done();

    // A pin input changed a quarter cycle after edge n is taken at edge n+1, so
    // beat i below is taken at edge R+i.
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n <= 1'b0;
    repeat (6) @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n <= 1'b1;
    for (int i = 0; i < SWEEP_CYCLES + 10; i++) source.push(1, 16'($urandom), 1, source.echo_sample());
    source.echo_delay = 16;
    source.rate = RATE_FULL;
    mb_start(1, ADDR_LANE_EN, 16'h000f, 1);
    mb_finish(data);
    for (int p = 0; p < NUM_LANES; p++) mb_write(weight_addr(p, 0), 16'h0123 + 16'(p));
    wait_core(100);
  endtask

  // At a delay of 496 the window must read code 0 for every symbol numbered below 0.
  task automatic test_sweep_clears();
    fill_buffer();
    pulse_core_reset(4);
    wait_ready();
    mb_write(ADDR_BULK_DELAY, 16'(DELAY_SYMBOLS - 16));
    mb_write(ADDR_LANE_EN, 16'h000f);
    for (int p = 0; p < NUM_LANES; p++) begin
      mb_write(weight_addr(p, 0), 16'h0123 + 16'(p));
      mb_write(table_addr(p, 0), 16'h0456 + 16'(p));
    end
    source.echo_delay = DELAY_SYMBOLS - 16;
    source.rate = RATE_FULL;
    wait_core(DELAY_SYMBOLS + 20);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "repeat": test_repeat();
      "saturate": test_saturate();
      "modes": test_modes();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "mailbox": test_mailbox();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain
    source.rate = RATE_IDLE;
    wait_script_done();
    wait_core(20);
    if (scoreboard.access_open) fail("bench: an access is still open");
    if (residuals_checked == 0) fail("no residual was checked");
    $display("checked %0d residuals and %0d mailbox accesses in %0d cycles, with up to %0d candidate states and %0d replayed cycles",
             residuals_checked, mailbox_accesses, core_cycle, scoreboard.most_models, scoreboard.replayed);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    real ring_phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    ring_phase = 0.37 + 0.113 * (seed % 7);
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(ring_phase);
        forever begin
          clk_ring = 1'b1;
          #(ring_high_ns);
          clk_ring = 1'b0;
          #(ring_low_ns + ring_stretch_ns);
          ring_stretch_ns = 0.0;
        end
      end
    join_none
    run_test();
  end

endmodule
