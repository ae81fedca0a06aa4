// Interpolator lane

module pdsc_lane
  import pdsc_pkg::*;
#(
  parameter int N_LANES = 1
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       px_valid,
  input  logic [COORD_W-1:0]         px_col,
  input  logic [COORD_W-1:0]         px_row,
  input  logic                       px_bank,
  input  logic                       px_drop,
  input  logic                       px_blast,
  input  logic                       px_ffirst,
  input  logic                       px_flast,
  input  logic [3:0]                 px_slot,
  output logic                       px_ready,
  input  logic [2*CTX_W-1:0]         ctx,

  input  logic [SLOTS-1:0]           sl_valid,
  input  logic [SLOTS*ACC_W-1:0]     sl_acc,
  input  logic [SLOTS*RECIP_W-1:0]   sl_recip,
  input  logic [SLOTS-1:0]           sl_mark,
  input  logic [SLOTS*FID_W-1:0]     sl_fid,

  output logic                       rq_valid,
  output logic [BANKS-1:0]           rq_bank,
  output logic [BANKS*BANK_ADDR-1:0] rq_addr,
  input  logic                       rq_grant,
  input  logic [BANKS-1:0]           rq_spare,
  input  logic [BANKS*BANK_WORD-1:0] rd_data,
  input  logic [BANKS*BANK_WORD-1:0] sp_data,

  output logic                       op_valid,
  output logic [15:0]                op_data,
  output logic [COORD_W-1:0]         op_col,
  output logic [COORD_W-1:0]         op_row,
  output logic                       op_drop,
  output logic                       op_blast,
  output logic                       op_ffirst,
  output logic                       op_flast,
  output logic [3:0]                 op_slot,
  output logic                       op_bank,
  input  logic                       op_pop,
  output logic                       busy
);

  // Credits limit the pixels taken and not yet popped (CAP) and those taken
  // and not yet read (REQ_CAP). CAP covers the 38-cycle loop from px_ready to
  // the first pop with two cycles to spare. REQ_CAP equals the 30-cycle
  // loop to the earliest read, so a lane that waits for a read also stops
  // taking pixels. This keeps the lanes on neighbouring pixels, which mostly
  // share bank words. With a few more credits the lanes drift apart, and
  // their read conflicts become several times more frequent.
  localparam int CAP = 40;
  localparam int REQ_CAP = 30;
  localparam int QUEUE_DEPTH = REQ_CAP - 1;

  // frame context fields
  localparam int A0_LSB = TABLE_W;
  localparam int W8_LSB = A0_LSB + ACC_W;
  localparam int R0_LSB = W8_LSB + W8_W;
  localparam int DSCALE_LSB = R0_LSB + R0_W;
  localparam int FID_LSB = DSCALE_LSB + DSCALE_W;

  logic [TABLE_W-1:0]  ctx_table [2];
  logic [ACC_W-1:0]    ctx_a0 [2];
  logic [W8_W-1:0]     ctx_w8 [2];
  logic [R0_W-1:0]     ctx_r0 [2];
  logic [DSCALE_W-1:0] ctx_dscale [2];
  logic [FID_W-1:0]    ctx_fid [2];

  for (genvar b = 0; b < 2; b++) begin : g_ctx
    assign ctx_table[b]  = ctx[b*CTX_W +: TABLE_W];
    assign ctx_a0[b]     = ctx[b*CTX_W + A0_LSB +: ACC_W];
    assign ctx_w8[b]     = ctx[b*CTX_W + W8_LSB +: W8_W];
    assign ctx_r0[b]     = ctx[b*CTX_W + R0_LSB +: R0_W];
    assign ctx_dscale[b] = ctx[b*CTX_W + DSCALE_LSB +: DSCALE_W];
    assign ctx_fid[b]    = ctx[b*CTX_W + FID_LSB +: FID_W];
  end

  // slot fields
  logic [ACC_W-1:0]   slot_acc [SLOTS];
  logic [RECIP_W-1:0] slot_recip [SLOTS];
  logic [FID_W-1:0]   slot_fid [SLOTS];

  for (genvar t = 0; t < SLOTS; t++) begin : g_slot
    assign slot_acc[t]   = sl_acc[t*ACC_W +: ACC_W];
    assign slot_recip[t] = sl_recip[t*RECIP_W +: RECIP_W];
    assign slot_fid[t]   = sl_fid[t*FID_W +: FID_W];
  end

  logic take;
  logic pop_head;
  logic pop_out;

  assign take    = px_valid & px_ready;
  assign pop_out = op_valid & op_pop;

  // capture the pixel
  logic               taken_valid;
  logic [COORD_W-1:0] taken_col;
  logic [COORD_W-1:0] taken_row;
  logic               taken_bank;
  logic               taken_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    taken_col  <= px_col;
    taken_row  <= px_row;
    taken_bank <= px_bank;
    taken_drop <= px_drop;
  end

  // compute the centre in half-pixel units
  logic [10:0] width_half;
  logic [10:0] x_half;
  logic [10:0] y_half;

  assign width_half = {ctx_w8[taken_bank], 3'b000};
  assign x_half     = {taken_col, 1'b1} - width_half;
  assign y_half     = {taken_row, 1'b1} - width_half;

  logic        centre_valid;
  logic [10:0] centre_x;
  logic [10:0] centre_y;
  logic [1:0]  centre_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= taken_valid;
    end
  end

  always_ff @(posedge clk) begin
    centre_x   <= x_half;
    centre_y   <= y_half;
    centre_tag <= {taken_bank, taken_drop};
  end

  // find the angle and radius
  logic        polar_valid;
  logic [15:0] polar_phi;
  logic [16:0] polar_r;
  logic [1:0]  polar_tag;

  pdsc_cordic #(.TAG_W(2)) u_cordic (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (centre_valid),
    .in_x      (centre_x),
    .in_y      (centre_y),
    .in_tag    (centre_tag),
    .out_valid (polar_valid),
    .out_phi   (polar_phi),
    .out_r     (polar_r),
    .out_tag   (polar_tag)
  );

  // correct the angle for the frame
  logic        angle_valid;
  logic [15:0] angle;
  logic [1:0]  angle_tag;

  pdsc_corr #(.TAG_W(2)) u_corr (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (polar_valid),
    .in_phi    (polar_phi),
    .in_tag    (polar_tag),
    .tab_c     (ctx_table[polar_tag[1]]),
    .s0        (ctx_a0[polar_tag[1]][15:0]),
    .out_valid (angle_valid),
    .out_a     (angle),
    .out_tag   (angle_tag)
  );

  // Depth runs beside the angle correction and meets it four cycles later.

  // subtract the catheter radius
  logic [17:0] radial_diff;

  assign radial_diff = {1'b0, polar_r} - {1'b0, ctx_r0[polar_tag[1]]};

  logic [16:0] depth1_radial;
  logic        depth1_inside;
  logic        depth1_bank;

  always_ff @(posedge clk) begin
    depth1_radial <= radial_diff[16:0];
    depth1_inside <= radial_diff[17];
    depth1_bank   <= polar_tag[1];
  end

  // scale by DSCALE, four bits at a time
  logic [DSCALE_W-1:0] dscale;
  logic [20:0]         depth2_part [4];
  logic                depth2_inside;

  assign dscale = ctx_dscale[depth1_bank];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      depth2_part[j] <= depth1_radial * dscale[4*j +: 4];
    end
    depth2_inside <= depth1_inside;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] depth_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign depth_product = {12'h000, depth2_part[0]}
                       + {8'h00, depth2_part[1], 4'h0}
                       + {4'h0, depth2_part[2], 8'h00}
                       + {depth2_part[3], 12'h000};

  logic [16:0] depth3_index;
  logic [7:0]  depth3_frac;
  logic        depth3_inside;

  always_ff @(posedge clk) begin
    depth3_index  <= depth_product[32:16];
    depth3_frac   <= depth_product[15:8];
    depth3_inside <= depth2_inside;
  end

  // zero the pixel inside the catheter and from depth 511 on
  logic [8:0] depth4_index;
  logic [7:0] depth4_frac;
  logic       depth4_zero;

  always_ff @(posedge clk) begin
    depth4_index <= depth3_index[8:0];
    depth4_frac  <= depth3_frac;
    depth4_zero  <= depth3_inside | (depth3_index >= 17'd511);
  end

  // add the frame's acc_0 to the angle
  logic             search1_valid;
  logic             search1_bank;
  logic             search1_drop;
  logic [ACC_W-1:0] search1_target;
  logic [8:0]       search1_depth;
  logic [7:0]       search1_frac;
  logic             search1_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      search1_valid <= 1'b0;
    end else begin
      search1_valid <= angle_valid;
    end
  end

  always_ff @(posedge clk) begin
    search1_bank   <= angle_tag[1];
    search1_drop   <= angle_tag[0];
    search1_target <= ctx_a0[angle_tag[1]] + {4'h0, angle};
    search1_depth  <= depth4_index;
    search1_frac   <= depth4_frac;
    search1_zero   <= depth4_zero;
  end

  // Mark the slots of the frame, and line N of the next frame, whose acc is
  // at or below the target. The half-range test keeps the order across the
  // 2^20 wrap.
  logic [FID_W-1:0] frame_fid;
  logic [FID_W-1:0] next_fid;
  logic [SLOTS-1:0] in_frame;
  logic [SLOTS-1:0] is_next;
  logic [SLOTS-1:0] below;

  assign frame_fid = ctx_fid[search1_bank];
  assign next_fid  = frame_fid + 1'b1;

  for (genvar t = 0; t < SLOTS; t++) begin : g_search
    logic [ACC_W-1:0] ahead;

    assign ahead       = search1_target - slot_acc[t];
    assign below[t]    = ~ahead[ACC_W-1];
    assign in_frame[t] = sl_valid[t] & (slot_fid[t] == frame_fid);
    assign is_next[t]  = sl_valid[t] & sl_mark[t] & (slot_fid[t] == next_fid);
  end

  logic             search2_valid;
  logic             search2_drop;
  logic [ACC_W-1:0] search2_target;
  logic [8:0]       search2_depth;
  logic [7:0]       search2_frac;
  logic             search2_zero;
  logic [SLOTS-1:0] search2_candidate;
  logic [SLOTS-1:0] search2_follow;
  logic [SLOTS-1:0] search2_next;
  logic [SLOTS-1:0] search2_present;

  always_ff @(posedge clk) begin
    if (rst) begin
      search2_valid <= 1'b0;
    end else begin
      search2_valid <= search1_valid;
    end
  end

  always_ff @(posedge clk) begin
    search2_drop      <= search1_drop;
    search2_target    <= search1_target;
    search2_depth     <= search1_depth;
    search2_frac      <= search1_frac;
    search2_zero      <= search1_zero;
    search2_candidate <= (in_frame | is_next) & below;
    search2_follow    <= {in_frame[0] | is_next[0], in_frame[SLOTS-1:1] | is_next[SLOTS-1:1]}
                       & ~is_next & {below[0], below[SLOTS-1:1]};
    search2_next      <= is_next;
    search2_present   <= in_frame | is_next;
  end

  // The candidates form one run of slots in line order, so the youngest is
  // the one whose following slot is no candidate. The lowest such slot is
  // taken, so that any slot state still names a single line. Line N always
  // ends the run, because lines N-15 to N all below the target fill the ring
  // and leave it no other end. The follow bits are registered with line N's
  // bit cleared, so the run end costs no more gates than before.
  logic [SLOTS-1:0] run_end;
  logic [SLOTS-1:0] lo_first;
  logic             lo_is_next;
  logic [SLOTS-1:0] lo_hot;
  logic [SLOTS-1:0] hi_hot;

  assign run_end    = search2_candidate & ~search2_follow;
  assign lo_first   = run_end & (~run_end + 1'b1);
  assign lo_is_next = |(lo_first & search2_next);

  // step back one line when lo is line N
  assign lo_hot = lo_is_next ? {lo_first[0], lo_first[SLOTS-1:1]} : lo_first;
  assign hi_hot = lo_is_next ? lo_first : {lo_first[SLOTS-2:0], lo_first[SLOTS-1]};

  logic             search3_valid;
  logic             search3_drop;
  logic [ACC_W-1:0] search3_target;
  logic [8:0]       search3_depth;
  logic [7:0]       search3_frac;
  logic             search3_zero;
  logic [SLOTS-1:0] search3_lo;
  logic [SLOTS-1:0] search3_hi;
  logic [SLOTS-1:0] search3_present;
  logic             search3_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      search3_valid <= 1'b0;
    end else begin
      search3_valid <= search2_valid;
    end
  end

  always_ff @(posedge clk) begin
    search3_drop    <= search2_drop;
    search3_target  <= search2_target;
    search3_depth   <= search2_depth;
    search3_frac    <= search2_frac;
    search3_zero    <= search2_zero;
    search3_lo      <= lo_hot;
    search3_hi      <= hi_hot;
    search3_present <= search2_present;
    search3_last    <= lo_is_next;
  end

  // fetch acc of lo and recip of hi
  logic [ACC_W-1:0]   acc_lo;
  logic [RECIP_W-1:0] recip_hi;
  logic [3:0]         lo_index;

  always_comb begin
    acc_lo   = '0;
    recip_hi = '0;
    lo_index = '0;
    for (int t = 0; t < SLOTS; t++) begin
      acc_lo   = acc_lo | (slot_acc[t] & {ACC_W{search3_lo[t]}});
      recip_hi = recip_hi | (slot_recip[t] & {RECIP_W{search3_hi[t]}});
      lo_index = lo_index | (t[3:0] & {4{search3_lo[t]}});
    end
  end

  logic               search4_valid;
  logic               search4_drop;
  logic [ACC_W-1:0]   search4_target;
  logic [8:0]         search4_depth;
  logic [7:0]         search4_frac;
  logic               search4_zero;
  logic [ACC_W-1:0]   search4_acc;
  logic [RECIP_W-1:0] search4_recip;
  logic [3:0]         search4_lo;
  logic               search4_found;
  logic               search4_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      search4_valid <= 1'b0;
    end else begin
      search4_valid <= search3_valid;
    end
  end

  always_ff @(posedge clk) begin
    search4_drop   <= search3_drop;
    search4_target <= search3_target;
    search4_depth  <= search3_depth;
    search4_frac   <= search3_frac;
    search4_zero   <= search3_zero;
    search4_acc    <= acc_lo;
    search4_recip  <= recip_hi;
    search4_lo     <= lo_index;
    search4_found  <= (|(search3_lo & search3_present)) & (|(search3_hi & search3_present));
    search4_last   <= search3_last;
  end

  // A span of 2^16 or more saturates f, because every reciprocal is at least
  // 256. Only the low 16 bits of the span are multiplied.
  logic [ACC_W-1:0] span;

  assign span = search4_target - search4_acc;

  logic               frac1_valid;
  logic [15:0]        frac1_span;
  logic [RECIP_W-1:0] frac1_recip;
  logic               frac1_full;
  logic               frac1_read;
  logic               frac1_lost;
  logic [3:0]         frac1_lo;
  logic [8:0]         frac1_depth;
  logic [7:0]         frac1_depth_frac;

  always_ff @(posedge clk) begin
    if (rst) begin
      frac1_valid <= 1'b0;
    end else begin
      frac1_valid <= search4_valid;
    end
  end

  always_ff @(posedge clk) begin
    frac1_span       <= span[15:0];
    frac1_recip      <= search4_recip;
    frac1_full       <= search4_last | (|span[ACC_W-1:16]);
    frac1_read       <= ~search4_zero & ~search4_drop & search4_found;
    frac1_lost       <= ~search4_zero & ~search4_found;
    frac1_lo         <= search4_lo;
    frac1_depth      <= search4_depth;
    frac1_depth_frac <= search4_frac;
  end

  // multiply four bits of the span at a time
  logic        frac2_valid;
  logic [23:0] frac2_part [4];
  logic        frac2_full;
  logic        frac2_read;
  logic        frac2_lost;
  logic [3:0]  frac2_lo;
  logic [8:0]  frac2_depth;
  logic [7:0]  frac2_depth_frac;

  always_ff @(posedge clk) begin
    if (rst) begin
      frac2_valid <= 1'b0;
    end else begin
      frac2_valid <= frac1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      frac2_part[j] <= frac1_span[4*j +: 4] * frac1_recip;
    end
    frac2_full       <= frac1_full;
    frac2_read       <= frac1_read;
    frac2_lost       <= frac1_lost;
    frac2_lo         <= frac1_lo;
    frac2_depth      <= frac1_depth;
    frac2_depth_frac <= frac1_depth_frac;
  end

  // sum the partial products
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] frac_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign frac_product = {12'h000, frac2_part[0]}
                      + {8'h00, frac2_part[1], 4'h0}
                      + {4'h0, frac2_part[2], 8'h00}
                      + {frac2_part[3], 12'h000};

  // Register the sum before the saturation and the request queue, which
  // together missed the cycle by 270 ps after placement.
  logic        frac3_valid;
  logic [19:0] frac3_sum;
  logic        frac3_full;
  logic        frac3_read;
  logic        frac3_lost;
  logic [3:0]  frac3_lo;
  logic [8:0]  frac3_depth;
  logic [7:0]  frac3_depth_frac;

  always_ff @(posedge clk) begin
    if (rst) begin
      frac3_valid <= 1'b0;
    end else begin
      frac3_valid <= frac2_valid;
    end
  end

  always_ff @(posedge clk) begin
    frac3_sum        <= frac_product[35:16];
    frac3_full       <= frac2_full;
    frac3_read       <= frac2_read;
    frac3_lost       <= frac2_lost;
    frac3_lo         <= frac2_lo;
    frac3_depth      <= frac2_depth;
    frac3_depth_frac <= frac2_depth_frac;
  end

  // saturate
  logic [7:0] angle_frac;

  assign angle_frac = (frac3_full | (|frac3_sum[19:8])) ? 8'hff : frac3_sum[7:0];

  // request queue entry
  typedef struct packed {
    logic       read;
    logic       lost;
    logic [3:0] line;
    logic [8:0] depth;
    logic [7:0] depth_frac;
    logic [7:0] angle_frac;
  } request_t;

  request_t request;

  assign request = '{
    read:       frac3_read,
    lost:       frac3_lost,
    line:       frac3_lo,
    depth:      frac3_depth,
    depth_frac: frac3_depth_frac,
    angle_frac: angle_frac
  };

  // queue requests behind the head register
  request_t   queue_mem [QUEUE_DEPTH];
  logic [4:0] queue_wptr;
  logic [4:0] queue_rptr;
  logic [5:0] queue_count;
  logic       queue_empty;

  logic     head_valid;
  logic     head_free;
  logic     head_from_queue;
  logic     head_from_input;
  logic     queue_push;
  request_t head_next;

  assign queue_empty     = queue_count == 6'd0;
  assign head_free       = ~head_valid | pop_head;
  assign head_from_queue = head_free & ~queue_empty;
  assign head_from_input = head_free & queue_empty & frac3_valid;
  assign queue_push      = frac3_valid & ~head_from_input;
  assign head_next       = queue_empty ? request : queue_mem[queue_rptr];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_mem[queue_wptr] <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wptr  <= '0;
      queue_rptr  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_wptr <= (queue_wptr == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : queue_wptr + 5'd1;
      end
      if (head_from_queue) begin
        queue_rptr <= (queue_rptr == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : queue_rptr + 5'd1;
      end
      queue_count <= queue_count + {5'h00, queue_push} - {5'h00, head_from_queue};
    end
  end

  // Line hi is lo + 1, so the two lines sit in opposite bank pairs. Depth
  // d + 1 moves to the next word when d mod 8 is 7.
  logic [2:0] next_pair;
  logic [5:0] word_d;
  logic [4:0] word_d1_pair;
  logic       word_wrap;
  logic [BANKS-1:0]           next_bank;
  logic [BANKS*BANK_ADDR-1:0] next_addr;

  assign next_pair    = head_next.line[3:1] + {2'b00, head_next.line[0]};
  assign word_d       = head_next.depth[8:3];
  assign word_d1_pair = word_d[5:1] + {4'h0, word_d[0]};
  assign word_wrap    = &head_next.depth[2:0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] line_pair;
      logic [4:0] word_pair;
      logic       holds_d;

      holds_d   = b[0] == word_d[0];
      line_pair = (b[1] == head_next.line[0]) ? head_next.line[3:1] : next_pair;
      word_pair = holds_d ? word_d[5:1] : word_d1_pair;
      next_bank[b] = holds_d | word_wrap;
      next_addr[b*BANK_ADDR +: BANK_ADDR] = {line_pair, word_pair};
    end
  end

  // load the head register, which the arbiter sees
  logic       head_read;
  logic       head_lost;
  logic       head_parity;
  logic [3:0] head_depth;
  logic [7:0] head_depth_frac;
  logic [7:0] head_angle_frac;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_read  <= 1'b0;
    end else if (head_free) begin
      head_valid <= ~queue_empty | frac3_valid;
      head_read  <= (~queue_empty | frac3_valid) & head_next.read;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      rq_bank         <= next_bank;
      rq_addr         <= next_addr;
      head_lost       <= head_next.lost;
      head_parity     <= head_next.line[0];
      head_depth      <= head_next.depth[3:0];
      head_depth_frac <= head_next.depth_frac;
      head_angle_frac <= head_next.angle_frac;
    end
  end

  assign rq_valid = head_read;
  assign pop_head = head_valid & (~head_read | rq_grant);

  // hold the request while the banks are read
  logic       read_valid;
  logic       read_read;
  logic       read_lost;
  logic [7:0] read_depth_frac;
  logic [7:0] read_angle_frac;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop_head;
    end
  end

  always_ff @(posedge clk) begin
    read_read       <= head_read;
    read_lost       <= head_lost;
    read_depth_frac <= head_depth_frac;
    read_angle_frac <= head_angle_frac;
  end

  // Give every bank its own copy of the selects, placed at its read pins,
  // because one shared register cannot reach all four banks in the read
  // cycle. The copies carry keep to stop synthesis from merging them.
  logic [7:0]  head_pick_d;
  logic        head_bank_d1;
  logic [15:0] part_lo_d [BANKS];
  logic [15:0] part_lo_d1 [BANKS];
  logic [15:0] part_hi_d [BANKS];
  logic [15:0] part_hi_d1 [BANKS];

  assign head_pick_d  = 8'b1 << head_depth[2:0];
  assign head_bank_d1 = head_depth[3] ^ (&head_depth[2:0]);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_select
    (* keep *) logic [7:0] pick_d;
    (* keep *) logic [7:0] pick_d1;
    (* keep *) logic       take_lo_d;
    (* keep *) logic       take_lo_d1;
    (* keep *) logic       take_hi_d;
    (* keep *) logic       take_hi_d1;
    logic [15:0] at_d;
    logic [15:0] at_d1;

    always_ff @(posedge clk) begin
      pick_d     <= head_pick_d;
      pick_d1    <= {head_pick_d[6:0], head_pick_d[7]};
      take_lo_d  <= {head_parity, head_depth[3]} == b;
      take_lo_d1 <= {head_parity, head_bank_d1} == b;
      take_hi_d  <= {~head_parity, head_depth[3]} == b;
      take_hi_d1 <= {~head_parity, head_bank_d1} == b;
    end

    // select the depth in this bank
    always_comb begin
      at_d  = '0;
      at_d1 = '0;
      for (int k = 0; k < 8; k++) begin
        at_d  = at_d | ({16{pick_d[k]}} & rd_data[b*BANK_WORD + k*16 +: 16]);
        at_d1 = at_d1 | ({16{pick_d1[k]}} & rd_data[b*BANK_WORD + k*16 +: 16]);
      end
    end

    // take the word from the bank's spare register where the arbiter says so
    logic [15:0] chosen_d;
    logic [15:0] chosen_d1;

    if (N_LANES > 1) begin : g_spare
      (* keep *) logic spare;
      logic [15:0] spare_d;
      logic [15:0] spare_d1;

      always_ff @(posedge clk) begin
        spare <= rq_spare[b];
      end

      always_comb begin
        spare_d  = '0;
        spare_d1 = '0;
        for (int k = 0; k < 8; k++) begin
          spare_d  = spare_d | ({16{pick_d[k]}} & sp_data[b*BANK_WORD + k*16 +: 16]);
          spare_d1 = spare_d1 | ({16{pick_d1[k]}} & sp_data[b*BANK_WORD + k*16 +: 16]);
        end
      end

      assign chosen_d  = spare ? spare_d : at_d;
      assign chosen_d1 = spare ? spare_d1 : at_d1;
    end else begin : g_bank_only
      assign chosen_d  = at_d;
      assign chosen_d1 = at_d1;
    end

    assign part_lo_d[b]  = {16{take_lo_d}} & chosen_d;
    assign part_lo_d1[b] = {16{take_lo_d1}} & chosen_d1;
    assign part_hi_d[b]  = {16{take_hi_d}} & chosen_d;
    assign part_hi_d1[b] = {16{take_hi_d1}} & chosen_d1;
  end

  // merge the banks
  logic [15:0] merge_lo_d;
  logic [15:0] merge_lo_d1;
  logic [15:0] merge_hi_d;
  logic [15:0] merge_hi_d1;

  always_comb begin
    merge_lo_d  = '0;
    merge_lo_d1 = '0;
    merge_hi_d  = '0;
    merge_hi_d1 = '0;
    for (int b = 0; b < BANKS; b++) begin
      merge_lo_d  = merge_lo_d | part_lo_d[b];
      merge_lo_d1 = merge_lo_d1 | part_lo_d1[b];
      merge_hi_d  = merge_hi_d | part_hi_d[b];
      merge_hi_d1 = merge_hi_d1 | part_hi_d1[b];
    end
  end

  // capture the four neighbours
  logic        capture_valid;
  logic        capture_read;
  logic        capture_lost;
  logic [7:0]  capture_depth_frac;
  logic [7:0]  capture_angle_frac;
  logic [15:0] capture_lo_d;
  logic [15:0] capture_lo_d1;
  logic [15:0] capture_hi_d;
  logic [15:0] capture_hi_d1;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_read       <= read_read;
    capture_lost       <= read_lost;
    capture_depth_frac <= read_depth_frac;
    capture_angle_frac <= read_angle_frac;
    capture_lo_d       <= merge_lo_d;
    capture_lo_d1      <= merge_lo_d1;
    capture_hi_d       <= merge_hi_d;
    capture_hi_d1      <= merge_hi_d1;
  end

  // delay the interpolation controls
  logic [5:1] interp_valid;
  logic [5:1] interp_lost;
  logic [7:0] interp_depth_frac;
  logic [7:0] interp_angle_frac [1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      interp_valid <= '0;
    end else begin
      interp_valid <= {interp_valid[4:1], capture_valid};
    end
  end

  always_ff @(posedge clk) begin
    interp_lost          <= {interp_lost[4:1], capture_lost};
    interp_depth_frac    <= capture_depth_frac;
    interp_angle_frac[1] <= capture_angle_frac;
    for (int s = 2; s <= 4; s++) begin
      interp_angle_frac[s] <= interp_angle_frac[s-1];
    end
  end

  logic [15:0] pixel_value;

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    // force zero and dropped pixels to 0
    logic [7:0] lo_d;
    logic [7:0] lo_d1;
    logic [7:0] hi_d;
    logic [7:0] hi_d1;

    assign lo_d  = capture_read ? capture_lo_d[ch*8 +: 8] : 8'h00;
    assign lo_d1 = capture_read ? capture_lo_d1[ch*8 +: 8] : 8'h00;
    assign hi_d  = capture_read ? capture_hi_d[ch*8 +: 8] : 8'h00;
    assign hi_d1 = capture_read ? capture_hi_d1[ch*8 +: 8] : 8'h00;

    // take the slope along the depth
    logic [7:0]        lo_1;
    logic [7:0]        hi_1;
    logic signed [8:0] lo_slope_1;
    logic signed [8:0] hi_slope_1;

    always_ff @(posedge clk) begin
      lo_1       <= lo_d;
      hi_1       <= hi_d;
      lo_slope_1 <= {1'b0, lo_d1} - {1'b0, lo_d};
      hi_slope_1 <= {1'b0, hi_d1} - {1'b0, hi_d};
    end

    // multiply by g, four bits at a time
    logic signed [4:0]  g_part [2];
    logic [7:0]         lo_2;
    logic [7:0]         hi_2;
    logic signed [12:0] lo_part_2 [2];
    logic signed [12:0] hi_part_2 [2];

    assign g_part[0] = {1'b0, interp_depth_frac[3:0]};
    assign g_part[1] = {1'b0, interp_depth_frac[7:4]};

    always_ff @(posedge clk) begin
      lo_2 <= lo_1;
      hi_2 <= hi_1;
      for (int j = 0; j < 2; j++) begin
        lo_part_2[j] <= lo_slope_1 * g_part[j];
        hi_part_2[j] <= hi_slope_1 * g_part[j];
      end
    end

    // sum p0 and p1
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] p0_sum;
    logic [16:0] p1_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] p0_3;
    logic [15:0] p1_3;

    assign p0_sum = {1'b0, lo_2, 8'h00} + {{4{lo_part_2[0][12]}}, lo_part_2[0]} + {lo_part_2[1], 4'h0};
    assign p1_sum = {1'b0, hi_2, 8'h00} + {{4{hi_part_2[0][12]}}, hi_part_2[0]} + {hi_part_2[1], 4'h0};

    always_ff @(posedge clk) begin
      p0_3 <= p0_sum[15:0];
      p1_3 <= p1_sum[15:0];
    end

    // take the slope along the angle
    logic [15:0]        p0_4;
    logic signed [16:0] slope_4;

    always_ff @(posedge clk) begin
      p0_4    <= p0_3;
      slope_4 <= {1'b0, p1_3} - {1'b0, p0_3};
    end

    // multiply by f, four bits at a time
    logic signed [4:0]  f_part [2];
    logic [15:0]        p0_5;
    logic signed [20:0] part_5 [2];

    assign f_part[0] = {1'b0, interp_angle_frac[4][3:0]};
    assign f_part[1] = {1'b0, interp_angle_frac[4][7:4]};

    always_ff @(posedge clk) begin
      p0_5 <= p0_4;
      for (int j = 0; j < 2; j++) begin
        part_5[j] <= slope_4 * f_part[j];
      end
    end

    // sum q and round
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] q_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign q_sum = {1'b0, p0_5, 8'h00}
                 + {{4{part_5[0][20]}}, part_5[0]}
                 + {part_5[1], 4'h0}
                 + 25'h0008000;

    assign pixel_value[ch*8 +: 8] = q_sum[23:16];
  end

  // Output storage. Pixel fields are stored when the pixel is taken and
  // results join them in order, so only the value crosses the pipeline.
  typedef struct packed {
    logic [COORD_W-1:0] col;
    logic [COORD_W-1:0] row;
    logic               drop;
    logic               blast;
    logic               ffirst;
    logic               flast;
    logic [3:0]         slot;
    logic               bank;
  } pixel_t;

  pixel_t      info_mem [CAP];
  logic [16:0] value_mem [CAP];
  logic [5:0]  info_wptr;
  logic [5:0]  value_wptr;
  logic [5:0]  out_rptr;
  logic [5:0]  done_count;

  always_ff @(posedge clk) begin
    if (take) begin
      info_mem[info_wptr] <= '{
        col:    px_col,
        row:    px_row,
        drop:   px_drop,
        blast:  px_blast,
        ffirst: px_ffirst,
        flast:  px_flast,
        slot:   px_slot,
        bank:   px_bank
      };
    end
  end

  always_ff @(posedge clk) begin
    if (interp_valid[5]) begin
      value_mem[value_wptr] <= {interp_lost[5], pixel_value};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      info_wptr  <= '0;
      value_wptr <= '0;
      out_rptr   <= '0;
      done_count <= '0;
    end else begin
      if (take) begin
        info_wptr <= (info_wptr == 6'(CAP - 1)) ? 6'd0 : info_wptr + 6'd1;
      end
      if (interp_valid[5]) begin
        value_wptr <= (value_wptr == 6'(CAP - 1)) ? 6'd0 : value_wptr + 6'd1;
      end
      if (pop_out) begin
        out_rptr <= (out_rptr == 6'(CAP - 1)) ? 6'd0 : out_rptr + 6'd1;
      end
      done_count <= done_count + {5'h00, interp_valid[5]} - {5'h00, pop_out};
    end
  end

  pixel_t      out_info;
  logic [16:0] out_value;

  assign out_info  = info_mem[out_rptr];
  assign out_value = value_mem[out_rptr];

  assign op_valid  = done_count != 6'd0;
  assign op_data   = out_value[15:0];
  assign op_col    = out_info.col;
  assign op_row    = out_info.row;
  assign op_drop   = out_info.drop | out_value[16];
  assign op_blast  = out_info.blast;
  assign op_ffirst = out_info.ffirst;
  assign op_flast  = out_info.flast;
  assign op_slot   = out_info.slot;
  assign op_bank   = out_info.bank;

  // count credits
  logic [5:0] held;
  logic [5:0] held_next;
  logic [5:0] unread;
  logic [5:0] unread_next;

  assign held_next   = held + {5'h00, take} - {5'h00, pop_out};
  assign unread_next = unread + {5'h00, take} - {5'h00, pop_head};

  always_ff @(posedge clk) begin
    if (rst) begin
      held     <= '0;
      unread   <= '0;
      px_ready <= 1'b1;
    end else begin
      held     <= held_next;
      unread   <= unread_next;
      px_ready <= (held_next < 6'(CAP)) & (unread_next < 6'(REQ_CAP));
    end
  end

  assign busy = held != 6'd0;

endmodule
