// Memory traffic checker of salmon_pal, holding every macro access to the schedule and pass plan.

// MACRO PINS
// Each macro's tap copies its pins here at every edge of the macro's own
// clock and toggles its tick, so the checker reads a cycle's pins one
// core_clk edge after that cycle, and sees no access where a clock gate
// held the macro's clock.
package salmon_pal_macro_pins;

  localparam int ROLES           = 11;
  localparam int ORIGINALS_EVEN  = 0;
  localparam int ORIGINALS_ODD   = 1;
  localparam int RGB_RESIDUALS   = 2;
  localparam int YCGCO_RESIDUALS = 3;
  localparam int NODE_STORE      = 4;
  localparam int BANK0           = 5;
  localparam int INDEX_LOW       = 9;
  localparam int INDEX_HIGH      = 10;

  bit           enable     [ROLES];
  bit           write      [ROLES];
  logic [7:0]   address    [ROLES];
  logic [127:0] write_data [ROLES];
  bit           tick       [ROLES];
  bit           present    [ROLES];

  function automatic string role_name(int role);
    case (role)
      ORIGINALS_EVEN:  return "originals, even half";
      ORIGINALS_ODD:   return "originals, odd half";
      RGB_RESIDUALS:   return "RGB residuals";
      YCGCO_RESIDUALS: return "YCgCo residuals";
      NODE_STORE:      return "node store";
      INDEX_LOW:       return "index store, low macro";
      INDEX_HIGH:      return "index store, high macro";
      default:         return $sformatf("predictor bank %0d", role - BANK0);
    endcase
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The instance path names the role, in RTL and in both netlists, where the
  // flattened wrappers leave escaped names such as \g_originals[0].u_originals.u_macro.
  function automatic int role_of(string path);
    if (contains(path, "g_originals[0].")) return ORIGINALS_EVEN;
    if (contains(path, "g_originals[1].")) return ORIGINALS_ODD;
    if (contains(path, "u_rgb_residuals.")) return RGB_RESIDUALS;
    if (contains(path, "u_ycgco_residuals.")) return YCGCO_RESIDUALS;
    if (contains(path, "u_node_store.")) return NODE_STORE;
    for (int bank = 0; bank < 4; bank++) begin
      if (contains(path, $sformatf("gen_bank[%0d].", bank))) return BANK0 + bank;
    end
    if (contains(path, "u_index_low.")) return INDEX_LOW;
    if (contains(path, "u_index_high.")) return INDEX_HIGH;
    return -1;
  endfunction

endpackage

// MACRO TAP
module salmon_pal_macro_tap (
  input logic         clock,
  input logic         enable,
  input logic         write,
  input logic [7:0]   address,
  input logic [127:0] write_data
);

  int role;

  initial begin
    role = salmon_pal_macro_pins::role_of($sformatf("%m"));
    if (role < 0) begin
      $error("memory check: macro %m has no role in the memory plan");
    end
  end

  always @(posedge clock) begin
    if (role >= 0) begin
      salmon_pal_macro_pins::enable[role]     <= enable;
      salmon_pal_macro_pins::write[role]      <= write;
      salmon_pal_macro_pins::address[role]    <= address;
      salmon_pal_macro_pins::write_data[role] <= write_data;
      salmon_pal_macro_pins::tick[role]       <= !salmon_pal_macro_pins::tick[role];
      salmon_pal_macro_pins::present[role]    <= 1'b1;
    end
  end

endmodule

// WRAPPER READ DATA
// Bound into the SRAM wrappers, which exist in RTL only: both netlists are
// flat, so this check is active in RTL runs and absent in gate runs.
module salmon_pal_read_data_check (
  input logic         clock,
  input logic         reset_n,
  input logic         enable,
  input logic         write,
  input logic [7:0]   address,
  input logic [127:0] write_data,
  input logic [127:0] read_data
);

  logic [127:0] shadow [256];
  bit           known  [256];
  int           reset_edges;
  bit           armed;
  int           reported;
  int           reads_seen;
  string        path;
  logic [127:0] previous;
  bit           issued1, issued2;
  bit           known1, known2;
  logic [127:0] word1, word2;
  bit           reset1, reset2;

  initial begin
    path        = $sformatf("%m");
    reset_edges = 0;
    armed       = 1'b0;
    reported    = 0;
    reads_seen  = 0;
    issued1     = 1'b0;
    issued2     = 1'b0;
    reset1      = 1'b0;
    reset2      = 1'b0;
    for (int word = 0; word < 256; word++) begin
      known[word] = 1'b0;
    end
  end

  function automatic void fail(string text);
    reported++;
    if (reported <= 10) begin
      $error("memory check: %s: %s", path, text);
    end
  endfunction

  always @(posedge clock) begin
    // Read data of this cycle
    if (armed) begin
      if (issued2) begin
        reads_seen++;
      end
      if (issued2 && !(reset1 || reset2)) begin
        if (known2 && read_data !== word2) begin
          fail($sformatf("read data %h two cycles after a read, expected the word read, %h", read_data, word2));
        end
      end else if (issued2) begin
        if (read_data !== previous && !(known2 && read_data === word2)) begin
          fail($sformatf("read data %h across a core reset is neither the word read nor the word held", read_data));
        end
      end else if (read_data !== previous) begin
        fail($sformatf("read data changed from %h to %h with no read two cycles before", previous, read_data));
      end
    end
    previous = read_data;

    // Access of this cycle
    issued2 = issued1;
    known2  = known1;
    word2   = word1;
    issued1 = enable && !write;
    known1  = known[address];
    word1   = shadow[address];
    if (enable && write) begin
      shadow[address] = write_data;
      known[address]  = 1'b1;
    end

    // Core reset at the two edges after a read
    reset2 = reset1;
    reset1 = !reset_n;
    reset_edges = reset_n ? reset_edges : reset_edges + 1;
    if (reset_edges >= 2 && reset_n) begin
      armed = 1'b1;
    end
  end

  // SUMMARY
  final begin
    $display("memory check: read data, %s, %0d reads, %0d misses", path, reads_seen, reported);
  end

endmodule

// SCHEDULE CHECK
module salmon_pal_memory_check (
  input logic         core_clk,
  input logic         rst_core_n,
  input logic         west_hdr_valid,
  input logic         west_pix_valid,
  input logic [191:0] west_pix,
  input logic         east_valid,
  input logic [127:0] east_data,
  input logic [15:0]  east_side
);

  import salmon_pal_macro_pins::*;

  localparam int SLOT       = 1536;
  localparam int LATENCY    = 1264;
  localparam int PORT_AHEAD = 2;     // slot counter behind the west port

  // Schedule, in slot cycles
  localparam int INGEST_LAST     = 383;
  localparam int FILL_FIRST      = 384;
  localparam int INLINE_LAST     = 642;
  localparam int READ16          = 387;
  localparam int WRITE16         = 392;
  localparam int READ32          = 648;
  localparam int WRITE32         = 653;
  localparam int CHAIN_LAST      = 1256;
  localparam int EAST_FIRST      = 1257;
  localparam int EAST_LAST       = 1535;
  localparam int INDEX_READ      = 1257;
  localparam int ESCAPE_LAST     = 1796;
  localparam int RESIDUAL_WORD   = 1263;   // RESIDUAL word 0 at the port
  localparam int READ_LATENCY    = 2;

  localparam int NONE  = 0;
  localparam int READ  = 1;
  localparam int WRITE = 2;

  // Deferred accesses, judged once the HEADER word gives the mode
  localparam int LATE_INDEX    = 0;
  localparam int LATE_ESCAPE   = 1;
  localparam int LATE_RESIDUAL = 2;
  localparam int LATE_EAST     = 3;

  typedef struct {
    int   kind;
    int   role;
    int   slot;
    bit   enable;
    bit   write;
    int   address;
  } late_t;

  // RESET MODEL
  // Two stages, cleared at once by the pin and released two edges after it.
  bit stage1, stage2;

  always @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // CU RECORDS
  // Two CUs at most are in flight: the one in its slot and the previous one
  // in its escape phase. Record k holds CU number k modulo two.
  bit           used         [2];
  longint       start        [2];
  longint       stop         [2];
  int           groups       [2];
  bit           closed       [2];
  bit           short_known  [2];
  bit           is_short     [2];
  int           arrival      [2][256];
  logic [95:0]  pixels       [2][256];
  int           own_half     [2];
  int           half_needed  [2];
  int           inline_next  [2];
  int           node_output  [2][21];
  logic [8:0]   drain_words  [2][21];
  int           residual_next[2][2];
  logic [3:0]   inline_flags [2][256];
  logic [19:0]  inline_index [2][256];
  logic [15:0]  copy16_upper [2][256];
  logic [11:0]  flags        [2][256];
  bit           mode_known   [2];
  bit           palette      [2];
  bit           ycgco        [2];
  bit           split32      [2];
  logic [3:0]   split16      [2];
  int           read_position[2];
  int           write_position[2];
  bit           palette_read [2][21];
  logic [2:0]   result_words [2][21];
  int           escape_last  [2];
  bit           escape_read  [2][256];
  int           escape_words [2];
  int           residual_first[2][2];
  int           residual_count[2][2];
  late_t        late         [2][$];

  bit           have_cu;
  int           current;
  bit           armed;
  int           reset_edges;
  longint       cycle;
  bit           up_previous;
  bit           up_previous2;
  int           reported;
  bit           bank_written [4][128];
  int           cus_seen;
  longint       accesses_seen;

  initial begin
    have_cu      = 1'b0;
    current      = 0;
    armed        = 1'b0;
    reset_edges  = 0;
    cycle        = 0;
    up_previous  = 1'b0;
    up_previous2 = 1'b0;
    reported     = 0;
    cus_seen     = 0;
    accesses_seen = 0;
    for (int k = 0; k < 2; k++) begin
      used[k] = 1'b0;
    end
    clear_banks();
  end

  function automatic void fail(string text);
    reported++;
    if (reported <= 20) begin
      $error("memory check: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void clear_banks();
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 128; word++) begin
        bank_written[bank][word] = 1'b0;
      end
    end
  endfunction

  // NODES
  // Node n owns node store words 12n to 12n+11. Its place in coding order
  // is quadrant by quadrant, four 8x8 nodes and then the 16x16 node.
  function automatic int coding_position(int node);
    if (node < 16) begin
      return 5 * (node / 4) + node % 4;
    end
    if (node < 20) begin
      return 5 * (node - 16) + 4;
    end
    return 20;
  endfunction

  function automatic bit in_store(int k, int node, int slot);
    return node_output[k][node] >= 0 && slot >= node_output[k][node] + 11;
  endfunction

  function automatic bit is_leaf(int k, int node);
    if (!split32[k]) begin
      return node == 20;
    end
    if (node < 16) begin
      return split16[k][node / 4];
    end
    if (node < 20) begin
      return !split16[k][node - 16];
    end
    return 1'b0;
  endfunction

  function automatic int leaf_depth(int k, int group);
    if (!split32[k]) begin
      return 2;
    end
    return split16[k][group / 64] ? 0 : 1;
  endfunction

  function automatic string access_text(bit is_write);
    if (is_write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string cu_text(int k);
    return $sformatf("CU accepted in cycle %0d", start[k]);
  endfunction

  // PORT EVENTS
  function automatic void accept(longint now);
    int k;
    int previous;
    previous = current;
    k = have_cu ? 1 - current : 0;
    used[k]         = 1'b1;
    start[k]        = now;
    cus_seen++;
    stop[k]         = 64'h7FFF_FFFF_FFFF_FFFF;
    groups[k]       = 0;
    closed[k]       = 1'b0;
    short_known[k]  = 1'b0;
    is_short[k]     = 1'b0;
    own_half[k]     = -1;
    half_needed[k]  = (have_cu && used[previous] && own_half[previous] >= 0) ? 1 - own_half[previous] : -1;
    inline_next[k]  = 0;
    for (int node = 0; node < 21; node++) begin
      node_output[k][node]  = -1;
      drain_words[k][node]  = '0;
      palette_read[k][node] = 1'b0;
      result_words[k][node] = '0;
    end
    for (int node = 16; node < 20; node++) begin
      node_output[k][node] = 455 + 64 * (node - 16);
    end
    node_output[k][20] = 908;
    for (int domain = 0; domain < 2; domain++) begin
      residual_next[k][domain]  = 0;
      residual_first[k][domain] = -1;
      residual_count[k][domain] = 0;
    end
    mode_known[k]     = 1'b0;
    palette[k]        = 1'b0;
    ycgco[k]          = 1'b0;
    split32[k]        = 1'b0;
    split16[k]        = '0;
    read_position[k]  = 0;
    write_position[k] = 0;
    escape_last[k]    = -1;
    for (int group = 0; group < 256; group++) begin
      escape_read[k][group] = 1'b0;
    end
    escape_words[k]   = 0;
    late[k].delete();
    current = k;
    have_cu = 1'b1;
  endfunction

  function automatic void add_group(longint now, logic [95:0] group_pixels);
    int k;
    k = current;
    arrival[k][groups[k]] = int'(now - start[k]);
    pixels[k][groups[k]]  = group_pixels;
    groups[k]++;
  endfunction

  function automatic void abandon(longint now);
    for (int k = 0; k < 2; k++) begin
      if (used[k] && stop[k] > now) begin
        stop[k] = now;
        late[k].delete();
      end
    end
    have_cu = 1'b0;
  endfunction

  function automatic void west_events(longint now);
    int k;
    k = current;
    if (west_hdr_valid) begin
      if (!have_cu || now - start[k] >= SLOT) begin
        accept(now);
        if (west_pix_valid) begin
          add_group(now, west_pix[95:0]);
        end
      end else begin
        closed[k] = 1'b1;
      end
    end else if (west_pix_valid && have_cu && !closed[k] && groups[k] < 256 && now - start[k] <= INGEST_LAST) begin
      add_group(now, west_pix[95:0]);
    end
    k = current;
    if (have_cu && !short_known[k] && now - start[k] == INGEST_LAST + 1) begin
      short_known[k] = 1'b1;
      is_short[k]    = groups[k] < 256;
      if (is_short[k]) begin
        for (int node = 16; node < 21; node++) begin
          node_output[k][node] = -1;
        end
      end
      for (int group = groups[k]; group < 256; group++) begin
        pixels[k][group] = '0;
      end
    end
  endfunction

  function automatic void east_events(longint now);
    int found;
    found = -1;
    if (!(east_valid && east_side[2:0] == 3'd0)) begin
      return;
    end
    for (int k = 0; k < 2; k++) begin
      if (used[k] && now < stop[k] && now - start[k] == LATENCY) begin
        found = k;
      end
    end
    if (found < 0) begin
      fail("HEADER word with no CU accepted 1,264 cycles before");
      return;
    end
    mode_known[found] = 1'b1;
    palette[found]    = east_data[8];
    ycgco[found]      = east_data[9];
    split32[found]    = east_data[11];
    split16[found]    = east_data[15:12];
    if (east_data[10] != is_short[found]) begin
      fail($sformatf("%s: HEADER short bit %0d, but %0d groups arrived in its window",
                     cu_text(found), east_data[10], groups[found]));
    end
    escape_words[found] = 0;
    if (palette[found]) begin
      for (int group = 0; group < 256; group++) begin
        if (flags[found][group][4 * leaf_depth(found, group) +: 4] != 4'd0) begin
          escape_words[found]++;
        end
      end
    end
    foreach (late[found][index]) begin
      judge_late(found, late[found][index]);
    end
    late[found].delete();
  endfunction

  // DEFERRED ACCESSES
  function automatic void judge_late(int k, late_t item);
    string where;
    where = $sformatf("%s, slot cycle %0d, %s", cu_text(k), item.slot, role_name(item.role));
    case (item.kind)
      LATE_INDEX: begin
        if (palette[k]) begin
          if (!(item.enable && !item.write && item.address == item.slot - INDEX_READ)) begin
            fail($sformatf("%s: palette mode reads word %0d here; seen enable %0d write %0d word %0d",
                           where, item.slot - INDEX_READ, item.enable, item.write, item.address));
          end
        end else if (item.enable) begin
          fail($sformatf("%s: access to word %0d in a residual-mode CU, whose index store is never read",
                         where, item.address));
        end
      end
      LATE_ESCAPE: begin
        if (!palette[k]) begin
          fail($sformatf("%s: escape phase read of word %0d in a residual-mode CU", where, item.address));
        end else if (item.address <= escape_last[k]) begin
          fail($sformatf("%s: escape phase read of word %0d after word %0d, not in arrival order",
                         where, item.address, escape_last[k]));
        end else if (escape_words[k] == 0) begin
          fail($sformatf("%s: escape phase read of word %0d in a CU whose leaves have no escape", where, item.address));
        end
        escape_last[k] = item.address;
        escape_read[k][item.address] = 1'b1;
      end
      // Residual reads run one a cycle, and the first one comes early enough
      // for word 0 to reach the port in its cycle.
      LATE_RESIDUAL: begin
        int domain;
        domain = item.role - RGB_RESIDUALS;
        if (palette[k]) begin
          fail($sformatf("%s: read of word %0d in a palette-mode CU", where, item.address));
        end else if (residual_count[k][domain] == 0) begin
          if (item.address != 0 || item.slot + READ_LATENCY > RESIDUAL_WORD) begin
            fail($sformatf("%s: first residual read is of word %0d, and word 0 must reach the port in slot cycle %0d",
                           where, item.address, RESIDUAL_WORD));
          end
          residual_first[k][domain] = item.slot;
        end else if (item.address != residual_count[k][domain]
                     || item.slot != residual_first[k][domain] + residual_count[k][domain]) begin
          fail($sformatf("%s: read of word %0d breaks the one-a-cycle read from slot cycle %0d",
                         where, item.address, residual_first[k][domain]));
        end
        residual_count[k][domain]++;
      end
      LATE_EAST: begin
        int node;
        node = item.address / 12;
        if (!palette[k]) begin
          fail($sformatf("%s: east read of word %0d in a residual-mode CU", where, item.address));
        end else if (node > 20 || !is_leaf(k, node)) begin
          fail($sformatf("%s: east read of word %0d, node %0d, which is not a leaf", where, item.address, node));
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void defer(int k, int kind, int role, int slot, bit enable_pin, bit write_pin, int address_pin);
    late_t item;
    item.kind    = kind;
    item.role    = role;
    item.slot    = slot;
    item.enable  = enable_pin;
    item.write   = write_pin;
    item.address = address_pin;
    if (mode_known[k]) begin
      judge_late(k, item);
    end else begin
      late[k].push_back(item);
    end
  endfunction

  // ACCESSES OF THE CYCLE
  bit           access_enable  [ROLES];
  bit           access_write   [ROLES];
  logic [7:0]   access_address [ROLES];
  logic [127:0] access_data    [ROLES];
  bit           tick_seen      [ROLES];

  function automatic void take_pins();
    for (int role = 0; role < ROLES; role++) begin
      access_enable[role]  = enable[role] && tick[role] != tick_seen[role];
      access_write[role]   = write[role];
      access_address[role] = address[role];
      access_data[role]    = write_data[role];
      tick_seen[role]      = tick[role];
    end
  endfunction

  // PLANNED ACCESSES
  int  expect_kind    [ROLES];
  int  expect_address [ROLES];
  int  expect_record  [ROLES];
  int  expect_pass    [ROLES];
  bit  handled        [ROLES];

  localparam int PASS_INLINE = 0;
  localparam int PASS_READ16 = 1;
  localparam int PASS_COPY16 = 2;
  localparam int PASS_READ32 = 3;
  localparam int PASS_COPY32 = 4;
  localparam int PASS_DRAIN  = 5;

  function automatic void plan(int role, int kind, int address_value, int k, int pass);
    if (expect_kind[role] != NONE) begin
      fail($sformatf("%s: two planned accesses in one cycle", role_name(role)));
    end
    expect_kind[role]    = kind;
    expect_address[role] = address_value;
    expect_record[role]  = k;
    expect_pass[role]    = pass;
  endfunction

  function automatic int half_role(int half);
    return half == 0 ? ORIGINALS_EVEN : ORIGINALS_ODD;
  endfunction

  // The own half is learnt from the CU's first in-line write, and it
  // alternates from one CU to the next until a core reset.
  function automatic void learn_half(int k, int group);
    int seen;
    seen = -1;
    for (int half = 0; half < 2; half++) begin
      int role;
      role = half_role(half);
      if (access_enable[role] && access_write[role] && access_address[role] == 8'(group)) begin
        seen = half;
      end
    end
    if (seen < 0) begin
      return;
    end
    if (half_needed[k] >= 0 && seen != half_needed[k]) begin
      fail($sformatf("%s: in-line writes go to the %s, the previous CU's own half",
                     cu_text(k), role_name(half_role(seen))));
    end
    own_half[k] = seen;
  endfunction

  function automatic void plan_record(int k, int slot);
    int node;
    bit full;
    full = short_known[k] && !is_short[k];

    // In-line pass, own half
    if (inline_next[k] < groups[k] && slot == arrival[k][inline_next[k]] + 3) begin
      if (own_half[k] < 0) begin
        learn_half(k, inline_next[k]);
      end
      if (own_half[k] >= 0) begin
        plan(half_role(own_half[k]), WRITE, inline_next[k], k, PASS_INLINE);
      end else begin
        fail($sformatf("%s: no in-line write of word %0d in slot cycle %0d", cu_text(k), inline_next[k], slot));
        inline_next[k]++;
      end
    end

    // Read-back passes
    if (full && own_half[k] < 0 && slot == READ16) begin
      fail($sformatf("%s: no in-line write seen, so the own half is not known", cu_text(k)));
    end
    full = full && own_half[k] >= 0;
    if (full && slot >= READ16 && slot < READ16 + 256) begin
      plan(half_role(own_half[k]), READ, slot - READ16, k, PASS_READ16);
    end
    if (full && slot >= WRITE16 && slot < WRITE16 + 256) begin
      plan(half_role(1 - own_half[k]), WRITE, slot - WRITE16, k, PASS_COPY16);
      plan(INDEX_LOW, WRITE, slot - WRITE16, k, PASS_COPY16);
    end
    if (full && slot >= READ32 && slot < READ32 + 256) begin
      plan(half_role(1 - own_half[k]), READ, slot - READ32, k, PASS_READ32);
    end
    if (full && slot >= WRITE32 && slot < WRITE32 + 256) begin
      plan(half_role(own_half[k]), WRITE, slot - WRITE32, k, PASS_COPY32);
      plan(INDEX_HIGH, WRITE, slot - WRITE32, k, PASS_COPY32);
    end

    // Node store drain, nine words in the nine cycles after a node ends
    for (node = 0; node < 21; node++) begin
      if (node_output[k][node] >= 0 && slot >= node_output[k][node] + 2 && slot <= node_output[k][node] + 10) begin
        plan(NODE_STORE, WRITE, node, k, PASS_DRAIN);
      end
    end

    // Index store reads, decided by the mode
    if (slot >= INDEX_READ && slot < INDEX_READ + 256) begin
      defer(k, LATE_INDEX, INDEX_LOW, slot, access_enable[INDEX_LOW], access_write[INDEX_LOW], access_address[INDEX_LOW]);
      defer(k, LATE_INDEX, INDEX_HIGH, slot, access_enable[INDEX_HIGH], access_write[INDEX_HIGH], access_address[INDEX_HIGH]);
      handled[INDEX_LOW]  = 1'b1;
      handled[INDEX_HIGH] = 1'b1;
    end

    // Ends of the passes
    if (slot == INLINE_LAST + 1 && inline_next[k] != 256) begin
      fail($sformatf("%s: in-line writes end at word %0d", cu_text(k), inline_next[k]));
    end
    if (slot == EAST_FIRST) begin
      for (int domain = 0; domain < 2; domain++) begin
        if (residual_next[k][domain] != 256) begin
          fail($sformatf("%s: %s written up to word %0d by slot cycle %0d",
                         cu_text(k), role_name(RGB_RESIDUALS + domain), residual_next[k][domain], EAST_FIRST));
        end
      end
      if (full) begin
        for (node = 0; node < 21; node++) begin
          if (result_words[k][node] != 3'b111) begin
            fail($sformatf("%s: predictor words 9 to 11 of node %0d not all written by slot cycle %0d",
                           cu_text(k), node, EAST_FIRST));
          end
        end
      end
    end
    if (slot == RESIDUAL_WORD + 258 && mode_known[k] && !palette[k]) begin
      int chosen;
      chosen = ycgco[k] ? 1 : 0;
      if (residual_count[k][chosen] != 256) begin
        fail($sformatf("%s: %0d reads of the %s, the chosen domain", cu_text(k), residual_count[k][chosen],
                       role_name(RGB_RESIDUALS + chosen)));
      end
      if (residual_count[k][1 - chosen] != 0 && residual_count[k][1 - chosen] != 256) begin
        fail($sformatf("%s: %0d reads of the %s", cu_text(k), residual_count[k][1 - chosen],
                       role_name(RGB_RESIDUALS + 1 - chosen)));
      end
    end
    if (slot == ESCAPE_LAST + 1 && mode_known[k] && palette[k]) begin
      for (int group = 0; group < 256; group++) begin
        if (flags[k][group][4 * leaf_depth(k, group) +: 4] != 4'd0 && !escape_read[k][group]) begin
          fail($sformatf("%s: word %0d holds an escape of a leaf, and the escape phase did not read it",
                         cu_text(k), group));
          break;
        end
      end
    end
  endfunction

  // PLANNED ACCESS CHECK
  function automatic void judge_planned(int role, int slot);
    int k;
    int kind;
    int word;
    string where;
    logic [127:0] data;
    k    = expect_record[role];
    kind = expect_kind[role];
    word = expect_address[role];
    data = access_data[role];
    where = $sformatf("%s, slot cycle %0d, %s", cu_text(k), slot, role_name(role));
    handled[role] = 1'b1;

    if (expect_pass[role] == PASS_DRAIN) begin
      if (!(access_enable[role] && access_write[role] && int'(access_address[role]) / 12 == word && int'(access_address[role]) % 12 <= 8
            && !drain_words[k][word][int'(access_address[role]) % 12])) begin
        fail($sformatf("%s: drain of node %0d writes one of words %0d to %0d here; seen enable %0d write %0d word %0d",
                       where, word, 12 * word, 12 * word + 8, access_enable[role], access_write[role], access_address[role]));
      end else begin
        drain_words[k][word][int'(access_address[role]) % 12] = 1'b1;
      end
      return;
    end

    if (!(access_enable[role] && access_write[role] == (kind == WRITE) && int'(access_address[role]) == word)) begin
      fail($sformatf("%s: planned %s of word %0d; seen enable %0d write %0d word %0d",
                     where, access_text(kind == WRITE), word, access_enable[role], access_write[role], access_address[role]));
      if (expect_pass[role] == PASS_INLINE) begin
        inline_next[k]++;
      end
      return;
    end

    case (expect_pass[role])
      PASS_INLINE: begin
        inline_write(k, word, slot, data);
      end
      PASS_COPY16: begin
        if (role == INDEX_LOW) begin
          if (data[19:0] !== inline_index[k][word]) begin
            fail($sformatf("%s: word %0d bits 19:0 are not the depth-8 indices of the in-line word", where, word));
          end
        end else begin
          if (data[95:0] !== pixels[k][word] || data[127:112] !== 16'd0 || data[99:96] !== inline_flags[k][word]) begin
            fail($sformatf("%s: word %0d is not the copy of the own half's word with the depth-16 results", where, word));
          end
          copy16_upper[k][word] = data[111:96];
        end
      end
      PASS_COPY32: begin
        if (role == INDEX_HIGH) begin
          if (data[7:0] !== copy16_upper[k][word][15:8] || data[31:28] !== 4'd0) begin
            fail($sformatf("%s: word %0d does not carry the depth-16 index bits 19:12 of the copy, or bits 63:60 are not zero",
                           where, word));
          end
        end else begin
          if (data[95:0] !== pixels[k][word] || data[127:108] !== 20'd0 || data[103:96] !== copy16_upper[k][word][7:0]) begin
            fail($sformatf("%s: word %0d is not the copy of the other half's word with the depth-32 flags", where, word));
          end
          flags[k][word] = data[107:96];
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void inline_write(int k, int word, int slot, logic [127:0] data);
    if (data[95:0] !== pixels[k][word] || data[107:100] !== 8'd0) begin
      fail($sformatf("%s, slot cycle %0d: in-line word %0d does not hold the group's pixels", cu_text(k), slot, word));
    end
    inline_index[k][word] = data[127:108];
    inline_flags[k][word] = data[99:96];
    if (word % 16 == 15) begin
      node_output[k][word / 16] = slot;
    end
    inline_next[k] = word + 1;
  endfunction

  // OTHER PERMITTED ACCESSES
  // Accesses whose cycle the specification leaves free are held to their
  // owner, window, word and order.
  function automatic bit permitted(int role, int k, int slot);
    bit chain;
    int word;
    int node;
    chain = !(short_known[k] && is_short[k]);
    word = int'(access_address[role]);
    node = word / 12;

    // Zero fill of a short CU, in line from slot cycle 384
    if ((role == ORIGINALS_EVEN || role == ORIGINALS_ODD) && access_write[role] && short_known[k] && is_short[k]
        && inline_next[k] >= groups[k] && word == inline_next[k]
        && slot >= FILL_FIRST + 3 && slot <= INLINE_LAST) begin
      if (own_half[k] < 0) begin
        learn_half(k, word);
      end
      if (role == half_role(own_half[k])) begin
        inline_write(k, word, slot, access_data[role]);
        return 1'b1;
      end
    end

    // Escape phase, own half
    if ((role == ORIGINALS_EVEN || role == ORIGINALS_ODD) && !access_write[role] && own_half[k] >= 0
        && role == half_role(own_half[k]) && slot >= EAST_FIRST && slot <= ESCAPE_LAST) begin
      defer(k, LATE_ESCAPE, role, slot, 1'b1, 1'b0, word);
      return 1'b1;
    end

    // Residuals, written at ingest and read by the east formatter
    if (role == RGB_RESIDUALS || role == YCGCO_RESIDUALS) begin
      int domain;
      domain = role - RGB_RESIDUALS;
      if (access_write[role] && slot < EAST_FIRST && word == residual_next[k][domain]
          && ((word < groups[k] && slot >= arrival[k][word])
              || (short_known[k] && is_short[k] && word >= groups[k] && slot >= FILL_FIRST))) begin
        residual_next[k][domain]++;
        return 1'b1;
      end
      if (!access_write[role] && slot >= EAST_FIRST && slot <= EAST_LAST) begin
        defer(k, LATE_RESIDUAL, role, slot, 1'b1, 1'b0, word);
        return 1'b1;
      end
    end

    // Node store: east formatter, then the predictor
    if (role == NODE_STORE) begin
      if (!access_write[role] && slot >= EAST_FIRST && slot <= EAST_LAST) begin
        defer(k, LATE_EAST, role, slot, 1'b1, 1'b0, word);
        return 1'b1;
      end
      if (chain && slot <= CHAIN_LAST && node <= 20 && in_store(k, node, slot)) begin
        if (!access_write[role] && word % 12 <= 8 && coding_position(node) >= read_position[k]) begin
          read_position[k]     = coding_position(node);
          palette_read[k][node] = 1'b1;
          return 1'b1;
        end
        if (access_write[role] && word % 12 >= 9 && palette_read[k][node] && coding_position(node) >= write_position[k]
            && !result_words[k][node][word % 12 - 9]) begin
          write_position[k] = coding_position(node);
          result_words[k][node][word % 12 - 9] = 1'b1;
          return 1'b1;
        end
      end
    end

    // Predictor banks, while the chain runs
    if (role >= BANK0 && role < BANK0 + 4 && chain && slot <= CHAIN_LAST && in_store(k, 0, slot)) begin
      if (access_write[role]) begin
        bank_written[role - BANK0][access_address[role][6:0]] = 1'b1;
        return 1'b1;
      end
      if (access_address[role][7] == 1'b0 && bank_written[role - BANK0][access_address[role][6:0]]) begin
        return 1'b1;
      end
    end

    return 1'b0;
  endfunction

  // CYCLE CHECK
  function automatic void judge_cycle(longint when, bit in_reset);
    int slots [2];
    bit reads_pair [2];
    bit writes_pair [2];

    for (int role = 0; role < ROLES; role++) begin
      expect_kind[role] = NONE;
      handled[role]     = 1'b0;
    end

    if (in_reset) begin
      clear_banks();
      for (int role = 0; role < ROLES; role++) begin
        if (access_enable[role]) begin
          fail($sformatf("%s: access to word %0d during a core reset", role_name(role), access_address[role]));
        end
      end
      return;
    end

    for (int k = 0; k < 2; k++) begin
      slots[k] = -1000;
      if (used[k] && when >= start[k] && when < stop[k]) begin
        slots[k] = int'(when - start[k]) - PORT_AHEAD;
        plan_record(k, slots[k]);
      end
    end

    for (int role = 0; role < ROLES; role++) begin
      if (expect_kind[role] != NONE) begin
        judge_planned(role, slots[expect_record[role]]);
      end
    end

    for (int role = 0; role < ROLES; role++) begin
      if (access_enable[role]) begin
        accesses_seen++;
      end
    end

    for (int role = 0; role < ROLES; role++) begin
      if (access_enable[role] && !handled[role]) begin
        bit ok;
        ok = 1'b0;
        for (int k = 0; k < 2 && !ok; k++) begin
          if (slots[k] > -1000) begin
            ok = permitted(role, k, slots[k]);
          end
        end
        if (!ok) begin
          fail($sformatf("%s: %s of word %0d outside the plan (slot cycles %0d and %0d of the two latest CUs)",
                         role_name(role), access_text(access_write[role]), access_address[role], slots[current],
                         slots[1 - current]));
        end
      end
    end

    // A node reads its input image from one pair and writes the other
    for (int pair = 0; pair < 2; pair++) begin
      reads_pair[pair]  = 1'b0;
      writes_pair[pair] = 1'b0;
      for (int bank = 2 * pair; bank < 2 * pair + 2; bank++) begin
        if (access_enable[BANK0 + bank]) begin
          if (access_write[BANK0 + bank]) begin
            writes_pair[pair] = 1'b1;
          end else begin
            reads_pair[pair] = 1'b1;
          end
        end
      end
      if (reads_pair[pair] && writes_pair[pair]) begin
        fail($sformatf("predictor banks %0d and %0d: one pair read and written in one cycle", 2 * pair, 2 * pair + 1));
      end
    end
  endfunction

  // EDGE
  // Port events are taken for the cycle that ends at this edge, and the
  // macro pins for the cycle before it, since the taps copy them one edge
  // late. Every tap must tick during the power-up reset, which opens the
  // clock gates.
  always @(posedge core_clk) begin
    bit up;
    up = stage2;
    take_pins();
    if (armed) begin
      if (!up) begin
        abandon(cycle + 1);
      end else begin
        west_events(cycle);
        east_events(cycle);
      end
      judge_cycle(cycle - 1, !up_previous2);
    end else begin
      reset_edges = up ? reset_edges : reset_edges + 1;
      if (reset_edges == 2) begin
        for (int role = 0; role < ROLES; role++) begin
          present[role] = 1'b0;
        end
      end
      if (reset_edges >= 4 && up) begin
        armed = 1'b1;
        for (int role = 0; role < ROLES; role++) begin
          if (!present[role]) begin
            fail($sformatf("%s: no macro tap ticked during the reset, so its traffic is not checked", role_name(role)));
          end
        end
      end
    end
    up_previous2 = up_previous;
    up_previous  = up;
    cycle++;
  end

  // SUMMARY
  final begin
    $display("memory check: plan, %0d CUs, %0d macro accesses, %0d misses", cus_seen, accesses_seen, reported);
  end

endmodule

// BINDINGS
bind salmon_pal salmon_pal_memory_check u_memory_check (
  .core_clk       (core_clk),
  .rst_core_n     (rst_core_n),
  .west_hdr_valid (west_hdr_valid),
  .west_pix_valid (west_pix_valid),
  .west_pix       (west_pix),
  .east_valid     (east_valid),
  .east_data      (east_data),
  .east_side      (east_side)
);

bind fakeram_256x128 salmon_pal_macro_tap u_macro_tap (
  .clock (clk), .enable (ce_in), .write (we_in), .address (8'(addr_in)), .write_data (128'(wd_in))
);
bind fakeram_256x64 salmon_pal_macro_tap u_macro_tap (
  .clock (clk), .enable (ce_in), .write (we_in), .address (8'(addr_in)), .write_data (128'(wd_in))
);
bind fakeram7_128x64 salmon_pal_macro_tap u_macro_tap (
  .clock (clk), .enable (ce_in), .write (we_in), .address (8'(addr_in)), .write_data (128'(wd_in))
);
bind fakeram7_256x32 salmon_pal_macro_tap u_macro_tap (
  .clock (clk), .enable (ce_in), .write (we_in), .address (8'(addr_in)), .write_data (128'(wd_in))
);

bind sram_256x128 salmon_pal_read_data_check u_read_data_check (
  .clock (clk), .reset_n (rst_n), .enable (ce), .write (we), .address (8'(addr)),
  .write_data (128'(wdata)), .read_data (128'(rdata))
);
bind sram_256x64 salmon_pal_read_data_check u_read_data_check (
  .clock (clk), .reset_n (rst_n), .enable (ce), .write (we), .address (8'(addr)),
  .write_data (128'(wdata)), .read_data (128'(rdata))
);
bind sram_128x64 salmon_pal_read_data_check u_read_data_check (
  .clock (clk), .reset_n (rst_n), .enable (ce), .write (we), .address (8'(addr)),
  .write_data (128'(wdata)), .read_data (128'(rdata))
);
bind sram_256x32 salmon_pal_read_data_check u_read_data_check (
  .clock (clk), .reset_n (rst_n), .enable (ce), .write (we), .address (8'(addr)),
  .write_data (128'(wdata)), .read_data (128'(rdata))
);
