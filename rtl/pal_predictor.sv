// Palette predictor: predictor images in four banks, the node-by-node reuse scan and the quadtree chain.
module pal_predictor #(
  parameter int COLUMNS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [10:0] slot_cycle,
  input  logic        cu_start,
  input  logic        cu_pred_reset,
  input  logic        cu_short,
  input  logic [31:0] cfg_weights,

  input  logic [20:0] node_ready,
  output logic        ns_req,
  output logic        ns_we,
  output logic [7:0]  ns_addr,
  output logic [63:0] ns_wdata,
  input  logic        ns_grant,
  input  logic [63:0] ns_rdata,

  output logic        res_valid,
  output logic [4:0]  res_node,
  output logic [19:0] res_rate,
  output logic [10:0] res_escapes,
  input  logic [3:0]  quad_split,
  input  logic        quad_valid,
  input  logic        dec_valid,
  input  logic        dec_palette,
  input  logic        dec_split32
);

  localparam int PALETTE_WORDS = (COLUMNS + 1) / 2;
  localparam int LAST_NODE = 20;

  // An image is a head (final palette) in the even bank of its pair and a
  // tail (unused older entries) in the odd bank, both in the same slot.
  typedef struct packed {
    logic       pair;
    logic [1:0] slot;
    logic [4:0] head_length;
    logic [6:0] tail_length;
  } image_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_SCAN,
    ENGINE_NEW,
    ENGINE_DONE
  } engine_t;

  // Coding order: per quadrant its four 8x8 nodes then its 16x16 node, and
  // last the 32x32 node.
  function automatic logic [4:0] coding_node(input logic [4:0] position);
    logic [4:0] node;
    case (position)
      5'd0:    node = 5'd0;
      5'd1:    node = 5'd1;
      5'd2:    node = 5'd2;
      5'd3:    node = 5'd3;
      5'd4:    node = 5'd16;
      5'd5:    node = 5'd4;
      5'd6:    node = 5'd5;
      5'd7:    node = 5'd6;
      5'd8:    node = 5'd7;
      5'd9:    node = 5'd17;
      5'd10:   node = 5'd8;
      5'd11:   node = 5'd9;
      5'd12:   node = 5'd10;
      5'd13:   node = 5'd11;
      5'd14:   node = 5'd18;
      5'd15:   node = 5'd12;
      5'd16:   node = 5'd13;
      5'd17:   node = 5'd14;
      5'd18:   node = 5'd15;
      5'd19:   node = 5'd19;
      default: node = 5'd20;
    endcase
    return node;
  endfunction

  function automatic logic [7:0] node_base(input logic [4:0] node);
    return 8'({node, 3'b000}) + 8'({node, 2'b00});
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic clock_enable;

  clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // DECLARATIONS
  logic [4:0]  chain_position;      // next node to start, in coding order
  logic        chain_live;          // chain_position names a node
  logic [4:0]  chain_node;          // node at chain_position
  logic        choose_pending;
  logic [1:0]  choose_quadrant;

  image_t      cu_image;            // S, the CU start image
  image_t      quadrant_image;      // start image of the current quadrant
  image_t      branch_image;        // running 8x8 chain of the quadrant
  image_t      node16_image;
  image_t      node32_image;
  image_t      kept_image;          // predictor left for the next CU
  logic        branch_live;
  image_t      branch_now;          // branch image with a node finishing now
  logic        branch_live_now;
  logic        node16_live;
  logic        node32_live;

  logic        next_full;
  logic [23:0] next_palette [COLUMNS];
  logic [4:0]  next_size;
  logic [10:0] next_runs;
  logic [10:0] next_escapes;
  logic        prefetch_active;
  logic        prefetch_busy;
  logic        prefetch_begin;
  logic        prefetch_issue;
  logic        prefetch_grant;
  logic [3:0]  prefetch_word;
  logic [7:0]  prefetch_address;
  logic [1:0]  return_valid;
  logic [3:0]  return_word [2];

  logic        writeback_busy;
  logic        writeback_grant;
  logic [1:0]  writeback_step;
  logic [7:0]  writeback_address;
  logic [63:0] writeback_flags;
  logic [63:0] writeback_remap;
  logic [36:0] writeback_summary;

  engine_t     engine_state;
  logic        start_node;
  logic        engine_free;
  logic        scan_exit;
  logic        new_exit;
  logic        done_fire;
  logic [4:0]  engine_node;
  image_t      selected_image;
  image_t      input_image;
  image_t      output_image;
  image_t      finished_image;
  logic [3:0]  slot_used;
  logic [1:0]  free_slot;

  logic [23:0] palette [COLUMNS];
  logic [COLUMNS-1:0] palette_valid;
  logic [COLUMNS-1:0] matched;
  logic [3:0]  remap [COLUMNS];
  logic [63:0] flags;
  logic [4:0]  node_size;
  logic [10:0] node_runs;
  logic [10:0] node_escapes;
  logic [4:0]  reused_count;
  logic        new_phase;
  logic [PALETTE_WORDS-1:0] window;        // one-hot palette word
  logic [PALETTE_WORDS-1:0] word_valid;
  logic [PALETTE_WORDS-1:0] word_last;
  logic [PALETTE_WORDS-1:0] lower_new;
  logic [PALETTE_WORDS-1:0] upper_new;
  logic        window_active;
  logic        window_last;
  logic        rate_start;

  logic        reads_done;
  logic        read_issue;
  logic        read_tail;
  logic [4:0]  read_word;
  logic [5:0]  read_position;
  logic [6:0]  read_length;
  logic        read_second;
  logic        read_segment_end;
  logic        read_final;

  logic        fetch_valid;
  logic        fetch_tail;
  logic [5:0]  fetch_position;
  logic        fetch_second;
  logic        fetch_final;
  logic        compare_valid;
  logic        compare_tail;
  logic [5:0]  compare_position;
  logic        compare_second;
  logic        compare_final;
  logic [63:0] compare_word;
  logic [COLUMNS-1:0] compare_first_match;
  logic [COLUMNS-1:0] compare_second_match;

  logic        update_valid;
  logic        update_final;
  logic [5:0]  update_position;
  logic [23:0] update_first;
  logic [23:0] update_second;
  logic        update_second_valid;
  logic [COLUMNS-1:0] update_first_match;
  logic [COLUMNS-1:0] update_second_match;
  logic        reuse_first;
  logic        reuse_second;
  logic [6:0]  tail_room;           // tail entries still allowed
  logic        keep_first;
  logic        keep_second;

  logic [23:0] window_lower;
  logic [23:0] window_upper;
  logic        window_lower_new;
  logic        window_upper_new;
  logic [23:0] pair_lower [PALETTE_WORDS];
  logic [23:0] pair_upper [PALETTE_WORDS];

  logic [23:0] head_first_entry;
  logic [23:0] head_second_entry;
  logic        head_first_valid;
  logic        head_second_valid;
  logic        head_final;
  logic        head_write;
  logic [4:0]  head_word;
  logic [47:0] head_data;
  logic [6:0]  head_count;
  logic        head_holding;
  logic        tail_final;
  logic        tail_write;
  logic [4:0]  tail_word;
  logic [47:0] tail_data;
  logic [6:0]  tail_count;
  logic        tail_holding;

  logic [19:0] rate;
  logic        rate_valid;

  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [3:0][6:0]  bank_address;
  logic        head_write_q;
  logic        tail_write_q;
  logic        write_pair;
  logic [6:0]  head_address_q;
  logic [6:0]  tail_address_q;
  logic [47:0] head_data_q;
  logic [47:0] tail_data_q;
  logic [3:0][63:0] bank_rdata;
  logic [63:0] remap_word;

  // Input image of the node about to start. A node may start in the
  // result cycle of an 8x8 node, so the finishing image stands in for the
  // branch image that it replaces at the end of that cycle.
  assign branch_now = (done_fire & ~engine_node[4]) ? finished_image : branch_image;
  assign branch_live_now = branch_live | (done_fire & ~engine_node[4]);

  always_comb begin
    if (chain_node == 5'(LAST_NODE)) begin
      selected_image = cu_image;
    end else if (chain_node[4] || chain_node[1:0] == 2'd0) begin
      selected_image = quadrant_image;
    end else begin
      selected_image = branch_now;
    end
  end

  // OUTPUT SLOT
  // The output goes to the other pair, in a slot that no live image holds.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_used[s] = 1'b0;
      if (cu_image.pair != selected_image.pair && cu_image.slot == 2'(s)) begin
        slot_used[s] = 1'b1;
      end
      if (quadrant_image.pair != selected_image.pair && quadrant_image.slot == 2'(s)) begin
        slot_used[s] = 1'b1;
      end
      if (branch_live_now && branch_now.pair != selected_image.pair && branch_now.slot == 2'(s)) begin
        slot_used[s] = 1'b1;
      end
      if (node16_live && node16_image.pair != selected_image.pair && node16_image.slot == 2'(s)) begin
        slot_used[s] = 1'b1;
      end
      if (node32_live && node32_image.pair != selected_image.pair && node32_image.slot == 2'(s)) begin
        slot_used[s] = 1'b1;
      end
    end
  end

  always_comb begin
    if (!slot_used[0]) begin
      free_slot = 2'd0;
    end else if (!slot_used[1]) begin
      free_slot = 2'd1;
    end else if (!slot_used[2]) begin
      free_slot = 2'd2;
    end else begin
      free_slot = 2'd3;
    end
  end

  // NODE START
  // A node starts once its palette sits in the next-node registers, the
  // previous node has formed its last bank word and any quadrant choice
  // is made. After an 8x8 node no choice follows, so the next node starts
  // in its result cycle. A short CU starts no further node.
  assign engine_free = (engine_state == ENGINE_IDLE) | (done_fire & ~engine_node[4]);
  assign start_node = chain_live & next_full & ~choose_pending & ~cu_short & ~cu_start & engine_free;

  // IMAGE ROLES
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cu_image <= '0;
      quadrant_image <= '0;
      branch_image <= '0;
      node16_image <= '0;
      node32_image <= '0;
      kept_image <= '0;
      branch_live <= 1'b0;
      node16_live <= 1'b0;
      node32_live <= 1'b0;
      chain_position <= 5'(LAST_NODE + 1);
      chain_live <= 1'b0;
      chain_node <= 5'(LAST_NODE);
      choose_pending <= 1'b0;
      choose_quadrant <= '0;
    end else if (cu_start) begin
      cu_image <= cu_pred_reset ? '0 : kept_image;
      quadrant_image <= cu_pred_reset ? '0 : kept_image;
      branch_live <= 1'b0;
      node16_live <= 1'b0;
      node32_live <= 1'b0;
      chain_position <= '0;
      chain_live <= 1'b1;
      chain_node <= coding_node(5'd0);
      choose_pending <= 1'b0;
    end else begin
      // The node in coding order is looked up as the position advances,
      // so the chain logic starts from registers.
      if (start_node) begin
        chain_position <= chain_position + 5'd1;
        chain_live <= chain_position != 5'(LAST_NODE);
        chain_node <= coding_node(chain_position + 5'd1);
      end

      if (done_fire) begin
        if (!engine_node[4]) begin
          branch_image <= finished_image;
          branch_live <= 1'b1;
        end else if (engine_node == 5'(LAST_NODE)) begin
          node32_image <= finished_image;
          node32_live <= 1'b1;
        end else begin
          node16_image <= finished_image;
          node16_live <= 1'b1;
          choose_pending <= 1'b1;
          choose_quadrant <= engine_node[1:0];
        end
      end

      // The decision flags the quadrant choice with quad_valid a few
      // cycles after the 16x16 result.
      if (choose_pending && quad_valid) begin
        quadrant_image <= quad_split[choose_quadrant] ? branch_image : node16_image;
        branch_live <= 1'b0;
        node16_live <= 1'b0;
        choose_pending <= 1'b0;
      end

      if (dec_valid) begin
        if (!dec_palette) begin
          kept_image <= cu_image;
        end else if (dec_split32) begin
          kept_image <= quadrant_image;
        end else begin
          kept_image <= node32_image;
        end
      end
    end
  end

  // PALETTE PREFETCH
  // Words 0 to PALETTE_WORDS-1 (colors) and word 8 (size and statistics)
  // of the next node are read into the next-node registers while the
  // current node scans.
  assign prefetch_busy = prefetch_active | (|return_valid);
  assign prefetch_begin = chain_live & ~cu_short & ~next_full & ~prefetch_busy & node_ready[chain_node];
  assign prefetch_issue = prefetch_active;
  assign prefetch_grant = ns_grant & prefetch_issue;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_word <= '0;
      return_valid <= '0;
      next_full <= 1'b0;
    end else if (cu_start) begin
      prefetch_active <= 1'b0;
      prefetch_word <= '0;
      return_valid <= '0;
      next_full <= 1'b0;
    end else begin
      if (prefetch_begin) begin
        prefetch_active <= 1'b1;
        prefetch_word <= '0;
      end else if (prefetch_grant) begin
        prefetch_active <= prefetch_word != 4'(PALETTE_WORDS);
        prefetch_word <= prefetch_word + 4'd1;
      end

      return_valid <= {return_valid[0], prefetch_grant};

      if (start_node) begin
        next_full <= 1'b0;
      end else if (return_valid[1] && return_word[1] == 4'(PALETTE_WORDS)) begin
        next_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    return_word[0] <= prefetch_word;
    return_word[1] <= return_word[0];
  end

  // Word 8 follows the last palette word.
  always_ff @(posedge gated_clk) begin
    if (prefetch_begin) begin
      prefetch_address <= node_base(chain_node);
    end else if (prefetch_grant) begin
      prefetch_address <= prefetch_address + ((prefetch_word == 4'(PALETTE_WORDS - 1)) ? 8'(9 - PALETTE_WORDS) : 8'd1);
    end
  end

  // Color of entry 2w in bits 23:0, of entry 2w+1 in bits 55:32.
  for (genvar j = 0; j < COLUMNS; j++) begin : gen_next_entry
    always_ff @(posedge gated_clk) begin
      if (return_valid[1] && return_word[1] == 4'(j / 2)) begin
        next_palette[j] <= ns_rdata[32*(j%2)+23:32*(j%2)];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (return_valid[1] && return_word[1] == 4'(PALETTE_WORDS)) begin
      next_size <= ns_rdata[4:0];
      next_runs <= ns_rdata[15:5];
      next_escapes <= ns_rdata[26:16];
    end
  end

  // RESULT WRITEBACK
  // Words 9 to 11 of a finished node are written from their own registers
  // while the next node scans, so drains that hold the node store delay
  // no scan. The prefetch goes first, since the next node start waits for
  // it and only the next node result waits for the writeback.
  assign writeback_grant = ns_grant & writeback_busy & ~prefetch_issue;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      writeback_busy <= 1'b0;
      writeback_step <= '0;
    end else if (done_fire) begin
      writeback_busy <= 1'b1;
      writeback_step <= '0;
    end else if (writeback_grant) begin
      writeback_busy <= writeback_step != 2'd2;
      writeback_step <= writeback_step + 2'd1;
    end
  end

  for (genvar j = 0; j < 16; j++) begin : gen_remap_word
    if (j < COLUMNS) begin : gen_entry
      assign remap_word[4*j+3:4*j] = remap[j];
    end else begin : gen_zero
      assign remap_word[4*j+3:4*j] = 4'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (done_fire) begin
      writeback_address <= node_base(engine_node) + 8'd9;
      writeback_flags <= flags;
      writeback_remap <= remap_word;
      writeback_summary <= {rate, node_size - reused_count, reused_count, 7'(input_image.head_length) + input_image.tail_length};
    end else if (writeback_grant) begin
      writeback_address <= writeback_address + 8'd1;
    end
  end

  // NODE STORE REQUEST
  assign ns_req = writeback_busy | prefetch_issue;
  assign ns_we = ~prefetch_issue;
  assign ns_addr = prefetch_issue ? prefetch_address : writeback_address;

  always_comb begin
    case (writeback_step)
      2'd0:    ns_wdata = writeback_flags;
      2'd1:    ns_wdata = writeback_remap;
      default: ns_wdata = {27'b0, writeback_summary};
    endcase
  end

  // ENGINE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
    end else if (cu_start) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (start_node) begin
            engine_state <= ENGINE_SCAN;
          end
        end
        ENGINE_SCAN: begin
          if (scan_exit) begin
            engine_state <= ENGINE_NEW;
          end
        end
        ENGINE_NEW: begin
          if (new_exit) begin
            engine_state <= ENGINE_DONE;
          end
        end
        default: begin
          if (start_node) begin
            engine_state <= ENGINE_SCAN;
          end else if (done_fire) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  assign scan_exit = (engine_state == ENGINE_SCAN)
                   & ((update_valid & update_final)
                     | (reads_done & ~fetch_valid & ~compare_valid & ~update_valid));
  assign done_fire = (engine_state == ENGINE_DONE) & rate_valid & ~writeback_busy;

  // NODE REGISTERS
  always_ff @(posedge gated_clk) begin
    if (start_node) begin
      engine_node <= chain_node;
      input_image <= selected_image;
      output_image.pair <= ~selected_image.pair;
      output_image.slot <= free_slot;
      output_image.head_length <= '0;
      output_image.tail_length <= '0;
      node_size <= next_size;
      node_runs <= next_runs;
      node_escapes <= next_escapes;
      for (int w = 0; w < PALETTE_WORDS; w++) begin
        word_valid[w] <= 5'(2 * w) < next_size;
        word_last[w] <= 5'(2 * w) < next_size && 5'(2 * w + 2) >= next_size;
      end
      for (int j = 0; j < COLUMNS; j++) begin
        palette[j] <= next_palette[j];
        palette_valid[j] <= 5'(j) < next_size;
      end
    end
  end

  always_comb begin
    finished_image = output_image;
    finished_image.head_length = 5'(head_count);
    finished_image.tail_length = tail_count;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rate_start <= 1'b0;
    end else begin
      rate_start <= start_node;
    end
  end

  // READ SEQUENCE
  // Head words first, then tail words, one word (two entries) a cycle.
  assign read_issue = (engine_state == ENGINE_SCAN) & ~reads_done;
  assign read_length = read_tail ? input_image.tail_length : 7'(input_image.head_length);
  assign read_second = 7'({read_word, 1'b1}) < read_length;
  assign read_segment_end = 7'({read_word, 1'b0}) + 7'd2 >= read_length;
  assign read_final = read_segment_end & (read_tail | input_image.tail_length == 7'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reads_done <= 1'b1;
    end else if (start_node) begin
      reads_done <= selected_image.head_length == 5'd0 && selected_image.tail_length == 7'd0;
      read_tail <= selected_image.head_length == 5'd0;
      read_word <= '0;
      read_position <= '0;
    end else if (read_issue) begin
      if (read_final) begin
        reads_done <= 1'b1;
      end else if (read_segment_end) begin
        read_tail <= 1'b1;
        read_word <= '0;
      end else begin
        read_word <= read_word + 5'd1;
      end
      read_position <= read_position + 6'd1 + 6'(read_second);
    end
  end

  // BANK WRITES
  // Head and tail words go to the banks from registers, one cycle after
  // the packers form them. A node forms its last word before it leaves the
  // new-color phase, so the bank takes it by the next node's start cycle,
  // ahead of that node's first read.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      head_write_q <= 1'b0;
      tail_write_q <= 1'b0;
    end else begin
      head_write_q <= head_write;
      tail_write_q <= tail_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_pair <= output_image.pair;
    head_address_q <= {output_image.slot, head_word};
    tail_address_q <= {output_image.slot, tail_word};
    head_data_q <= head_data;
    tail_data_q <= tail_data;
  end

  // BANKS
  // During a node the input pair is only read and the output pair only
  // written, so a bank takes the write address only when it is written.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = read_issue & (input_image.pair == b[1]) & (read_tail == b[0]);
      if (b[0]) begin
        bank_write[b] = tail_write_q & (write_pair == b[1]);
        bank_address[b] = bank_write[b] ? tail_address_q : {input_image.slot, read_word};
      end else begin
        bank_write[b] = head_write_q & (write_pair == b[1]);
        bank_address[b] = bank_write[b] ? head_address_q : {input_image.slot, read_word};
      end
    end
  end

  // Even banks hold heads, odd banks tails.
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic [63:0] bank_wdata;

    if (b % 2 == 1) begin : gen_tail
      assign bank_wdata = {16'b0, tail_data_q};
    end else begin : gen_head
      assign bank_wdata = {16'b0, head_data_q};
    end

    sram_128x64 u_bank (
      .clk   (gated_clk),
      .rst_n (rst_n),
      .ce    (bank_read[b] | bank_write[b]),
      .we    (bank_write[b]),
      .addr  (bank_address[b]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // READ PIPELINE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      fetch_valid <= read_issue;
      compare_valid <= fetch_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_tail <= read_tail;
    fetch_position <= read_position;
    fetch_second <= read_second;
    fetch_final <= read_final;
    compare_tail <= fetch_tail;
    compare_position <= fetch_position;
    compare_second <= fetch_second;
    compare_final <= fetch_final;
  end

  // COMPARE
  // Both entries of the word against every palette color, exact match.
  assign compare_word = bank_rdata[{input_image.pair, compare_tail}];

  for (genvar j = 0; j < COLUMNS; j++) begin : gen_compare
    assign compare_first_match[j] = compare_valid & palette_valid[j] & (compare_word[23:0] == palette[j]);
    assign compare_second_match[j] = compare_valid & compare_second & palette_valid[j] & (compare_word[47:24] == palette[j]);
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= compare_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    update_final <= compare_final;
    update_position <= compare_position;
    update_first <= compare_word[23:0];
    update_second <= compare_word[47:24];
    update_second_valid <= compare_second;
    update_first_match <= compare_first_match;
    update_second_match <= compare_second_match;
  end

  // UPDATE
  assign reuse_first = |update_first_match;
  assign reuse_second = |update_second_match;
  assign keep_first = update_valid & ~reuse_first & (tail_room != 7'd0);
  assign keep_second = update_valid & update_second_valid & ~reuse_second & (tail_room > 7'(keep_first));

  // The tail room is counted down with the kept entries, in step with the
  // tail packer's count, so the keep decisions start from a register.
  always_ff @(posedge gated_clk) begin
    if (start_node) begin
      tail_room <= 7'd64 - 7'(next_size);
    end else begin
      tail_room <= tail_room - 7'(keep_first) - 7'(keep_second);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_node) begin
      flags <= '0;
      matched <= '0;
      reused_count <= '0;
    end else if (update_valid) begin
      flags <= flags | (64'(reuse_first) << update_position) | (64'(reuse_second) << (update_position + 6'd1));
      matched <= matched | update_first_match | update_second_match;
      reused_count <= reused_count + 5'(reuse_first) + 5'(reuse_second);
    end
  end

  // NEW COLORS
  // After the scan, the palette is walked two entries a cycle and every
  // entry not found in the predictor is appended to the head.
  assign new_phase = engine_state == ENGINE_NEW;
  assign window_active = new_phase & (|(window & word_valid));
  assign window_last = new_phase & (|(window & word_last));

  for (genvar w = 0; w < PALETTE_WORDS; w++) begin : gen_window
    assign pair_lower[w] = palette[2*w];
    assign lower_new[w] = palette_valid[2*w] & ~matched[2*w];
    if (2 * w + 1 < COLUMNS) begin : gen_upper
      assign pair_upper[w] = palette[2*w+1];
      assign upper_new[w] = palette_valid[2*w+1] & ~matched[2*w+1];
    end else begin : gen_no_upper
      assign pair_upper[w] = '0;
      assign upper_new[w] = 1'b0;
    end
  end

  // The window is one-hot, so the word select is a single AND-OR.
  always_comb begin
    window_lower = '0;
    window_upper = '0;
    for (int w = 0; w < PALETTE_WORDS; w++) begin
      window_lower = window_lower | ({24{window[w]}} & pair_lower[w]);
      window_upper = window_upper | ({24{window[w]}} & pair_upper[w]);
    end
  end

  assign window_lower_new = new_phase & (|(window & lower_new));
  assign window_upper_new = new_phase & (|(window & upper_new));

  always_ff @(posedge gated_clk) begin
    if (start_node) begin
      window <= PALETTE_WORDS'(1);
    end else if (new_phase) begin
      window <= window << 1;
    end
  end

  // REMAP
  // A reused entry takes its rank among the reused entries, a new entry
  // the next place after them.
  for (genvar j = 0; j < COLUMNS; j++) begin : gen_remap
    always_ff @(posedge gated_clk) begin
      if (start_node) begin
        remap[j] <= '0;
      end else if (update_valid && update_first_match[j]) begin
        remap[j] <= head_count[3:0];
      end else if (update_valid && update_second_match[j]) begin
        remap[j] <= head_count[3:0] + 4'(reuse_first);
      end else if (new_phase && window[j/2]) begin
        if (j % 2 == 0 && lower_new[j/2]) begin
          remap[j] <= head_count[3:0];
        end
        if (j % 2 == 1 && upper_new[j/2]) begin
          remap[j] <= head_count[3:0] + 4'(lower_new[j/2]);
        end
      end
    end
  end

  // HEAD AND TAIL WRITERS
  assign head_first_entry = new_phase ? window_lower : update_first;
  assign head_second_entry = new_phase ? window_upper : update_second;
  assign head_first_valid = new_phase ? window_lower_new : reuse_first;
  assign head_second_valid = new_phase ? window_upper_new : reuse_second;
  assign head_final = new_phase & (window_last | ~window_active);
  assign tail_final = (update_valid & update_final) | new_phase;

  pal_packer u_head (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clear        (start_node),
    .first_entry  (head_first_entry),
    .first_valid  (head_first_valid),
    .second_entry (head_second_entry),
    .second_valid (head_second_valid),
    .final_word   (head_final),
    .write        (head_write),
    .write_word   (head_word),
    .write_data   (head_data),
    .count        (head_count),
    .holding_next (head_holding)
  );

  pal_packer u_tail (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clear        (start_node),
    .first_entry  (update_first),
    .first_valid  (keep_first),
    .second_entry (update_second),
    .second_valid (keep_second),
    .final_word   (tail_final),
    .write        (tail_write),
    .write_word   (tail_word),
    .write_data   (tail_data),
    .count        (tail_count),
    .holding_next (tail_holding)
  );

  assign new_exit = new_phase & (window_last | ~window_active) & ~head_holding & ~tail_holding;

  // RATE
  pal_rate u_rate (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .start      (rate_start),
    .runs       (node_runs),
    .escapes    (node_escapes),
    .size       (node_size),
    .reused     (reused_count),
    .weights    (cfg_weights),
    .finish     (scan_exit),
    .rate       (rate),
    .rate_valid (rate_valid)
  );

  // DECISION INTERFACE
  assign res_valid = done_fire;
  assign res_node = engine_node;
  assign res_rate = rate;
  assign res_escapes = node_escapes;

  // CLOCK ENABLE
  // The clock runs while any work is open, and for the events that change
  // state from idle: a CU start, the decision, and a node whose words have
  // reached the store.
  assign clock_enable = cu_start
                      | dec_valid
                      | (engine_state != ENGINE_IDLE)
                      | choose_pending
                      | writeback_busy
                      | prefetch_busy
                      | (chain_live & ~cu_short & (next_full | node_ready[chain_node]));

`ifndef SYNTHESIS
  // BANK CHECKS
  // Every bank word read must have been written since its image slot was
  // last handed out, and no bank takes a read and a write in one cycle.
  logic [127:0] written [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        written[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (start_node && b[1] != selected_image.pair) begin
          for (int word = 0; word < 32; word++) begin
            written[b][{free_slot, 5'(word)}] <= 1'b0;
          end
        end
        if (bank_write[b]) begin
          written[b][bank_address[b]] <= 1'b1;
        end
        if (bank_read[b]) begin
          assert (written[b][bank_address[b]])
            else $error("pal_predictor: bank %0d word %0d read before it was written in this image", b, bank_address[b]);
        end
        assert (!(bank_read[b] && bank_write[b]))
          else $error("pal_predictor: bank %0d read and written in one cycle", b);
      end
      assert (!(start_node && (head_write || tail_write)))
        else $error("pal_predictor: bank word still forming at a node start");
    end
  end

  // CHAIN CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (slot_cycle == 11'd1256) begin
        assert (engine_state == ENGINE_IDLE && !writeback_busy && !choose_pending)
          else $error("pal_predictor: chain still busy at slot cycle 1256");
        assert (cu_short || chain_position == 5'(LAST_NODE + 1))
          else $error("pal_predictor: chain stopped at position %0d by slot cycle 1256", chain_position);
      end
      if (start_node) begin
        assert (!(&slot_used))
          else $error("pal_predictor: no free image slot");
      end
      if (done_fire) begin
        assert (5'(head_count) == node_size)
          else $error("pal_predictor: head length %0d differs from palette size %0d", head_count, node_size);
      end
      if (update_valid) begin
        assert (!(|(update_first_match & update_second_match)) && !(|((update_first_match | update_second_match) & matched)))
          else $error("pal_predictor: palette entry matched twice");
        assert ($onehot0(update_first_match) && $onehot0(update_second_match))
          else $error("pal_predictor: predictor entry matches two palette entries");
      end
      if (cu_start) begin
        assert (engine_state == ENGINE_IDLE && !writeback_busy && !prefetch_busy)
          else $error("pal_predictor: CU start while the chain is busy");
      end
    end
  end
`endif

endmodule
