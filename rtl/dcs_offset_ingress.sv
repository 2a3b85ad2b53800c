// Offset stream ingress with the configuration ring and the offset queue.
module dcs_offset_ingress (
  input  logic clk,
  input  logic rst_port,
  input  logic rst,
  input  logic scan_en,

  input  logic ofs_tvalid,
  output logic ofs_tready,
  input  logic [127:0] ofs_tdata,
  input  logic ofs_tuser,

  output logic [2:0] config_count,
  output logic [1:0][8:0] config_width,
  output logic [1:0][9:0] config_height,
  output logic [1:0][3:0] config_shift,
  input  logic config_release,

  output logic pair_valid,
  input  logic pair_ready,
  output logic [127:0] pair_a,
  output logic [127:0] pair_b
);

  // PORT REGISTER
  logic accept;
  logic port_valid;
  logic port_user;
  logic [127:0] port_data;
  logic port_clk;
  logic move;                        // port beat leaves this cycle

  assign accept = ofs_tvalid && ofs_tready;

  dcs_clock_gate u_gate_port (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= ofs_tdata;
    port_user <= ofs_tuser;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept || (port_valid && !move);
    end
  end

  // PORT DECODE
  // Configuration beats are decoded in the port register and never enter the buffer. Once
  // aligned, frames are counted and tuser is no longer read.
  logic aligned;                     // a configuration beat has been taken since reset
  logic aligned_next;
  logic expect_config;               // the port beat opens a frame
  logic expect_config_next;
  logic port_config;
  logic port_pixel;
  logic config_take;
  logic push;
  logic pop;
  logic [2:0] released_count;
  logic [2:0] config_count_next;
  logic [2:0] outstanding;
  logic ring_space;
  logic [8:0] frame_width;
  logic [9:0] frame_height;
  logic [8:0] column_next;
  logic [9:0] row_next;
  logic [7:0] column;
  logic [9:0] row;
  logic row_end;
  logic last_row;
  logic frame_end;
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;

  assign port_config = aligned ? expect_config : port_user;
  assign port_pixel = aligned && !expect_config;
  assign move = port_valid && (!port_pixel || buffer_count != 2'd2);
  assign config_take = move && port_config;
  assign push = move && port_pixel;

  // The port's frame is the one whose configuration was taken last.
  assign frame_width = config_width[!config_count[0]];
  assign frame_height = config_height[!config_count[0]];
  assign column_next = {1'b0, column} + 9'd1;
  assign row_next = row + 10'd1;
  assign row_end = column_next == frame_width;
  assign last_row = row_next == frame_height;
  assign frame_end = row_end && last_row;
  assign aligned_next = aligned || config_take;
  assign expect_config_next = config_take ? 1'b0 : expect_config || (push && frame_end);

  // CONFIGURATION RING
  for (genvar e = 0; e < 2; e++) begin : g_config
    logic config_clk;
    logic config_load;
    logic [8:0] width;
    logic [9:0] height;
    logic [3:0] shift;

    assign config_load = config_take && config_count[0] == e;

    dcs_clock_gate u_gate_config (
      .clk(clk),
      .enable(config_load),
      .scan_en(scan_en),
      .gclk(config_clk)
    );

    always_ff @(posedge config_clk) begin
      width <= port_data[8:0];
      height <= port_data[25:16];
      shift <= port_data[35:32];
    end

    assign config_width[e] = width;
    assign config_height[e] = height;
    assign config_shift[e] = shift;
  end

  logic count_clk;

  dcs_clock_gate u_gate_count (
    .clk(clk),
    .enable(rst || config_take || config_release),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      config_count <= 3'd0;
      released_count <= 3'd0;
    end else begin
      config_count <= config_count_next;
      if (config_release) begin
        released_count <= released_count + 3'd1;
      end
    end
  end

  // FRAME COUNT
  logic frame_clk;

  dcs_clock_gate u_gate_frame (
    .clk(clk),
    .enable(rst || config_take || push),
    .scan_en(scan_en),
    .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      aligned <= 1'b0;
      expect_config <= 1'b1;
      column <= 8'd0;
      row <= 10'd0;
    end else if (config_take) begin
      aligned <= 1'b1;
      expect_config <= 1'b0;
      column <= 8'd0;
      row <= 10'd0;
    end else if (push) begin
      expect_config <= expect_config_next;
      column <= column_next[7:0];
      if (row_end) begin
        column <= 8'd0;
        row <= row_next;
      end
      if (frame_end) begin
        row <= 10'd0;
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
  // it in that cycle, and, if the beat after it may open a frame, the ring has room for that
  // configuration. A configuration beat is therefore never taken while the ring is full, and it
  // always leaves the port register in the next cycle. Both outcomes are prepared from registers,
  // so the port inputs reach this register only through the accept AND and one select.
  logic held;                        // port beat stays for the next cycle
  logic next_frame_end;              // beat in the port next cycle is the last pixel of its frame
  logic penultimate_column;
  logic leaves_next;
  logic config_after_empty;
  logic config_after_full;
  logic ready_holding;
  logic ready_taking;

  // The release of this cycle is not counted, which can only hold tready low one cycle longer.
  assign config_count_next = config_count + {2'd0, config_take};
  assign outstanding = config_count_next - released_count;
  assign ring_space = outstanding[2:1] == 2'b00;

  assign held = port_valid && !move;
  assign penultimate_column = {1'b0, column_next} + 10'd1 == {1'b0, frame_width};
  assign next_frame_end = !config_take && (push ? penultimate_column && last_row : frame_end);
  assign leaves_next = !(aligned_next && !expect_config_next) || buffer_count_next != 2'd2;
  assign config_after_empty = !aligned_next || expect_config_next;
  assign config_after_full = !aligned_next || (!expect_config_next && next_frame_end);

  assign ready_holding = held ? leaves_next && (!config_after_full || ring_space)
                              : !config_after_empty || ring_space;
  assign ready_taking = leaves_next && (!config_after_full || ring_space);

  // The port reset clears tready one cycle ahead of the logic reset.
  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      ofs_tready <= 1'b0;
    end else if (accept) begin
      ofs_tready <= ready_taking;
    end else begin
      ofs_tready <= ready_holding;
    end
  end

  // QUEUE ARBITRATION
  logic write_request;
  logic read_request;
  logic serve_write;
  logic serve_read;
  logic prefer_read;                 // alternate when both sides wait
  logic write_word;
  logic [5:0] write_slot;
  logic [1:0] read_word;             // a low, a high, b low, b high
  logic read_pair;                   // pixels 4n, 4n+2 then 4n+1, 4n+3
  logic [3:0] read_group;
  logic [6:0] queued;                // pixel beats written and not yet read out
  logic group_free;
  logic pixel_done;
  logic landing;
  logic [1:0] landing_word;
  logic output_free;
  logic pair_stored;
  logic [63:0] queue_read_data;

  assign write_request = head_valid && (write_word || !queued[6]);

  // The first word of a pair is read only when its output slot will be empty as the word arrives.
  assign output_free = !(pair_valid && !pair_ready) && !(landing && landing_word == 2'd3);
  assign pair_stored = read_pair ? queued >= 7'd4 : queued >= 7'd3;
  assign read_request = read_word != 2'd0 || (output_free && pair_stored);

  assign serve_read = read_request && (!write_request || prefer_read);
  assign serve_write = write_request && !serve_read;
  assign pixel_done = serve_write && write_word;
  assign group_free = serve_read && read_word == 2'd3 && read_pair;
  assign pop = pixel_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_read <= 1'b0;
      landing <= 1'b0;
      landing_word <= 2'd0;
      pair_valid <= 1'b0;
    end else begin
      prefer_read <= serve_write || (prefer_read && !serve_read);
      landing <= serve_read;
      landing_word <= read_word;
      pair_valid <= (pair_valid && !pair_ready) || (landing && landing_word == 2'd3);
    end
  end

  // WRITE SIDE
  logic write_clk;

  dcs_clock_gate u_gate_write (
    .clk(clk),
    .enable(rst || serve_write),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_word <= 1'b0;
      write_slot <= 6'd0;
    end else if (serve_write) begin
      write_word <= !write_word;
      if (write_word) begin
        write_slot <= write_slot + 6'd1;
      end
    end
  end

  // READ SIDE
  logic read_clk;

  dcs_clock_gate u_gate_read (
    .clk(clk),
    .enable(rst || serve_read),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_word <= 2'd0;
      read_pair <= 1'b0;
      read_group <= 4'd0;
    end else if (serve_read) begin
      read_word <= read_word + 2'd1;
      if (read_word == 2'd3) begin
        read_pair <= !read_pair;
        if (read_pair) begin
          read_group <= read_group + 4'd1;
        end
      end
    end
  end

  // Slots are freed four at a time, once the second pair of a group has been read.
  logic queued_clk;

  dcs_clock_gate u_gate_queued (
    .clk(clk),
    .enable(rst || pixel_done || group_free),
    .scan_en(scan_en),
    .gclk(queued_clk)
  );

  always_ff @(posedge queued_clk) begin
    if (rst) begin
      queued <= 7'd0;
    end else begin
      queued <= queued + {6'd0, pixel_done} - {4'd0, group_free, 2'd0};
    end
  end

  // OFFSET QUEUE
  logic [6:0] queue_address;
  logic [6:0] write_address;
  logic [6:0] read_address;
  logic [63:0] write_data;

  assign write_address = {write_slot, write_word};
  assign read_address = {read_group, read_word[1], read_pair, read_word[0]};
  assign queue_address = serve_write ? write_address : read_address;
  assign write_data = write_word ? head_data[127:64] : head_data[63:0];

  dcs_sram_128x64 u_queue (
    .clk(clk),
    .ce(serve_read || serve_write),
    .we(serve_write),
    .addr(queue_address),
    .wdata(write_data),
    .rdata(queue_read_data)
  );

  // PAIR OUTPUT
  logic [3:0][63:0] pair_word;

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic word_clk;
    logic word_load;
    logic [63:0] word;

    assign word_load = landing && landing_word == w;

    dcs_clock_gate u_gate_word (
      .clk(clk),
      .enable(word_load),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= queue_read_data;
    end

    assign pair_word[w] = word;
  end

  assign pair_a = {pair_word[1], pair_word[0]};
  assign pair_b = {pair_word[3], pair_word[2]};

endmodule
