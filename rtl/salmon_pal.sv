// Salmon-PAL palette and ACT mode-decision engine, one flat level.
module salmon_pal #(
  parameter int COLUMNS = 8
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         west_hdr_valid,
  input  logic [31:0]  west_hdr,
  input  logic         west_pix_valid,
  input  logic [191:0] west_pix,
  output logic         east_valid,
  output logic [127:0] east_data,
  output logic [15:0]  east_side,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // SUPPORTED WIDTHS
  // One palette engine misses the predictor chain's schedule at 13, 15 and
  // 16 columns, so those widths stop at elaboration.
  if (COLUMNS < 8 || COLUMNS > 14 || COLUMNS == 13) begin : g_unsupported_columns
    $fatal(1, "salmon_pal: COLUMNS must be 8 to 12 or 14, the widths at which one palette engine holds the chain schedule");
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // WEST STAGE
  logic [10:0] slot_cycle;
  logic        cu_load;
  logic        cu_start;
  logic [7:0]  cu_tag;
  logic        cu_pred_reset;
  logic        cu_parity;
  logic        cu_short;
  logic        grp_valid;
  logic [7:0]  grp_index;
  logic [95:0] grp_orig;
  logic [95:0] grp_pred;
  logic        event_early_header;
  logic        event_stray_group;
  logic        event_short_cu;

  west_stage u_west (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .west_hdr_valid     (west_hdr_valid),
    .west_hdr           (west_hdr),
    .west_pix_valid     (west_pix_valid),
    .west_pix           (west_pix),
    .slot_cycle         (slot_cycle),
    .cu_load            (cu_load),
    .cu_start           (cu_start),
    .cu_tag             (cu_tag),
    .cu_pred_reset      (cu_pred_reset),
    .cu_parity          (cu_parity),
    .cu_short           (cu_short),
    .grp_valid          (grp_valid),
    .grp_index          (grp_index),
    .grp_orig           (grp_orig),
    .grp_pred           (grp_pred),
    .event_early_header (event_early_header),
    .event_stray_group  (event_stray_group),
    .event_short_cu     (event_short_cu)
  );

  // REGISTER PORT
  logic        request;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  logic [9:0]  cfg_limit;
  logic [4:0]  cfg_cap;
  logic [31:0] cfg_weights;
  logic        cfg_pal_enable;
  logic        cfg_pal_force;
  logic        cfg_act_enable;

  logic        dec_valid;
  logic [7:0]  dec_tag;
  logic        dec_palette;
  logic        dec_ycgco;
  logic        dec_short;
  logic        dec_split32;
  logic [3:0]  dec_split16;
  logic [19:0] dec_pal_cost;
  logic [24:0] dec_satd_rgb;
  logic [24:0] dec_satd_ycgco;
  logic [10:0] dec_escapes;

  reg_port u_reg_port (
    .clk          (reg_clk),
    .rst_n        (reg_rst_n),
    .core_reset_n (rst_core_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data)
  );

  reg_file #(
    .COLUMNS (COLUMNS)
  ) u_reg_file (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .request            (request),
    .cmd_write          (cmd_write),
    .cmd_addr           (cmd_addr),
    .cmd_wdata          (cmd_wdata),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .cu_load            (cu_load),
    .cu_start           (cu_start),
    .event_early_header (event_early_header),
    .event_stray_group  (event_stray_group),
    .event_short_cu     (event_short_cu),
    .dec_valid          (dec_valid),
    .dec_tag            (dec_tag),
    .dec_palette        (dec_palette),
    .dec_ycgco          (dec_ycgco),
    .dec_short          (dec_short),
    .dec_split32        (dec_split32),
    .dec_split16        (dec_split16),
    .cfg_limit          (cfg_limit),
    .cfg_cap            (cfg_cap),
    .cfg_weights        (cfg_weights),
    .cfg_pal_enable     (cfg_pal_enable),
    .cfg_pal_force      (cfg_pal_force),
    .cfg_act_enable     (cfg_act_enable)
  );

  // PALETTE ENGINE
  // One engine serves the three depths. Depth 8 runs in line with arrival,
  // and depths 16 and 32 are read back from the originals after the ingest
  // window, so every node still sees its groups in arrival order.
  logic                  readback_rd;
  logic                  readback_half;
  logic [7:0]            readback_addr;
  logic                  readback_valid;
  logic                  readback_half_q;
  logic [1:0]            readback_depth;
  logic [7:0]            readback_group;
  logic [127:0]          readback_word;

  logic                  engine_valid;
  logic [1:0]            engine_depth;
  logic [7:0]            engine_group;
  logic [95:0]           engine_pixels;
  logic [31:0]           engine_spare;

  logic                  out_valid;
  logic [1:0]            out_depth;
  logic [7:0]            out_group;
  logic [95:0]           out_pixels;
  logic [31:0]           out_spare;
  logic [19:0]           out_index;
  logic [3:0]            out_escape;
  logic                  node_done;
  logic [1:0]            node_depth;
  logic [3:0]            node_number;
  logic [4:0]            node_size;
  logic [COLUMNS*24-1:0] node_colors;
  logic [COLUMNS*8-1:0]  node_counts;
  logic [10:0]           node_runs;
  logic [10:0]           node_escapes;

  logic [127:0]          original_rdata [2];

  pal_readback u_readback (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .slot_cycle  (slot_cycle),
    .cu_short    (cu_short),
    .cu_parity   (cu_parity),
    .read        (readback_rd),
    .read_half   (readback_half),
    .read_addr   (readback_addr),
    .group_valid (readback_valid),
    .group_half  (readback_half_q),
    .group_depth (readback_depth),
    .group_index (readback_group)
  );

  assign readback_word = readback_half_q ? original_rdata[1] : original_rdata[0];
  assign engine_valid = grp_valid | readback_valid;
  assign engine_depth = readback_valid ? readback_depth : 2'd0;
  assign engine_group = readback_valid ? readback_group : grp_index;
  assign engine_pixels = readback_valid ? readback_word[95:0] : grp_orig;
  assign engine_spare = readback_valid ? readback_word[127:96] : 32'd0;

  pal_cluster #(
    .COLUMNS (COLUMNS)
  ) u_cluster (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .in_valid     (engine_valid),
    .in_depth     (engine_depth),
    .in_group     (engine_group),
    .in_pixels    (engine_pixels),
    .in_spare     (engine_spare),
    .cfg_limit    (cfg_limit),
    .cfg_cap      (cfg_cap),
    .out_valid    (out_valid),
    .out_depth    (out_depth),
    .out_group    (out_group),
    .out_pixels   (out_pixels),
    .out_spare    (out_spare),
    .out_index    (out_index),
    .out_escape   (out_escape),
    .node_done    (node_done),
    .node_depth   (node_depth),
    .node_number  (node_number),
    .node_size    (node_size),
    .node_colors  (node_colors),
    .node_counts  (node_counts),
    .node_runs    (node_runs),
    .node_escapes (node_escapes)
  );

  // NODE STORE AND PREDICTOR
  logic        east_node_rd;
  logic [7:0]  east_node_addr;
  logic        ns_req;
  logic        ns_we;
  logic [7:0]  ns_addr;
  logic [63:0] ns_wdata;
  logic        ns_grant;
  logic [20:0] node_ready;
  logic [63:0] node_rdata;

  logic        res_valid;
  logic [4:0]  res_node;
  logic [19:0] res_rate;
  logic [10:0] res_escapes;
  logic [3:0]  quad_split;
  logic        quad_valid;

  node_store #(
    .COLUMNS (COLUMNS)
  ) u_node_store (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cu_start    (cu_start),
    .node_done    (node_done),
    .node_depth   (node_depth),
    .node_number  (node_number),
    .node_size    (node_size),
    .node_colors  (node_colors),
    .node_counts  (node_counts),
    .node_runs    (node_runs),
    .node_escapes (node_escapes),
    .east_rd     (east_node_rd),
    .east_addr   (east_node_addr),
    .pred_req    (ns_req),
    .pred_we     (ns_we),
    .pred_addr   (ns_addr),
    .pred_wdata  (ns_wdata),
    .pred_grant  (ns_grant),
    .node_ready  (node_ready),
    .rdata       (node_rdata)
  );

  pal_predictor #(
    .COLUMNS (COLUMNS)
  ) u_predictor (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .slot_cycle    (slot_cycle),
    .cu_start      (cu_start),
    .cu_pred_reset (cu_pred_reset),
    .cu_short      (cu_short),
    .cfg_weights   (cfg_weights),
    .node_ready    (node_ready),
    .ns_req        (ns_req),
    .ns_we         (ns_we),
    .ns_addr       (ns_addr),
    .ns_wdata      (ns_wdata),
    .ns_grant      (ns_grant),
    .ns_rdata      (node_rdata),
    .res_valid     (res_valid),
    .res_node      (res_node),
    .res_rate      (res_rate),
    .res_escapes   (res_escapes),
    .quad_split    (quad_split),
    .quad_valid    (quad_valid),
    .dec_valid     (dec_valid),
    .dec_palette   (dec_palette),
    .dec_split32   (dec_split32)
  );

  // ACT COST
  logic         satd_valid;
  logic [24:0]  satd_rgb;
  logic [24:0]  satd_ycgco;
  logic         res_rd;
  logic [7:0]   res_addr;
  logic [127:0] res_rgb_rdata;
  logic [127:0] res_ycgco_rdata;

  act_cost u_act_cost (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .grp_valid       (grp_valid),
    .grp_index       (grp_index),
    .grp_orig        (grp_orig),
    .grp_pred        (grp_pred),
    .satd_valid      (satd_valid),
    .satd_rgb        (satd_rgb),
    .satd_ycgco      (satd_ycgco),
    .res_rd          (res_rd),
    .res_addr        (res_addr),
    .res_rgb_rdata   (res_rgb_rdata),
    .res_ycgco_rdata (res_ycgco_rdata)
  );

  // DECISION
  pal_decide u_decide (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .slot_cycle     (slot_cycle),
    .cu_start       (cu_start),
    .cu_tag         (cu_tag),
    .cu_short       (cu_short),
    .cfg_pal_enable (cfg_pal_enable),
    .cfg_pal_force  (cfg_pal_force),
    .cfg_act_enable (cfg_act_enable),
    .satd_valid     (satd_valid),
    .satd_rgb       (satd_rgb),
    .satd_ycgco     (satd_ycgco),
    .res_valid      (res_valid),
    .res_node       (res_node),
    .res_rate       (res_rate),
    .res_escapes    (res_escapes),
    .quad_split     (quad_split),
    .quad_valid     (quad_valid),
    .dec_valid      (dec_valid),
    .dec_tag        (dec_tag),
    .dec_palette    (dec_palette),
    .dec_ycgco      (dec_ycgco),
    .dec_short      (dec_short),
    .dec_split32    (dec_split32),
    .dec_split16    (dec_split16),
    .dec_pal_cost   (dec_pal_cost),
    .dec_satd_rgb   (dec_satd_rgb),
    .dec_satd_ycgco (dec_satd_ycgco),
    .dec_escapes    (dec_escapes)
  );

  // INDEX STORE
  // One 64-bit word a group over two macros: depth d, pixel p in bits
  // 20d+5p+4 to 20d+5p. The low macro takes depth 8 and the low twelve bits
  // of depth 16 in the depth-16 pass, the high macro the rest in the
  // depth-32 pass.
  logic        index_rd;
  logic [7:0]  index_addr;
  logic [63:0] index_rdata;
  logic        index_low_write;
  logic        index_high_write;

  assign index_low_write = out_valid & (out_depth == 2'd1);
  assign index_high_write = out_valid & (out_depth == 2'd2);

  sram_256x32 u_index_low (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .ce    (index_low_write | index_rd),
    .we    (index_low_write),
    .addr  (index_low_write ? out_group : index_addr),
    .wdata ({out_index[11:0], out_spare[31:12]}),
    .rdata (index_rdata[31:0])
  );

  sram_256x32 u_index_high (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .ce    (index_high_write | index_rd),
    .we    (index_high_write),
    .addr  (index_high_write ? out_group : index_addr),
    .wdata ({4'd0, out_index, out_spare[15:8]}),
    .rdata (index_rdata[63:32])
  );

  // ORIGINALS
  // Ping-pong by CU parity, with the pixels in bits 95:0 of every word. The
  // in-line pass writes the CU's own half with the depth-8 indices in bits
  // 127:108 and escape flags in 99:96. The depth-16 pass copies the words
  // into the other half, which the previous CU's escape phase has left by
  // then, adding its escape flags in 103:100 and the high depth-16 index
  // bits in 111:104. The depth-32 pass copies them back, and leaves the escape
  // flag of pixel p at depth d in bit 96+4d+p for the escape phase.
  logic         orig_rd;
  logic         orig_parity;
  logic [7:0]   orig_addr;
  logic         original_write [2];
  logic         original_read [2];
  logic         write_half;
  logic [31:0]  write_spare;
  logic [127:0] original_word;

  always_comb begin
    case (out_depth)
      2'd0: begin
        write_half = cu_parity;
        write_spare = {out_index, 8'd0, out_escape};
      end
      2'd1: begin
        write_half = ~cu_parity;
        write_spare = {16'd0, out_index[19:12], out_escape, out_spare[3:0]};
      end
      default: begin
        write_half = cu_parity;
        write_spare = {20'd0, out_escape, out_spare[7:0]};
      end
    endcase
  end

  assign original_word = {write_spare, out_pixels};

  for (genvar half = 0; half < 2; half++) begin : g_originals
    assign original_write[half] = out_valid & (write_half == 1'(half));
    assign original_read[half] = (orig_rd & (orig_parity == 1'(half))) | (readback_rd & (readback_half == 1'(half)));

    sram_256x128 u_originals (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .ce    (original_write[half] | original_read[half]),
      .we    (original_write[half]),
      .addr  (original_write[half] ? out_group : (readback_rd ? readback_addr : orig_addr)),
      .wdata (original_word),
      .rdata (original_rdata[half])
    );
  end

  // EAST FORMAT
  east_format u_east (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .cu_parity       (cu_parity),
    .dec_valid       (dec_valid),
    .dec_tag         (dec_tag),
    .dec_palette     (dec_palette),
    .dec_ycgco       (dec_ycgco),
    .dec_short       (dec_short),
    .dec_split32     (dec_split32),
    .dec_split16     (dec_split16),
    .dec_pal_cost    (dec_pal_cost),
    .dec_satd_rgb    (dec_satd_rgb),
    .dec_satd_ycgco  (dec_satd_ycgco),
    .dec_escapes     (dec_escapes),
    .res_rd          (res_rd),
    .res_addr        (res_addr),
    .res_rgb_rdata   (res_rgb_rdata),
    .res_ycgco_rdata (res_ycgco_rdata),
    .index_rd        (index_rd),
    .index_addr      (index_addr),
    .index_rdata     (index_rdata),
    .node_rd         (east_node_rd),
    .node_addr       (east_node_addr),
    .node_rdata      (node_rdata),
    .orig_rd         (orig_rd),
    .orig_parity     (orig_parity),
    .orig_addr       (orig_addr),
    .orig_even_rdata (original_rdata[0]),
    .orig_odd_rdata  (original_rdata[1]),
    .east_valid      (east_valid),
    .east_data       (east_data),
    .east_side       (east_side)
  );

  // MEMORY OWNERSHIP CHECKS
  // Every group of a CU is written in line before the next CU's header, the
  // engine takes one group a cycle, the east formatter reads the
  // single-buffered macros only inside its own CU's slot, and its escape
  // phase never meets a read-back pass.
  logic [8:0] groups_unwritten;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      groups_unwritten <= 9'd0;
    end else begin
      groups_unwritten <= groups_unwritten + 9'(grp_valid) - 9'(out_valid && out_depth == 2'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(grp_valid && readback_valid))
        else $error("salmon_pal: in-line group and read-back group in one cycle");
      assert (!((index_low_write || index_high_write) && index_rd))
        else $error("salmon_pal: index store written and read in one cycle");
      assert (!(original_write[0] && original_read[0]))
        else $error("salmon_pal: even originals written and read in one cycle");
      assert (!(original_write[1] && original_read[1]))
        else $error("salmon_pal: odd originals written and read in one cycle");
      assert (!(orig_rd && readback_rd))
        else $error("salmon_pal: escape phase and read-back pass in one cycle");
      assert (!(orig_rd && slot_cycle >= 11'd384 && slot_cycle < 11'd1257))
        else $error("salmon_pal: escape phase read during the read-back passes");
      assert (!(cu_start && groups_unwritten != 9'd0))
        else $error("salmon_pal: groups of the previous CU still unwritten at the next header");
      assert (!((res_rd || index_rd || east_node_rd) && (slot_cycle < 11'd1257 || slot_cycle > 11'd1535)))
        else $error("salmon_pal: single-buffered macro read outside the CU's east window");
    end
  end

endmodule
