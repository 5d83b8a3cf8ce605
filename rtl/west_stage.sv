// West port registers, header acceptance and the clean group stream of each accepted CU.
module west_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         west_hdr_valid,
  input  logic [31:0]  west_hdr,
  input  logic         west_pix_valid,
  input  logic [191:0] west_pix,
  output logic [10:0]  slot_cycle,
  output logic         cu_load,
  output logic         cu_start,
  output logic [7:0]   cu_tag,
  output logic         cu_pred_reset,
  output logic         cu_parity,
  output logic         cu_short,
  output logic         grp_valid,
  output logic [7:0]   grp_index,
  output logic [95:0]  grp_orig,
  output logic [95:0]  grp_pred,
  output logic         event_early_header,
  output logic         event_stray_group,
  output logic         event_short_cu
);

  localparam logic [10:0] SLOT_CYCLES = 11'd1536;
  localparam logic [10:0] WINDOW_END  = 11'd383;
  localparam logic [10:0] FILL_START  = 11'd384;
  localparam logic [10:0] SLOT_HOLD   = 11'd2047;
  localparam logic [8:0]  CU_GROUPS   = 9'd256;

  logic         hdr_valid_q;
  logic [8:0]   hdr_q;
  logic         pix_valid_q;
  logic [191:0] pix_q;

  logic [10:0] age;                   // CU cycle of the group in the input registers
  logic [8:0]  group_count;           // groups given to the current CU
  logic        dropping;              // discarding after an early header
  logic        slot_open;             // age at least 1536: a header is accepted
  logic        window_open;           // age at most 383
  logic        fill_open;             // age at least 384
  logic        fill_first;            // age exactly 384
  logic        count_open;

  logic        accept;
  logic        early;
  logic [10:0] slot_now;
  logic [10:0] age_next;
  logic [8:0]  count_next;
  logic        drop_now;
  logic        take;
  logic        fill;
  logic        stray;
  logic        short_now;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid_q <= 1'b0;
      pix_valid_q <= 1'b0;
    end else begin
      hdr_valid_q <= west_hdr_valid;
      pix_valid_q <= west_pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    hdr_q <= west_hdr[8:0];
    pix_q <= west_pix;
  end

  // HEADER ACCEPTANCE
  // The age counter starts at its hold value after reset, so the first
  // header after a core reset is always accepted.
  assign accept = hdr_valid_q & slot_open;
  assign early = hdr_valid_q & ~accept;
  assign slot_now = accept ? 11'd0 : age;
  assign drop_now = early | (dropping & ~accept);

  // GROUP CHECKS
  // An accepted header opens the window with no groups given. The group
  // count never passes 256, so its top bit marks a full CU.
  assign count_open = ~group_count[8];
  assign take = pix_valid_q & ~drop_now & (accept | (window_open & count_open));
  assign stray = pix_valid_q & ~drop_now & ~take;
  assign fill = ~accept & fill_open & count_open;
  assign short_now = fill & fill_first;

  // SLOT STATE
  // The increments and the window flags work from the registers alone, so
  // the header check only selects among them. The flags describe the next
  // age, so they come from compares of the present age.
  assign age_next = (age != SLOT_HOLD) ? age + 11'd1 : SLOT_HOLD;
  assign count_next = group_count + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= SLOT_HOLD;
      group_count <= CU_GROUPS;
      dropping <= 1'b0;
      slot_open <= 1'b1;
      window_open <= 1'b0;
      fill_open <= 1'b1;
      fill_first <= 1'b0;
    end else begin
      if (accept) begin
        age <= 11'd1;
        group_count <= {8'd0, take};
      end else begin
        age <= age_next;
        group_count <= (take | fill) ? count_next : group_count;
      end
      dropping <= drop_now;
      slot_open <= ~accept & (age >= SLOT_CYCLES - 11'd1);
      window_open <= accept | (age < WINDOW_END);
      fill_open <= ~accept & (age >= FILL_START - 11'd1);
      fill_first <= ~accept & (age == FILL_START - 11'd1);
    end
  end

  // CU CONTROL OUTPUTS
  assign cu_load = accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle <= SLOT_HOLD;
      cu_start <= 1'b0;
      cu_tag <= 8'd0;
      cu_pred_reset <= 1'b0;
      cu_parity <= 1'b1;
      cu_short <= 1'b0;
    end else begin
      slot_cycle <= slot_now;
      cu_start <= accept;
      if (accept) begin
        cu_tag <= hdr_q[7:0];
        cu_pred_reset <= hdr_q[8];
        cu_parity <= ~cu_parity;
        cu_short <= 1'b0;
      end else if (short_now) begin
        cu_short <= 1'b1;
      end
    end
  end

  // GROUP OUTPUTS
  // Zero-fill groups carry zero originals and zero predictions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= take | fill;
    end
  end

  always_ff @(posedge clk) begin
    if (take | fill) begin
      grp_index <= accept ? 8'd0 : group_count[7:0];
      grp_orig <= take ? pix_q[95:0] : 96'd0;
      grp_pred <= take ? pix_q[191:96] : 96'd0;
    end
  end

  // ERROR EVENTS
  // A group discarded after an early header raises the early-header event
  // again, not the stray-group event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_early_header <= 1'b0;
      event_stray_group <= 1'b0;
      event_short_cu <= 1'b0;
    end else begin
      event_early_header <= early | (pix_valid_q & drop_now);
      event_stray_group <= stray;
      event_short_cu <= short_now;
    end
  end

endmodule
