// Sizes and shared types of the correlation sampler.
package dcs_pkg;

  // SIZING
  parameter int CHANNELS_PER_CYCLE = 4;                 // 4, 8 or 16
  localparam int SUBCYCLES = 16 / CHANNELS_PER_CYCLE;   // cycles one corner word serves
  localparam int POINT_CYCLES = 32 / CHANNELS_PER_CYCLE;
  localparam int OPERAND_SLOTS = (3 + 2 * SUBCYCLES - 1) / SUBCYCLES;

  localparam int BANKS = 8;
  localparam int POINTS = 8;

  // PIXEL DESCRIPTOR, DISPATCH TO SAMPLE ADDRESS
  typedef struct packed {
    logic [7:0] x;
    logic [9:0] y;
    logic [15:0] disparity;          // signed Q12.4
    logic [7:0][7:0] offset_x;       // signed Q4.4, index k
    logic [7:0][5:0] offset_y;       // signed Q2.4 as received
    logic [8:0] width;
    logic [9:0] height;
    logic [3:0] shift;
    logic [1:0] row_base;            // running row of frame row 0, mod 4
    logic row_last;                  // last pair of its row
  } pixel_t;

  // LANE REQUEST, A0 TO A1 AND ON TO THE LANE
  typedef struct packed {
    logic valid;
    logic [3:0][2:0] bank;           // corners a, b, c, e
    logic [3:0][7:0] address;
    logic [3:0] outside;             // corner out of frame, reads zero
    logic [BANKS-1:0] bank_needed;   // banks of the corners inside the frame
    logic [BANKS-1:0][7:0] bank_address;
    logic [3:0] fraction_x;
    logic [3:0] fraction_y;
    logic [2:0] point;
    logic half;
    logic pixel_end;                 // last request of the pixel
    logic [3:0] shift;
  } request_t;

  // OPERAND SLOT CONTENTS, A3 TO THE LANE
  typedef struct packed {
    logic [3:0][127:0] corner;       // a, b, c, e
    logic [3:0] fraction_x;
    logic [3:0] fraction_y;
    logic [2:0] point;
    logic half;
    logic pixel_end;
    logic [3:0] shift;
  } operand_t;

endpackage
