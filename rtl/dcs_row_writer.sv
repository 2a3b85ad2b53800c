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

  // PORT REGISTER
  logic accept;
  logic port_valid;
  logic port_user;
  logic [127:0] port_data;
  logic port_clk;
  logic move;                        // port beat leaves this cycle

  assign accept = rf_tvalid && rf_tready;

  dcs_clock_gate u_gate_port (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= rf_tdata;
    port_user <= rf_tuser;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept || (port_valid && !move);
    end
  end

  // FRAME POSITION
  // The counters give the position of the beat in the port register. W and H are copied at the
  // frame start, because this stream can still be inside a frame whose ring entry has been released.
  logic drop;
  logic push;
  logic pop;
  logic seeking;                     // dropping beats until a tuser beat after reset
  logic [2:0] frame_count;           // frames taken since reset, mod 8
  logic [2:0] frame_count_next;
  logic frame_ready;                 // configuration of the port beat's frame is taken
  logic frame_ready_next;
  logic frame_load;
  logic [7:0] last_column;           // W - 1
  logic [9:0] last_row;              // H - 1
  logic beat_half;
  logic [7:0] beat_column;
  logic [9:0] beat_row;
  logic [3:0] beat_running_row;
  logic [3:0] running_row_next;
  logic last_column_match;
  logic beat_row_end;
  logic beat_frame_end;
  logic [8:0] frame_width;
  logic [9:0] frame_height;
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  logic settings_clk;
  logic position_clk;

  assign drop = seeking && !port_user;
  assign move = port_valid && (drop || (frame_ready && buffer_count != 2'd2));
  assign push = move && !drop;

  assign last_column_match = beat_column == last_column;
  assign beat_row_end = beat_half && last_column_match;
  assign beat_frame_end = beat_row_end && beat_row == last_row;
  assign frame_count_next = frame_count + {2'd0, push && beat_frame_end};
  assign frame_ready_next = config_count != frame_count_next;
  assign frame_load = frame_ready_next && (!frame_ready || (push && beat_frame_end));
  assign running_row_next = beat_running_row + {3'd0, push && beat_row_end};

  assign frame_width = config_width[frame_count_next[0]];
  assign frame_height = config_height[frame_count_next[0]];

  dcs_clock_gate u_gate_settings (
    .clk(clk),
    .enable(frame_load),
    .scan_en(scan_en),
    .gclk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    last_column <= frame_width[7:0] - 8'd1;
    last_row <= frame_height - 10'd1;
  end

  dcs_clock_gate u_gate_position (
    .clk(clk),
    .enable(rst || push || frame_load),
    .scan_en(scan_en),
    .gclk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst) begin
      seeking <= 1'b1;
      frame_count <= 3'd0;
      frame_ready <= 1'b0;
      beat_half <= 1'b0;
      beat_column <= 8'd0;
      beat_row <= 10'd0;
      beat_running_row <= 4'd0;
    end else begin
      if (push) begin
        seeking <= 1'b0;
      end
      frame_count <= frame_count_next;
      frame_ready <= frame_ready_next;
      beat_running_row <= running_row_next;
      if (push) begin
        beat_half <= !beat_half;
        if (beat_half) begin
          beat_column <= beat_column + 8'd1;
        end
        if (beat_row_end) begin
          beat_column <= 8'd0;
          beat_row <= beat_row + 10'd1;
        end
        if (beat_frame_end) begin
          beat_row <= 10'd0;
        end
      end
    end
  end

  // INPUT BUFFER
  logic [1:0][137:0] buffer_entry;   // {tdata, column, half, row end}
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
      entry <= {port_data, beat_column, beat_half, beat_row_end};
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

  // PORT READY
  // tready rises only when the beat that will sit in the port register next cycle is sure to leave
  // it in that cycle, the configuration of the frame of the beat after it has been taken, and that
  // beat belongs to a running row R with R <= rows_done + 2 (its ring slot is free). Both outcomes
  // are prepared from registers, so the port inputs reach this register only through the accept AND
  // and one select.
  logic [3:0] rows_done;
  logic held;                        // port beat stays for the next cycle
  logic next_row_end;                // beat in the port next cycle ends its row
  logic next_frame_end;              // same, ends its frame
  logic after_ready;                 // configuration taken for the frame of the beat after it
  logic [3:0] pending_empty;         // running row after an empty port, less rows done
  logic [3:0] pending_full;          // same, after the beat in the port next cycle
  logic ready_holding;
  logic ready_taking;

  assign held = port_valid && !move;
  assign next_row_end = last_column_match && (beat_half ^ push);
  assign next_frame_end = next_row_end && beat_row == last_row;
  assign after_ready = next_frame_end ? config_count != frame_count_next + 3'd1 : frame_ready_next;
  assign pending_empty = running_row_next - rows_done;
  assign pending_full = pending_empty + {3'd0, next_row_end};

  assign ready_holding = held ? buffer_count_next != 2'd2 && after_ready && pending_full < 4'd3
                              : frame_ready_next && pending_empty < 4'd3;
  assign ready_taking = buffer_count_next != 2'd2 && after_ready && pending_full < 4'd3;

  // The port reset clears tready one cycle ahead of the logic reset.
  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      rf_tready <= 1'b0;
    end else if (accept) begin
      rf_tready <= ready_taking;
    end else begin
      rf_tready <= ready_holding;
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
