// Column compression of partial-product rows to two rows

module pdsc_comp_csa #(
  parameter int                    ROWS  = 3,
  parameter int                    WIDTH = 8,
  parameter logic [ROWS*WIDTH-1:0] MASK  = '1
) (
  // bits outside MASK are zero by construction and are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROWS*WIDTH-1:0] rows,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  localparam int FIELD = 16;
  localparam int ENTRY = 5 * FIELD;

  function automatic int input_height(input int column);
    int height;
    height = 0;
    for (int i = 0; i < ROWS; i++) begin
      height += int'(MASK[i*WIDTH + column]);
    end
    return height;
  endfunction

  // count the stages of the Dadda sequence 2, 3, 4, 6, 9, 13, 19, 28, 42
  function automatic int stage_count();
    int tallest;
    int stages;
    int target;
    tallest = 0;
    for (int k = 0; k < WIDTH; k++) begin
      if (input_height(k) > tallest) begin
        tallest = input_height(k);
      end
    end
    stages = 0;
    target = 2;
    while (target < tallest) begin
      stages++;
      target = target * 3 / 2;
    end
    return stages;
  endfunction

  localparam int STAGES = stage_count();

  function automatic int limit(input int stage);
    int target;
    target = 2;
    for (int i = STAGES - 1; i > stage; i--) begin
      target = target * 3 / 2;
    end
    return target;
  endfunction

  // Plan every stage column by column. An entry holds the height entering
  // the stage, its full and half adders, the carries from the column below
  // and the position of the column in the stage's bit vector. The entry past
  // the last column holds the size of the vector.
  localparam int TABLE_W = (STAGES + 1) * (WIDTH + 1) * ENTRY;

  function automatic logic [TABLE_W-1:0] make_plan();
    logic [TABLE_W-1:0] table_bits;
    int height [WIDTH];
    int full;
    int half;
    int carry_in;
    int excess;
    int position;
    for (int k = 0; k < WIDTH; k++) begin
      height[k] = input_height(k);
    end
    for (int i = 0; i <= STAGES; i++) begin
      carry_in = 0;
      position = 0;
      for (int k = 0; k < WIDTH; k++) begin
        excess = height[k] + carry_in - limit(i);
        full   = (i < STAGES && excess > 0) ? excess / 2 : 0;
        half   = (i < STAGES && excess > 0) ? excess % 2 : 0;
        table_bits[(i*(WIDTH+1) + k)*ENTRY +: ENTRY] = {FIELD'(position), FIELD'(carry_in),
                                                        FIELD'(half), FIELD'(full),
                                                        FIELD'(height[k])};
        position += height[k];
        height[k] = height[k] + carry_in - 2 * full - half;
        carry_in  = full + half;
      end
      table_bits[(i*(WIDTH+1) + WIDTH)*ENTRY +: ENTRY] = {(ENTRY-FIELD)'(0), FIELD'(position)};
    end
    return table_bits;
  endfunction

  localparam logic [TABLE_W-1:0] PLAN = make_plan();

  function automatic int field(input int stage, input int column, input int index);
    return int'(PLAN[(stage*(WIDTH+1) + column)*ENTRY + index*FIELD +: FIELD]);
  endfunction

  function automatic int slot(input int row, input int column);
    int position;
    position = 0;
    for (int i = 0; i < row; i++) begin
      position += int'(MASK[i*WIDTH + column]);
    end
    return position;
  endfunction

  // gather the present bits of every column
  logic [field(0, WIDTH, 0)-1:0] gathered;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar k = 0; k < WIDTH; k++) begin : g_bit
      if (MASK[r*WIDTH + k]) begin : g_present
        assign gathered[field(0, k, 4) + slot(r, k)] = rows[r*WIDTH + k];
      end
    end
  end

  // Compress stage by stage. A column leaves its adder sums first, then its
  // unused bits, then the carries from the column below. Carries out of the
  // top column are dropped, so the result is modulo 2^WIDTH.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [field(s, WIDTH, 0)-1:0]     in_bits;
    logic [field(s + 1, WIDTH, 0)-1:0] out_bits;

    if (s == 0) begin : g_first
      assign in_bits = gathered;
    end else begin : g_next
      assign in_bits = g_stage[s-1].out_bits;
    end

    for (genvar k = 0; k < WIDTH; k++) begin : g_column
      localparam int HEIGHT = field(s, k, 0);
      localparam int FULL   = field(s, k, 1);
      localparam int HALF   = field(s, k, 2);
      localparam int IN     = field(s, k, 4);
      localparam int OUT    = field(s + 1, k, 4);
      localparam int PASS   = HEIGHT - 3 * FULL - 2 * HALF;
      localparam int UP     = (k + 1 < WIDTH) ? field(s + 1, k + 1, 4) + field(s + 1, k + 1, 0)
                                                - field(s, k + 1, 3) : 0;

      for (genvar f = 0; f < FULL; f++) begin : g_full
        logic a;
        logic b;
        logic c;
        assign a = in_bits[IN + 3*f];
        assign b = in_bits[IN + 3*f + 1];
        assign c = in_bits[IN + 3*f + 2];
        assign out_bits[OUT + f] = a ^ b ^ c;
        if (k + 1 < WIDTH) begin : g_carry
          assign out_bits[UP + f] = (a & b) | (a & c) | (b & c);
        end
      end

      for (genvar h = 0; h < HALF; h++) begin : g_half
        logic a;
        logic b;
        assign a = in_bits[IN + 3*FULL + 2*h];
        assign b = in_bits[IN + 3*FULL + 2*h + 1];
        assign out_bits[OUT + FULL + h] = a ^ b;
        if (k + 1 < WIDTH) begin : g_carry
          assign out_bits[UP + FULL + h] = a & b;
        end
      end

      for (genvar p = 0; p < PASS; p++) begin : g_pass
        assign out_bits[OUT + FULL + HALF + p] = in_bits[IN + 3*FULL + 2*HALF + p];
      end
    end
  end

  // drive the two rows out
  logic [field(STAGES, WIDTH, 0)-1:0] final_bits;

  if (STAGES == 0) begin : g_direct
    assign final_bits = gathered;
  end else begin : g_reduced
    assign final_bits = g_stage[STAGES-1].out_bits;
  end

  for (genvar k = 0; k < WIDTH; k++) begin : g_out
    localparam int HEIGHT = field(STAGES, k, 0);
    localparam int AT     = field(STAGES, k, 4);
    if (HEIGHT > 1) begin : g_two
      assign sum[k]   = final_bits[AT];
      assign carry[k] = final_bits[AT + 1];
    end else if (HEIGHT > 0) begin : g_one
      assign sum[k]   = final_bits[AT];
      assign carry[k] = 1'b0;
    end else begin : g_none
      assign sum[k]   = 1'b0;
      assign carry[k] = 1'b0;
    end
  end

endmodule
