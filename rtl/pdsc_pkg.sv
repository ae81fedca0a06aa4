// Pohang-DSC shared constants

package pdsc_pkg;

  // line memory
  localparam int SLOTS = 16;
  localparam int BANKS = 4;
  localparam int BANK_WORD = 128;
  localparam int BANK_ADDR = 8;

  // stored-line and angle widths
  localparam int LINE_W = 12;
  localparam int ACC_W = 20;
  localparam int RECIP_W = 20;
  localparam int FID_W = 2;

  // correction table
  localparam int SECTORS = 16;
  localparam int CORR_W = 12;
  localparam int TABLE_W = SECTORS * CORR_W;

  // raster configuration
  localparam int W8_W = 8;
  localparam int RPIX_W = 5;
  localparam int R0_W = 17;
  localparam int DSCALE_W = 16;
  localparam int TIMEOUT_W = 16;
  localparam int COORD_W = 10;

  // frame context seen by the lanes: {fid, dscale, r0, w8, a0, table}
  localparam int CTX_W = FID_W + DSCALE_W + R0_W + W8_W + ACC_W + TABLE_W;

  // configuration and status words carried by the ring
  localparam int CFG_W = 104;
  localparam int STATUS_W = 50;

endpackage
