// ----------------------------------------------------------------------------
// nr_egress.sv: egress arbiter of the eight output ports
// ----------------------------------------------------------------------------
module nr_egress
  import nr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               egress_enable,
  input  logic [7:0]                         schedule_length,

  // Queues [domain][port]
  input  logic [DOMAINS-1:0][PORTS-1:0]      queue_nonempty,
  input  logic [DOMAINS-1:0][PORTS-1:0]      queue_several,
  input  logic [DOMAINS-1:0][PORTS-1:0][6:0] queue_head,
  output logic [DOMAINS-1:0][PORTS-1:0]      read_grant,

  // Domain buffer read ports
  output logic [DOMAINS-1:0]                 buffer_read,
  output logic [DOMAINS-1:0][6:0]            buffer_address,
  input  logic [DOMAINS-1:0][63:0]           buffer_data,

  // Route tables
  output logic [PORTS-1:0]                   route_request,
  output logic [PORTS-1:0][7:0]              route_address,
  input  logic [PORTS-1:0]                   route_granted,
  input  logic [PORTS-1:0]                   route_replaced,
  input  logic [PORTS-1:0][31:0]             route_data,

  // Partition egress
  output logic [PORTS-1:0]                   eg_valid,
  output logic [PORTS-1:0]                   eg_data,
  output logic [PORTS-1:0][2:0]              eg_domain,
  output logic [PORTS-1:0][63:0]             eg_word,
  input  logic [PORTS-1:0]                   eg_credit,
  input  logic [PORTS-1:0]                   eg_alive
);

  localparam int URGENCY_W = $clog2(EG_SLOTS + 2);

  // Per-port views [port][domain]
  logic [PORTS-1:0][DOMAINS-1:0]  port_nonempty;
  logic [PORTS-1:0][DOMAINS-1:0]  port_several;
  logic [PORTS-1:0][DOMAINS-1:0]  port_request;
  logic [PORTS-1:0][DOMAINS-1:0]  port_grant;
  logic [PORTS-1:0][URGENCY_W-1:0] port_urgency;

  // Per-domain views [domain][port]
  logic [DOMAINS-1:0][PORTS-1:0] domain_request;
  logic [DOMAINS-1:0][PORTS-1:0] domain_grant;

  always_comb begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int port = 0; port < PORTS; port++) begin
        port_nonempty[port][domain] = queue_nonempty[domain][port];
        port_several[port][domain] = queue_several[domain][port];
        domain_request[domain][port] = port_request[port][domain];
        port_grant[port][domain] = domain_grant[domain][port];
      end
    end
  end

  assign read_grant = domain_grant;

  // Output ports
  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    nr_egress_port u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .egress_enable   (egress_enable),
      .schedule_length (schedule_length),
      .queue_nonempty  (port_nonempty[port]),
      .queue_several   (port_several[port]),
      .request         (port_request[port]),
      .urgency         (port_urgency[port]),
      .grant           (port_grant[port]),
      .buffer_data     (buffer_data),
      .route_request   (route_request[port]),
      .route_address   (route_address[port]),
      .route_granted   (route_granted[port]),
      .route_replaced  (route_replaced[port]),
      .route_entry     (route_data[port][3:0]),
      .eg_valid        (eg_valid[port]),
      .eg_data         (eg_data[port]),
      .eg_domain       (eg_domain[port]),
      .eg_word         (eg_word[port]),
      .eg_credit       (eg_credit[port]),
      .eg_alive        (eg_alive[port])
    );
  end

  // Domain read ports
  for (genvar domain = 0; domain < DOMAINS; domain++) begin : gen_domain
    nr_read_arbiter #(
      .URGENCY_W (URGENCY_W)
    ) u_arbiter (
      .clk          (clk),
      .rst_n        (rst_n),
      .request      (domain_request[domain]),
      .urgency      (port_urgency),
      .queue_head   (queue_head[domain]),
      .grant        (domain_grant[domain]),
      .read_enable  (buffer_read[domain]),
      .read_address (buffer_address[domain])
    );
  end

endmodule
