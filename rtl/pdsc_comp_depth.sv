// Mean and variance of one depth

module pdsc_comp_depth (
  input  logic        clk,

  input  logic [15:0] x0,
  input  logic [63:0] history,
  input  logic [3:0]  use_history,

  input  logic [15:0] mean_offset,
  input  logic [15:0] var_offset,
  input  logic [3:0]  mean_shift,
  input  logic [4:0]  var_shift,

  output logic [15:0] value
);

  // Select the four samples and register them before any arithmetic, to
  // keep the register-file access time out of the adder stage.
  logic [15:0] sample [4];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      sample[r] <= use_history[r] ? history[16*r +: 16] : x0;
    end
  end

  // The variance uses 4*Q - S^2 = e^2 + 2*c^2 + 2*d^2 with c = x0 - x1,
  // d = x2 - x3 and e = x0 + x1 - x2 - x3, so three squares instead of five.
  logic [16:0]        sum_lo;
  logic [16:0]        sum_hi;
  logic signed [16:0] pair_lo;
  logic signed [16:0] pair_hi;

  always_ff @(posedge clk) begin
    sum_lo  <= 17'(sample[0]) + 17'(sample[1]);
    sum_hi  <= 17'(sample[2]) + 17'(sample[3]);
    pair_lo <= 17'(sample[0]) - 17'(sample[1]);
    pair_hi <= 17'(sample[2]) - 17'(sample[3]);
  end

  // Form the pair balance and the mean less its offset. A negative x is
  // squared as t = ~x, with x^2 = t^2 + 2t + 1, and t is taken here to keep
  // the inversion out of the square stage.
  logic signed [18:0] total;
  logic signed [17:0] balance;
  logic [16:0]        balance_t;
  logic [16:0]        lo_t;
  logic [16:0]        hi_t;
  logic               balance_negative;
  logic               lo_negative;
  logic               hi_negative;
  logic signed [16:0] mean_diff;

  assign total   = 19'(sum_lo) + 19'(sum_hi) - 19'({mean_offset, 2'b00});
  assign balance = 18'(sum_lo) - 18'(sum_hi);

  always_ff @(posedge clk) begin
    balance_t        <= balance[16:0] ^ {17{balance[17]}};
    balance_negative <= balance[17];
    lo_t             <= {1'b0, pair_lo[15:0] ^ {16{pair_lo[16]}}};
    lo_negative      <= pair_lo[16];
    hi_t             <= {1'b0, pair_hi[15:0] ^ {16{pair_hi[16]}}};
    hi_negative      <= pair_hi[16];
    mean_diff        <= 17'(total >>> 2);
  end

  // Each square is summed as folded partial-product rows. Row i of t^2 holds
  // t[i] at bit 2i and t[i] & t[j] at bit i+j+1 for j > i, and rows i and
  // i+9 never overlap, so they share one row.
  function automatic logic [34:0] square_row(input logic [16:0] t, input int i);
    logic [34:0] row;
    row        = ({18'd0, t} >> (i + 1)) << (2 * i + 2);
    row[2 * i] = 1'b1;
    return row & {35{t[i]}};
  endfunction

  function automatic logic [34:0] folded_row(input logic [16:0] t, input int i);
    return (i + 9 < 17) ? square_row(t, i) | square_row(t, i + 9) : square_row(t, i);
  endfunction

  function automatic logic [34:0] correction_row(input logic [16:0] t, input logic negative);
    return {17'd0, t & {17{negative}}, negative};
  endfunction

  localparam int ROWS = 32;

  // The variance offset enters as the complement of offset << 4, and the last
  // row adds the 16 that completes its negation.
  function automatic logic [ROWS*35-1:0] make_rows(
    input logic [16:0] e_t,
    input logic        e_negative,
    input logic [16:0] c_t,
    input logic        c_negative,
    input logic [16:0] d_t,
    input logic        d_negative,
    input logic [34:0] offset_row
  );
    logic [ROWS*35-1:0] result;
    for (int r = 0; r < 9; r++) begin
      result[(3*r)   * 35 +: 35] = folded_row(e_t, r);
      result[(3*r+1) * 35 +: 35] = folded_row(c_t, r) << 1;
      result[(3*r+2) * 35 +: 35] = folded_row(d_t, r) << 1;
    end
    result[27 * 35 +: 35] = correction_row(e_t, e_negative);
    result[28 * 35 +: 35] = correction_row(c_t, c_negative) << 1;
    result[29 * 35 +: 35] = correction_row(d_t, d_negative) << 1;
    result[30 * 35 +: 35] = offset_row;
    result[31 * 35 +: 35] = 35'd16;
    return result;
  endfunction

  // mark the bits that can be set
  localparam logic [ROWS*35-1:0] MASK = make_rows('1, 1'b1, 17'h0ffff, 1'b1, 17'h0ffff, 1'b1,
                                                  {{31{1'b1}}, 4'b0000});

  logic [ROWS*35-1:0] rows;

  assign rows = make_rows(balance_t, balance_negative, lo_t, lo_negative, hi_t, hi_negative,
                          {15'h7fff, ~var_offset, 4'b0000});

  logic [34:0] tree_sum;
  logic [34:0] tree_carry;

  pdsc_comp_csa #(
    .ROWS  (ROWS),
    .WIDTH (35),
    .MASK  (MASK)
  ) u_csa (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic [34:0]        spread_sum;
  logic [34:0]        spread_carry;
  logic signed [16:0] mean_level;

  always_ff @(posedge clk) begin
    spread_sum   <= tree_sum;
    spread_carry <= tree_carry;
    mean_level   <= mean_diff;
  end

  // resolve the variance less its offset, and scale the mean
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] var_diff;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] mean_shifted;
  logic [7:0]  mean_byte;
  logic        var_negative;
  logic [29:0] var_level;
  logic [7:0]  mean_stage;

  assign var_diff     = spread_sum + spread_carry;
  assign mean_shifted = mean_level[15:0] >> mean_shift;

  always_comb begin
    if (mean_level[16]) begin
      mean_byte = 8'd0;
    end else if (|mean_shifted[15:8]) begin
      mean_byte = 8'd255;
    end else begin
      mean_byte = mean_shifted[7:0];
    end
  end

  always_ff @(posedge clk) begin
    var_negative <= var_diff[34];
    var_level    <= var_diff[33:4];
    mean_stage   <= mean_byte;
  end

  // scale the variance
  logic [29:0] var_shifted;
  logic [7:0]  var_byte;

  assign var_shifted = var_level >> var_shift;

  always_comb begin
    if (var_negative) begin
      var_byte = 8'd0;
    end else if (|var_shifted[29:8]) begin
      var_byte = 8'd255;
    end else begin
      var_byte = var_shifted[7:0];
    end
  end

  always_ff @(posedge clk) begin
    value <= {var_byte, mean_stage};
  end

endmodule
