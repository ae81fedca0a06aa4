// Pohang-DSC scan-conversion block

module pdsc
  import pdsc_pkg::*;
#(
  parameter int N_LANES = 1
) (
  input  logic        clk,
  input  logic        rclk,
  input  logic        rst_n,
  input  logic        rrst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [16:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic [23:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        ring_di,
  input  logic        ring_en,
  input  logic        ring_upd,
  output logic        ring_do,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // clocks and resets
  logic rst;
  logic rrst;
  logic ring_up;
  logic clk_comp;
  logic clk_rot;
  logic clk_lmem;
  logic clk_seq;
  logic clk_out;
  logic [N_LANES-1:0] clk_lane;

  logic en_comp;
  logic en_rot;
  logic en_lmem;
  logic en_seq;
  logic en_out;
  logic [N_LANES-1:0] en_lane;

  pdsc_clkrst #(.N_LANES(N_LANES)) u_clkrst (
    .clk       (clk),
    .rclk      (rclk),
    .rst_n     (rst_n),
    .rrst_n    (rrst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .en_comp   (en_comp),
    .en_rot    (en_rot),
    .en_lmem   (en_lmem),
    .en_seq    (en_seq),
    .en_out    (en_out),
    .en_lane   (en_lane),
    .rst       (rst),
    .rrst      (rrst),
    .ring_up   (ring_up),
    .clk_comp  (clk_comp),
    .clk_rot   (clk_rot),
    .clk_lmem  (clk_lmem),
    .clk_seq   (clk_seq),
    .clk_out   (clk_out),
    .clk_lane  (clk_lane)
  );

  // configuration ring and core configuration
  logic [CFG_W-1:0]    ring_shadow;
  logic                ring_req;
  logic                core_ack;
  logic                core_pull;
  logic [STATUS_W-1:0] core_status;
  logic                core_sreq;
  logic                ring_sack;

  pdsc_ring u_ring (
    .rclk        (rclk),
    .rrst        (rrst),
    .ring_di     (ring_di),
    .ring_en     (ring_en),
    .ring_upd    (ring_upd),
    .ring_do     (ring_do),
    .shadow      (ring_shadow),
    .req         (ring_req),
    .ack         (core_ack),
    .pull        (core_pull),
    .status      (core_status),
    .status_req  (core_sreq),
    .status_ack  (ring_sack)
  );

  // beat stream from the input unit
  logic                 bt_valid;
  logic [63:0]          bt_data;
  logic [6:0]           bt_index;
  logic                 bt_first;
  logic                 ln_end;
  logic                 ln_good;
  logic [15:0]          ln_stamp;
  logic                 ln_frame;
  logic [LINE_W-1:0]    ln_index;
  logic                 ax_active;
  logic                 ax_idle;
  logic                 ax_quiet;
  logic                 first_captured;
  logic                 line_ok;
  logic                 frame_started;
  logic                 st_framing;

  // input-side configuration
  logic                 cfg_loaded;
  logic [15:0]          ic_mean_offset;
  logic [3:0]           ic_mean_shift;
  logic [15:0]          ic_var_offset;
  logic [4:0]           ic_var_shift;
  logic                 ic_rot_en;
  logic [W8_W-1:0]      fc_w8;
  logic [RPIX_W-1:0]    fc_rpix;
  logic [R0_W-1:0]      fc_r0;
  logic [DSCALE_W-1:0]  fc_dscale;
  logic [TIMEOUT_W-1:0] fc_timeout;

  // status events
  logic                 st_timeout;
  logic                 st_frame_done;
  logic [9:0]           st_lines;
  logic [N_LANES-1:0]   st_dropped;

  pdsc_cfg #(.N_LANES(N_LANES)) u_cfg (
    .clk            (clk),
    .rst            (rst),
    .ring_up        (ring_up),
    .shadow         (ring_shadow),
    .req            (ring_req),
    .ack            (core_ack),
    .pull           (core_pull),
    .status         (core_status),
    .status_req     (core_sreq),
    .status_ack     (ring_sack),
    .first_captured (first_captured),
    .ln_start       (bt_valid & bt_first),
    .ln_frame       (ln_frame),
    .cfg_loaded     (cfg_loaded),
    .ic_mean_offset (ic_mean_offset),
    .ic_mean_shift  (ic_mean_shift),
    .ic_var_offset  (ic_var_offset),
    .ic_var_shift   (ic_var_shift),
    .ic_rot_en      (ic_rot_en),
    .fc_w8          (fc_w8),
    .fc_rpix        (fc_rpix),
    .fc_r0          (fc_r0),
    .fc_dscale      (fc_dscale),
    .fc_timeout     (fc_timeout),
    .st_framing     (st_framing),
    .st_timeout     (st_timeout),
    .st_frame_done  (st_frame_done),
    .st_lines       (st_lines),
    .st_dropped     (st_dropped)
  );

  // A-scan input
  pdsc_axin u_axin (
    .clk           (clk),
    .rst           (rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .line_ok       (line_ok),
    .frame_started (frame_started),
    .bt_valid      (bt_valid),
    .bt_data       (bt_data),
    .bt_index      (bt_index),
    .bt_first      (bt_first),
    .ln_end        (ln_end),
    .ln_good       (ln_good),
    .ln_stamp      (ln_stamp),
    .ln_frame      (ln_frame),
    .ln_index      (ln_index),
    .ax_active     (ax_active),
    .ax_idle       (ax_idle),
    .ax_quiet      (ax_quiet),
    .first_captured (first_captured),
    .st_framing    (st_framing)
  );

  // compounding
  logic                 cw_valid;
  logic [3:0]           cw_slot;
  logic [5:0]           cw_word;
  logic [127:0]         cw_data;
  logic                 cl_valid;
  logic                 cl_good;
  logic [15:0]          cl_stamp;
  logic                 cl_frame;
  logic                 comp_busy;

  pdsc_comp u_comp (
    .clk         (clk_comp),
    .rst         (rst),
    .bt_valid    (bt_valid),
    .bt_data     (bt_data),
    .bt_index    (bt_index),
    .bt_first    (bt_first),
    .ln_end      (ln_end),
    .ln_good     (ln_good),
    .ln_stamp    (ln_stamp),
    .ln_frame    (ln_frame),
    .ln_index    (ln_index),
    .mean_offset (ic_mean_offset),
    .mean_shift  (ic_mean_shift),
    .var_offset  (ic_var_offset),
    .var_shift   (ic_var_shift),
    .cw_valid    (cw_valid),
    .cw_slot     (cw_slot),
    .cw_word     (cw_word),
    .cw_data     (cw_data),
    .cl_valid    (cl_valid),
    .cl_good     (cl_good),
    .cl_stamp    (cl_stamp),
    .cl_frame    (cl_frame),
    .busy        (comp_busy)
  );

  // rotation correction
  logic               rot_ready;
  logic               rot_busy;
  logic               tab_valid;
  logic [TABLE_W-1:0] tab_c;
  logic               tab_take;

  pdsc_rot u_rot (
    .clk       (clk_rot),
    .rst       (rst),
    .bt_valid  (bt_valid),
    .bt_data   (bt_data),
    .bt_index  (bt_index),
    .bt_first  (bt_first),
    .ln_end    (ln_end),
    .ln_good   (ln_good),
    .ln_stamp  (ln_stamp),
    .ln_frame  (ln_frame),
    .ln_index  (ln_index),
    .rot_en    (ic_rot_en),
    .ready     (rot_ready),
    .tab_valid (tab_valid),
    .tab_c     (tab_c),
    .tab_take  (tab_take),
    .busy      (rot_busy)
  );

  // line memory
  logic [N_LANES-1:0]             rq_valid;
  logic [N_LANES*4-1:0]           rq_bank;
  logic [N_LANES*4*BANK_ADDR-1:0] rq_addr;
  logic [N_LANES-1:0]             rq_grant;
  logic [N_LANES*4-1:0]           rq_spare;
  logic [BANKS*BANK_WORD-1:0]     rd_data;
  logic [BANKS*BANK_WORD-1:0]     sp_data;
  logic [SLOTS-1:0]               sl_valid;
  logic [SLOTS*ACC_W-1:0]         sl_acc;
  logic [SLOTS*RECIP_W-1:0]       sl_recip;
  logic [SLOTS-1:0]               sl_mark;
  logic [SLOTS*FID_W-1:0]         sl_fid;
  logic [LINE_W-1:0]              lc_count;
  logic                           lc_valid;
  logic                           rel_valid;
  logic                           lmem_busy;

  pdsc_lmem #(.N_LANES(N_LANES)) u_lmem (
    .clk       (clk_lmem),
    .rst       (rst),
    .cw_valid  (cw_valid),
    .cw_slot   (cw_slot),
    .cw_word   (cw_word),
    .cw_data   (cw_data),
    .cl_valid  (cl_valid),
    .cl_good   (cl_good),
    .cl_stamp  (cl_stamp),
    .cl_frame  (cl_frame),
    .rq_valid  (rq_valid),
    .rq_bank   (rq_bank),
    .rq_addr   (rq_addr),
    .rq_grant  (rq_grant),
    .rq_spare  (rq_spare),
    .rd_data   (rd_data),
    .sp_data   (sp_data),
    .sl_valid  (sl_valid),
    .sl_acc    (sl_acc),
    .sl_recip  (sl_recip),
    .sl_mark   (sl_mark),
    .sl_fid    (sl_fid),
    .lc_count  (lc_count),
    .lc_valid  (lc_valid),
    .rel_valid (rel_valid),
    .busy      (lmem_busy)
  );

  // tile sequencer
  logic [N_LANES-1:0]         px_valid;
  logic [N_LANES*COORD_W-1:0] px_col;
  logic [N_LANES*COORD_W-1:0] px_row;
  logic [N_LANES-1:0]         px_bank;
  logic [N_LANES-1:0]         px_drop;
  logic [N_LANES-1:0]         px_blast;
  logic [N_LANES-1:0]         px_ffirst;
  logic [N_LANES-1:0]         px_flast;
  logic [N_LANES*4-1:0]       px_slot;
  logic [N_LANES-1:0]         px_ready;
  logic [2*CTX_W-1:0]         ctx;
  logic [N_LANES-1:0]         rt_valid;
  logic [N_LANES*4-1:0]       rt_slot;
  logic [N_LANES-1:0]         rt_bank;
  logic                       switch_hold;
  logic                       seq_busy;

  pdsc_seq #(.N_LANES(N_LANES)) u_seq (
    .clk           (clk_seq),
    .rst           (rst),
    .sl_valid      (sl_valid),
    .sl_acc        (sl_acc),
    .sl_mark       (sl_mark),
    .sl_fid        (sl_fid),
    .lc_count      (lc_count),
    .lc_valid      (lc_valid),
    .rel_valid     (rel_valid),
    .fc_w8         (fc_w8),
    .fc_rpix       (fc_rpix),
    .fc_r0         (fc_r0),
    .fc_dscale     (fc_dscale),
    .fc_timeout    (fc_timeout),
    .tab_valid     (tab_valid),
    .tab_c         (tab_c),
    .tab_take      (tab_take),
    .ax_idle       (ax_idle),
    .ax_quiet      (ax_quiet),
    .frame_started (frame_started),
    .hold_input    (switch_hold),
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
    .ctx           (ctx),
    .rt_valid      (rt_valid),
    .rt_slot       (rt_slot),
    .rt_bank       (rt_bank),
    .st_timeout    (st_timeout),
    .st_frame_done (st_frame_done),
    .st_lines      (st_lines),
    .busy          (seq_busy)
  );

  // interpolator lanes
  logic [N_LANES-1:0]         op_valid;
  logic [N_LANES*16-1:0]      op_data;
  logic [N_LANES*COORD_W-1:0] op_col;
  logic [N_LANES*COORD_W-1:0] op_row;
  logic [N_LANES-1:0]         op_drop;
  logic [N_LANES-1:0]         op_blast;
  logic [N_LANES-1:0]         op_ffirst;
  logic [N_LANES-1:0]         op_flast;
  logic [N_LANES*4-1:0]       op_slot;
  logic [N_LANES-1:0]         op_bank;
  logic [N_LANES-1:0]         op_pop;
  logic [N_LANES-1:0]         lane_busy;

  for (genvar i = 0; i < N_LANES; i++) begin : g_lane
    pdsc_lane #(.N_LANES(N_LANES)) u_lane (
      .clk       (clk_lane[i]),
      .rst       (rst),
      .px_valid  (px_valid[i]),
      .px_col    (px_col[i*COORD_W +: COORD_W]),
      .px_row    (px_row[i*COORD_W +: COORD_W]),
      .px_bank   (px_bank[i]),
      .px_drop   (px_drop[i]),
      .px_blast  (px_blast[i]),
      .px_ffirst (px_ffirst[i]),
      .px_flast  (px_flast[i]),
      .px_slot   (px_slot[i*4 +: 4]),
      .px_ready  (px_ready[i]),
      .ctx       (ctx),
      .sl_valid  (sl_valid),
      .sl_acc    (sl_acc),
      .sl_recip  (sl_recip),
      .sl_mark   (sl_mark),
      .sl_fid    (sl_fid),
      .rq_valid  (rq_valid[i]),
      .rq_bank   (rq_bank[i*4 +: 4]),
      .rq_addr   (rq_addr[i*4*BANK_ADDR +: 4*BANK_ADDR]),
      .rq_grant  (rq_grant[i]),
      .rq_spare  (rq_spare[i*4 +: 4]),
      .rd_data   (rd_data),
      .sp_data   (sp_data),
      .op_valid  (op_valid[i]),
      .op_data   (op_data[i*16 +: 16]),
      .op_col    (op_col[i*COORD_W +: COORD_W]),
      .op_row    (op_row[i*COORD_W +: COORD_W]),
      .op_drop   (op_drop[i]),
      .op_blast  (op_blast[i]),
      .op_ffirst (op_ffirst[i]),
      .op_flast  (op_flast[i]),
      .op_slot   (op_slot[i*4 +: 4]),
      .op_bank   (op_bank[i]),
      .op_pop    (op_pop[i]),
      .busy      (lane_busy[i])
    );
  end

  // pixel output
  logic out_busy;

  pdsc_out #(.N_LANES(N_LANES)) u_out (
    .clk           (clk_out),
    .rst           (rst),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_col        (op_col),
    .op_row        (op_row),
    .op_drop       (op_drop),
    .op_blast      (op_blast),
    .op_ffirst     (op_ffirst),
    .op_flast      (op_flast),
    .op_slot       (op_slot),
    .op_bank       (op_bank),
    .op_pop        (op_pop),
    .rt_valid      (rt_valid),
    .rt_slot       (rt_slot),
    .rt_bank       (rt_bank),
    .st_dropped    (st_dropped),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .busy          (out_busy)
  );

  // line admission: free slot, rotation unit ready, configuration loaded
  assign line_ok = cfg_loaded & rot_ready & ~sl_valid[ln_index[3:0]] & ~switch_hold;

  // root clock-gate enables, each raised by the unit's own work or its upstream's
  assign en_comp = ax_active | comp_busy;
  assign en_rot  = ax_active | rot_busy;
  assign en_lmem = comp_busy | lmem_busy | seq_busy | (|lane_busy);
  assign en_seq  = seq_busy | lmem_busy | tab_valid;
  assign en_lane = {N_LANES{seq_busy}} | lane_busy;
  assign en_out  = (|lane_busy) | out_busy;

endmodule
