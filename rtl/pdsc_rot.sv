// Rotation measurement and correction tables

module pdsc_rot
  import pdsc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               bt_valid,
  input  logic [63:0]        bt_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]         bt_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               bt_first,
  input  logic               ln_end,
  input  logic               ln_good,
  input  logic [15:0]        ln_stamp,
  input  logic               ln_frame,
  input  logic [LINE_W-1:0]  ln_index,
  input  logic               rot_en,

  output logic               ready,
  output logic               tab_valid,
  output logic [TABLE_W-1:0] tab_c,
  input  logic               tab_take,
  output logic               busy
);

  typedef enum logic [3:0] {
    IDLE,
    WRITE,
    FINISH_LOAD,
    FINISH_STEP,
    FINISH_STORE,
    RECORD,
    LOCATE_START,
    LOCATE_SUM,
    LOCATE_MULTIPLY,
    LOCATE_ROUND,
    LOCATE_CHECK,
    SEARCH,
    SEARCH_DRAIN,
    SAMPLE,
    ACCUMULATE,
    DONE
  } state_t;

  state_t state;

  // add the four samples of a beat
  logic        beat_valid;
  logic [17:0] beat_sum;
  logic        beat_bin_start;
  logic        beat_bin_end;
  logic        beat_line_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= bt_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sum       <= 18'(bt_data[15:0]) + 18'(bt_data[31:16]) + 18'(bt_data[47:32])
                    + 18'(bt_data[63:48]);
    beat_bin_start <= bt_index[2:0] == 3'd0;
    beat_bin_end   <= bt_index[2:0] == 3'd7;
    beat_line_done <= ln_end & ln_good;
  end

  // decimate to 16 bins of 32 samples, bin 0 ending in the low byte
  logic [20:0]  bin_sum;
  logic [20:0]  bin_next;
  logic [127:0] profile;

  assign bin_next = (beat_bin_start ? 21'd0 : bin_sum) + 21'(beat_sum);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      bin_sum <= bin_next;
      if (beat_bin_end) begin
        profile <= {bin_next[20:13], profile[127:8]};
      end
    end
  end

  // hold the line being processed
  logic [LINE_W-1:0] line_index;
  logic [15:0]       line_stamp;
  logic              line_mark;
  logic              line_rot_en;
  logic [15:0]       last_stamp;

  always_ff @(posedge clk) begin
    if (bt_valid & ln_end & ln_good) begin
      line_index  <= ln_index;
      line_stamp  <= ln_stamp;
      line_mark   <= ln_frame;
      line_rot_en <= rot_en;
    end
    if (state == DONE) begin
      last_stamp <= line_stamp;
    end
  end

  // Rotation records in two banks, the current one and the previous one. A
  // bank's sector counts are valid only where its used bit is set, so a new
  // rotation resets the used bits rather than every count.
  logic              current;
  logic [1:0]        rot_valid;
  logic [LINE_W-1:0] rot_first [2];
  logic [15:0]       rot_start [2];
  logic [LINE_W-1:0] rot_lines [2];
  logic [LINE_W-1:0] rot_count [2][SECTORS];
  logic [SECTORS-1:0] rot_used [2];

  logic              previous;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]       relative;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        record_sector;
  logic [LINE_W-1:0] record_count;

  assign previous     = ~current;
  assign relative     = line_stamp - rot_start[current];
  assign record_count = rot_used[current][record_sector] ? rot_count[current][record_sector] : '0;

  // find the line's sector in its rotation one state ahead of the count
  always_ff @(posedge clk) begin
    if (state == WRITE) begin
      record_sector <= relative[15:12];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current   <= 1'b0;
      rot_valid <= 2'b00;
    end else if (state == RECORD && line_mark) begin
      current             <= previous;
      rot_valid[previous] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RECORD) begin
      if (line_mark) begin
        rot_first[previous]    <= line_index;
        rot_start[previous]    <= line_stamp;
        rot_lines[previous]    <= LINE_W'(1);
        rot_count[previous][0] <= LINE_W'(1);
      end else if (rot_valid[current]) begin
        rot_lines[current]                <= rot_lines[current] + 1'b1;
        rot_count[current][record_sector] <= record_count + 1'b1;
      end
    end
  end

  // The used bits are reset, so that a count is only ever read where it has
  // been written, also by the logic that the mark's write shares with the
  // increment.
  always_ff @(posedge clk) begin
    if (rst) begin
      rot_used[0] <= '0;
      rot_used[1] <= '0;
    end else if (state == RECORD) begin
      if (line_mark) begin
        rot_used[previous] <= SECTORS'(1);
      end else if (rot_valid[current]) begin
        rot_used[current][record_sector] <= 1'b1;
      end
    end
  end

  // Keep the sector sums and counts of the table being built. They are valid
  // where the used bit is set, and finishing a table clears the used bits.
  logic [31:0]       sector_sum   [SECTORS];
  logic [LINE_W-1:0] sector_count [SECTORS];
  logic [SECTORS-1:0] sector_used;

  logic [3:0]        sector;
  logic [31:0]       sector_old_sum;
  logic [LINE_W-1:0] sector_old_count;

  assign sector_old_sum   = sector_used[sector] ? sector_sum[sector] : '0;
  assign sector_old_count = sector_used[sector] ? sector_count[sector] : '0;

  // step through the sectors when finishing, then point at the line's own
  always_ff @(posedge clk) begin
    if (state == WRITE) begin
      sector <= '0;
    end else if (state == FINISH_STORE) begin
      sector <= sector + 4'd1;
    end else if (state == RECORD) begin
      sector <= line_stamp[15:12];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sector_used <= '0;
    end else if (state == ACCUMULATE) begin
      sector_used[sector] <= 1'b1;
    end else if (state == FINISH_STORE) begin
      sector_used[sector] <= 1'b0;
    end
  end

  // read the sector while the sample is formed, then write it back
  logic [19:0]       sample_size;
  logic              sample_negative;
  logic [31:0]       accumulate_sum;
  logic [LINE_W-1:0] accumulate_count;

  always_ff @(posedge clk) begin
    if (state == SAMPLE) begin
      accumulate_sum   <= sector_old_sum;
      accumulate_count <= sector_old_count;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCUMULATE) begin
      sector_sum[sector]   <= accumulate_sum + (32'(sample_size) ^ {32{sample_negative}})
                            + 32'(sample_negative);
      sector_count[sector] <= accumulate_count + 1'b1;
    end
  end

  // Finish the table with a restoring divider. The first step compares
  // against the divisor times 2048 and saturates, so only eleven quotient
  // bits are ever built.
  logic [3:0]  finish_step;
  logic [31:0] remainder;
  logic [22:0] divisor;
  logic [10:0] quotient;
  logic        dividend_negative;
  logic [32:0] trial;
  logic        trial_fits;
  logic        saturated;

  assign trial      = {1'b0, remainder} - {10'd0, divisor};
  assign trial_fits = ~trial[32];

  always_ff @(posedge clk) begin
    case (state)
      FINISH_LOAD: begin
        remainder         <= sector_old_sum[31] ? 32'd0 - sector_old_sum : sector_old_sum;
        divisor           <= {sector_old_count, 11'd0};
        dividend_negative <= sector_old_sum[31];
        quotient          <= '0;
        saturated         <= 1'b0;
        finish_step       <= 4'd11;
      end
      FINISH_STEP: begin
        if (trial_fits) begin
          remainder <= trial[31:0];
        end
        if (finish_step == 4'd11) begin
          saturated <= trial_fits;
        end else begin
          quotient <= {quotient[9:0], trial_fits};
        end
        divisor     <= divisor >> 1;
        finish_step <= finish_step - 4'd1;
      end
      default: begin
      end
    endcase
  end

  logic [11:0] finish_value;

  always_comb begin
    if (~line_rot_en) begin
      finish_value = '0;
    end else if (saturated) begin
      finish_value = dividend_negative ? -12'sd2047 : 12'sd2047;
    end else begin
      finish_value = dividend_negative ? 12'd0 - {1'b0, quotient} : {1'b0, quotient};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SECTORS; k++) begin
      if (state == FINISH_STORE && sector == 4'(k)) begin
        tab_c[CORR_W*k +: CORR_W] <= finish_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tab_valid <= 1'b0;
    end else if (state == FINISH_STORE && sector == 4'd15) begin
      tab_valid <= 1'b1;
    end else if (tab_take) begin
      tab_valid <= 1'b0;
    end
  end

  // Locate the expected line j0 in the previous rotation. The prefix sum of
  // its sector counts gives B'[k], the count of sector k is B'[k+1] - B'[k],
  // and a shift-and-add multiplier scales it by the angle fraction.
  logic [15:0]       offset;
  logic [3:0]        locate_sector;
  logic [3:0]        locate_index;
  logic [LINE_W-1:0] prefix;
  logic [LINE_W-1:0] previous_count;
  logic [LINE_W-1:0] sector_lines;
  logic [23:0]       product;
  logic [3:0]        multiply_step;
  logic [12:0]       partial;
  logic [12:0]       expected;

  assign offset         = line_stamp - rot_start[previous];
  assign previous_count = rot_used[previous][locate_index] ? rot_count[previous][locate_index] : '0;
  assign partial        = {1'b0, product[23:12]} + (product[0] ? {1'b0, sector_lines} : 13'd0);

  always_ff @(posedge clk) begin
    case (state)
      LOCATE_START: begin
        locate_sector <= offset[15:12];
        locate_index  <= '0;
        prefix        <= '0;
        product       <= {12'd0, offset[11:0]};
        multiply_step <= '0;
      end
      LOCATE_SUM: begin
        if (locate_index == locate_sector) begin
          sector_lines <= previous_count;
        end else begin
          prefix       <= prefix + previous_count;
          locate_index <= locate_index + 4'd1;
        end
      end
      LOCATE_MULTIPLY: begin
        product       <= {partial, product[11:1]};
        multiply_step <= multiply_step + 4'd1;
      end
      LOCATE_ROUND: begin
        expected <= {1'b0, prefix} + {1'b0, product[23:12]} + 13'(product[11]);
      end
      default: begin
      end
    endcase
  end

  // check that every candidate was stored and is still held
  logic [LINE_W-1:0] candidate;
  logic [LINE_W-1:0] age;
  logic              search_used;
  logic [9:0]        search_base;

  assign candidate   = rot_first[previous] + expected[LINE_W-1:0];
  assign age         = line_index - candidate + LINE_W'(8);
  assign search_used = (expected >= 13'd8) & (expected + 13'd9 <= {1'b0, rot_lines[previous]})
                     & (age < LINE_W'(1024));

  always_ff @(posedge clk) begin
    if (state == LOCATE_CHECK) begin
      search_base <= candidate[9:0];
    end
  end

  // issue one candidate a cycle, lags 0, -1, +1, ..., -8, +8
  logic [4:0]        lag_count;
  logic [4:0]        lag_size_next;
  logic signed [4:0] lag;
  logic [9:0]        entry;
  logic              issue;

  assign lag_size_next = (lag_count + 5'd1) >> 1;
  assign lag           = lag_count[0] ? -signed'(lag_size_next) : signed'(lag_size_next);
  assign entry         = search_base + 10'(lag);
  assign issue         = state == SEARCH;

  always_ff @(posedge clk) begin
    if (state != SEARCH) begin
      lag_count <= '0;
    end else begin
      lag_count <= lag_count + 5'd1;
    end
  end

  // store profiles, entry L mod 1024 in macro L[9:8]
  logic         write;
  logic [9:0]   store_entry;
  logic [127:0] store_data [4];

  assign write       = state == WRITE;
  assign store_entry = write ? line_index[9:0] : entry;

  pdsc_ram256x128 u_ps0 (
    .clk   (clk),
    .ce    ((write | issue) & (store_entry[9:8] == 2'd0)),
    .we    (write),
    .addr  (store_entry[7:0]),
    .wdata (profile),
    .rdata (store_data[0])
  );

  pdsc_ram256x128 u_ps1 (
    .clk   (clk),
    .ce    ((write | issue) & (store_entry[9:8] == 2'd1)),
    .we    (write),
    .addr  (store_entry[7:0]),
    .wdata (profile),
    .rdata (store_data[1])
  );

  pdsc_ram256x128 u_ps2 (
    .clk   (clk),
    .ce    ((write | issue) & (store_entry[9:8] == 2'd2)),
    .we    (write),
    .addr  (store_entry[7:0]),
    .wdata (profile),
    .rdata (store_data[2])
  );

  pdsc_ram256x128 u_ps3 (
    .clk   (clk),
    .ce    ((write | issue) & (store_entry[9:8] == 2'd3)),
    .we    (write),
    .addr  (store_entry[7:0]),
    .wdata (profile),
    .rdata (store_data[3])
  );

  // capture the candidate profile, take its bin differences, then sum them
  // in two halves
  logic              read_valid;
  logic              word_valid;
  logic              gap_valid;
  logic              half_valid;
  logic              sad_valid;
  logic [1:0]        read_bank;
  logic signed [4:0] read_lag;
  logic signed [4:0] word_lag;
  logic signed [4:0] gap_lag;
  logic signed [4:0] half_lag;
  logic signed [4:0] sad_lag;
  logic [127:0]      candidate_word;
  logic [7:0]        gap_next [SECTORS];
  logic [7:0]        gap [SECTORS];
  logic [10:0]       half_next [2];
  logic [10:0]       half [2];
  logic [11:0]       sad;

  always_comb begin
    half_next[0] = '0;
    half_next[1] = '0;
    for (int b = 0; b < SECTORS; b++) begin
      logic [7:0] here;
      logic [7:0] there;
      here        = profile[8*b +: 8];
      there       = candidate_word[8*b +: 8];
      gap_next[b] = (here >= there) ? here - there : there - here;
      half_next[b/8] = half_next[b/8] + 11'(gap[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      gap_valid  <= 1'b0;
      half_valid <= 1'b0;
      sad_valid  <= 1'b0;
    end else begin
      read_valid <= issue;
      word_valid <= read_valid;
      gap_valid  <= word_valid;
      half_valid <= gap_valid;
      sad_valid  <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= entry[9:8];
    read_lag  <= lag;
    word_lag  <= read_lag;
    gap_lag   <= word_lag;
    half_lag  <= gap_lag;
    sad_lag   <= half_lag;
    if (read_valid) begin
      candidate_word <= store_data[read_bank];
    end
    if (word_valid) begin
      gap <= gap_next;
    end
    if (gap_valid) begin
      half <= half_next;
    end
    if (half_valid) begin
      sad <= 12'(half[0]) + 12'(half[1]);
    end
  end

  // keep the first strictly smallest sum
  logic [11:0]       best_sad;
  logic signed [4:0] best_lag;
  logic              best_first;

  always_ff @(posedge clk) begin
    if (state == LOCATE_CHECK) begin
      best_first <= 1'b1;
    end else if (sad_valid) begin
      best_first <= 1'b0;
      if (best_first || sad < best_sad) begin
        best_sad <= sad;
        best_lag <= sad_lag;
      end
    end
  end

  // scale the lag by the stamp interval
  logic [15:0] interval;
  logic [3:0]  lag_size;
  logic [19:0] scaled;

  assign lag_size = best_lag[4] ? 4'(-best_lag) : 4'(best_lag);
  assign scaled   = 20'(interval) * 20'(lag_size);

  always_ff @(posedge clk) begin
    if (state == WRITE) begin
      interval <= line_stamp - last_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SAMPLE) begin
      sample_size     <= scaled;
      sample_negative <= best_lag[4];
    end
  end

  // sequence one line
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (beat_valid & beat_line_done) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          state <= line_mark ? FINISH_LOAD : RECORD;
        end
        FINISH_LOAD: begin
          state <= (sector_old_count == '0) ? FINISH_STORE : FINISH_STEP;
        end
        FINISH_STEP: begin
          if (finish_step == 4'd0 || (finish_step == 4'd11 && trial_fits)) begin
            state <= FINISH_STORE;
          end
        end
        FINISH_STORE: begin
          state <= (sector == 4'd15) ? RECORD : FINISH_LOAD;
        end
        RECORD: begin
          state <= LOCATE_START;
        end
        LOCATE_START: begin
          state <= rot_valid[previous] ? LOCATE_SUM : DONE;
        end
        LOCATE_SUM: begin
          if (locate_index == locate_sector) begin
            state <= LOCATE_MULTIPLY;
          end
        end
        LOCATE_MULTIPLY: begin
          if (multiply_step == 4'd11) begin
            state <= LOCATE_ROUND;
          end
        end
        LOCATE_ROUND: begin
          state <= LOCATE_CHECK;
        end
        LOCATE_CHECK: begin
          state <= search_used ? SEARCH : DONE;
        end
        SEARCH: begin
          if (lag_count == 5'd16) begin
            state <= SEARCH_DRAIN;
          end
        end
        SEARCH_DRAIN: begin
          if (~read_valid & ~word_valid & ~gap_valid & ~half_valid & ~sad_valid) begin
            state <= SAMPLE;
          end
        end
        SAMPLE: begin
          state <= ACCUMULATE;
        end
        ACCUMULATE: begin
          state <= DONE;
        end
        DONE: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold ready low from the first beat of an A-scan until its line is done
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else if (bt_valid & ln_end & ~ln_good) begin
      ready <= 1'b1;
    end else if (bt_valid & bt_first) begin
      ready <= 1'b0;
    end else if (state == DONE) begin
      ready <= 1'b1;
    end
  end

  assign busy = beat_valid | (state != IDLE) | tab_valid;

endmodule
