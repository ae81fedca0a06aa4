// Core configuration and status

module pdsc_cfg
  import pdsc_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ring_up,
  input  logic [CFG_W-1:0]     shadow,
  input  logic                 req,
  output logic                 ack,
  output logic                 pull,
  output logic [STATUS_W-1:0]  status,
  output logic                 status_req,
  input  logic                 status_ack,
  input  logic                 first_captured,
  input  logic                 ln_start,
  input  logic                 ln_frame,
  output logic                 cfg_loaded,
  output logic [15:0]          ic_mean_offset,
  output logic [3:0]           ic_mean_shift,
  output logic [15:0]          ic_var_offset,
  output logic [4:0]           ic_var_shift,
  output logic                 ic_rot_en,
  output logic [W8_W-1:0]      fc_w8,
  output logic [RPIX_W-1:0]    fc_rpix,
  output logic [R0_W-1:0]      fc_r0,
  output logic [DSCALE_W-1:0]  fc_dscale,
  output logic [TIMEOUT_W-1:0] fc_timeout,
  input  logic                 st_framing,
  input  logic                 st_timeout,
  input  logic                 st_frame_done,
  input  logic [9:0]           st_lines,
  input  logic [N_LANES-1:0]   st_dropped
);

  // configuration reset word
  localparam logic [CFG_W-1:0] CFG_RESET = {
    16'd4096,  // TIMEOUT
    1'b1,      // ROT_EN
    5'd16,     // VAR_SHIFT
    16'd0,     // VAR_OFFSET
    4'd8,      // MEAN_SHIFT
    16'd0,     // MEAN_OFFSET
    16'd2487,  // DSCALE
    17'd0,     // R0
    5'd1,      // R_PIX
    8'd64      // W8
  };

  logic             req_seen;
  logic             status_ack_seen;
  logic             req_live;
  logic             status_ack_live;
  logic [CFG_W-1:0] shadow_hold;
  logic [CFG_W-1:0] config_word;
  logic [CFG_W-1:0] start_word;
  logic             confirm;
  logic [1:0]       confirm_count;
  logic             input_fresh;
  logic [7:0]       frames;
  logic [7:0]       framing_errors;
  logic [15:0]      dropped;
  logic [7:0]       timeouts;
  logic [9:0]       lines;
  logic [16:0]      dropped_sum;

  // synchronise the ring handshakes
  pdsc_sync u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (req),
    .q   (req_seen)
  );

  pdsc_sync u_status_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  // While the ring reset is low, see the ring's handshakes at their reset
  // values, request low and acknowledge high, so that nothing the ring held
  // before its reset acted can start a crossing.
  assign req_live        = req_seen & ring_up;
  assign status_ack_live = status_ack_seen | ~ring_up;

  // take the ring shadow
  always_ff @(posedge clk) begin
    if (~ack & ~confirm & req_live) begin
      shadow_hold <= shadow;
    end
  end

  // The acknowledge comes out of reset high, so a ring crossing cut by the
  // reset is closed and the ring answers the pull with a fresh crossing. The
  // commit waits three cycles with the request still seen, which covers a
  // ring reset that changed the shadow while it was being loaded. The wait
  // watches the request itself, so a ring reset abandons it when it acts.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack           <= 1'b1;
      confirm       <= 1'b0;
      confirm_count <= 2'd0;
      pull          <= 1'b1;
      cfg_loaded    <= 1'b0;
      config_word   <= CFG_RESET;
    end else if (ack) begin
      if (~req_live) begin
        ack <= 1'b0;
      end
    end else if (confirm) begin
      if (~req_seen) begin
        confirm <= 1'b0;
      end else if (confirm_count == 2'd2) begin
        config_word <= shadow_hold;
        cfg_loaded  <= 1'b1;
        pull        <= 1'b0;
        ack         <= 1'b1;
        confirm     <= 1'b0;
      end else begin
        confirm_count <= confirm_count + 2'd1;
      end
    end else if (req_live) begin
      confirm       <= 1'b1;
      confirm_count <= 2'd0;
    end
  end

  // An A-scan's first beat can wait in the capture register while a commit
  // replaces the core copy. Keep the copy seen when that beat was transferred,
  // and take the A-scan's settings from it when the beat is taken up.
  always_ff @(posedge clk) begin
    if (first_captured) begin
      start_word <= config_word;
    end
  end

  // copy the input-side settings
  always_ff @(posedge clk) begin
    if (rst) begin
      input_fresh    <= 1'b1;
      ic_mean_offset <= CFG_RESET[61:46];
      ic_mean_shift  <= CFG_RESET[65:62];
      ic_var_offset  <= CFG_RESET[81:66];
      ic_var_shift   <= CFG_RESET[86:82];
      ic_rot_en      <= CFG_RESET[87];
    end else if (ln_start) begin
      input_fresh <= 1'b0;
      if (ln_frame | input_fresh) begin
        ic_mean_offset <= start_word[61:46];
        ic_mean_shift  <= start_word[65:62];
        ic_var_offset  <= start_word[81:66];
        ic_var_shift   <= start_word[86:82];
        ic_rot_en      <= start_word[87];
      end
    end
  end

  // copy the frame settings
  always_ff @(posedge clk) begin
    if (rst) begin
      fc_w8      <= CFG_RESET[7:0];
      fc_rpix    <= CFG_RESET[12:8];
      fc_r0      <= CFG_RESET[29:13];
      fc_dscale  <= CFG_RESET[45:30];
      fc_timeout <= CFG_RESET[103:88];
    end else if (ln_start & ln_frame) begin
      fc_w8      <= start_word[7:0];
      fc_rpix    <= start_word[12:8];
      fc_r0      <= start_word[29:13];
      fc_dscale  <= start_word[45:30];
      fc_timeout <= start_word[103:88];
    end
  end

  // count status events
  always_comb begin
    dropped_sum = {1'b0, dropped};
    for (int i = 0; i < N_LANES; i++) begin
      dropped_sum = dropped_sum + {16'd0, st_dropped[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames         <= '0;
      framing_errors <= '0;
      dropped        <= '0;
      timeouts       <= '0;
      lines          <= '0;
    end else begin
      if (st_frame_done) begin
        frames <= frames + 8'd1;
        lines  <= st_lines;
      end
      if (st_framing & (framing_errors != 8'hff)) begin
        framing_errors <= framing_errors + 8'd1;
      end
      if (st_timeout & (timeouts != 8'hff)) begin
        timeouts <= timeouts + 8'd1;
      end
      dropped <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
    end
  end

  // snapshot the status for the ring
  always_ff @(posedge clk) begin
    if (~status_req & ~status_ack_live) begin
      status <= {lines, timeouts, dropped, framing_errors, frames};
    end
  end

  // The request comes out of reset high over the held word, which is not
  // reset, so a status crossing cut by the reset still carries a whole word.
  // A new snapshot is taken only after a full handshake.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b1;
    end else if (status_req) begin
      if (status_ack_live) begin
        status_req <= 1'b0;
      end
    end else if (~status_ack_live) begin
      status_req <= 1'b1;
    end
  end

endmodule
