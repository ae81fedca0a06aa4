// Four-state testbench of the synthesised netlist

`timescale 1ns/1ps

module fourstate_tb;

  localparam CROSSING_WAIT = 40;
  localparam SETTLE_WAIT = 8;
  localparam ASCAN_GAP = 16;
  localparam PROGRESS_EVERY = 5000;
  localparam STALL_CYCLES = 20000;

  // W 16, R_PIX 1, R0 0, DSCALE 65535, mean >> 8, variance >> 16, ROT_EN 1, TIMEOUT 4096
  localparam [103:0] CONFIG_WORD = {16'd4096, 1'b1, 5'd16, 16'd0, 4'd8, 16'd0, 16'd65535, 17'd0, 5'd1, 8'd2};

  reg          clk = 1'b0;
  reg          rclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          rrst_n = 1'b0;
  reg  [63:0]  s_axis_tdata = 64'd0;
  reg  [16:0]  s_axis_tuser = 17'd0;
  reg          s_axis_tvalid = 1'b0;
  reg          s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire [63:0]  m_axis_tdata;
  wire [7:0]   m_axis_tkeep;
  wire [23:0]  m_axis_tuser;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  reg          m_axis_tready = 1'b1;
  reg          ring_di = 1'b0;
  reg          ring_en = 1'b0;
  reg          ring_upd = 1'b0;
  wire         ring_do;
  wire [7:0]   scan_out;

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

  // clocks, rclk slightly slow and offset so that its edges drift against clk
  always #0.5 clk = ~clk;

  initial begin
    #2.3;
    forever #5.02 rclk = ~rclk;
  end

  // run settings
  integer lines_per_rotation;
  integer rotations;
  integer max_cycles;
  integer seed;
  integer core_reset_cycles;
  integer ring_reset_cycles;
  integer max_reports;

  initial begin
    if (!$value$plusargs("lines=%d", lines_per_rotation)) lines_per_rotation = 20;
    if (!$value$plusargs("rotations=%d", rotations)) rotations = 3;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_reset=%d", core_reset_cycles)) core_reset_cycles = 8;
    if (!$value$plusargs("ring_reset=%d", ring_reset_cycles)) ring_reset_cycles = 4;
    if (!$value$plusargs("max_reports=%d", max_reports)) max_reports = 12;
  end

  // Dump every net through the reset and again from dump_from_ns to dump_to_ns, to trace an
  // unknown value to its source.
  reg [1023:0] dump_file;
  real         dump_reset_ns;
  real         dump_from_ns;
  real         dump_to_ns;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("dump_reset_ns=%f", dump_reset_ns)) dump_reset_ns = 100.0;
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns)) dump_from_ns = dump_reset_ns;
      if (!$value$plusargs("dump_to_ns=%f", dump_to_ns)) dump_to_ns = dump_from_ns;
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      #(dump_reset_ns);
      if (dump_from_ns > dump_reset_ns) begin
        $dumpoff;
        #(dump_from_ns - dump_reset_ns);
        $dumpon;
      end
      #(dump_to_ns - dump_from_ns);
      $dumpoff;
    end
  end

  // counters
  integer cycle = 0;
  integer core_low_edges = 0;
  integer errors = 0;
  integer ascans = 0;
  integer beats = 0;
  integer frames = 0;
  integer unknown_data_beats = 0;
  integer last_progress = 0;
  reg     core_checked = 1'b0;
  reg     ring_checked = 1'b0;
  reg [31:0] random_state;

  initial random_state = 32'h1234_5678;

  task report;
    input [1023:0] message;
    begin
      errors = errors + 1;
      if (errors <= max_reports) begin
        $display("fourstate: FAIL at %0.3f ns, cycle %0d: %0s", $realtime, cycle, message);
        $fflush;
      end
      if (errors == max_reports) begin
        finish_run;
      end
    end
  endtask

  function [31:0] next_random;
    input [31:0] state;
    reg   [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  // Check the clk-domain outputs in mid-cycle, when they are settled for the next edge. scan_out
  // is left out, since it is tied low before scan insertion and shows a data flop after it.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && core_low_edges >= 3) begin
      if (s_axis_tready !== 1'b0) report("s_axis_tready is not low in reset");
      if (m_axis_tvalid !== 1'b0) report("m_axis_tvalid is not low in reset");
    end
    if (core_checked) begin
      if (^s_axis_tready === 1'bx) report("s_axis_tready is unknown");
      if (^m_axis_tvalid === 1'bx) report("m_axis_tvalid is unknown");
      if (^m_axis_tlast === 1'bx) report("m_axis_tlast is unknown");
      if (^m_axis_tkeep === 1'bx) report("m_axis_tkeep is unknown");
      if (^m_axis_tuser === 1'bx) report("m_axis_tuser is unknown");
      if (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx) begin
        unknown_data_beats = unknown_data_beats + 1;
        report("m_axis_tdata is unknown in a valid beat");
      end
    end

    // drive m_axis_tready for the next edge, high three cycles in four on average
    if (rst_n === 1'b1) begin
      random_state = next_random(random_state);
      m_axis_tready = random_state[1:0] != 2'b00;
    end

    // count the beat that the next edge transfers
    if (core_checked && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats = beats + 1;
      last_progress = cycle;
      if (m_axis_tlast === 1'b1) begin
        frames = frames + 1;
        $display("fourstate: frame %0d ends at cycle %0d after %0d beats", frames, cycle, beats);
      end
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b0) begin
      core_low_edges = core_low_edges + 1;
    end
    if (cycle % PROGRESS_EVERY == 0) begin
      $display("fourstate: cycle %0d, %0d A-scans sent, %0d beats, %0d frames", cycle, ascans, beats, frames);
      $fflush;
    end
    if (cycle >= max_cycles) begin
      report("cycle limit reached before the stimulus ended");
      finish_run;
    end
    if (cycle - last_progress > STALL_CYCLES) begin
      report("no beat has moved on either stream for a long time");
      finish_run;
    end
  end

  // Check ring_do in mid-cycle of rclk.
  always @(negedge rclk) begin
    if (ring_checked && ^ring_do === 1'bx) report("ring_do is unknown");
  end

  // ring access
  reg [103:0] seen_bits;

  task ring_shift;
    input [103:0] word;
    integer index;
    begin
      for (index = 0; index < 104; index = index + 1) begin
        @(negedge rclk);
        seen_bits[index] = ring_do;
        ring_en = 1'b1;
        ring_di = word[index];
      end
      @(negedge rclk);
      ring_en = 1'b0;
      ring_di = 1'b0;
    end
  endtask

  task ring_update;
    begin
      @(negedge rclk);
      ring_upd = 1'b1;
      @(negedge rclk);
      ring_upd = 1'b0;
      repeat (CROSSING_WAIT) @(negedge rclk);
    end
  endtask

  // A-scan source
  task send_ascan;
    input [15:0] stamp;
    input        mark;
    integer beat;
    begin
      @(negedge clk);
      while (s_axis_tready !== 1'b1) @(negedge clk);
      for (beat = 0; beat < 128; beat = beat + 1) begin
        random_state = next_random(random_state);
        s_axis_tdata = {random_state, next_random(random_state ^ 32'h9e37_79b9)};
        s_axis_tuser = (beat == 0) ? {mark, stamp} : 17'd0;
        s_axis_tlast = beat == 127;
        s_axis_tvalid = 1'b1;
        @(negedge clk);
        last_progress = cycle;
        while (beat < 127 && s_axis_tready !== 1'b1) begin
          report("s_axis_tready fell inside an A-scan");
          @(negedge clk);
        end
      end
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      ascans = ascans + 1;
      repeat (ASCAN_GAP) @(negedge clk);
    end
  endtask

  task finish_run;
    begin
      $display("fourstate: %0d cycles, %0d A-scans, %0d beats, %0d frames, %0d beats with unknown data",
               cycle, ascans, beats, frames, unknown_data_beats);
      if (errors > max_reports) begin
        $display("fourstate: %0d more failures not listed", errors - max_reports);
      end
      if (errors == 0) begin
        $display("FOURSTATE PASS");
      end else begin
        $display("FOURSTATE FAIL %0d", errors);
      end
      $finish;
    end
  endtask

  // stimulus
  integer line;
  integer rotation;
  reg [15:0] stamp;
  reg [49:0] status;

  initial begin
    $display("fourstate: %0d rotations of %0d lines, seed %0d", rotations, lines_per_rotation, seed);
    random_state = random_state ^ seed;

    // hold both resets from time zero, by default for their minimum lengths
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
        $display("fourstate: core reset released at %0.3f ns", $realtime);
      end
      begin
        repeat (ring_reset_cycles) @(posedge rclk);
        @(negedge rclk);
        rrst_n = 1'b1;
        ring_checked = 1'b1;
        $display("fourstate: ring reset released at %0.3f ns", $realtime);
      end
    join

    // wait until the ring takes ring_en and ring_upd again
    repeat (SETTLE_WAIT) @(negedge rclk);

    // load the configuration through the ring
    ring_shift(CONFIG_WORD);
    ring_update();
    $display("fourstate: configuration loaded at cycle %0d", cycle);

    // send the rotations and the marked line that closes the last one
    stamp = 16'h0400;
    for (rotation = 0; rotation < rotations; rotation = rotation + 1) begin
      for (line = 0; line < lines_per_rotation; line = line + 1) begin
        send_ascan(stamp + (line * 65536) / lines_per_rotation, line == 0);
      end
    end
    send_ascan(stamp, 1'b1);
    $display("fourstate: %0d A-scans sent by cycle %0d", ascans, cycle);

    // wait for the frames, then read the status through the ring
    while (frames < rotations) @(negedge clk);
    repeat (CROSSING_WAIT) @(negedge rclk);
    ring_shift(CONFIG_WORD);
    ring_update();
    ring_shift(CONFIG_WORD);
    status = seen_bits[49:0];
    $display("fourstate: status FRAMES %0d FRAMING_ERRORS %0d DROPPED %0d TIMEOUTS %0d LINES %0d",
             status[7:0], status[15:8], status[31:16], status[39:32], status[49:40]);
    if (^status === 1'bx) report("the status word read through the ring is unknown");
    if (status[7:0] !== rotations) report("FRAMES in the status word differs from the frames received");

    // every frame must have carried beats for the data check to mean anything
    if (beats == 0 || frames != rotations) report("the run did not draw every frame");
    finish_run;
  end

endmodule
