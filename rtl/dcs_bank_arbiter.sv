// Bank conflict check between the two lanes and the row writer.
module dcs_bank_arbiter
  import dcs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  request_t request_a,
  input  request_t request_b,
  input  logic [1:0] credit_available,
  input  logic [BANKS-1:0] stage_full,
  input  logic writer_urgent,

  output logic [1:0] grant,
  output logic advance,
  output logic [BANKS-1:0] bank_read,
  output logic [BANKS-1:0] bank_write,
  output logic [BANKS-1:0][7:0] bank_address
);

  // Every input is a register, and the outputs drive the SRAM pins without a register, so the
  // logic here is kept to a few levels.

  // STATE
  logic [1:0] granted;               // lane already read its request of this step
  logic priority_b;                  // lane B lost the last conflict and wins the next

  // BANKS NEEDED
  request_t [1:0] request;
  logic [1:0][BANKS-1:0] needed;

  assign request[0] = request_a;
  assign request[1] = request_b;
  assign needed[0] = request_a.bank_needed;
  assign needed[1] = request_b.bank_needed;

  // GRANTS
  logic [1:0] eligible;
  logic [1:0] blocked;
  logic [1:0] candidate;
  logic conflict;

  for (genvar l = 0; l < 2; l++) begin : g_candidate
    assign eligible[l] = request[l].valid && credit_available[l] && !granted[l];
    assign blocked[l] = writer_urgent && |(needed[l] & stage_full);
    assign candidate[l] = eligible[l] && !blocked[l];
  end

  assign conflict = candidate[0] && candidate[1] && |(needed[0] & needed[1]);
  assign grant[0] = candidate[0] && !(conflict && priority_b);
  assign grant[1] = candidate[1] && !(conflict && !priority_b);

  assign advance = request[0].valid && request[1].valid && (granted[0] || grant[0]) && (granted[1] || grant[1]);

  // BANK ENABLES AND ADDRESSES
  for (genvar b = 0; b < BANKS; b++) begin : g_port
    assign bank_read[b] = (grant[0] && needed[0][b]) || (grant[1] && needed[1][b]);
    assign bank_write[b] = stage_full[b] && !bank_read[b];
    assign bank_address[b] = (grant[1] && needed[1][b]) ? request[1].bank_address[b] : request[0].bank_address[b];
  end

  // STEP AND PRIORITY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= '0;
      priority_b <= 1'b0;
    end else begin
      granted <= advance ? 2'b00 : (granted | grant);
      priority_b <= priority_b ^ conflict;
    end
  end

endmodule
