// Pohang-DSC top-level testbench

module pdsc_tb;

  // Keep equal to the default of pdsc, which the bench builds without overriding it.
  localparam int N_LANES = 1;

  localparam int CORE_RESET_MIN = 8;
  localparam int RING_RESET_MIN = 4;
  localparam int CROSSING_WAIT = 40;
  localparam int SETTLE_WAIT = 20;
  localparam int RING_FIRST_WAIT = 100;
  localparam int RESET_FRAME_BEATS = 4096;
  localparam real RCLK_HALF_NS = 5.019;
  localparam longint WATCHDOG_CYCLES = 300000;
  localparam real RUN_LIMIT_NS = 20.0e6;
  localparam int MAX_ERRORS = 10;
  localparam int END_IDLE = 300;
  localparam int QUIET_CYCLES = 30000;

  // probe traffic made by the bench itself
  localparam int PROBE_LINES = 8;
  localparam logic [15:0] PROBE_LEVEL = 16'h1540;
  localparam int PROBE_MEAN_OFFSET = 16'h0140;
  localparam int PROBE_MEAN_SHIFT = 6;

  // reset kinds of the crossing test
  localparam int KIND_CORE = 0;
  localparam int KIND_RING = 1;
  localparam int KIND_BOTH = 2;

  // accesses in the first rclk edges after a ring reset
  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_UPDATE_FIRST = 1;
  localparam int ACCESS_UPDATE_SECOND = 2;
  localparam int ACCESS_SHIFT = 3;

  function automatic logic [103:0] make_config(input int w8, input int r_pix, input int r0,
                                               input int dscale, input int mean_offset,
                                               input int mean_shift, input int var_offset,
                                               input int var_shift, input int rot_en,
                                               input int timeout);
    logic [103:0] word;
    word = '0;
    word[7:0] = w8[7:0];
    word[12:8] = r_pix[4:0];
    word[29:13] = r0[16:0];
    word[45:30] = dscale[15:0];
    word[61:46] = mean_offset[15:0];
    word[65:62] = mean_shift[3:0];
    word[81:66] = var_offset[15:0];
    word[86:82] = var_shift[4:0];
    word[87] = rot_en[0];
    word[103:88] = timeout[15:0];
    return word;
  endfunction

  localparam logic [103:0] RESET_WORD = make_config(64, 1, 0, 2487, 0, 8, 0, 16, 1, 4096);

  // ports
  logic        clk;
  logic        rclk;
  logic        rst_n;
  logic        rrst_n;
  logic [63:0] s_axis_tdata;
  logic [16:0] s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic [23:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        ring_di;
  logic        ring_en;
  logic        ring_upd;
  logic        ring_do;
  logic [7:0]  scan_out;

  pdsc dut (
    .clk           (clk),
    .rclk          (rclk),
    .rst_n         (rst_n),
    .rrst_n        (rrst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ring_di       (ring_di),
    .ring_en       (ring_en),
    .ring_upd      (ring_upd),
    .ring_do       (ring_do),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Run rclk 0.38% slow so that its edges drift through every phase of clk.
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    rclk = 1'b0;
    #(2.0 + 0.37 * (phase_seed % 17));
    forever begin
      #(RCLK_HALF_NS);
      rclk = ~rclk;
    end
  end

  // run limit
  initial begin
    #(RUN_LIMIT_NS);
    fatal("run time limit reached");
  end

  // run state
  string  test_name = "workload";
  string  power_up_order = "";
  string  case_name = "";
  string  cases_root = "tests/cases";
  int     seed = 1;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint last_progress = 0;
  int     errors = 0;
  string  first_error = "";
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  // ring as the bench has driven it
  logic [103:0] chain_expect = '0;
  logic [103:0] chain_known = '0;
  logic [103:0] shadow_word = RESET_WORD;
  logic [103:0] core_word = RESET_WORD;
  bit           ring_busy = 0;
  int           updates_since_ring_reset = 0;
  logic [103:0] chain_reset_value = '0;
  bit           chain_reset_known = 0;
  bit           chain_reset_pending = 0;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    end
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors, first at %s", errors, first_error);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    $display("BENCH FAIL: %s", first_error);
    $finish;
  endfunction

  function automatic string status_text(input logic [49:0] status);
    return $sformatf("FRAMES %0d FRAMING_ERRORS %0d DROPPED %0d TIMEOUTS %0d LINES %0d",
                     status[7:0], status[15:8], status[31:16], status[39:32], status[49:40]);
  endfunction

  function automatic string config_text(input logic [103:0] word);
    return $sformatf("W8 %0d R_PIX %0d R0 %0d DSCALE %0d MEAN %0d>>%0d VAR %0d>>%0d ROT_EN %0d TIMEOUT %0d",
                     word[7:0], word[12:8], word[29:13], word[45:30], word[61:46], word[65:62],
                     word[81:66], word[86:82], word[87], word[103:88]);
  endfunction

  // core reset and input monitors

  int     core_low_edges = 0;
  bit     core_reset_acted = 0;
  bit     awaiting_beat = 0;
  bit     awaiting_config = 0;
  bit     ring_blocked = 0;
  int     ring_low_edges = 0;
  bit     ring_reset_acted = 0;

  int     scan_state = 0;
  int     scan_beat = 0;
  bit     stall_allowed = 0;
  longint last_end_edge = -10;
  longint input_stall_cycles = 0;

  bit          held_valid = 0;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic [23:0] held_user;
  logic        held_last;

  function automatic void check_core_reset();
    if (core_low_edges >= 3) begin
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is not low while the core is in reset");
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid is not low while the core is in reset");
      end
    end
    if (core_reset_acted && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      fail($sformatf("control output unknown after reset: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast));
    end
    if (!rst_n) begin
      core_low_edges++;
      awaiting_beat = 0;
      awaiting_config = 0;
      return;
    end

    // note the end of a reset
    if (core_low_edges > 0) begin
      awaiting_beat = 1;
      awaiting_config = 1;
      ring_blocked = !rrst_n && ring_low_edges >= 3;
    end
    core_low_edges = 0;

    if (awaiting_config && s_axis_tready === 1'b1) begin
      if (ring_blocked && !rrst_n) begin
        fail("s_axis_tready rose after the core reset while the ring was still held in reset");
      end
      awaiting_config = 0;
    end
    if (rrst_n) begin
      ring_blocked = 0;
    end
    if (awaiting_beat && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid rose after the core reset before any A-scan beat was accepted");
    end
  endfunction

  function automatic void check_input();
    if (!rst_n) begin
      scan_state = 0;
      stall_allowed = 0;
      return;
    end

    // count and judge stalls inside an A-scan
    if (scan_state != 0 && s_axis_tvalid && !s_axis_tready) begin
      input_stall_cycles++;
      if (!stall_allowed) begin
        fail($sformatf("s_axis_tready low inside an A-scan, before beat %0d", scan_beat));
      end
    end
    if (scan_state != 0 && s_axis_tready) begin
      stall_allowed = 0;
    end

    if (!(s_axis_tvalid && s_axis_tready)) begin
      return;
    end
    last_progress = cycle;
    awaiting_beat = 0;
    if (scan_state == 0) begin
      scan_state = 1;
      scan_beat = 0;
      // A beat taken right after TLAST sits in the holding register, so a stall may follow.
      stall_allowed = (cycle == last_end_edge + 1);
    end
    if (s_axis_tlast) begin
      scan_state = 0;
      last_end_edge = cycle;
    end else if (scan_state == 1 && scan_beat == 127) begin
      scan_state = 2;
    end
    scan_beat++;
  endfunction

  // output checker

  typedef struct {
    bit           from_file;
    string        path;
    int           label;
    int           count;
    int           width[3];
    logic [15:0]  value[3];
    logic [103:0] word[3];
    bit           same_as_previous;
    int           dropped;
  } frame_t;

  frame_t       expected_q[$];
  frame_t       frame;
  bit           frame_active = 0;
  bit           frame_broken = 0;
  bit           alive[3];
  int           received[3];
  int           mismatches[3];
  int           reporting = 0;
  bit           chosen_valid = 0;
  int           frame_beats = 0;
  longint       frame_first_edge = 0;
  logic [16:0]  expected_pixels[];
  bit           seen[3][];
  int           frames_total = 0;
  int           frames_since_core_reset = 0;
  logic [103:0] last_chosen_word = '0;
  int           figure_pixels = 0;
  longint       figure_cycles = 0;

  // back-pressure settings
  int           ready_pct = 100;
  int           stall_frame = -1;
  int           stall_length = 0;
  int           stall_request = 0;

  function automatic int keep_pixels(input logic [7:0] keep);
    case (keep)
      8'h03: return 1;
      8'h0f: return 2;
      8'h3f: return 3;
      8'hff: return 4;
      default: return 0;
    endcase
  endfunction

  // Decode count hex digits from position first, or return 0 at any other character.
  function automatic bit hex_field(input string line, input int first, input int count,
                                   output logic [19:0] value);
    byte digit;
    value = '0;
    for (int i = first; i < first + count; i++) begin
      digit = line[i];
      if (digit >= "0" && digit <= "9") begin
        value = {value[15:0], 4'(digit - "0")};
      end else if (digit >= "a" && digit <= "f") begin
        value = {value[15:0], 4'(digit - "a" + 10)};
      end else if (digit >= "A" && digit <= "F") begin
        value = {value[15:0], 4'(digit - "A" + 10)};
      end else begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Read a pixel line. The generator's fixed-width lines are decoded here, because $sscanf is slow
  // on the 262,144 lines of a frame of W = 512.
  function automatic bit pixel_line(input string line, output logic [16:0] value);
    logic [19:0] digits;
    if (line.len() == 6 && line[5] == "\n" && hex_field(line, 0, 5, digits)) begin
      value = digits[16:0];
      return 1;
    end
    return $sscanf(line, "%h", value) == 1;
  endfunction

  // Read the four samples of a D line, decoding the generator's fixed-width form directly.
  function automatic bit sample_line(input string line, output logic [15:0] sample[4]);
    logic [19:0] digits;
    bit          good;
    if (line.len() == 22 && line[0] == "D" && line[21] == "\n") begin
      good = 1;
      for (int k = 0; k < 4; k++) begin
        good = good && line[1 + 5 * k] == " " && hex_field(line, 2 + 5 * k, 4, digits);
        sample[k] = digits[15:0];
      end
      if (good) begin
        return 1;
      end
    end
    return $sscanf(line, "D %h %h %h %h", sample[0], sample[1], sample[2], sample[3]) == 4;
  endfunction

  function automatic void load_frame_file(input string path, input int width);
    int    handle;
    int    index;
    string line;
    logic [16:0] value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal($sformatf("cannot open %s", path));
    end
    expected_pixels = new[width * width];
    index = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "/" || line[0] == "\n") begin
        continue;
      end
      if (!pixel_line(line, value)) begin
        fatal($sformatf("%s: cannot read pixel line %0d", path, index));
      end
      if (index < width * width) begin
        expected_pixels[index] = value;
      end
      index++;
    end
    $fclose(handle);
    if (index != width * width) begin
      fatal($sformatf("%s holds %0d pixels, expected %0d", path, index, width * width));
    end
  endfunction

  function automatic void start_frame(input frame_t next);
    frame = next;
    if (frame.same_as_previous && chosen_valid) begin
      for (int c = 0; c < frame.count; c++) begin
        if (frame.word[c] == last_chosen_word) begin
          frame.width[0] = frame.width[c];
          frame.value[0] = frame.value[c];
          frame.word[0] = frame.word[c];
          frame.count = 1;
        end
      end
    end
    frame_active = 1;
    frame_broken = 0;
    frame_beats = 0;
    frame_first_edge = cycle;
    reporting = 0;
    for (int c = 0; c < frame.count; c++) begin
      alive[c] = 1;
      received[c] = 0;
      mismatches[c] = 0;
      seen[c] = new[frame.width[c] * frame.width[c]];
    end
    if (frame.from_file) begin
      load_frame_file(frame.path, frame.width[0]);
      check_dropped_count();
    end
  endfunction

  // Compare the dropped pixels of the frame file with its line in frames.txt.
  function automatic void check_dropped_count();
    int count;
    count = 0;
    for (int i = 0; i < frame.width[0] * frame.width[0]; i++) begin
      count += int'(expected_pixels[i][16]);
    end
    if (count != frame.dropped) begin
      fatal($sformatf("%s has %0d dropped pixels, frames.txt lists %0d", frame.path, count, frame.dropped));
    end
  endfunction

  // Check where a beat lies for one candidate, and return why it does not fit.
  function automatic string place_candidate(input int c, input int column, input int row, input int pixels);
    int width;
    width = frame.width[c];
    if (row >= width || column + pixels > width) begin
      return $sformatf("pixels (%0d..%0d, %0d) lie outside the %0d x %0d raster",
                       column, column + pixels - 1, row, width, width);
    end
    for (int i = 0; i < pixels; i++) begin
      if (seen[c][row * width + column + i]) begin
        return $sformatf("pixel (%0d, %0d) received twice", column + i, row);
      end
    end
    return "";
  endfunction

  // Compare the values of a beat with one candidate, and count what differs.
  function automatic void compare_candidate(input int c, input int column, input int row, input int pixels);
    int          index;
    bit          any_dropped;
    logic [16:0] want;
    logic [15:0] got;
    string       detail;
    any_dropped = 0;
    for (int i = 0; i < pixels; i++) begin
      index = row * frame.width[c] + column + i;
      want = frame.from_file ? expected_pixels[index] : {1'b0, frame.value[c]};
      got = m_axis_tdata[16 * i +: 16];
      seen[c][index] = 1;
      any_dropped = any_dropped | want[16];
      if (got !== want[15:0]) begin
        mismatches[c]++;
        detail = $sformatf("pixel (%0d, %0d) is %04h, expected %04h, dropped %0d", column + i, row,
                           got, want[15:0], want[16]);
        report_mismatch(c, detail);
      end
    end
    if (m_axis_tuser[21] !== any_dropped) begin
      mismatches[c]++;
      detail = $sformatf("TUSER[21] is %0d, expected %0d for pixels (%0d..%0d, %0d)", m_axis_tuser[21],
                         any_dropped, column, column + pixels - 1, row);
      report_mismatch(c, detail);
    end
    received[c] += pixels;
  endfunction

  // Fail on the first difference of a frame and list a few more.
  function automatic void report_mismatch(input int c, input string detail);
    if (c != reporting) begin
      return;
    end
    if (mismatches[c] == 1) begin
      fail($sformatf("%s, beat %0d: %s", frame_name(), frame_beats - 1, detail));
    end else if (mismatches[c] <= 4) begin
      $display("pdsc_tb: also at cycle %0d, beat %0d: %s", cycle, frame_beats - 1, detail);
    end
  endfunction

  function automatic string frame_name();
    if (frame.from_file) begin
      return $sformatf("frame %0d", frame.label);
    end
    return $sformatf("probe frame %0d", frame.label);
  endfunction

  function automatic void finish_frame();
    int chosen;
    chosen = -1;
    for (int c = 0; c < frame.count; c++) begin
      if (alive[c] && received[c] == frame.width[c] * frame.width[c]) begin
        chosen = c;
      end
    end
    frame_active = 0;
    frames_total++;
    frames_since_core_reset++;
    chosen_valid = 0;
    if (frame_broken) begin
      return;
    end
    if (chosen < 0) begin
      fail($sformatf("%s: TLAST after %0d beats and %0d of %0d pixels", frame_name(), frame_beats,
                     received[reporting], frame.width[reporting] * frame.width[reporting]));
      return;
    end
    last_chosen_word = frame.word[chosen];
    chosen_valid = 1;
    if (mismatches[chosen] > 1) begin
      $display("pdsc_tb: %s has %0d differences in %0d pixels", frame_name(), mismatches[chosen],
               frame.width[chosen] * frame.width[chosen]);
    end
    if (frames_total == 1) begin
      figure_pixels = frame.width[chosen] * frame.width[chosen];
      figure_cycles = cycle - frame_first_edge + 1;
    end
    $display("pdsc_tb: %s complete, W %0d, %0d beats in %0d cycles", frame_name(),
             frame.width[chosen], frame_beats, cycle - frame_first_edge + 1);
  endfunction

  function automatic void take_beat();
    int    pixels;
    int    column;
    int    row;
    int    live;
    string reason;
    string why;
    logic [63:0] keep_mask;

    last_progress = cycle;
    pixels = keep_pixels(m_axis_tkeep);
    column = int'(m_axis_tuser[9:0]);
    row = int'(m_axis_tuser[19:10]);
    if (pixels == 0) begin
      fail($sformatf("m_axis_tkeep %02h is not 2^(2n)-1", m_axis_tkeep));
      return;
    end
    keep_mask = '0;
    for (int i = 0; i < 8; i++) begin
      keep_mask[8 * i +: 8] = {8{m_axis_tkeep[i]}};
    end
    if ((m_axis_tdata & ~keep_mask) != 0) begin
      fail($sformatf("m_axis_tdata %016h has bytes outside TKEEP %02h that are not zero",
                     m_axis_tdata, m_axis_tkeep));
    end
    if (m_axis_tuser[23:22] != 2'b00) begin
      fail($sformatf("m_axis_tuser[23:22] is %b", m_axis_tuser[23:22]));
    end

    // open a frame on its first beat
    if (!frame_active) begin
      if (!m_axis_tuser[20]) begin
        fail($sformatf("beat at (%0d, %0d) outside any frame, TUSER[20] low", column, row));
        return;
      end
      if (expected_q.size() == 0) begin
        fail($sformatf("a frame starts at (%0d, %0d) where none is expected", column, row));
        return;
      end
      start_frame(expected_q.pop_front());
    end else if (m_axis_tuser[20]) begin
      fail($sformatf("%s: TUSER[20] set on beat %0d", frame_name(), frame_beats));
    end
    frame_beats++;

    // Place the beat in every candidate raster, and drop the candidates it does not fit.
    if (!frame_broken) begin
      live = 0;
      reason = "";
      for (int c = 0; c < frame.count; c++) begin
        if (!alive[c]) begin
          continue;
        end
        why = place_candidate(c, column, row, pixels);
        if (why != "") begin
          alive[c] = 0;
          if (reason == "") begin
            reason = why;
          end
          continue;
        end
        live++;
      end
      if (live == 0) begin
        fail($sformatf("%s, beat %0d: %s", frame_name(), frame_beats - 1, reason));
        frame_broken = 1;
      end
    end

    // compare values with the candidates left
    if (!frame_broken) begin
      while (!alive[reporting]) begin
        reporting++;
      end
      for (int c = 0; c < frame.count; c++) begin
        if (alive[c]) begin
          compare_candidate(c, column, row, pixels);
        end
      end
    end

    // stall the output once while a frame is half received
    if (frames_total == stall_frame && stall_length > 0 &&
        received[0] * 2 >= frame.width[0] * frame.width[0]) begin
      $display("pdsc_tb: holding m_axis_tready low for %0d cycles", stall_length);
      stall_request = stall_length;
      stall_length = 0;
    end

    if (m_axis_tlast) begin
      finish_frame();
    end
  endfunction

  function automatic void check_output();
    if (held_valid && rst_n) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell before the waiting beat was taken");
      end else if (m_axis_tdata !== held_data || m_axis_tkeep !== held_keep ||
                   m_axis_tuser !== held_user || m_axis_tlast !== held_last) begin
        fail("m_axis beat changed while m_axis_tready was low");
      end
    end
    held_valid = m_axis_tvalid && !m_axis_tready && rst_n;
    held_data = m_axis_tdata;
    held_keep = m_axis_tkeep;
    held_user = m_axis_tuser;
    held_last = m_axis_tlast;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      take_beat();
    end
  endfunction

  // Drop every expectation once a core reset has acted, at its third clk edge.
  function automatic void flush_on_reset();
    if (!rst_n && core_low_edges == 3) begin
      core_reset_acted = 1;
      if (frame_active || expected_q.size() > 0) begin
        $display("pdsc_tb: core reset drops %0d expected frames", expected_q.size() + (frame_active ? 1 : 0));
      end
      expected_q.delete();
      frame_active = 0;
      frames_since_core_reset = 0;
    end
  endfunction

  // Judge the ports only once the first core reset has acted, since the start state is random.
  always @(posedge clk) begin
    check_core_reset();
    if (core_reset_acted) begin
      check_input();
      check_output();
    end
    flush_on_reset();
    cycle <= cycle + 1;
  end

  // ring reset monitor
  always @(posedge rclk) begin
    if (ring_reset_acted && $isunknown(ring_do)) begin
      fail("ring_do unknown after the ring reset");
    end
    if (!rrst_n) begin
      if (ring_low_edges == 2) begin
        ring_reset_acted = 1;
      end
      ring_low_edges++;
    end else begin
      ring_low_edges = 0;
    end
    ring_cycle <= ring_cycle + 1;
  end

  // m_axis_tready
  int stall_left = 0;

  always @(negedge clk) begin
    if (stall_request > 0) begin
      stall_left = stall_request;
      stall_request = 0;
    end
    if (stall_left > 0) begin
      m_axis_tready = 1'b0;
      stall_left--;
    end else begin
      m_axis_tready = random_range(0, 99) < ready_pct;
    end
  end

  // waits

  function automatic bit stalled(input longint since);
    longint reference;
    reference = last_progress > since ? last_progress : since;
    return cycle - reference > WATCHDOG_CYCLES;
  endfunction

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_frames(input int target);
    longint since;
    since = cycle;
    while (frames_total < target) begin
      @(negedge clk);
      if (stalled(since)) begin
        fatal($sformatf("watchdog: %0d of %0d frames received, no beat for %0d cycles",
                        frames_total, target, WATCHDOG_CYCLES));
      end
    end
  endtask

  task automatic wait_input_ready();
    longint since;
    since = cycle;
    @(negedge clk);
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      if (stalled(since)) begin
        fatal($sformatf("watchdog: s_axis_tready stayed low for %0d cycles", WATCHDOG_CYCLES));
      end
    end
  endtask

  // A-scan source

  bit     source_abort = 0;
  longint next_start = 0;
  int     ascans_started = 0;
  int     trigger_ascan = -1;
  int     trigger_beat = 0;
  int     stim_line = 0;

  // Read the next line of a case file, skipping comments and blank lines.
  function automatic bit read_line(input int handle, output string line);
    while ($fgets(line, handle) > 0) begin
      stim_line++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "/" || line[0] == "\n" || line[0] == "\r") begin
        continue;
      end
      return 1;
    end
    return 0;
  endfunction

  task automatic idle_source();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {random_word(), random_word()};
    s_axis_tuser = 17'(random_word());
    s_axis_tlast = random_word() % 2 == 0;
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    if (clk) begin
      @(negedge clk);
    end
    source_abort = 1;
    idle_source();
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    core_word = shadow_word;
    next_start = 0;
  endtask

  // Send one A-scan from the D lines of the stimulus, or with every sample at level.
  task automatic send_ascan(input logic [15:0] stamp, input bit mark, input int beats,
                            input int tlast_at, input int gap, input int stim, input logic [15:0] level,
                            output bit aborted);
    string  line;
    int     items;
    logic [15:0] sample[4];
    bit     accepted;
    longint since;

    aborted = 0;
    if (clk) begin
      @(negedge clk);
    end
    while (cycle < next_start) begin
      if (source_abort) begin
        aborted = 1;
        return;
      end
      @(negedge clk);
    end
    ascans_started++;
    since = cycle;

    for (int beat = 0; beat < beats; beat++) begin
      if (stim != 0) begin
        if (!read_line(stim, line) || !sample_line(line, sample)) begin
          fatal($sformatf("stim.txt line %0d: expected a D line, beat %0d of %0d", stim_line, beat, beats));
        end
      end else begin
        sample = '{level, level, level, level};
      end

      // a core reset planned inside this A-scan
      if (ascans_started - 1 == trigger_ascan && beat == trigger_beat) begin
        trigger_ascan = -1;
        $display("pdsc_tb: core reset at beat %0d of A-scan %0d", beat, ascans_started - 1);
        core_reset_pulse(random_range(CORE_RESET_MIN, 3 * CORE_RESET_MIN));
        aborted = 1;
        return;
      end

      s_axis_tdata = {sample[3], sample[2], sample[1], sample[0]};
      s_axis_tuser = beat == 0 ? {mark, stamp} : 17'(random_word());
      s_axis_tlast = beat == tlast_at;
      s_axis_tvalid = 1'b1;
      forever begin
        if (source_abort) begin
          idle_source();
          aborted = 1;
          return;
        end
        accepted = s_axis_tready === 1'b1;
        if (accepted && beat == 0) begin
          next_start = cycle + gap;
        end
        @(negedge clk);
        if (accepted) begin
          break;
        end
        if (stalled(since)) begin
          fatal($sformatf("watchdog: beat %0d of A-scan %0d not accepted for %0d cycles", beat,
                          ascans_started - 1, WATCHDOG_CYCLES));
        end
      end
    end
    idle_source();
  endtask

  // progress of long cases
  initial begin
    longint progress_cycles;
    if ($value$plusargs("progress=%d", progress_cycles) && progress_cycles > 0) begin
      forever begin
        repeat (progress_cycles) @(negedge clk);
        $display("pdsc_tb: cycle %0d, %0d A-scans sent, %0d frames received", cycle, ascans_started,
                 frames_total);
      end
    end
  end

  // configuration ring

  task automatic ring_acquire();
    while (ring_busy) begin
      @(negedge rclk);
    end
    ring_busy = 1;
  endtask

  task automatic ring_release();
    ring_busy = 0;
  endtask

  task automatic ring_wait(input int count);
    repeat (count) @(negedge rclk);
  endtask

  // Shift a word in, least significant bit first, and compare what leaves on ring_do.
  task automatic ring_shift(input logic [103:0] word, input bit compare, output logic [103:0] seen_bits);
    for (int i = 0; i < 104; i++) begin
      @(negedge rclk);
      seen_bits[i] = ring_do;
      ring_en = 1'b1;
      ring_di = word[i];
    end
    @(negedge rclk);
    ring_en = 1'b0;
    ring_di = random_word() % 2 == 0;
    if (compare) begin
      for (int i = 0; i < 104; i++) begin
        if (chain_known[i] && seen_bits[i] !== chain_expect[i]) begin
          fail($sformatf("ring_do gave chain bit %0d as %b, expected %b (chain %026h, expected %026h)",
                         i, seen_bits[i], chain_expect[i], seen_bits, chain_expect));
          break;
        end
      end
    end

    // the first readout after a ring reset gives the chain's reset value
    if (chain_reset_pending) begin
      chain_reset_value = seen_bits;
      chain_reset_known = 1;
      chain_reset_pending = 0;
      $display("pdsc_tb: chain reset value %026h", seen_bits);
    end
    chain_expect = word;
    chain_known = '1;
  endtask

  // Pulse ring_upd, with ring_en raised at random in the same edge, where it must lose.
  task automatic ring_update();
    @(negedge rclk);
    ring_upd = 1'b1;
    ring_en = random_word() % 2 == 0;
    ring_di = random_word() % 2 == 0;
    @(negedge rclk);
    ring_upd = 1'b0;
    ring_en = 1'b0;
    shadow_word = chain_expect;
    chain_expect = '0;
    chain_known = {54'h3f_ffff_ffff_ffff, 50'h0};
    updates_since_ring_reset++;
  endtask

  task automatic ring_config(input logic [103:0] word);
    logic [103:0] seen_bits;
    ring_acquire();
    ring_shift(word, 1, seen_bits);
    ring_update();
    core_word = word;
    ring_wait(CROSSING_WAIT);
    ring_release();
  endtask

  // Update the shadow with the word the core already holds, which must change nothing.
  task automatic ring_same_update();
    ring_config(core_word);
  endtask

  task automatic ring_status(output logic [49:0] status);
    logic [103:0] seen_bits;
    ring_acquire();
    ring_shift(core_word, 1, seen_bits);
    ring_update();
    ring_wait(CROSSING_WAIT);
    ring_shift(core_word, 1, seen_bits);
    status = seen_bits[49:0];
    ring_release();
  endtask

  task automatic check_status(input logic [49:0] want);
    logic [49:0] got;
    ring_status(got);
    if (got !== want) begin
      fail($sformatf("status %013h (%s), expected %013h (%s)", got, status_text(got), want, status_text(want)));
    end else begin
      $display("pdsc_tb: status %s", status_text(got));
    end
  endtask

  // Chain after ring_en was high for the first count edges after a ring reset, of which the
  // first ignored ones did not shift.
  function automatic logic [103:0] chain_after_shifts(input logic [15:0] pattern, input int count,
                                                      input int ignored);
    logic [103:0] chain;
    chain = chain_reset_value;
    for (int i = ignored; i < count; i++) begin
      chain = {pattern[i], chain[103:1]};
    end
    return chain;
  endfunction

  // Hold the ring in reset, then make the access asked for in its first edges.
  task automatic ring_reset_pulse(input int low_cycles, input int access);
    logic [15:0]  pattern;
    logic [103:0] seen_bits;
    bit           distinct;
    @(negedge rclk);
    rrst_n = 1'b0;
    ring_en = 1'b0;
    ring_upd = 1'b0;
    repeat (low_cycles) @(negedge rclk);
    rrst_n = 1'b1;
    shadow_word = RESET_WORD;
    updates_since_ring_reset = 0;
    chain_expect = chain_reset_value;
    chain_known = chain_reset_known ? '1 : '0;
    chain_reset_pending = !chain_reset_known;

    case (access)
      ACCESS_UPDATE_FIRST: begin
        ring_upd = 1'b1;
        @(negedge rclk);
        ring_upd = 1'b0;
      end
      ACCESS_UPDATE_SECOND: begin
        @(negedge rclk);
        ring_upd = 1'b1;
        @(negedge rclk);
        ring_upd = 1'b0;
      end
      ACCESS_SHIFT: begin
        // Shift 12 bits from the first edge against the known reset value. The pattern is
        // chosen so that each count of ignored edges leaves another chain.
        if (chain_reset_known) begin
          distinct = 0;
          while (!distinct) begin
            pattern = 16'(random_word());
            distinct = 1;
            for (int a = 0; a < 4; a++) begin
              for (int b = a + 1; b < 4; b++) begin
                if (chain_after_shifts(pattern, 12, a) == chain_after_shifts(pattern, 12, b)) begin
                  distinct = 0;
                end
              end
            end
          end
          for (int i = 0; i < 12; i++) begin
            ring_en = 1'b1;
            ring_di = pattern[i];
            @(negedge rclk);
          end
          ring_en = 1'b0;
          chain_expect = chain_after_shifts(pattern, 12, 2);
          chain_known = '1;
        end
        ring_shift(core_word, 1, seen_bits);
      end
      default: begin
      end
    endcase
    ring_wait(SETTLE_WAIT);
  endtask

  // Lower rrst_n and pulse ring_upd at edge lead + 1 after it, while the ring still runs, so that
  // the reset acts inside the crossing that the update starts.
  task automatic ring_reset_at_update(input int lead);
    @(negedge rclk);
    rrst_n = 1'b0;
    ring_en = 1'b0;
    ring_upd = lead == 0;
    @(negedge rclk);
    ring_upd = lead == 1;
    @(negedge rclk);
    ring_upd = 1'b0;
    repeat (RING_RESET_MIN - 2) @(negedge rclk);
    rrst_n = 1'b1;
    shadow_word = RESET_WORD;
    updates_since_ring_reset = 0;
    chain_expect = chain_reset_value;
    chain_known = chain_reset_known ? '1 : '0;
    chain_reset_pending = !chain_reset_known;
    ring_wait(SETTLE_WAIT);
  endtask

  // power-up

  initial begin
    void'($value$plusargs("power_up=%s", power_up_order));

    // Leave the core out of reset from power-up in the ring-first order, so that its first reset
    // comes long after the ring's.
    rst_n = power_up_order == "ring_first";
    rrst_n = 1'b0;
    ring_di = 1'b0;
    ring_en = 1'b0;
    ring_upd = 1'b0;
    m_axis_tready = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
  end

  // Fail if s_axis_tready rises after the core reset while the ring is still held at power-up.
  task automatic watch_power_order();
    while (rrst_n !== 1'b1) begin
      @(negedge clk);
      if (core_reset_acted && rst_n && s_axis_tready === 1'b1) begin
        fail("s_axis_tready rose while rrst_n was still low from power-up");
        break;
      end
    end
  endtask

  // Release both resets, the core after core_cycles and the ring after ring_cycles, in either order.
  task automatic power_up(input int core_cycles, input int ring_cycles);
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (ring_cycles) @(negedge rclk);
        rrst_n = 1'b1;
      end
      watch_power_order();
    join
    shadow_word = RESET_WORD;
    core_word = RESET_WORD;

    // the first readout must give the ring's reset word
    chain_expect = RESET_WORD;
    chain_known = '1;
    chain_reset_pending = 1;
    ring_wait(SETTLE_WAIT);
    $display("pdsc_tb: resets released, core after %0d clk and ring after %0d rclk cycles",
             core_cycles, ring_cycles);
  endtask

  // test cases from files

  string        case_dir;
  int           case_widths[$];
  int           case_labels[$];
  int           case_dropped[$];
  int           case_marks[$];
  logic [103:0] leading_words[$];
  int           case_ascans = 0;
  bit           case_loaded = 0;
  int           pass_id = 0;
  int           pass_base = 0;

  task automatic load_case();
    int    handle;
    string line;
    int    label;
    int    width;
    int    dropped;
    logic [103:0] word;
    bit    before_first_scan;
    int    stamp;
    int    mark;

    case_labels.delete();
    case_widths.delete();
    case_dropped.delete();
    case_marks.delete();
    leading_words.delete();
    case_ascans = 0;

    handle = $fopen({case_dir, "/frames.txt"}, "r");
    if (handle == 0) begin
      fatal($sformatf("cannot open %s/frames.txt", case_dir));
    end
    while (read_line(handle, line)) begin
      if ($sscanf(line, "%d %d %d", label, width, dropped) != 3) begin
        fatal($sformatf("%s/frames.txt: cannot read \"%s\"", case_dir, line));
      end
      if (width < 16 || width > 1024 || width % 8 != 0) begin
        fatal($sformatf("%s/frames.txt: frame %0d has width %0d", case_dir, label, width));
      end
      case_labels.push_back(label);
      case_widths.push_back(width);
      case_dropped.push_back(dropped);
    end
    $fclose(handle);

    // count A-scans and note the configuration words before the first one
    handle = $fopen({case_dir, "/stim.txt"}, "r");
    if (handle == 0) begin
      fatal($sformatf("cannot open %s/stim.txt", case_dir));
    end
    before_first_scan = 1;
    while (read_line(handle, line)) begin
      if (line[0] == "A") begin
        if ($sscanf(line, "A %h %h", stamp, mark) != 2) begin
          fatal($sformatf("%s/stim.txt: cannot read \"%s\"", case_dir, line));
        end
        if (mark != 0) begin
          case_marks.push_back(case_ascans);
        end
        case_ascans++;
        before_first_scan = 0;
      end else if (line[0] == "C" && before_first_scan) begin
        if ($sscanf(line, "C %h", word) != 1) begin
          fatal($sformatf("%s/stim.txt: cannot read \"%s\"", case_dir, line));
        end
        leading_words.push_back(word);
      end
    end
    $fclose(handle);
    case_loaded = 1;
    $display("pdsc_tb: case %s, %0d frames, %0d A-scans", case_dir, case_labels.size(), case_ascans);
  endtask

  function automatic void expect_case_frames();
    frame_t entry;
    for (int i = 0; i < case_labels.size(); i++) begin
      entry.from_file = 1;
      entry.path = $sformatf("%s/frame%0d.hex", case_dir, case_labels[i]);
      entry.label = case_labels[i];
      entry.count = 1;
      entry.width[0] = case_widths[i];
      entry.value[0] = '0;
      entry.word[0] = '0;
      entry.same_as_previous = 0;
      entry.dropped = case_dropped[i];
      expected_q.push_back(entry);
    end
  endfunction

  // Execute stim.txt from the top, or up to a planned core reset, and check every frame.
  task automatic run_case_pass(input bit skip_leading, output bit interrupted);
    run_stim(skip_leading, interrupted);
    if (interrupted) begin
      return;
    end

    // every expected frame, then nothing more
    wait_frames(pass_base + case_labels.size());
    wait_cycles(END_IDLE);
    if (frame_active || expected_q.size() > 0) begin
      fail("frames are still open at the end of the case");
    end
  endtask

  // Execute stim.txt up to its X line, or up to a planned core reset.
  task automatic run_stim(input bit skip_leading, output bit interrupted);
    int     handle;
    string  line;
    bit     seen_scan;
    bit     ended;
    bit     aborted;
    int     items;
    logic [103:0] word;
    logic [49:0]  status;
    int     stamp;
    int     mark;
    int     beats;
    int     tlast_at;
    int     gap;
    longint count;

    interrupted = 0;
    pass_id++;
    ascans_started = 0;
    source_abort = 0;
    pass_base = frames_total;
    expect_case_frames();
    handle = $fopen({case_dir, "/stim.txt"}, "r");
    stim_line = 0;
    seen_scan = 0;
    ended = 0;
    if (skip_leading) begin
      $display("pdsc_tb: pass %0d skips the leading configuration, the shadow already holds it", pass_id);
    end

    while (!ended && read_line(handle, line)) begin
      case (line[0])
        "C": begin
          if ($sscanf(line, "C %h", word) != 1) begin
            fatal($sformatf("stim.txt line %0d: cannot read \"%s\"", stim_line, line));
          end
          if (!(skip_leading && !seen_scan)) begin
            ring_config(word);
          end
        end
        "A": begin
          if ($sscanf(line, "A %h %h %h %h %h", stamp, mark, beats, tlast_at, gap) != 5) begin
            fatal($sformatf("stim.txt line %0d: cannot read \"%s\"", stim_line, line));
          end
          seen_scan = 1;
          send_ascan(16'(stamp), mark != 0, beats, tlast_at, gap, handle, '0, aborted);
          if (aborted) begin
            interrupted = 1;
            $fclose(handle);
            return;
          end
        end
        "W": begin
          if ($sscanf(line, "W %h", count) != 1) begin
            fatal($sformatf("stim.txt line %0d: cannot read \"%s\"", stim_line, line));
          end
          wait_cycles(count);
        end
        "F": begin
          if ($sscanf(line, "F %h", items) != 1) begin
            fatal($sformatf("stim.txt line %0d: cannot read \"%s\"", stim_line, line));
          end
          wait_frames(pass_base + items);
        end
        "S": begin
          if (line.len() > 2 && (line[2] == "x" || line[2] == "X")) begin
            ring_status(status);
            $display("pdsc_tb: status %s", status_text(status));
          end else if ($sscanf(line, "S %h", status) == 1) begin
            check_status(status);
          end else begin
            fatal($sformatf("stim.txt line %0d: cannot read \"%s\"", stim_line, line));
          end
        end
        "X": begin
          ended = 1;
        end
        default: begin
          fatal($sformatf("stim.txt line %0d: unknown command \"%s\"", stim_line, line));
        end
      endcase
    end
    $fclose(handle);
    if (!ended) begin
      fatal("stim.txt ends without X");
    end
  endtask

  // Wait in a forked task until A-scan index of its pass has begun.
  task automatic wait_for_ascan(input int index, input int pass, output bit still_valid);
    while (pass_id < pass || (pass_id == pass && ascans_started <= index)) begin
      @(negedge rclk);
    end
    still_valid = pass_id == pass;
  endtask

  // probe frames made by the bench

  logic [15:0] probe_stamp = 16'h0000;
  bit          probe_open = 0;
  int          probe_label = 0;
  bit          crossing_started = 0;

  // Every pixel of a probe frame reads lines of equal samples, so it is {0, m8} of PROBE_LEVEL.
  function automatic logic [15:0] probe_pixel(input logic [103:0] word);
    int difference;
    int mean;
    difference = int'(PROBE_LEVEL) - int'(word[61:46]);
    if (difference < 0) begin
      return 16'h0000;
    end
    mean = difference >> word[65:62];
    if (mean > 255) begin
      mean = 255;
    end
    return {8'h00, mean[7:0]};
  endfunction

  // Keep depth 511 and the catheter radius outside a 32 x 32 raster, and the timer long.
  function automatic logic [103:0] probe_config(input int w8);
    return make_config(w8, random_range(1, 2), random_range(0, 24), random_range(1000, 20000),
                       PROBE_MEAN_OFFSET, PROBE_MEAN_SHIFT, random_range(0, 65535),
                       random_range(0, 31), random_range(0, 1), random_range(20000, 65535));
  endfunction

  function automatic logic [103:0] other_probe_config(input logic [103:0] word);
    int w8;
    w8 = random_range(2, 4);
    while (w8 == int'(word[7:0])) begin
      w8 = random_range(2, 4);
    end
    return probe_config(w8);
  endfunction

  function automatic void expect_probe(input logic [103:0] first, input logic [103:0] second,
                                       input bit either, input bit same_as_previous);
    frame_t entry;
    entry.from_file = 0;
    entry.path = "";
    entry.label = probe_label++;
    entry.count = either && second != first ? 2 : 1;
    entry.word[0] = first;
    entry.word[1] = second;
    for (int c = 0; c < 2; c++) begin
      entry.width[c] = 8 * int'(entry.word[c][7:0]);
      entry.value[c] = probe_pixel(entry.word[c]);
    end
    entry.same_as_previous = same_as_previous;
    entry.dropped = 0;
    expected_q.push_back(entry);
  endfunction

  task automatic probe_line(input bit mark, input int gap, output bit aborted);
    send_ascan(probe_stamp, mark, 128, 127, gap, 0, PROBE_LEVEL, aborted);
    if (!aborted) begin
      probe_stamp = probe_stamp + 16'(65536 / PROBE_LINES);
    end
  endtask

  // Send the rest of the open frame and the marked line that closes it.
  task automatic probe_close(input logic [103:0] first, input logic [103:0] second, input bit either,
                             input bit same_as_previous);
    bit aborted;
    for (int i = 1; i < PROBE_LINES; i++) begin
      probe_line(0, random_range(0, 1) * 300, aborted);
    end
    expect_probe(first, second, either, same_as_previous);
    probe_line(1, 0, aborted);
  endtask

  // Start a rotation after a core reset with its marked first line.
  task automatic probe_open_frame(input logic [103:0] word);
    bit aborted;
    expect_probe(word, word, 0, 0);
    probe_line(1, 0, aborted);
    probe_open = 1;
  endtask

  function automatic logic [49:0] probe_status();
    logic [49:0] status;
    status = '0;
    status[7:0] = 8'(frames_since_core_reset);
    status[49:40] = frames_since_core_reset > 0 ? 10'(PROBE_LINES) : 10'd0;
    return status;
  endfunction

  // power-up orders

  // Power up in the order that +power_up names, else release the core and then the ring.
  task automatic start_up(input int core_cycles, input int ring_cycles);
    string host_dir;
    int    host_ready;
    bit    host_loaded;
    if (power_up_order == "") begin
      power_up(core_cycles, ring_cycles);
      return;
    end

    // Run the order with its own case at full output rate, then return to the test's case.
    host_dir = case_dir;
    host_ready = ready_pct;
    host_loaded = case_loaded;
    case_dir = {cases_root, "/", power_up_order};
    ready_pct = 100;
    load_case();
    case (power_up_order)
      "power_order": power_up_in_order();
      "ring_first": power_up_ring_first();
      default: fatal($sformatf("unknown power-up order %s", power_up_order));
    endcase
    case_dir = host_dir;
    ready_pct = host_ready;
    if (host_loaded) begin
      load_case();
    end
    $display("pdsc_tb: power-up order %s done at cycle %0d", power_up_order, cycle);
  endtask

  // Both resets low from power-up and released at their minimum lengths, the core first. A frame
  // drawn with the reset values, then the ring's first update and a status read.
  task automatic power_up_in_order();
    bit interrupted;
    power_up(CORE_RESET_MIN, RING_RESET_MIN);
    wait_input_ready();
    $display("pdsc_tb: configuration committed at cycle %0d, after the ring reset", cycle);
    fork
      run_stim(0, interrupted);
      cut_reset_frame();
    join
  endtask

  // Cut the frame of W = 512 with a core reset once its first beats match and the marked line that
  // closes it is being sent. The whole frame would add about a second to the bench.
  task automatic cut_reset_frame();
    longint since;
    since = cycle;
    while (ascans_started < case_ascans || !frame_active || frame_beats < RESET_FRAME_BEATS) begin
      @(negedge clk);
      if (stalled(since)) begin
        fatal($sformatf("watchdog: %0d beats of the reset frame in %0d cycles", frame_beats, cycle - since));
      end
    end
    $display("pdsc_tb: %0d beats of the reset frame match, a core reset cuts it", frame_beats);
    core_reset_pulse(CORE_RESET_MIN);
  endtask

  // The ring reset alone at power-up, the first core reset about 1 us later, then the ring's first
  // update and a status read.
  task automatic power_up_ring_first();
    bit interrupted;
    repeat (RING_RESET_MIN) @(negedge rclk);
    rrst_n = 1'b1;
    $display("pdsc_tb: ring out of reset at rclk cycle %0d, the core not yet reset", ring_cycle);

    // let the ring sample the core's power-up handshakes
    ring_wait(RING_FIRST_WAIT);
    $display("pdsc_tb: first core reset at rclk cycle %0d", ring_cycle);
    core_reset_pulse(CORE_RESET_MIN);
    wait_input_ready();
    $display("pdsc_tb: configuration committed at cycle %0d", cycle);

    // the first readout must give the ring's reset word
    chain_expect = RESET_WORD;
    chain_known = '1;
    chain_reset_pending = 1;
    ring_wait(SETTLE_WAIT);
    run_case_pass(0, interrupted);
  endtask

  // tests

  // A case from tests/cases, with the back-pressure of its test.
  task automatic test_case_run();
    bit interrupted;
    start_up(20, 5);
    run_case_pass(0, interrupted);
  endtask

  // frame close against an A-scan start

  localparam int RACE_QUIET = 100;
  localparam int RACE_WINDOW = 200;
  localparam int RACE_ASCAN = 3;
  localparam int RACE_NONE = 0;
  localparam int RACE_CLOSE = 1;
  localparam int RACE_OPEN = 2;
  localparam string RACE_CASE = "close_race";

  string        race_open_dir;
  int           race_open_labels[$];
  int           race_open_widths[$];
  int           race_open_dropped[$];
  logic [49:0]  race_status[3];
  longint       race_last_beat = 0;
  bit           race_armed = 0;
  int           race_outcome = 0;
  int           race_base = 0;

  function automatic logic [49:0] race_read_status(input string dir);
    int          handle;
    logic [49:0] status;
    handle = $fopen({dir, "/status.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%h", status) != 1) begin
      fatal($sformatf("cannot read %s/status.txt", dir));
    end
    $fclose(handle);
    return status;
  endfunction

  // Read the frames of the outcome in which the A-scan comes first.
  task automatic race_load_open();
    int    handle;
    string line;
    int    label;
    int    width;
    int    dropped;
    race_open_dir = {case_dir, "_open"};
    handle = $fopen({race_open_dir, "/frames.txt"}, "r");
    if (handle == 0) begin
      fatal($sformatf("cannot open %s/frames.txt", race_open_dir));
    end
    while (read_line(handle, line)) begin
      if ($sscanf(line, "%d %d %d", label, width, dropped) != 3) begin
        fatal($sformatf("%s/frames.txt: cannot read \"%s\"", race_open_dir, line));
      end
      race_open_labels.push_back(label);
      race_open_widths.push_back(width);
      race_open_dropped.push_back(dropped);
    end
    $fclose(handle);
    if (race_open_labels.size() != case_labels.size() || race_open_widths[0] != case_widths[0]) begin
      fatal($sformatf("%s and %s list different frames", case_dir, race_open_dir));
    end
    race_status[RACE_CLOSE] = race_read_status(case_dir);
    race_status[RACE_OPEN] = race_read_status(race_open_dir);
  endtask

  // Expect the frames of the open outcome from the beat already received on.
  function automatic void race_expect_open();
    logic [16:0] previous[];
    frame_t      entry;
    if (!frame_active || frames_total != race_base) begin
      fatal("the race A-scan starts outside the first frame of its trial");
    end
    previous = expected_pixels;
    frame.path = $sformatf("%s/frame%0d.hex", race_open_dir, race_open_labels[0]);
    frame.dropped = race_open_dropped[0];
    load_frame_file(frame.path, frame.width[0]);
    check_dropped_count();
    for (int i = 0; i < frame.width[0] * frame.width[0]; i++) begin
      if (seen[0][i] && previous[i] !== expected_pixels[i]) begin
        fatal($sformatf("pixel %0d, already received, differs between the two outcomes", i));
      end
    end
    expected_q.delete();
    for (int i = 1; i < race_open_labels.size(); i++) begin
      entry.from_file = 1;
      entry.path = $sformatf("%s/frame%0d.hex", race_open_dir, race_open_labels[i]);
      entry.label = race_open_labels[i];
      entry.count = 1;
      entry.width[0] = race_open_widths[i];
      entry.value[0] = '0;
      entry.word[0] = '0;
      entry.same_as_previous = 0;
      entry.dropped = race_open_dropped[i];
      expected_q.push_back(entry);
    end
  endfunction

  // Judge the outcome when beat 0 of the race A-scan is taken. A closed frame has left the
  // output before the input opens again, so a frame still open here has taken the A-scan.
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      race_last_beat = cycle;
    end
    if (race_armed && s_axis_tvalid && s_axis_tready === 1'b1) begin
      race_armed = 0;
      if (frames_total == race_base) begin
        race_outcome = RACE_OPEN;
        race_expect_open();
      end else begin
        race_outcome = RACE_CLOSE;
      end
    end
  end

  // One trial: the stimulus of the open outcome, with its fourth A-scan offered offset cycles
  // after the last output beat of the first frame.
  task automatic race_trial(input int offset, input bit first, input bit last, output int outcome);
    int     handle;
    string  line;
    int     stamp;
    int     mark;
    int     beats;
    int     tlast_at;
    int     gap;
    int     items;
    int     index;
    bit     aborted;
    logic [103:0] word;
    longint since;
    longint quiet_beat;

    if (!first) begin
      core_reset_pulse(CORE_RESET_MIN);
    end
    source_abort = 0;
    ascans_started = 0;
    race_base = frames_total;
    race_outcome = RACE_NONE;
    expect_case_frames();
    handle = $fopen({race_open_dir, "/stim.txt"}, "r");
    if (handle == 0) begin
      fatal($sformatf("cannot open %s/stim.txt", race_open_dir));
    end
    stim_line = 0;
    index = 0;
    while (read_line(handle, line) && line[0] != "X") begin
      case (line[0])
        "C": begin
          if ($sscanf(line, "C %h", word) != 1) begin
            fatal($sformatf("stim.txt line %0d: cannot read \"%s\"", stim_line, line));
          end
          if (first) begin
            ring_config(word);
          end
        end
        "A": begin
          if ($sscanf(line, "A %h %h %h %h %h", stamp, mark, beats, tlast_at, gap) != 5) begin
            fatal($sformatf("stim.txt line %0d: cannot read \"%s\"", stim_line, line));
          end

          // wait for the drawing of the first lines to stop, then for the offset
          if (index == RACE_ASCAN) begin
            since = cycle;
            while (cycle - (race_last_beat > since ? race_last_beat : since) < RACE_QUIET) begin
              @(negedge clk);
            end
            // Latch the last beat, since the beats of a close would move it.
            quiet_beat = race_last_beat;
            if (frames_total != race_base || cycle > quiet_beat + offset) begin
              fatal($sformatf("offset %0d: the first frame ended or the offset passed before the race A-scan",
                              offset));
            end
            while (cycle < quiet_beat + offset) begin
              @(negedge clk);
            end
            if (first) begin
              $display("pdsc_tb: last beat before the race A-scan %0d cycles after the third A-scan",
                       quiet_beat - since);
            end
            race_armed = 1;
          end
          send_ascan(16'(stamp), mark != 0, beats, tlast_at, gap, handle, '0, aborted);
          if (aborted) begin
            fatal("race trial interrupted");
          end
          index++;
        end
        "F": begin
          if ($sscanf(line, "F %h", items) != 1) begin
            fatal($sformatf("stim.txt line %0d: cannot read \"%s\"", stim_line, line));
          end
          wait_frames(race_base + items);
        end
        "S": begin
          if (last) begin
            check_status(race_status[race_outcome]);
          end
        end
        default: begin
          fatal($sformatf("stim.txt line %0d: unexpected command \"%s\"", stim_line, line));
        end
      endcase
    end
    $fclose(handle);
    if (race_outcome == RACE_NONE) begin
      fatal($sformatf("offset %0d: the race A-scan was never offered", offset));
    end
    if (frame_active || expected_q.size() > 0) begin
      fail($sformatf("offset %0d: frames are still open at the end of the trial", offset));
    end
    outcome = race_outcome;
  endtask

  // Sweep the race A-scan over every offset from TIMEOUT on, and expect the frames of whichever
  // outcome each offset gives. The core must be out of reset and idle.
  task automatic race_sweep();
    int outcome;
    int first_offset;
    int last_offset;
    int opens;
    int closes;
    int last_open;
    int first_close;
    if (leading_words.size() == 0) begin
      fatal($sformatf("%s/stim.txt has no configuration before its first A-scan", case_dir));
    end
    race_load_open();
    first_offset = int'(leading_words[0][103:88]);
    last_offset = first_offset + RACE_WINDOW;
    opens = 0;
    closes = 0;
    last_open = -1;
    first_close = -1;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      race_trial(offset, offset == first_offset, offset == last_offset, outcome);
      $display("pdsc_tb: race offset %0d, %s first, cycle %0d", offset,
               outcome == RACE_OPEN ? "A-scan" : "close", cycle);
      if (outcome == RACE_OPEN) begin
        opens++;
        last_open = offset;
      end else begin
        closes++;
        if (first_close < 0) begin
          first_close = offset;
        end
      end
    end
    if (opens == 0 || closes == 0) begin
      fail($sformatf("offsets %0d to %0d give %0d A-scan-first and %0d close-first trials, the sweep misses the close",
                     first_offset, last_offset, opens, closes));
    end
    $display("pdsc_tb: race sweep, %0d A-scan first up to offset %0d, %0d close first from offset %0d",
             opens, last_open, closes, first_close);
  endtask

  task automatic test_close_race();
    load_case();
    start_up(20, 5);
    race_sweep();
  endtask

  // The timer's close case, then the race sweep with its own case from a core reset. The sweep
  // runs in this run because the bench's twelve runs are all taken.
  task automatic test_close();
    load_case();
    test_case_run();
    case_dir = {cases_root, "/", RACE_CASE};
    load_case();
    core_reset_pulse(CORE_RESET_MIN);
    $display("pdsc_tb: race sweep from a core reset at cycle %0d", cycle);
    race_sweep();
  endtask

  // ring update against a held first beat

  localparam longint HELD_MARGIN = 200;

  int           held_ascan = -1;
  logic [103:0] held_word;

  // Find the first update after an A-scan, which is to commit while that A-scan's first beat waits.
  task automatic held_find_update();
    int    handle;
    string line;
    int    index;
    handle = $fopen({case_dir, "/stim.txt"}, "r");
    if (handle == 0) begin
      fatal($sformatf("cannot open %s/stim.txt", case_dir));
    end
    index = 0;
    while (held_ascan < 0 && read_line(handle, line)) begin
      if (line[0] == "A") begin
        index++;
      end else if (line[0] == "C" && index > 0) begin
        if ($sscanf(line, "C %h", held_word) != 1) begin
          fatal($sformatf("%s/stim.txt: cannot read \"%s\"", case_dir, line));
        end
        held_ascan = index - 1;
      end
    end
    $fclose(handle);
    if (held_ascan < 0) begin
      fatal($sformatf("%s/stim.txt has no update after an A-scan", case_dir));
    end
  endtask

  // Shift the word in early, and pulse ring_upd once beat 1 of the held A-scan waits.
  task automatic held_update_ring();
    logic [103:0] seen_bits;
    longint       since;
    longint       update_cycle;
    while (ascans_started < 1) begin
      @(negedge clk);
    end
    ring_acquire();
    ring_shift(held_word, 1, seen_bits);
    since = cycle;
    forever begin
      @(negedge clk);
      if (ascans_started > held_ascan && scan_state != 0 && scan_beat == 1 && s_axis_tvalid &&
          s_axis_tready !== 1'b1) begin
        break;
      end
      if (ascans_started > held_ascan + 1 || (ascans_started > held_ascan && scan_state != 0 && scan_beat > 1)) begin
        fatal($sformatf("A-scan %0d was taken without a wait after its first beat", held_ascan));
      end
      if (stalled(since)) begin
        fatal($sformatf("watchdog: A-scan %0d not reached in %0d cycles", held_ascan, WATCHDOG_CYCLES));
      end
    end
    if (!stall_allowed) begin
      fatal($sformatf("A-scan %0d waits, but its first beat did not follow TLAST", held_ascan));
    end
    ring_update();
    update_cycle = cycle;
    core_word = held_word;
    $display("pdsc_tb: ring update to %s while beat 1 of A-scan %0d waits", config_text(held_word),
             held_ascan);

    // The commit takes at most 8 rclk cycles, and must come well before the A-scan goes on.
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      if (stalled(update_cycle)) begin
        fatal($sformatf("watchdog: A-scan %0d held for %0d cycles", held_ascan, WATCHDOG_CYCLES));
      end
    end
    if (cycle - update_cycle < HELD_MARGIN) begin
      fatal($sformatf("A-scan %0d went on %0d cycles after the update, too soon to tell which word it takes",
                      held_ascan, cycle - update_cycle));
    end
    $display("pdsc_tb: A-scan %0d goes on %0d cycles after the update", held_ascan, cycle - update_cycle);
    ring_wait(CROSSING_WAIT);
    ring_release();
  endtask

  task automatic test_held_update();
    bit interrupted;
    held_find_update();
    start_up(20, 5);
    fork
      run_case_pass(0, interrupted);
      held_update_ring();
    join
  endtask

  // Core resets inside A-scans after one and after two ring updates, each followed by a replay.
  task automatic test_core_reset();
    bit interrupted;
    bit skip;
    int pass;
    ready_pct = 70;
    start_up(20, 5);
    if (case_ascans < 8) begin
      fatal("the case has too few A-scans for mid-traffic resets");
    end

    for (int round = 0; round < 3; round++) begin
      skip = round > 0 && leading_words.size() > 0 && leading_words[$] == shadow_word;
      pass = pass_id + 1;
      trigger_ascan = -1;
      if (round < 2) begin
        trigger_ascan = round == 0 ? random_range(case_ascans / 2, 3 * case_ascans / 4)
                                   : random_range(case_ascans / 4, case_ascans / 2);
        trigger_beat = random_range(1, 126);
      end
      fork
        plan_core_round(round, trigger_ascan, pass);
      join_none
      $display("pdsc_tb: pass %0d starts", pass);
      run_case_pass(skip, interrupted);
      if (round < 2 && !interrupted) begin
        fatal("the planned core reset was not reached");
      end
    end
  endtask

  // Read back the chain kept across the last core reset, add an update in the second round, and
  // load a fresh pattern before the next planned reset.
  task automatic plan_core_round(input int round, input int trigger, input int pass);
    bit still_valid;
    logic [103:0] seen_bits;
    logic [103:0] pattern;
    if (round > 0) begin
      wait_for_ascan(1, pass, still_valid);
      if (!still_valid) begin
        return;
      end
      ring_acquire();
      pattern = {random_word(), random_word(), random_word(), random_word()};
      ring_shift(pattern, 1, seen_bits);
      ring_release();
      $display("pdsc_tb: the ring kept its chain across the core reset");
    end
    if (round == 1) begin
      ring_same_update();
    end
    if (trigger < 0) begin
      return;
    end
    wait_for_ascan(trigger - 2, pass, still_valid);
    if (!still_valid) begin
      return;
    end
    ring_acquire();
    pattern = {random_word(), random_word(), random_word(), random_word()};
    ring_shift(pattern, 1, seen_bits);
    ring_release();
    $display("pdsc_tb: core reset planned at A-scan %0d with %0d earlier ring updates", trigger,
             updates_since_ring_reset);
  endtask

  // A core reset once a non-zero table is in use, then a replay whose first two frames must again
  // be drawn with a zero table.
  task automatic test_rotation_reset();
    bit interrupted;
    start_up(20, 5);
    if (case_marks.size() < 4) begin
      fatal("the case has too few frames for a reset after the third one starts");
    end
    trigger_ascan = random_range(case_marks[2] + 1, case_marks[3] - 1);
    trigger_beat = random_range(1, 126);
    $display("pdsc_tb: core reset planned at A-scan %0d, inside the third frame", trigger_ascan);
    run_case_pass(0, interrupted);
    if (!interrupted) begin
      fatal("the planned core reset was not reached");
    end
    run_case_pass(leading_words.size() > 0 && leading_words[$] == shadow_word, interrupted);
  endtask

  // Ring resets in mid-traffic after one and after two ring updates, which the core must not notice.
  task automatic test_ring_reset();
    bit interrupted;
    int pass;
    start_up(20, 5);
    if (case_ascans < 8) begin
      fatal("the case has too few A-scans for mid-traffic resets");
    end
    pass = pass_id + 1;
    fork
      plan_ring_resets(pass);
    join_none
    run_case_pass(0, interrupted);
  endtask

  // The reset that ignores ring_upd falls inside the first frame, and no ring update follows before
  // the next marked A-scan, so a wrong commit shows in the next frame.
  task automatic plan_ring_resets(input int pass);
    bit still_valid;
    int first;
    int second;
    int third;
    first = case_marks.size() >= 3 ? case_marks[0] + 1 : case_ascans / 4;
    second = case_marks.size() >= 3 ? case_marks[1] + 1 : case_ascans / 2;
    third = case_marks.size() >= 4 ? case_marks[2] + 1 : 3 * case_ascans / 4;

    wait_for_ascan(first, pass, still_valid);
    if (!still_valid) begin
      return;
    end
    ring_acquire();
    $display("pdsc_tb: ring reset with %0d earlier ring updates, ring_upd at its first edge",
             updates_since_ring_reset);
    ring_reset_pulse(random_range(RING_RESET_MIN, 3 * RING_RESET_MIN), ACCESS_UPDATE_FIRST);
    ring_release();

    wait_for_ascan(second, pass, still_valid);
    if (!still_valid) begin
      return;
    end
    ring_same_update();
    ring_acquire();
    $display("pdsc_tb: ring reset with %0d earlier ring update, ring_en from its first edge",
             updates_since_ring_reset);
    ring_reset_pulse(RING_RESET_MIN, ACCESS_SHIFT);
    ring_release();
    ring_same_update();
    ring_same_update();
    ring_acquire();
    $display("pdsc_tb: ring reset with %0d earlier ring updates, ring_upd at its second edge",
             updates_since_ring_reset);
    ring_reset_pulse(random_range(RING_RESET_MIN, 3 * RING_RESET_MIN), ACCESS_UPDATE_SECOND);
    ring_release();

    wait_for_ascan(third, pass, still_valid);
    if (!still_valid) begin
      return;
    end
    ring_same_update();
  endtask

  // Load the workload's configuration, then hold both streams quiet. The power of this run is
  // compared with the workload's, so the set-up before the quiet window is kept short.
  task automatic test_idle();
    longint start;
    int     ready_misses;
    int     valid_misses;
    start_up(20, 5);
    if (leading_words.size() == 0) begin
      fatal("the case has no configuration before its first A-scan");
    end
    foreach (leading_words[i]) begin
      ring_config(leading_words[i]);
    end
    wait_input_ready();
    $display("pdsc_tb: configuration loaded at cycle %0d, %s", cycle, config_text(core_word));

    // hold s_axis_tvalid low and m_axis_tready high
    start = cycle;
    ready_misses = 0;
    valid_misses = 0;
    $display("FIGURE idle_start_ns %.1f", $realtime);
    repeat (QUIET_CYCLES) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b1) begin
        if (ready_misses == 0) begin
          fail($sformatf("s_axis_tready is %b in an idle block", s_axis_tready));
        end
        ready_misses++;
      end
      if (m_axis_tvalid !== 1'b0) begin
        if (valid_misses == 0) begin
          fail($sformatf("m_axis_tvalid is %b with no A-scan received", m_axis_tvalid));
        end
        valid_misses++;
      end
    end
    $display("FIGURE idle_end_ns %.1f", $realtime);
    $display("pdsc_tb: idle for %0d cycles from cycle %0d, s_axis_tready low in %0d, m_axis_tvalid high in %0d",
             cycle - start, start, ready_misses, valid_misses);

    // expect a zero status, with no frame closed by the timer
    check_status('0);
    $display("pdsc_tb: idle run took %0d cycles", cycle);
  endtask

  // A ring update in mid-frame, then resets of minimum length in each rclk cycle of a crossing.
  task automatic test_crossing();
    logic [103:0] first;
    logic [103:0] second;
    bit aborted;
    int done;
    int start;

    start_up(CORE_RESET_MIN, RING_RESET_MIN);
    probe_stamp = 16'(random_range(0, 65535));
    first = probe_config(2);
    ring_config(first);

    // a ring update in mid-frame applies from the next marked A-scan
    second = probe_config(3);
    $display("pdsc_tb: ring update in mid-frame, from %s", config_text(first));
    $display("pdsc_tb: to %s", config_text(second));
    done = frames_total;
    start = ascans_started;
    probe_open_frame(first);
    fork
      begin
        for (int i = 1; i < PROBE_LINES; i++) begin
          probe_line(0, 300, aborted);
        end
      end
      begin
        while (ascans_started < start + 3) begin
          @(negedge rclk);
        end
        ring_config(second);
      end
    join
    expect_probe(second, second, 0, 0);
    probe_line(1, 0, aborted);
    probe_close(second, second, 0, 0);
    wait_frames(done + 2);
    check_status(probe_status());

    // resets against a crossing
    for (int offset = -3; offset < 10; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (offset < 0 && kind != KIND_RING) begin
          continue;
        end
        crossing_round(kind, offset);
      end
    end
    check_status(probe_status());
  endtask

  task automatic crossing_round(input int kind, input int offset);
    logic [103:0] old_word;
    logic [103:0] new_word;
    logic [103:0] seen_bits;
    bit           aborted;
    bit           updated;
    int           done;
    string        kind_name;

    old_word = core_word;
    new_word = other_probe_config(old_word);
    kind_name = kind == KIND_CORE ? "core reset" : kind == KIND_RING ? "ring reset" : "both resets";

    // Make the updates since the ring reset odd or even as the offset is.
    if ((updates_since_ring_reset + 1) % 2 != (offset < 0 ? 0 : offset % 2)) begin
      ring_same_update();
    end
    ring_acquire();
    if (offset == -1) begin
      $display("pdsc_tb: %s during a shift, %0d earlier ring updates", kind_name, updates_since_ring_reset);
    end else if (offset < -1) begin
      $display("pdsc_tb: %s with an update at the %s rclk edge after its fall, %0d earlier ring updates",
               kind_name, offset == -3 ? "first" : "second", updates_since_ring_reset + 1);
    end else begin
      $display("pdsc_tb: %s in rclk cycle %0d of a crossing, %0d earlier ring updates", kind_name,
               offset, updates_since_ring_reset + 1);
    end
    updated = offset != -1;
    crossing_started = 0;
    fork
      begin
        if (kind == KIND_RING) begin
          for (int i = 1; i < PROBE_LINES; i++) begin
            probe_line(0, random_range(0, 1) * 300, aborted);
          end
        end else if (random_range(0, 1) == 1) begin
          // an A-scan that the reset cuts
          while (!crossing_started) begin
            @(negedge clk);
          end
          probe_line(1, 0, aborted);
        end
      end
      begin
        if (offset < -1) begin
          ring_shift(new_word, 1, seen_bits);
          ring_reset_at_update(offset + 3);
        end else if (offset == -1) begin
          fork
            ring_shift(new_word, 0, seen_bits);
            begin
              ring_wait(random_range(10, 90));
              ring_reset_pulse(RING_RESET_MIN, ACCESS_NONE);
            end
          join
          chain_known = '0;
          chain_reset_pending = 0;
        end else begin
          ring_shift(new_word, 1, seen_bits);
          ring_update();
          crossing_started = 1;
          repeat (offset) @(posedge rclk);
          #(random_range(0, 9999) * 0.001);
          case (kind)
            KIND_CORE: core_reset_pulse(CORE_RESET_MIN);
            KIND_RING: ring_reset_pulse(RING_RESET_MIN, offset % 4);
            default: begin
              fork
                ring_reset_pulse(RING_RESET_MIN, ACCESS_NONE);
                begin
                  // the core reset falls while the ring is low, and may rise after it
                  #(random_range(0, 35000) * 0.001);
                  core_reset_pulse(CORE_RESET_MIN);
                end
              join
            end
          endcase
        end
      end
    join
    ring_release();
    source_abort = 0;

    case (kind)
      KIND_CORE: begin
        // offer the first beat in the first cycle after the reset, while the core takes the shadow
        core_word = new_word;
        probe_open = 0;
        probe_open_frame(new_word);
        done = frames_total;
        probe_close(new_word, new_word, 0, 0);
        wait_frames(done + 1);
      end
      KIND_RING: begin
        // the open frame keeps the old setting, the next one shows whether the crossing committed
        done = frames_total;
        expect_probe(old_word, new_word, updated, 0);
        probe_line(1, 0, aborted);
        probe_close(old_word, new_word, updated, 1);
        wait_frames(done + 2);
        core_word = last_chosen_word;
        $display("pdsc_tb: the core kept the %s setting", core_word == new_word ? "new" : "old");
        check_status(probe_status());
      end
      default: begin
        // both in reset: the core loads the ring's reset values, then a probe setting
        wait_input_ready();
        core_word = RESET_WORD;
        shadow_word = RESET_WORD;
        new_word = other_probe_config(RESET_WORD);
        ring_config(new_word);
        probe_open = 0;
        probe_open_frame(new_word);
        done = frames_total;
        probe_close(new_word, new_word, 0, 0);
        wait_frames(done + 1);
      end
    endcase
  endtask

  // run the test

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "core_reset": case_name = "ring_one";
        "ring_reset": case_name = "ring_two";
        "rotation_reset": case_name = "rotation";
        "idle": case_name = "workload";
        default: case_name = test_name;
      endcase
    end
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random_word());
    case_dir = {cases_root, "/", case_name};
    $display("pdsc_tb: test %s, seed %0d", test_name, seed);

    // the A-scan source is idle until a test sends
    idle_source();

    case (test_name)
      "workload", "framing", "centre", "depth", "contrast": begin
        ready_pct = 100;
        load_case();
        test_case_run();
      end
      "backpressure": begin
        ready_pct = 60;
        stall_frame = 1;
        stall_length = 2000;
        load_case();
        test_case_run();
      end
      "rotation": begin
        ready_pct = 75;
        load_case();
        test_case_run();
      end
      "rotation_reset": begin
        load_case();
        test_rotation_reset();
      end
      "core_reset": begin
        load_case();
        test_core_reset();
      end
      "ring_reset": begin
        load_case();
        test_ring_reset();
      end
      "crossing": begin
        ready_pct = 90;
        test_crossing();
      end
      "close": begin
        ready_pct = 100;
        test_close();
      end
      "close_race": begin
        ready_pct = 100;
        test_close_race();
      end
      "held_update": begin
        ready_pct = 100;
        load_case();
        test_held_update();
      end
      "idle": begin
        ready_pct = 100;
        load_case();
        test_idle();
      end
      default: begin
        fatal($sformatf("unknown test %s", test_name));
      end
    endcase

    // figures of the workload
    if (test_name == "workload" && figure_cycles > 0) begin
      $display("FIGURE pixel_duty_pct %.2f", 100.0 * figure_pixels / (N_LANES * figure_cycles));
      $display("FIGURE input_stall_cycles %0d", input_stall_cycles);
    end
    wait_cycles(END_IDLE);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors, first at %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
