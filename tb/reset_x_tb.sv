// Four-state reset check of salmon_pal from an all-unknown start, for Icarus Verilog.
`timescale 1ns/1ps

`define KNOWN(path) begin checked_items++; if ($isunknown(path)) unknown_state(`"path`"); end

module reset_x_tb;

  localparam real CORE_PERIOD  = 1.0;
  localparam real REG_PERIOD   = 10.0;
  localparam real REG_PHASE    = 3.37;
  localparam int  CORE_MINIMUM = 16;    // core_clk edges with rst_core_n low
  localparam int  REG_MINIMUM  = 4;     // reg_clk edges with rst_core_n low
  localparam int  GATES        = 7;
  localparam int  FIRST_WORD   = 1264;
  localparam int  LAST_WORD    = 1800;
  localparam logic [7:0] TAG   = 8'h5A;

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

  // ERRORS
  int errors;
  int unknown_count;
  int checked_items;

  initial begin
    errors = 0;
    unknown_count = 0;
    checked_items = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("error: %0.2f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void unknown_state(string name);
    unknown_count++;
    fail({"unknown after reset: ", name});
  endfunction

  // CLOCKS
  longint core_edges;
  longint reg_edges;

  initial begin
    core_clk = 1'b0;
    core_edges = 0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        core_edges++;
      end
    end
  end

  initial begin
    reg_clk = 1'b0;
    reg_edges = 0;
    #(REG_PHASE);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
      if (reg_clk) begin
        reg_edges++;
      end
    end
  end

  // CLOCK GATES
  // Every gate must pass core_clk while the synchronized core reset is
  // asserted, so that the registers behind it take their reset.
  logic [GATES-1:0] gated;
  int               open_cycles [GATES];
  int               reset_cycles;

  assign gated[0] = dut.u_cluster.u_clock_gate.gated_clk;
  assign gated[1] = dut.u_predictor.u_clock_gate.gated_clk;
  assign gated[2] = dut.u_act_cost.u_clock_gate.gated_clk;
  assign gated[3] = dut.u_act_cost.u_first_gate.gated_clk;
  assign gated[4] = dut.u_act_cost.u_early_gate.gated_clk;
  assign gated[5] = dut.u_act_cost.u_late_gate.gated_clk;
  assign gated[6] = dut.u_east.u_clock_gate.gated_clk;

  initial begin
    reset_cycles = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      open_cycles[gate] = 0;
    end
  end

  always @(posedge core_clk) begin
    #(CORE_PERIOD / 4.0);
    if (dut.core_rst_n === 1'b0) begin
      reset_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (gated[gate] === 1'b1) begin
          open_cycles[gate]++;
        end
      end
    end
  end

  // OUTPUT MONITORS
  // east_valid and east_side are judged from the second core_clk edge of the
  // reset, reg_ack from the third reg_clk edge, and then to the end.
  bit     core_armed;
  bit     reg_armed;
  longint reset_core_edge;
  longint reset_reg_edge;
  bit     message_open;
  bit     message_done;
  longint header_edge;
  longint first_word_edge;
  int     words;

  initial begin
    core_armed = 1'b0;
    reg_armed = 1'b0;
    message_open = 1'b0;
    message_done = 1'b0;
    header_edge = -1;
    first_word_edge = -1;
    words = 0;
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      if ($isunknown(east_valid)) begin
        fail("east_valid unknown");
      end
      if ($isunknown(east_side)) begin
        fail($sformatf("east_side unknown: %b", east_side));
      end
      if (east_valid === 1'b1) begin
        if ($isunknown(east_data)) begin
          fail($sformatf("east_data unknown in word %0d", words));
        end
        if (!message_open && !message_done) begin
          message_open = 1'b1;
          first_word_edge = core_edges;
        end
        if (!message_open) begin
          fail("east word after the message ended");
        end
        words++;
        if (east_side[3] === 1'b1) begin
          message_open = 1'b0;
          message_done = 1'b1;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed && $isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end
  end

  // CONTROL STATE
  // The engine's node statistics (entry_count, run_total, escape_total,
  // last_symbol) and previous_base have no reset and stay unknown until the
  // first node, whose first group starts them afresh, so they are not judged.
  task automatic check_state();
    int first_item;
    int first_unknown;
    first_item = checked_items;
    first_unknown = unknown_count;

    // Palette engine
    `KNOWN(dut.u_cluster.busy)
    `KNOWN(dut.u_cluster.stage1_valid)
    `KNOWN(dut.u_cluster.stage1_first)
    `KNOWN(dut.u_cluster.stage1_last)
    `KNOWN(dut.u_cluster.stage1_depth)
    `KNOWN(dut.u_cluster.stage2_valid)
    `KNOWN(dut.u_cluster.stage2_first)
    `KNOWN(dut.u_cluster.stage2_last)
    `KNOWN(dut.u_cluster.stage2_depth)
    `KNOWN(dut.u_cluster.base_size)
    `KNOWN(dut.u_cluster.base_free)
    `KNOWN(dut.u_cluster.room)
    `KNOWN(dut.u_cluster.previous_alloc)
    `KNOWN(dut.u_cluster.out_valid)
    `KNOWN(dut.u_cluster.out_first)
    `KNOWN(dut.u_cluster.out_last)
    `KNOWN(dut.u_cluster.out_depth)
    `KNOWN(dut.u_cluster.node_done)
    `KNOWN(dut.u_cluster.node_depth)
    `KNOWN(dut.u_cluster.node_number)
    `KNOWN(dut.u_cluster.node_size)
    `KNOWN(dut.u_cluster.node_runs)
    `KNOWN(dut.u_cluster.node_escapes)

    // Read-back passes
    `KNOWN(dut.u_readback.pass16_next)
    `KNOWN(dut.u_readback.pass32_next)
    `KNOWN(dut.u_readback.read)
    `KNOWN(dut.u_readback.read_half)
    `KNOWN(dut.u_readback.read_depth)
    `KNOWN(dut.u_readback.read_addr)
    `KNOWN(dut.u_readback.delay_valid)
    `KNOWN(dut.u_readback.delay_half)
    `KNOWN(dut.u_readback.delay_depth)
    `KNOWN(dut.u_readback.delay_index)
    `KNOWN(dut.u_readback.group_valid)
    `KNOWN(dut.u_readback.group_half)
    `KNOWN(dut.u_readback.group_depth)
    `KNOWN(dut.u_readback.group_index)

    // Engine input and memory enables of the top
    `KNOWN(dut.engine_valid)
    `KNOWN(dut.engine_depth)
    `KNOWN(dut.index_low_write)
    `KNOWN(dut.index_high_write)
    `KNOWN(dut.write_half)
    `KNOWN(dut.original_write[0])
    `KNOWN(dut.original_write[1])
    `KNOWN(dut.original_read[0])
    `KNOWN(dut.original_read[1])
    `KNOWN(dut.groups_unwritten)

    // Node drain
    `KNOWN(dut.u_node_store.u_drain.active)
    `KNOWN(dut.u_node_store.u_drain.word)
    `KNOWN(dut.u_node_store.drain_finished)
    `KNOWN(dut.u_node_store.node_ready)
    `KNOWN(dut.u_node_store.sram_ce)

    // Predictor
    `KNOWN(dut.u_predictor.engine_state)
    `KNOWN(dut.u_predictor.chain_position)
    `KNOWN(dut.u_predictor.next_full)
    `KNOWN(dut.u_predictor.choose_pending)
    `KNOWN(dut.u_predictor.writeback_busy)
    `KNOWN(dut.u_predictor.prefetch_active)
    `KNOWN(dut.u_predictor.cu_image)
    `KNOWN(dut.u_predictor.kept_image)
    `KNOWN(dut.u_predictor.quadrant_image)
    `KNOWN(dut.u_predictor.branch_image)
    `KNOWN(dut.u_predictor.fetch_valid)
    `KNOWN(dut.u_predictor.compare_valid)
    `KNOWN(dut.u_predictor.update_valid)
    `KNOWN(dut.u_predictor.clock_enable)

    // ACT cost
    `KNOWN(dut.u_act_cost.stage1_valid)
    `KNOWN(dut.u_act_cost.stage4_valid)
    `KNOWN(dut.u_act_cost.block_ready)
    `KNOWN(dut.u_act_cost.maxima_valid)
    `KNOWN(dut.u_act_cost.partial_valid)
    `KNOWN(dut.u_act_cost.total_valid)
    `KNOWN(dut.u_act_cost.satd_valid)
    `KNOWN(dut.u_act_cost.accumulator_rgb)
    `KNOWN(dut.u_act_cost.accumulator_ycgco)

    // East formatter
    `KNOWN(dut.u_east.state)
    `KNOWN(dut.u_east.cycle)
    `KNOWN(dut.u_east.res_rd)
    `KNOWN(dut.u_east.index_rd)
    `KNOWN(dut.u_east.node_rd)
    `KNOWN(dut.u_east.east_valid)
    `KNOWN(dut.u_east.east_side)
    `KNOWN(gated)

    $display("reset_x_tb: state check at %0.2f ns, %0d items, %0d unknown",
             $realtime, checked_items - first_item, unknown_count - first_unknown);
  endtask

  // WEST DRIVER
  // A CU of two colors in a check pattern of 8x8 squares, on a flat
  // prediction. Idle buses carry unknowns.
  localparam logic [23:0] DARK  = 24'h20_3040;
  localparam logic [23:0] LIGHT = 24'hE0_D0C0;
  localparam logic [23:0] GRAY  = 24'h80_8080;

  function automatic logic [191:0] group_pixels(int group);
    logic [191:0] pix;
    int block;
    int x;
    int y;
    block = group / 4;
    x = 4 * ((block & 1) | ((block >> 1) & 2) | ((block >> 2) & 4));
    y = 4 * (((block >> 1) & 1) | ((block >> 2) & 2) | ((block >> 3) & 4)) + group % 4;
    for (int p = 0; p < 4; p++) begin
      pix[24*p +: 24] = (((x + p) / 8 + y / 8) % 2 == 0) ? DARK : LIGHT;
      pix[96 + 24*p +: 24] = GRAY;
    end
    return pix;
  endfunction

  task automatic send_cu();
    for (int group = 0; group < 256; group++) begin
      @(negedge core_clk);
      west_hdr_valid = (group == 0);
      west_hdr = (group == 0) ? {23'd0, 1'b0, TAG} : 32'hx;
      west_pix_valid = 1'b1;
      west_pix = group_pixels(group);
      if (group == 0) begin
        header_edge = core_edges;
      end
    end
    @(negedge core_clk);
    west_hdr_valid = 1'b0;
    west_hdr = 32'hx;
    west_pix_valid = 1'b0;
    west_pix = 192'hx;
  endtask

  // REGISTER READ
  task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
    int edges;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 16) begin
      @(negedge reg_clk);
      edges++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a read of %03h", address));
    end else if (reg_rdata !== expected) begin
      fail($sformatf("read of %03h gave %h, expected %h", address, reg_rdata, expected));
    end
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 12'hx;
    edges = 0;
    while (reg_ack !== 1'b0 && edges < 16) begin
      @(negedge reg_clk);
      edges++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after a read of %03h", address));
    end
  endtask

  // WATCHDOG
  initial begin
    #20000.0;
    fail("watchdog");
    finish_run();
  end

  function automatic void finish_run();
    $display("reset_x_tb: %0d errors, %0d unknown state items, %0d reset cycles, %0d east words",
             errors, unknown_count, reset_cycles, words);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  endfunction

  // MAIN
  initial begin
    longint assert_core_edge;
    longint assert_reg_edge;

    // All unknown, every unit idle
    rst_core_n = 1'bx;
    rst_reg_n = 1'bx;
    west_hdr_valid = 1'b0;
    west_hdr = 32'hx;
    west_pix_valid = 1'b0;
    west_pix = 192'hx;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 12'hx;
    reg_wdata = 32'hx;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'hx;
    repeat (5) @(posedge core_clk);

    // Both resets, as short as the integration rules allow
    @(negedge core_clk);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    assert_core_edge = core_edges;
    assert_reg_edge = reg_edges;
    $display("reset_x_tb: resets asserted at %0.2f ns", $realtime);
    fork
      begin
        @(posedge core_clk);
        @(posedge core_clk);
        core_armed = 1'b1;
      end
      begin
        repeat (3) @(posedge reg_clk);
        reg_armed = 1'b1;
      end
    join_none
    while (core_edges - assert_core_edge < CORE_MINIMUM || reg_edges - assert_reg_edge < REG_MINIMUM) begin
      @(posedge core_clk or posedge reg_clk);
    end
    #(CORE_PERIOD / 4.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("reset_x_tb: resets low for %0d core_clk and %0d reg_clk edges",
             core_edges - assert_core_edge, reg_edges - assert_reg_edge);

    // Gates open in reset
    for (int gate = 0; gate < GATES; gate++) begin
      if (open_cycles[gate] != reset_cycles) begin
        fail($sformatf("clock gate %0d open in %0d of the %0d core_clk cycles of the synchronized reset",
                       gate, open_cycles[gate], reset_cycles));
      end
    end
    if (reset_cycles < CORE_MINIMUM - 2) begin
      fail($sformatf("synchronized core reset seen for only %0d cycles", reset_cycles));
    end

    // Known after reset
    repeat (8) @(posedge core_clk);
    if (east_valid !== 1'b0) begin
      fail($sformatf("east_valid is %b after reset", east_valid));
    end
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b after reset", reg_ack));
    end
    check_state();

    // One CU, then its whole message
    repeat (20) @(posedge core_clk);
    send_cu();
    while (core_edges < header_edge + LAST_WORD + 16) begin
      @(posedge core_clk);
    end
    if (first_word_edge != header_edge + FIRST_WORD) begin
      fail($sformatf("first east word %0d cycles after the header, expected %0d",
                     first_word_edge - header_edge, FIRST_WORD));
    end
    if (!message_done) begin
      fail($sformatf("east message not complete by cycle %0d (%0d words)", LAST_WORD, words));
    end
    check_state();
    read_register(12'h014, 32'd1);
    finish_run();
  end

endmodule
