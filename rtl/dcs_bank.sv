// One right-row bank with its write staging and read capture registers.
module dcs_bank (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // WRITE STAGING
  input  logic stage_load,
  input  logic [7:0] stage_address,
  input  logic [127:0] stage_data,
  output logic stage_full,

  // ACCESS, STRAIGHT FROM THE ARBITER
  input  logic read,
  input  logic write,
  input  logic [7:0] read_address,
  output logic [127:0] read_data
);

  // STAGING REGISTER
  logic stage_clock;
  logic [7:0] staged_address;
  logic [127:0] staged_data;

  dcs_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .scan_en(scan_en),
    .gclk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    staged_address <= stage_address;
    staged_data <= stage_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_full <= 1'b0;
    end else begin
      stage_full <= stage_load || (stage_full && !write);
    end
  end

  // SRAM
  logic [7:0] address;
  logic [127:0] sram_data;

  assign address = write ? staged_address : read_address;

  dcs_sram_256x128 u_sram (
    .clk(clk),
    .ce(read || write),
    .we(write),
    .addr(address),
    .wdata(staged_data),
    .rdata(sram_data)
  );

  // READ CAPTURE
  logic read_pending;
  logic capture_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  dcs_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= sram_data;
  end

endmodule
