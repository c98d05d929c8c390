// ----------------------------------------------------------------------------
// nr_read_arbiter.sv: round-robin read grant of one domain buffer
// ----------------------------------------------------------------------------
module nr_read_arbiter
  import nr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PORTS-1:0]      request,
  input  logic [PORTS-1:0][6:0] queue_head,
  output logic [PORTS-1:0]      grant,
  output logic                  read_enable,
  output logic [6:0]            read_address
);

  logic [PORTS-1:0] mask_q;
  logic [PORTS-1:0] masked_request;
  logic [PORTS-1:0] masked_grant;
  logic [PORTS-1:0] plain_grant;
  logic             masked_seen;
  logic             plain_seen;
  logic [PORTS-1:0] next_mask;
  logic [6:0]       winner_head;

  // First requester at or after the pointer, else the first of all
  assign masked_request = request & mask_q;

  always_comb begin
    masked_grant = '0;
    plain_grant = '0;
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      masked_grant[port] = masked_request[port] & !masked_seen;
      plain_grant[port] = request[port] & !plain_seen;
      masked_seen = masked_seen | masked_request[port];
      plain_seen = plain_seen | request[port];
    end
  end

  assign grant = masked_seen ? masked_grant : plain_grant;

  // Pointer moves past the winner
  always_comb begin
    next_mask = '0;
    for (int port = 1; port < PORTS; port++) begin
      next_mask[port] = next_mask[port-1] | grant[port-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (|request) begin
      mask_q <= next_mask;
    end
  end

  // Head entry of the winner's queue is the buffer address
  always_comb begin
    winner_head = '0;
    for (int port = 0; port < PORTS; port++) begin
      winner_head = winner_head | ({7{grant[port]}} & queue_head[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= |request;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= winner_head;
  end

endmodule
