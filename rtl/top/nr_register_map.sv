// ----------------------------------------------------------------------------
// nr_register_map.sv: top register map and port register windows
// ----------------------------------------------------------------------------
module nr_register_map
  import nr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Bridge, address and data held through the access
  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [15:0]            access_address,
  input  logic [31:0]            access_data,
  output logic                   access_done,
  output logic [31:0]            access_rdata,

  // Global control and status
  output logic                   egress_enable,
  output logic [7:0]             schedule_length,
  input  logic [PORTS-1:0][15:0] drop_count,

  // Route tables
  output logic [PORTS-1:0]       route_enable,
  output logic                   route_write,
  output logic [7:0]             route_address,
  output logic [PORTS-1:0][31:0] route_wdata,
  input  logic [PORTS-1:0][31:0] route_rdata,

  // Partition register buses
  output logic [PORTS-1:0]       reg_req,
  output logic                   reg_we,
  output logic [4:0]             reg_addr,
  output logic [31:0]            reg_wdata,
  input  logic [PORTS-1:0]       reg_ack,
  input  logic [PORTS-1:0][31:0] reg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h454E_0100;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       id_hit;
  logic       control_hit;
  logic       length_hit;
  logic       drops_hit;
  logic       route_hit;
  logic       all_hit;
  logic       rotate_hit;
  logic       port_hit;
  logic [2:0] index;

  assign id_hit = access_address[15:2] == 14'h0000;
  assign control_hit = access_address[15:2] == 14'h0001;
  assign length_hit = access_address[15:2] == 14'h0002;
  assign drops_hit = access_address[15:5] == 11'h002;
  assign route_hit = access_address[15:13] == 3'b001;
  assign all_hit = access_address[15:10] == 6'b01_0000;
  assign rotate_hit = access_address[15:10] == 6'b01_0001;
  assign port_hit = (access_address[15:11] == 5'b1_0000) & !access_address[7];

  // Port or table number of a drop counter, a route table or a port window
  always_comb begin
    if (drops_hit) begin
      index = access_address[4:2];
    end else if (route_hit) begin
      index = access_address[12:10];
    end else begin
      index = access_address[10:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Global registers
  // ---------------------------------------------------------------------------

  logic        immediate;
  logic [31:0] local_rdata;

  // Everything but a table read and a port window completes in one cycle
  assign immediate = access_request & !port_hit & !(route_hit & !access_write);

  always_comb begin
    local_rdata = '0;
    if (access_write) begin
      local_rdata = '0;
    end else if (id_hit) begin
      local_rdata = ID_VALUE;
    end else if (control_hit) begin
      local_rdata = {31'd0, egress_enable};
    end else if (length_hit) begin
      local_rdata = {24'd0, schedule_length};
    end else if (drops_hit) begin
      local_rdata = {16'd0, drop_count[index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_enable <= 1'b0;
      schedule_length <= 8'hFF;
    end else if (access_request && access_write) begin
      if (control_hit) begin
        egress_enable <= access_data[0];
      end
      if (length_hit) begin
        schedule_length <= access_data[7:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Route tables
  // ---------------------------------------------------------------------------

  logic        route_rotate_q;
  logic [2:0]  route_select_q;
  logic        route_wait_q;
  logic        route_ready_q;
  logic [31:0] route_data_q;

  // Register access takes the table port in the cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_enable <= '0;
      route_wait_q <= 1'b0;
      route_ready_q <= 1'b0;
    end else begin
      route_enable <= '0;
      if (access_request && route_hit) begin
        route_enable[index] <= 1'b1;
      end
      if (access_request && access_write && (all_hit || rotate_hit)) begin
        route_enable <= '1;
      end
      route_wait_q <= access_request & route_hit & !access_write;
      route_ready_q <= route_wait_q;
    end
  end

  always_ff @(posedge clk) begin
    if (access_request) begin
      route_write <= access_write;
      route_address <= access_address[9:2];
      route_data_q <= access_data;
      route_rotate_q <= rotate_hit;
      route_select_q <= index;
    end
  end

  // Rotated broadcast: table P gets domain (value + P) mod 8
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      route_wdata[port][31:3] = route_data_q[31:3];
      route_wdata[port][2:0] = route_data_q[2:0] + (route_rotate_q ? 3'(port) : 3'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Port windows
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]       reg_ack_q;
  logic [PORTS-1:0][31:0] reg_rdata_q;
  logic [31:0]            port_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req <= '0;
      reg_ack_q <= '0;
    end else begin
      reg_req <= '0;
      if (access_request && port_hit) begin
        reg_req[index] <= 1'b1;
      end
      reg_ack_q <= reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata_q <= reg_rdata;
    if (access_request) begin
      reg_we <= access_write;
      reg_addr <= access_address[6:2];
      reg_wdata <= access_data;
    end
  end

  always_comb begin
    port_rdata = '0;
    for (int port = 0; port < PORTS; port++) begin
      port_rdata = port_rdata | ({32{reg_ack_q[port]}} & reg_rdata_q[port]);
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= immediate | route_ready_q | (|reg_ack_q);
    end
  end

  always_ff @(posedge clk) begin
    if (route_ready_q) begin
      access_rdata <= route_rdata[route_select_q];
    end else if (|reg_ack_q) begin
      access_rdata <= port_rdata;
    end else if (access_request) begin
      access_rdata <= local_rdata;
    end
  end

endmodule
