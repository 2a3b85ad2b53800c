// Pixel pair dispatch under the row rules.
module dcs_dispatch
  import dcs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic offset_valid,
  output logic offset_ready,
  input  logic [127:0] offset_a,
  input  logic [127:0] offset_b,

  input  logic [2:0] config_count,
  input  logic [1:0][8:0] config_width,
  input  logic [1:0][9:0] config_height,
  input  logic [1:0][3:0] config_shift,
  output logic config_release,

  input  logic [3:0] rows_written,

  output logic pair_valid,
  input  logic pair_ready,
  output pixel_t pixel_a,
  output pixel_t pixel_b
);

  // FRAME SETTINGS
  logic [2:0] frame_count;           // frames dispatched since reset, mod 8
  logic frame_ready;                 // settings of the current frame are loaded
  logic frame_open;
  logic [8:0] frame_width;
  logic [9:0] frame_height;
  logic [8:0] width;
  logic [9:0] height;
  logic [3:0] shift;
  logic [5:0] last_group;            // W / 4 - 1
  logic [9:0] last_row;              // H - 1
  logic settings_clk;

  assign frame_open = !frame_ready && config_count != frame_count;

  assign frame_width = config_width[frame_count[0]];
  assign frame_height = config_height[frame_count[0]];

  dcs_clock_gate u_gate_settings (
    .clk(clk),
    .enable(frame_open),
    .scan_en(scan_en),
    .gclk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    width <= frame_width;
    height <= frame_height;
    shift <= config_shift[frame_count[0]];
    last_group <= frame_width[7:2] - 6'd1;
    last_row <= frame_height - 10'd1;
  end

  // POSITION
  logic pair_load;
  logic pair_second;                 // pixels 4n+1 and 4n+3
  logic [5:0] group;
  logic [9:0] row;
  logic [3:0] running_row;
  logic [1:0] row_base;
  logic group_last;
  logic row_last;
  logic row_end;
  logic frame_end;
  logic position_clk;

  assign pair_load = pair_valid && pair_ready;
  assign group_last = group == last_group;
  assign row_last = pair_second && group_last;
  assign row_end = pair_load && row_last;
  assign frame_end = row_end && row == last_row;

  dcs_clock_gate u_gate_position (
    .clk(clk),
    .enable(rst || pair_load || frame_open),
    .scan_en(scan_en),
    .gclk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst) begin
      frame_count <= 3'd0;
      frame_ready <= 1'b0;
      pair_second <= 1'b0;
      group <= 6'd0;
      row <= 10'd0;
      running_row <= 4'd0;
      row_base <= 2'd0;
    end else if (frame_open) begin
      frame_ready <= 1'b1;
    end else if (pair_load) begin
      pair_second <= !pair_second;
      if (pair_second) begin
        group <= group + 6'd1;
      end
      if (row_end) begin
        group <= 6'd0;
        row <= row + 10'd1;
        running_row <= running_row + 4'd1;
      end
      if (frame_end) begin
        frame_count <= frame_count + 3'd1;
        frame_ready <= 1'b0;
        row <= 10'd0;
        row_base <= running_row[1:0] + 2'd1;
      end
    end
  end

  // ROW RULE
  // The rule is registered, so it is forced low for one cycle after a row ends and then
  // evaluated for the new row. Rows written only grow, so a late count just delays a pair.
  logic [3:0] rows_ahead;            // complete rows at or beyond the current running row
  logic rows_below_ready;
  logic rows_last_ready;
  logic rule_met;

  assign rows_ahead = rows_written - running_row;
  assign rows_below_ready = !rows_ahead[3] && rows_ahead[2:1] != 2'b00;
  assign rows_last_ready = !rows_ahead[3] && rows_ahead[2:0] != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rule_met <= 1'b0;
      config_release <= 1'b0;
    end else begin
      rule_met <= frame_ready && !row_end && (rows_below_ready || (row == last_row && rows_last_ready));
      config_release <= frame_end;
    end
  end

  // PAIR HANDSHAKE
  assign pair_valid = offset_valid && rule_met;
  assign offset_ready = pair_ready && rule_met;

  // PIXEL DESCRIPTORS
  assign pixel_a.x = {group, 1'b0, pair_second};
  assign pixel_b.x = {group, 1'b1, pair_second};
  assign pixel_a.y = row;
  assign pixel_b.y = row;
  assign pixel_a.disparity = offset_a[15:0];
  assign pixel_b.disparity = offset_b[15:0];
  assign pixel_a.offset_x = offset_a[79:16];
  assign pixel_b.offset_x = offset_b[79:16];
  assign pixel_a.offset_y = offset_a[127:80];
  assign pixel_b.offset_y = offset_b[127:80];
  assign pixel_a.width = width;
  assign pixel_b.width = width;
  assign pixel_a.height = height;
  assign pixel_b.height = height;
  assign pixel_a.shift = shift;
  assign pixel_b.shift = shift;
  assign pixel_a.row_base = row_base;
  assign pixel_b.row_base = row_base;
  assign pixel_a.row_last = row_last;
  assign pixel_b.row_last = row_last;

endmodule
