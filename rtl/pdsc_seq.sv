// Tile sequencer

module pdsc_seq
  import pdsc_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [SLOTS-1:0]           sl_valid,
  input  logic [SLOTS*ACC_W-1:0]     sl_acc,
  input  logic [SLOTS-1:0]           sl_mark,
  input  logic [SLOTS*FID_W-1:0]     sl_fid,
  input  logic [LINE_W-1:0]          lc_count,
  input  logic                       lc_valid,
  output logic                       rel_valid,

  input  logic [W8_W-1:0]            fc_w8,
  input  logic [RPIX_W-1:0]          fc_rpix,
  input  logic [R0_W-1:0]            fc_r0,
  input  logic [DSCALE_W-1:0]        fc_dscale,
  input  logic [TIMEOUT_W-1:0]       fc_timeout,

  input  logic                       tab_valid,
  input  logic [TABLE_W-1:0]         tab_c,
  output logic                       tab_take,

  input  logic                       ax_idle,
  input  logic                       ax_quiet,
  output logic                       frame_started,
  output logic                       hold_input,

  output logic [N_LANES-1:0]         px_valid,
  output logic [N_LANES*COORD_W-1:0] px_col,
  output logic [N_LANES*COORD_W-1:0] px_row,
  output logic [N_LANES-1:0]         px_bank,
  output logic [N_LANES-1:0]         px_drop,
  output logic [N_LANES-1:0]         px_blast,
  output logic [N_LANES-1:0]         px_ffirst,
  output logic [N_LANES-1:0]         px_flast,
  output logic [N_LANES*4-1:0]       px_slot,
  input  logic [N_LANES-1:0]         px_ready,

  output logic [2*CTX_W-1:0]         ctx,

  input  logic [N_LANES-1:0]         rt_valid,
  input  logic [N_LANES*4-1:0]       rt_slot,
  input  logic [N_LANES-1:0]         rt_bank,

  output logic                       st_timeout,
  output logic                       st_frame_done,
  output logic [9:0]                 st_lines,
  output logic                       busy
);

  localparam int DEPTH        = 4 + 2 * N_LANES;
  localparam int COUNT_W      = 10;
  localparam int BANK_COUNT_W = 14;
  localparam int BACK_W       = $clog2(N_LANES + 1);

  // slot contents
  localparam logic [1:0] LINE_OTHER = 2'd0;
  localparam logic [1:0] LINE_FRAME = 2'd1;
  localparam logic [1:0] LINE_NEXT  = 2'd2;

  localparam logic [1:0] FRAME_IDLE  = 2'd0;
  localparam logic [1:0] FRAME_DRAW  = 2'd1;
  localparam logic [1:0] FRAME_DRAIN = 2'd2;

  logic [1:0]         state;
  logic               closing;
  logic               close_check;
  logic               closed;
  logic               line_n;
  logic               frame_bank;
  logic [LINE_W-1:0]  line0;
  logic [ACC_W-1:0]   acc0;
  logic [7:0]         w8;
  logic [4:0]         rpix;
  logic [15:0]        timeout;
  logic [LINE_W-1:0]  frame_lines;
  logic [16:0]        r_newest;
  logic               line_event;

  logic               next_pending;
  logic [LINE_W-1:0]  next_line;
  logic [ACC_W-1:0]   next_acc;
  logic [FID_W-1:0]   next_fid;

  logic [LINE_W-1:0]  seen;
  logic [LINE_W-1:0]  oldest;
  logic [1:0]         kind [SLOTS];
  logic [16:0]        slot_r [SLOTS];
  logic [COUNT_W-1:0] in_flight [SLOTS];
  logic [BANK_COUNT_W-1:0] bank_count [2];

  logic [CTX_W-1:0]   ctx_q [2];

  // walk and emitter
  logic               piece_valid;
  logic [COORD_W-1:0] piece_col;
  logic [COORD_W-1:0] piece_row;
  logic               piece_tile;
  logic [15:0]        piece_mask;
  logic [4:0]         piece_count;
  logic [3:0]         piece_slot;
  logic               piece_drop;
  logic [3:0]         fifo_free;
  logic [LINE_W-1:0]  front_line;
  logic               front_inf;
  logic               walk_stuck;
  logic               walk_complete;
  logic               walk_busy;
  logic               last_sent;
  logic               first_pending;
  logic               emit_empty;
  logic               deadlock;

  // register returned pixels
  logic [N_LANES-1:0]   rt_valid_q;
  logic [N_LANES*4-1:0] rt_slot_q;
  logic [N_LANES-1:0]   rt_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rt_valid_q <= '0;
    end else begin
      rt_valid_q <= rt_valid;
    end
  end

  always_ff @(posedge clk) begin
    rt_slot_q <= rt_slot;
    rt_bank_q <= rt_bank;
  end

  // switch frames
  logic do_switch;
  logic next_bank_free;

  assign next_bank_free = bank_count[~frame_bank] == '0;
  assign do_switch      = (state == FRAME_IDLE) & next_pending & tab_valid & next_bank_free;

  // Stored lines are taken in order: one cycle picks the line's fields, the
  // next works out its angle and the third files it.
  logic [3:0]        seen_slot;
  logic              take_line;
  logic              line_valid;
  logic [LINE_W-1:0] line_index;
  logic [ACC_W-1:0]  line_acc;
  logic              line_mark;
  logic [FID_W-1:0]  line_fid;
  logic [ACC_W-1:0]  line_r;
  logic [16:0]       line_r_sat;
  logic              frame_line;
  logic [LINE_W-1:0] known;

  assign seen_slot = seen[3:0];
  assign take_line = (seen != lc_count) & sl_valid[seen_slot] & ~do_switch;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= take_line;
    end
  end

  always_ff @(posedge clk) begin
    line_index <= seen;
    line_acc   <= sl_acc[seen_slot*ACC_W +: ACC_W];
    line_mark  <= sl_mark[seen_slot];
    line_fid   <= sl_fid[seen_slot*FID_W +: FID_W];
  end

  logic              file_valid;
  logic [LINE_W-1:0] file_index;
  logic [ACC_W-1:0]  file_acc;
  logic              file_mark;
  logic [FID_W-1:0]  file_fid;
  logic [16:0]       file_r;

  assign line_r     = line_acc - acc0;
  assign line_r_sat = (line_r[19:16] != 4'd0) ? 17'h10000 : {1'b0, line_r[15:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      file_valid <= 1'b0;
    end else begin
      file_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    file_index <= line_index;
    file_acc   <= line_acc;
    file_mark  <= line_mark;
    file_fid   <= line_fid;
    file_r     <= line_r_sat;
  end

  assign frame_line = (state == FRAME_DRAW) & ~line_n & ~file_mark;

  // Release the oldest line, but never at the edge that counts a piece. A
  // piece whose wedge lies before its ring's hold can be counted on the
  // oldest line while every hold has passed that line, and a release at the
  // same edge would leave its pixels on a released slot.
  logic [3:0]  oldest_slot;
  logic        oldest_stored;
  logic [LINE_W-1:0] front_gap;
  logic        front_passed;
  logic        release_ok;
  logic [3:0]  first_slot;
  logic [SLOTS-1:0]  frame_mask;
  logic [SLOTS*17-1:0] slot_r_flat;

  assign oldest_slot   = oldest[3:0];
  assign oldest_stored = (oldest != known) & sl_valid[oldest_slot];
  assign front_gap     = front_line - oldest;
  assign front_passed  = front_inf | ((front_gap != '0) & ~front_gap[LINE_W-1]);
  assign release_ok    = oldest_stored & (in_flight[oldest_slot] == '0) & ~piece_valid
                      & ((kind[oldest_slot] == LINE_OTHER)
                       | ((kind[oldest_slot] == LINE_FRAME) & ((state != FRAME_DRAW) | front_passed)));
  assign first_slot    = (oldest_stored & (kind[oldest_slot] == LINE_FRAME)) ? oldest_slot : line0[3:0];

  for (genvar t = 0; t < SLOTS; t++) begin : g_slot_flat
    assign frame_mask[t]           = kind[t] == LINE_FRAME;
    assign slot_r_flat[t*17 +: 17] = slot_r[t];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seen         <= '0;
      known        <= '0;
      oldest       <= '0;
      rel_valid    <= 1'b0;
      next_pending <= 1'b0;
      line_n       <= 1'b0;
      line_event   <= 1'b0;
      r_newest     <= '0;
      frame_lines  <= '0;
      for (int t = 0; t < SLOTS; t++) begin
        kind[t] <= LINE_OTHER;
      end
    end else begin
      line_event <= 1'b0;
      rel_valid  <= release_ok;
      if (release_ok) begin
        oldest            <= oldest + 1'b1;
        kind[oldest_slot] <= LINE_OTHER;
      end

      // hand the lines to the new frame
      if (do_switch) begin
        for (int t = 0; t < SLOTS; t++) begin
          if (kind[t] == LINE_FRAME) begin
            kind[t] <= LINE_OTHER;
          end
        end
        kind[next_line[3:0]]   <= LINE_FRAME;
        slot_r[next_line[3:0]] <= '0;
        next_pending           <= 1'b0;
        line_n                 <= 1'b0;
        r_newest               <= '0;
        frame_lines            <= LINE_W'(1);
      end

      if (take_line) begin
        seen <= seen + 1'b1;
      end
      if (file_valid) begin
        known <= known + 1'b1;
        if (file_mark) begin
          kind[file_index[3:0]] <= LINE_NEXT;
          next_pending          <= 1'b1;
          if (state == FRAME_DRAW) begin
            line_n     <= 1'b1;
            line_event <= 1'b1;
          end
        end else if (frame_line) begin
          kind[file_index[3:0]]   <= LINE_FRAME;
          slot_r[file_index[3:0]] <= file_r;
          if (~closed) begin
            r_newest    <= file_r;
            frame_lines <= frame_lines + 1'b1;
            line_event  <= 1'b1;
          end
        end else begin
          kind[file_index[3:0]] <= LINE_OTHER;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (file_valid & file_mark) begin
      next_line <= file_index;
      next_acc  <= file_acc;
      next_fid  <= file_fid;
    end
  end

  // count pixels in flight
  logic [SLOTS-1:0] slot_busy;
  logic             any_in_flight;

  for (genvar t = 0; t < SLOTS; t++) begin : g_count
    logic [BACK_W-1:0] back;

    always_comb begin
      back = '0;
      for (int i = 0; i < N_LANES; i++) begin
        back = back + BACK_W'(rt_valid_q[i] & (rt_slot_q[i*4 +: 4] == 4'(t)));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        in_flight[t] <= '0;
      end else begin
        in_flight[t] <= in_flight[t] + ((piece_valid & (piece_slot == 4'(t))) ? COUNT_W'(piece_count) : '0)
                      - COUNT_W'(back);
      end
    end

    assign slot_busy[t] = in_flight[t] != '0;
  end

  assign any_in_flight = |slot_busy;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [BACK_W-1:0] back;

    always_comb begin
      back = '0;
      for (int i = 0; i < N_LANES; i++) begin
        back = back + BACK_W'(rt_valid_q[i] & (rt_bank_q[i] == 1'(b)));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_count[b] <= '0;
      end else begin
        bank_count[b] <= bank_count[b]
                       + ((piece_valid & (frame_bank == 1'(b))) ? BANK_COUNT_W'(piece_count) : '0)
                       - BANK_COUNT_W'(back);
      end
    end
  end

  // track the frame
  logic        frame_end;
  logic        timer_run;
  logic        timer_hit;
  logic        close_now;
  logic [15:0] timer;
  logic [7:0]  w8_next;
  logic [4:0]  rpix_next;

  assign frame_end = (state == FRAME_DRAW)
                   & (last_sent | (walk_complete & first_pending & emit_empty));
  assign timer_run = (state == FRAME_DRAW) & ~closed & ~walk_complete & walk_stuck & emit_empty & ax_idle;
  assign timer_hit = timer_run & (timer == timeout);

  // The timer first holds the input off and closes the frame two edges later.
  // An A-scan whose first beat was accepted while ready was still high is then
  // in the capture register or being received, and it keeps the frame open.
  assign close_now = close_check & ax_quiet;

  assign w8_next   = (fc_w8 > 8'd128) ? 8'd128 : fc_w8;
  assign rpix_next = ({3'b000, fc_rpix} > w8_next) ? w8_next[4:0] : fc_rpix;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= FRAME_IDLE;
      closing       <= 1'b0;
      close_check   <= 1'b0;
      closed        <= 1'b0;
      frame_bank    <= 1'b1;
      timer         <= '0;
      tab_take      <= 1'b0;
      frame_started <= 1'b0;
      st_timeout    <= 1'b0;
      st_frame_done <= 1'b0;
      st_lines      <= '0;
      deadlock      <= 1'b0;
    end else begin
      tab_take      <= do_switch;
      frame_started <= do_switch;
      closing       <= timer_hit;
      close_check   <= closing & ax_idle;
      st_timeout    <= 1'b0;
      st_frame_done <= 1'b0;
      deadlock      <= (state == FRAME_DRAW) & ~closed & walk_stuck & (&sl_valid)
                     & ~any_in_flight & emit_empty & ~release_ok & ~rel_valid;

      if (timer_run & ~timer_hit) begin
        timer <= timer + 1'b1;
      end else begin
        timer <= '0;
      end

      case (state)
        FRAME_IDLE: begin
          if (do_switch) begin
            state      <= FRAME_DRAW;
            closed     <= 1'b0;
            frame_bank <= ~frame_bank;
          end
        end
        FRAME_DRAW: begin
          if (close_now) begin
            closed     <= 1'b1;
            st_timeout <= 1'b1;
          end
          if (frame_end) begin
            state         <= (closed | close_now) ? FRAME_DRAIN : FRAME_IDLE;
            st_frame_done <= 1'b1;
            st_lines      <= (frame_lines > LINE_W'(1023)) ? 10'd1023 : frame_lines[9:0];
          end
        end
        default: begin
          if (bank_count[frame_bank] == '0) begin
            state  <= FRAME_IDLE;
            closed <= 1'b0;
          end
        end
      endcase
    end
  end

  assign hold_input = closed | closing | close_check;

  always_ff @(posedge clk) begin
    if (do_switch) begin
      line0   <= next_line;
      acc0    <= next_acc;
      w8      <= w8_next;
      rpix    <= rpix_next;
      timeout <= fc_timeout;
      ctx_q[~frame_bank] <= {next_fid, fc_dscale, fc_r0, fc_w8, next_acc, tab_c};
    end
  end

  assign ctx = {ctx_q[1], ctx_q[0]};

  pdsc_seq_walk #(.N_LANES(N_LANES)) u_walk (
    .clk         (clk),
    .rst         (rst),
    .start       (do_switch),
    .w8          (w8),
    .rpix        (rpix),
    .line0       (line0),
    .tab_c       (ctx_q[frame_bank][TABLE_W-1:0]),
    .s0          (acc0[15:0]),
    .line_event  (line_event),
    .r_newest    (r_newest),
    .line_n      (line_n),
    .closed      (closed),
    .deadlock    (deadlock),
    .oldest_line (oldest),
    .first_slot  (first_slot),
    .frame_mask  (frame_mask),
    .slot_r      (slot_r_flat),
    .fifo_free   (fifo_free),
    .piece_valid (piece_valid),
    .piece_col   (piece_col),
    .piece_row   (piece_row),
    .piece_tile  (piece_tile),
    .piece_mask  (piece_mask),
    .piece_count (piece_count),
    .piece_slot  (piece_slot),
    .piece_drop  (piece_drop),
    .front_line  (front_line),
    .front_inf   (front_inf),
    .stuck       (walk_stuck),
    .complete    (walk_complete),
    .busy        (walk_busy)
  );

  pdsc_seq_emit #(.N_LANES(N_LANES), .DEPTH(DEPTH)) u_emit (
    .clk           (clk),
    .rst           (rst),
    .start         (do_switch),
    .bank          (frame_bank),
    .complete      (walk_complete),
    .stuck         (walk_stuck),
    .piece_valid   (piece_valid),
    .piece_col     (piece_col),
    .piece_row     (piece_row),
    .piece_tile    (piece_tile),
    .piece_mask    (piece_mask),
    .piece_slot    (piece_slot),
    .piece_drop    (piece_drop),
    .fifo_free     (fifo_free),
    .px_valid      (px_valid),
    .px_col        (px_col),
    .px_row        (px_row),
    .px_bank       (px_bank),
    .px_drop       (px_drop),
    .px_blast      (px_blast),
    .px_ffirst     (px_ffirst),
    .px_flast      (px_flast),
    .px_slot       (px_slot),
    .px_ready      (px_ready),
    .last_sent     (last_sent),
    .first_pending (first_pending),
    .empty         (emit_empty)
  );

  // Count every held line as work, not only a line that can be released now.
  // The root clock gates take busy from here and are clocked about 130 ps
  // before the registers, so release_ok, which selects the oldest slot's
  // counters, is too slow for them. The wider term is off once the window is
  // empty, as in idle.
  logic lines_held;

  assign lines_held = oldest != known;
  assign busy = (state != FRAME_IDLE) | walk_busy | ~emit_empty | any_in_flight | rel_valid | lines_held
              | (seen != lc_count) | line_valid | file_valid | lc_valid
              | (bank_count[0] != '0) | (bank_count[1] != '0);

endmodule
