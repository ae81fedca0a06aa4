// Configuration ring

module pdsc_ring
  import pdsc_pkg::*;
(
  input  logic                rclk,
  input  logic                rrst,
  input  logic                ring_di,
  input  logic                ring_en,
  input  logic                ring_upd,
  output logic                ring_do,
  output logic [CFG_W-1:0]    shadow,
  output logic                req,
  input  logic                ack,
  input  logic                pull,
  input  logic [STATUS_W-1:0] status,
  input  logic                status_req,
  output logic                status_ack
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

  logic [CFG_W-1:0]    chain;
  logic                update_pending;
  logic                ack_seen;
  logic                pull_seen;
  logic                status_req_seen;
  logic                idle;
  logic                update;
  logic                shift;
  logic [STATUS_W-1:0] status_hold;
  logic [STATUS_W-1:0] status_copy;
  logic                status_wait;
  logic [1:0]          status_count;

  // synchronise the core handshakes
  pdsc_sync u_ack_sync (
    .clk (rclk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_seen)
  );

  pdsc_sync u_pull_sync (
    .clk (rclk),
    .rst (1'b0),
    .d   (pull),
    .q   (pull_seen)
  );

  pdsc_sync u_status_req_sync (
    .clk (rclk),
    .rst (1'b0),
    .d   (status_req),
    .q   (status_req_seen)
  );

  // decide update and shift
  assign idle   = ~req & ~ack_seen;
  assign update = (ring_upd | update_pending) & idle;
  assign shift  = ring_en & ~ring_upd & ~update_pending;

  // shift the chain or load the status
  always_ff @(posedge rclk) begin
    if (rrst) begin
      chain <= CFG_RESET;
    end else if (update) begin
      chain <= {{(CFG_W - STATUS_W){1'b0}}, status_copy};
    end else if (shift) begin
      chain <= {ring_di, chain[CFG_W-1:1]};
    end
  end

  assign ring_do = chain[0];

  // An update during a crossing is held until the core has dropped its ack,
  // and the chain stops shifting meanwhile, so that the deferred update takes
  // the word that was in the chain when ring_upd came.
  always_ff @(posedge rclk) begin
    if (rrst) begin
      shadow         <= CFG_RESET;
      update_pending <= 1'b0;
    end else begin
      if (update) begin
        shadow <= chain;
      end
      update_pending <= ~idle & (update_pending | ring_upd);
    end
  end

  // request a crossing of the shadow
  always_ff @(posedge rclk) begin
    if (rrst) begin
      req <= 1'b0;
    end else if (req) begin
      if (ack_seen) begin
        req <= 1'b0;
      end
    end else if (idle & (ring_upd | update_pending | pull_seen)) begin
      req <= 1'b1;
    end
  end

  // take the core status word
  always_ff @(posedge rclk) begin
    if (~status_ack & ~status_wait & status_req_seen) begin
      status_hold <= status;
    end
  end

  // The acknowledge comes out of reset high, so the core first drops its
  // request and then sends a fresh word. A word that was being loaded when
  // the ring reset is never accepted.
  always_ff @(posedge rclk) begin
    if (rrst) begin
      status_ack   <= 1'b1;
      status_wait  <= 1'b0;
      status_count <= 2'd0;
      status_copy  <= '0;
    end else if (status_ack) begin
      if (~status_req_seen) begin
        status_ack <= 1'b0;
      end
    end else if (status_wait) begin
      if (~status_req_seen) begin
        status_wait <= 1'b0;
      end else if (status_count == 2'd2) begin
        status_copy <= status_hold;
        status_ack  <= 1'b1;
        status_wait <= 1'b0;
      end else begin
        status_count <= status_count + 2'd1;
      end
    end else if (status_req_seen) begin
      status_wait  <= 1'b1;
      status_count <= 2'd0;
    end
  end

endmodule
