// Peak-rate bench of the derivative's top level.
`timescale 1ns/1ps

// The top module is aludra_dcs_c8 unless DUT_MODULE names another (iverilog -D).
`ifndef DUT_MODULE
`define DUT_MODULE aludra_dcs_c8
`endif

module peak_rate_tb;

  import dcs_pkg::CHANNELS_PER_CYCLE;

  localparam int FRAMES = 2;
  localparam int LONG_HEIGHT = 12;
  localparam int SHORT_WIDTH = 16;
  localparam int SHORT_HEIGHT = 4;
  localparam int FIRST_ROW = 4;               // measured rows of the first frame, far from both ends
  localparam int END_ROW = 8;
  localparam real RATE_LIMIT = 0.495 * CHANNELS_PER_CYCLE / 8.0;
  localparam int SPARSE_PERCENT = 30;         // rf_ offers in the second pass
  localparam int RESET_CYCLES = 4;
  localparam int PASS_LIMIT = 80000;          // cycles a pass may take, within the script's time-out
  localparam int QUIET_CYCLES = 300;
  localparam int MESSAGE_LIMIT = 12;

  // PORTS
  logic clk;
  logic rst_n;
  logic rf_tvalid;
  logic rf_tready;
  logic [127:0] rf_tdata;
  logic rf_tuser;
  logic lf_tvalid;
  logic lf_tready;
  logic [127:0] lf_tdata;
  logic lf_tuser;
  logic ofs_tvalid;
  logic ofs_tready;
  logic [127:0] ofs_tdata;
  logic ofs_tuser;
  logic cor_tvalid;
  logic cor_tready;
  logic [63:0] cor_tdata;
  logic cor_tlast;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `DUT_MODULE dut (
    .clk(clk),
    .rst_n(rst_n),
    .rf_tvalid(rf_tvalid),
    .rf_tready(rf_tready),
    .rf_tdata(rf_tdata),
    .rf_tuser(rf_tuser),
    .lf_tvalid(lf_tvalid),
    .lf_tready(lf_tready),
    .lf_tdata(lf_tdata),
    .lf_tuser(lf_tuser),
    .ofs_tvalid(ofs_tvalid),
    .ofs_tready(ofs_tready),
    .ofs_tdata(ofs_tdata),
    .ofs_tuser(ofs_tuser),
    .cor_tvalid(cor_tvalid),
    .cor_tready(cor_tready),
    .cor_tdata(cor_tdata),
    .cor_tlast(cor_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // FRAMES
  int frame_width [FRAMES];
  int frame_height [FRAMES];
  int frame_shift [FRAMES];
  int frame_pixel_start [FRAMES];             // first pixel of each frame, counted over both frames
  int total_pixels;

  // OFFSETS
  // Every pixel beat carries the same disparity and offsets, so the corners of pixel x+2 lie exactly
  // two columns right of those of pixel x, in the same two rows. With bank 4 (R mod 2) + (c mod 4),
  // lane A then reads the banks of columns c and c+1 mod 4 and lane B those of c+2 and c+3, so the
  // paired lanes never share a bank. Whole-pixel values leave fx and fy at zero, so each sample is
  // one right pixel and the bench can compute every result itself.
  int disparity;                              // whole pixels
  int offset_x [8];
  int offset_y [8];                           // 0 or -1, inside the clamp

  function automatic logic [127:0] pixel_beat();
    logic [127:0] beat;
    beat = '0;
    beat[15:0] = 16'(disparity * 16);
    for (int k = 0; k < 8; k++) begin
      beat[16 + 8 * k +: 8] = 8'(offset_x[k] * 16);
      beat[80 + 6 * k +: 6] = 6'(offset_y[k] * 16);
    end
    return beat;
  endfunction

  function automatic logic [127:0] config_beat(int frame);
    logic [127:0] beat;
    beat = '0;
    beat[8:0] = 9'(frame_width[frame]);
    beat[25:16] = 10'(frame_height[frame]);
    beat[35:32] = 4'(frame_shift[frame]);
    return beat;
  endfunction

  // FEATURE VALUES
  // Scrambled so that neighbouring pixels and channels differ, with both signs in every frame.
  function automatic int feature(int side, int frame, int x, int y, int channel);
    int mixed;
    mixed = x * 73 + y * 151 + channel * 39 + frame * 97 + side * 211;
    mixed = mixed ^ (mixed >> 3) ^ (mixed << 2);
    return int'($signed(8'(mixed)));
  endfunction

  // Stream beat n of rf_ (side 0) or lf_ (side 1), with its tuser.
  function automatic logic [128:0] feature_beat(int side, int n);
    logic [127:0] beat;
    int frame;
    int pixel;
    int half;
    frame = 0;
    while (frame + 1 < FRAMES && n >= 2 * frame_pixel_start[frame + 1])
      frame++;
    pixel = n / 2 - frame_pixel_start[frame];
    half = n % 2;
    for (int i = 0; i < 16; i++)
      beat[8 * i +: 8] = 8'(feature(side, frame, pixel % frame_width[frame], pixel / frame_width[frame], 16 * half + i));
    return {n == 2 * frame_pixel_start[frame], beat};
  endfunction

  // Stream beat n of ofs_, with its tuser. Each frame is its configuration beat and its pixel beats.
  function automatic logic [128:0] offset_beat(int n);
    int frame;
    frame = 0;
    while (frame + 1 < FRAMES && n >= frame_pixel_start[frame + 1] + frame + 1)
      frame++;
    if (n == frame_pixel_start[frame] + frame)
      return {1'b1, config_beat(frame)};
    return {1'b0, pixel_beat()};
  endfunction

  // EXPECTED RESULTS
  // With fx = fy = 0 the interpolated sample is the corner a itself, or zero outside the frame.
  function automatic logic [63:0] expected_point(int frame, int x, int y, int point);
    logic [63:0] word;
    int column;
    int row;
    int sample;
    int sum;
    int rounded;
    column = x - disparity + offset_x[point];
    row = y + offset_y[point];
    for (int g = 0; g < 8; g++) begin
      sum = 0;
      for (int i = 4 * g; i < 4 * g + 4; i++) begin
        sample = 0;
        if (column >= 0 && column < frame_width[frame] && row >= 0 && row < frame_height[frame])
          sample = feature(0, frame, column, row, i);
        sum += sample * feature(1, frame, x, y, i);
      end
      rounded = frame_shift[frame] == 0 ? sum : (sum + (1 << (frame_shift[frame] - 1))) >>> frame_shift[frame];
      if (rounded > 127)
        rounded = 127;
      if (rounded < -127)
        rounded = -127;
      word[8 * g +: 8] = 8'(rounded);
    end
    return word;
  endfunction

  // CHECKS
  // Failures of the rate are counted apart, so that a run can show that the rate alone fell short.
  int errors;
  int rate_errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("PEAK RATE CHECK FAILED: %s", message);
  endtask

  task automatic fail_rate(input string message);
    rate_errors++;
    fail(message);
  endtask

  // SOURCES
  // Inputs change at falling edges. A source holds tvalid and its beat until the transfer, and drops
  // them only when the sources stop for a reset.
  logic sources_on;
  logic in_reset;
  int rf_percent;
  int rf_seed;
  int rf_sent;
  int lf_sent;
  int ofs_sent;
  logic rf_pending;
  logic lf_pending;
  logic ofs_pending;

  always @(negedge clk) begin
    if (!sources_on)
      rf_pending = 1'b0;
    if (!rf_pending) begin
      rf_tvalid = 1'b0;
      rf_tdata = '0;
      rf_tuser = 1'b0;
      if (sources_on && rf_sent < 2 * total_pixels && ($unsigned($random(rf_seed)) % 100) < rf_percent) begin
        {rf_tuser, rf_tdata} = feature_beat(0, rf_sent);
        rf_tvalid = 1'b1;
        rf_pending = 1'b1;
      end
    end

    if (!sources_on)
      lf_pending = 1'b0;
    if (!lf_pending) begin
      lf_tvalid = 1'b0;
      lf_tdata = '0;
      lf_tuser = 1'b0;
      if (sources_on && lf_sent < 2 * total_pixels) begin
        {lf_tuser, lf_tdata} = feature_beat(1, lf_sent);
        lf_tvalid = 1'b1;
        lf_pending = 1'b1;
      end
    end

    if (!sources_on)
      ofs_pending = 1'b0;
    if (!ofs_pending) begin
      ofs_tvalid = 1'b0;
      ofs_tdata = '0;
      ofs_tuser = 1'b0;
      if (sources_on && ofs_sent < total_pixels + FRAMES) begin
        {ofs_tuser, ofs_tdata} = offset_beat(ofs_sent);
        ofs_tvalid = 1'b1;
        ofs_pending = 1'b1;
      end
    end
  end

  // MONITOR
  int edge_count;
  int config_edge [FRAMES];
  int rf_first_edge [FRAMES];
  int lf_first_edge [FRAMES];
  int received;
  int result_edge [$];
  int frame_results [FRAMES];
  int pixel;
  int frame;
  int point;
  logic [63:0] expected_word;

  always @(posedge clk) begin
    edge_count++;

    if (rf_tvalid === 1'b1 && rf_tready === 1'b1) begin
      for (int f = 0; f < FRAMES; f++)
        if (rf_sent == 2 * frame_pixel_start[f])
          rf_first_edge[f] = edge_count;
      rf_sent++;
      rf_pending = 1'b0;
    end

    if (lf_tvalid === 1'b1 && lf_tready === 1'b1) begin
      for (int f = 0; f < FRAMES; f++)
        if (lf_sent == 2 * frame_pixel_start[f])
          lf_first_edge[f] = edge_count;
      lf_sent++;
      lf_pending = 1'b0;
    end

    if (ofs_tvalid === 1'b1 && ofs_tready === 1'b1) begin
      for (int f = 0; f < FRAMES; f++)
        if (ofs_sent == frame_pixel_start[f] + f)
          config_edge[f] = edge_count;
      ofs_sent++;
      ofs_pending = 1'b0;
    end

    if (!in_reset && cor_tvalid === 1'b1 && cor_tready === 1'b1) begin
      if (received >= 8 * total_pixels) begin
        fail($sformatf("result beat %0d at edge %0d is beyond the %0d points sent", received, edge_count,
                       8 * total_pixels));
      end else begin
        pixel = received / 8;
        point = received % 8;
        frame = pixel >= frame_pixel_start[1] ? 1 : 0;
        pixel = pixel - frame_pixel_start[frame];
        frame_results[frame]++;
        expected_word = expected_point(frame, pixel % frame_width[frame], pixel / frame_width[frame], point);
        if (cor_tlast !== (point == 7))
          fail($sformatf("cor_tlast is %b on point %0d of frame %0d pixel %0d", cor_tlast, point, frame, pixel));
        if (cor_tdata !== expected_word)
          fail($sformatf("frame %0d pixel (%0d, %0d) point %0d is %h, expected %h", frame, pixel % frame_width[frame],
                         pixel / frame_width[frame], point, cor_tdata, expected_word));
        result_edge.push_back(edge_count);
      end
      received++;
    end else if (!in_reset && cor_tvalid !== 1'b0 && cor_tvalid !== 1'b1) begin
      fail($sformatf("cor_tvalid is %b at edge %0d", cor_tvalid, edge_count));
    end
  end

  // RESET
  // Sources start well after the first edge at which a transfer can complete.
  task automatic reset_block;
    @(negedge clk);
    sources_on = 1'b0;
    in_reset = 1'b1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    in_reset = 1'b0;
    rf_sent = 0;
    lf_sent = 0;
    ofs_sent = 0;
    received = 0;
    result_edge.delete();
    for (int f = 0; f < FRAMES; f++) begin
      config_edge[f] = -1;
      rf_first_edge[f] = -1;
      lf_first_edge[f] = -1;
      frame_results[f] = 0;
    end
  endtask

  // PASS
  real rate;
  int window_points;
  int window_cycles;
  int waited;

  task automatic run_pass(input string name, input int percent, input int seed);
    reset_block;
    rf_percent = percent;
    rf_seed = seed;
    sources_on = 1'b1;

    waited = 0;
    while (received < 8 * total_pixels && waited < PASS_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    sources_on = 1'b0;

    // Completeness and framing
    $display("%s: %0d and %0d points in the two frames, %0d expected; %0d, %0d and %0d beats taken on rf_, lf_ and ofs_",
             name, frame_results[0], frame_results[1], 8 * total_pixels, rf_sent, lf_sent, ofs_sent);
    if (received < 8 * total_pixels)
      fail($sformatf("%s: %0d of %0d points left within %0d cycles", name, received, 8 * total_pixels, PASS_LIMIT));
    for (int f = 0; f < FRAMES; f++)
      if (frame_results[f] != 8 * frame_width[f] * frame_height[f])
        fail($sformatf("%s: frame %0d gave %0d points, expected %0d", name, f, frame_results[f],
                       8 * frame_width[f] * frame_height[f]));
    if (rf_sent != 2 * total_pixels || lf_sent != 2 * total_pixels || ofs_sent != total_pixels + FRAMES)
      fail($sformatf("%s: not every input beat was taken", name));

    // A frame's first rf_ and lf_ beats complete at the third edge after its configuration or later.
    for (int f = 0; f < FRAMES; f++) begin
      if (config_edge[f] < 0 || rf_first_edge[f] < config_edge[f] + 3 || lf_first_edge[f] < config_edge[f] + 3)
        fail($sformatf("%s: frame %0d configuration at edge %0d, first rf_ beat at %0d, first lf_ beat at %0d", name, f,
                       config_edge[f], rf_first_edge[f], lf_first_edge[f]));
    end

    // Rate from the first point of row FIRST_ROW to the first point of row END_ROW
    window_points = 8 * frame_width[0] * (END_ROW - FIRST_ROW);
    if (result_edge.size() > 8 * frame_width[0] * END_ROW) begin
      window_cycles = result_edge[8 * frame_width[0] * END_ROW] - result_edge[8 * frame_width[0] * FIRST_ROW];
      rate = real'(window_points) / real'(window_cycles);
      $display("%s: %0d points of rows %0d to %0d in %0d cycles", name, window_points, FIRST_ROW, END_ROW - 1,
               window_cycles);
      $display("FIGURE points_per_cycle %s %0.4f", name, rate);
      if (rate < RATE_LIMIT)
        fail_rate($sformatf("%s: %0.4f points a cycle is below %0.4f", name, rate, RATE_LIMIT));
    end else begin
      fail($sformatf("%s: the measured rows did not all leave", name));
    end
  endtask

  // WATCHDOG
  initial begin
    repeat (2 * PASS_LIMIT + 1000) @(posedge clk);
    fail($sformatf("the run did not end in %0d cycles", 2 * PASS_LIMIT + 1000));
    $display("PEAK RATE FAIL: %0d checks failed, %0d of them on the rate", errors, rate_errors);
    $finish;
  end

  // MAIN
  int long_width;
  string pass_name;

  initial begin
    edge_count = 0;
    errors = 0;
    rate_errors = 0;
    sources_on = 1'b0;
    in_reset = 1'b1;
    rf_pending = 1'b0;
    lf_pending = 1'b0;
    ofs_pending = 1'b0;
    rf_sent = 0;
    lf_sent = 0;
    ofs_sent = 0;
    rf_percent = 100;
    rf_seed = 1;
    received = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cor_tready = 1'b1;

    long_width = 256;
    if ($value$plusargs("width=%d", long_width))
      $display("first frame width %0d", long_width);
    frame_width[0] = long_width;
    frame_height[0] = LONG_HEIGHT;
    frame_shift[0] = 8;
    frame_width[1] = SHORT_WIDTH;
    frame_height[1] = SHORT_HEIGHT;
    frame_shift[1] = 6;
    total_pixels = 0;
    for (int f = 0; f < FRAMES; f++) begin
      frame_pixel_start[f] = total_pixels;
      total_pixels += frame_width[f] * frame_height[f];
    end

    disparity = 3;
    offset_x = '{-2, 0, 1, 3, -1, 2, 0, 4};
    offset_y = '{0, -1, 0, 0, -1, 0, -1, 0};
    if ($test$plusargs("zero_offsets")) begin
      $display("every offset zero");
      offset_x = '{0, 0, 0, 0, 0, 0, 0, 0};
      offset_y = '{0, 0, 0, 0, 0, 0, 0, 0};
    end

    $display("FIGURE channels_per_cycle %0d", CHANNELS_PER_CYCLE);
    $display("FIGURE rate_limit %0.4f", RATE_LIMIT);

    // Both passes unless +pass= names one, so that a script can run them side by side
    if ($value$plusargs("pass=%s", pass_name)) begin
      if (pass_name != "rf_every_cycle" && pass_name != "rf_sparse")
        fail($sformatf("no pass is named %s", pass_name));
    end else begin
      pass_name = "both";
    end
    if (pass_name == "rf_every_cycle" || pass_name == "both")
      run_pass("rf_every_cycle", 100, 1);
    if (pass_name == "rf_sparse" || pass_name == "both")
      run_pass("rf_sparse", SPARSE_PERCENT, 17);

    if (errors == 0)
      $display("PEAK RATE PASS");
    else
      $display("PEAK RATE FAIL: %0d checks failed, %0d of them on the rate", errors, rate_errors);
    $finish;
  end

endmodule
