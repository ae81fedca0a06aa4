// Pixel angle and radius

module pdsc_cordic #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [10:0]      in_x,
  input  logic [10:0]      in_y,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [15:0]      out_phi,
  output logic [16:0]      out_r,
  output logic [TAG_W-1:0] out_tag
);

  localparam int STEPS = 14;

  // arctangent of 2^-i, 2^16 per turn
  localparam logic [15:0] ATAN [STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd652, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  logic signed [17:0] x_q [STEPS+1];
  logic signed [17:0] y_q [STEPS+1];
  logic [15:0]        phi_q [STEPS+1];
  logic [TAG_W-1:0]   tag_q [STEPS+1];
  logic [STEPS:0]     valid_q;

  // shift the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STEPS-1:0], in_valid};
    end
  end

  // fold the left half plane onto the right
  logic signed [17:0] x_wide;
  logic signed [17:0] y_wide;

  assign x_wide = {{3{in_x[10]}}, in_x, 4'b0000};
  assign y_wide = {{3{in_y[10]}}, in_y, 4'b0000};

  always_ff @(posedge clk) begin
    if (in_x[10]) begin
      x_q[0]   <= -x_wide;
      y_q[0]   <= -y_wide;
      phi_q[0] <= 16'd32768;
    end else begin
      x_q[0]   <= x_wide;
      y_q[0]   <= y_wide;
      phi_q[0] <= 16'd0;
    end
    tag_q[0] <= in_tag;
  end

  // rotate once per stage
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    always_ff @(posedge clk) begin
      if (y_q[i] >= 0) begin
        x_q[i+1]   <= x_q[i] + (y_q[i] >>> i);
        y_q[i+1]   <= y_q[i] - (x_q[i] >>> i);
        phi_q[i+1] <= phi_q[i] + ATAN[i];
      end else begin
        x_q[i+1]   <= x_q[i] - (y_q[i] >>> i);
        y_q[i+1]   <= y_q[i] + (x_q[i] >>> i);
        phi_q[i+1] <= phi_q[i] - ATAN[i];
      end
      tag_q[i+1] <= tag_q[i];
    end
  end

  assign out_valid = valid_q[STEPS];
  assign out_phi   = phi_q[STEPS];
  assign out_r     = x_q[STEPS][16:0];
  assign out_tag   = tag_q[STEPS];

endmodule
