// Self-checking top-level testbench of the correlation sampler.
module aludra_dcs_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dcs_pkg::*;

  localparam int SCENE_WIDTH = 256;
  localparam int SCENE_ROWS = 20;
  localparam int SCENE_WORDS = SCENE_WIDTH * SCENE_ROWS * 2;
  localparam int STREAM_DEPTH = 20480;
  localparam int PIXEL_DEPTH = 20480;
  localparam int MAX_FRAMES = 8;
  localparam int NO_PROGRESS_LIMIT = 20000;

  // Limits are set for C = 8 and stretched for a narrower datapath. A wider one only finishes sooner.
  localparam int STRETCH = CHANNELS_PER_CYCLE < 8 ? 8 / CHANNELS_PER_CYCLE : 1;

  localparam int LEAD_FREE = 0;      // rf_ and lf_ run on their own
  localparam int LEAD_MIN = 1;       // rf_ leads lf_ by at most 2W - 64 pixels
  localparam int LEAD_MAX = 2;       // lf_ sends only while rf_ is held

  localparam int PLAIN = 0;
  localparam int RESET_MID = 1;      // block alone, sources keep running
  localparam int RESET_RESTART = 2;  // sources restart at a common frame
  localparam int RESET_RANDOM = 3;   // random inputs, then a minimum reset
  localparam int LATENCY = 4;        // first pixel from idle, then peak rate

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

  aludra_dcs dut (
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

  // CASE DATA
  logic [127:0] scene_right [SCENE_WORDS];
  logic [127:0] scene_left [SCENE_WORDS];
  logic [131:0] offset_stream [STREAM_DEPTH];   // bit 128 configuration beat, bit 129 end of stream
  logic [15:0] frame_origin [MAX_FRAMES];       // scene column and row of the frame
  logic [511:0] expected [PIXEL_DEPTH];         // point k of a pixel in bits 64k+63 to 64k

  int frame_count;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_shift [MAX_FRAMES];
  int frame_entry [MAX_FRAMES];                 // index of the configuration beat
  int frame_base [MAX_FRAMES + 1];              // index of the first pixel in expected

  // RUN SETTINGS
  string test_name;
  string case_name;
  int seed;
  int scenario;
  int lead_mode;
  int lead_pixels;
  int start_reset_cycles;
  int percent_low [4];                          // rf_, lf_, ofs_, cor_tready
  int percent_high [4];
  int cycle_limit;
  int progress_limit;

  // RANDOM NUMBERS
  logic [63:0] random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // FAILURE
  longint cycle;

  logic failed;

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    failed = 1'b1;
    $finish;
  endtask

  // CLOCK
  initial begin
    real half_period;
    if (!$value$plusargs("period_ns=%f", half_period))
      half_period = 1.0;
    half_period = half_period / 2.0;
    clk = 1'b0;
    forever #(half_period) clk = ~clk;
  end

  // SETTINGS BY RUN
  task automatic choose_settings();
    case_name = test_name;
    scenario = PLAIN;
    lead_mode = LEAD_FREE;
    lead_pixels = 0;
    start_reset_cycles = 4;
    cycle_limit = 200000;
    for (int s = 0; s < 4; s++) begin
      percent_low[s] = 100;
      percent_high[s] = 100;
    end

    case (test_name)
      "workload": begin
        lead_mode = LEAD_MIN;
        lead_pixels = 2 * 256 - 64;
      end
      "lead_max": begin
        lead_mode = LEAD_MAX;
      end
      "stalls": begin
        for (int s = 0; s < 4; s++) begin
          percent_low[s] = 10;
          percent_high[s] = 100;
        end
        start_reset_cycles = 3;
        cycle_limit = 300000;
      end
      "conflicts": begin
        percent_low[3] = 70;
      end
      "edges": begin
        percent_low[0] = 15;
        percent_high[0] = 60;
        percent_low[1] = 60;
        percent_low[2] = 60;
        percent_low[3] = 60;
      end
      "frames": begin
        percent_low[3] = 80;
      end
      "heights": begin
        cycle_limit = 400000;
      end
      "reset_mid": begin
        scenario = RESET_MID;
        percent_low[3] = 50;
      end
      "reset_restart": begin
        scenario = RESET_RESTART;
        percent_low[0] = 50;
        percent_low[2] = 50;
      end
      "reset_random": begin
        scenario = RESET_RANDOM;
        start_reset_cycles = 3;
      end
      "peak": begin
        scenario = LATENCY;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycle_limit = cycle_limit * STRETCH;
    progress_limit = NO_PROGRESS_LIMIT * STRETCH;
  endtask

  // FRAME TABLE
  task automatic read_cases();
    string folder;
    int entry;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < STREAM_DEPTH; i++)
      offset_stream[i] = '0;
    $readmemh("tests/cases/scene_right.hex", scene_right);
    $readmemh("tests/cases/scene_left.hex", scene_left);
    $readmemh({folder, "offsets.hex"}, offset_stream);
    $readmemh({folder, "origins.hex"}, frame_origin);
    $readmemh({folder, "expected.hex"}, expected);

    frame_count = 0;
    frame_base[0] = 0;
    entry = 0;
    while (!offset_stream[entry][129]) begin
      if (!offset_stream[entry][128] || frame_count == MAX_FRAMES) begin
        fail($sformatf("offset stream of %s is malformed at entry %0d", case_name, entry));
        return;
      end
      frame_width[frame_count] = int'(offset_stream[entry][8:0]);
      frame_height[frame_count] = int'(offset_stream[entry][25:16]);
      frame_shift[frame_count] = int'(offset_stream[entry][35:32]);
      frame_entry[frame_count] = entry;
      frame_base[frame_count + 1] = frame_base[frame_count] + frame_width[frame_count] * frame_height[frame_count];
      entry = entry + 1 + frame_width[frame_count] * frame_height[frame_count];
      frame_count++;
      if (entry >= STREAM_DEPTH || frame_base[frame_count] > PIXEL_DEPTH) begin
        fail($sformatf("case %s is larger than the testbench memories", case_name));
        return;
      end
    end
    if (frame_count == 0)
      fail($sformatf("no frames in case %s", case_name));
  endtask

  // SOURCE STATE
  logic sources_on;                   // sources may offer beats
  logic hold_offset_pixels;           // ofs_ offers its configuration beat only
  logic chaos;                        // random inputs before the first reset
  logic restarting;                   // sources restart at this edge
  int restart_frame;                  // frame at which the sources restart, -1 to keep running

  int rf_frame, rf_pixel, rf_half;
  int lf_frame, lf_pixel, lf_half;
  int ofs_frame, ofs_pixel;           // ofs_pixel -1 is the configuration beat
  int rf_started, lf_started, ofs_started;
  int percent [4];
  int phase_left [4];
  int rf_held_cycles;

  function automatic int global_pixel(int frame, int pixel);
    return frame_base[frame] + pixel;
  endfunction

  // Rows wrap around the scene, so a frame can be taller than the scene.
  function automatic logic [127:0] feature_word(int frame, int pixel, int half, logic left);
    int column;
    int row;
    int index;
    column = int'(frame_origin[frame][15:8]) + pixel % frame_width[frame];
    row = (int'(frame_origin[frame][7:0]) + pixel / frame_width[frame]) % SCENE_ROWS;
    index = (row * SCENE_WIDTH + column) * 2 + half;
    return left ? scene_left[index] : scene_right[index];
  endfunction

  function automatic logic offer(int stream);
    return random_range(0, 99) < percent[stream];
  endfunction

  task automatic restart_sources(int frame);
    rf_frame = frame;
    rf_pixel = 0;
    rf_half = 0;
    lf_frame = frame;
    lf_pixel = 0;
    lf_half = 0;
    ofs_frame = frame;
    ofs_pixel = -1;
    rf_started = frame;
    lf_started = frame;
    ofs_started = frame;
    rf_held_cycles = 0;
  endtask

  // CHECKER STATE
  int reset_count;
  logic reset_active;
  longint reset_start;                // edge k
  longint reset_end;                  // edge m
  longint first_reset_start;
  longint resume_cycle;               // first edge whose result belongs to the new frame
  int resume_pixel;
  int expected_pixel;
  int expected_point;
  int check_end;
  logic finished;
  logic stalled;
  logic [64:0] stalled_beat;
  longint last_progress;
  longint first_beat_cycle;
  longint last_beat_cycle;
  longint run_beats;
  longint first_offset_cycle;
  longint first_result_cycle;
  longint lead_max_seen;
  int frame_gap_max;
  int row_gap_max;
  int rows_ahead_min;

  function automatic int frame_of(int pixel);
    int frame;
    frame = 0;
    while (frame + 1 < frame_count && pixel >= frame_base[frame + 1])
      frame++;
    return frame;
  endfunction

  // RESET EDGES AND PORT RULES
  task automatic check_ports();
    logic ready_window;
    logic valid_window;
    if (!rst_n) begin
      if (!reset_active) begin
        reset_active = 1'b1;
        reset_start = cycle;
        if (reset_count == 0)
          first_reset_start = cycle;
        reset_count++;
      end
    end else if (reset_active) begin
      reset_active = 1'b0;
      reset_end = cycle;
    end
    if (reset_count == 0)
      return;

    // Ready is low from edge k+3 to m+3, valid from edge k+4 until results can exist again.
    ready_window = cycle >= reset_start + 3 && (reset_active || cycle <= reset_end + 3);
    valid_window = cycle >= reset_start + 4 && (reset_active || cycle <= reset_end + 4);
    if (ready_window && (rf_tready !== 1'b0 || lf_tready !== 1'b0 || ofs_tready !== 1'b0))
      fail($sformatf("tready high in reset, k = %0d, rf %b lf %b ofs %b", reset_start, rf_tready, lf_tready,
                     ofs_tready));
    if (valid_window && cor_tvalid !== 1'b0)
      fail($sformatf("cor_tvalid %b in reset, k = %0d", cor_tvalid, reset_start));
    if (cycle >= first_reset_start + 4 && $isunknown({rf_tready, lf_tready, ofs_tready, cor_tvalid}))
      fail("unknown tready or cor_tvalid after reset");

    // The offset queue is empty after a reset, so ofs_ can take a beat at edge m+4.
    if (!reset_active && cycle == reset_end + 4 && ofs_tready !== 1'b1)
      fail($sformatf("ofs_tready %b at the first edge after the reset, m = %0d", ofs_tready, reset_end));

    // Stalled result holds
    if (stalled && !valid_window && cycle >= first_reset_start + 4) begin
      if (cor_tvalid !== 1'b1)
        fail("cor_tvalid fell while stalled");
      if ({cor_tlast, cor_tdata} !== stalled_beat)
        fail($sformatf("stalled beat changed from %h to %h", stalled_beat, {cor_tlast, cor_tdata}));
    end
    stalled = cor_tvalid === 1'b1 && cor_tready === 1'b0 && !valid_window;
    stalled_beat = {cor_tlast, cor_tdata};
  endtask

  // RESULT COMPARISON
  task automatic check_result();
    logic [63:0] want;
    logic want_last;
    int frame;
    int position;
    int gap;
    if (!(cor_tvalid === 1'b1 && cor_tready === 1'b1) || reset_count == 0 || cycle < first_reset_start + 4)
      return;
    if (expected_pixel >= check_end)
      fail($sformatf("unexpected result beat %h after the last expected one", cor_tdata));

    frame = frame_of(expected_pixel);
    position = expected_pixel - frame_base[frame];
    want = expected[expected_pixel][64 * expected_point +: 64];
    want_last = expected_point == 7;
    if (cor_tdata !== want || cor_tlast !== want_last)
      fail($sformatf("frame %0d pixel (%0d, %0d) point %0d: expected %h last %b, got %h last %b", frame,
                     position % frame_width[frame], position / frame_width[frame], expected_point, want,
                     want_last, cor_tdata, cor_tlast));

    // Gaps between rows and between frames
    if (expected_point == 0 && run_beats > 0) begin
      gap = int'(cycle - last_beat_cycle);
      if (position == 0) begin
        if (gap > frame_gap_max)
          frame_gap_max = gap;
      end else if (position % frame_width[frame] == 0) begin
        if (gap > row_gap_max)
          row_gap_max = gap;
      end
    end

    // Rows of the next frame already taken when a frame's last result leaves
    if (expected_point == 7 && position == frame_width[frame] * frame_height[frame] - 1 && frame + 1 < frame_count)
    begin
      int rows;
      if (rf_frame > frame + 1)
        rows = frame_height[frame + 1];
      else if (rf_frame == frame + 1)
        rows = rf_pixel / frame_width[frame + 1];
      else
        rows = 0;
      if (rows < rows_ahead_min)
        rows_ahead_min = rows;
      $display("frame %0d to %0d: width %0d to %0d, shift %0d to %0d, rf_ %0d rows ahead", frame, frame + 1,
               frame_width[frame], frame_width[frame + 1], frame_shift[frame], frame_shift[frame + 1], rows);
    end

    if (run_beats == 0)
      first_beat_cycle = cycle;
    if (first_result_cycle < 0)
      first_result_cycle = cycle;
    last_beat_cycle = cycle;
    run_beats++;
    last_progress = cycle;
    expected_point++;
    if (expected_point == 8) begin
      expected_point = 0;
      expected_pixel++;
    end
  endtask

  // EXTRACTOR AND UPDATE-UNIT MODELS
  task automatic update_percents();
    for (int s = 0; s < 4; s++) begin
      if (phase_left[s] == 0) begin
        percent[s] = random_range(percent_low[s], percent_high[s]);
        phase_left[s] = random_range(16, 400);
      end
      phase_left[s]--;
    end
  endtask

  task automatic drive_chaos();
    rf_tvalid <= random_word() % 2 == 0;
    rf_tdata <= {random_word(), random_word(), random_word(), random_word()};
    rf_tuser <= random_word() % 4 == 0;
    lf_tvalid <= random_word() % 2 == 0;
    lf_tdata <= {random_word(), random_word(), random_word(), random_word()};
    lf_tuser <= random_word() % 4 == 0;
    ofs_tvalid <= random_word() % 2 == 0;
    ofs_tdata <= {random_word(), random_word(), random_word(), random_word()};
    ofs_tuser <= random_word() % 4 == 0;
    cor_tready <= random_word() % 2 == 0;
  endtask

  task automatic drive_sources();
    logic rf_done;
    logic lf_allowed;
    longint lead;
    logic rf_held;
    logic lf_held;
    logic ofs_held;

    // A restart abandons whatever the ports held, random beats included.
    rf_held = rf_tvalid && !restarting;
    lf_held = lf_tvalid && !restarting;
    ofs_held = ofs_tvalid && !restarting;

    // Completed transfers
    if (rf_held && rf_tready) begin
      if (rf_pixel == 0 && rf_half == 0)
        rf_started = rf_frame + 1;
      last_progress = cycle;
      rf_held_cycles = 0;
      rf_half++;
      if (rf_half == 2) begin
        rf_half = 0;
        rf_pixel++;
        if (rf_pixel == frame_width[rf_frame] * frame_height[rf_frame]) begin
          rf_pixel = 0;
          rf_frame++;
        end
      end
    end else if (rf_held) begin
      rf_held_cycles++;
    end
    if (lf_held && lf_tready) begin
      if (lf_pixel == 0 && lf_half == 0)
        lf_started = lf_frame + 1;
      last_progress = cycle;
      lf_half++;
      if (lf_half == 2) begin
        lf_half = 0;
        lf_pixel++;
        if (lf_pixel == frame_width[lf_frame] * frame_height[lf_frame]) begin
          lf_pixel = 0;
          lf_frame++;
        end
      end
    end
    if (ofs_held && ofs_tready) begin
      if (ofs_pixel < 0)
        ofs_started = ofs_frame + 1;
      else if (first_offset_cycle < 0)
        first_offset_cycle = cycle;
      last_progress = cycle;
      ofs_pixel++;
      if (ofs_pixel == frame_width[ofs_frame] * frame_height[ofs_frame]) begin
        ofs_pixel = -1;
        ofs_frame++;
      end
    end
    if (rf_frame < frame_count && lf_frame < frame_count) begin
      lead = longint'(global_pixel(rf_frame, rf_pixel)) - longint'(global_pixel(lf_frame, lf_pixel));
      if (lead > lead_max_seen)
        lead_max_seen = lead;
    end

    // Right rows
    if (!rf_held || rf_tready) begin
      logic allowed;
      allowed = sources_on && rf_frame < frame_count && offer(0);
      if (lead_mode == LEAD_MIN && lf_frame < frame_count)
        allowed = allowed && global_pixel(rf_frame, rf_pixel) < global_pixel(lf_frame, lf_pixel) + lead_pixels;
      rf_tvalid <= allowed;
      if (allowed) begin
        rf_tdata <= feature_word(rf_frame, rf_pixel, rf_half, 1'b0);
        rf_tuser <= rf_pixel == 0 && rf_half == 0;
      end
    end

    // Left features
    rf_done = rf_frame >= frame_count;
    lf_allowed = lead_mode != LEAD_MAX || rf_done || rf_held_cycles >= 24;
    if (!lf_held || lf_tready) begin
      logic allowed;
      allowed = sources_on && lf_frame < frame_count && lf_allowed && offer(1);
      lf_tvalid <= allowed;
      if (allowed) begin
        lf_tdata <= feature_word(lf_frame, lf_pixel, lf_half, 1'b1);
        lf_tuser <= lf_pixel == 0 && lf_half == 0;
      end
    end

    // Offsets and configuration
    if (!ofs_held || ofs_tready) begin
      logic allowed;
      allowed = sources_on && ofs_frame < frame_count && offer(2) && !(hold_offset_pixels && ofs_pixel >= 0);
      ofs_tvalid <= allowed;
      if (allowed) begin
        ofs_tdata <= offset_stream[frame_entry[ofs_frame] + 1 + ofs_pixel][127:0];
        ofs_tuser <= offset_stream[frame_entry[ofs_frame] + 1 + ofs_pixel][128];
      end
    end

    // Results
    cor_tready <= offer(3);
  endtask

  task automatic stop_sources();
    rf_tvalid <= 1'b0;
    lf_tvalid <= 1'b0;
    ofs_tvalid <= 1'b0;
  endtask

  // Restart point of the results after a reset ends
  // Results of the old frame can still complete up to edge k+3 here, so with a two-cycle reset the
  // new frame is compared only from edge k+4.
  task automatic resume_after_reset();
    int frame;
    if (restart_frame >= 0) begin
      frame = restart_frame;
      restart_sources(frame);
      sources_on = 1'b1;
      chaos = 1'b0;
      restarting = 1'b1;
    end else begin
      // The block realigns on the next frame that every stream shows.
      if (rf_started != ofs_started || lf_started != ofs_started)
        fail($sformatf("reset ended with the streams in different frames (rf %0d, lf %0d, ofs %0d)", rf_started,
                       lf_started, ofs_started));
      frame = ofs_started;
    end
    if (frame >= frame_count)
      fail("reset left no frame to check");
    resume_pixel = frame_base[frame];
    resume_cycle = reset_start + 4 > reset_end ? reset_start + 4 : reset_end;
    restart_frame = -1;
  endtask

  // EVERY EDGE
  always @(posedge clk) begin
    cycle++;
    restarting = 1'b0;
    check_ports();
    if (reset_count > 0 && !reset_active && cycle == reset_end)
      resume_after_reset();
    if (reset_count > 0 && !reset_active && cycle == resume_cycle) begin
      expected_pixel = resume_pixel;
      expected_point = 0;
    end
    check_result();

    if (chaos)
      drive_chaos();
    else if (!sources_on)
      stop_sources();
    else begin
      update_percents();
      drive_sources();
    end
    if (!chaos && !sources_on)
      cor_tready <= 1'b1;

    if (!finished && expected_pixel >= check_end && cycle > resume_cycle && reset_count > 0)
      finished = 1'b1;
    if (reset_count > 0 && cycle - last_progress > longint'(progress_limit))
      fail($sformatf("no transfer for %0d cycles: result pixel %0d point %0d, rf frame %0d pixel %0d, lf frame %0d pixel %0d, ofs frame %0d pixel %0d",
                     progress_limit, expected_pixel, expected_point, rf_frame, rf_pixel, lf_frame, lf_pixel,
                     ofs_frame, ofs_pixel));
    if (cycle > longint'(cycle_limit))
      fail($sformatf("watchdog at %0d cycles", cycle_limit));
  end

  // RESET SEQUENCES
  task automatic pulse_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // MAIN
  initial begin
    real points_per_cycle;
    real peak;

    failed = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) << 20) ^ 64'(test_name.len());
    if (random_state == 0)
      random_state = 1;

    cycle = 0;
    reset_count = 0;
    reset_active = 1'b0;
    reset_start = 0;
    reset_end = 0;
    first_reset_start = 0;
    resume_cycle = -1;
    resume_pixel = 0;
    expected_pixel = 0;
    expected_point = 0;
    finished = 1'b0;
    stalled = 1'b0;
    stalled_beat = '0;
    last_progress = 0;
    first_beat_cycle = 0;
    last_beat_cycle = 0;
    run_beats = 0;
    first_offset_cycle = -1;
    first_result_cycle = -1;
    lead_max_seen = 0;
    frame_gap_max = 0;
    row_gap_max = 0;
    rows_ahead_min = 1 << 30;
    sources_on = 1'b0;
    hold_offset_pixels = 1'b0;
    chaos = 1'b0;
    restarting = 1'b0;
    restart_frame = 0;
    for (int s = 0; s < 4; s++) begin
      percent[s] = 100;
      phase_left[s] = 0;
    end

    choose_settings();
    read_cases();
    check_end = frame_base[frame_count];
    restart_sources(0);

    rf_tvalid = 1'b0;
    rf_tdata = '0;
    rf_tuser = 1'b0;
    lf_tvalid = 1'b0;
    lf_tdata = '0;
    lf_tuser = 1'b0;
    ofs_tvalid = 1'b0;
    ofs_tdata = '0;
    ofs_tuser = 1'b0;
    cor_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Start: plain reset, or random inputs and a minimum-length reset
    if (scenario == RESET_RANDOM) begin
      rst_n = 1'b1;
      chaos = 1'b1;
      repeat (64) @(negedge clk);
      pulse_reset(start_reset_cycles);
    end else begin
      rst_n = 1'b0;
      repeat (start_reset_cycles) @(negedge clk);
      rst_n = 1'b1;
    end
    if (scenario == LATENCY)
      hold_offset_pixels = 1'b1;

    case (scenario)
      RESET_MID: begin
        // Reset the block alone in mid-frame, 150 pixels into frame 0, while a result is offered so
        // that the last results before the reset leave during it.
        wait (ofs_frame == 0 && ofs_pixel >= 150);
        @(negedge clk);
        while (cor_tvalid !== 1'b1)
          @(negedge clk);
        pulse_reset(3);
      end
      RESET_RESTART: begin
        // Reset once ofs_ and rf_ have started frame 1 and lf_ has not, then restart every stream at frame 2.
        wait (rf_started == 2);
        @(negedge clk);
        if (ofs_started != 2 || lf_started != 1)
          fail($sformatf("reset point missed: ofs_ in frame %0d, lf_ in frame %0d", ofs_started - 1,
                         lf_started - 1));
        sources_on = 1'b0;
        restart_frame = 2;
        pulse_reset(5);
      end
      LATENCY: begin
        // Rows 0 and 1 and 64 left vectors in place before the first pixel beat
        wait (rf_frame > 0 || rf_pixel >= 2 * frame_width[0]);
        wait (lf_frame > 0 || lf_pixel >= 64);
        repeat (100) @(negedge clk);
        hold_offset_pixels = 1'b0;
      end
      default: ;
    endcase

    wait (finished);

    // Nothing may follow the last result.
    repeat (200) begin
      @(negedge clk);
      if (cor_tvalid !== 1'b0)
        fail($sformatf("result beat %h after the last expected one", cor_tdata));
    end

    // FIGURES
    // Points per cycle count the beats after the first one over the edges from the first beat to the last.
    points_per_cycle = run_beats > 1 ? real'(run_beats - 1) / real'(last_beat_cycle - first_beat_cycle) : 0.0;
    peak = 0.5 * real'(CHANNELS_PER_CYCLE) / 8.0;
    if (test_name == "workload" || scenario == LATENCY) begin
      $display("FIGURE points_per_cycle %0.4f", points_per_cycle);
      $display("FIGURE channels_per_cycle %0d", CHANNELS_PER_CYCLE);
    end else begin
      $display("points per cycle %0.4f", points_per_cycle);
    end
    $display("FIGURE cycles %0d", last_beat_cycle - first_reset_start);
    if (lead_mode == LEAD_MIN)
      $display("FIGURE rf_lead_pixels %0d", lead_pixels);
    $display("largest rf_ lead %0d pixels", lead_max_seen);
    if (frame_count > 1)
      $display("largest gap %0d cycles between rows, %0d between frames, rf_ at least %0d rows ahead at a frame end",
               row_gap_max, frame_gap_max, rows_ahead_min);
    if ((scenario == RESET_MID || scenario == RESET_RESTART) && reset_count != 2)
      fail("the reset in traffic did not take place");

    // The next frame's configuration is taken about 64 pixels before the frame ends, so at W = 256 its first
    // two rows cannot all be in place in time and a gap of about 2W cycles remains. A ring that waited for
    // the frame to end would cost 6W.
    if (test_name == "heights" && frame_gap_max > 4 * frame_width[0])
      fail($sformatf("gap between frames %0d cycles against %0d between rows", frame_gap_max, row_gap_max));

    if (scenario == LATENCY) begin
      $display("FIGURE first_result_latency %0d", first_result_cycle - first_offset_cycle);
      if (points_per_cycle > peak + 0.0005)
        fail($sformatf("%0.4f points a cycle is above the peak of %0.3f", points_per_cycle, peak));
      if (points_per_cycle < peak * (CHANNELS_PER_CYCLE > 8 ? 0.75 : 0.9))
        fail($sformatf("%0.4f points a cycle without conflicts is far below the peak of %0.3f", points_per_cycle,
                       peak));
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
