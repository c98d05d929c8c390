// ----------------------------------------------------------------------------
// tb_nr_top_registers.sv: register port of the assembled top
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_nr_top_registers;

  logic        core_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic [7:0]  rx_clk = '0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [7:0]  link_rst_n = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [10:0] scan_out;
  logic [7:0][39:0] tx_lane0;
  logic [7:0][39:0] tx_lane1;
  int unsigned errors;

  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  always #640 tx_clk = ~tx_clk;
  always #5000 cfg_clk = ~cfg_clk;
  always #5000 scan_clk = ~scan_clk;

  for (genvar port = 0; port < 8; port++) begin : gen_rx_clock
    always #(640 - port) rx_clk[port] = ~rx_clk[port];
  end

  elazig_nr dut (
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .cfg_clk        (cfg_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .p0_rx_clk      (rx_clk[0]),
    .p1_rx_clk      (rx_clk[1]),
    .p2_rx_clk      (rx_clk[2]),
    .p3_rx_clk      (rx_clk[3]),
    .p4_rx_clk      (rx_clk[4]),
    .p5_rx_clk      (rx_clk[5]),
    .p6_rx_clk      (rx_clk[6]),
    .p7_rx_clk      (rx_clk[7]),
    .p0_link_rst_n  (link_rst_n[0]),
    .p1_link_rst_n  (link_rst_n[1]),
    .p2_link_rst_n  (link_rst_n[2]),
    .p3_link_rst_n  (link_rst_n[3]),
    .p4_link_rst_n  (link_rst_n[4]),
    .p5_link_rst_n  (link_rst_n[5]),
    .p6_link_rst_n  (link_rst_n[6]),
    .p7_link_rst_n  (link_rst_n[7]),
    .p0_rx_lane0    (40'd0),
    .p0_rx_lane1    (40'd0),
    .p0_tx_lane0    (tx_lane0[0]),
    .p0_tx_lane1    (tx_lane1[0]),
    .p1_rx_lane0    (40'd0),
    .p1_rx_lane1    (40'd0),
    .p1_tx_lane0    (tx_lane0[1]),
    .p1_tx_lane1    (tx_lane1[1]),
    .p2_rx_lane0    (40'd0),
    .p2_rx_lane1    (40'd0),
    .p2_tx_lane0    (tx_lane0[2]),
    .p2_tx_lane1    (tx_lane1[2]),
    .p3_rx_lane0    (40'd0),
    .p3_rx_lane1    (40'd0),
    .p3_tx_lane0    (tx_lane0[3]),
    .p3_tx_lane1    (tx_lane1[3]),
    .p4_rx_lane0    (40'd0),
    .p4_rx_lane1    (40'd0),
    .p4_tx_lane0    (tx_lane0[4]),
    .p4_tx_lane1    (tx_lane1[4]),
    .p5_rx_lane0    (40'd0),
    .p5_rx_lane1    (40'd0),
    .p5_tx_lane0    (tx_lane0[5]),
    .p5_tx_lane1    (tx_lane1[5]),
    .p6_rx_lane0    (40'd0),
    .p6_rx_lane1    (40'd0),
    .p6_tx_lane0    (tx_lane0[6]),
    .p6_tx_lane1    (tx_lane1[6]),
    .p7_rx_lane0    (40'd0),
    .p7_rx_lane1    (40'd0),
    .p7_tx_lane0    (tx_lane0[7]),
    .p7_tx_lane1    (tx_lane1[7]),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  // Four-phase access on cfg_clk
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int limit;
    @(posedge cfg_clk);
    #1000;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    limit = 100;
    while (cfg_ack !== 1'b1 && limit > 0) begin
      @(posedge cfg_clk);
      #1000;
      limit--;
    end
    if (limit == 0) begin
      $error("no cfg_ack for %h", address);
      errors++;
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(posedge cfg_clk);
      #1000;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, address, 32'h0, rdata);
    if ((rdata & mask) !== expected) begin
      $error("read %h: %h, expected %h under mask %h", address, rdata, expected, mask);
      errors++;
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  initial begin
    #20000;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    link_rst_n = '1;
    #1;
    if (cfg_ack !== 1'b0 || scan_out[1] !== 1'b0) begin
      $error("cfg_ack %b, scan_out[1] %b after reset", cfg_ack, scan_out[1]);
      errors++;
    end

    // Control signals of the top are known once the core reset is released
    repeat (8) @(posedge core_clk);
    #100;
    if ($isunknown({dut.eg_valid, dut.eg_data, dut.eg_credit, dut.ig_credit, dut.reg_req, dut.reg_ack,
                    dut.buffer_write, dut.buffer_read, dut.fetch_request, dut.route_enable,
                    dut.egress_enable, dut.schedule_length, dut.access_request, dut.access_done,
                    dut.admit, dut.queue_nonempty, dut.queue_several, dut.write_request, cfg_ack})) begin
      $error("control signal unknown after reset");
      errors++;
    end

    expect_read(16'h0000, 32'hFFFF_FFFF, 32'h454E_0100);
    expect_read(16'h0008, 32'hFFFF_FFFF, 32'hFF);
    write(16'h4400 + 4 * 7, 32'h0000_0009);
    for (int port = 0; port < 8; port++) begin
      expect_read(16'(16'h2000 + 16'h400 * port + 4 * 7), 32'hFFFF_FFFF, {28'h0, 1'b1, 3'((1 + port) % 8)});
      expect_read(16'(16'h8000 + 16'h100 * port), 32'hFFFF_FFFF, 32'h1);
    end
    write(16'h8300, 32'h0);
    expect_read(16'h8300, 32'hFFFF_FFFF, 32'h0);
    expect_read(16'h8000, 32'hFFFF_FFFF, 32'h1);

    if (errors == 0) begin
      $display("PASS tb_nr_top_registers");
    end else begin
      $error("FAIL tb_nr_top_registers: %0d errors", errors);
    end
    $finish;
  end

endmodule
