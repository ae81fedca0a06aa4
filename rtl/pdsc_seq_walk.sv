// Ring walk engine

module pdsc_seq_walk
  import pdsc_pkg::*;
#(
  parameter int N_LANES = 1
) (
  input  logic                     clk,
  input  logic                     rst,

  // frame settings, valid after start
  input  logic                     start,
  input  logic [7:0]               w8,
  input  logic [4:0]               rpix,
  input  logic [LINE_W-1:0]        line0,
  input  logic [TABLE_W-1:0]       tab_c,
  input  logic [15:0]              s0,

  // stored lines of the frame
  input  logic                     line_event,
  input  logic [16:0]              r_newest,
  input  logic                     line_n,
  input  logic                     closed,
  input  logic                     deadlock,
  input  logic [LINE_W-1:0]        oldest_line,
  input  logic [3:0]               first_slot,
  input  logic [SLOTS-1:0]         frame_mask,
  input  logic [SLOTS*17-1:0]      slot_r,

  // pieces to the emitter
  input  logic [3:0]               fifo_free,
  output logic                     piece_valid,
  output logic [COORD_W-1:0]       piece_col,
  output logic [COORD_W-1:0]       piece_row,
  output logic                     piece_tile,
  output logic [15:0]              piece_mask,
  output logic [4:0]               piece_count,
  output logic [3:0]               piece_slot,
  output logic                     piece_drop,

  output logic [LINE_W-1:0]        front_line,
  output logic                     front_inf,
  output logic                     stuck,
  output logic                     complete,
  output logic                     busy
);

  // Ring records circulate in a drum of STAGES x COLS entries that shifts
  // every cycle, so no record needs a read multiplexer. Consecutive rings pass
  // the service point four cycles apart, the length of one corner evaluation,
  // because STRIDE is the inverse of 4 modulo STAGES. A revolution must outlast
  // the longest decision, so that no record returns to the service point
  // before its decision is written back.
  localparam int STAGES = 47;
  localparam int COLS   = 4;
  localparam int STRIDE = 12;
  localparam int COL_W  = 2;

  // Keep EVAL_LAT equal to the cordic plus corr latency, because the stages
  // where decisions are read and written back are derived from it.
  localparam int EVAL_LAT = 15 + 4;

  localparam int SHORT_EVALS = 4;
  localparam int LONG_EVALS  = 17;
  // cycles from taking a record to its first point
  localparam int LEAD = 5;

  localparam int READ_SHORT   = STAGES - LEAD - SHORT_EVALS - EVAL_LAT;
  localparam int READ_LONG    = STAGES - LEAD - LONG_EVALS - EVAL_LAT;
  localparam int WRITE_SHORT  = READ_SHORT - 3;
  localparam int WRITE_LONG   = READ_LONG - 3;
  localparam int OFFSET_FIRST = (STRIDE * (STAGES - LEAD - EVAL_LAT)) % STAGES;

  // walk states, 8 to 14 waiting for a line
  localparam logic [3:0] ST_S0     = 4'd0;
  localparam logic [3:0] ST_S1     = 4'd1;
  localparam logic [3:0] ST_S2     = 4'd2;
  localparam logic [3:0] ST_MID    = 4'd3;
  localparam logic [3:0] ST_LATE   = 4'd4;
  localparam logic [3:0] ST_L2     = 4'd5;
  localparam logic [3:0] ST_WRAP   = 4'd6;
  localparam logic [3:0] ST_DONE   = 4'd7;
  localparam logic [3:0] ST_SEARCH = 4'd15;

  localparam logic [1:0] KIND_SEARCH = 2'd0;
  localparam logic [1:0] KIND_PIXEL  = 2'd1;
  localparam logic [1:0] KIND_CORNER = 2'd2;
  localparam logic [1:0] KIND_PASS   = 2'd3;

  localparam logic [1:0] OUTCOME_SEARCH = 2'd0;
  localparam logic [1:0] OUTCOME_ISSUE  = 2'd1;
  localparam logic [1:0] OUTCOME_EMPTY  = 2'd2;
  localparam logic [1:0] OUTCOME_DEFER  = 2'd3;

  // evaluation tag: drop, column, long group and index within the group
  localparam int TAG_W = 1 + COL_W + 1 + 5;

  typedef struct packed {
    logic [3:0] need;
    logic [3:0] state;
    logic [9:0] element;
  } record_t;

  function automatic logic is_blocked(input logic [3:0] state);
    return state[3] & (state != ST_SEARCH);
  endfunction

  function automatic logic [3:0] unblock(input logic [3:0] state);
    return is_blocked(state) ? {1'b0, state[2:0]} : state;
  endfunction

  // size a ring, pixel rings first
  function automatic logic [8:0] ring_size(input logic [7:0] k, input logic [4:0] rpix_now);
    logic       pixel;
    logic [7:0] m;
    pixel = {1'b0, k} < {2'b00, rpix_now, 2'b00};
    m     = pixel ? k + 8'd1 : k - 8'(3 * rpix_now) + 8'd1;
    return {pixel, m};
  endfunction

  // mark the top even bit of T - 1
  function automatic logic [9:0] search_start(input logic [9:0] last);
    logic [9:0] mark;
    mark = 10'd1;
    for (int b = 2; b < 10; b += 2) begin
      if (last >= 10'(1 << b)) begin
        mark = 10'(1 << b);
      end
    end
    return mark;
  endfunction

  // find the last element, 8m - 5
  function automatic logic [9:0] last_element(input logic [7:0] m);
    return 10'({2'b00, m, 3'b000} - 13'd5);
  endfunction

  function automatic logic [9:0] next_element(input logic [9:0] index, input logic [9:0] last);
    return (index == last) ? 10'd0 : index + 10'd1;
  endfunction

  // Odd stages hold their record inverted. The kit's flops only have an
  // inverting output, so this saves an inverter per drum flop.
  function automatic record_t stored(input record_t r, input int k);
    return (k % 2 == 1) ? record_t'(~r) : r;
  endfunction

  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [4:0] n;
    n = '0;
    for (int i = 0; i < 16; i++) begin
      n = n + 5'(bits[i]);
    end
    return n;
  endfunction

  logic [8:0] rings;
  logic [6:0] phase;
  logic [6:0] init_count;
  logic       running;
  logic       live;
  logic [6:0] clear_count;
  logic       clear;
  logic       closed_q;

  always_ff @(posedge clk) begin
    // clamp to the drum so that a setting beyond it still ends its frame
    rings <= ({1'b0, w8} + 9'(3 * rpix) > 9'(STAGES * COLS)) ? 9'(STAGES * COLS)
                                                             : {1'b0, w8} + 9'(3 * rpix);
  end

  assign live  = running & (init_count == 7'd0);
  assign clear = clear_count != 7'd0;

  // step the service point
  logic [6:0] phase_next;

  assign phase_next = (phase >= 7'(STAGES - STRIDE)) ? phase + 7'(STRIDE) - 7'(STAGES) : phase + 7'(STRIDE);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // start a frame
  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      init_count <= '0;
    end else if (start) begin
      // Run one cycle past a revolution because the ring count is registered.
      running    <= 1'b1;
      init_count <= 7'(STAGES + 1);
    end else if (init_count != 7'd0) begin
      init_count <= init_count - 7'd1;
    end
  end

  // A new line or the close can make any waiting piece ready, so every record
  // is taken as unblocked for one revolution.
  //
  // With the window full and nothing to issue, the pieces are judged again on
  // their exact spans, without the widening below, as the window is sized for
  // the exact span. Only if that brings nothing does the deadlock rule drop a
  // piece, after two revolutions. An edge pixel beyond its corners can then
  // miss a line, which costs that pixel instead of a whole piece.
  logic       tight;
  logic [6:0] tight_age;
  logic       tight_done;

  assign tight_done = tight & (tight_age == 7'(2 * STAGES + 16));

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
      closed_q    <= 1'b0;
      tight       <= 1'b0;
      tight_age   <= '0;
    end else begin
      closed_q <= closed;
      if (line_event | (closed & ~closed_q) | (deadlock & ~tight)) begin
        clear_count <= 7'(STAGES);
      end else if (clear) begin
        clear_count <= clear_count - 7'd1;
      end
      if (start | line_event) begin
        tight     <= 1'b0;
        tight_age <= '0;
      end else if (deadlock & ~tight) begin
        tight     <= 1'b1;
        tight_age <= '0;
      end else if (tight & ~tight_done) begin
        tight_age <= tight_age + 7'd1;
      end
    end
  end

  // ring records
  record_t drum [STAGES][COLS];

  logic             d3_valid;
  logic             d3_long;
  logic [COL_W-1:0] d3_col;
  record_t          d3_record;

  record_t    at_service [COLS];
  record_t    tail [COLS];
  logic [7:0] ring_at [COLS];
  logic       ring_pixel [COLS];
  logic       active [COLS];
  logic [3:0] state_open [COLS];
  logic       blocked_now [COLS];
  logic       is_done [COLS];
  logic       normal_want [COLS];
  logic       drop_want [COLS];
  logic       want [COLS];
  logic       long_group [COLS];
  logic [COLS-1:0] can_take;
  logic [COLS-1:0] room;
  logic [COLS-1:0] holds_oldest;

  logic       deadlock_valid;
  logic [7:0] deadlock_ring;
  logic [3:0] reserved;
  logic [3:0] groups;
  logic       launch_active;
  logic [4:0] launch_index;
  logic [4:0] launch_last;
  logic       launch_free;

  logic       taken_valid;

  assign launch_free = ~taken_valid
                     & (~launch_active | (launch_index == launch_last)
                      | (launch_index == launch_last - 5'd1));

  // find the rings at the service point a cycle ahead
  for (genvar j = 0; j < COLS; j++) begin : g_column
    logic [7:0] ring_next;

    assign ring_next = 8'(phase_next) + 8'(j * STAGES);

    always_ff @(posedge clk) begin
      ring_at[j]    <= ring_next;
      ring_pixel[j] <= {1'b0, ring_next} < {2'b00, rpix, 2'b00};
      active[j]     <= live & ({1'b0, ring_next} < rings);
    end

    assign at_service[j]  = drum[0][j];
    assign state_open[j]  = unblock(at_service[j].state);
    assign blocked_now[j] = is_blocked(at_service[j].state);
    assign is_done[j]     = state_open[j] == ST_DONE;

    assign normal_want[j] = active[j] & ~is_done[j] & (~blocked_now[j] | clear);
    assign drop_want[j]   = active[j] & ~is_done[j] & deadlock & tight_done & deadlock_valid
                          & (ring_at[j] == deadlock_ring);
    assign want[j]       = normal_want[j] | drop_want[j];
    assign long_group[j] = ~ring_pixel[j]
                          & ((state_open[j] == ST_S0) | (state_open[j] == ST_S1) | (state_open[j] == ST_S2)
                           | (state_open[j] == ST_L2) | (state_open[j] == ST_WRAP));
    assign can_take[j]    = want[j] & launch_free & ((state_open[j] == ST_SEARCH) | room[j]);

    // keep the queue's last two places for a ring that holds the oldest line
    if (N_LANES == 1) begin : g_room
      assign room[j]         = {1'b0, reserved} < {1'b0, fifo_free};
      assign holds_oldest[j] = 1'b0;
    end else begin : g_room_oldest
      assign holds_oldest[j] = at_service[j].need == oldest_line[3:0];
      assign room[j]         = ({1'b0, reserved} + {3'h0, ~holds_oldest[j], 1'b0}) < {1'b0, fifo_free};
    end

    // initialise or release each record
    always_comb begin
      tail[j] = at_service[j];
      if (init_count != 7'd0) begin
        tail[j].need    = line0[3:0];
        tail[j].element = '0;
        tail[j].state   = ({1'b0, ring_at[j]} < rings) ? ST_SEARCH : ST_DONE;
      end else if (clear & blocked_now[j]) begin
        tail[j].state = state_open[j];
      end
    end
  end

  logic             take;
  logic [COL_W-1:0] take_col;

  assign take = |can_take;

  // With two or more lanes a ring that holds the oldest line goes first, then
  // the outer column. A ring refused at the service point waits a revolution,
  // and with inner rings first the rings of the outer column, which hold most
  // of the tiles, fell behind and ended the frame alone at one piece a
  // revolution.
  if (N_LANES == 1) begin : g_inner_first
    always_comb begin
      take_col = '0;
      for (int j = COLS - 1; j >= 0; j--) begin
        if (can_take[j]) begin
          take_col = COL_W'(j);
        end
      end
    end
  end else begin : g_oldest_first
    always_comb begin
      take_col = '0;
      for (int j = 0; j < COLS; j++) begin
        if (can_take[j]) begin
          take_col = COL_W'(j);
        end
      end
      for (int j = COLS - 1; j >= 0; j--) begin
        if (can_take[j] && holds_oldest[j]) begin
          take_col = COL_W'(j);
        end
      end
    end
  end

  // Records move one stage a cycle toward the service point. A decision
  // replaces its record at the stage it reaches, which is fixed by the group
  // length and the evaluation latency.
  always_ff @(posedge clk) begin
    for (int k = 0; k < STAGES - 1; k++) begin
      for (int j = 0; j < COLS; j++) begin
        drum[k][j] <= record_t'(~drum[k+1][j]);
      end
    end
    for (int j = 0; j < COLS; j++) begin
      drum[STAGES-1][j] <= stored(tail[j], STAGES - 1);
    end
    if (d3_valid & ~d3_long) begin
      drum[WRITE_SHORT][d3_col] <= stored(d3_record, WRITE_SHORT);
    end
    if (d3_valid & d3_long) begin
      drum[WRITE_LONG][d3_col] <= stored(d3_record, WRITE_LONG);
    end
  end

  // launch an evaluation group
  logic [1:0] launch_kind;
  logic       launch_long;
  logic [COL_W-1:0] launch_col;
  logic       launch_drop;
  logic       launch_tile;
  logic [7:0] launch_m;
  logic [9:0] launch_element;
  logic [9:0] launch_q;
  logic [9:0] launch_last_element;

  // register the taken record, then prepare its group
  logic [COL_W-1:0] taken_col;
  logic [7:0]       taken_ring;
  logic [3:0]       taken_state;
  logic [9:0]       taken_element;
  logic             taken_long;
  logic             taken_drop;
  logic [3:0]       take_state;

  assign take_state = state_open[take_col];

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    taken_col     <= take_col;
    taken_ring    <= ring_at[take_col];
    taken_state   <= take_state;
    taken_element <= at_service[take_col].element;
    taken_long    <= long_group[take_col];
    taken_drop    <= ~normal_want[take_col];
  end

  logic [8:0] taken_size;
  logic [7:0] taken_m;
  logic       taken_pixel;
  logic [9:0] taken_last;
  logic [9:0] taken_z;

  assign taken_size  = ring_size(taken_ring, rpix);
  assign taken_m     = taken_size[7:0];
  assign taken_pixel = taken_size[8];
  assign taken_last  = last_element(taken_m);
  assign taken_z     = (taken_element == 10'd0) ? search_start(taken_last) : taken_element;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_active <= 1'b0;
      launch_index  <= '0;
    end else if (taken_valid) begin
      launch_active <= 1'b1;
      launch_index  <= '0;
    end else if (launch_active) begin
      launch_active <= launch_index != launch_last;
      launch_index  <= launch_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (taken_valid) begin
      launch_long         <= taken_long;
      launch_last         <= taken_long ? 5'(LONG_EVALS - 1) : 5'(SHORT_EVALS - 1);
      launch_col          <= taken_col;
      launch_drop         <= taken_drop;
      launch_tile         <= ~taken_pixel;
      launch_m            <= taken_m;
      launch_last_element <= taken_last;
      if (taken_state == ST_SEARCH) begin
        launch_kind    <= KIND_SEARCH;
        launch_element <= taken_z & ~(taken_z & (~taken_z + 10'd1));
        launch_q       <= taken_z & (~taken_z + 10'd1);
      end else begin
        launch_kind    <= taken_pixel ? KIND_PIXEL : (taken_long ? KIND_PASS : KIND_CORNER);
        launch_element <= taken_element;
        launch_q       <= '0;
      end
    end
  end

  // count reservations and groups in flight
  logic d3_reserved;
  logic piece_reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      groups   <= '0;
    end else begin
      reserved <= reserved + 4'(take & (take_state != ST_SEARCH)) - 4'(piece_reserved);
      groups   <= groups + 4'(take) - 4'(d3_valid);
    end
  end

  // choose each evaluation point
  logic [10:0]       candidate;
  logic [9:0]        eval_element;
  logic signed [3:0] eval_dx;
  logic signed [3:0] eval_dy;

  assign candidate = {1'b0, launch_element}
                   | (launch_index[0] ? {1'b0, launch_q} : 11'd0)
                   | (launch_index[1] ? {launch_q, 1'b0} : 11'd0);

  always_comb begin
    eval_element = launch_element;
    eval_dx      = 4'sd0;
    eval_dy      = 4'sd0;
    case (launch_kind)
      KIND_SEARCH: begin
        if (launch_index == 5'd0 || candidate > {1'b0, launch_last_element}) begin
          eval_element = '0;
        end else begin
          eval_element = candidate[9:0];
        end
      end
      KIND_CORNER: begin
        eval_dx = launch_index[0] ? 4'sd3 : -4'sd3;
        eval_dy = launch_index[1] ? 4'sd3 : -4'sd3;
      end
      KIND_PASS: begin
        if (launch_index != 5'd16) begin
          eval_dx = signed'({1'b0, launch_index[1:0], 1'b0}) - 4'sd3;
          eval_dy = signed'({1'b0, launch_index[3:2], 1'b0}) - 4'sd3;
        end
      end
      default: begin
      end
    endcase
  end

  logic                point_valid;
  logic [7:0]          point_m;
  logic [9:0]          point_element;
  logic signed [3:0]   point_dx;
  logic signed [3:0]   point_dy;
  logic                point_tile;
  logic [TAG_W-1:0]    point_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= launch_active;
    end
  end

  always_ff @(posedge clk) begin
    point_m       <= launch_m;
    point_element <= eval_element;
    point_dx      <= eval_dx;
    point_dy      <= eval_dy;
    point_tile    <= launch_tile;
    point_tag     <= {launch_drop, launch_col, launch_long, launch_index};
  end

  logic signed [9:0]  point_u;
  logic signed [9:0]  point_v;
  logic               place_valid;
  logic signed [9:0]  place_u;
  logic signed [9:0]  place_v;
  logic signed [3:0]  place_dx;
  logic signed [3:0]  place_dy;
  logic               place_tile;
  logic [TAG_W-1:0]   place_tag;
  logic               cordic_valid;
  logic [10:0]        cordic_x;
  logic [10:0]        cordic_y;
  logic [TAG_W:0]     cordic_tag;

  pdsc_seq_elem u_point_elem (
    .m     (point_m),
    .index (point_element),
    .u     (point_u),
    .v     (point_v)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid  <= 1'b0;
      cordic_valid <= 1'b0;
    end else begin
      place_valid  <= point_valid;
      cordic_valid <= place_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_u    <= point_u;
    place_v    <= point_v;
    place_dx   <= point_dx;
    place_dy   <= point_dy;
    place_tile <= point_tile;
    place_tag  <= point_tag;
  end

  always_ff @(posedge clk) begin
    if (place_tile) begin
      cordic_x <= 11'({place_u, 2'b00}) + 11'(place_dx);
      cordic_y <= 11'({place_v, 2'b00}) + 11'(place_dy);
    end else begin
      cordic_x <= 11'(place_u);
      cordic_y <= 11'(place_v);
    end
    cordic_tag <= {place_v[9], place_tag};
  end

  // evaluate angles, tagged with the point's side of the X axis
  logic               phi_valid;
  logic [15:0]        phi;
  logic [TAG_W:0]     phi_tag;
  logic               result_valid;
  logic [15:0]        result_a;
  logic [TAG_W:0]     result_tag;

  /* verilator lint_off PINCONNECTEMPTY */
  pdsc_cordic #(.TAG_W(TAG_W + 1)) u_cordic (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (cordic_valid),
    .in_x      (cordic_x),
    .in_y      (cordic_y),
    .in_tag    (cordic_tag),
    .out_valid (phi_valid),
    .out_phi   (phi),
    .out_r     (),
    .out_tag   (phi_tag)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pdsc_corr #(.TAG_W(TAG_W + 1)) u_corr (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (phi_valid),
    .in_phi    (phi),
    .in_tag    (phi_tag),
    .tab_c     (tab_c),
    .s0        (s0),
    .out_valid (result_valid),
    .out_a     (result_a),
    .out_tag   (result_tag)
  );

  // collect the results of a group
  logic [4:0]  result_index;
  logic        result_long;
  logic        result_first;
  logic        result_corner;
  logic        result_last;

  logic [15:0] corner_min;
  logic [15:0] corner_max;
  logic [15:0] early_min;
  logic [15:0] early_max;
  logic [15:0] late_min;
  logic [15:0] late_max;
  logic [15:0] early_mask;
  logic [15:0] first_a;
  logic [2:0]  below_first;
  logic        centre_late;

  logic             d1_valid;
  logic             d1_long;
  logic [COL_W-1:0] d1_col;
  logic             d1_drop;

  assign result_index  = result_tag[4:0];
  assign result_long   = result_tag[5];
  assign result_first  = result_index == 5'd0;
  assign result_corner = ~result_long | (result_index == 5'd0) | (result_index == 5'd3)
                       | (result_index == 5'd12) | (result_index == 5'd15);
  assign result_last   = result_long ? (result_index == 5'(LONG_EVALS - 1))
                                     : (result_index == 5'(SHORT_EVALS - 1));

  always_ff @(posedge clk) begin
    if (result_valid) begin
      if (result_first) begin
        corner_min <= result_a;
        corner_max <= result_a;
        first_a    <= result_a;
      end else if (result_corner & (result_index != 5'd16)) begin
        if (result_a < corner_min) begin
          corner_min <= result_a;
        end
        if (result_a > corner_max) begin
          corner_max <= result_a;
        end
      end
      // A candidate below the X axis that ties with element 0 lies past
      // the start ray, where the corrected angle is flat across +X.
      if (~result_long & ~result_first) begin
        below_first[result_index[1:0] - 2'd1] <= {result_a, ~result_tag[TAG_W]} < {first_a, 1'b1};
      end
      if (result_long & (result_index == 5'd16)) begin
        centre_late <= result_a[15];
      end
      if (result_long & (result_index != 5'd16)) begin
        early_mask[result_index[3:0]] <= ~result_a[15];
        if (~result_a[15]) begin
          if (result_first | (result_a < early_min)) begin
            early_min <= result_a;
          end
          if (result_first | (result_a > early_max)) begin
            early_max <= result_a;
          end
          if (result_first) begin
            late_min <= 16'hffff;
            late_max <= 16'h0000;
          end
        end else begin
          if (result_first | (result_a < late_min)) begin
            late_min <= result_a;
          end
          if (result_first | (result_a > late_max)) begin
            late_max <= result_a;
          end
          if (result_first) begin
            early_min <= 16'hffff;
            early_max <= 16'h0000;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= result_valid & result_last;
    end
  end

  // find the group's ring at its first result, size it at the second
  logic [6:0] first_phase;
  logic [7:0] group_ring;
  logic [8:0] group_size;
  logic       group_pixel;
  logic [7:0] group_m;
  logic [9:0] group_last;

  assign first_phase = (phase >= 7'(STAGES - OFFSET_FIRST)) ? phase + 7'(OFFSET_FIRST) - 7'(STAGES)
                                                           : phase + 7'(OFFSET_FIRST);
  assign group_size  = ring_size(group_ring, rpix);

  always_ff @(posedge clk) begin
    if (result_valid & result_first) begin
      group_ring <= 8'(first_phase) + 8'(result_tag[5+COL_W:6]) * 8'(STAGES);
    end
    if (result_valid & (result_index == 5'd1)) begin
      group_pixel <= group_size[8];
      group_m     <= group_size[7:0];
      group_last  <= last_element(group_size[7:0]);
    end
  end

  logic       d1_pixel;
  logic [7:0] d1_m;
  logic [9:0] d1_last;

  record_t    d1_record;

  always_ff @(posedge clk) begin
    d1_long   <= result_long;
    d1_col    <= result_tag[5+COL_W:6];
    d1_drop   <= result_tag[TAG_W-1];
    d1_pixel  <= group_pixel;
    d1_m      <= group_m;
    d1_last   <= group_last;
    d1_record <= result_long ? stored(drum[READ_LONG + 1][result_tag[5+COL_W:6]], READ_LONG + 1)
                             : stored(drum[READ_SHORT + 1][result_tag[5+COL_W:6]], READ_SHORT + 1);
  end

  // decide, first cycle
  logic [3:0]  d1_state;
  logic        d1_wrap;
  logic        d1_late_all;
  logic        d1_near_late;
  logic        d1_near_early;
  logic        d1_both;
  logic        d1_cut;
  logic        d1_defer;

  logic [1:0]  d1_outcome;
  logic [3:0]  d1_next_state;
  logic [9:0]  d1_next_element;
  logic        d1_keep;
  logic        d1_early;
  logic [15:0] d1_mask;
  logic [15:0] d1_lo;
  logic [15:0] d1_hi;
  logic [15:0] span_lo;
  logic [15:0] span_hi;

  logic [9:0]  search_z;
  logic [9:0]  search_q;
  logic [9:0]  search_x;
  logic [10:0] search_c1;
  logic [10:0] search_c2;
  logic [10:0] search_c3;
  logic [1:0]  search_n;
  logic [9:0]  search_next;

  assign d1_state    = unblock(d1_record.state);
  assign d1_wrap     = (corner_max - corner_min) > 16'd32768;
  assign d1_late_all = corner_min[15];

  // An edge pixel can lie a few units outside the angles of its corners, so
  // a tile with a corner within 64 of the start ray is cut when its pixels
  // lie on both sides. A corner group defers such a tile to a pixel pass,
  // except a tile just past the ray before the walk turns late, which the
  // middle steps draw whole.
  assign d1_near_late  = &corner_max[15:6];
  assign d1_near_early = ~|corner_min[15:6];
  assign d1_both       = ~early_min[15] & late_max[15];
  assign d1_cut        = d1_wrap | ((d1_near_late | d1_near_early) & d1_both);
  assign d1_defer      = d1_wrap | d1_near_late | ((d1_state == ST_LATE) & d1_near_early);

  // Widen every span by 64 to cover the angle error, which can put an edge
  // pixel of a tile outside the angles of its corners. A full window with
  // nothing to issue takes the exact spans instead (see tight above).
  function automatic logic [15:0] widen_down(input logic [15:0] a, input logic exact);
    return exact ? a : ((a < 16'd64) ? 16'd0 : a - 16'd64);
  endfunction

  function automatic logic [15:0] widen_up(input logic [15:0] a, input logic exact);
    return exact ? a : ((a > 16'hffbf) ? 16'hffff : a + 16'd64);
  endfunction

  logic [15:0] corner_lo;
  logic [15:0] corner_hi;
  logic [15:0] pixel_lo;
  logic [15:0] pixel_hi;
  logic [15:0] early_lo;
  logic [15:0] early_hi;
  logic [15:0] late_lo;
  logic [15:0] late_hi;

  assign corner_lo = widen_down(corner_min, tight);
  assign corner_hi = widen_up(corner_max, tight);
  assign pixel_lo  = widen_down(first_a, tight);
  assign pixel_hi  = widen_up(first_a, tight);
  assign early_lo  = widen_down(early_min, tight);
  assign early_hi  = widen_up(early_max, tight);
  assign late_lo   = widen_down(late_min, tight);
  assign late_hi   = widen_up(late_max, tight);

  // count the candidates before the start ray
  assign search_z = (d1_record.element == 10'd0) ? search_start(d1_last) : d1_record.element;
  assign search_q = search_z & (~search_z + 10'd1);
  assign search_x = search_z & ~search_q;
  // The result so far has no bits below the pair being tried, so the
  // candidates need no adder.
  assign search_c1 = {1'b0, search_x} | {1'b0, search_q};
  assign search_c2 = {1'b0, search_x} | {search_q, 1'b0};
  assign search_c3 = search_c1 | search_c2;

  always_comb begin
    search_n = 2'd0;
    if ((search_c1 <= {1'b0, d1_last}) & ~below_first[0]) begin
      search_n = 2'd1;
      if ((search_c2 <= {1'b0, d1_last}) & ~below_first[1]) begin
        search_n = 2'd2;
        if ((search_c3 <= {1'b0, d1_last}) & ~below_first[2]) begin
          search_n = 2'd3;
        end
      end
    end
  end

  assign search_next = search_x | (search_n[0] ? search_q : 10'd0)
                     | (search_n[1] ? {search_q[8:0], 1'b0} : 10'd0);

  always_comb begin
    d1_outcome      = OUTCOME_EMPTY;
    d1_next_state   = d1_state;
    d1_next_element = d1_record.element;
    d1_keep         = 1'b0;
    d1_early        = 1'b0;
    d1_mask         = 16'hffff;
    span_lo         = corner_lo;
    span_hi         = corner_hi;
    if (d1_state == ST_SEARCH) begin
      d1_outcome = OUTCOME_SEARCH;
      if (search_q[0]) begin
        d1_next_state   = ST_S0;
        d1_next_element = search_next;
      end else begin
        d1_next_element = search_next | {2'b00, search_q[9:2]};
      end
    end else if (d1_pixel) begin
      d1_mask = 16'h0001;
      span_lo = pixel_lo;
      span_hi = pixel_hi;
      case (d1_state)
        ST_S1: begin
          d1_outcome    = OUTCOME_ISSUE;
          d1_next_state = ST_S2;
        end
        ST_S2: begin
          d1_outcome    = OUTCOME_ISSUE;
          d1_next_state = ST_MID;
        end
        ST_MID: begin
          d1_outcome    = OUTCOME_ISSUE;
          d1_next_state = first_a[15] ? ST_LATE : ST_MID;
        end
        ST_LATE: begin
          d1_outcome    = first_a[15] ? OUTCOME_ISSUE : OUTCOME_EMPTY;
          d1_next_state = first_a[15] ? ST_LATE : ST_L2;
        end
        ST_S0: begin
          d1_next_state = ST_S1;
        end
        default: begin
          d1_next_state = ST_DONE;
        end
      endcase
    end else if (~d1_long) begin
      // corner group of a middle step
      if (d1_defer) begin
        d1_outcome = OUTCOME_DEFER;
      end else if ((d1_state == ST_MID) | corner_min[15]) begin
        d1_outcome    = OUTCOME_ISSUE;
        d1_next_state = corner_min[15] ? ST_LATE : ST_MID;
      end else begin
        d1_next_state = ST_L2;
      end
    end else begin
      // Pixel pass of a step that the start ray can cut. The first piece of a
      // tile ring can start after the second, so the ring keeps holding the
      // frame's first line until its second piece is decided, except when the
      // window is full.
      d1_early = (d1_state == ST_S0) | (d1_state == ST_S1) | (d1_state == ST_S2);
      d1_keep  = ((d1_state == ST_S0) | (d1_state == ST_S1)) & ~tight;
      if (d1_cut) begin
        d1_outcome = OUTCOME_ISSUE;
        d1_mask    = d1_early ? early_mask : ~early_mask;
        span_lo    = d1_early ? early_lo : late_lo;
        span_hi    = d1_early ? early_hi : late_hi;
      end else begin
        if ((d1_state == ST_S1) | (d1_state == ST_S2) | ((d1_state == ST_WRAP) & d1_late_all)) begin
          d1_outcome = OUTCOME_ISSUE;
        end
      end
      case (d1_state)
        ST_S0:   d1_next_state = ST_S1;
        ST_S1:   d1_next_state = ST_S2;
        ST_S2:   d1_next_state = ST_MID;
        ST_WRAP: d1_next_state = (d1_cut ? centre_late : d1_late_all) ? ST_LATE : ST_L2;
        default: d1_next_state = ST_DONE;
      endcase
    end
  end

  assign d1_lo = span_lo;
  assign d1_hi = span_hi;

  // decide, second cycle
  logic              d2_valid;
  logic              d2_long;
  logic [COL_W-1:0]  d2_col;
  logic              d2_drop;
  logic [1:0]        d2_outcome;
  record_t           d2_record;
  logic [3:0]        d2_state;
  logic [3:0]        d2_next_state;
  logic [9:0]        d2_next_element;
  logic              d2_keep;
  logic [15:0]       d2_mask;
  logic [15:0]       d2_lo;
  logic [15:0]       d2_hi;
  logic              d2_pixel;
  logic [7:0]        d2_m;
  logic [9:0]        d2_last;
  logic [9:0]        d2_element_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_long         <= d1_long;
    d2_col          <= d1_col;
    d2_drop         <= d1_drop;
    d2_outcome      <= d1_outcome;
    d2_record       <= d1_record;
    d2_state        <= d1_state;
    d2_next_state   <= d1_next_state;
    d2_next_element <= d1_next_element;
    d2_keep         <= d1_keep;
    d2_mask         <= d1_mask;
    d2_lo           <= d1_lo;
    d2_hi           <= d1_hi;
    d2_pixel        <= d1_pixel;
    d2_m            <= d1_m;
    d2_last         <= d1_last;
  end

  assign d2_element_next = (d2_outcome == OUTCOME_SEARCH) ? d2_next_element
                                                         : next_element(d2_next_element, d2_last);

  logic [SLOTS-1:0]   d2_before;
  logic               d2_ready;
  logic signed [9:0]  d2_u;
  logic signed [9:0]  d2_v;

  for (genvar t = 0; t < SLOTS; t++) begin : g_before
    logic [16:0] r_line;
    assign r_line       = slot_r[t*17 +: 17];
    assign d2_before[t] = frame_mask[t] & ~r_line[16] & (r_line[15:0] <= d2_lo);
  end

  assign d2_ready = closed | line_n | d2_drop | ({1'b0, d2_hi} < r_newest);

  pdsc_seq_elem u_piece_elem (
    .m     (d2_m),
    .index (d2_record.element),
    .u     (d2_u),
    .v     (d2_v)
  );

  // decide, third cycle, and write the record back
  logic [1:0]         d3_outcome;
  logic               d3_drop;
  logic               d3_ready;
  logic [SLOTS-1:0]   d3_before;
  logic [3:0]         d3_first;
  record_t            d3_old;
  logic [3:0]         d3_state;
  logic [3:0]         d3_next_state;
  logic [9:0]         d3_next_element;
  logic               d3_keep;
  logic [15:0]        d3_mask;
  logic               d3_pixel;
  logic signed [9:0]  d3_u;
  logic signed [9:0]  d3_v;
  logic [COORD_W-1:0] d3_col_px;
  logic [COORD_W-1:0] d3_row_px;

  always_ff @(posedge clk) begin
    if (rst) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    d3_long         <= d2_long;
    d3_col          <= d2_col;
    d3_drop         <= d2_drop;
    d3_outcome      <= d2_outcome;
    d3_ready        <= d2_ready;
    d3_before       <= d2_before;
    d3_first        <= first_slot;
    d3_old          <= d2_record;
    d3_state        <= d2_state;
    d3_next_state   <= d2_next_state;
    d3_next_element <= d2_element_next;
    d3_keep         <= d2_keep;
    d3_mask         <= d2_mask;
    d3_pixel        <= d2_pixel;
    d3_u            <= d2_u;
    d3_v            <= d2_v;
  end

  // place the piece at 2u + W/2 - 2, or a pixel at (u + W - 1) / 2
  logic [10:0] d3_col_wide;
  logic [10:0] d3_row_wide;

  always_comb begin
    if (d3_pixel) begin
      d3_col_wide = 11'(d3_u) + {w8, 3'b000} - 11'd1;
      d3_row_wide = 11'(d3_v) + {w8, 3'b000} - 11'd1;
      d3_col_px   = d3_col_wide[10:1];
      d3_row_px   = d3_row_wide[10:1];
    end else begin
      d3_col_wide = {d3_u, 1'b0} + {1'b0, w8, 2'b00} - 11'd2;
      d3_row_wide = {d3_v, 1'b0} + {1'b0, w8, 2'b00} - 11'd2;
      d3_col_px   = d3_col_wide[9:0];
      d3_row_px   = d3_row_wide[9:0];
    end
  end

  logic [SLOTS-1:0]  d3_end;
  logic [3:0]        d3_wedge;
  logic              d3_done;
  logic              d3_issue;
  logic              d3_wait;

  // Lines sit in consecutive slots, so the lines before the piece form a run
  // from the oldest, and the wedge line is where that run ends.
  assign d3_end = d3_before & ~{d3_before[0], d3_before[SLOTS-1:1]};

  always_comb begin
    d3_wedge = d3_first;
    if (&d3_before) begin
      d3_wedge = d3_first - 4'd1;
    end
    for (int t = 0; t < SLOTS; t++) begin
      if (d3_end[t]) begin
        d3_wedge = 4'(t);
      end
    end
  end
  assign d3_issue    = (d3_outcome == OUTCOME_ISSUE) & d3_ready;
  assign d3_wait     = (d3_outcome == OUTCOME_ISSUE) & ~d3_ready;
  assign d3_reserved = d3_outcome != OUTCOME_SEARCH;

  // The line a ring holds only moves forward. Once a line has been released
  // its slot would read as sixteen lines later, so a piece judged again with
  // the margin must not take the ring back.
  logic [3:0] d3_age_old;
  logic [3:0] d3_age_new;
  logic       d3_later;
  logic       d3_gone;
  logic       d3_move;

  assign d3_age_old = d3_old.need - oldest_line[3:0];
  assign d3_age_new = d3_wedge - oldest_line[3:0];
  assign d3_later   = d3_age_new > d3_age_old;

  // The wedge was found on the slots of the cycle before, so the line in its
  // slot can have been released since. Such a wedge is taken as the oldest
  // line, which never moves the hold. The test uses the slot flags alone,
  // off the wedge's path.
  assign d3_gone = ~|(d3_before & frame_mask) & ((|d3_before) | ~frame_mask[d3_first]);
  assign d3_move = (d3_outcome == OUTCOME_ISSUE) & ~d3_keep & ~d3_gone;

  always_comb begin
    d3_record = d3_old;
    if (d3_wait) begin
      d3_record.state = {1'b1, d3_state[2:0]};
    end else if (d3_outcome == OUTCOME_DEFER) begin
      d3_record.state = ST_WRAP;
    end else begin
      d3_record.state   = d3_next_state;
      d3_record.element = d3_next_element;
    end
    if (d3_move & d3_later) begin
      d3_record.need = d3_wedge;
    end
  end

  // pass the piece on with its reservation
  logic [3:0] piece_wedge;
  logic       piece_oldest;

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid    <= 1'b0;
      piece_reserved <= 1'b0;
    end else begin
      piece_valid    <= d3_valid & d3_issue;
      piece_reserved <= d3_valid & d3_reserved;
    end
  end

  always_ff @(posedge clk) begin
    piece_col    <= d3_col_px;
    piece_row    <= d3_row_px;
    piece_tile   <= ~d3_pixel;
    piece_mask   <= d3_mask;
    piece_count  <= popcount16(d3_mask);
    piece_wedge  <= d3_wedge;
    piece_oldest <= d3_gone | (d3_age_new == 4'd0);
    piece_drop   <= d3_drop;
  end

  // The oldest line can also be released in the cycle the piece is passed
  // on, so a piece on the oldest line or before it is counted on the oldest
  // line of the cycle it is counted in.
  assign piece_slot = piece_oldest ? oldest_line[3:0] : piece_wedge;

  // count finished rings
  logic [7:0] done_count;

  assign d3_done = d3_valid & (d3_record.state == ST_DONE) & (d3_state != ST_DONE);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      done_count <= '0;
    end else if (init_count == 7'd0) begin
      done_count <= done_count + 8'(d3_done);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      complete <= 1'b0;
    end else begin
      complete <= live & ({1'b0, done_count} == rings) & (groups == 4'd0);
    end
  end

  // Oldest line that any ring still needs, taken over one revolution. A record
  // only moves forward, so the minimum seen in a revolution holds at its end.
  logic [LINE_W-1:0] base;
  logic [LINE_W-1:0] base_last;
  logic [3:0]        base_now;
  logic [4:0]        run_min;
  logic [4:0]        age_min;
  logic              held_valid;
  logic [7:0]        held_ring;
  logic              revolution;
  logic              scan_full;
  logic              quiet;
  logic              work_now;
  logic              hold_any;
  logic [7:0]        hold_ring;

  assign revolution = phase == 7'd0;
  assign base_now   = revolution ? oldest_line[3:0] : base[3:0];

  // register what the service point shows
  logic [4:0] seen_age [COLS];
  logic [COLS-1:0] seen_hold;
  logic [7:0] seen_base_ring;
  logic       seen_first;
  logic       seen_work;

  always_comb begin
    work_now = ~live | clear | launch_active | taken_valid | (groups != 4'd0);
    for (int j = 0; j < COLS; j++) begin
      work_now = work_now | want[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < COLS; j++) begin
      seen_age[j]  <= (active[j] & ~is_done[j]) ? {1'b0, at_service[j].need - base_now} : 5'd16;
      seen_hold[j] <= active[j] & ~is_done[j] & (at_service[j].need == oldest_line[3:0]);
    end
    seen_base_ring <= 8'(phase);
    seen_first     <= revolution;
    seen_work      <= work_now;
  end

  // find the nearest line and the innermost ring holding the oldest
  logic [4:0] near_age;
  logic       near_hold;
  logic [7:0] near_ring;
  logic       near_first;
  logic       near_work;

  function automatic logic [4:0] nearer(input logic [4:0] a, input logic [4:0] b);
    return (a < b) ? a : b;
  endfunction

  always_comb begin
    age_min   = nearer(nearer(seen_age[0], seen_age[1]), nearer(seen_age[2], seen_age[3]));
    hold_any  = |seen_hold;
    hold_ring = '0;
    for (int j = COLS - 1; j >= 0; j--) begin
      if (seen_hold[j]) begin
        hold_ring = seen_base_ring + 8'(j * STAGES);
      end
    end
  end

  always_ff @(posedge clk) begin
    near_age   <= age_min;
    near_hold  <= hold_any;
    near_ring  <= hold_ring;
    near_first <= seen_first;
    near_work  <= seen_work;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_line     <= '0;
      front_inf      <= 1'b0;
      stuck          <= 1'b0;
      scan_full      <= 1'b0;
      quiet          <= 1'b0;
      base           <= '0;
      base_last      <= '0;
      run_min        <= 5'd16;
      held_valid     <= 1'b0;
      held_ring      <= '0;
      deadlock_valid <= 1'b0;
      deadlock_ring  <= '0;
    end else if (start | (init_count != 7'd0)) begin
      front_line     <= start ? oldest_line : line0;
      front_inf      <= 1'b0;
      stuck          <= 1'b0;
      scan_full      <= 1'b0;
      quiet          <= 1'b0;
      deadlock_valid <= 1'b0;
    end else begin
      if (revolution) begin
        base      <= oldest_line;
        base_last <= base;
      end
      if (near_first) begin
        if (scan_full) begin
          front_line     <= base_last + LINE_W'(run_min[3:0]);
          front_inf      <= run_min[4];
          deadlock_valid <= held_valid;
          deadlock_ring  <= held_ring;
          stuck          <= quiet & ~near_work & ~line_event;
        end
        scan_full  <= live;
        run_min    <= near_age;
        quiet      <= ~near_work;
        held_valid <= near_hold;
        held_ring  <= near_ring;
      end else begin
        run_min <= (near_age < run_min) ? near_age : run_min;
        quiet   <= quiet & ~near_work;
        if (near_hold & (~held_valid | (near_ring < held_ring))) begin
          held_valid <= 1'b1;
          held_ring  <= near_ring;
        end
      end
      if (line_event | clear) begin
        stuck <= 1'b0;
      end
    end
  end

  assign busy = (init_count != 7'd0) | (live & ~complete) | launch_active | (groups != 4'd0);

endmodule
