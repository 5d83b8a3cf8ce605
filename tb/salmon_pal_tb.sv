// Self-checking top-level testbench of salmon_pal, driven by the case files in tests/cases.
module salmon_pal_tb;

  localparam int MAX_WEST  = 65536;
  localparam int MAX_REGS  = 4096;
  localparam int REG_BOUND = 8;        // reg_clk cycles from request to acknowledge
  localparam int STREAM_GAP = 64;      // core_clk edges from reset release to stream cycle 0
  localparam int RESET_REG_CYCLES = 6; // core reset length, in reg_clk cycles
  localparam real REG_PERIOD = 10.0;

  // REGISTER MAP
  localparam logic [11:0] CONTROL       = 12'h000;
  localparam logic [11:0] ERROR_LIMIT   = 12'h004;
  localparam logic [11:0] PALETTE_CAP   = 12'h008;
  localparam logic [11:0] RATE_WEIGHTS  = 12'h00C;
  localparam logic [11:0] STATUS        = 12'h010;
  localparam logic [11:0] CU_COUNT      = 12'h014;
  localparam logic [11:0] LAST_DECISION = 12'h018;
  localparam logic [11:0] IDENT         = 12'h01C;

  localparam logic [31:0] RATE_WEIGHTS_RESET = 32'h0218_1004;

  // DUT PORTS
  logic         core_clk;
  logic         reg_clk;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         west_hdr_valid;
  logic [31:0]  west_hdr;
  logic         west_pix_valid;
  logic [191:0] west_pix;
  logic         east_valid;
  logic [127:0] east_data;
  logic [15:0]  east_side;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  salmon_pal dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .west_hdr_valid (west_hdr_valid),
    .west_hdr       (west_hdr),
    .west_pix_valid (west_pix_valid),
    .west_pix       (west_pix),
    .east_valid     (east_valid),
    .east_data      (east_data),
    .east_side      (east_side),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string  test_name;
  real    core_period;
  real    reg_phase;
  real    watchdog_ns;
  int     errors;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase)) begin
      reg_phase = 3.37;
    end
  end

  // CLOCKS
  // The edge counts are advanced by the clock generators themselves, so
  // every process that wakes on an edge sees the count of that edge.
  longint edge_count;       // core_clk rising edges
  longint reg_edge_count;   // reg_clk rising edges

  initial begin
    core_clk   = 1'b0;
    edge_count = 0;
    #0.001;
    forever begin
      #(core_period / 2.0);
      if (!core_clk) begin
        edge_count++;
      end
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk        = 1'b0;
    reg_edge_count = 0;
    #0.001;
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2.0);
      if (!reg_clk) begin
        reg_edge_count++;
      end
      reg_clk = ~reg_clk;
    end
  end

  // ERRORS
  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("error: %0.1f ns: %s", $realtime, text);
    end
    if (errors == 21) begin
      $display("error: further errors not printed");
    end
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  // CHECKERS
  // The second checker holds the other permitted outcome of a run, so its
  // mismatches are judged at the end and not printed as they come.
  salmon_pal_east_check u_check0 (
    .clk        (core_clk),
    .edge_count (edge_count),
    .east_valid (east_valid),
    .east_data  (east_data),
    .east_side  (east_side)
  );

  salmon_pal_east_check u_check1 (
    .clk        (core_clk),
    .edge_count (edge_count),
    .east_valid (east_valid),
    .east_data  (east_data),
    .east_side  (east_side)
  );

  // WATCHDOG
  initial begin
    watchdog_ns = 100000.0;
  end

  always @(posedge core_clk) begin
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      finish_run();
    end
  end

  function automatic void watchdog_extend(longint core_cycles);
    watchdog_ns = $realtime + real'(core_cycles) * core_period;
  endfunction

  // RESET MONITORS
  // east_valid is low from the first core_clk edge of a core reset, and
  // reg_ack from the third reg_clk edge of a core reset and the first of a
  // register clock reset.
  bit monitors_armed;
  int core_reset_edges;
  int core_reset_reg_edges;
  int reg_reset_edges;

  initial begin
    monitors_armed       = 1'b0;
    core_reset_edges     = 0;
    core_reset_reg_edges = 0;
    reg_reset_edges      = 0;
  end

  always @(posedge core_clk) begin
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge reg_clk) begin
    core_reset_reg_edges = rst_core_n ? 0 : core_reset_reg_edges + 1;
    reg_reset_edges      = rst_reg_n ? 0 : reg_reset_edges + 1;
  end

  always @(negedge core_clk) begin
    if (monitors_armed && !rst_core_n && core_reset_edges >= 1 && east_valid) begin
      fail("east_valid high during a core reset");
    end
  end

  always @(negedge reg_clk) begin
    if (monitors_armed && !rst_core_n && core_reset_reg_edges >= 3 && reg_ack) begin
      fail($sformatf("reg_ack high at reg_clk edge %0d of a core reset", core_reset_reg_edges));
    end
    if (monitors_armed && !rst_reg_n && reg_reset_edges >= 1 && reg_ack) begin
      fail($sformatf("reg_ack high at reg_clk edge %0d of a register clock reset", reg_reset_edges));
    end
  end

  // ACKNOWLEDGE MONITOR
  // Every rising reg_ack must answer a request that the requester is still
  // waiting on, so a second acknowledge for one request is caught here. It
  // samples just after the falling edge, after the requester has acted.
  bit     reg_waiting;
  bit     ack_before;
  int     ack_rises;
  longint core_release_reg_edge;   // reg_clk edge count when rst_core_n last rose

  initial begin
    reg_waiting = 1'b0;
    ack_before  = 1'b0;
    ack_rises   = 0;
    core_release_reg_edge = 0;
  end

  always @(posedge rst_core_n) begin
    core_release_reg_edge = reg_edge_count;
  end

  always @(negedge reg_clk) begin
    #0.1;
    if (monitors_armed) begin
      if (reg_ack && !ack_before) begin
        ack_rises++;
        if (!reg_waiting) begin
          fail($sformatf("reg_ack rose at reg_clk edge %0d with no request waiting for it (reg_req %b, rst_core_n %b, %0d reg_clk edges after rst_core_n last rose)",
                         reg_edge_count, reg_req, rst_core_n, reg_edge_count - core_release_reg_edge));
        end
        reg_waiting = 1'b0;
      end
      ack_before = reg_ack;
    end
  end

  // REGISTER PORT
  // The requester drives at the falling edge of reg_clk and samples reg_ack
  // and reg_rdata there, half a cycle from the edge that launches them.
  task automatic reg_raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_req     = 1'b1;
    reg_write   = write;
    reg_addr    = address;
    reg_wdata   = data;
    reg_waiting = 1'b1;
  endtask

  task automatic reg_clear();
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 12'h000;
    reg_wdata = 32'h0;
  endtask

  // Withdraw a request that will get no acknowledge, once the monitor has
  // seen this edge.
  task automatic reg_withdraw();
    reg_clear();
    #0.2;
    reg_waiting = 1'b0;
  endtask

  // Wait for reg_ack and return the reg_clk edge that raised it.
  task automatic reg_wait_ack(input string what, input int limit, output bit seen,
                              output longint ack_edge, output logic [31:0] rdata);
    int edges;
    edges = 0;
    seen  = 1'b0;
    rdata = 32'h0;
    ack_edge = 0;
    while (!seen && edges < limit) begin
      @(posedge reg_clk);
      edges++;
      @(negedge reg_clk);
      if (reg_ack) begin
        seen     = 1'b1;
        ack_edge = reg_edge_count;
        rdata    = reg_rdata;
      end
    end
    if (!seen) begin
      fail($sformatf("%s: no reg_ack within %0d reg_clk cycles", what, limit));
    end
  endtask

  // Drop the request and wait for reg_ack to fall, holding reg_rdata.
  task automatic reg_finish(input string what, input bit write, input logic [31:0] rdata);
    int edges;
    edges = 0;
    reg_clear();
    while (reg_ack && edges < 64) begin
      @(posedge reg_clk);
      edges++;
      @(negedge reg_clk);
      if (reg_ack && !write && reg_rdata !== rdata) begin
        fail($sformatf("%s: reg_rdata changed from %08h to %08h while reg_ack high", what, rdata, reg_rdata));
      end
    end
    if (edges > 3) begin
      fail($sformatf("%s: reg_ack fell %0d reg_clk cycles after the first edge that saw reg_req low, above 2",
                     what, edges - 1));
    end
  endtask

  // One four-phase access. The bound counts from the first reg_clk edge
  // that sees reg_req high, or from first_edge when that is later.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input string what,
                            input bit back_to_back = 1'b0, input longint first_edge = 0);
    bit     seen;
    longint ack_edge;
    longint raise_edge;
    if (!back_to_back) begin
      @(negedge reg_clk);
    end
    raise_edge = reg_edge_count + 1;
    if (first_edge > raise_edge) begin
      raise_edge = first_edge;
    end
    reg_raise(write, address, data);
    reg_wait_ack(what, 64, seen, ack_edge, rdata);
    if (seen && ack_edge - raise_edge > REG_BOUND) begin
      fail($sformatf("%s: reg_ack %0d reg_clk cycles after the first edge that saw reg_req, above %0d",
                     what, ack_edge - raise_edge, REG_BOUND));
    end
    reg_finish(what, write, rdata);
  endtask

  task automatic reg_write_check(input logic [11:0] address, input logic [31:0] data, input string what,
                                 input bit back_to_back = 1'b0, input longint first_edge = 0);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, what, back_to_back, first_edge);
  endtask

  task automatic reg_read_check(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string what,
                                input bit back_to_back = 1'b0, input longint first_edge = 0);
    logic [31:0] value;
    reg_access(1'b0, address, 32'h0, value, what, back_to_back, first_edge);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input string what);
    reg_access(1'b0, address, 32'h0, value, what);
  endtask

  // REGISTER EXPECTATION
  // Holds what each register must read, with the bits that are compared.
  logic [31:0] reg_expect [0:7];
  logic [31:0] reg_mask   [0:7];
  logic [7:0]  columns;

  function automatic logic [31:0] ident_value();
    return {16'h0501, 8'h01, columns};
  endfunction

  function automatic void reg_expect_reset();
    reg_expect[0] = 32'h5;
    reg_expect[1] = 32'd8;
    reg_expect[2] = 32'(columns);
    reg_expect[3] = RATE_WEIGHTS_RESET;
    reg_expect[4] = 32'h0;
    reg_expect[5] = 32'h0;
    reg_expect[6] = 32'h0;
    reg_expect[7] = ident_value();
    reg_mask[0]   = 32'h7;
    reg_mask[1]   = 32'h3FF;
    reg_mask[2]   = 32'h1F;
    reg_mask[3]   = 32'hFFFF_FFFF;
    reg_mask[4]   = 32'hFFFF_FFFF;
    reg_mask[5]   = 32'hFFFF_FFFF;
    reg_mask[6]   = 32'hFFFF_FFFF;
    reg_mask[7]   = 32'hFFFF_FFFF;
  endfunction

  task automatic check_all_registers(input string what);
    for (int index = 0; index < 8; index++) begin
      reg_read_check(12'(4 * index), reg_expect[index], reg_mask[index], what);
    end
  endtask

  task automatic read_columns();
    logic [31:0] value;
    reg_read(IDENT, value, "IDENT read");
    columns = value[7:0];
    if (value[31:8] !== 24'h0501_01) begin
      fail($sformatf("IDENT reads %08h, expected 050101 in bits 31:8", value));
    end
    if (columns < 8 || columns > 16) begin
      fail($sformatf("IDENT gives COLUMNS = %0d, outside 8 to 16", columns));
      columns = 8'd12;
    end
  endtask

  // RESETS
  // Both clocks run throughout. A core reset is held for six reg_clk cycles
  // (60 core_clk cycles), above the four and sixteen that are required.
  longint release_edge;   // edge count when rst_core_n last rose

  task automatic core_reset_assert();
    @(negedge core_clk);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_release();
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    @(negedge core_clk);
    #(core_period / 4.0);
    rst_core_n   = 1'b1;
    release_edge = edge_count;
    west_playing = 1'b0;
    reg_expect_reset();
  endtask

  // Power-up: both resets low for 80 core_clk cycles (8 reg_clk cycles),
  // released together at a falling edge of core_clk. The outputs are judged
  // from the fortieth cycle, once the reset has reached every register.
  task automatic power_up();
    rst_core_n     = 1'b0;
    rst_reg_n      = 1'b0;
    west_hdr_valid = 1'b0;
    west_hdr       = 32'h0;
    west_pix_valid = 1'b0;
    west_pix       = 192'h0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 16'h0;
    reg_clear();
    columns = 8'd12;
    reg_expect_reset();
    repeat (40) @(posedge core_clk);
    ack_before      = reg_ack;
    monitors_armed  = 1'b1;
    u_check0.armed  = 1'b1;
    repeat (40) @(posedge core_clk);
    @(negedge core_clk);
    rst_core_n   = 1'b1;
    rst_reg_n    = 1'b1;
    release_edge = edge_count;
  endtask

  // WEST DRIVER
  // Stream cycle k of a case is the core_clk cycle that begins at rising
  // edge base + k, where base is the first rising edge at least STREAM_GAP
  // edges after rst_core_n rose (exactly STREAM_GAP after power-up) and
  // after the reset sequence's own register accesses. Inputs for cycle k are
  // driven at its falling edge and sampled by the block at edge base + k + 1.
  logic [255:0] west_mem [0:MAX_WEST-1];
  logic [71:0]  regs_mem [0:MAX_REGS-1];
  logic [31:0]  meta_mem [0:6];
  int           west_lines;
  int           regs_lines;
  longint       last_cycle;
  string        case_dir;

  bit     west_playing;
  longint base;
  int     west_next;
  bit     idle_noise;           // drive noise on fields whose valid is low
  logic [63:0] noise_state;

  initial begin
    west_playing = 1'b0;
    idle_noise   = 1'b1;
    noise_state  = 64'h9E37_79B9_7F4A_7C15;
    base         = 0;
  end

  function automatic logic [63:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state;
  endfunction

  function automatic longint stream_cycle();
    return edge_count - base;
  endfunction

  always @(negedge core_clk) begin
    logic [255:0] line;
    logic [191:0] pix_noise;
    logic [31:0]  hdr_noise;
    logic [63:0]  word;
    pix_noise = idle_noise ? {noise(), noise(), noise()} : 192'h0;
    word      = noise();
    hdr_noise = idle_noise ? word[31:0] : 32'h0;
    west_hdr_valid = 1'b0;
    west_hdr       = hdr_noise;
    west_pix_valid = 1'b0;
    west_pix       = pix_noise;
    if (west_playing && west_next < west_lines) begin
      line = west_mem[west_next];
      if (longint'(line[255:232]) < stream_cycle()) begin
        fail($sformatf("case %s: west line %0d for cycle %0d was not driven", case_dir, west_next, line[255:232]));
        west_next++;
      end else if (longint'(line[255:232]) == stream_cycle()) begin
        west_hdr_valid = line[228];
        west_pix_valid = line[192];
        if (line[228]) begin
          west_hdr = line[227:196];
        end
        if (line[192]) begin
          west_pix = line[191:0];
        end
        west_next++;
      end
    end
  end

  // CASE FILES
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit case_read(string name);
    string directory;
    directory = {"tests/cases/", name};
    if (!file_exists({directory, "/meta.hex"})) begin
      fail($sformatf("case %s: %s/meta.hex not found", name, directory));
      return 1'b0;
    end
    $readmemh({directory, "/meta.hex"}, meta_mem);
    west_lines = int'(meta_mem[0]);
    regs_lines = int'(meta_mem[3]);
    last_cycle = longint'(meta_mem[4]);
    if (west_lines > MAX_WEST || regs_lines > MAX_REGS) begin
      fail($sformatf("case %s: %0d west lines and %0d register writes, above the bench's %0d and %0d",
                     name, west_lines, regs_lines, MAX_WEST, MAX_REGS));
      return 1'b0;
    end
    if (west_lines > 0) begin
      $readmemh({directory, "/west.hex"}, west_mem, 0, west_lines - 1);
    end
    if (regs_lines > 0) begin
      $readmemh({directory, "/regs.hex"}, regs_mem, 0, regs_lines - 1);
    end
    for (int index = 1; index < west_lines; index++) begin
      if (west_mem[index][255:232] <= west_mem[index - 1][255:232]) begin
        fail($sformatf("case %s: west.hex line %0d is not after line %0d", name, index, index - 1));
        return 1'b0;
      end
    end
    for (int index = 0; index < regs_lines; index++) begin
      if (regs_mem[index][47:44] != 4'h0) begin
        fail($sformatf("case %s: regs.hex line %0d address %04h wider than 12 bits", name, index, regs_mem[index][47:32]));
        return 1'b0;
      end
      if (index > 0 && regs_mem[index][71:48] < regs_mem[index - 1][71:48]) begin
        fail($sformatf("case %s: regs.hex line %0d is before line %0d", name, index, index - 1));
        return 1'b0;
      end
    end
    case_dir = directory;
    return 1'b1;
  endfunction

  // REGISTER SCHEDULE
  // The case's writes, and checking reads of CU_COUNT and LAST_DECISION 1,400
  // cycles after each header where no write is near, in cycle order.
  typedef struct {
    longint      cycle;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
  } reg_item_t;

  reg_item_t schedule [$];
  int        check0_errors_at_start;
  longint    write_start;        // when not negative, the cycle of every case write
  int        player_generation;
  bit        player_busy;
  bit        player_done;

  initial begin
    write_start       = -1;
    player_generation = 0;
    player_busy       = 1'b0;
    player_done       = 1'b1;
  end

  function automatic void schedule_insert(reg_item_t item);
    int position;
    position = schedule.size();
    while (position > 0 && schedule[position - 1].cycle > item.cycle) begin
      position--;
    end
    schedule.insert(position, item);
  endfunction

  function automatic bit schedule_free(longint from_cycle, longint to_cycle);
    foreach (schedule[index]) begin
      if (schedule[index].cycle >= from_cycle && schedule[index].cycle <= to_cycle) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [15:0] header_word_low(int cu);
    return u_check0.expect_mem[u_check0.message_start[cu]][15:0];
  endfunction

  function automatic void schedule_build(bit with_reads);
    reg_item_t item;
    schedule.delete();
    for (int index = 0; index < regs_lines; index++) begin
      item.cycle    = (write_start >= 0) ? write_start : longint'(regs_mem[index][71:48]);
      item.write    = 1'b1;
      item.address  = regs_mem[index][43:32];
      item.data     = regs_mem[index][31:0];
      item.expected = 32'h0;
      schedule.push_back(item);
    end
    if (with_reads) begin
      for (int cu = 0; cu < u_check0.cu_total; cu++) begin
        longint read_cycle;
        read_cycle = u_check0.header_cycle(cu) + 1400;
        if (read_cycle + 300 < last_cycle && schedule_free(read_cycle - 100, read_cycle + 300)) begin
          item.cycle    = read_cycle;
          item.write    = 1'b0;
          item.address  = CU_COUNT;
          item.data     = 32'h0;
          item.expected = 32'(cu + 1);
          schedule_insert(item);
          item.address  = LAST_DECISION;
          item.expected = {16'h0, header_word_low(cu)};
          schedule_insert(item);
        end
      end
    end
  endfunction

  task automatic reg_player(int generation);
    player_done = 1'b0;
    foreach (schedule[index]) begin
      while (stream_cycle() < schedule[index].cycle && generation == player_generation) begin
        @(posedge core_clk);
      end
      if (generation != player_generation) begin
        break;
      end
      player_busy = 1'b1;
      if (schedule[index].write && stream_cycle() > schedule[index].cycle + 20) begin
        note($sformatf("case %s: access for cycle %0d started in cycle %0d, after the one before",
                       case_dir, schedule[index].cycle, stream_cycle()));
      end
      if (schedule[index].write) begin
        reg_write_check(schedule[index].address, schedule[index].data,
                        $sformatf("case %s write of %03h for cycle %0d", case_dir, schedule[index].address, schedule[index].cycle));
      end else begin
        reg_read_check(schedule[index].address, schedule[index].expected, 32'hFFFF_FFFF,
                       $sformatf("case %s read of %03h in cycle %0d", case_dir, schedule[index].address, schedule[index].cycle));
      end
      player_busy = 1'b0;
    end
    player_done = 1'b1;
  endtask

  // CASE PLAY
  // Start a case at stream cycle 0 with one checker, or two when the case
  // has two permitted outcomes.
  task automatic play_start(string name, string other = "", bit with_reads = 1'b1);
    string fault;
    if (!case_read(name)) begin
      finish_run();
    end
    @(posedge core_clk);
    while (edge_count < release_edge + STREAM_GAP) begin
      @(posedge core_clk);
    end
    base  = edge_count;
    check0_errors_at_start = u_check0.errors;
    fault = u_check0.load(case_dir, base);
    if (fault != "") begin
      fail({"case ", fault});
      finish_run();
    end
    u_check0.armed = 1'b1;
    if (other != "") begin
      u_check1.verbose = 1'b0;
      fault = u_check1.load({"tests/cases/", other}, base);
      if (fault != "") begin
        fail({"case ", fault});
        finish_run();
      end
      u_check1.armed = 1'b1;
    end
    watchdog_extend(last_cycle + 4000);
    west_next    = 0;
    west_playing = 1'b1;
    schedule_build(with_reads);
    player_generation++;
    fork
      reg_player(player_generation);
    join_none
    note($sformatf("case %s: %0d CUs, %0d words, %0d register writes, cycles 0 to %0d",
                   name, u_check0.cu_total, u_check0.word_total, regs_lines, last_cycle));
  endtask

  // Cut a case short at a core reset, once the register port is idle.
  task automatic play_cut(string why);
    player_generation++;
    while (player_busy) begin
      @(posedge core_clk);
    end
    core_reset_assert();
    note($sformatf("case %s: core reset in stream cycle %0d (%s), %0d words of the open message received",
                   case_dir, stream_cycle(), why, u_check0.open ? u_check0.word : 0));
    u_check0.cut();
    u_check1.cut();
  endtask

  task automatic play_wait_cycle(longint cycle);
    while (stream_cycle() < cycle) begin
      @(posedge core_clk);
    end
  endtask

  // Run to the case's last cycle and check the registers it leaves.
  task automatic play_finish(bit two_outcomes = 1'b0);
    int chosen;
    play_wait_cycle(last_cycle);
    while (!player_done) begin
      @(posedge core_clk);
    end
    west_playing = 1'b0;
    u_check0.finish();
    chosen = 0;
    if (two_outcomes) begin
      u_check1.finish();
      chosen = (u_check0.errors == check0_errors_at_start) ? 0 : 1;
    end
    reg_read_check(STATUS, meta_mem[5], 32'hFFFF_FFFF, $sformatf("case %s STATUS at the end", case_dir));
    reg_read_check(CU_COUNT, meta_mem[6], 32'hFFFF_FFFF, $sformatf("case %s CU_COUNT at the end", case_dir));
    if (chosen == 0 && u_check0.cu_total > 0) begin
      reg_read_check(LAST_DECISION, {16'h0, header_word_low(u_check0.cu_total - 1)}, 32'hFFFF_FFFF,
                     $sformatf("case %s LAST_DECISION at the end", case_dir));
    end
    if (chosen == 1 && u_check1.cu_total > 0) begin
      reg_read_check(LAST_DECISION,
                     {16'h0, u_check1.expect_mem[u_check1.message_start[u_check1.cu_total - 1]][15:0]},
                     32'hFFFF_FFFF, $sformatf("case %s LAST_DECISION at the end", case_dir));
    end
  endtask

  // Whole case from its stream cycle 0 to its end
  task automatic play_case(string name);
    play_start(name);
    play_finish();
  endtask

  // FINISH
  int figure_cycles_per_cu;

  initial begin
    errors               = 0;
    figure_cycles_per_cu = -1;
  end

  function automatic void finish_run();
    int total;
    total = errors + u_check0.errors;
    if (u_check0.latency_seen > 0) begin
      $display("FIGURE latency_cycles %0d", u_check0.latency_max);
      $display("FIGURE latency_low_cycles %0d", u_check0.latency_min);
    end
    if (figure_cycles_per_cu >= 0) begin
      $display("FIGURE cycles_per_cu %0d", figure_cycles_per_cu);
    end
    $display("test %s: %0d bench errors, %0d east mismatches", test_name, errors, u_check0.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // RUN: WORKLOAD
  // Back-to-back CUs at 1,536 cycles. The spacing figure is taken between
  // the first words of the first and last messages.
  task automatic run_workload();
    int count;
    play_start("workload");
    play_finish();
    count = u_check0.cu_total;
    if (count < 2) begin
      fail("case workload has fewer than two CUs, so no spacing is measured");
      return;
    end
    for (int cu = 1; cu < count; cu++) begin
      if (u_check0.header_cycle(cu) - u_check0.header_cycle(cu - 1) != 1536) begin
        fail($sformatf("case workload: CU %0d header %0d cycles after CU %0d, not back to back",
                       cu, u_check0.header_cycle(cu) - u_check0.header_cycle(cu - 1), cu - 1));
      end
    end
    if (u_check0.first_word_cycle[0] >= 0 && u_check0.first_word_cycle[count - 1] >= 0) begin
      longint span;
      span = u_check0.first_word_cycle[count - 1] - u_check0.first_word_cycle[0];
      figure_cycles_per_cu = int'((span + count - 2) / (count - 1));
    end else begin
      fail("case workload: first or last message never started, so no spacing is measured");
    end
  endtask

  // RUN: ERRORS
  // The protocol errors set their status bits, which clear one by one on a
  // write of one and ignore a write of zero.
  task automatic run_errors();
    logic [31:0] status;
    play_case("errors");
    status = meta_mem[5];
    if (status[2:0] != 3'b111) begin
      fail($sformatf("case errors expects STATUS %08h; it must set all three error bits", status));
    end
    reg_write_check(STATUS, 32'h0, "STATUS write of zero");
    reg_read_check(STATUS, status, 32'hFFFF_FFFF, "STATUS after a write of zero");
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      reg_write_check(STATUS, 32'(1) << bit_index, $sformatf("STATUS clear of bit %0d", bit_index));
      status[bit_index] = 1'b0;
      reg_read_check(STATUS, status, 32'hFFFF_FFFF, $sformatf("STATUS after clearing bit %0d", bit_index));
    end
    reg_write_check(STATUS, 32'hFFFF_FFFF, "STATUS write of ones when clear");
    reg_read_check(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write of ones");
    reg_read_check(CU_COUNT, meta_mem[6], 32'hFFFF_FFFF, "CU_COUNT after STATUS clears");
  endtask

  // RUN: HEADER WRITE
  // The pair's single write is started at cycle 1,456 (new value for CU 1),
  // at each reg_clk edge up to the header at 1,536, and at 1,536 (old value).
  // Each start must give one outcome in full, and once a start gives the
  // old value no later start may give the new one. CU 2 takes the new value
  // in both outcomes.
  task automatic run_hdr_write();
    bit     same_input;
    bit     differ;
    bit     old_seen;
    logic [255:0] west_other [$];
    longint starts [$];
    int     old_errors;
    int     new_errors;
    bit     old_match;
    bit     new_match;
    logic [15:0] old_decision;
    logic [15:0] new_decision;
    int     saved_latency_max;
    int     saved_latency_min;
    int     saved_latency_seen;

    same_input = case_read("hdr_write_new");
    for (int index = 0; index < west_lines; index++) begin
      west_other.push_back(west_mem[index]);
    end
    if (!case_read("hdr_write_old")) begin
      finish_run();
    end
    same_input &= (west_other.size() == west_lines) && (regs_lines == 1);
    for (int index = 0; index < west_lines && same_input; index++) begin
      if (west_other[index] !== west_mem[index]) begin
        same_input = 1'b0;
      end
    end
    if (!same_input) begin
      fail("cases hdr_write_old and hdr_write_new do not share one west stream and one write");
      finish_run();
    end

    starts.push_back(longint'(regs_mem[0][71:48]));
    for (longint cycle = starts[0] + 1; cycle < starts[0] + 80; cycle += 10) begin
      starts.push_back(cycle);
    end
    starts.push_back(starts[0] + 80);

    old_seen = 1'b0;
    u_check0.verbose = 1'b0;
    foreach (starts[trial]) begin
      if (trial > 0) begin
        core_reset_assert();
        core_reset_release();
      end
      write_start = starts[trial];
      old_errors  = u_check0.errors;
      new_errors  = u_check1.errors;
      saved_latency_max  = u_check0.latency_max;
      saved_latency_min  = u_check0.latency_min;
      saved_latency_seen = u_check0.latency_seen;
      u_check1.latency_seen = 0;
      u_check0.first_error = "";
      u_check1.first_error = "";
      play_start("hdr_write_old", "hdr_write_new", 1'b0);
      if (trial == 0) begin
        differ = (u_check0.word_total != u_check1.word_total);
        for (int index = 0; index < u_check0.word_total && !differ; index++) begin
          if (u_check0.expect_mem[index] !== u_check1.expect_mem[index]) begin
            differ = 1'b1;
          end
        end
        if (!differ) begin
          fail("cases hdr_write_old and hdr_write_new expect the same east stream");
        end
        if (u_check0.cu_total != 3 || u_check1.cu_total != 3) begin
          fail("cases hdr_write_old and hdr_write_new must hold three CUs");
        end else begin
          old_decision = u_check0.expect_mem[u_check0.message_start[2]][15:0];
          new_decision = u_check1.expect_mem[u_check1.message_start[2]][15:0];
          if (old_decision[8] != new_decision[8]) begin
            fail("cases hdr_write_old and hdr_write_new differ in the mode of CU 2, which takes the new value in both");
          end
          if (old_decision[8] == u_check0.expect_mem[u_check0.message_start[1]][8]) begin
            fail("case hdr_write_old gives CU 1 and CU 2 one mode, so the new value does not show");
          end
        end
      end
      play_finish(1'b1);
      reg_read_check(ERROR_LIMIT, regs_mem[0][31:0], 32'h3FF, "ERROR_LIMIT at the end of the pair");
      write_start = -1;

      old_match = (u_check0.errors == old_errors);
      new_match = (u_check1.errors == new_errors);

      // The latency figures come from the outcome that matched, since the
      // other expectation loses its place in the stream.
      if (!old_match) begin
        u_check0.latency_max  = saved_latency_max;
        u_check0.latency_min  = saved_latency_min;
        u_check0.latency_seen = saved_latency_seen;
      end
      if (!old_match && new_match && u_check1.latency_seen > 0) begin
        if (u_check0.latency_seen == 0 || u_check1.latency_max > u_check0.latency_max) begin
          u_check0.latency_max = u_check1.latency_max;
        end
        if (u_check0.latency_seen == 0 || u_check1.latency_min < u_check0.latency_min) begin
          u_check0.latency_min = u_check1.latency_min;
        end
        u_check0.latency_seen += u_check1.latency_seen;
      end
      if (old_match) begin
        note($sformatf("hdr_write: write started in cycle %0d, CU 1 used the old value", starts[trial]));
      end else if (new_match) begin
        note($sformatf("hdr_write: write started in cycle %0d, CU 1 used the new value", starts[trial]));
      end else begin
        fail($sformatf("hdr_write: write started in cycle %0d, neither outcome matches", starts[trial]));
        $display("mismatch: old-value outcome, first of %0d: %s", u_check0.errors - old_errors, u_check0.first_error);
        $display("mismatch: new-value outcome, first of %0d: %s", u_check1.errors - new_errors, u_check1.first_error);
      end
      if (trial == 0 && !new_match) begin
        fail($sformatf("hdr_write: a write started in cycle %0d, 80 cycles before the header, must give the new value",
                       starts[trial]));
      end
      if (trial == starts.size() - 1 && !old_match) begin
        fail($sformatf("hdr_write: a write started in the header cycle %0d must give the old value", starts[trial]));
      end
      if (old_seen && new_match && !old_match) begin
        fail($sformatf("hdr_write: write started in cycle %0d gave the new value after an earlier start gave the old",
                       starts[trial]));
      end
      old_seen |= old_match;
    end

    // Mismatches were judged above, outcome by outcome
    u_check0.errors = 0;
  endtask

  // RUN: CORE RESET
  // Core resets alone cut a CU in ingest and a message in flight, and fall
  // between two CUs with a non-empty predictor. After each, an access in the
  // first reg_clk cycle completes once, and case after_reset matches.
  task automatic after_core_reset(input logic [11:0] address, input string what);
    core_reset_release();
    reg_read_check(address, reg_expect[address[4:2]], 32'hFFFF_FFFF,
                   $sformatf("%s: first access after a core reset", what), 1'b0, release_edge_reg());
  endtask

  function automatic longint release_edge_reg();
    return reg_edge_count + 1;
  endfunction

  function automatic bit case_leaves_predictor();
    logic [15:0] decision;
    for (int cu = 0; cu < u_check0.cu_total; cu++) begin
      decision = header_word_low(cu);
      if (decision[8]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint group_cycle(longint from_cycle, int groups);
    int seen;
    seen = 0;
    for (int index = 0; index < west_lines; index++) begin
      if (longint'(west_mem[index][255:232]) >= from_cycle && west_mem[index][192]) begin
        seen++;
        if (seen == groups) begin
          return longint'(west_mem[index][255:232]);
        end
      end
    end
    return -1;
  endfunction

  task automatic run_core_reset();
    longint cut_cycle;
    int     residual_cu;

    // Cut during the ingest of CU 1, after a write that the reset must undo
    play_start("workload");
    if (u_check0.cu_total < 2) begin
      fail("case workload has fewer than two CUs");
      finish_run();
    end
    cut_cycle = group_cycle(u_check0.header_cycle(1), 100);
    if (cut_cycle < 0 || cut_cycle >= u_check0.header_cycle(1) + 384) begin
      fail("case workload: CU 1 has no hundredth group in its ingest window");
      finish_run();
    end
    play_wait_cycle(u_check0.header_cycle(1) + 2);
    player_generation++;
    while (player_busy) begin
      @(posedge core_clk);
    end
    reg_write_check(ERROR_LIMIT, 32'h2A5, "ERROR_LIMIT write before the core reset");
    play_wait_cycle(cut_cycle);
    play_cut("ingest of CU 1");
    after_core_reset(ERROR_LIMIT, "ingest cut");
    reg_read_check(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the ingest cut");
    reg_read_check(CU_COUNT, 32'h0, 32'hFFFF_FFFF, "CU_COUNT after the ingest cut");
    play_case("after_reset");

    // Reset between two CUs with a non-empty predictor
    if (!case_leaves_predictor()) begin
      fail("case after_reset has no palette-mode CU, so it leaves the predictor empty");
    end
    for (int index = 0; index < west_lines; index++) begin
      if (west_mem[index][228]) begin
        if (west_mem[index][204]) begin
          fail("case after_reset opens with the predictor reset flag, so it cannot show the empty predictor");
        end
        break;
      end
    end
    core_reset_assert();
    after_core_reset(CU_COUNT, "reset between CUs");
    play_case("after_reset");

    // Cut during the first east message
    core_reset_assert();
    core_reset_release();
    play_start("workload");
    cut_cycle = u_check0.header_cycle(0) + 1264 + u_check0.message_words(0) / 2;
    play_wait_cycle(cut_cycle);
    play_cut("east message of CU 0");
    if (u_check0.cut_words == 0) begin
      fail("case workload: no word of CU 0's message was received before the cut");
    end
    after_core_reset(LAST_DECISION, "message cut");
    play_case("after_reset");

    // Cut in the middle of a residual message. Its words are back to back,
    // so east_valid is high when the reset comes and must fall at the first
    // core_clk edge of the reset.
    core_reset_assert();
    core_reset_release();
    play_start("workload");
    residual_cu = -1;
    for (int cu = 0; cu < u_check0.cu_total && residual_cu < 0; cu++) begin
      logic [15:0] decision;
      decision = header_word_low(cu);
      if (!decision[8]) begin
        residual_cu = cu;
      end
    end
    if (residual_cu < 0) begin
      fail("case workload has no residual-mode CU");
      finish_run();
    end
    cut_cycle = u_check0.header_cycle(residual_cu) + 1264 + 64;
    play_wait_cycle(cut_cycle);
    play_cut($sformatf("residual message of CU %0d", residual_cu));
    if (u_check0.cut_words == 0 || u_check0.cut_words >= u_check0.message_words(residual_cu) - 1) begin
      fail($sformatf("case workload: the cut fell outside the residual message of CU %0d (%0d words received)",
                     residual_cu, u_check0.cut_words));
    end
    after_core_reset(CU_COUNT, "residual message cut");
    play_case("after_reset");

    // Cuts in the predictor chain, in the first index and node store reads
    // and in the escape phase of both originals halves. Case parity then
    // runs whole, with short CUs of both parities before palette CUs.
    parity_cut(0, 300, "predictor chain of CU 0");
    parity_cut(0, 1259, "first store reads of CU 0");
    parity_cut(1, 1300, "index reads of CU 1");
    parity_cut(0, -1, "escape phase of CU 0");
    parity_cut(3, -1, "escape phase of CU 3");
    core_reset_assert();
    after_core_reset(STATUS, "reset before case parity");
    play_case("parity");
  endtask

  // Play case parity from a core reset and cut it at a CU cycle, or with
  // a negative cycle after the second ESCAPES word of the CU's message.
  task automatic parity_cut(input int cu, input longint cu_cycle, input string what);
    int escape_word;
    core_reset_assert();
    core_reset_release();
    play_start("parity", "", 1'b0);
    if (cu_cycle >= 0) begin
      play_wait_cycle(u_check0.header_cycle(cu) + cu_cycle);
    end else begin
      escape_word = -1;
      for (int word = u_check0.message_words(cu) - 1; word > 0; word--) begin
        if (u_check0.expect_mem[u_check0.message_start[cu] + word][130:128] == 3'd5) begin
          escape_word = word;
        end
      end
      if (escape_word < 0 || escape_word + 2 >= u_check0.message_words(cu)) begin
        fail($sformatf("case parity: CU %0d has fewer than three ESCAPES words", cu));
        finish_run();
      end
      while (!(u_check0.cu == cu && u_check0.open && u_check0.word > escape_word + 1)
             && stream_cycle() < u_check0.header_cycle(cu) + 1800) begin
        @(posedge core_clk);
      end
      if (stream_cycle() >= u_check0.header_cycle(cu) + 1800) begin
        fail($sformatf("case parity: the escape phase of CU %0d was not reached", cu));
      end
    end
    play_cut(what);
    after_core_reset(ERROR_LIMIT, what);
    play_case("after_reset");
  endtask

  // RUN: REGISTER CLOCK RESET
  task automatic reg_reset_assert();
    @(negedge reg_clk);
    #(REG_PERIOD / 4.0);
    rst_reg_n = 1'b0;
  endtask

  task automatic reg_reset_release(int reg_cycles);
    repeat (reg_cycles) @(posedge reg_clk);
    #(REG_PERIOD / 4.0);
    rst_reg_n = 1'b1;
  endtask

  task automatic snapshot_registers();
    logic [31:0] value;
    for (int index = 0; index < 8; index++) begin
      reg_read(12'(4 * index), value, "register snapshot");
      reg_expect[index] = value;
    end
  endtask

  task automatic run_reg_reset();
    longint window;
    int     rises;
    logic [31:0] value;
    logic [31:0] written;
    bit     seen;
    longint ack_edge;
    longint first_edge;

    // Reset in mid-traffic, clear of the case's own accesses
    play_start("palette", "", 1'b0);
    window = -1;
    for (longint cycle = u_check0.header_cycle(0) + 1200; cycle + 1500 < last_cycle && window < 0; cycle += 50) begin
      if (schedule_free(cycle - 150, cycle + 1100)) begin
        window = cycle;
      end
    end
    if (window < 0) begin
      fail("case palette has no 1.25 us window free of register accesses");
    end else begin
      play_wait_cycle(window);
      reg_reset_assert();
      note($sformatf("case %s: register clock reset from stream cycle %0d for 1 us", case_dir, stream_cycle()));
      reg_reset_release(100);
    end
    play_finish();

    // DR4: a request held during the reset is not taken
    watchdog_extend(200000);
    read_columns();
    snapshot_registers();
    reg_reset_assert();
    @(negedge reg_clk);
    rises = ack_rises;
    reg_raise(1'b1, ERROR_LIMIT, 32'h1C3);
    repeat (98) @(negedge reg_clk);
    reg_withdraw();
    reg_reset_release(2);
    if (ack_rises != rises) begin
      fail("register clock reset: reg_ack rose for a request made during the reset");
    end
    reg_read_check(ERROR_LIMIT, reg_expect[1], 32'hFFFF_FFFF, "first access after a register clock reset",
                   1'b0, reg_edge_count + 1);
    if (ack_rises != rises + 1) begin
      fail($sformatf("first access after a register clock reset: %0d acknowledges", ack_rises - rises));
    end
    check_all_registers("registers after a request during a register clock reset");

    // DR4: the same request held across the release is done once
    reg_reset_assert();
    @(negedge reg_clk);
    rises = ack_rises;
    reg_raise(1'b1, ERROR_LIMIT, 32'h0C7);
    reg_reset_release(100);
    first_edge = reg_edge_count + 1;
    reg_wait_ack("write held across a register clock reset", 64, seen, ack_edge, value);
    if (seen && ack_edge - first_edge > REG_BOUND) begin
      fail($sformatf("write held across a register clock reset: reg_ack %0d reg_clk cycles after the release, above %0d",
                     ack_edge - first_edge, REG_BOUND));
    end
    reg_finish("write held across a register clock reset", 1'b1, value);
    repeat (12) @(negedge reg_clk);
    if (ack_rises != rises + 1) begin
      fail($sformatf("write held across a register clock reset: %0d acknowledges", ack_rises - rises));
    end
    reg_expect[1] = 32'h0C7;
    check_all_registers("registers after a write held across a register clock reset");

    // A forwarded write, then the reset with the requester cleared. A write
    // acknowledged before the reset must have been executed.
    for (int delay = 1; delay <= 5; delay++) begin
      logic [31:0] old_value;
      old_value = reg_expect[1];
      written = 32'(10'h100 + delay * 10'h21);
      @(negedge reg_clk);
      rises = ack_rises;
      reg_raise(1'b1, ERROR_LIMIT, written);
      repeat (delay) @(posedge reg_clk);
      @(negedge reg_clk);
      rst_reg_n = 1'b0;
      reg_withdraw();
      reg_reset_release(8);
      repeat (12) @(negedge reg_clk);
      rises = ack_rises - rises;
      reg_read(ERROR_LIMIT, value, "ERROR_LIMIT after a cut write");
      if (value !== old_value && value !== written) begin
        fail($sformatf("write cut by a register clock reset after %0d edges: ERROR_LIMIT %08h, expected old %08h or new %08h",
                       delay, value, old_value, written));
      end else begin
        note($sformatf("write cut by a register clock reset after %0d edges: ERROR_LIMIT holds the %s value",
                       delay, value === written ? "new" : "old"));
      end
      if (rises > 0 && value !== written) begin
        fail($sformatf("write cut by a register clock reset after %0d edges was acknowledged but not executed", delay));
      end
      if (rises > 1) begin
        fail($sformatf("write cut by a register clock reset after %0d edges: %0d acknowledges", delay, rises));
      end
      reg_expect[1] = value;
      check_all_registers($sformatf("registers after a write cut at edge %0d", delay));
    end
  endtask

  // RUN: REGISTER ACCESS
  task automatic run_reg_access();
    logic [31:0] value;
    logic [31:0] expected;
    int     rises;
    bit     seen;
    longint ack_edge;
    longint first_edge;
    logic [11:0] unmapped [12] = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h204,
                                   12'h404, 12'h804, 12'hFFC, 12'h001, 12'h006};

    // Reset values
    watchdog_extend(400000);
    read_columns();
    reg_expect_reset();
    for (int index = 0; index < 8; index++) begin
      reg_read_check(12'(4 * index), reg_expect[index], 32'hFFFF_FFFF, "reset value");
    end

    // Write and read back
    reg_write_check(CONTROL, 32'h2, "CONTROL write");
    reg_read_check(CONTROL, 32'h2, 32'h7, "CONTROL read back");
    reg_write_check(CONTROL, 32'h7, "CONTROL write");
    reg_read_check(CONTROL, 32'h7, 32'h7, "CONTROL read back");
    reg_write_check(ERROR_LIMIT, 32'h3FF, "ERROR_LIMIT write");
    reg_read_check(ERROR_LIMIT, 32'h3FF, 32'h3FF, "ERROR_LIMIT read back");
    reg_write_check(ERROR_LIMIT, 32'h155, "ERROR_LIMIT write");
    reg_read_check(ERROR_LIMIT, 32'h155, 32'h3FF, "ERROR_LIMIT read back");
    reg_write_check(RATE_WEIGHTS, 32'hA55A_3CC3, "RATE_WEIGHTS write");
    reg_read_check(RATE_WEIGHTS, 32'hA55A_3CC3, 32'hFFFF_FFFF, "RATE_WEIGHTS read back");
    reg_write_check(RATE_WEIGHTS, 32'h5AA5_C33C, "RATE_WEIGHTS write");
    reg_read_check(RATE_WEIGHTS, 32'h5AA5_C33C, 32'hFFFF_FFFF, "RATE_WEIGHTS read back");

    // Palette cap clamp at COLUMNS
    for (int cap = 0; cap < 32; cap++) begin
      reg_write_check(PALETTE_CAP, 32'(cap), $sformatf("PALETTE_CAP write of %0d", cap));
      expected = (cap > columns) ? 32'(columns) : 32'(cap);
      reg_read_check(PALETTE_CAP, expected, 32'h1F, $sformatf("PALETTE_CAP after a write of %0d", cap));
    end

    // Read-only registers and STATUS at zero
    reg_expect[0] = 32'h7;
    reg_expect[1] = 32'h155;
    reg_expect[2] = 32'(columns);
    reg_expect[3] = 32'h5AA5_C33C;
    for (int index = 4; index < 8; index++) begin
      reg_write_check(12'(4 * index), 32'hFFFF_FFFF, "write of ones to a read-only or status register");
      reg_write_check(12'(4 * index), 32'h1234_5678, "write to a read-only or status register");
    end
    check_all_registers("registers after writes to read-only registers");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      reg_write_check(unmapped[index], 32'hFFFF_FFFF, $sformatf("write to unmapped %03h", unmapped[index]));
      reg_read_check(unmapped[index], 32'h0, 32'hFFFF_FFFF, $sformatf("read of unmapped %03h", unmapped[index]));
    end
    reg_write_check(12'h001, 32'h0, "write of zero to unmapped 001");
    check_all_registers("registers after writes to unmapped addresses");

    // Back-to-back accesses
    @(negedge reg_clk);
    reg_write_check(CONTROL, 32'h1, "back-to-back write", 1'b1);
    reg_write_check(ERROR_LIMIT, 32'h0F0, "back-to-back write", 1'b1);
    reg_read_check(CONTROL, 32'h1, 32'h7, "back-to-back read", 1'b1);
    reg_write_check(PALETTE_CAP, 32'h3, "back-to-back write", 1'b1);
    reg_read_check(ERROR_LIMIT, 32'h0F0, 32'h3FF, "back-to-back read", 1'b1);
    reg_read_check(PALETTE_CAP, 32'h3, 32'h1F, "back-to-back read", 1'b1);
    reg_read_check(IDENT, ident_value(), 32'hFFFF_FFFF, "back-to-back read", 1'b1);
    reg_write_check(RATE_WEIGHTS, 32'h0102_0304, "back-to-back write", 1'b1);
    reg_read_check(RATE_WEIGHTS, 32'h0102_0304, 32'hFFFF_FFFF, "back-to-back read", 1'b1);

    // DR3: a request raised during a core reset and held
    core_reset_assert();
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    rises = ack_rises;
    reg_raise(1'b1, ERROR_LIMIT, 32'h0AB);
    core_reset_release();
    first_edge = reg_edge_count + 1;
    reg_wait_ack("write held through a core reset", 64, seen, ack_edge, value);
    if (seen && ack_edge - first_edge > REG_BOUND) begin
      fail($sformatf("write held through a core reset: reg_ack %0d reg_clk cycles after the reset ended, above %0d",
                     ack_edge - first_edge, REG_BOUND));
    end
    reg_finish("write held through a core reset", 1'b1, value);
    reg_read_check(ERROR_LIMIT, 32'h0AB, 32'hFFFF_FFFF, "ERROR_LIMIT after a write held through a core reset");
    if (ack_rises != rises + 2) begin
      fail($sformatf("write held through a core reset: %0d acknowledges for two accesses", ack_rises - rises));
    end

    core_reset_assert();
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_raise(1'b0, IDENT, 32'h0);
    core_reset_release();
    first_edge = reg_edge_count + 1;
    reg_wait_ack("IDENT read held through a core reset", 64, seen, ack_edge, value);
    if (seen && ack_edge - first_edge > REG_BOUND) begin
      fail($sformatf("IDENT read held through a core reset: reg_ack %0d reg_clk cycles after the reset ended",
                     ack_edge - first_edge));
    end
    if (seen && value !== ident_value()) begin
      fail($sformatf("IDENT read held through a core reset gave %08h", value));
    end
    reg_finish("IDENT read held through a core reset", 1'b0, value);

    // DR3: a request in the first reg_clk cycle after a core reset
    core_reset_assert();
    core_reset_release();
    reg_write_check(RATE_WEIGHTS, 32'h1122_3344, "write in the first reg_clk cycle after a core reset",
                    1'b0, reg_edge_count + 1);
    reg_read_check(RATE_WEIGHTS, 32'h1122_3344, 32'hFFFF_FFFF, "RATE_WEIGHTS read back after a core reset");
    reg_expect[3] = 32'h1122_3344;
    check_all_registers("registers after a core reset and one write");

    // IDENT read in flight when the core reset falls
    for (int trial = 0; trial < 8; trial++) begin
      core_reset_read_trial(trial);
    end

    // Acknowledged write, then reg_req held high across a core reset
    for (int trial = 0; trial < 2; trial++) begin
      @(negedge reg_clk);
      rises = ack_rises;
      reg_raise(1'b1, PALETTE_CAP, 32'h4);
      reg_wait_ack("PALETTE_CAP write before a core reset", 64, seen, ack_edge, value);
      repeat (2 * trial) @(negedge reg_clk);
      #(REG_PERIOD / 4.0);
      rst_core_n = 1'b0;
      core_reset_release();
      repeat (20) @(negedge reg_clk);
      reg_clear();
      repeat (6) @(negedge reg_clk);
      if (ack_rises != rises + 1) begin
        fail($sformatf("acknowledged write held across a core reset: %0d acknowledges", ack_rises - rises));
      end
      check_all_registers($sformatf("registers after a write held across a core reset, trial %0d", trial));
    end
  endtask

  // A read of IDENT is raised, and the core reset falls a varied time later.
  // If reg_ack rises, before or after the reset, it carries IDENT, and it
  // rises once.
  task automatic core_reset_read_trial(int trial);
    int     rises;
    bit     seen;
    bit     done;
    longint ack_edge;
    longint first_edge;
    logic [31:0] value;
    real    offset;

    @(negedge reg_clk);
    rises = ack_rises;
    reg_raise(1'b0, IDENT, 32'h0);
    offset = 0.7 + 9.3 * real'(trial);
    seen   = 1'b0;
    done   = 1'b0;
    first_edge = 0;
    fork
      begin
        #(offset);
        rst_core_n = 1'b0;
        core_reset_release();
        first_edge = reg_edge_count + 1;
      end
      begin
        int edges;
        edges = 0;
        while (!seen && edges < 200) begin
          @(posedge reg_clk);
          edges++;
          @(negedge reg_clk);
          if (reg_ack) begin
            seen     = 1'b1;
            ack_edge = reg_edge_count;
            value    = reg_rdata;
          end
        end
        if (seen) begin
          reg_finish($sformatf("IDENT read in flight at a core reset, trial %0d", trial), 1'b0, value);
        end
        done = 1'b1;
      end
    join
    if (!seen) begin
      fail($sformatf("IDENT read in flight at a core reset, trial %0d: never acknowledged", trial));
      reg_withdraw();
    end else begin
      if (value !== ident_value()) begin
        fail($sformatf("IDENT read in flight at a core reset, trial %0d: read %08h", trial, value));
      end
      if (first_edge > 0 && ack_edge >= first_edge && ack_edge - first_edge > REG_BOUND) begin
        fail($sformatf("IDENT read in flight at a core reset, trial %0d: reg_ack %0d cycles after the reset ended",
                       trial, ack_edge - first_edge));
      end
    end
    repeat (12) @(negedge reg_clk);
    if (ack_rises != rises + 1) begin
      fail($sformatf("IDENT read in flight at a core reset, trial %0d: %0d acknowledges", trial, ack_rises - rises));
    end
  endtask

  // MAIN
  initial begin
    #0.002;
    note($sformatf("test %s, core_clk %0.3f ns, reg_clk %0.1f ns at phase %0.3f ns",
                   test_name, core_period, REG_PERIOD, reg_phase));
    idle_noise = (test_name != "workload");
    power_up();
    case (test_name)
      "workload":   run_workload();
      "palette":    play_case("palette");
      "residual":   play_case("residual");
      "errors":     run_errors();
      "hdr_write":  run_hdr_write();
      "core_reset": run_core_reset();
      "reg_reset":  run_reg_reset();
      "reg_access": run_reg_access();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (100) @(posedge core_clk);
    finish_run();
  end

endmodule
