// Corner word selection from the eight banks into the lanes' operand slots.
module dcs_read_crossbar
  import dcs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [1:0] grant,
  input  request_t request_a,
  input  request_t request_b,
  input  logic [BANKS-1:0][127:0] bank_data,

  output logic [1:0] operand_load,
  output operand_t operand_a,
  output operand_t operand_b
);

  request_t [1:0] request;
  operand_t [1:0] operand;

  assign request[0] = request_a;
  assign request[1] = request_b;
  assign operand_a = operand[0];
  assign operand_b = operand[1];

  for (genvar l = 0; l < 2; l++) begin : g_lane

    // A2, GRANTED REQUEST
    logic read_valid;
    logic read_clock;
    logic [3:0][2:0] read_bank;
    logic [3:0] read_outside;
    logic [3:0] read_fraction_x;
    logic [3:0] read_fraction_y;
    logic [2:0] read_point;
    logic read_half;
    logic read_pixel_end;
    logic [3:0] read_shift;

    dcs_clock_gate u_read_gate (
      .clk(clk),
      .enable(grant[l]),
      .scan_en(scan_en),
      .gclk(read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_bank <= request[l].bank;
      read_outside <= request[l].outside;
      read_fraction_x <= request[l].fraction_x;
      read_fraction_y <= request[l].fraction_y;
      read_point <= request[l].point;
      read_half <= request[l].half;
      read_pixel_end <= request[l].pixel_end;
      read_shift <= request[l].shift;
    end

    // A3, BANK SELECTS
    logic select_valid;
    logic select_clock;
    logic [3:0][BANKS-1:0] select;
    logic [3:0] select_fraction_x;
    logic [3:0] select_fraction_y;
    logic [2:0] select_point;
    logic select_half;
    logic select_pixel_end;
    logic [3:0] select_shift;

    // An outside corner keeps no select bit, so its word reads as zero.
    logic [3:0][BANKS-1:0] select_next;

    for (genvar i = 0; i < 4; i++) begin : g_decode
      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        assign select_next[i][b] = (read_bank[i] == 3'(b)) && !read_outside[i];
      end
    end

    dcs_clock_gate u_select_gate (
      .clk(clk),
      .enable(read_valid),
      .scan_en(scan_en),
      .gclk(select_clock)
    );

    always_ff @(posedge select_clock) begin
      select <= select_next;
      select_fraction_x <= read_fraction_x;
      select_fraction_y <= read_fraction_y;
      select_point <= read_point;
      select_half <= read_half;
      select_pixel_end <= read_pixel_end;
      select_shift <= read_shift;
    end

    // VALID BITS
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid <= 1'b0;
        select_valid <= 1'b0;
      end else begin
        read_valid <= grant[l];
        select_valid <= read_valid;
      end
    end

    // CORNER WORDS
    for (genvar i = 0; i < 4; i++) begin : g_corner
      always_comb begin
        operand[l].corner[i] = '0;
        for (int b = 0; b < BANKS; b++) begin
          operand[l].corner[i] |= {128{select[i][b]}} & bank_data[b];
        end
      end
    end

    assign operand[l].fraction_x = select_fraction_x;
    assign operand[l].fraction_y = select_fraction_y;
    assign operand[l].point = select_point;
    assign operand[l].half = select_half;
    assign operand[l].pixel_end = select_pixel_end;
    assign operand[l].shift = select_shift;
    assign operand_load[l] = select_valid;

  end

endmodule
