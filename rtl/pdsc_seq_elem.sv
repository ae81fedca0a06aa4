// Ring element position

module pdsc_seq_elem (
  input  logic [7:0]        m,
  input  logic [9:0]        index,
  output logic signed [9:0] u,
  output logic signed [9:0] v
);

  logic signed [12:0] ring;
  logic signed [12:0] step;
  logic signed [12:0] half;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [12:0] u_wide;
  logic signed [12:0] v_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ring = signed'({5'b00000, m});
  assign step = signed'({3'b000, index});
  assign half = 13'sd2 * ring - 13'sd1;

  // pick the side of the square, counterclockwise from +X just above the axis
  always_comb begin
    if (step < ring) begin
      u_wide = half;
      v_wide = 13'sd2 * step + 13'sd1;
    end else if (step < 13'sd3 * ring - 13'sd1) begin
      u_wide = 13'sd4 * ring - 13'sd3 - 13'sd2 * step;
      v_wide = half;
    end else if (step < 13'sd5 * ring - 13'sd2) begin
      u_wide = -half;
      v_wide = 13'sd8 * ring - 13'sd5 - 13'sd2 * step;
    end else if (step < 13'sd7 * ring - 13'sd3) begin
      u_wide = 13'sd2 * step - 13'sd12 * ring + 13'sd7;
      v_wide = -half;
    end else begin
      u_wide = half;
      v_wide = 13'sd2 * step - 13'sd16 * ring + 13'sd9;
    end
  end

  assign u = u_wide[9:0];
  assign v = v_wide[9:0];

endmodule
