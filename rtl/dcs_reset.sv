// Reset retiming and distribution by region.
module dcs_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_port,     // tready registers, one cycle ahead of the logic
  output logic rst_west,     // left ingress
  output logic rst_east,     // offset ingress
  output logic rst_banks,    // banks and row writer
  output logic rst_island    // dispatch, address, arbiter, crossbar, lanes, merge
);

  logic retime_first;
  logic retime_second;

  always_ff @(posedge clk) begin
    retime_first <= rst_n;
    retime_second <= retime_first;
  end

  assign rst_port = !retime_second;

  // REGIONAL COPIES
  always_ff @(posedge clk) begin
    rst_west <= rst_port;
    rst_east <= rst_port;
    rst_banks <= rst_port;
    rst_island <= rst_port;
  end

endmodule
