// Line memory

module pdsc_lmem
  import pdsc_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               cw_valid,
  input  logic [3:0]                         cw_slot,
  input  logic [5:0]                         cw_word,
  input  logic [BANK_WORD-1:0]               cw_data,
  input  logic                               cl_valid,
  input  logic                               cl_good,
  input  logic [15:0]                        cl_stamp,
  input  logic                               cl_frame,

  input  logic [N_LANES-1:0]                 rq_valid,
  input  logic [N_LANES*BANKS-1:0]           rq_bank,
  input  logic [N_LANES*BANKS*BANK_ADDR-1:0] rq_addr,
  output logic [N_LANES-1:0]                 rq_grant,
  output logic [N_LANES*BANKS-1:0]           rq_spare,
  output logic [BANKS*BANK_WORD-1:0]         rd_data,
  output logic [BANKS*BANK_WORD-1:0]         sp_data,

  output logic [SLOTS-1:0]                   sl_valid,
  output logic [SLOTS*ACC_W-1:0]             sl_acc,
  output logic [SLOTS*RECIP_W-1:0]           sl_recip,
  output logic [SLOTS-1:0]                   sl_mark,
  output logic [SLOTS*FID_W-1:0]             sl_fid,
  output logic [LINE_W-1:0]                  lc_count,
  output logic                               lc_valid,
  input  logic                               rel_valid,
  output logic                               busy
);

  localparam int FIFO_DEPTH = 4;

  logic [BANKS-1:0]     write_first;
  logic [BANKS-1:0]     write_go;
  logic [BANKS-1:0]     write_push;
  logic [2:0]           fifo_count [BANKS];
  logic [2:0]           fifo_count_next [BANKS];
  logic [BANK_ADDR-1:0] fifo_addr [BANKS];
  logic [BANK_WORD-1:0] fifo_data [BANKS];

  // queue the writes of each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_fifo
    logic [BANK_ADDR-1:0] addr_mem [FIFO_DEPTH];
    logic [BANK_WORD-1:0] data_mem [FIFO_DEPTH];
    logic [1:0]           wptr;
    logic [1:0]           rptr;

    assign write_push[b]      = cw_valid & ({cw_slot[0], cw_word[0]} == 2'(b));
    assign fifo_count_next[b] = fifo_count[b] + {2'b00, write_push[b]} - {2'b00, write_go[b]};

    always_ff @(posedge clk) begin
      if (write_push[b]) begin
        addr_mem[wptr] <= {cw_slot[3:1], cw_word[5:1]};
        data_mem[wptr] <= cw_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wptr          <= '0;
        rptr          <= '0;
        fifo_count[b] <= '0;
      end else begin
        wptr          <= wptr + {1'b0, write_push[b]};
        rptr          <= rptr + {1'b0, write_go[b]};
        fifo_count[b] <= fifo_count_next[b];
      end
    end

    // Keep the oldest word in a register of its own, so that the bank's
    // write pins are driven from a flop and not through the pointer mux.
    // It loads the next word on a write, or the arriving word when empty.
    logic [1:0]           rptr_ahead;
    logic                 head_load;
    logic [BANK_ADDR-1:0] head_addr;
    logic [BANK_WORD-1:0] head_data;

    assign rptr_ahead = rptr + 2'd1;
    assign head_load  = write_go[b] | (fifo_count[b] == 3'd0);

    always_ff @(posedge clk) begin
      if (head_load) begin
        if (write_first[b]) begin
          head_addr <= addr_mem[rptr_ahead];
          head_data <= data_mem[rptr_ahead];
        end else begin
          head_addr <= {cw_slot[3:1], cw_word[5:1]};
          head_data <= cw_data;
        end
      end
    end

    assign fifo_addr[b] = head_addr;
    assign fifo_data[b] = head_data;

    // give the bank to a write holding two words or more
    assign write_first[b] = fifo_count[b] >= 3'd2;
  end

  // The lane that lost the last address clash goes first, the others follow
  // in index order. A lane is granted when none of its banks is taken by a
  // write or by a granted lane at another address.
  logic [N_LANES-1:0]   favoured;
  logic [N_LANES-1:0]   loser;
  logic [BANKS-1:0]     bank_taken;
  logic [BANK_ADDR-1:0] bank_addr [BANKS];

  always_comb begin
    rq_grant   = '0;
    loser      = '0;
    bank_taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b] = '0;
    end

    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < N_LANES; i++) begin
        logic fits;
        logic clash;

        fits  = rq_valid[i] & (favoured[i] == (pass == 0));
        clash = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (rq_bank[i*BANKS + b] && !rq_spare[i*BANKS + b]) begin
            if (write_first[b]) begin
              fits = 1'b0;
            end
            if (bank_taken[b] && (bank_addr[b] != rq_addr[(i*BANKS + b)*BANK_ADDR +: BANK_ADDR])) begin
              clash = 1'b1;
            end
          end
        end

        if (fits && !clash) begin
          rq_grant[i] = 1'b1;
          for (int b = 0; b < BANKS; b++) begin
            if (rq_bank[i*BANKS + b] && !rq_spare[i*BANKS + b]) begin
              bank_taken[b] = 1'b1;
              bank_addr[b]  = rq_addr[(i*BANKS + b)*BANK_ADDR +: BANK_ADDR];
            end
          end
        end

        if (fits && clash && (loser == '0)) begin
          loser[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      favoured <= N_LANES'(1);
    end else if (loser != '0) begin
      favoured <= loser;
    end
  end

  // drive the banks
  logic [BANKS-1:0]     bank_ce;
  logic [BANK_ADDR-1:0] bank_address [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_port
    assign write_go[b]     = (fifo_count[b] != 3'd0) & (write_first[b] | ~bank_taken[b]);
    assign bank_ce[b]      = bank_taken[b] | write_go[b];
    assign bank_address[b] = write_go[b] ? fifo_addr[b] : bank_addr[b];
  end

  // With two or more lanes each bank keeps the last word it returned in a
  // spare register. A lane whose word is the one the spare will hold when the
  // lane captures takes it from there, which leaves the bank to a lane that
  // needs another address.
  if (N_LANES > 1) begin : g_spare
    logic [BANKS-1:0]     read_last;
    logic [BANKS-1:0]     write_last;
    logic [BANK_ADDR-1:0] read_addr [BANKS];
    logic [BANKS-1:0]     held_ok;
    logic [BANK_ADDR-1:0] held_addr [BANKS];
    logic [BANKS-1:0]     spare_ok;
    logic [BANK_ADDR-1:0] spare_addr [BANKS];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (rst) begin
          read_last[b]  <= 1'b0;
          write_last[b] <= 1'b0;
          held_ok[b]    <= 1'b0;
        end else begin
          read_last[b]  <= bank_taken[b];
          write_last[b] <= write_go[b];
          held_ok[b]    <= spare_ok[b];
        end
      end

      always_ff @(posedge clk) begin
        read_addr[b] <= bank_addr[b];
        held_addr[b] <= spare_addr[b];
        if (read_last[b]) begin
          sp_data[b*BANK_WORD +: BANK_WORD] <= rd_data[b*BANK_WORD +: BANK_WORD];
        end
      end

      // drop the spare once its bank is written
      assign spare_ok[b]   = read_last[b] | (held_ok[b] & ~write_last[b]);
      assign spare_addr[b] = read_last[b] ? read_addr[b] : held_addr[b];

      for (genvar i = 0; i < N_LANES; i++) begin : g_hit
        assign rq_spare[i*BANKS + b] = rq_bank[i*BANKS + b] & spare_ok[b]
                                     & (rq_addr[(i*BANKS + b)*BANK_ADDR +: BANK_ADDR] == spare_addr[b]);
      end
    end
  end else begin : g_no_spare
    assign rq_spare = '0;
    assign sp_data  = '0;
  end

  pdsc_ram256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (write_go[0]),
    .addr  (bank_address[0]),
    .wdata (fifo_data[0]),
    .rdata (rd_data[0*BANK_WORD +: BANK_WORD])
  );

  pdsc_ram256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (write_go[1]),
    .addr  (bank_address[1]),
    .wdata (fifo_data[1]),
    .rdata (rd_data[1*BANK_WORD +: BANK_WORD])
  );

  pdsc_ram256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (write_go[2]),
    .addr  (bank_address[2]),
    .wdata (fifo_data[2]),
    .rdata (rd_data[2*BANK_WORD +: BANK_WORD])
  );

  pdsc_ram256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (write_go[3]),
    .addr  (bank_address[3]),
    .wdata (fifo_data[3]),
    .rdata (rd_data[3*BANK_WORD +: BANK_WORD])
  );

  // The fields of a good line are fixed at its end. Its commit waits for the
  // reciprocal and for its words to leave the FIFOs, and it is always done
  // before the next line ends, because a line takes 128 cycles.
  logic             first_line;
  logic [15:0]      last_stamp;
  logic [ACC_W-1:0] last_acc;
  logic [FID_W-1:0] frame_count;
  logic             line_end;
  logic [15:0]      step;
  logic [FID_W-1:0] line_fid;

  assign line_end = cl_valid & cl_good;
  assign step     = cl_stamp - last_stamp;
  assign line_fid = frame_count + {1'b0, cl_frame};

  logic             pending;
  logic             pending_mark;
  logic [FID_W-1:0] pending_fid;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_line  <= 1'b1;
      frame_count <= '0;
    end else if (line_end) begin
      first_line  <= 1'b0;
      frame_count <= line_fid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_end) begin
      last_stamp   <= cl_stamp;
      last_acc     <= first_line ? {4'h0, cl_stamp} : last_acc + {4'h0, step};
      pending_mark <= cl_frame;
      pending_fid  <= line_fid;
    end
  end

  // Divide 2^24 by the interval, one quotient bit a cycle. Intervals of 16
  // or less, and the first line's 0, give the saturated value instead.
  logic [4:0]         div_left;
  logic [15:0]        div_rem;
  logic [15:0]        div_step;
  logic [RECIP_W-1:0] div_quot;
  logic               div_sat;
  logic [16:0]        div_trial;

  assign div_trial = {div_rem, 1'b0} - {1'b0, div_step};

  always_ff @(posedge clk) begin
    if (rst) begin
      div_left <= '0;
    end else if (line_end) begin
      div_left <= 5'd20;
    end else if (div_left != 5'd0) begin
      div_left <= div_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_end) begin
      div_step <= first_line ? 16'd0 : step;
      div_sat  <= first_line | (step <= 16'd16);
      div_rem  <= 16'd16;
      div_quot <= '0;
    end else if (div_left != 5'd0) begin
      div_rem  <= div_trial[16] ? {div_rem[14:0], 1'b0} : div_trial[15:0];
      div_quot <= {div_quot[RECIP_W-2:0], ~div_trial[16]};
    end
  end

  // count the words of the line still queued at its end
  logic [2:0] ahead [BANKS];
  logic       words_in;

  for (genvar b = 0; b < BANKS; b++) begin : g_ahead
    always_ff @(posedge clk) begin
      if (rst) begin
        ahead[b] <= '0;
      end else if (line_end) begin
        ahead[b] <= fifo_count_next[b];
      end else if (write_go[b] && (ahead[b] != 3'd0)) begin
        ahead[b] <= ahead[b] - 3'd1;
      end
    end
  end

  always_comb begin
    words_in = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      words_in = words_in & (ahead[b] == 3'd0);
    end
  end

  // commit into slot lc_count mod 16, release the oldest slot
  logic               commit;
  logic [3:0]         new_slot;
  logic [3:0]         oldest;
  logic [RECIP_W-1:0] recip;

  assign commit   = pending & (div_left == 5'd0) & words_in;
  assign new_slot = lc_count[3:0];
  assign recip    = div_sat ? {RECIP_W{1'b1}} : div_quot;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (line_end) begin
      pending <= 1'b1;
    end else if (commit) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lc_count <= '0;
      lc_valid <= 1'b0;
      oldest   <= '0;
      sl_valid <= '0;
    end else begin
      lc_valid <= commit;
      if (commit) begin
        lc_count <= lc_count + 1'b1;
      end
      if (rel_valid) begin
        oldest <= oldest + 1'b1;
      end
      for (int t = 0; t < SLOTS; t++) begin
        if (commit && (new_slot == 4'(t))) begin
          sl_valid[t] <= 1'b1;
        end else if (rel_valid && (oldest == 4'(t))) begin
          sl_valid[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < SLOTS; t++) begin
      if (commit && (new_slot == 4'(t))) begin
        sl_acc[t*ACC_W +: ACC_W]       <= last_acc;
        sl_recip[t*RECIP_W +: RECIP_W] <= recip;
        sl_mark[t]                     <= pending_mark;
        sl_fid[t*FID_W +: FID_W]       <= pending_fid;
      end
    end
  end

  // hold the clock for the edge that ends the lc_valid pulse
  assign busy = pending | lc_valid
              | (fifo_count[0] != 3'd0) | (fifo_count[1] != 3'd0)
              | (fifo_count[2] != 3'd0) | (fifo_count[3] != 3'd0);

endmodule
