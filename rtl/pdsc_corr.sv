// Corrected frame angle

module pdsc_corr
  import pdsc_pkg::*;
#(
  parameter int TAG_W = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [15:0]        in_phi,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic [TABLE_W-1:0] tab_c,
  input  logic [15:0]        s0,
  output logic               out_valid,
  output logic [15:0]        out_a,
  output logic [TAG_W-1:0]   out_tag
);

  // shift the valid bits
  logic [3:0] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], in_valid};
    end
  end

  // Pick the two sector values around phi - 2048. The subtraction borrows
  // from bit 12 only when phi[11] is 0.
  logic [3:0] sector;
  logic [3:0] sector_next;

  assign sector      = in_phi[15:12] - {3'b000, ~in_phi[11]};
  assign sector_next = in_phi[15:12] + {3'b000, in_phi[11]};

  logic signed [CORR_W-1:0] c_lo_1;
  logic signed [CORR_W-1:0] c_hi_1;
  logic [11:0]              frac_1;
  logic [15:0]              base_1;
  logic [TAG_W-1:0]         tag_1;

  always_ff @(posedge clk) begin
    c_lo_1 <= tab_c[sector*CORR_W +: CORR_W];
    c_hi_1 <= tab_c[sector_next*CORR_W +: CORR_W];
    frac_1 <= {~in_phi[11], in_phi[10:0]};
    base_1 <= in_phi - s0;
    tag_1  <= in_tag;
  end

  // take the slope, and add the lower sector value to the base
  logic signed [CORR_W:0] slope_2;
  logic [11:0]            frac_2;
  logic [15:0]            base_2;
  logic [TAG_W-1:0]       tag_2;

  always_ff @(posedge clk) begin
    slope_2 <= {c_hi_1[CORR_W-1], c_hi_1} - {c_lo_1[CORR_W-1], c_lo_1};
    frac_2  <= frac_1;
    base_2  <= base_1 + {{(16-CORR_W){c_lo_1[CORR_W-1]}}, c_lo_1};
    tag_2   <= tag_1;
  end

  // multiply the slope by the fraction, four bits at a time
  logic signed [4:0]  frac_part [3];
  logic signed [16:0] prod_3 [3];
  logic [15:0]        base_3;
  logic [TAG_W-1:0]   tag_3;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      prod_3[j] <= slope_2 * frac_part[j];
    end
    base_3 <= base_2;
    tag_3  <= tag_2;
  end

  for (genvar j = 0; j < 3; j++) begin : g_frac
    assign frac_part[j] = {1'b0, frac_2[4*j +: 4]};
  end

  // sum and keep the integer part, which floors the correction
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = {base_3, 12'h000}
               + {{11{prod_3[0][16]}}, prod_3[0]}
               + {{7{prod_3[1][16]}}, prod_3[1], 4'h0}
               + {{3{prod_3[2][16]}}, prod_3[2], 8'h00};

  logic [15:0]      a_4;
  logic [TAG_W-1:0] tag_4;

  always_ff @(posedge clk) begin
    a_4   <= total[27:12];
    tag_4 <= tag_3;
  end

  assign out_valid = valid_q[3];
  assign out_a     = a_4;
  assign out_tag   = tag_4;

endmodule
