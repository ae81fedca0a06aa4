// A-scan input framing

module pdsc_axin
  import pdsc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [63:0]       s_axis_tdata,
  input  logic [16:0]       s_axis_tuser,
  input  logic              s_axis_tvalid,
  input  logic              s_axis_tlast,
  output logic              s_axis_tready,

  input  logic              line_ok,
  input  logic              frame_started,

  output logic              bt_valid,
  output logic [63:0]       bt_data,
  output logic [6:0]        bt_index,
  output logic              bt_first,
  output logic              ln_end,
  output logic              ln_good,
  output logic [15:0]       ln_stamp,
  output logic              ln_frame,
  output logic [LINE_W-1:0] ln_index,
  output logic              ax_active,
  output logic              ax_idle,
  output logic              ax_quiet,
  output logic              first_captured,
  output logic              st_framing
);

  // capture the inputs
  logic        ready;
  logic        accepted;
  logic        held;
  logic [63:0] cap_data;
  logic [16:0] cap_user;
  logic        cap_last;

  // The capture register loads only while ready is high, so it also keeps a
  // beat taken just after an A-scan ended until the next A-scan is admitted.
  always_ff @(posedge clk) begin
    accepted <= ~rst & ready & s_axis_tvalid;
    if (ready) begin
      cap_data <= s_axis_tdata;
      cap_user <= s_axis_tuser;
      cap_last <= s_axis_tlast;
    end
  end

  // frame the A-scans
  logic       in_scan;
  logic       discard;
  logic [6:0] next_index;
  logic       carry;
  logic       switch_pending;

  logic       cap_full;
  logic       gap;
  logic       admit;
  logic       take;
  logic       emit;
  logic [6:0] index;
  logic       last_index;
  logic       at_end;
  logic       good;
  logic       frame_now;

  assign cap_full   = accepted | held;
  assign gap        = ~in_scan & ~discard;

  // Admission is not granted in a cycle with a beat on the output, because
  // ln_index and the rotation unit's ready still describe the line ending there.
  // This also leaves the idle cycle between A-scans that the compounding unit
  // relies on when it samples its settings.
  assign admit      = line_ok & ~switch_pending & ~bt_valid;

  // A beat taken while ready is high between A-scans was admitted already.
  assign take       = cap_full & (~gap | ready | admit);
  assign emit       = take & ~discard;
  assign index      = gap ? 7'd0 : next_index;
  assign last_index = &index;
  assign at_end     = emit & (cap_last | last_index);
  assign good       = cap_last & last_index;
  assign frame_now  = gap ? (cap_user[16] | carry) : ln_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      held           <= 1'b0;
      in_scan        <= 1'b0;
      discard        <= 1'b0;
      carry          <= 1'b0;
      switch_pending <= 1'b0;
    end else begin
      held <= cap_full & ~take;

      // step through the A-scan
      if (emit) begin
        in_scan <= ~at_end;
      end

      // discard a long A-scan up to its TLAST
      if (at_end & ~cap_last) begin
        discard <= 1'b1;
      end else if (take & discard & cap_last) begin
        discard <= 1'b0;
      end

      // carry the mark of a dropped A-scan
      if (at_end) begin
        carry <= ~good & frame_now;
      end

      // hold the input from a good marked A-scan until its frame starts
      if (at_end & good & frame_now) begin
        switch_pending <= 1'b1;
      end else if (frame_started) begin
        switch_pending <= 1'b0;
      end
    end
  end

  // keep ready high through an A-scan and its discarded tail
  logic ready_set;
  logic ready_keep;

  // Between A-scans ready follows the admission, but a first beat accepted at
  // the edge where the admission falls keeps it high. That beat is taken in
  // the next cycle, and the port input reaches the flop through one gate.
  assign ready_set  = ~rst & (take ? (emit ? ~(at_end & cap_last) : ~cap_last) : (~gap | admit));
  assign ready_keep = ~rst & ~take & gap & ready;

  always_ff @(posedge clk) begin
    ready <= ready_set | (ready_keep & s_axis_tvalid);
  end

  // register the beat out
  always_ff @(posedge clk) begin
    if (rst) begin
      bt_valid <= 1'b0;
      ln_end   <= 1'b0;
      ln_good  <= 1'b0;
    end else begin
      bt_valid <= emit;
      ln_end   <= at_end;
      ln_good  <= at_end & good;
    end
  end

  always_ff @(posedge clk) begin
    bt_data  <= cap_data;
    bt_index <= index;
    bt_first <= gap;
    if (emit) begin
      next_index <= index + 7'd1;
    end
    if (emit & gap) begin
      ln_stamp <= cap_user[15:0];
      ln_frame <= frame_now;
    end
  end

  // count good lines
  always_ff @(posedge clk) begin
    if (rst) begin
      ln_index <= '0;
    end else if (ln_end & ln_good) begin
      ln_index <= ln_index + 1'b1;
    end
  end

  assign s_axis_tready  = ready;
  assign ax_active      = bt_valid;
  assign ax_quiet       = gap & ~cap_full;
  assign ax_idle        = ready & ax_quiet;
  assign first_captured = accepted & gap;
  assign st_framing     = ln_end & ~ln_good;

endmodule
