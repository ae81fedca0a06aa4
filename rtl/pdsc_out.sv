// Pixel output and beat packing

module pdsc_out
  import pdsc_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [N_LANES-1:0]         op_valid,
  input  logic [N_LANES*16-1:0]      op_data,
  input  logic [N_LANES*COORD_W-1:0] op_col,
  input  logic [N_LANES*COORD_W-1:0] op_row,
  input  logic [N_LANES-1:0]         op_drop,
  input  logic [N_LANES-1:0]         op_blast,
  input  logic [N_LANES-1:0]         op_ffirst,
  input  logic [N_LANES-1:0]         op_flast,
  input  logic [N_LANES*4-1:0]       op_slot,
  input  logic [N_LANES-1:0]         op_bank,
  output logic [N_LANES-1:0]         op_pop,
  output logic [N_LANES-1:0]         rt_valid,
  output logic [N_LANES*4-1:0]       rt_slot,
  output logic [N_LANES-1:0]         rt_bank,
  output logic [N_LANES-1:0]         st_dropped,
  output logic [63:0]                m_axis_tdata,
  output logic [7:0]                 m_axis_tkeep,
  output logic [23:0]                m_axis_tuser,
  output logic                       m_axis_tvalid,
  output logic                       m_axis_tlast,
  input  logic                       m_axis_tready,
  output logic                       busy
);

  localparam int LANE_W = (N_LANES > 1) ? $clog2(N_LANES) : 1;

  typedef struct packed {
    logic [63:0]        data;
    logic [3:0]         keep;
    logic [COORD_W-1:0] col;
    logic [COORD_W-1:0] row;
    logic               first;
    logic               drop;
    logic               last;
  } beat_t;

  beat_t             assembly;
  logic [1:0]        assembly_count;
  logic [LANE_W-1:0] lane_next;
  beat_t             work;
  logic [1:0]        work_count;
  logic [LANE_W-1:0] lane;
  logic              blocked;
  beat_t             beat;
  logic              beat_valid;
  beat_t             skid;
  logic              skid_valid;
  beat_t             fill;
  logic              fill_valid;
  beat_t             held;

  // A beat closes at most once a cycle, and only while the skid register is
  // free. The pixel that would close a second beat waits for the next cycle.
  // Lanes and beat positions are picked by comparison with constant indices,
  // because the synthesis front end mis-builds a part-select written at a
  // variable offset inside a structure.
  logic               pick_valid;
  logic               pick_blast;
  logic [15:0]        pick_data;
  logic [COORD_W-1:0] pick_col;
  logic [COORD_W-1:0] pick_row;
  logic               pick_first;
  logic               pick_drop;
  logic               pick_last;

  always_comb begin
    work       = assembly;
    work_count = assembly_count;
    beat       = '0;
    beat_valid = 1'b0;
    lane       = lane_next;
    blocked    = 1'b0;
    op_pop     = '0;
    for (int step = 0; step < N_LANES; step++) begin

      // select the lane in turn
      pick_valid = 1'b0;
      pick_blast = 1'b0;
      pick_data  = '0;
      pick_col   = '0;
      pick_row   = '0;
      pick_first = 1'b0;
      pick_drop  = 1'b0;
      pick_last  = 1'b0;
      for (int l = 0; l < N_LANES; l++) begin
        if (lane == LANE_W'(l)) begin
          pick_valid = op_valid[l];
          pick_blast = op_blast[l];
          pick_data  = op_data[l*16 +: 16];
          pick_col   = op_col[l*COORD_W +: COORD_W];
          pick_row   = op_row[l*COORD_W +: COORD_W];
          pick_first = op_ffirst[l];
          pick_drop  = op_drop[l];
          pick_last  = op_flast[l];
        end
      end

      if (blocked | ~pick_valid | (pick_blast & (beat_valid | skid_valid))) begin
        blocked = 1'b1;
      end else begin
        for (int l = 0; l < N_LANES; l++) begin
          if (lane == LANE_W'(l)) begin
            op_pop[l] = 1'b1;
          end
        end

        // start or extend the beat
        if (work_count == 2'd0) begin
          work.data  = {48'd0, pick_data};
          work.keep  = 4'b0001;
          work.col   = pick_col;
          work.row   = pick_row;
          work.first = pick_first;
          work.drop  = pick_drop;
          work.last  = pick_last;
        end else begin
          for (int position = 1; position < 4; position++) begin
            if (work_count == 2'(position)) begin
              work.data[position*16 +: 16] = pick_data;
              work.keep[position]          = 1'b1;
            end
          end
          work.first = work.first | pick_first;
          work.drop  = work.drop | pick_drop;
          work.last  = work.last | pick_last;
        end

        // close it on the beat's last pixel
        if (pick_blast) begin
          beat       = work;
          beat_valid = 1'b1;
          work_count = 2'd0;
        end else begin
          work_count = work_count + 2'd1;
        end

        lane = (lane == LANE_W'(N_LANES - 1)) ? '0 : lane + 1'b1;
      end
    end
  end

  // keep the open beat
  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_count <= 2'd0;
      lane_next      <= '0;
    end else begin
      assembly_count <= work_count;
      lane_next      <= lane;
    end
  end

  always_ff @(posedge clk) begin
    assembly <= work;
  end

  // park a closed beat
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      skid <= beat;
    end
  end

  assign fill       = skid_valid ? skid : beat;
  assign fill_valid = skid_valid | beat_valid;

  // register the output beat
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= fill_valid;
      skid_valid    <= 1'b0;
    end else begin
      m_axis_tvalid <= m_axis_tvalid | fill_valid;
      skid_valid    <= m_axis_tvalid & fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axis_tready | ~m_axis_tvalid) begin
      held <= fill;
    end
  end

  assign m_axis_tdata = held.data;
  assign m_axis_tkeep = {{2{held.keep[3]}}, {2{held.keep[2]}}, {2{held.keep[1]}}, {2{held.keep[0]}}};
  assign m_axis_tuser = {2'b00, held.drop, held.first, held.row, held.col};
  assign m_axis_tlast = held.last;

  // report popped pixels
  always_ff @(posedge clk) begin
    if (rst) begin
      rt_valid   <= '0;
      st_dropped <= '0;
    end else begin
      rt_valid   <= op_pop;
      st_dropped <= op_pop & op_drop;
    end
  end

  always_ff @(posedge clk) begin
    rt_slot <= op_slot;
    rt_bank <= op_bank;
  end

  // A pop always leaves a pixel in the open beat or a closed beat in the skid
  // or output register, so busy also keeps the edge that clears the reports.
  assign busy = m_axis_tvalid | skid_valid | (assembly_count != 2'd0);

endmodule
