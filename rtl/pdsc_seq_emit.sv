// Piece queue and pixel issue

module pdsc_seq_emit
  import pdsc_pkg::*;
#(
  parameter int N_LANES = 2,
  parameter int DEPTH   = 6
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       start,
  input  logic                       bank,
  input  logic                       complete,
  input  logic                       stuck,

  input  logic                       piece_valid,
  input  logic [COORD_W-1:0]         piece_col,
  input  logic [COORD_W-1:0]         piece_row,
  input  logic                       piece_tile,
  input  logic [15:0]                piece_mask,
  input  logic [3:0]                 piece_slot,
  input  logic                       piece_drop,
  output logic [3:0]                 fifo_free,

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

  output logic                       last_sent,
  output logic                       first_pending,
  output logic                       empty
);

  localparam int LANE_W  = (N_LANES > 1) ? $clog2(N_LANES) : 1;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int ISSUE_W = $clog2(N_LANES + 1);

  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [4:0] n;
    n = '0;
    for (int i = 0; i < 16; i++) begin
      n = n + 5'(bits[i]);
    end
    return n;
  endfunction

  typedef struct packed {
    logic [COORD_W-1:0] col;
    logic [COORD_W-1:0] row;
    logic               tile;
    logic [15:0]        mask;
    logic [3:0]         slot;
    logic               drop;
  } piece_t;

  // queue pieces
  piece_t             queue [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [3:0]         count;
  logic               pop;

  always_ff @(posedge clk) begin
    if (piece_valid) begin
      queue[write_ptr] <= '{col: piece_col, row: piece_row, tile: piece_tile, mask: piece_mask,
                            slot: piece_slot, drop: piece_drop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (piece_valid) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + 4'(piece_valid) - 4'(pop);
    end
  end

  assign fifo_free = 4'(DEPTH) - count;

  logic more;

  assign more = count != 4'd0;

  if (N_LANES == 1) begin : g_one
    // hold the piece being issued
    piece_t             head;
    logic               head_valid;
    logic [15:0]        head_left;
    logic [4:0]         head_count;

    // Take up to one pixel per lane in lane order, so that lane j of this cycle
    // takes the j-th pixel left. The last pixel of the last queued piece waits
    // until the walk shows whether another piece follows, because only then is
    // it known to be the last of the frame.
    logic [LANE_W-1:0]  next_lane;
    logic [N_LANES-1:0] go;
    logic [3:0]         pick [N_LANES];
    logic [N_LANES-1:0] final_pixel;
    logic [LANE_W-1:0]  lane_of [N_LANES];
    logic [N_LANES-1:0] lane_free;
    logic               may_end;

    assign lane_free = ~px_valid | px_ready;
    assign may_end   = more | complete | stuck;

    always_comb begin
      logic [15:0] left;
      logic        open;
      left = head_left;
      open = head_valid;
      for (int j = 0; j < N_LANES; j++) begin
        lane_of[j] = (32'(next_lane) + j >= N_LANES) ? LANE_W'(32'(next_lane) + j - N_LANES)
                                                    : LANE_W'(32'(next_lane) + j);
        pick[j] = '0;
        for (int b = 15; b >= 0; b--) begin
          if (left[b]) begin
            pick[j] = 4'(b);
          end
        end
        final_pixel[j] = head_count == 5'(j + 1);
        open           = open & (head_count > 5'(j)) & lane_free[lane_of[j]] & (~final_pixel[j] | may_end);
        go[j]          = open;
        left           = left & (left - 16'd1);
      end
    end

    logic [ISSUE_W-1:0] issued;
    logic [15:0]     head_next;
    logic            head_done;

    always_comb begin
      issued    = '0;
      head_next = head_left;
      for (int j = 0; j < N_LANES; j++) begin
        issued = issued + ISSUE_W'(go[j]);
        if (go[j]) begin
          head_next = head_next & (head_next - 16'd1);
        end
      end
    end

    // work out the count left for every possible number issued
    logic [4:0] count_left [N_LANES+1];

    always_comb begin
      for (int k = 0; k <= N_LANES; k++) begin
        count_left[k] = head_count - 5'(k);
      end
    end

    assign head_done = head_valid & (count_left[issued] == 5'd0);
    assign pop       = more & (~head_valid | head_done);

    always_ff @(posedge clk) begin
      if (pop) begin
        head <= queue[read_ptr];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid <= 1'b0;
        head_left  <= '0;
        head_count <= '0;
        next_lane  <= '0;
      end else begin
        if (pop) begin
          head_valid <= 1'b1;
          head_left  <= queue[read_ptr].mask;
          head_count <= popcount16(queue[read_ptr].mask);
        end else if (head_done) begin
          head_valid <= 1'b0;
          head_left  <= '0;
          head_count <= '0;
        end else begin
          head_left  <= head_next;
          head_count <= count_left[issued];
        end
        if (32'(next_lane) + 32'(issued) >= N_LANES) begin
          next_lane <= LANE_W'(32'(next_lane) + 32'(issued) - N_LANES);
        end else begin
          next_lane <= LANE_W'(32'(next_lane) + 32'(issued));
        end
      end
    end

    // mark the frame's first pixel
    always_ff @(posedge clk) begin
      if (rst) begin
        first_pending <= 1'b0;
      end else if (start) begin
        first_pending <= 1'b1;
      end else if (go[0]) begin
        first_pending <= 1'b0;
      end
    end

    // load the lane registers
    for (genvar i = 0; i < N_LANES; i++) begin : g_lane
      logic             load;
      logic [3:0]       position;
      logic             is_final;
      logic             is_first;

      always_comb begin
        load     = 1'b0;
        position = '0;
        is_final = 1'b0;
        is_first = 1'b0;
        for (int j = 0; j < N_LANES; j++) begin
          if (go[j] && lane_of[j] == LANE_W'(i)) begin
            load     = 1'b1;
            position = pick[j];
            is_final = final_pixel[j];
            is_first = first_pending && j == 0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          px_valid[i] <= 1'b0;
        end else if (load) begin
          px_valid[i] <= 1'b1;
        end else if (px_ready[i]) begin
          px_valid[i] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load) begin
          // tile corners sit on multiples of four
          px_col[i*COORD_W +: COORD_W] <= head.tile ? {head.col[COORD_W-1:2], position[1:0]} : head.col;
          px_row[i*COORD_W +: COORD_W] <= head.tile ? {head.row[COORD_W-1:2], position[3:2]} : head.row;
          px_blast[i]                  <= ~head.tile | (position[1:0] == 2'd3) | ~head.mask[position + 4'd1];
          px_ffirst[i]                 <= is_first;
          px_flast[i]                  <= is_final & ~more & complete;
          px_slot[i*4 +: 4]            <= head.slot;
          px_drop[i]                   <= head.drop;
          px_bank[i]                   <= bank;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        last_sent <= 1'b0;
      end else begin
        last_sent <= |(px_valid & px_ready & px_flast);
      end
    end

    assign empty    = ~head_valid & ~more & ~(|px_valid);
  end else begin : g_many
    // Two pieces are held, so that the lanes left over at the end of the
    // head piece take the first pixels of the one behind it. The queue gives
    // one piece a cycle, into the head when the second is empty or used up.
    piece_t             head;
    logic               head_valid;
    logic [15:0]        head_left;
    logic [4:0]         head_count;
    piece_t             second;
    logic               second_valid;
    logic [15:0]        second_left;
    logic [4:0]         second_count;

    // find the first pixels of both pieces
    logic [3:0]         head_pick [N_LANES];
    logic [3:0]         second_pick [N_LANES];
    logic [15:0]        head_after [N_LANES+1];
    logic [15:0]        second_after [N_LANES];

    always_comb begin
      logic [15:0] left;
      left = head_left;
      for (int j = 0; j <= N_LANES; j++) begin
        head_after[j] = left;
        if (j < N_LANES) begin
          head_pick[j] = '0;
          for (int b = 15; b >= 0; b--) begin
            if (left[b]) begin
              head_pick[j] = 4'(b);
            end
          end
        end
        left = left & (left - 16'd1);
      end
    end

    always_comb begin
      logic [15:0] left;
      left = second_left;
      for (int j = 0; j < N_LANES; j++) begin
        second_after[j] = left;
        second_pick[j]  = '0;
        for (int b = 15; b >= 0; b--) begin
          if (left[b]) begin
            second_pick[j] = 4'(b);
          end
        end
        left = left & (left - 16'd1);
      end
    end

    // Slot j of this cycle goes to lane next_lane + j and takes the j-th
    // pixel left in the two pieces. The last pixel held waits until the walk
    // shows whether another piece follows, as it may be the frame's last.
    logic [LANE_W-1:0]  next_lane;
    logic [N_LANES-1:0] go;
    logic [LANE_W-1:0]  lane_of [N_LANES];
    logic [N_LANES-1:0] lane_free;
    logic               may_end;
    logic [5:0]         held_count;
    logic [N_LANES-1:0] in_head;
    logic [N_LANES-1:0] head_end;
    logic [N_LANES-1:0] final_pixel;
    logic [3:0]         pick [N_LANES];

    assign lane_free  = ~px_valid | px_ready;
    assign may_end    = more | complete | stuck;
    assign held_count = {1'b0, head_count} + {1'b0, second_count};

    always_comb begin
      logic open;
      open = head_valid;
      for (int j = 0; j < N_LANES; j++) begin
        lane_of[j] = (32'(next_lane) + j >= N_LANES) ? LANE_W'(32'(next_lane) + j - N_LANES)
                                                    : LANE_W'(32'(next_lane) + j);
        in_head[j]     = head_count > 5'(j);
        head_end[j]    = head_count == 5'(j + 1);
        final_pixel[j] = held_count == 6'(j + 1);
        pick[j]        = head_pick[j];
        for (int c = 1; c <= j; c++) begin
          if (head_count == 5'(c)) begin
            pick[j] = second_pick[j - c];
          end
        end
        open  = open & (held_count > 6'(j)) & lane_free[lane_of[j]] & (~final_pixel[j] | may_end);
        go[j] = open;
      end
    end

    // count the pixels issued from each piece
    logic [ISSUE_W-1:0] issued;
    logic [ISSUE_W-1:0] from_second;
    logic               head_done;
    logic               second_done;

    always_comb begin
      issued      = '0;
      head_done   = 1'b0;
      second_done = 1'b0;
      for (int j = 0; j < N_LANES; j++) begin
        issued      = issued + ISSUE_W'(go[j]);
        head_done   = head_done | (go[j] & head_end[j]);
        second_done = second_done | (go[j] & final_pixel[j] & second_valid);
      end
      from_second = issued - ISSUE_W'(head_count);
    end

    // keep what the head leaves of the second piece
    logic [15:0] second_rest;

    always_comb begin
      second_rest = second_after[0];
      for (int k = 1; k < N_LANES; k++) begin
        if (from_second == ISSUE_W'(k)) begin
          second_rest = second_after[k];
        end
      end
    end

    logic take_second;
    logic into_head;
    logic into_second;

    assign take_second = head_done & second_valid & ~second_done;
    assign into_head   = ~head_valid | (head_done & ~take_second);
    assign into_second = (head_valid & ~head_done & ~second_valid) | take_second;
    assign pop         = more & (into_head | into_second);

    always_ff @(posedge clk) begin
      if (pop & into_head) begin
        head <= queue[read_ptr];
      end else if (take_second) begin
        head <= second;
      end
      if (pop & into_second) begin
        second <= queue[read_ptr];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid   <= 1'b0;
        head_left    <= '0;
        head_count   <= '0;
        second_valid <= 1'b0;
        second_left  <= '0;
        second_count <= '0;
        next_lane    <= '0;
      end else begin
        if (into_head) begin
          head_valid <= more;
          head_left  <= more ? queue[read_ptr].mask : '0;
          head_count <= more ? popcount16(queue[read_ptr].mask) : '0;
        end else if (take_second) begin
          head_valid <= 1'b1;
          head_left  <= second_rest;
          head_count <= second_count - 5'(from_second);
        end else begin
          head_left  <= head_after[issued];
          head_count <= head_count - 5'(issued);
        end
        if (into_second) begin
          second_valid <= more;
          second_left  <= more ? queue[read_ptr].mask : '0;
          second_count <= more ? popcount16(queue[read_ptr].mask) : '0;
        end else if (head_done) begin
          second_valid <= 1'b0;
          second_left  <= '0;
          second_count <= '0;
        end
        if (32'(next_lane) + 32'(issued) >= N_LANES) begin
          next_lane <= LANE_W'(32'(next_lane) + 32'(issued) - N_LANES);
        end else begin
          next_lane <= LANE_W'(32'(next_lane) + 32'(issued));
        end
      end
    end

    // mark the frame's first pixel
    always_ff @(posedge clk) begin
      if (rst) begin
        first_pending <= 1'b0;
      end else if (start) begin
        first_pending <= 1'b1;
      end else if (go[0]) begin
        first_pending <= 1'b0;
      end
    end

    // load the lane registers
    for (genvar i = 0; i < N_LANES; i++) begin : g_lane
      logic       load;
      logic       from_head;
      logic [3:0] position;
      logic       is_final;
      logic       is_first;
      piece_t     source;

      always_comb begin
        load      = 1'b0;
        from_head = 1'b0;
        position  = '0;
        is_final  = 1'b0;
        is_first  = 1'b0;
        for (int j = 0; j < N_LANES; j++) begin
          if (go[j] && lane_of[j] == LANE_W'(i)) begin
            load      = 1'b1;
            from_head = in_head[j];
            position  = pick[j];
            is_final  = final_pixel[j];
            is_first  = first_pending && j == 0;
          end
        end
      end

      assign source = from_head ? head : second;

      always_ff @(posedge clk) begin
        if (rst) begin
          px_valid[i] <= 1'b0;
        end else if (load) begin
          px_valid[i] <= 1'b1;
        end else if (px_ready[i]) begin
          px_valid[i] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load) begin
          // tile corners sit on multiples of four
          px_col[i*COORD_W +: COORD_W] <= source.tile ? {source.col[COORD_W-1:2], position[1:0]} : source.col;
          px_row[i*COORD_W +: COORD_W] <= source.tile ? {source.row[COORD_W-1:2], position[3:2]} : source.row;
          px_blast[i]                  <= ~source.tile | (position[1:0] == 2'd3) | ~source.mask[position + 4'd1];
          px_ffirst[i]                 <= is_first;
          px_flast[i]                  <= is_final & ~more & complete;
          px_slot[i*4 +: 4]            <= source.slot;
          px_drop[i]                   <= source.drop;
          px_bank[i]                   <= bank;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        last_sent <= 1'b0;
      end else begin
        last_sent <= |(px_valid & px_ready & px_flast);
      end
    end

    assign empty = ~head_valid & ~more & ~(|px_valid);
  end

endmodule
