// ----------------------------------------------------------------------------
// elazig_nr.sv: net relay top, partitions, buffers and arbiters
// ----------------------------------------------------------------------------
module elazig_nr
  import nr_pkg::*;
(
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        cfg_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // Links
  input  logic        p0_rx_clk,
  input  logic        p1_rx_clk,
  input  logic        p2_rx_clk,
  input  logic        p3_rx_clk,
  input  logic        p4_rx_clk,
  input  logic        p5_rx_clk,
  input  logic        p6_rx_clk,
  input  logic        p7_rx_clk,
  input  logic        p0_link_rst_n,
  input  logic        p1_link_rst_n,
  input  logic        p2_link_rst_n,
  input  logic        p3_link_rst_n,
  input  logic        p4_link_rst_n,
  input  logic        p5_link_rst_n,
  input  logic        p6_link_rst_n,
  input  logic        p7_link_rst_n,
  input  logic [39:0] p0_rx_lane0,
  input  logic [39:0] p0_rx_lane1,
  output logic [39:0] p0_tx_lane0,
  output logic [39:0] p0_tx_lane1,
  input  logic [39:0] p1_rx_lane0,
  input  logic [39:0] p1_rx_lane1,
  output logic [39:0] p1_tx_lane0,
  output logic [39:0] p1_tx_lane1,
  input  logic [39:0] p2_rx_lane0,
  input  logic [39:0] p2_rx_lane1,
  output logic [39:0] p2_tx_lane0,
  output logic [39:0] p2_tx_lane1,
  input  logic [39:0] p3_rx_lane0,
  input  logic [39:0] p3_rx_lane1,
  output logic [39:0] p3_tx_lane0,
  output logic [39:0] p3_tx_lane1,
  input  logic [39:0] p4_rx_lane0,
  input  logic [39:0] p4_rx_lane1,
  output logic [39:0] p4_tx_lane0,
  output logic [39:0] p4_tx_lane1,
  input  logic [39:0] p5_rx_lane0,
  input  logic [39:0] p5_rx_lane1,
  output logic [39:0] p5_tx_lane0,
  output logic [39:0] p5_tx_lane1,
  input  logic [39:0] p6_rx_lane0,
  input  logic [39:0] p6_rx_lane1,
  output logic [39:0] p6_tx_lane0,
  output logic [39:0] p6_tx_lane1,
  input  logic [39:0] p7_rx_lane0,
  input  logic [39:0] p7_rx_lane1,
  output logic [39:0] p7_tx_lane0,
  output logic [39:0] p7_tx_lane1,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Test
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Clock roots and resets
  // ---------------------------------------------------------------------------

  logic core_clock;
  logic tx_clock;
  logic cfg_clock;
  logic core_rst_n;
  logic cfg_arst_n;
  logic cfg_side_rst_n;

  nr_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clock)
  );

  nr_clock_mux u_tx_clock_mux (
    .clk0    (tx_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (tx_clock)
  );

  nr_clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (cfg_clock)
  );

  nr_reset_sync u_core_reset_sync (
    .clk    (core_clock),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  assign cfg_arst_n = rst_n & cfg_rst_n;

  nr_reset_sync u_cfg_reset_sync (
    .clk    (cfg_clock),
    .arst_n (cfg_arst_n),
    .rst_n  (cfg_side_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0][2:0]         port_scan_in;
  logic [PORTS-1:0][2:0]         port_scan_out;
  logic [PORTS-1:0]              ig_valid;
  logic [PORTS-1:0][63:0]        ig_word;
  logic [PORTS-1:0][2:0]         ig_domain;
  logic [PORTS-1:0][2:0]         ig_port;
  logic [PORTS-1:0][69:0]        ig_slot;
  logic [PORTS-1:0]              ig_credit;
  logic [PORTS-1:0]              eg_valid;
  logic [PORTS-1:0]              eg_data;
  logic [PORTS-1:0][2:0]         eg_domain;
  logic [PORTS-1:0][63:0]        eg_word;
  logic [PORTS-1:0]              eg_credit;
  logic [PORTS-1:0]              eg_alive;
  logic [PORTS-1:0]              reg_req;
  logic                          reg_we;
  logic [4:0]                    reg_addr;
  logic [31:0]                   reg_wdata;
  logic [PORTS-1:0]              reg_ack;
  logic [PORTS-1:0][31:0]        reg_rdata;

  // Scan chains: 0 core and 2 tx run through the partitions in series
  assign port_scan_in[0][0] = scan_in[0];
  assign port_scan_in[0][1] = scan_in[2];

  for (genvar port = 1; port < PORTS; port++) begin : gen_scan_series
    assign port_scan_in[port][0] = port_scan_out[port-1][0];
    assign port_scan_in[port][1] = port_scan_out[port-1][1];
  end

  for (genvar port = 0; port < PORTS; port++) begin : gen_scan_rx
    assign port_scan_in[port][2] = scan_in[3+port];
    assign scan_out[3+port] = port_scan_out[port][2];
  end

  assign scan_out[0] = port_scan_out[PORTS-1][0];
  assign scan_out[1] = 1'b0;
  assign scan_out[2] = port_scan_out[PORTS-1][1];

  nr_port u_port0 (
    .core_clk   (core_clock),
    .tx_clk     (tx_clock),
    .rx_clk     (p0_rx_clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .link_rst_n (p0_link_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (port_scan_in[0]),
    .scan_out   (port_scan_out[0]),
    .rx_lane0   (p0_rx_lane0),
    .rx_lane1   (p0_rx_lane1),
    .tx_lane0   (p0_tx_lane0),
    .tx_lane1   (p0_tx_lane1),
    .ig_valid   (ig_valid[0]),
    .ig_word    (ig_word[0]),
    .ig_domain  (ig_domain[0]),
    .ig_port    (ig_port[0]),
    .ig_credit  (ig_credit[0]),
    .eg_valid   (eg_valid[0]),
    .eg_data    (eg_data[0]),
    .eg_domain  (eg_domain[0]),
    .eg_word    (eg_word[0]),
    .eg_credit  (eg_credit[0]),
    .eg_alive   (eg_alive[0]),
    .reg_req    (reg_req[0]),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[0]),
    .reg_rdata  (reg_rdata[0])
  );

  nr_port u_port1 (
    .core_clk   (core_clock),
    .tx_clk     (tx_clock),
    .rx_clk     (p1_rx_clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .link_rst_n (p1_link_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (port_scan_in[1]),
    .scan_out   (port_scan_out[1]),
    .rx_lane0   (p1_rx_lane0),
    .rx_lane1   (p1_rx_lane1),
    .tx_lane0   (p1_tx_lane0),
    .tx_lane1   (p1_tx_lane1),
    .ig_valid   (ig_valid[1]),
    .ig_word    (ig_word[1]),
    .ig_domain  (ig_domain[1]),
    .ig_port    (ig_port[1]),
    .ig_credit  (ig_credit[1]),
    .eg_valid   (eg_valid[1]),
    .eg_data    (eg_data[1]),
    .eg_domain  (eg_domain[1]),
    .eg_word    (eg_word[1]),
    .eg_credit  (eg_credit[1]),
    .eg_alive   (eg_alive[1]),
    .reg_req    (reg_req[1]),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[1]),
    .reg_rdata  (reg_rdata[1])
  );

  nr_port u_port2 (
    .core_clk   (core_clock),
    .tx_clk     (tx_clock),
    .rx_clk     (p2_rx_clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .link_rst_n (p2_link_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (port_scan_in[2]),
    .scan_out   (port_scan_out[2]),
    .rx_lane0   (p2_rx_lane0),
    .rx_lane1   (p2_rx_lane1),
    .tx_lane0   (p2_tx_lane0),
    .tx_lane1   (p2_tx_lane1),
    .ig_valid   (ig_valid[2]),
    .ig_word    (ig_word[2]),
    .ig_domain  (ig_domain[2]),
    .ig_port    (ig_port[2]),
    .ig_credit  (ig_credit[2]),
    .eg_valid   (eg_valid[2]),
    .eg_data    (eg_data[2]),
    .eg_domain  (eg_domain[2]),
    .eg_word    (eg_word[2]),
    .eg_credit  (eg_credit[2]),
    .eg_alive   (eg_alive[2]),
    .reg_req    (reg_req[2]),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[2]),
    .reg_rdata  (reg_rdata[2])
  );

  nr_port u_port3 (
    .core_clk   (core_clock),
    .tx_clk     (tx_clock),
    .rx_clk     (p3_rx_clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .link_rst_n (p3_link_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (port_scan_in[3]),
    .scan_out   (port_scan_out[3]),
    .rx_lane0   (p3_rx_lane0),
    .rx_lane1   (p3_rx_lane1),
    .tx_lane0   (p3_tx_lane0),
    .tx_lane1   (p3_tx_lane1),
    .ig_valid   (ig_valid[3]),
    .ig_word    (ig_word[3]),
    .ig_domain  (ig_domain[3]),
    .ig_port    (ig_port[3]),
    .ig_credit  (ig_credit[3]),
    .eg_valid   (eg_valid[3]),
    .eg_data    (eg_data[3]),
    .eg_domain  (eg_domain[3]),
    .eg_word    (eg_word[3]),
    .eg_credit  (eg_credit[3]),
    .eg_alive   (eg_alive[3]),
    .reg_req    (reg_req[3]),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[3]),
    .reg_rdata  (reg_rdata[3])
  );

  nr_port u_port4 (
    .core_clk   (core_clock),
    .tx_clk     (tx_clock),
    .rx_clk     (p4_rx_clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .link_rst_n (p4_link_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (port_scan_in[4]),
    .scan_out   (port_scan_out[4]),
    .rx_lane0   (p4_rx_lane0),
    .rx_lane1   (p4_rx_lane1),
    .tx_lane0   (p4_tx_lane0),
    .tx_lane1   (p4_tx_lane1),
    .ig_valid   (ig_valid[4]),
    .ig_word    (ig_word[4]),
    .ig_domain  (ig_domain[4]),
    .ig_port    (ig_port[4]),
    .ig_credit  (ig_credit[4]),
    .eg_valid   (eg_valid[4]),
    .eg_data    (eg_data[4]),
    .eg_domain  (eg_domain[4]),
    .eg_word    (eg_word[4]),
    .eg_credit  (eg_credit[4]),
    .eg_alive   (eg_alive[4]),
    .reg_req    (reg_req[4]),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[4]),
    .reg_rdata  (reg_rdata[4])
  );

  nr_port u_port5 (
    .core_clk   (core_clock),
    .tx_clk     (tx_clock),
    .rx_clk     (p5_rx_clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .link_rst_n (p5_link_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (port_scan_in[5]),
    .scan_out   (port_scan_out[5]),
    .rx_lane0   (p5_rx_lane0),
    .rx_lane1   (p5_rx_lane1),
    .tx_lane0   (p5_tx_lane0),
    .tx_lane1   (p5_tx_lane1),
    .ig_valid   (ig_valid[5]),
    .ig_word    (ig_word[5]),
    .ig_domain  (ig_domain[5]),
    .ig_port    (ig_port[5]),
    .ig_credit  (ig_credit[5]),
    .eg_valid   (eg_valid[5]),
    .eg_data    (eg_data[5]),
    .eg_domain  (eg_domain[5]),
    .eg_word    (eg_word[5]),
    .eg_credit  (eg_credit[5]),
    .eg_alive   (eg_alive[5]),
    .reg_req    (reg_req[5]),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[5]),
    .reg_rdata  (reg_rdata[5])
  );

  nr_port u_port6 (
    .core_clk   (core_clock),
    .tx_clk     (tx_clock),
    .rx_clk     (p6_rx_clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .link_rst_n (p6_link_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (port_scan_in[6]),
    .scan_out   (port_scan_out[6]),
    .rx_lane0   (p6_rx_lane0),
    .rx_lane1   (p6_rx_lane1),
    .tx_lane0   (p6_tx_lane0),
    .tx_lane1   (p6_tx_lane1),
    .ig_valid   (ig_valid[6]),
    .ig_word    (ig_word[6]),
    .ig_domain  (ig_domain[6]),
    .ig_port    (ig_port[6]),
    .ig_credit  (ig_credit[6]),
    .eg_valid   (eg_valid[6]),
    .eg_data    (eg_data[6]),
    .eg_domain  (eg_domain[6]),
    .eg_word    (eg_word[6]),
    .eg_credit  (eg_credit[6]),
    .eg_alive   (eg_alive[6]),
    .reg_req    (reg_req[6]),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[6]),
    .reg_rdata  (reg_rdata[6])
  );

  nr_port u_port7 (
    .core_clk   (core_clock),
    .tx_clk     (tx_clock),
    .rx_clk     (p7_rx_clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .link_rst_n (p7_link_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (port_scan_in[7]),
    .scan_out   (port_scan_out[7]),
    .rx_lane0   (p7_rx_lane0),
    .rx_lane1   (p7_rx_lane1),
    .tx_lane0   (p7_tx_lane0),
    .tx_lane1   (p7_tx_lane1),
    .ig_valid   (ig_valid[7]),
    .ig_word    (ig_word[7]),
    .ig_domain  (ig_domain[7]),
    .ig_port    (ig_port[7]),
    .ig_credit  (ig_credit[7]),
    .eg_valid   (eg_valid[7]),
    .eg_data    (eg_data[7]),
    .eg_domain  (eg_domain[7]),
    .eg_word    (eg_word[7]),
    .eg_credit  (eg_credit[7]),
    .eg_alive   (eg_alive[7]),
    .reg_req    (reg_req[7]),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[7]),
    .reg_rdata  (reg_rdata[7])
  );

  // ---------------------------------------------------------------------------
  // Ingress and domain buffers
  // ---------------------------------------------------------------------------

  logic [DOMAINS-1:0][PORTS-1:0]      admit;
  logic [DOMAINS-1:0][6:0]            next_free;
  logic [DOMAINS-1:0][PORTS-1:0][6:0] queue_tail;
  logic [DOMAINS-1:0]                 write_request;
  logic [DOMAINS-1:0][PORTS-1:0]      write_queue;
  logic [DOMAINS-1:0][6:0]            write_tail;
  logic [DOMAINS-1:0][PORTS-1:0]      queue_nonempty;
  logic [DOMAINS-1:0][PORTS-1:0]      queue_several;
  logic [DOMAINS-1:0][PORTS-1:0][6:0] queue_head;
  logic [DOMAINS-1:0][PORTS-1:0]      read_grant;
  logic [DOMAINS-1:0]                 buffer_write;
  logic [DOMAINS-1:0][6:0]            buffer_write_address;
  logic [DOMAINS-1:0][63:0]           buffer_write_data;
  logic [DOMAINS-1:0]                 buffer_read;
  logic [DOMAINS-1:0][6:0]            buffer_read_address;
  logic [DOMAINS-1:0][63:0]           buffer_read_data;
  logic [PORTS-1:0][15:0]             drop_count;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      ig_slot[port] = {ig_port[port], ig_domain[port], ig_word[port]};
    end
  end

  nr_ingress u_ingress (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .ig_valid       (ig_valid),
    .ig_slot        (ig_slot),
    .ig_credit      (ig_credit),
    .admit          (admit),
    .next_free      (next_free),
    .queue_tail     (queue_tail),
    .write_request  (write_request),
    .write_queue    (write_queue),
    .write_tail     (write_tail),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_write_address),
    .buffer_data    (buffer_write_data),
    .drop_count     (drop_count)
  );

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : gen_domain
    nr_domain_queues u_queues (
      .clk            (core_clock),
      .rst_n          (core_rst_n),
      .admit          (admit[domain]),
      .next_free      (next_free[domain]),
      .queue_tail     (queue_tail[domain]),
      .write_request  (write_request[domain]),
      .write_queue    (write_queue[domain]),
      .write_tail     (write_tail[domain]),
      .queue_nonempty (queue_nonempty[domain]),
      .queue_several  (queue_several[domain]),
      .queue_head     (queue_head[domain]),
      .read_grant     (read_grant[domain]),
      .read_entry     (buffer_read_address[domain])
    );
  end

  nr_domain_ram u_buffer0 (
    .clk           (core_clock),
    .write_enable  (buffer_write[0]),
    .write_address (buffer_write_address[0]),
    .write_data    (buffer_write_data[0]),
    .read_enable   (buffer_read[0]),
    .read_address  (buffer_read_address[0]),
    .read_data     (buffer_read_data[0])
  );

  nr_domain_ram u_buffer1 (
    .clk           (core_clock),
    .write_enable  (buffer_write[1]),
    .write_address (buffer_write_address[1]),
    .write_data    (buffer_write_data[1]),
    .read_enable   (buffer_read[1]),
    .read_address  (buffer_read_address[1]),
    .read_data     (buffer_read_data[1])
  );

  nr_domain_ram u_buffer2 (
    .clk           (core_clock),
    .write_enable  (buffer_write[2]),
    .write_address (buffer_write_address[2]),
    .write_data    (buffer_write_data[2]),
    .read_enable   (buffer_read[2]),
    .read_address  (buffer_read_address[2]),
    .read_data     (buffer_read_data[2])
  );

  nr_domain_ram u_buffer3 (
    .clk           (core_clock),
    .write_enable  (buffer_write[3]),
    .write_address (buffer_write_address[3]),
    .write_data    (buffer_write_data[3]),
    .read_enable   (buffer_read[3]),
    .read_address  (buffer_read_address[3]),
    .read_data     (buffer_read_data[3])
  );

  nr_domain_ram u_buffer4 (
    .clk           (core_clock),
    .write_enable  (buffer_write[4]),
    .write_address (buffer_write_address[4]),
    .write_data    (buffer_write_data[4]),
    .read_enable   (buffer_read[4]),
    .read_address  (buffer_read_address[4]),
    .read_data     (buffer_read_data[4])
  );

  nr_domain_ram u_buffer5 (
    .clk           (core_clock),
    .write_enable  (buffer_write[5]),
    .write_address (buffer_write_address[5]),
    .write_data    (buffer_write_data[5]),
    .read_enable   (buffer_read[5]),
    .read_address  (buffer_read_address[5]),
    .read_data     (buffer_read_data[5])
  );

  nr_domain_ram u_buffer6 (
    .clk           (core_clock),
    .write_enable  (buffer_write[6]),
    .write_address (buffer_write_address[6]),
    .write_data    (buffer_write_data[6]),
    .read_enable   (buffer_read[6]),
    .read_address  (buffer_read_address[6]),
    .read_data     (buffer_read_data[6])
  );

  nr_domain_ram u_buffer7 (
    .clk           (core_clock),
    .write_enable  (buffer_write[7]),
    .write_address (buffer_write_address[7]),
    .write_data    (buffer_write_data[7]),
    .read_enable   (buffer_read[7]),
    .read_address  (buffer_read_address[7]),
    .read_data     (buffer_read_data[7])
  );

  // ---------------------------------------------------------------------------
  // Egress and route tables
  // ---------------------------------------------------------------------------

  logic                    egress_enable;
  logic [7:0]              schedule_length;
  logic [PORTS-1:0]        fetch_request;
  logic [PORTS-1:0][7:0]   fetch_address;
  logic [PORTS-1:0]        fetch_granted;
  logic [PORTS-1:0]        fetch_replaced;
  logic [PORTS-1:0][31:0]  route_data;
  logic [PORTS-1:0]        route_enable;
  logic                    route_write;
  logic [7:0]              route_address;
  logic [PORTS-1:0][31:0]  route_wdata;

  nr_egress u_egress (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .egress_enable   (egress_enable),
    .schedule_length (schedule_length),
    .queue_nonempty  (queue_nonempty),
    .queue_several   (queue_several),
    .queue_head      (queue_head),
    .read_grant      (read_grant),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_read_address),
    .buffer_data     (buffer_read_data),
    .route_request   (fetch_request),
    .route_address   (fetch_address),
    .route_granted   (fetch_granted),
    .route_replaced  (fetch_replaced),
    .route_data      (route_data),
    .eg_valid        (eg_valid),
    .eg_data         (eg_data),
    .eg_domain       (eg_domain),
    .eg_word         (eg_word),
    .eg_credit       (eg_credit),
    .eg_alive        (eg_alive)
  );

  nr_route_table u_route0 (
    .clk              (core_clock),
    .register_enable  (route_enable[0]),
    .register_write   (route_write),
    .register_address (route_address),
    .register_data    (route_wdata[0]),
    .fetch_request    (fetch_request[0]),
    .fetch_address    (fetch_address[0]),
    .fetch_granted    (fetch_granted[0]),
    .fetch_replaced   (fetch_replaced[0]),
    .read_data        (route_data[0])
  );

  nr_route_table u_route1 (
    .clk              (core_clock),
    .register_enable  (route_enable[1]),
    .register_write   (route_write),
    .register_address (route_address),
    .register_data    (route_wdata[1]),
    .fetch_request    (fetch_request[1]),
    .fetch_address    (fetch_address[1]),
    .fetch_granted    (fetch_granted[1]),
    .fetch_replaced   (fetch_replaced[1]),
    .read_data        (route_data[1])
  );

  nr_route_table u_route2 (
    .clk              (core_clock),
    .register_enable  (route_enable[2]),
    .register_write   (route_write),
    .register_address (route_address),
    .register_data    (route_wdata[2]),
    .fetch_request    (fetch_request[2]),
    .fetch_address    (fetch_address[2]),
    .fetch_granted    (fetch_granted[2]),
    .fetch_replaced   (fetch_replaced[2]),
    .read_data        (route_data[2])
  );

  nr_route_table u_route3 (
    .clk              (core_clock),
    .register_enable  (route_enable[3]),
    .register_write   (route_write),
    .register_address (route_address),
    .register_data    (route_wdata[3]),
    .fetch_request    (fetch_request[3]),
    .fetch_address    (fetch_address[3]),
    .fetch_granted    (fetch_granted[3]),
    .fetch_replaced   (fetch_replaced[3]),
    .read_data        (route_data[3])
  );

  nr_route_table u_route4 (
    .clk              (core_clock),
    .register_enable  (route_enable[4]),
    .register_write   (route_write),
    .register_address (route_address),
    .register_data    (route_wdata[4]),
    .fetch_request    (fetch_request[4]),
    .fetch_address    (fetch_address[4]),
    .fetch_granted    (fetch_granted[4]),
    .fetch_replaced   (fetch_replaced[4]),
    .read_data        (route_data[4])
  );

  nr_route_table u_route5 (
    .clk              (core_clock),
    .register_enable  (route_enable[5]),
    .register_write   (route_write),
    .register_address (route_address),
    .register_data    (route_wdata[5]),
    .fetch_request    (fetch_request[5]),
    .fetch_address    (fetch_address[5]),
    .fetch_granted    (fetch_granted[5]),
    .fetch_replaced   (fetch_replaced[5]),
    .read_data        (route_data[5])
  );

  nr_route_table u_route6 (
    .clk              (core_clock),
    .register_enable  (route_enable[6]),
    .register_write   (route_write),
    .register_address (route_address),
    .register_data    (route_wdata[6]),
    .fetch_request    (fetch_request[6]),
    .fetch_address    (fetch_address[6]),
    .fetch_granted    (fetch_granted[6]),
    .fetch_replaced   (fetch_replaced[6]),
    .read_data        (route_data[6])
  );

  nr_route_table u_route7 (
    .clk              (core_clock),
    .register_enable  (route_enable[7]),
    .register_write   (route_write),
    .register_address (route_address),
    .register_data    (route_wdata[7]),
    .fetch_request    (fetch_request[7]),
    .fetch_address    (fetch_address[7]),
    .fetch_granted    (fetch_granted[7]),
    .fetch_replaced   (fetch_replaced[7]),
    .read_data        (route_data[7])
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic [31:0] access_rdata;

  nr_cfg_bridge u_bridge (
    .cfg_clk        (cfg_clock),
    .cfg_rst_n      (cfg_side_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  nr_register_map u_map (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .egress_enable   (egress_enable),
    .schedule_length (schedule_length),
    .drop_count      (drop_count),
    .route_enable    (route_enable),
    .route_write     (route_write),
    .route_address   (route_address),
    .route_wdata     (route_wdata),
    .route_rdata     (route_data),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

endmodule
