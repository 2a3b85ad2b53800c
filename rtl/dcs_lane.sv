// Interpolation and group correlation of one lane's sample points.
module dcs_lane
  import dcs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // OPERAND SLOTS
  input  logic grant,
  output logic credit_available,
  input  logic operand_load,
  input  operand_t operand,

  // LEFT VECTORS
  input  logic vector_valid,
  output logic vector_ready,
  input  logic [63:0] vector_data,

  // RESULTS
  output logic result_valid,
  input  logic result_ready,
  output logic [63:0] result_data,
  output logic result_last
);

  localparam int C = CHANNELS_PER_CYCLE;
  localparam int GROUPS = C / 4;                                 // group sums a cycle
  localparam int SLOTS = OPERAND_SLOTS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SUB_BITS = SUBCYCLES > 1 ? $clog2(SUBCYCLES) : 1;
  localparam int CHUNKS = POINT_CYCLES;                          // result pieces of one point
  localparam int CHUNK_BITS = $clog2(CHUNKS);
  localparam int DEPTH = 2 * POINTS;                             // two pixels of results

  // CREDITS
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic slot_release;

  assign credits_next = credits - {2'd0, grant} + {2'd0, slot_release};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(SLOTS);
      credit_available <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != 3'd0;
    end
  end

  // OPERAND SLOTS
  operand_t [SLOTS-1:0] slot;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;

  function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] index);
    return index == SLOT_BITS'(SLOTS - 1) ? '0 : index + 1'b1;
  endfunction

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clock;
    operand_t slot_data;

    dcs_clock_gate u_slot_gate (
      .clk(clk),
      .enable(operand_load && write_slot == SLOT_BITS'(s)),
      .scan_en(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= operand;
    end

    assign slot[s] = slot_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[s] <= 1'b0;
      end else begin
        slot_valid[s] <= (operand_load && write_slot == SLOT_BITS'(s)) || (slot_valid[s] && !(slot_release && read_slot == SLOT_BITS'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      write_slot <= operand_load ? slot_after(write_slot) : write_slot;
      read_slot <= slot_release ? slot_after(read_slot) : read_slot;
    end
  end

  // LEFT VECTOR BUFFER
  // Entry 0 and 1 alternate by pixel. An entry is filled only while empty and emptied once the
  // last chunk of its pixel has passed L2, which is the only stage that reads it.
  logic [1:0][3:0][63:0] left;
  logic [1:0] left_full;
  logic write_entry;
  logic [1:0] write_beat;
  logic vector_take;
  logic issue_entry;                 // entry of the pixel at the slot head
  logic [1:0] left_free;

  assign vector_ready = !left_full[write_entry];
  assign vector_take = vector_valid && vector_ready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic beat_clock;
      logic [63:0] beat_data;

      dcs_clock_gate u_beat_gate (
        .clk(clk),
        .enable(vector_take && write_entry == 1'(e) && write_beat == 2'(k)),
        .scan_en(scan_en),
        .gclk(beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        beat_data <= vector_data;
      end

      assign left[e][k] = beat_data;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        left_full[e] <= 1'b0;
      end else begin
        left_full[e] <= (vector_take && write_entry == 1'(e) && write_beat == 2'd3) || (left_full[e] && !left_free[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= 1'b0;
      write_beat <= 2'd0;
    end else begin
      write_entry <= write_entry ^ (vector_take && write_beat == 2'd3);
      write_beat <= write_beat + {1'b0, vector_take};
    end
  end

  // ISSUE
  // A point takes its result entry when its last chunk issues, so the points in the pipeline
  // never exceed the room in the result buffer. Its earlier chunks wait in the collection
  // register, which holds one point, because chunks issue in order.
  operand_t head;
  logic [SUB_BITS-1:0] subcycle;
  logic last_use;
  logic issue;
  logic [4:0] committed;             // points with their last chunk issued, not yet read out
  logic last_chunk;
  logic result_take;
  logic [CHUNK_BITS-1:0] head_chunk;

  assign head = slot[read_slot];
  assign last_use = subcycle == SUB_BITS'(SUBCYCLES - 1);
  assign last_chunk = head.half && last_use;
  assign issue = slot_valid[read_slot] && left_full[issue_entry] && (!last_chunk || committed < 5'(DEPTH));
  assign slot_release = issue && last_use;
  assign head_chunk = CHUNK_BITS'(head.half) * CHUNK_BITS'(SUBCYCLES) + CHUNK_BITS'(subcycle);

  always_ff @(posedge clk) begin
    if (rst) begin
      subcycle <= '0;
      issue_entry <= 1'b0;
      committed <= 5'd0;
    end else begin
      subcycle <= (issue && last_use) ? '0 : subcycle + SUB_BITS'(issue);
      issue_entry <= issue_entry ^ (slot_release && head.pixel_end);
      committed <= committed + {4'd0, issue && last_chunk} - {4'd0, result_take};
    end
  end

  // L0, CORNER SELECT
  // The C channels of each corner are selected into registers of their own, with the head's
  // fields, so that L1 holds the horizontal interpolation alone.
  logic stage0_valid;
  logic stage0_clock;
  logic [3:0][8*C-1:0] stage0_channels;
  logic [3:0] stage0_fraction_x;
  logic [3:0] stage0_fraction_y;
  logic [2:0] stage0_point;
  logic [CHUNK_BITS-1:0] stage0_chunk;
  logic [3:0] stage0_shift;
  logic stage0_entry;
  logic stage0_pixel_last;

  // L1, HORIZONTAL INTERPOLATION
  // h = 16a + (b - a) fx lies in -2048 to 2032, so it is formed modulo 2^12 without loss.
  logic stage1_valid;
  logic stage1_clock;
  logic [C-1:0][11:0] stage1_top;
  logic [C-1:0][11:0] stage1_bottom;
  logic [3:0] stage1_fraction_y;
  logic [2:0] stage1_point;
  logic [CHUNK_BITS-1:0] stage1_chunk;
  logic [3:0] stage1_shift;
  logic stage1_entry;
  logic stage1_pixel_last;
  logic [C-1:0][11:0] top_next;
  logic [C-1:0][11:0] bottom_next;
  logic [3:0][8*C-1:0] head_channels;

  // HEAD SELECT
  // The head position (read_slot, subcycle) steps by one in slot-major order on each issue and
  // wraps after the last subcycle of the last slot, so its decode is a one-hot ring that rotates
  // on issue. The ring is held in registers, one copy for each corner word, so that L0 starts at
  // a register with 8 * C loads rather than at a decoder of the counters with 32 * C loads.
  // An assertion below holds each copy to the decode of read_slot and subcycle in every cycle.
  localparam int POSITIONS = SLOTS * SUBCYCLES;

  (* keep *) logic [3:0][POSITIONS-1:0] select_ring;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        select_ring[i] <= POSITIONS'(1);
      end else if (issue) begin
        select_ring[i] <= {select_ring[i][POSITIONS-2:0], select_ring[i][POSITIONS-1]};
      end
    end
  end

  // The check starts after the first reset; the register feeds only the assertion, so synthesis
  // leaves it out.
  logic select_checked;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && select_checked) begin
      for (int i = 0; i < 4; i++) begin
        assert (select_ring[i] == POSITIONS'(1) << (int'(read_slot) * SUBCYCLES + int'(subcycle)));
      end
    end
  end

  // Slot and channel selection form one AND-OR level.
  always_comb begin
    head_channels = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < SUBCYCLES; j++) begin
        for (int i = 0; i < 4; i++) begin
          head_channels[i] |= {8 * C{select_ring[i][s * SUBCYCLES + j]}} & slot[s].corner[i][8 * C * j +: 8 * C];
        end
      end
    end
  end

  dcs_clock_gate u_stage0_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gclk(stage0_clock)
  );

  always_ff @(posedge stage0_clock) begin
    stage0_channels <= head_channels;
    stage0_fraction_x <= head.fraction_x;
    stage0_fraction_y <= head.fraction_y;
    stage0_point <= head.point;
    stage0_chunk <= head_chunk;
    stage0_shift <= head.shift;
    stage0_entry <= issue_entry;
    stage0_pixel_last <= head.pixel_end && last_use;
  end

  for (genvar i = 0; i < C; i++) begin : g_horizontal
    dcs_lane_interpolate #(.WIDTH(12), .IN_WIDTH(8), .OFFSET(0)) u_top (
      .near(stage0_channels[0][8 * i +: 8]),
      .far(stage0_channels[1][8 * i +: 8]),
      .fraction(stage0_fraction_x),
      .result(top_next[i])
    );

    dcs_lane_interpolate #(.WIDTH(12), .IN_WIDTH(8), .OFFSET(0)) u_bottom (
      .near(stage0_channels[2][8 * i +: 8]),
      .far(stage0_channels[3][8 * i +: 8]),
      .fraction(stage0_fraction_x),
      .result(bottom_next[i])
    );
  end

  dcs_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage0_valid),
    .scan_en(scan_en),
    .gclk(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_top <= top_next;
    stage1_bottom <= bottom_next;
    stage1_fraction_y <= stage0_fraction_y;
    stage1_point <= stage0_point;
    stage1_chunk <= stage0_chunk;
    stage1_shift <= stage0_shift;
    stage1_entry <= stage0_entry;
    stage1_pixel_last <= stage0_pixel_last;
  end

  // L2, VERTICAL INTERPOLATION AND LEFT CHANNELS
  // v + 128 lies in -32640 to 32640, so it is formed modulo 2^16 and s is its upper byte.
  logic stage2_valid;
  logic stage2_clock;
  logic [C-1:0][7:0] stage2_sample;
  logic [C-1:0][7:0] stage2_left;
  logic [2:0] stage2_point;
  logic [CHUNK_BITS-1:0] stage2_chunk;
  logic [3:0] stage2_shift;
  logic [C-1:0][15:0] vertical;
  logic [255:0] left_vector;

  for (genvar i = 0; i < C; i++) begin : g_vertical
    dcs_lane_interpolate #(.WIDTH(16), .IN_WIDTH(12), .OFFSET(128)) u_vertical (
      .near(stage1_top[i]),
      .far(stage1_bottom[i]),
      .fraction(stage1_fraction_y),
      .result(vertical[i])
    );
  end

  assign left_vector = left[stage1_entry];

  for (genvar e = 0; e < 2; e++) begin : g_free
    assign left_free[e] = stage1_valid && stage1_pixel_last && stage1_entry == 1'(e);
  end

  dcs_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gclk(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    for (int i = 0; i < C; i++) begin
      stage2_sample[i] <= vertical[i][15:8];
    end
    stage2_left <= left_vector[8 * C * stage1_chunk +: 8 * C];
    stage2_point <= stage1_point;
    stage2_chunk <= stage1_chunk;
    stage2_shift <= stage1_shift;
  end

  // L3, PRODUCTS
  logic stage3_valid;
  logic stage3_clock;
  logic [C-1:0][15:0] stage3_product;
  logic [2:0] stage3_point;
  logic [CHUNK_BITS-1:0] stage3_chunk;
  logic [3:0] stage3_shift;
  logic [C-1:0][15:0] product;

  for (genvar i = 0; i < C; i++) begin : g_product
    assign product[i] = $signed(stage2_sample[i]) * $signed(stage2_left[i]);
  end

  dcs_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gclk(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_product <= product;
    stage3_point <= stage2_point;
    stage3_chunk <= stage2_chunk;
    stage3_shift <= stage2_shift;
  end

  // L4, GROUP SUMS AND ROUNDING
  logic stage4_valid;
  logic stage4_clock;
  logic [GROUPS-1:0][17:0] stage4_sum;
  logic [2:0] stage4_point;
  logic [CHUNK_BITS-1:0] stage4_chunk;
  logic [3:0] stage4_shift;
  logic [GROUPS-1:0][17:0] group_sum;
  logic [17:0] rounding;

  // The rounding term joins the group sum here to keep L5 to a shift and a clamp.
  // (1 << shift) >> 1 is 0 for a shift of 0 and 1 << (shift - 1) otherwise.
  assign rounding = 18'((19'd1 << stage3_shift) >> 1);

  for (genvar g = 0; g < GROUPS; g++) begin : g_sum
    always_comb begin
      group_sum[g] = rounding;
      for (int i = 0; i < 4; i++) begin
        group_sum[g] += {{2{stage3_product[4 * g + i][15]}}, stage3_product[4 * g + i]};
      end
    end
  end

  dcs_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage3_valid),
    .scan_en(scan_en),
    .gclk(stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_sum <= group_sum;
    stage4_point <= stage3_point;
    stage4_chunk <= stage3_chunk;
    stage4_shift <= stage3_shift;
  end

  // STAGE VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage0_valid <= issue;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // L5, SHIFT AND SATURATE
  logic [GROUPS-1:0][7:0] group_result;
  logic chunk_last;

  assign chunk_last = stage4_chunk == CHUNK_BITS'(CHUNKS - 1);

  for (genvar g = 0; g < GROUPS; g++) begin : g_result
    logic signed [17:0] shifted;

    assign shifted = $signed(stage4_sum[g]) >>> stage4_shift;

    always_comb begin
      if (!shifted[17] && shifted[16:7] != '0) begin
        group_result[g] = 8'h7f;
      end else if (shifted[17] && shifted[16:7] != '1) begin
        group_result[g] = 8'h80;
      end else begin
        group_result[g] = shifted[7:0];
      end
    end
  end

  // L5, POINT COLLECTION
  logic [CHUNKS-2:0][2*C-1:0] collect;

  for (genvar q = 0; q < CHUNKS - 1; q++) begin : g_collect
    logic collect_clock;
    logic [2*C-1:0] collect_data;

    dcs_clock_gate u_collect_gate (
      .clk(clk),
      .enable(stage4_valid && stage4_chunk == CHUNK_BITS'(q)),
      .scan_en(scan_en),
      .gclk(collect_clock)
    );

    always_ff @(posedge collect_clock) begin
      collect_data <= group_result;
    end

    assign collect[q] = collect_data;
  end

  // RESULT BUFFER
  logic [DEPTH-1:0][63:0] result_word;
  logic [DEPTH-1:0] result_point_last;
  logic [4:0] result_write;          // one wrap bit above the index
  logic [4:0] result_read;
  logic result_push;

  assign result_push = stage4_valid && chunk_last;

  for (genvar n = 0; n < DEPTH; n++) begin : g_result_entry
    logic entry_clock;
    logic [63:0] entry_word;
    logic entry_last;

    dcs_clock_gate u_entry_gate (
      .clk(clk),
      .enable(result_push && result_write[3:0] == 4'(n)),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= {group_result, collect};
      entry_last <= stage4_point == 3'd7;
    end

    assign result_word[n] = entry_word;
    assign result_point_last[n] = entry_last;
  end

  assign result_valid = result_write != result_read;
  assign result_take = result_valid && result_ready;
  assign result_data = result_word[result_read[3:0]];
  assign result_last = result_point_last[result_read[3:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write <= 5'd0;
      result_read <= 5'd0;
    end else begin
      result_write <= result_write + {4'd0, result_push};
      result_read <= result_read + {4'd0, result_take};
    end
  end

endmodule
