// Deformable correlation sampler, top level.
module aludra_dcs
  import dcs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // RIGHT-FEATURE ROWS, NORTH
  input  logic rf_tvalid,
  output logic rf_tready,
  input  logic [127:0] rf_tdata,
  input  logic rf_tuser,

  // LEFT FEATURES, NORTH
  input  logic lf_tvalid,
  output logic lf_tready,
  input  logic [127:0] lf_tdata,
  input  logic lf_tuser,

  // OFFSETS AND CONFIGURATION, SOUTH
  input  logic ofs_tvalid,
  output logic ofs_tready,
  input  logic [127:0] ofs_tdata,
  input  logic ofs_tuser,

  // CORRELATION RESULTS, SOUTH
  output logic cor_tvalid,
  input  logic cor_tready,
  output logic [63:0] cor_tdata,
  output logic cor_tlast,

  // SCAN
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched in layout.
  assign scan_out = '0;

  // RESET
  logic rst_port;
  logic rst_west;
  logic rst_east;
  logic rst_banks;
  logic rst_island;

  dcs_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_port(rst_port),
    .rst_west(rst_west),
    .rst_east(rst_east),
    .rst_banks(rst_banks),
    .rst_island(rst_island)
  );

  // CONFIGURATION RING
  logic [2:0] config_count;          // frames whose configuration has been taken, mod 8
  logic [1:0][8:0] config_width;     // entry = frame number mod 2
  logic [1:0][9:0] config_height;
  logic [1:0][3:0] config_shift;
  logic config_release;              // dispatch has started the last pixel of its frame

  // OFFSET INGRESS
  logic offset_pair_valid;
  logic offset_pair_ready;
  logic [127:0] offset_pair_a;       // pixel beats 4n then 4n+1
  logic [127:0] offset_pair_b;       // pixel beats 4n+2 then 4n+3

  dcs_offset_ingress u_offset_ingress (
    .clk(clk),
    .rst_port(rst_port),
    .rst(rst_east),
    .scan_en(scan_en),
    .ofs_tvalid(ofs_tvalid),
    .ofs_tready(ofs_tready),
    .ofs_tdata(ofs_tdata),
    .ofs_tuser(ofs_tuser),
    .config_count(config_count),
    .config_width(config_width),
    .config_height(config_height),
    .config_shift(config_shift),
    .config_release(config_release),
    .pair_valid(offset_pair_valid),
    .pair_ready(offset_pair_ready),
    .pair_a(offset_pair_a),
    .pair_b(offset_pair_b)
  );

  // LEFT INGRESS
  logic [1:0] left_valid;            // index 0 lane A, 1 lane B
  logic [1:0] left_ready;
  logic [1:0][63:0] left_data;

  dcs_left_ingress u_left_ingress (
    .clk(clk),
    .rst_port(rst_port),
    .rst(rst_west),
    .scan_en(scan_en),
    .lf_tvalid(lf_tvalid),
    .lf_tready(lf_tready),
    .lf_tdata(lf_tdata),
    .lf_tuser(lf_tuser),
    .config_count(config_count),
    .config_width(config_width),
    .config_height(config_height),
    .vector_valid(left_valid),
    .vector_ready(left_ready),
    .vector_data(left_data)
  );

  // ROW WRITER
  logic [BANKS-1:0] stage_load;
  logic [7:0] stage_address;
  logic [127:0] stage_data;
  logic [BANKS-1:0] stage_full;
  logic writer_urgent;
  logic [3:0] rows_written;          // complete running rows, mod 16
  logic row_reads_done;              // every pixel of the oldest row has its reads granted

  dcs_row_writer u_row_writer (
    .clk(clk),
    .rst_port(rst_port),
    .rst(rst_banks),
    .scan_en(scan_en),
    .rf_tvalid(rf_tvalid),
    .rf_tready(rf_tready),
    .rf_tdata(rf_tdata),
    .rf_tuser(rf_tuser),
    .config_count(config_count),
    .config_width(config_width),
    .config_height(config_height),
    .row_reads_done(row_reads_done),
    .stage_full(stage_full),
    .stage_load(stage_load),
    .stage_address(stage_address),
    .stage_data(stage_data),
    .writer_urgent(writer_urgent),
    .rows_written(rows_written)
  );

  // DISPATCH
  logic pair_valid;
  logic pair_ready;
  pixel_t pixel_a;
  pixel_t pixel_b;

  dcs_dispatch u_dispatch (
    .clk(clk),
    .rst(rst_island),
    .scan_en(scan_en),
    .offset_valid(offset_pair_valid),
    .offset_ready(offset_pair_ready),
    .offset_a(offset_pair_a),
    .offset_b(offset_pair_b),
    .config_count(config_count),
    .config_width(config_width),
    .config_height(config_height),
    .config_shift(config_shift),
    .config_release(config_release),
    .rows_written(rows_written),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pixel_a(pixel_a),
    .pixel_b(pixel_b)
  );

  // SAMPLE ADDRESS, A0
  logic [1:0] pixel_ready;
  logic pair_load;
  request_t request_a;
  request_t request_b;
  logic advance;
  logic [1:0] row_done;

  assign pair_ready = &pixel_ready;
  assign pair_load = pair_valid && pair_ready;

  dcs_sample_address u_address_a (
    .clk(clk),
    .rst(rst_island),
    .scan_en(scan_en),
    .pixel_load(pair_load),
    .pixel(pixel_a),
    .pixel_ready(pixel_ready[0]),
    .advance(advance),
    .request(request_a),
    .row_done(row_done[0])
  );

  dcs_sample_address u_address_b (
    .clk(clk),
    .rst(rst_island),
    .scan_en(scan_en),
    .pixel_load(pair_load),
    .pixel(pixel_b),
    .pixel_ready(pixel_ready[1]),
    .advance(advance),
    .request(request_b),
    .row_done(row_done[1])
  );

  // Both lanes retire the pair in the same cycle, so one copy serves.
  assign row_reads_done = row_done[0];

  // BANK ARBITER, A1
  logic [1:0] credit_available;
  logic [1:0] grant;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][7:0] bank_address;

  dcs_bank_arbiter u_arbiter (
    .clk(clk),
    .rst(rst_island),
    .scan_en(scan_en),
    .request_a(request_a),
    .request_b(request_b),
    .credit_available(credit_available),
    .stage_full(stage_full),
    .writer_urgent(writer_urgent),
    .grant(grant),
    .advance(advance),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_address(bank_address)
  );

  // BANKS, A2
  logic [BANKS-1:0][127:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dcs_bank u_bank (
      .clk(clk),
      .rst(rst_banks),
      .scan_en(scan_en),
      .stage_load(stage_load[b]),
      .stage_address(stage_address),
      .stage_data(stage_data),
      .stage_full(stage_full[b]),
      .read(bank_read[b]),
      .write(bank_write[b]),
      .read_address(bank_address[b]),
      .read_data(bank_data[b])
    );
  end

  // READ CROSSBAR, A3
  logic [1:0] operand_load;
  operand_t operand_a;
  operand_t operand_b;

  dcs_read_crossbar u_crossbar (
    .clk(clk),
    .rst(rst_island),
    .scan_en(scan_en),
    .grant(grant),
    .request_a(request_a),
    .request_b(request_b),
    .bank_data(bank_data),
    .operand_load(operand_load),
    .operand_a(operand_a),
    .operand_b(operand_b)
  );

  // LANES
  logic [1:0] result_valid;
  logic [1:0] result_ready;
  logic [1:0][63:0] result_data;
  logic [1:0] result_last;

  dcs_lane u_lane_a (
    .clk(clk),
    .rst(rst_island),
    .scan_en(scan_en),
    .grant(grant[0]),
    .credit_available(credit_available[0]),
    .operand_load(operand_load[0]),
    .operand(operand_a),
    .vector_valid(left_valid[0]),
    .vector_ready(left_ready[0]),
    .vector_data(left_data[0]),
    .result_valid(result_valid[0]),
    .result_ready(result_ready[0]),
    .result_data(result_data[0]),
    .result_last(result_last[0])
  );

  dcs_lane u_lane_b (
    .clk(clk),
    .rst(rst_island),
    .scan_en(scan_en),
    .grant(grant[1]),
    .credit_available(credit_available[1]),
    .operand_load(operand_load[1]),
    .operand(operand_b),
    .vector_valid(left_valid[1]),
    .vector_ready(left_ready[1]),
    .vector_data(left_data[1]),
    .result_valid(result_valid[1]),
    .result_ready(result_ready[1]),
    .result_data(result_data[1]),
    .result_last(result_last[1])
  );

  // RESULT MERGE
  dcs_result_merge u_result_merge (
    .clk(clk),
    .rst(rst_island),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .cor_tvalid(cor_tvalid),
    .cor_tready(cor_tready),
    .cor_tdata(cor_tdata),
    .cor_tlast(cor_tlast)
  );

endmodule
