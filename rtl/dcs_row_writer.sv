// Right-row writer that stages each beat at its bank and counts complete rows.
module dcs_row_writer
  import dcs_pkg::*;
(
  input  logic clk,
  input  logic rst_port,
  input  logic rst,
  input  logic scan_en,

  input  logic rf_tvalid,
  output logic rf_tready,
  input  logic [127:0] rf_tdata,
  input  logic rf_tuser,

  input  logic [2:0] config_count,
  input  logic [1:0][8:0] config_width,
  input  logic [1:0][9:0] config_height,

  input  logic row_reads_done,
  input  logic [BANKS-1:0] stage_full,
  output logic [BANKS-1:0] stage_load,
  output logic [7:0] stage_address,
  output logic [127:0] stage_data,
  output logic writer_urgent,
  output logic [3:0] rows_written
);

  // PORT COUNT
  // Beats are counted as they are accepted, so tready can be held low ahead of the first beat of
  // a frame until its configuration has been taken, and ahead of the first beat of a row until
  // the ring slot of that row is free.
  logic accept;
  logic push;
  logic pop;
  logic seeking;                     // dropping beats until a tuser beat after reset
  logic [2:0] frame_count;           // frames accepted since reset, mod 8
  logic frame_ready;                 // configuration of the port's frame is taken
  logic frame_open;
  logic frame_ready_next;
  logic [7:0] last_column;           // W - 1
  logic [9:0] last_row;              // H - 1
  logic port_half;
  logic [7:0] port_column;
  logic [9:0] port_row;
  logic [3:0] port_running_row;
  logic [3:0] rows_done;
  logic [3:0] rows_pending;          // running row at the port less rows whose reads are done
  logic row_allowed_next;
  logic port_row_end;
  logic port_frame_end;
  logic [8:0] frame_width;
  logic [9:0] frame_height;
  logic settings_clk;
  logic port_clk;

  assign accept = rf_tvalid && rf_tready;
  assign push = accept && (!seeking || rf_tuser);
  assign frame_open = !frame_ready && config_count != frame_count;
  assign port_row_end = port_half && port_column == last_column;
  assign port_frame_end = port_row_end && port_row == last_row;
  assign frame_ready_next = frame_open || (frame_ready && !(push && port_frame_end));

  // Running row R is accepted only while R <= rows_done + 2, which frees the slot of row R - 4.
  assign rows_pending = port_running_row - rows_done;
  assign row_allowed_next = (push && port_row_end) ? rows_pending < 4'd2 : rows_pending < 4'd3;

  assign frame_width = config_width[frame_count[0]];
  assign frame_height = config_height[frame_count[0]];

  dcs_clock_gate u_gate_settings (
    .clk(clk),
    .enable(frame_open),
    .scan_en(scan_en),
    .gclk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    last_column <= frame_width[7:0] - 8'd1;
    last_row <= frame_height - 10'd1;
  end

  dcs_clock_gate u_gate_port (
    .clk(clk),
    .enable(rst || push || frame_open),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      seeking <= 1'b1;
      frame_count <= 3'd0;
      frame_ready <= 1'b0;
      port_half <= 1'b0;
      port_column <= 8'd0;
      port_row <= 10'd0;
      port_running_row <= 4'd0;
    end else begin
      frame_ready <= frame_ready_next;
      if (push) begin
        seeking <= 1'b0;
        port_half <= !port_half;
        if (port_half) begin
          port_column <= port_column + 8'd1;
        end
        if (port_row_end) begin
          port_column <= 8'd0;
          port_row <= port_row + 10'd1;
          port_running_row <= port_running_row + 4'd1;
        end
        if (port_frame_end) begin
          port_row <= 10'd0;
          frame_count <= frame_count + 3'd1;
        end
      end
    end
  end

  // INPUT BUFFER
  logic [1:0][137:0] buffer_entry;   // {tdata, column, half, row end}
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  logic buffer_head;
  logic buffer_tail;
  logic head_valid;
  logic [7:0] column;
  logic half;
  logic row_end;

  assign head_valid = buffer_count != 2'd0;
  assign {stage_data, column, half, row_end} = buffer_entry[buffer_head];
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;
    logic entry_load;
    logic [137:0] entry;

    assign entry_load = push && buffer_tail == e;

    dcs_clock_gate u_gate_entry (
      .clk(clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {rf_tdata, port_column, port_half, port_row_end};
    end

    assign buffer_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_head <= buffer_head ^ pop;
      buffer_tail <= buffer_tail ^ push;
    end
  end

  // The port reset clears tready one cycle ahead of the logic reset.
  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      rf_tready <= 1'b0;
    end else begin
      rf_tready <= buffer_count_next != 2'd2 && frame_ready_next && row_allowed_next;
    end
  end

  // BEAT PLACEMENT
  logic [2:0] bank;
  logic closing;                     // last beat of the row staged, not yet written
  logic [3:0] closing_banks;
  logic row_complete;
  logic stage;

  assign bank = {rows_written[0], column[1:0]};
  assign stage_address = {rows_written[1], column[7:2], half};

  assign closing_banks = rows_written[0] ? stage_full[7:4] : stage_full[3:0];
  assign row_complete = closing && closing_banks == 4'd0;

  assign stage = head_valid && !closing && !stage_full[bank];
  assign pop = stage;

  for (genvar b = 0; b < BANKS; b++) begin : g_load
    assign stage_load[b] = stage && bank == b;
  end

  logic row_clk;

  dcs_clock_gate u_gate_row (
    .clk(clk),
    .enable(rst || (stage && row_end) || row_complete),
    .scan_en(scan_en),
    .gclk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      closing <= 1'b0;
      rows_written <= 4'd0;
    end else if (row_complete) begin
      closing <= 1'b0;
      rows_written <= rows_written + 4'd1;
    end else if (stage && row_end) begin
      closing <= 1'b1;
    end
  end

  // READS DONE
  logic done_clk;

  dcs_clock_gate u_gate_done (
    .clk(clk),
    .enable(rst || row_reads_done),
    .scan_en(scan_en),
    .gclk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (rst) begin
      rows_done <= 4'd0;
    end else if (row_reads_done) begin
      rows_done <= rows_done + 4'd1;
    end
  end

  // URGENCY
  // A beat of the next row that waits for the closing row also counts, so the closing row is
  // flushed ahead of the lanes and the row count that dispatch waits for is not delayed.
  always_ff @(posedge clk) begin
    if (rst) begin
      writer_urgent <= 1'b0;
    end else begin
      writer_urgent <= head_valid && (closing || stage_full[bank]);
    end
  end

endmodule
