// Pattern table of one lane, read for the estimate and read-modified-written for
// the update. The macro is read at the edge that ends X0, and the entry is taken
// from the history register when the macro writes that entry at the same edge.
// For an update we bring the base up to date in X2, X3 and U0 with the writes
// made since the read, each match found a cycle ahead, so the loop in U0 holds
// only a 2:1 select, the add of the signed step and the clamp. Mailbox reads use
// free read slots, and mailbox writes enter the write register in cycles without
// an update.
module nlec_table_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep,
  input  logic [6:0]  sweep_addr,
  input  logic        scan_en,
  // sample at X0 that reads its entry
  input  logic        read_x0,
  input  logic [8:0]  index_x0,
  // samples that will update, by stage
  input  logic        update_x1,
  input  logic        update_x2,
  input  logic        update_x3,
  input  logic        update_u0,
  input  logic [2:0]  step_t,
  input  logic        negative_u0,
  output logic signed [15:0] entry_x2,
  // mailbox access to TABLE
  input  logic        access_request,
  input  logic        access_write,
  input  logic [8:0]  access_index,
  input  logic [15:0] access_data,
  output logic        access_done
);

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value[16] != value[15])
      return value[16] ? 16'sh8000 : 16'sh7fff;
    return value[15:0];
  endfunction

  logic clear;

  logic        read_take;
  logic        read_pending;
  logic        write_take;
  logic        ram_read;
  logic [8:0]  read_index;
  logic [63:0] ram_word;

  logic              write_valid;
  logic [8:0]        write_index;
  logic signed [15:0] write_entry;
  logic signed [15:0] history_entry;
  logic              load;
  logic [8:0]        load_index;

  logic [8:0]  index_x1;
  logic        forward_x1;
  logic        read_x1;
  logic        clock_read;
  logic        clock_entry;
  logic signed [15:0] ram_entry;

  logic       clock_x2;
  logic [8:0] index_x2;
  logic       match_history_x2;
  logic       match_write_x2;

  logic              clock_x3;
  logic [8:0]        index_x3;
  logic signed [15:0] base_x3;
  logic              match_write_x3;

  logic              clock_u0;
  logic [8:0]        index_u0;
  logic signed [15:0] base_u0;
  logic              match_write_u0;

  logic signed [15:0] base;
  logic signed [16:0] step;
  logic signed [16:0] stepped;
  logic signed [15:0] updated;

  logic        clock_write;
  logic        clock_history;
  logic        ram_write;
  logic [6:0]  ram_write_word;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;

  assign clear = rst | sweep;

  // Mailbox slots
  assign read_take = access_request & ~access_write & ~read_x0 & ~read_pending & ~access_done;
  assign write_take = access_request & access_write & ~update_u0 & ~access_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      access_done <= 1'b0;
    end else begin
      read_pending <= read_take;
      access_done <= write_take | read_pending;
    end
  end

  // X0: read port
  assign ram_read = read_x0 | read_take;
  assign read_index = read_x0 ? index_x0 : access_index;

  nlec_clock_gate u_gate_read (
    .clk     (clk),
    .en      (ram_read),
    .test_en (scan_en),
    .gclk    (clock_read)
  );

  always_ff @(posedge clock_read) begin
    index_x1 <= read_index;
    forward_x1 <= write_valid & (write_index == read_index);
  end

  always_ff @(posedge clk)
    if (rst)
      read_x1 <= 1'b0;
    else
      read_x1 <= ram_read;

  // X1: entry select and forwarding
  assign ram_entry = ram_word[16 * index_x1[1:0] +: 16];

  nlec_clock_gate u_gate_entry (
    .clk     (clk),
    .en      (read_x1),
    .test_en (scan_en),
    .gclk    (clock_entry)
  );

  always_ff @(posedge clock_entry)
    entry_x2 <= forward_x1 ? history_entry : ram_entry;

  // Write that loads the write register at the coming edge
  assign load = update_u0 | write_take;
  assign load_index = update_u0 ? index_u0 : access_index;

  // Carried to X2
  nlec_clock_gate u_gate_x2 (
    .clk     (clk),
    .en      (update_x1),
    .test_en (scan_en),
    .gclk    (clock_x2)
  );

  always_ff @(posedge clock_x2) begin
    index_x2 <= index_x1;
    match_history_x2 <= write_valid & (write_index == index_x1);
    match_write_x2 <= load & (load_index == index_x1);
  end

  // X2: base meets the history and write registers
  nlec_clock_gate u_gate_x3 (
    .clk     (clk),
    .en      (update_x2),
    .test_en (scan_en),
    .gclk    (clock_x3)
  );

  always_ff @(posedge clock_x3) begin
    index_x3 <= index_x2;
    match_write_x3 <= load & (load_index == index_x2);
    if (match_write_x2)
      base_x3 <= write_entry;
    else if (match_history_x2)
      base_x3 <= history_entry;
    else
      base_x3 <= entry_x2;
  end

  // X3: base meets the write register
  nlec_clock_gate u_gate_u0 (
    .clk     (clk),
    .en      (update_x3),
    .test_en (scan_en),
    .gclk    (clock_u0)
  );

  always_ff @(posedge clock_u0) begin
    index_u0 <= index_x3;
    match_write_u0 <= load & (load_index == index_x3);
    base_u0 <= match_write_x3 ? write_entry : base_x3;
  end

  // U0: update loop
  assign base = match_write_u0 ? write_entry : base_u0;
  assign step = 17'sd1 <<< step_t;
  assign stepped = 17'(base) + (negative_u0 ? -step : step);
  assign updated = saturate16(stepped);

  // Write register and history
  nlec_clock_gate u_gate_write (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (clock_write)
  );

  always_ff @(posedge clock_write) begin
    write_index <= load_index;
    write_entry <= update_u0 ? updated : signed'(access_data);
  end

  always_ff @(posedge clk) begin
    if (clear)
      write_valid <= 1'b0;
    else
      write_valid <= load;
  end

  nlec_clock_gate u_gate_history (
    .clk     (clk),
    .en      (write_valid),
    .test_en (scan_en),
    .gclk    (clock_history)
  );

  always_ff @(posedge clock_history)
    history_entry <= write_entry;

  // U1: write port, taken over by the clearing sweep
  assign ram_write = write_valid | sweep;
  assign ram_write_word = sweep ? sweep_addr : write_index[8:2];
  assign ram_write_data = sweep ? 64'd0 : {4{write_entry}};

  always_comb
    for (int group = 0; group < 4; group++)
      ram_write_mask[16 * group +: 16] = {16{sweep | (write_index[1:0] == 2'(group))}};

  nlec_sram_128x64 u_ram (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (ram_read),
    .raddr   (read_index[8:2]),
    .rdata   (ram_word),
    .wen     (ram_write),
    .waddr   (ram_write_word),
    .wdata   (ram_write_data),
    .wmask   (ram_write_mask)
  );

endmodule
