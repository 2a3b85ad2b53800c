// Left-feature ingress with the left queue and the vector streams to both lanes.
module dcs_left_ingress (
  input  logic clk,
  input  logic rst_port,
  input  logic rst,
  input  logic scan_en,

  input  logic lf_tvalid,
  output logic lf_tready,
  input  logic [127:0] lf_tdata,
  input  logic lf_tuser,

  input  logic [2:0] config_count,
  input  logic [1:0][8:0] config_width,
  input  logic [1:0][9:0] config_height,

  output logic [1:0] vector_valid,
  input  logic [1:0] vector_ready,
  output logic [1:0][63:0] vector_data
);

  // PORT REGISTER
  logic accept;
  logic port_valid;
  logic port_user;
  logic [127:0] port_data;
  logic port_clk;
  logic move;                        // port beat leaves this cycle

  assign accept = lf_tvalid && lf_tready;

  dcs_clock_gate u_gate_port (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= lf_tdata;
    port_user <= lf_tuser;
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
  logic frame_end;
  logic [7:0] last_column;           // W - 1
  logic [9:0] last_row;              // H - 1
  logic beat_half;
  logic [7:0] beat_column;
  logic [9:0] beat_row;
  logic [8:0] frame_width;
  logic [9:0] frame_height;
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  logic settings_clk;
  logic position_clk;

  assign drop = seeking && !port_user;
  assign move = port_valid && (drop || (frame_ready && buffer_count != 2'd2));
  assign push = move && !drop;

  assign frame_end = beat_half && beat_column == last_column && beat_row == last_row;
  assign frame_count_next = frame_count + {2'd0, push && frame_end};
  assign frame_ready_next = config_count != frame_count_next;
  assign frame_load = frame_ready_next && (!frame_ready || (push && frame_end));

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
    end else begin
      if (push) begin
        seeking <= 1'b0;
      end
      frame_count <= frame_count_next;
      frame_ready <= frame_ready_next;
      if (push) begin
        beat_half <= !beat_half;
        if (beat_half) begin
          beat_column <= beat_column + 8'd1;
        end
        if (beat_half && beat_column == last_column) begin
          beat_column <= 8'd0;
          beat_row <= beat_row + 10'd1;
        end
        if (frame_end) begin
          beat_row <= 10'd0;
        end
      end
    end
  end

  // INPUT BUFFER
  logic [1:0][127:0] buffer_entry;
  logic buffer_head;
  logic buffer_tail;
  logic head_valid;
  logic [127:0] head_data;

  assign head_valid = buffer_count != 2'd0;
  assign head_data = buffer_entry[buffer_head];
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;
    logic entry_load;
    logic [127:0] entry;

    assign entry_load = push && buffer_tail == e;

    dcs_clock_gate u_gate_entry (
      .clk(clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= port_data;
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
  // it in that cycle, and the configuration of the frame of the beat after it has been taken. Both
  // outcomes are prepared from registers, so the port inputs reach this register only through the
  // accept AND and one select.
  logic held;                        // port beat stays for the next cycle
  logic next_frame_end;              // beat in the port next cycle ends its frame
  logic after_ready;                 // configuration taken for the frame of the beat after it
  logic ready_holding;
  logic ready_taking;

  assign held = port_valid && !move;
  assign next_frame_end = beat_column == last_column && beat_row == last_row && (beat_half ^ push);
  assign after_ready = next_frame_end ? config_count != frame_count_next + 3'd1 : frame_ready_next;

  assign ready_holding = held ? buffer_count_next != 2'd2 && after_ready : frame_ready_next;
  assign ready_taking = buffer_count_next != 2'd2 && after_ready;

  // The port reset clears tready one cycle ahead of the logic reset.
  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      lf_tready <= 1'b0;
    end else if (accept) begin
      lf_tready <= ready_taking;
    end else begin
      lf_tready <= ready_holding;
    end
  end

  // PIXEL ASSEMBLY
  logic second;                      // head is channels 16 to 31 of its pixel
  logic first_take;
  logic write_request;
  logic serve_write;
  logic [127:0] first_half;
  logic half_clk;

  assign first_take = head_valid && !second;
  assign pop = first_take || serve_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
    end else begin
      second <= second ^ pop;
    end
  end

  dcs_clock_gate u_gate_half (
    .clk(clk),
    .enable(first_take),
    .scan_en(scan_en),
    .gclk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    first_half <= head_data;
  end

  // QUEUE ARBITRATION
  logic [6:0] queued;                // pixels written and not yet read
  logic [5:0] write_slot;
  logic [5:0] read_slot;
  logic read_lane;                   // pixels 4n, 4n+1 to lane A, 4n+2, 4n+3 to lane B
  logic read_request;
  logic serve_read;
  logic prefer_read;                 // alternate when both sides wait
  logic landing;
  logic landing_lane;
  logic [1:0] lane_free;
  logic [255:0] queue_read_data;

  assign write_request = head_valid && second && !queued[6];
  assign read_lane = read_slot[1];

  // A lane register takes a new vector only once it is empty and no read for it is in flight.
  for (genvar l = 0; l < 2; l++) begin : g_free
    logic landing_here;

    assign landing_here = landing && landing_lane == l;
    assign lane_free[l] = !vector_valid[l] && !landing_here;
  end

  assign read_request = queued != 7'd0 && lane_free[read_lane];
  assign serve_read = read_request && (!write_request || prefer_read);
  assign serve_write = write_request && !serve_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_read <= 1'b0;
      landing <= 1'b0;
      landing_lane <= 1'b0;
    end else begin
      prefer_read <= serve_write || (prefer_read && !serve_read);
      landing <= serve_read;
      landing_lane <= read_lane;
    end
  end

  logic pointer_clk;

  dcs_clock_gate u_gate_pointer (
    .clk(clk),
    .enable(rst || serve_write || serve_read),
    .scan_en(scan_en),
    .gclk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_slot <= 6'd0;
      read_slot <= 6'd0;
      queued <= 7'd0;
    end else begin
      if (serve_write) begin
        write_slot <= write_slot + 6'd1;
        queued <= queued + 7'd1;
      end
      if (serve_read) begin
        read_slot <= read_slot + 6'd1;
        queued <= queued - 7'd1;
      end
    end
  end

  // LEFT QUEUE
  dcs_sram_64x256 u_queue (
    .clk(clk),
    .ce(serve_read || serve_write),
    .we(serve_write),
    .addr(serve_write ? write_slot : read_slot),
    .wdata({head_data, first_half}),
    .rdata(queue_read_data)
  );

  // LANE VECTORS
  // Each vector leaves from the low 64 bits and shifts down one beat at a time.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic load;
    logic send;
    logic valid;
    logic [1:0] beat;
    logic [255:0] vector;
    logic vector_clk;

    assign load = landing && landing_lane == l;
    assign send = valid && vector_ready[l];

    dcs_clock_gate u_gate_vector (
      .clk(clk),
      .enable(rst || load || send),
      .scan_en(scan_en),
      .gclk(vector_clk)
    );

    always_ff @(posedge vector_clk) begin
      if (load) begin
        vector <= queue_read_data;
      end else begin
        vector <= {64'd0, vector[255:64]};
      end
    end

    always_ff @(posedge vector_clk) begin
      if (rst) begin
        valid <= 1'b0;
        beat <= 2'd0;
      end else if (load) begin
        valid <= 1'b1;
        beat <= 2'd0;
      end else if (send) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          valid <= 1'b0;
        end
      end
    end

    assign vector_valid[l] = valid;
    assign vector_data[l] = vector[63:0];
  end

endmodule
