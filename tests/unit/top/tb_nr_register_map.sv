// ----------------------------------------------------------------------------
// tb_nr_register_map.sv: top register map, route tables and port windows
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_nr_register_map;
  import nr_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  logic                   access_request = 1'b0;
  logic                   access_write = 1'b0;
  logic [15:0]            access_address = '0;
  logic [31:0]            access_data = '0;
  logic                   access_done;
  logic [31:0]            access_rdata;
  logic                   egress_enable;
  logic [7:0]             schedule_length;
  logic [PORTS-1:0][15:0] drop_count;
  logic [PORTS-1:0]       route_enable;
  logic                   route_write;
  logic [7:0]             route_address;
  logic [PORTS-1:0][31:0] route_wdata;
  logic [PORTS-1:0][31:0] route_rdata;
  logic [PORTS-1:0]       reg_req;
  logic                   reg_we;
  logic [4:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic [PORTS-1:0]       reg_ack;
  logic [PORTS-1:0][31:0] reg_rdata;
  logic [PORTS-1:0]       fetch_granted;
  logic [PORTS-1:0]       fetch_replaced;

  nr_register_map dut (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .route_rdata     (route_rdata),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  for (genvar port = 0; port < PORTS; port++) begin : gen_route
    nr_route_table u_route (
      .clk              (clk),
      .register_enable  (route_enable[port]),
      .register_write   (route_write),
      .register_address (route_address),
      .register_data    (route_wdata[port]),
      .fetch_request    (1'b0),
      .fetch_address    (8'd0),
      .fetch_granted    (fetch_granted[port]),
      .fetch_replaced   (fetch_replaced[port]),
      .read_data        (route_rdata[port])
    );
  end

  // ---------------------------------------------------------------------------
  // Partition register files: input flop, then acknowledge flop
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]       port_req_q;
  logic                   port_we_q;
  logic [4:0]             port_addr_q;
  logic [31:0]            port_wdata_q;
  logic [31:0]            port_file [PORTS][32];
  int unsigned            errors;
  int unsigned            port_accesses;

  always_ff @(posedge clk) begin
    port_req_q <= rst_n ? reg_req : '0;
    port_we_q <= reg_we;
    port_addr_q <= reg_addr;
    port_wdata_q <= reg_wdata;
    reg_ack <= port_req_q;
    for (int port = 0; port < PORTS; port++) begin
      if (port_req_q[port]) begin
        if (port_we_q) begin
          port_file[port][port_addr_q] <= port_wdata_q;
        end
        reg_rdata[port] <= port_we_q ? 32'd0 : port_file[port][port_addr_q];
      end else begin
        reg_rdata[port] <= 32'hDEAD_BEEF;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      port_accesses += $countones(reg_req);
      if ($countones(reg_req) > 1) begin
        $error("several port windows requested at once");
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access helpers
  // ---------------------------------------------------------------------------

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int limit;
    @(posedge clk);
    #100;
    access_request = 1'b1;
    access_write = write;
    access_address = address;
    access_data = data;
    @(posedge clk);
    #100;
    access_request = 1'b0;
    limit = 20;
    while (!access_done && limit > 0) begin
      @(posedge clk);
      #100;
      limit--;
    end
    if (limit == 0) begin
      $error("no completion for %h", address);
      errors++;
    end
    rdata = access_rdata;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, address, 32'h0, rdata);
    if (rdata !== expected) begin
      $error("read %h: %h, expected %h", address, rdata, expected);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          base_accesses;

    for (int port = 0; port < PORTS; port++) begin
      drop_count[port] = 16'(16'h1000 * port + 7);
      for (int word = 0; word < 32; word++) begin
        port_file[port][word] = {8'(port), 8'(word), 16'h5A5A};
      end
    end
    repeat (4) @(posedge clk);
    #100;
    rst_n = 1'b1;

    // Global registers
    expect_read(16'h0000, 32'h454E_0100);
    expect_read(16'h0004, 32'h0);
    expect_read(16'h0008, 32'hFF);
    if (egress_enable !== 1'b0 || schedule_length !== 8'hFF) begin
      $error("control outputs after reset: %b %h", egress_enable, schedule_length);
      errors++;
    end
    write(16'h0004, 32'hFFFF_FFFF);
    expect_read(16'h0004, 32'h1);
    write(16'h0008, 32'h1234_5637);
    expect_read(16'h000B, 32'h37);
    if (egress_enable !== 1'b1 || schedule_length !== 8'h37) begin
      $error("control outputs after writes: %b %h", egress_enable, schedule_length);
      errors++;
    end
    write(16'h0000, 32'h0);
    expect_read(16'h0000, 32'h454E_0100);
    for (int port = 0; port < PORTS; port++) begin
      expect_read(16'(16'h0040 + 4 * port), {16'h0, drop_count[port]});
    end
    write(16'h0040, 32'h0);
    expect_read(16'h0040, {16'h0, drop_count[0]});

    // Unmapped addresses read 0 and ignore writes
    expect_read(16'h000C, 32'h0);
    expect_read(16'h0060, 32'h0);
    expect_read(16'h1000, 32'h0);
    expect_read(16'h4800, 32'h0);
    expect_read(16'hC000, 32'h0);
    write(16'h000C, 32'hFFFF_FFFF);
    expect_read(16'h0004, 32'h1);

    // Route tables, one by one
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 256; slot += 51) begin
        write(16'(16'h2000 + 16'h400 * port + 4 * slot), {8'(port), 8'(slot), 16'hC0DE});
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < 256; slot += 51) begin
        expect_read(16'(16'h2000 + 16'h400 * port + 4 * slot), {8'(port), 8'(slot), 16'hC0DE});
      end
    end

    // Broadcast and rotated broadcast
    write(16'h4000 + 4 * 10, 32'hABCD_0F0D);
    for (int port = 0; port < PORTS; port++) begin
      expect_read(16'(16'h2000 + 16'h400 * port + 4 * 10), 32'hABCD_0F0D);
    end
    write(16'h4400 + 4 * 255, 32'h1234_567E);
    for (int port = 0; port < PORTS; port++) begin
      expect_read(16'(16'h2000 + 16'h400 * port + 4 * 255), {29'(32'h1234_567E >> 3), 3'((6 + port) % 8)});
    end
    expect_read(16'h4000 + 4 * 10, 32'h0);
    expect_read(16'h4400 + 4 * 255, 32'h0);

    // Port windows
    base_accesses = port_accesses;
    for (int port = 0; port < PORTS; port++) begin
      expect_read(16'(16'h8000 + 16'h100 * port + 4 * 3), {8'(port), 8'd3, 16'h5A5A});
      write(16'(16'h8000 + 16'h100 * port + 4 * 31), 32'(32'hF00D_0000 + port));
      expect_read(16'(16'h8000 + 16'h100 * port + 4 * 31), 32'(32'hF00D_0000 + port));
    end
    expect_read(16'h8080, 32'h0);
    write(16'h8780, 32'h1);
    expect_read(16'h8800, 32'h0);
    if (port_accesses - base_accesses != 3 * PORTS) begin
      $error("port windows: %0d requests, expected %0d", port_accesses - base_accesses, 3 * PORTS);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_nr_register_map");
    end else begin
      $error("FAIL tb_nr_register_map: %0d errors", errors);
    end
    $finish;
  end

endmodule
