// One linear interpolation step, 16 near + (far - near) fraction, plus a constant.
module dcs_lane_interpolate #(
  parameter int WIDTH = 12,          // result width, wide enough for the exact value
  parameter int IN_WIDTH = 8,
  parameter int OFFSET = 0
) (
  input  logic [IN_WIDTH-1:0] near,
  input  logic [IN_WIDTH-1:0] far,
  input  logic [3:0] fraction,
  output logic [WIDTH-1:0] result
);

  logic [WIDTH-1:0] near_extended;
  logic [WIDTH-1:0] far_extended;
  logic [WIDTH-1:0] difference;

  assign near_extended = {{(WIDTH - IN_WIDTH){near[IN_WIDTH-1]}}, near};
  assign far_extended = {{(WIDTH - IN_WIDTH){far[IN_WIDTH-1]}}, far};
  assign difference = far_extended - near_extended;

  // The exact result fits WIDTH bits as a signed value, so every term is taken modulo 2^WIDTH.
  assign result = {near_extended[WIDTH-5:0], 4'd0} + difference * WIDTH'(fraction) + WIDTH'(OFFSET);

endmodule
