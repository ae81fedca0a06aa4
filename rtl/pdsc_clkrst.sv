// Reset synchronisers and root clock gates

module pdsc_clkrst #(
  parameter int N_LANES = 2
) (
  input  logic               clk,
  input  logic               rclk,
  input  logic               rst_n,
  input  logic               rrst_n,
  input  logic               scan_mode,
  input  logic               scan_en,
  input  logic               en_comp,
  input  logic               en_rot,
  input  logic               en_lmem,
  input  logic               en_seq,
  input  logic               en_out,
  input  logic [N_LANES-1:0] en_lane,
  output logic               rst,
  output logic               rrst,
  output logic               ring_up,
  output logic               clk_comp,
  output logic               clk_rot,
  output logic               clk_lmem,
  output logic               clk_seq,
  output logic               clk_out,
  output logic [N_LANES-1:0] clk_lane
);

  logic rst_n_sync;
  logic rrst_n_sync;
  logic rrst_n_core;

  // synchronise the core reset
  pdsc_sync u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // synchronise the ring reset
  pdsc_sync u_rrst_sync (
    .clk (rclk),
    .rst (1'b0),
    .d   (rrst_n),
    .q   (rrst_n_sync)
  );

  // Synchronise the ring reset to the core as well. Before the ring reset
  // has acted its flops hold their power-up values, and rrst_n may rise only
  // after it has acted, so the core takes the ring's handshakes only while
  // it sees rrst_n high.
  pdsc_sync u_ring_up_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rrst_n),
    .q   (rrst_n_core)
  );

  // bypass the synchronisers in test mode
  assign rst     = scan_mode ? ~rst_n  : ~rst_n_sync;
  assign rrst    = scan_mode ? ~rrst_n : ~rrst_n_sync;
  assign ring_up = scan_mode ? rrst_n  : rrst_n_core;

  // gate the unit clocks
  pdsc_clkgate u_cg_comp (
    .clk     (clk),
    .en      (en_comp | rst),
    .test_en (scan_en),
    .gclk    (clk_comp)
  );

  pdsc_clkgate u_cg_rot (
    .clk     (clk),
    .en      (en_rot | rst),
    .test_en (scan_en),
    .gclk    (clk_rot)
  );

  pdsc_clkgate u_cg_lmem (
    .clk     (clk),
    .en      (en_lmem | rst),
    .test_en (scan_en),
    .gclk    (clk_lmem)
  );

  pdsc_clkgate u_cg_seq (
    .clk     (clk),
    .en      (en_seq | rst),
    .test_en (scan_en),
    .gclk    (clk_seq)
  );

  pdsc_clkgate u_cg_out (
    .clk     (clk),
    .en      (en_out | rst),
    .test_en (scan_en),
    .gclk    (clk_out)
  );

  for (genvar i = 0; i < N_LANES; i++) begin : g_cg_lane
    pdsc_clkgate u_cg (
      .clk     (clk),
      .en      (en_lane[i] | rst),
      .test_en (scan_en),
      .gclk    (clk_lane[i])
    );
  end

endmodule
