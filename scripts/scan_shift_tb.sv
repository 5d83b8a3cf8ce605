// Scan shift testbench: a pseudo-random stream through every chain of the netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int CHECKED = 256;   // bits checked per chain

  logic          clock = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          east_valid;
  logic [127:0]  east_data;
  logic [15:0]   east_side;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  // One tester clock drives both clock pins in shift.
  salmon_pal dut (
    .core_clk       (clock),
    .reg_clk        (clock),
    .rst_core_n     (1'b1),
    .rst_reg_n      (1'b1),
    .west_hdr_valid (1'b0),
    .west_hdr       (32'd0),
    .west_pix_valid (1'b0),
    .west_pix       (192'd0),
    .east_valid     (east_valid),
    .east_data      (east_data),
    .east_side      (east_side),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (12'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN LENGTHS
  // Flops per chain, from the stitch's chain file. Each SDFH flop inverts, so
  // a chain of odd length delivers its input inverted.
  int lengths [CHAINS];
  int longest;
  bit sent [CHAINS][MAX_LENGTH + CHECKED];

  initial begin
    string file;
    if (!$value$plusargs("lengths=%s", file)) begin
      $display("FAIL scan shift: no +lengths file");
      $finish;
    end
    $readmemh(file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("FAIL scan shift: chain %0d has length %0d in %s", chain, lengths[chain], file);
        $finish;
      end
      longest = longest > lengths[chain] ? longest : lengths[chain];
    end
  end

  always #5 clock = ~clock;

  // SHIFT
  // The input changes on the falling edge, and the output is sampled there,
  // after the rising edge at which the chain last moved. Each chain gets
  // random runs of 2 to 17 equal bits, because a fresh random bit each cycle
  // toggles half the flops and their logic cones, which took 14 minutes on
  // the full-size netlist. A chain one flop too long or too short still
  // shows at every run edge, and an odd flop count inverts every bit.
  int unsigned seed = 32'h5a17_c3e9;
  int errors [CHAINS];
  int checked [CHAINS];
  int run_left [CHAINS];
  bit level [CHAINS];

  initial begin
    int cycles;
    #1;
    cycles = longest + CHECKED;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int from;
        bit expected;
        from = cycle - lengths[chain];
        if (from >= 0) begin
          expected = sent[chain][from] ^ (lengths[chain] % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        if (run_left[chain] == 0) begin
          seed = seed * 1103515245 + 12345;
          level[chain] = ~level[chain];
          run_left[chain] = 2 + seed[19:16];
        end
        run_left[chain]--;
        sent[chain][cycle] = level[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    begin
      int failed;
      int wrong;
      int fewest;
      int shortest;
      string broken;
      failed = 0;
      wrong = 0;
      fewest = cycles;
      shortest = longest;
      broken = "";
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, lengths[chain], checked[chain], errors[chain]);
        fewest = checked[chain] < fewest ? checked[chain] : fewest;
        shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
        wrong += errors[chain];
        if (errors[chain] != 0 || checked[chain] == 0) begin
          failed++;
          broken = {broken, $sformatf(" %0d", chain)};
        end
      end
      if (failed) begin
        $display("FAIL scan shift: %0d of %0d chains broken (chain%s), %0d bits wrong", failed, CHAINS, broken, wrong);
      end else begin
        $display("PASS scan shift: %0d chains of %0d to %0d flops, %0d shift cycles, at least %0d bits out of each chain, none wrong",
                 CHAINS, shortest, longest, cycles, fewest);
      end
    end
    $finish;
  end

endmodule
