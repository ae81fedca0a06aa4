// Compounding over four A-scans

module pdsc_comp
  import pdsc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              bt_valid,
  input  logic [63:0]       bt_data,
  input  logic [6:0]        bt_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              bt_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              ln_end,
  input  logic              ln_good,
  input  logic [15:0]       ln_stamp,
  input  logic              ln_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LINE_W-1:0] ln_index,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [15:0]       mean_offset,
  input  logic [3:0]        mean_shift,
  input  logic [15:0]       var_offset,
  input  logic [4:0]        var_shift,

  output logic              cw_valid,
  output logic [3:0]        cw_slot,
  output logic [5:0]        cw_word,
  output logic [127:0]      cw_data,
  output logic              cl_valid,
  output logic              cl_good,
  output logic [15:0]       cl_stamp,
  output logic              cl_frame,
  output logic              busy
);

  localparam int STAGES = 7;

  // count good A-scans since reset or a framing error
  logic [1:0] history_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_count <= 2'd0;
    end else if (bt_valid & ln_end) begin
      if (~ln_good) begin
        history_count <= 2'd0;
      end else if (history_count != 2'd3) begin
        history_count <= history_count + 2'd1;
      end
    end
  end

  // pick the register files that hold usable history
  logic [1:0] write_file;
  logic [3:0] use_file;
  logic [3:0] write_enable;
  logic [3:0] read_enable;

  assign write_file = ln_index[1:0];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [1:0] age;
      age = write_file - 2'(r);
      use_file[r]     = (age != 2'd0) & (age <= history_count);
      write_enable[r] = bt_valid & (age == 2'd0);
      read_enable[r]  = bt_valid & use_file[r];
    end
  end

  // keep A-scan n in register file n mod 4
  logic [63:0] history [4];

  pdsc_rf128x64 u_rf0 (
    .clk   (clk),
    .we    (write_enable[0]),
    .waddr (bt_index),
    .wdata (bt_data),
    .re    (read_enable[0]),
    .raddr (bt_index),
    .rdata (history[0])
  );

  pdsc_rf128x64 u_rf1 (
    .clk   (clk),
    .we    (write_enable[1]),
    .waddr (bt_index),
    .wdata (bt_data),
    .re    (read_enable[1]),
    .raddr (bt_index),
    .rdata (history[1])
  );

  pdsc_rf128x64 u_rf2 (
    .clk   (clk),
    .we    (write_enable[2]),
    .waddr (bt_index),
    .wdata (bt_data),
    .re    (read_enable[2]),
    .raddr (bt_index),
    .rdata (history[2])
  );

  pdsc_rf128x64 u_rf3 (
    .clk   (clk),
    .we    (write_enable[3]),
    .waddr (bt_index),
    .wdata (bt_data),
    .re    (read_enable[3]),
    .raddr (bt_index),
    .rdata (history[3])
  );

  // carry the beat control down the pipeline
  typedef struct packed {
    logic       good;
    logic       last;
    logic [3:0] slot;
    logic [5:0] word;
    logic       odd;
  } beat_t;

  logic [STAGES:1] stage_valid;
  beat_t           stage [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], bt_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= '{good: ln_good, last: ln_end, slot: ln_index[3:0], word: bt_index[6:1],
                  odd: bt_index[0]};
    for (int s = 2; s <= STAGES; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  // The core copy of the settings changes at the first beat of a marked
  // A-scan and holds from the next cycle on, which is when that beat reaches
  // stage 1. Every beat samples the settings there and carries them along.
  logic [15:0] stage2_mean_offset;
  logic [15:0] stage3_mean_offset;
  logic [15:0] stage2_var_offset;
  logic [15:0] stage3_var_offset;
  logic [15:0] stage4_var_offset;
  logic [3:0]  stage2_mean_shift;
  logic [3:0]  stage3_mean_shift;
  logic [3:0]  stage4_mean_shift;
  logic [3:0]  stage5_mean_shift;
  logic [4:0]  stage2_var_shift;
  logic [4:0]  stage3_var_shift;
  logic [4:0]  stage4_var_shift;
  logic [4:0]  stage5_var_shift;
  logic [4:0]  stage6_var_shift;

  always_ff @(posedge clk) begin
    stage2_mean_offset <= mean_offset;
    stage3_mean_offset <= stage2_mean_offset;
    stage2_var_offset  <= var_offset;
    stage3_var_offset  <= stage2_var_offset;
    stage4_var_offset  <= stage3_var_offset;
    stage2_mean_shift  <= mean_shift;
    stage3_mean_shift  <= stage2_mean_shift;
    stage4_mean_shift  <= stage3_mean_shift;
    stage5_mean_shift  <= stage4_mean_shift;
    stage2_var_shift   <= var_shift;
    stage3_var_shift   <= stage2_var_shift;
    stage4_var_shift   <= stage3_var_shift;
    stage5_var_shift   <= stage4_var_shift;
    stage6_var_shift   <= stage5_var_shift;
  end

  // register the current beat for stage 1
  logic [63:0] current;
  logic [3:0]  stage1_use;

  always_ff @(posedge clk) begin
    current    <= bt_data;
    stage1_use <= use_file;
  end

  // compound four depths a beat
  logic [63:0] values;

  for (genvar i = 0; i < 4; i++) begin : g_depth
    pdsc_comp_depth u_depth (
      .clk         (clk),
      .x0          (current[16*i +: 16]),
      .history     ({history[3][16*i +: 16], history[2][16*i +: 16],
                     history[1][16*i +: 16], history[0][16*i +: 16]}),
      .use_history (stage1_use),
      .mean_offset (stage3_mean_offset),
      .var_offset  (stage4_var_offset),
      .mean_shift  (stage5_mean_shift),
      .var_shift   (stage6_var_shift),
      .value       (values[16*i +: 16])
    );
  end

  // pair the beats of a word
  logic [63:0] low_half;

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES] & ~stage[STAGES].odd) begin
      low_half <= values;
    end
  end

  assign cw_valid = stage_valid[STAGES] & stage[STAGES].odd;
  assign cw_slot  = stage[STAGES].slot;
  assign cw_word  = stage[STAGES].word;
  assign cw_data  = {values, low_half};

  // report the line end
  always_ff @(posedge clk) begin
    if (bt_valid & ln_end & ln_good) begin
      cl_stamp <= ln_stamp;
      cl_frame <= ln_frame;
    end
  end

  assign cl_valid = stage_valid[STAGES] & stage[STAGES].last;
  assign cl_good  = stage[STAGES].good;
  assign busy     = |stage_valid;

endmodule
