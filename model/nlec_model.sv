// Cycle-exact reference model of the Lesath-NLEC core
package nlec_model_pkg;

  localparam int NUM_LANES = 4;
  localparam int MAX_PRODUCTS = 10;
  localparam int TABLE_SIZE = 512;
  localparam int WINDOW = 6;
  localparam int SWEEP_CYCLES = 130;
  localparam int STAGES = 5;
  localparam int REVISION = 1;

  // core address map
  localparam bit [15:0] ADDR_LANE_EN = 16'h0000;
  localparam bit [15:0] ADDR_ADAPT_EN = 16'h0001;
  localparam bit [15:0] ADDR_BULK_DELAY = 16'h0002;
  localparam bit [15:0] ADDR_STEP = 16'h0003;
  localparam bit [15:0] ADDR_INFO = 16'h0004;
  localparam bit [15:0] ADDR_CLIP = 16'h0005;
  localparam bit [15:0] ADDR_SEL = 16'h1000;
  localparam bit [15:0] ADDR_WEIGHT = 16'h2000;
  localparam bit [15:0] ADDR_TABLE = 16'h3000;

  // what the pin registers take at one edge of clk_core
  typedef struct packed {
    bit        rst_n;
    bit        tx_valid;
    bit [15:0] tx_sym;
    bit        rx_valid;
    bit [63:0] rx_sample;
  } fir_beat_t;

  typedef struct packed {
    bit        write;
    bit [15:0] addr;
    bit [15:0] data;
  } mb_access_t;

  typedef enum int {
    OBJ_NONE, OBJ_LANE_EN, OBJ_ADAPT_EN, OBJ_BULK_DELAY, OBJ_STEP, OBJ_INFO, OBJ_CLIP,
    OBJ_SEL, OBJ_WEIGHT, OBJ_TABLE
  } object_e;

  function automatic int level(bit [3:0] code);
    return 2 * int'(code) - 15;
  endfunction

  function automatic int sat16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int sat14(int value);
    if (value > 8191) return 8191;
    if (value < -8192) return -8192;
    return value;
  endfunction

  function automatic bit full_scale(int residual);
    return residual == 32767 || residual == -32768;
  endfunction

  function automatic int table_index(int c0, int c1, int c2);
    return (c0 << 5) | ((c1 >> 1) << 2) | (c2 >> 2);
  endfunction

  // DELAY_SYMBOLS is the depth of the delay buffer, 256 or 512
  class nlec_model #(int DELAY_SYMBOLS = 256);
    localparam bit DEPTH_512 = DELAY_SYMBOLS == 512;
    typedef nlec_model #(DELAY_SYMBOLS) model_t;

    int num_products;

    // reset and clearing sweep
    bit     in_reset;
    longint edges;
    longint ready_edge;

    // configuration
    bit [3:0] lane_en;
    bit [3:0] adapt_en;
    int       delay;
    int       step_table;
    int       step_weight;
    int       sel_a[NUM_LANES][MAX_PRODUCTS];
    int       sel_b[NUM_LANES][MAX_PRODUCTS];

    // adaptive state
    int weight[NUM_LANES][MAX_PRODUCTS];
    int entry[NUM_LANES][TABLE_SIZE];

    // delay buffer
    bit [15:0] symbol_ram[DELAY_SYMBOLS];
    longint    symbol_count;

    // pipeline (stage d holds the sample taken d edges ago)
    bit pipe_valid[STAGES];
    int pipe_x[STAGES][NUM_LANES];
    bit pipe_lane[STAGES][NUM_LANES];
    bit pipe_adapt[STAGES][NUM_LANES];
    int pipe_index[STAGES][NUM_LANES];
    int pipe_product[STAGES][NUM_LANES][MAX_PRODUCTS];
    int pipe_table[STAGES][NUM_LANES];
    int pipe_res[STAGES][NUM_LANES];

    // ffe_ output register
    bit out_valid;
    int out_res[NUM_LANES];

    // full-scale flags
    bit [3:0] clip;

    function new(int products = 0);
      num_products = products;
      clear();
      in_reset = 1;
      edges = 0;
      ready_edge = 0;
    endfunction

    function void clear();
      lane_en = '0;
      adapt_en = '0;
      delay = 16;
      step_table = 0;
      step_weight = 0;
      foreach (sel_a[p, k]) begin
        sel_a[p][k] = 0;
        sel_b[p][k] = 0;
        weight[p][k] = 0;
      end
      foreach (entry[p, i]) entry[p][i] = 0;
      foreach (symbol_ram[i]) symbol_ram[i] = '0;
      symbol_count = 0;
      foreach (pipe_valid[d]) pipe_valid[d] = 0;
      foreach (pipe_x[d, p]) begin
        pipe_x[d][p] = 0;
        pipe_lane[d][p] = 0;
        pipe_adapt[d][p] = 0;
        pipe_index[d][p] = 0;
        pipe_table[d][p] = 0;
        pipe_res[d][p] = 0;
      end
      foreach (pipe_product[d, p, k]) pipe_product[d][p][k] = 0;
      out_valid = 0;
      foreach (out_res[p]) out_res[p] = 0;
      clip = '0;
    endfunction

    function model_t copy();
      model_t other = new(num_products);
      other.in_reset = in_reset;
      other.edges = edges;
      other.ready_edge = ready_edge;
      other.lane_en = lane_en;
      other.adapt_en = adapt_en;
      other.delay = delay;
      other.step_table = step_table;
      other.step_weight = step_weight;
      other.sel_a = sel_a;
      other.sel_b = sel_b;
      other.weight = weight;
      other.entry = entry;
      other.symbol_ram = symbol_ram;
      other.symbol_count = symbol_count;
      other.pipe_valid = pipe_valid;
      other.pipe_x = pipe_x;
      other.pipe_lane = pipe_lane;
      other.pipe_adapt = pipe_adapt;
      other.pipe_index = pipe_index;
      other.pipe_product = pipe_product;
      other.pipe_table = pipe_table;
      other.pipe_res = pipe_res;
      other.out_valid = out_valid;
      other.out_res = out_res;
      other.clip = clip;
      return other;
    endfunction

    // Two models that hold the same state give the same outputs from now on.
    function bit same(model_t other);
      if (num_products != other.num_products || in_reset != other.in_reset) return 0;
      if (ready_edge != other.ready_edge || edges != other.edges) return 0;
      if (lane_en != other.lane_en || adapt_en != other.adapt_en) return 0;
      if (delay != other.delay || step_table != other.step_table) return 0;
      if (step_weight != other.step_weight) return 0;
      if (symbol_count != other.symbol_count || out_valid != other.out_valid) return 0;
      if (clip != other.clip) return 0;
      for (int p = 0; p < NUM_LANES; p++) begin
        if (out_res[p] != other.out_res[p]) return 0;
        for (int k = 0; k < MAX_PRODUCTS; k++)
          if (sel_a[p][k] != other.sel_a[p][k] || sel_b[p][k] != other.sel_b[p][k]
              || weight[p][k] != other.weight[p][k])
            return 0;
      end
      for (int d = 0; d < STAGES; d++) begin
        if (pipe_valid[d] != other.pipe_valid[d]) return 0;
        for (int p = 0; p < NUM_LANES; p++) begin
          if (pipe_x[d][p] != other.pipe_x[d][p] || pipe_lane[d][p] != other.pipe_lane[d][p]) return 0;
          if (pipe_adapt[d][p] != other.pipe_adapt[d][p] || pipe_index[d][p] != other.pipe_index[d][p])
            return 0;
          if (pipe_table[d][p] != other.pipe_table[d][p] || pipe_res[d][p] != other.pipe_res[d][p])
            return 0;
          for (int k = 0; k < MAX_PRODUCTS; k++)
            if (pipe_product[d][p][k] != other.pipe_product[d][p][k]) return 0;
        end
      end
      for (int i = 0; i < DELAY_SYMBOLS; i++) if (symbol_ram[i] != other.symbol_ram[i]) return 0;
      for (int p = 0; p < NUM_LANES; p++)
        for (int i = 0; i < TABLE_SIZE; i++) if (entry[p][i] != other.entry[p][i]) return 0;
      return 1;
    endfunction

    // address decode
    function object_e decode(bit [15:0] addr, output int lane, output int item);
      lane = 0;
      item = 0;
      case (addr)
        ADDR_LANE_EN: return OBJ_LANE_EN;
        ADDR_ADAPT_EN: return OBJ_ADAPT_EN;
        ADDR_BULK_DELAY: return OBJ_BULK_DELAY;
        ADDR_STEP: return OBJ_STEP;
        ADDR_INFO: return OBJ_INFO;
        ADDR_CLIP: return OBJ_CLIP;
        default: ;
      endcase
      if (addr[15:12] == 4'h1 || addr[15:12] == 4'h2) begin
        lane = int'(addr[5:4]);
        item = int'(addr[3:0]);
        if (addr[11:6] != 0 || item >= num_products) return OBJ_NONE;
        return addr[15:12] == 4'h1 ? OBJ_SEL : OBJ_WEIGHT;
      end
      if (addr[15:12] == 4'h3 && !addr[11]) begin
        lane = int'(addr[10:9]);
        item = int'(addr[8:0]);
        return OBJ_TABLE;
      end
      return OBJ_NONE;
    endfunction

    // BULK_DELAY keeps [7:0] at a depth of 256 and [8:0] at 512
    function int kept_delay(bit [15:0] data);
      return int'(data) % DELAY_SYMBOLS;
    endfunction

    // An access that the core refuses sets ERROR and changes nothing.
    function bit refuses(mb_access_t access);
      int lane, item;
      object_e object = decode(access.addr, lane, item);
      if (object == OBJ_NONE) return 1;
      if (!access.write) return 0;
      case (object)
        OBJ_INFO: return 1;
        OBJ_SEL: return access.data[2:0] > 5 || access.data[5:3] > 5;
        OBJ_BULK_DELAY: return lane_en != 0 || kept_delay(access.data) < 16
                               || kept_delay(access.data) > DELAY_SYMBOLS - 16;
        default: return 0;
      endcase
    endfunction

    // value that a read of addr returns in the current cycle
    function bit [15:0] peek(bit [15:0] addr);
      int lane, item;
      case (decode(addr, lane, item))
        OBJ_LANE_EN: return {12'h0, lane_en};
        OBJ_ADAPT_EN: return {12'h0, adapt_en};
        OBJ_BULK_DELAY: return 16'(delay);
        OBJ_STEP: return 16'((step_weight << 4) | step_table);
        OBJ_INFO: return 16'((int'(DEPTH_512) << 8) | (REVISION << 4) | num_products);
        OBJ_CLIP: return {12'h0, clip};
        OBJ_SEL: return 16'((sel_b[lane][item] << 3) | sel_a[lane][item]);
        OBJ_WEIGHT: return 16'(weight[lane][item]);
        OBJ_TABLE: return 16'(entry[lane][item]);
        default: return 16'h0;
      endcase
    endfunction

    // A table read takes the read port only in a cycle with no sample of that lane at X0.
    function bit read_slot(bit [15:0] addr);
      int lane, item;
      if (decode(addr, lane, item) != OBJ_TABLE) return 1;
      return !(pipe_valid[0] && pipe_lane[0][lane]);
    endfunction

    // whether an access may take effect at the next edge
    function bit can_land(mb_access_t access);
      int lane, item;
      if (in_reset || edges + 1 < ready_edge) return 0;
      if (access.write && decode(access.addr, lane, item) == OBJ_TABLE)
        return !(pipe_valid[4] && pipe_lane[4][lane] && pipe_adapt[4][lane]);
      return 1;
    endfunction

    function void apply(mb_access_t access);
      int lane, item;
      object_e object;
      if (!access.write || refuses(access)) return;
      object = decode(access.addr, lane, item);
      case (object)
        OBJ_LANE_EN: lane_en = access.data[3:0];
        OBJ_ADAPT_EN: adapt_en = access.data[3:0];
        OBJ_BULK_DELAY: delay = kept_delay(access.data);
        OBJ_STEP: begin
          step_table = int'(access.data[2:0]);
          step_weight = int'(access.data[6:4]);
        end
        OBJ_SEL: begin
          sel_a[lane][item] = int'(access.data[2:0]);
          sel_b[lane][item] = int'(access.data[5:3]);
        end
        OBJ_WEIGHT: weight[lane][item] = int'(signed'(access.data[13:0]));
        OBJ_TABLE: entry[lane][item] = int'(signed'(access.data));
        OBJ_CLIP: clip &= ~access.data[3:0];
        default: ;
      endcase
    endfunction

    function int window_code(int lane, int j);
      longint number = symbol_count - 1 - delay - j;
      if (number < 0) return 0;
      return int'(symbol_ram[number % DELAY_SYMBOLS][4 * lane +: 4]);
    endfunction

    // One rising edge of clk_core with the given pin inputs. A mailbox access, when
    // given, takes effect at this edge, and the result is 0 when it cannot.
    function bit step(fir_beat_t beat, bit has_access = 0, mb_access_t access = '0);
      bit ok = 1;
      bit update_loaded[NUM_LANES];
      bit [3:0] clipped = '0;
      int new_entry[NUM_LANES];
      int new_weight[NUM_LANES][MAX_PRODUCTS];
      int sign;

      if (has_access) ok = can_land(access);
      edges++;

      // reset
      if (!beat.rst_n) begin
        clear();
        in_reset = 1;
        return ok;
      end
      if (in_reset) begin
        in_reset = 0;
        ready_edge = edges + SWEEP_CYCLES;
      end

      // flags from the residuals that ffe_ holds as this edge samples them
      if (out_valid)
        foreach (out_res[p]) clipped[p] = full_scale(out_res[p]);

      // updates computed in U0 during the last cycle
      new_weight = weight;
      foreach (update_loaded[p]) begin
        update_loaded[p] = pipe_valid[4] && pipe_lane[4][p] && pipe_adapt[4][p];
        new_entry[p] = 0;
        if (update_loaded[p]) begin
          sign = pipe_res[4][p] >= 0 ? 1 : -1;
          new_entry[p] = sat16(entry[p][pipe_index[4][p]] + sign * (1 << step_table));
          for (int k = 0; k < num_products; k++)
            new_weight[p][k] = sat14(weight[p][k] + sign * (pipe_product[4][p][k] >>> step_weight));
        end
      end
      weight = new_weight;
      foreach (update_loaded[p])
        if (update_loaded[p]) entry[p][pipe_index[4][p]] = new_entry[p];

      // mailbox access, which wins over an update of the same weight and
      // loses to a full-scale residual of the lane whose flag it clears
      if (has_access && ok) apply(access);
      clip |= clipped;

      // pipeline advance
      for (int d = STAGES - 1; d > 0; d--) begin
        pipe_valid[d] = pipe_valid[d - 1];
        pipe_x[d] = pipe_x[d - 1];
        pipe_lane[d] = pipe_lane[d - 1];
        pipe_adapt[d] = pipe_adapt[d - 1];
        pipe_index[d] = pipe_index[d - 1];
        pipe_product[d] = pipe_product[d - 1];
        pipe_table[d] = pipe_table[d - 1];
        pipe_res[d] = pipe_res[d - 1];
      end

      // symbol into the delay buffer
      if (beat.tx_valid && edges >= ready_edge) begin
        symbol_ram[symbol_count % DELAY_SYMBOLS] = beat.tx_sym;
        symbol_count++;
      end

      // X0: window, index, products and table read
      pipe_valid[0] = beat.rx_valid && edges >= ready_edge;
      for (int p = 0; p < NUM_LANES; p++) begin
        int code[WINDOW];
        foreach (code[j]) code[j] = window_code(p, j);
        pipe_x[0][p] = int'(signed'(beat.rx_sample[16 * p +: 16]));
        pipe_lane[0][p] = lane_en[p];
        pipe_adapt[0][p] = adapt_en[p];
        pipe_index[0][p] = table_index(code[0], code[1], code[2]);
        for (int k = 0; k < MAX_PRODUCTS; k++)
          pipe_product[0][p][k] = level(4'(code[sel_a[p][k]])) * level(4'(code[sel_b[p][k]]));
        pipe_table[0][p] = entry[p][pipe_index[0][p]];
        pipe_res[0][p] = 0;
      end

      // X1: weights of this cycle, then rounding, estimate and residual
      for (int p = 0; p < NUM_LANES; p++) begin
        int volterra = 0;
        int estimate = 0;
        for (int k = 0; k < num_products; k++) volterra += weight[p][k] * pipe_product[1][p][k];
        if (pipe_lane[1][p])
          estimate = sat16(((pipe_table[1][p] + 8) >>> 4) + ((volterra + 512) >>> 10));
        pipe_res[1][p] = sat16(pipe_x[1][p] - estimate);
      end

      // ffe_ output register
      out_valid = pipe_valid[4];
      foreach (out_res[p]) out_res[p] = pipe_res[4][p];
      return ok;
    endfunction

    function string describe_output();
      if (!out_valid) return "no residual";
      return $sformatf("%0d %0d %0d %0d", out_res[0], out_res[1], out_res[2], out_res[3]);
    endfunction

  endclass

endpackage
