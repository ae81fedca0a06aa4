// Four-state SRAM models

`timescale 1ns/1ps

// Every word starts unknown, so a read of a word never written returns X. An
// unknown enable or address makes the words it could reach unknown, and a
// disabled port keeps its last output, as the testbench models do.

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];
  integer     word;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin

      // write, or spoil what an unknown write could reach
      if (we_in === 1'b1 && ce_in === 1'b1 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= merge(mem[addr_in], wd_in);
      end else if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {128{1'bx}};
        end
      end

      // read the word held before the edge
      if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
        rd_out <= mem[addr_in];
      end else if (^addr_in !== 1'bx) begin
        rd_out <= merge(rd_out, mem[addr_in]);
      end else begin
        rd_out <= {128{1'bx}};
      end
    end
  end

  // keep the bits on which both candidates agree
  function [127:0] merge(input [127:0] first, input [127:0] second);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin
        merge[bit_index] = (first[bit_index] === second[bit_index]) ? first[bit_index] : 1'bx;
      end
    end
  endfunction

endmodule

module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  reg [63:0] written;
  integer    word;

  // masked write
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (^waddr_in !== 1'bx) begin
        written = masked(mem[waddr_in], wdata_in, wmask_in);
        mem[waddr_in] <= (wen_in === 1'b1) ? written : merge(mem[waddr_in], written);
      end else begin
        for (word = 0; word < 128; word = word + 1) begin
          mem[word] <= {64{1'bx}};
        end
      end
    end
  end

  // registered read of the word held before the edge
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (^raddr_in === 1'bx) begin
        rdata_out <= {64{1'bx}};
      end else if (ren_in === 1'b1) begin
        rdata_out <= mem[raddr_in];
      end else begin
        rdata_out <= merge(rdata_out, mem[raddr_in]);
      end
    end
  end

  // take each data bit whose mask bit is set, and spoil it where the mask is unknown
  function [63:0] masked(input [63:0] old, input [63:0] data, input [63:0] mask);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        case (mask[bit_index])
          1'b1: masked[bit_index] = data[bit_index];
          1'b0: masked[bit_index] = old[bit_index];
          default: masked[bit_index] = (old[bit_index] === data[bit_index]) ? old[bit_index] : 1'bx;
        endcase
      end
    end
  endfunction

  function [63:0] merge(input [63:0] first, input [63:0] second);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        merge[bit_index] = (first[bit_index] === second[bit_index]) ? first[bit_index] : 1'bx;
      end
    end
  endfunction

endmodule
