// Sample positions, corner banks and word addresses of one lane's pixels.
module dcs_sample_address
  import dcs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic pixel_load,
  input  pixel_t pixel,
  output logic pixel_ready,

  input  logic advance,
  output request_t request,
  output logic row_done
);

  // PIXEL TERMS
  // Each column bound is kept as its own sum, so that a request needs one add and a sign test
  // for each of x0 < 0, x0 >= W, x0 + 1 < 0 and x0 + 1 >= W.
  typedef struct packed {
    logic [3:0][17:0] base;          // 16x - d, plus 16, minus 16W, plus 16 - 16W
    logic [7:0][7:0] offset_x;
    logic [7:0][4:0] offset_y;       // clamped to -16 to 15
    logic first_row;                 // y = 0
    logic last_row;                  // y + 1 = H
    logic [1:0] slot;                // ring slot of row y
    logic [3:0] shift;
    logic row_last;
  } terms_t;

  terms_t pixel_terms;
  logic [17:0] column;
  logic [17:0] width_scaled;

  assign column = {6'd0, pixel.x, 4'd0} - {{2{pixel.disparity[15]}}, pixel.disparity};
  assign width_scaled = {5'd0, pixel.width, 4'd0};

  assign pixel_terms.base[0] = column;
  assign pixel_terms.base[1] = column + 18'd16;
  assign pixel_terms.base[2] = column - width_scaled;
  assign pixel_terms.base[3] = column + 18'd16 - width_scaled;
  assign pixel_terms.offset_x = pixel.offset_x;
  assign pixel_terms.first_row = pixel.y == 10'd0;
  assign pixel_terms.last_row = pixel.y + 10'd1 == pixel.height;
  assign pixel_terms.slot = pixel.row_base + pixel.y[1:0];
  assign pixel_terms.shift = pixel.shift;
  assign pixel_terms.row_last = pixel.row_last;

  for (genvar k = 0; k < POINTS; k++) begin : g_clamp
    logic signed [5:0] raw;

    assign raw = pixel.offset_y[k];

    always_comb begin
      if (raw < -6'sd16) begin
        pixel_terms.offset_y[k] = 5'b10000;
      end else if (raw > 6'sd15) begin
        pixel_terms.offset_y[k] = 5'b01111;
      end else begin
        pixel_terms.offset_y[k] = raw[4:0];
      end
    end
  end

  // PIXEL STAGE, NEXT PIXEL
  logic next_valid;
  logic next_clock;
  terms_t next_terms;

  dcs_clock_gate u_next_gate (
    .clk(clk),
    .enable(pixel_load),
    .scan_en(scan_en),
    .gclk(next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_terms <= pixel_terms;
  end

  assign pixel_ready = !next_valid;

  // CURRENT PIXEL
  // The offsets shift down one point after each half 1 request, so point k is always at index 0.
  logic current_valid;
  logic current_clock;
  logic current_enable;
  logic current_take;
  terms_t current_terms;
  terms_t current_terms_next;
  logic [3:0] step;                  // next request: point, half
  logic request_load;
  logic last_step;

  assign request_load = current_valid && (advance || !request.valid);
  assign last_step = step == 4'd15;
  assign current_take = next_valid && (!current_valid || (request_load && last_step));
  assign current_enable = current_take || (request_load && step[0]);

  always_comb begin
    current_terms_next = current_terms;
    if (current_take) begin
      current_terms_next = next_terms;
    end else begin
      current_terms_next.offset_x = {8'd0, current_terms.offset_x[7:1]};
      current_terms_next.offset_y = {5'd0, current_terms.offset_y[7:1]};
    end
  end

  dcs_clock_gate u_current_gate (
    .clk(clk),
    .enable(current_enable),
    .scan_en(scan_en),
    .gclk(current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_terms <= current_terms_next;
  end

  // PIXEL STAGE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      current_valid <= 1'b0;
      step <= 4'd0;
    end else begin
      next_valid <= pixel_load || (next_valid && !current_take);
      current_valid <= current_take || (current_valid && !(request_load && last_step));
      step <= step + {3'd0, request_load};
    end
  end

  // A0, SAMPLE POSITION
  logic [3:0][17:0] position;        // px, px + 16, px - 16W, px + 16 - 16W
  logic [4:0] offset_y;
  logic above;                       // y0 = y - 1
  logic [1:0] slot_top;
  logic [1:0] slot_bottom;
  logic left_outside;
  logic right_outside;
  logic top_outside;
  logic bottom_outside;
  logic [7:0] column_left;
  logic [7:0] column_right;

  for (genvar j = 0; j < 4; j++) begin : g_position
    assign position[j] = current_terms.base[j] + {{10{current_terms.offset_x[0][7]}}, current_terms.offset_x[0]};
  end

  assign offset_y = current_terms.offset_y[0];
  assign above = offset_y[4];
  assign slot_top = current_terms.slot - {1'b0, above};
  assign slot_bottom = slot_top + 2'd1;

  assign column_left = position[0][11:4];
  assign column_right = position[1][11:4];
  assign left_outside = position[0][17] || !position[2][17];
  assign right_outside = position[1][17] || !position[3][17];
  assign top_outside = above && current_terms.first_row;
  assign bottom_outside = !above && current_terms.last_row;

  // A0, CORNERS
  logic [3:0][2:0] corner_bank;
  logic [3:0][7:0] corner_address;
  logic [3:0] corner_outside;

  assign corner_bank[0] = {slot_top[0], column_left[1:0]};
  assign corner_bank[1] = {slot_top[0], column_right[1:0]};
  assign corner_bank[2] = {slot_bottom[0], column_left[1:0]};
  assign corner_bank[3] = {slot_bottom[0], column_right[1:0]};
  assign corner_address[0] = {slot_top[1], column_left[7:2], step[0]};
  assign corner_address[1] = {slot_top[1], column_right[7:2], step[0]};
  assign corner_address[2] = {slot_bottom[1], column_left[7:2], step[0]};
  assign corner_address[3] = {slot_bottom[1], column_right[7:2], step[0]};
  assign corner_outside[0] = left_outside || top_outside;
  assign corner_outside[1] = right_outside || top_outside;
  assign corner_outside[2] = left_outside || bottom_outside;
  assign corner_outside[3] = right_outside || bottom_outside;

  // The arbiter's decisions drive the SRAM pins in the same cycle, so the bank decode is done
  // here and registered with the request.
  logic [BANKS-1:0] bank_needed;
  logic [BANKS-1:0][7:0] bank_address;

  always_comb begin
    bank_needed = '0;
    bank_address = '0;
    for (int i = 0; i < 4; i++) begin
      if (!corner_outside[i]) begin
        bank_needed[corner_bank[i]] = 1'b1;
        bank_address[corner_bank[i]] = corner_address[i];
      end
    end
  end

  // A0, REQUEST
  request_t request_next;

  assign request_next.valid = 1'b1;
  assign request_next.bank = corner_bank;
  assign request_next.address = corner_address;
  assign request_next.outside = corner_outside;
  assign request_next.bank_needed = bank_needed;
  assign request_next.bank_address = bank_address;
  assign request_next.fraction_x = position[0][3:0];
  assign request_next.fraction_y = offset_y[3:0];
  assign request_next.point = step[3:1];
  assign request_next.half = step[0];
  assign request_next.pixel_end = last_step;
  assign request_next.shift = current_terms.shift;

  // REQUEST REGISTER
  logic request_clock;
  logic request_row_last;
  request_t request_data;

  dcs_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .scan_en(scan_en),
    .gclk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_data <= request_next;
    request_row_last <= current_terms.row_last;
  end

  logic request_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      row_done <= 1'b0;
    end else begin
      request_valid <= (advance || !request_valid) ? current_valid : request_valid;
      row_done <= advance && request_data.pixel_end && request_row_last;
    end
  end

  always_comb begin
    request = request_data;
    request.valid = request_valid;
  end

endmodule
