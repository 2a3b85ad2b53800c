// Merge of the two lanes' results into the correlation stream in pixel order.
module dcs_result_merge (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [1:0] result_valid,
  output logic [1:0] result_ready,
  input  logic [1:0][63:0] result_data,
  input  logic [1:0] result_last,

  output logic cor_tvalid,
  input  logic cor_tready,
  output logic [63:0] cor_tdata,
  output logic cor_tlast
);

  // LANE ORDER
  logic lane;                        // 0 lane A, 1 lane B
  logic second_pixel;
  logic take;
  logic [63:0] take_data;
  logic take_last;

  // The lanes see a registered ready, so the late cor_tready from the port stops at this unit.
  logic spare_valid;

  assign result_ready[0] = !lane && !spare_valid;
  assign result_ready[1] = lane && !spare_valid;
  assign take = result_valid[lane] && !spare_valid;
  assign take_data = result_data[lane];
  assign take_last = result_last[lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane <= 1'b0;
      second_pixel <= 1'b0;
    end else begin
      second_pixel <= second_pixel ^ (take && take_last);
      lane <= lane ^ (take && take_last && second_pixel);
    end
  end

  // OUTPUT AND SPARE REGISTERS
  logic output_load;
  logic output_clock;
  logic spare_load;
  logic spare_clock;
  logic [63:0] spare_data;
  logic spare_last;

  assign output_load = !cor_tvalid || cor_tready;
  assign spare_load = take && !output_load;

  // The port register is cleared by reset, so cor_tdata and cor_tlast are known from then on.
  dcs_clock_gate u_output_gate (
    .clk(clk),
    .enable(rst || (output_load && (spare_valid || take))),
    .scan_en(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (rst) begin
      cor_tdata <= '0;
      cor_tlast <= 1'b0;
    end else begin
      cor_tdata <= spare_valid ? spare_data : take_data;
      cor_tlast <= spare_valid ? spare_last : take_last;
    end
  end

  dcs_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .scan_en(scan_en),
    .gclk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= take_data;
    spare_last <= take_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cor_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      cor_tvalid <= output_load ? (spare_valid || take) : cor_tvalid;
      spare_valid <= output_load ? 1'b0 : (spare_valid || spare_load);
    end
  end

endmodule
