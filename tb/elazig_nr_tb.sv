// ----------------------------------------------------------------------------
// elazig_nr_tb.sv: self-checking top-level testbench of the relay
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module elazig_nr_tb;

  import nr_tb_cfg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // Initial values are given here, ahead of every process, because the clock processes
  // must not start from the random values of a gate-level run
  real core_period = 0.941;
  real tx_period   = 1.28;
  real cfg_period  = 10.0;
  real rx_period [PORTS] = '{default: 1.28};
  real rx_phase  [PORTS] = '{default: 0.0};
  real rx_shift  [PORTS] = '{default: 0.0};
  bit  rx_stop   [PORTS] = '{default: 1'b0};
  bit  cfg_stop          = 1'b0;
  bit  clocks_go         = 1'b0;

  logic             core_clk   = 1'b0;
  logic             tx_clk     = 1'b0;
  logic             cfg_clk    = 1'b0;
  logic [PORTS-1:0] rx_clk     = '0;
  logic             rst_n      = 1'b1;
  logic             cfg_rst_n  = 1'b1;
  logic [PORTS-1:0] link_rst_n = '1;

  // Scan is inserted after synthesis and stays off here
  logic        scan_clk  = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [10:0] scan_in   = '0;
  logic [10:0] scan_out;

  // Register port
  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [15:0] cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Link lanes
  logic [39:0] rx_lane0 [PORTS];
  logic [39:0] rx_lane1 [PORTS];
  logic [39:0] tx_lane0 [PORTS];
  logic [39:0] tx_lane1 [PORTS];

  initial begin
    for (int n = 0; n < PORTS; n++) begin
      rx_lane0[n] = '0;
      rx_lane1[n] = '0;
    end
  end

  // Edges are placed on an absolute grid so that ppm offsets survive the 1 ps resolution
  initial begin : core_clock
    real edge_time;
    wait (clocks_go);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : tx_clock
    real edge_time;
    wait (clocks_go);
    edge_time = $realtime + 0.3;
    forever begin
      edge_time = edge_time + tx_period / 2.0;
      #(edge_time - $realtime);
      tx_clk = ~tx_clk;
    end
  end

  initial begin : cfg_clock
    real edge_time;
    wait (clocks_go);
    edge_time = $realtime + 0.7;
    forever begin
      edge_time = edge_time + cfg_period / 2.0;
      #(edge_time - $realtime);
      cfg_clk = cfg_stop ? 1'b0 : ~cfg_clk;
    end
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_rx_clock
    initial begin
      real edge_time;
      wait (clocks_go);
      edge_time = $realtime + rx_phase[n];
      forever begin
        edge_time = edge_time + rx_period[n] / 2.0;
        if (rx_shift[n] != 0.0) begin
          edge_time   = edge_time + rx_shift[n];
          rx_shift[n] = 0.0;
        end
        #(edge_time - $realtime);
        rx_clk[n] = rx_stop[n] ? 1'b0 : ~rx_clk[n];
      end
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  elazig_nr dut (
    .core_clk      (core_clk),
    .tx_clk        (tx_clk),
    .cfg_clk       (cfg_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .p0_rx_clk     (rx_clk[0]),
    .p1_rx_clk     (rx_clk[1]),
    .p2_rx_clk     (rx_clk[2]),
    .p3_rx_clk     (rx_clk[3]),
    .p4_rx_clk     (rx_clk[4]),
    .p5_rx_clk     (rx_clk[5]),
    .p6_rx_clk     (rx_clk[6]),
    .p7_rx_clk     (rx_clk[7]),
    .p0_link_rst_n (link_rst_n[0]),
    .p1_link_rst_n (link_rst_n[1]),
    .p2_link_rst_n (link_rst_n[2]),
    .p3_link_rst_n (link_rst_n[3]),
    .p4_link_rst_n (link_rst_n[4]),
    .p5_link_rst_n (link_rst_n[5]),
    .p6_link_rst_n (link_rst_n[6]),
    .p7_link_rst_n (link_rst_n[7]),
    .p0_rx_lane0   (rx_lane0[0]),
    .p0_rx_lane1   (rx_lane1[0]),
    .p1_rx_lane0   (rx_lane0[1]),
    .p1_rx_lane1   (rx_lane1[1]),
    .p2_rx_lane0   (rx_lane0[2]),
    .p2_rx_lane1   (rx_lane1[2]),
    .p3_rx_lane0   (rx_lane0[3]),
    .p3_rx_lane1   (rx_lane1[3]),
    .p4_rx_lane0   (rx_lane0[4]),
    .p4_rx_lane1   (rx_lane1[4]),
    .p5_rx_lane0   (rx_lane0[5]),
    .p5_rx_lane1   (rx_lane1[5]),
    .p6_rx_lane0   (rx_lane0[6]),
    .p6_rx_lane1   (rx_lane1[6]),
    .p7_rx_lane0   (rx_lane0[7]),
    .p7_rx_lane1   (rx_lane1[7]),
    .p0_tx_lane0   (tx_lane0[0]),
    .p0_tx_lane1   (tx_lane1[0]),
    .p1_tx_lane0   (tx_lane0[1]),
    .p1_tx_lane1   (tx_lane1[1]),
    .p2_tx_lane0   (tx_lane0[2]),
    .p2_tx_lane1   (tx_lane1[2]),
    .p3_tx_lane0   (tx_lane0[3]),
    .p3_tx_lane1   (tx_lane1[3]),
    .p4_tx_lane0   (tx_lane0[4]),
    .p4_tx_lane1   (tx_lane1[4]),
    .p5_tx_lane0   (tx_lane0[5]),
    .p5_tx_lane1   (tx_lane1[5]),
    .p6_tx_lane0   (tx_lane0[6]),
    .p6_tx_lane1   (tx_lane1[6]),
    .p7_tx_lane0   (tx_lane0[7]),
    .p7_tx_lane1   (tx_lane1[7]),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Link partners
  // ==========================================================================
  nr_tb_scoreboard scoreboard;
  nr_tb_encoder    encoder [PORTS];
  nr_tb_decoder    decoder [PORTS];
  bit              partners_ready = 0;
  longint          tx_cycles = 0;

  initial begin
    scoreboard = new();
    for (int n = 0; n < PORTS; n++) begin
      encoder[n] = new(n, scoreboard);
      decoder[n] = new(n, scoreboard);
    end
    partners_ready = 1;
  end

  // Lanes change and are sampled at the falling edges, half a cycle from the design's edges
  for (genvar n = 0; n < PORTS; n++) begin : g_encoder
    always @(negedge rx_clk[n]) begin
      logic [79:0] lanes;
      if (partners_ready) begin
        lanes = encoder[n].step();
        rx_lane0[n] = lanes[39:0];
        rx_lane1[n] = lanes[79:40];
      end
    end
  end

  // Edge records for link resets at chosen clock phases
  longint  core_count = 0;
  realtime tx_rise    = 0.0;
  realtime rx_rise [PORTS] = '{default: 0.0};

  always @(posedge core_clk) begin
    core_count++;
  end

  always @(posedge tx_clk) begin
    tx_rise = $realtime;
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_rx_rise
    always @(posedge rx_clk[n]) begin
      rx_rise[n] = $realtime;
    end
  end

  always @(negedge tx_clk) begin
    if (partners_ready) begin
      tx_cycles++;
      for (int n = 0; n < PORTS; n++) begin
        decoder[n].step(tx_lane0[n], tx_lane1[n]);
      end
    end
  end

  // Register port outputs are never unknown once rst_n has been applied
  bit control_check = 0;
  bit ack_unknown   = 0;
  always @(negedge core_clk) begin
    if (control_check && $isunknown(cfg_ack) && !ack_unknown) begin
      report_error("cfg_ack is unknown");
    end
    if (!$isunknown(cfg_ack) && ack_unknown) begin
      note("cfg_ack is known again");
    end
    ack_unknown = control_check && $isunknown(cfg_ack);
  end

  // ==========================================================================
  // Register port master
  // ==========================================================================
  bit cfg_aborted = 1'b0;

  // The bench drives and samples the register port at the falling edge of cfg_clk
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    cfg_aborted = 0;
    read_data   = '0;
    @(negedge cfg_clk);
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 200) begin
        report_error($sformatf("cfg_ack stays high before an access to %h", address));
        return;
      end
    end
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        cfg_aborted = 1;
        cfg_req     = 1'b0;
        return;
      end
      if (cfg_ack === 1'b1) begin
        break;
      end
      if (waited > 200) begin
        report_error($sformatf("no cfg_ack for an access to %h", address));
        cfg_req = 1'b0;
        return;
      end
    end
    read_data = cfg_rdata;
    if (!write && $isunknown(cfg_rdata)) begin
      report_error($sformatf("unknown cfg_rdata from %h", address));
    end
    cfg_req = 1'b0;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string name);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask)) begin
      report_error($sformatf("%s (%h) reads %h, expected %h", name, address, data & mask, value & mask));
    end
  endtask

  // ==========================================================================
  // Route tables, with a shadow copy for read-back
  // ==========================================================================
  logic [31:0] route_shadow [PORTS][256];

  task automatic write_route(input int port, input int slot, input logic [31:0] value);
    write_reg(ADDR_ROUTE + 16'(port * 16'h400) + 16'(slot * 4), value);
    route_shadow[port][slot] = value;
  endtask

  task automatic write_route_all(input int slot, input logic [31:0] value);
    write_reg(ADDR_ROUTE_ALL + 16'(slot * 4), value);
    for (int p = 0; p < PORTS; p++) begin
      route_shadow[p][slot] = value;
    end
  endtask

  task automatic write_route_rotated(input int slot, input logic [31:0] value);
    write_reg(ADDR_ROUTE_ROT + 16'(slot * 4), value);
    for (int p = 0; p < PORTS; p++) begin
      route_shadow[p][slot] = {value[31:3], 3'((int'(value[2:0]) + p) % 8)};
    end
  endtask

  task automatic check_route(input int port, input int slot);
    expect_reg(ADDR_ROUTE + 16'(port * 16'h400) + 16'(slot * 4), '1, route_shadow[port][slot],
               $sformatf("ROUTE[%0d][%0d]", port, slot));
  endtask

  // Rotated schedule, in which output port P sends domain (S + P) mod 8 in slot S of 8
  task automatic program_rotated(input bit enable_egress);
    for (int slot = 0; slot < 8; slot++) begin
      write_route_rotated(slot, 32'h8 | 32'(slot));
    end
    write_reg(ADDR_SCHED_LEN, 32'd7);
    write_reg(ADDR_CTRL, 32'(enable_egress));
  endtask

  // ==========================================================================
  // Run helpers
  // ==========================================================================
  task automatic update_decoder_resets();
    for (int n = 0; n < PORTS; n++) begin
      decoder[n].set_reset(!(rst_n && link_rst_n[n]));
    end
  endtask

  // A fast partner leaves one idle slot in 2,048, so every queue it feeds keeps the
  // specification's margin of one in 4,096 below its slots even at +100 ppm
  task automatic set_link_rates(input int ppm [PORTS]);
    for (int n = 0; n < PORTS; n++) begin
      rx_period[n] = 1.28 / (1.0 + real'(ppm[n]) * 1.0e-6);
      encoder[n].idle_period = (ppm[n] > 0) ? 2048 : 0;
    end
  endtask

  // Link phases in ps that a run may fix instead of drawing them
  bit phases_fixed = 1'b0;
  int phase_ps [PORTS];

  task automatic power_up();
    for (int n = 0; n < PORTS; n++) begin
      if (!phases_fixed) begin
        phase_ps[n] = $urandom_range(1279);
      end
      rx_phase[n]           = real'(phase_ps[n]) / 1000.0;
      encoder[n].stamp_next = 16'($urandom());
    end

    // The resets fall after time zero, so that a two-state simulator starting
    // from random flop values sees the falling edge of each asynchronous reset
    #(1.0);
    rst_n      = 1'b0;
    cfg_rst_n  = 1'b0;
    link_rst_n = '0;
    clocks_go  = 1;
    #(20.123);
    rst_n      = 1'b1;
    cfg_rst_n  = 1'b1;
    link_rst_n = '1;
    update_decoder_resets();
    control_check = 1;
  endtask

  task automatic wait_lock(input logic [PORTS-1:0] mask);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    for (int n = 0; n < PORTS; n++) begin
      if (mask[n]) begin
        forever begin
          read_reg(port_register(n, REG_PORT_STATUS), status);
          if (status[2:0] == 3'b111) begin
            if (status[4:0] != 5'h1F) begin
              report_error($sformatf("port %0d PORT_STATUS is %h with frame lock", n, status));
            end
            break;
          end
          if ($realtime - start > 6000.0) begin
            report_error($sformatf("port %0d has no frame lock (status %h)", n, status));
            break;
          end
          #(40.0);
        end
        scoreboard.input_may_lose[n] = 0;
      end
    end
  endtask

  // Runs that do not measure order by age step the time stamps by a large odd number,
  // so every bit of the stamp field toggles
  task automatic scatter_stamps();
    for (int n = 0; n < PORTS; n++) begin
      encoder[n].stamp_step = 16'h9E37;
    end
  endtask

  task automatic start_traffic(input traffic_e kind, input logic [PORTS-1:0] mask);
    for (int n = 0; n < PORTS; n++) begin
      if (mask[n]) begin
        encoder[n].phase   = $urandom_range(7);
        encoder[n].traffic = kind;
      end
    end
  endtask

  task automatic stop_traffic();
    for (int n = 0; n < PORTS; n++) begin
      encoder[n].traffic = TRAFFIC_IDLE;
    end
  endtask

  function automatic longint total_data();
    longint total;
    total = 0;
    for (int n = 0; n < PORTS; n++) begin
      total += decoder[n].data_words;
    end
    return total;
  endfunction

  task automatic wait_tx_cycles(input longint count);
    longint target;
    target = tx_cycles + count;
    while (tx_cycles < target) begin
      @(posedge tx_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Link resets at chosen clock phases
  // --------------------------------------------------------------------------
  // The reset falls just before a tx_clk edge with no core_clk edge between, so the
  // transmit counters clear before the core side can see the tx side fall. The core copy
  // of TX_UNDERRUNS must keep its last value through the reset.
  task automatic assert_link_reset(input int port);
    forever begin
      @(posedge core_clk);
      #(0.01);
      if (tx_rise + tx_period - $realtime > 0.02 && tx_rise + tx_period - $realtime < 0.9) begin
        break;
      end
    end
    link_rst_n[port] = 1'b0;
    link_reset_used[port] = 1;
    scoreboard.loosen_input(port);
    scoreboard.loosen_output(port);
    scoreboard.input_may_lose[port]  = 1;
    scoreboard.output_may_lose[port] = 1;
    update_decoder_resets();
  endtask

  task automatic check_underruns_held(input int port, input longint count_before, input longint cycles_before);
    logic [31:0] first;
    logic [31:0] second;
    read_reg(port_register(port, REG_TX_UNDERRUNS), first);
    read_reg(port_register(port, REG_TX_UNDERRUNS), second);
    if (first != second || first[15:0] == 16'd0
        || longint'(16'(first[15:0] - 16'(count_before))) > tx_cycles - cycles_before + 20) begin
      report_error($sformatf("port %0d TX_UNDERRUNS reads %0d and %0d in link reset, %0d before it", port,
                             first, second, count_before));
    end
  endtask

  // The reset rises just after a tx_clk edge and away from the port's rx_clk edges. The
  // first line word then follows after a fixed number of line cycles. On the receive side,
  // lane 0 carries one bad header in the last word that the lock machine ignores after
  // its reset, so the lane locks at once at offset 0.
  task automatic release_link_reset(input int port);
    realtime phase;
    realtime delay;
    @(posedge tx_clk);
    delay = 0.1;
    phase = $realtime + delay - rx_rise[port];
    while (phase >= rx_period[port]) begin
      phase = phase - rx_period[port];
    end
    if (phase < 0.15 || phase > rx_period[port] - 0.15) begin
      delay = 0.45;
    end
    #(delay);
    link_rst_n[port] = 1'b1;
    update_decoder_resets();
    @(posedge rx_clk[port]);
    encoder[port].lane0_bad_next = 1;
  endtask

  task automatic check_release(input int port, input realtime released);
    logic [31:0] status;
    #(released + 120.0 - $realtime);
    read_reg(port_register(port, REG_PORT_STATUS), status);
    if (!status[0]) begin
      report_error($sformatf("port %0d lane 0 has no header lock 120 ns after its link reset (status %h)",
                             port, status));
    end
    if (decoder[port].first_word_delay != TX_FIRST_WORD_CYCLES) begin
      report_error($sformatf("port %0d sent its first line word %0d cycles after the link reset, expected %0d",
                             port, decoder[port].first_word_delay, TX_FIRST_WORD_CYCLES));
    end
  endtask

  // Wait until no pending word has arrived for a while
  task automatic drain(input real limit_ns);
    longint  last;
    realtime start;
    stop_traffic();
    start = $realtime;
    last  = -1;
    while ($realtime - start < limit_ns) begin
      #(300.0);
      if (scoreboard.pending_count() == 0 || scoreboard.pending_count() == last) begin
        break;
      end
      last = scoreboard.pending_count();
    end
    #(200.0);
  endtask

  // Expected error counters per port, [minimum, maximum]
  int crc_min         [PORTS] = '{default: 0};
  int crc_max         [PORTS] = '{default: 0};
  int header_min      [PORTS] = '{default: 0};
  int header_max      [PORTS] = '{default: 0};
  bit link_reset_used [PORTS] = '{default: 1'b0};
  bit words_exact             = 1'b1;

  task automatic check_range(input int port, input int index, input int low, input int high,
                             input string name);
    logic [31:0] data;
    read_reg(port_register(port, index), data);
    if (int'(data[15:0]) < low || int'(data[15:0]) > high || data[31:16] != 16'd0) begin
      report_error($sformatf("port %0d %s is %0d, expected %0d to %0d", port, name, data, low, high));
    end
  endtask

  task automatic final_check(input bit exact);
    logic [31:0] ingress_drops [PORTS];
    logic [31:0] rx_drops      [PORTS];
    logic [31:0] rx_words      [PORTS];
    longint      reached;
    for (int n = 0; n < PORTS; n++) begin
      read_reg(ADDR_INGRESS_DROPS + 16'(4 * n), ingress_drops[n]);
      read_reg(port_register(n, REG_RX_DROPS), rx_drops[n]);
      read_reg(port_register(n, REG_RX_WORDS), rx_words[n]);
      if (!link_reset_used[n]) begin
        check_range(n, REG_TX_DROPS, 0, 0, "TX_DROPS");
      end
      check_range(n, REG_CRC_ERRORS, crc_min[n], crc_max[n], "CRC_ERRORS");
      check_range(n, REG_HEADER_ERRORS, header_min[n], header_max[n], "HEADER_ERRORS");
    end
    scoreboard.close();
    for (int n = 0; n < PORTS; n++) begin
      scoreboard.check_drops(n, longint'(ingress_drops[n][15:0]) + longint'(rx_drops[n][15:0]), exact);
      // Words that reached the top were either delivered or dropped there
      reached = scoreboard.delivered_count[n] + longint'(ingress_drops[n][15:0]);
      if (words_exact && rx_words[n][15:0] != 16'(reached)) begin
        report_error($sformatf("port %0d RX_WORDS is %0d, expected %0d", n, rx_words[n][15:0], 16'(reached)));
      end
    end
    note($sformatf("%0d words compared, %0d garbage words, %0d lost to chip resets",
                   scoreboard.arrival_count, scoreboard.garbage_count, scoreboard.lost_by_reset));
  endtask

  task automatic expect_no_drops();
    for (int n = 0; n < PORTS; n++) begin
      expect_reg(ADDR_INGRESS_DROPS + 16'(4 * n), 32'hFFFF, 0, $sformatf("INGRESS_DROPS[%0d]", n));
      expect_reg(port_register(n, REG_RX_DROPS), 32'hFFFF, 0, $sformatf("port %0d RX_DROPS", n));
    end
  endtask

  task automatic read_counters(input int index, output longint values [PORTS]);
    logic [31:0] data;
    for (int n = 0; n < PORTS; n++) begin
      read_reg(port_register(n, index), data);
      values[n] = longint'(data[15:0]);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Directed words and common set-ups
  // --------------------------------------------------------------------------
  function automatic void push_word(input int port, input int domain, input int output_port,
                                    input int stamp);
    directed_t entry;
    entry.domain = 3'(domain);
    entry.port   = 3'(output_port);
    entry.stamp  = 16'(stamp);
    encoder[port].directed.push_back(entry);
  endfunction

  function automatic longint find_word(input int port, input int stamp, input int domain);
    for (int k = scoreboard.records[port].size() - 1; k >= 0; k--) begin
      if (scoreboard.records[port][k].word[63:48] == 16'(stamp)
          && int'(scoreboard.records[port][k].domain) == domain) begin
        return longint'(k);
      end
    end
    report_error($sformatf("port %0d sent no word with time stamp %0d", port, stamp));
    return -1;
  endfunction

  task automatic wait_directed_sent();
    for (int n = 0; n < PORTS; n++) begin
      while (encoder[n].directed.size() > 0) begin
        #(10.0);
      end
    end
  endtask

  task automatic wait_delivered(input real limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (scoreboard.pending_count() > 0 && $realtime - start < limit_ns) begin
      #(50.0);
    end
    if (scoreboard.pending_count() > 0) begin
      report_error($sformatf("%s: %0d words not delivered", what, scoreboard.pending_count()));
    end
  endtask

  task automatic use_rates(input int rate0, input int rate1, input int rate2, input int rate3,
                           input int rate4, input int rate5, input int rate6, input int rate7);
    int ppm [PORTS];
    ppm[0] = rate0;
    ppm[1] = rate1;
    ppm[2] = rate2;
    ppm[3] = rate3;
    ppm[4] = rate4;
    ppm[5] = rate5;
    ppm[6] = rate6;
    ppm[7] = rate7;
    set_link_rates(ppm);
  endtask

  task automatic enable_schedule_check();
    for (int n = 0; n < PORTS; n++) begin
      decoder[n].schedule_check = 1;
    end
  endtask

  task automatic expect_zero_missing(input string what);
    for (int n = 0; n < PORTS; n++) begin
      if (scoreboard.missing_strict[n] + scoreboard.missing_loose[n] != 0) begin
        report_error($sformatf("%s: input %0d lost %0d words", what, n,
                               scoreboard.missing_strict[n] + scoreboard.missing_loose[n]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // workload run, full rate on every link and the measured egress rate
  // --------------------------------------------------------------------------
  // Data words on all transmit links over a window of +window= tx_clk cycles (4,096 by
  // default), printed as a figure in Gb/s and held to 400 Gb/s with no underrun
  task automatic measure_egress(input string figure);
    longint idle_before  [PORTS];
    longint under_before [PORTS];
    longint under_after  [PORTS];
    longint cycles_start;
    longint data_start;
    longint cycles;
    longint words;
    int     window;

    if (!$value$plusargs("window=%d", window)) begin
      window = 4096;
    end
    read_counters(REG_TX_UNDERRUNS, under_before);
    for (int n = 0; n < PORTS; n++) begin
      idle_before[n] = decoder[n].idle_words;
    end
    cycles_start = tx_cycles;
    data_start   = total_data();
    wait_tx_cycles(window);
    cycles = tx_cycles - cycles_start;
    words  = total_data() - data_start;
    for (int n = 0; n < PORTS; n++) begin
      if (decoder[n].idle_words != idle_before[n]) begin
        note($sformatf("port %0d: %0d idle slots in the measured window", n, decoder[n].idle_words - idle_before[n]));
      end
    end
    read_counters(REG_TX_UNDERRUNS, under_after);
    for (int n = 0; n < PORTS; n++) begin
      if (16'(under_after[n] - under_before[n]) != 16'd0) begin
        report_error($sformatf("port %0d: %0d underruns in the measured window", n,
                               16'(under_after[n] - under_before[n])));
      end
    end
    note($sformatf("%0d data words on eight links in %0d tx_clk cycles", words, cycles));
    $display("FIGURE %s %s", figure, rate_text(words, cycles));
    if (words < 8 * cycles) begin
      report_error($sformatf("%s below 400 Gb/s: %s", figure, rate_text(words, cycles)));
    end
  endtask

  task automatic run_workload();
    cfg_period = 10.0;
    use_rates(100, -100, -50, 0, 60, -20, -80, 30);
    power_up();
    program_rotated(0);
    wait_lock('1);
    enable_schedule_check();

    // Prime the queues a few words deep before the egress starts
    start_traffic(TRAFFIC_ROTATE, '1);
    #(40.0);
    write_reg(ADDR_CTRL, 32'd1);
    #(1200.0);

    measure_egress("egress_gbps");

    drain(3000.0);
    final_check(1);
    expect_zero_missing("workload");
  endtask

  // --------------------------------------------------------------------------
  // resets run, each reset alone in mid-traffic and an access right after it
  // --------------------------------------------------------------------------
  // The egress stops for a while under full traffic, so each queue then stays about eight
  // words deep while arrivals and slots keep pace
  task automatic fill_queues();
    write_reg(ADDR_CTRL, 32'd0);
    #(60.0);
    write_reg(ADDR_CTRL, 32'd1);
    #(300.0);
  endtask

  // Link reset of one port with its partner still sending. A reset of the minimum length
  // leaves out the register reads made during the reset.
  task automatic reset_link(input int port, input bit minimum);
    logic [31:0] data;
    longint      underruns_before;
    longint      cycles_before;
    realtime     released;

    note($sformatf("p%0d_link_rst_n in mid-traffic%s", port, minimum ? ", minimum length" : ""));
    read_reg(port_register(port, REG_TX_UNDERRUNS), data);
    underruns_before = longint'(data[15:0]);
    cycles_before    = tx_cycles;
    assert_link_reset(port);
    if (minimum) begin
      #(10.0);
    end else begin
      check_underruns_held(port, underruns_before, cycles_before);
      expect_reg(port_register(port, REG_PORT_STATUS), 32'h1F, 32'h0,
                 $sformatf("port %0d PORT_STATUS in link reset", port));
      #(100.0);
    end
    release_link_reset(port);
    released = $realtime;
    expect_reg(port_register(port, REG_PORT_CTRL), '1, 32'h1,
               $sformatf("port %0d PORT_CTRL read right after its link reset", port));
    check_release(port, released);
    #(200.0);
    scoreboard.output_may_lose[port] = 0;
    wait_lock(8'(1 << port));
    #(300.0);
  endtask

  task automatic run_resets();
    cfg_period = 5.0;
    use_rates(-30, -100, 0, -60, -10, -90, -40, -70);
    scatter_stamps();
    power_up();
    program_rotated(1);
    wait_lock('1);
    enable_schedule_check();
    start_traffic(TRAFFIC_ROTATE, '1);
    #(800.0);
    fill_queues();

    // rst_n alone, with a register access from the first cfg_clk cycle after it
    note("rst_n in mid-traffic");
    #(0.37);
    rst_n = 1'b0;
    scoreboard.chip_reset();
    for (int n = 0; n < PORTS; n++) begin
      scoreboard.input_may_lose[n] = 1;
    end
    update_decoder_resets();
    #(60.0);
    if (cfg_ack !== 1'b0) begin
      report_error("cfg_ack is not 0 during rst_n");
    end
    rst_n = 1'b1;
    update_decoder_resets();
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID read right after rst_n");
    expect_reg(ADDR_CTRL, '1, 32'h0, "CTRL after rst_n");
    program_rotated(1);
    expect_reg(ADDR_SCHED_LEN, 32'hFF, 32'd7, "SCHED_LEN after rst_n");
    wait_lock('1);
    #(800.0);
    fill_queues();

    // cfg_rst_n alone at three points of a write, before and while the core side works on it
    for (int k = 0; k < 3; k++) begin
      note($sformatf("cfg_rst_n %0.1f ns after the request is captured", 0.9 + 2.0 * k));
      fork
        write_reg(ADDR_CTRL, 32'd1);
        begin
          wait (cfg_req === 1'b1);
          @(posedge cfg_clk);
          #(0.9 + 2.0 * k);
          cfg_rst_n = 1'b0;
        end
      join
      if (!cfg_aborted) begin
        report_error("the register access ended before cfg_rst_n");
      end
      repeat (3) @(posedge cfg_clk);
      #(0.2);
      if (cfg_ack !== 1'b0) begin
        report_error("cfg_ack is not 0 during cfg_rst_n");
      end
      repeat (3) @(posedge cfg_clk);
      #(1.3);
      cfg_rst_n = 1'b1;
      expect_reg(ADDR_ID, '1, ID_VALUE, "ID read right after cfg_rst_n");
      expect_reg(ADDR_CTRL, 32'h1, 32'h1, "CTRL after cfg_rst_n");
      expect_reg(ADDR_SCHED_LEN, 32'hFF, 32'd7, "SCHED_LEN after cfg_rst_n");
    end

    // cfg_rst_n of the minimum length, three core_clk cycles between two cfg_clk edges
    note("cfg_rst_n for three core_clk cycles");
    @(posedge cfg_clk);
    #(0.5);
    cfg_rst_n = 1'b0;
    #(3.0 * core_period + 0.05);
    cfg_rst_n = 1'b1;
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID read right after a short cfg_rst_n");
    expect_reg(ADDR_SCHED_LEN, 32'hFF, 32'd7, "SCHED_LEN after a short cfg_rst_n");
    #(300.0);

    // Each link reset alone, one port after another, port 6 at the minimum length
    for (int port = 0; port < PORTS; port++) begin
      reset_link(port, port == 6);
    end

    drain(3000.0);
    words_exact = 0;
    final_check(0);
    for (int n = 0; n < PORTS; n++) begin
      if (scoreboard.missing_strict[n] != 0) begin
        report_error($sformatf("input %0d lost words around the resets", n));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // route_access run, route-table accesses of every kind during full traffic
  // --------------------------------------------------------------------------
  task automatic run_route_access();
    logic [31:0] value;
    int          port;
    int          slot;

    cfg_period = 5.0;
    use_rates(-10, -50, -100, -20, 0, -70, -40, -90);
    power_up();
    program_rotated(0);
    wait_lock('1);
    enable_schedule_check();
    start_traffic(TRAFFIC_ROTATE, '1);
    #(40.0);
    write_reg(ADDR_CTRL, 32'd1);
    #(400.0);

    // Read-only, write-only and unmapped addresses
    write_reg(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID after a write");
    expect_reg(ADDR_CTRL, '1, 32'h1, "CTRL");
    expect_reg(ADDR_SCHED_LEN, '1, 32'd7, "SCHED_LEN");
    expect_reg(16'h000C, '1, 32'h0, "unmapped 0x000C");
    expect_reg(16'h0060, '1, 32'h0, "unmapped 0x0060");
    expect_reg(ADDR_ROUTE_ALL + 16'h4, '1, 32'h0, "ROUTE_ALL[1]");
    expect_reg(ADDR_ROUTE_ROT + 16'h8, '1, 32'h0, "ROUTE_ROT[2]");
    write_reg(ADDR_INGRESS_DROPS + 16'h4, 32'hFFFF);
    expect_reg(ADDR_INGRESS_DROPS + 16'h4, '1, 32'h0, "INGRESS_DROPS[1] after a write");
    for (int n = 0; n < PORTS; n += 3) begin
      expect_reg(port_register(n, REG_PORT_CTRL), '1, 32'h1, $sformatf("port %0d PORT_CTRL", n));
      expect_reg(port_register(n, REG_PORT_STATUS), '1, 32'h1F, $sformatf("port %0d PORT_STATUS", n));
      expect_reg(port_register(n, 9), '1, 32'h0, $sformatf("port %0d register 9", n));
      expect_reg(port_register(n, 40), '1, 32'h0, $sformatf("port %0d register 40", n));
      write_reg(port_register(n, REG_CRC_ERRORS), 32'h1234);
      expect_reg(port_register(n, REG_CRC_ERRORS), '1, 32'h0, $sformatf("port %0d CRC_ERRORS after a write", n));
    end

    // Receive enable off for a while, so the words read meanwhile never reach the top
    note("port 5 receive enable off");
    scoreboard.loosen_input(5);
    scoreboard.input_may_lose[5] = 1;
    write_reg(port_register(5, REG_PORT_CTRL), 32'h0);
    expect_reg(port_register(5, REG_PORT_CTRL), '1, 32'h0, "port 5 PORT_CTRL");
    #(300.0);
    write_reg(port_register(5, REG_PORT_CTRL), 32'h1);
    scoreboard.input_may_lose[5] = 0;

    // A longer frame while traffic runs, with slots 8 to 15 continuing the rotation
    note("SCHED_LEN from 7 to 15 and back");
    for (slot = 8; slot < 16; slot++) begin
      write_route_rotated(slot, 32'h8 | 32'(slot % 8));
    end
    write_reg(ADDR_SCHED_LEN, 32'd15);
    #(300.0);
    for (int n = 0; n < PORTS; n++) begin
      decoder[n].schedule_check = 0;
    end
    write_reg(ADDR_SCHED_LEN, 32'd7);
    #(100.0);
    for (int n = 0; n < PORTS; n++) begin
      decoder[n].domain_known   = 0;
      decoder[n].schedule_check = 1;
    end

    // Rotated writes of scheduled slots with the same domains and new stored bits
    for (slot = 0; slot < 8; slot++) begin
      value = ($urandom() & 32'hFFFF_FFF0) | 32'h8 | 32'(slot);
      write_route_rotated(slot, value);
      check_route($urandom_range(7), slot);
      check_route($urandom_range(7), slot);
    end

    // Single writes of scheduled slots
    for (int k = 0; k < 8; k++) begin
      port  = $urandom_range(7);
      slot  = $urandom_range(7);
      value = ($urandom() & 32'hFFFF_FFF0) | 32'h8 | 32'((slot + port) % 8);
      write_route(port, slot, value);
      check_route(port, slot);
    end

    // Broadcast and rotated writes of slots beyond the frame
    for (slot = 100; slot < 104; slot++) begin
      write_route_all(slot, $urandom());
      check_route($urandom_range(7), slot);
    end
    for (slot = 200; slot < 202; slot++) begin
      write_route_rotated(slot, $urandom());
      check_route($urandom_range(7), slot);
      check_route($urandom_range(7), slot);
    end

    // Read back scheduled slots while the egress reads them too
    for (int k = 0; k < 16; k++) begin
      check_route($urandom_range(7), $urandom_range(7));
    end

    drain(3000.0);
    final_check(0);
    for (int n = 0; n < PORTS; n++) begin
      if (scoreboard.missing_strict[n] != 0) begin
        report_error($sformatf("route_access: input %0d lost %0d words", n, scoreboard.missing_strict[n]));
      end
    end
    note($sformatf("port 5 discarded %0d words with its receive enable off", scoreboard.missing_loose[5]));
    if (scoreboard.missing_loose[5] == 0) begin
      report_error("port 5 discarded nothing with its receive enable off");
    end
  endtask

  // --------------------------------------------------------------------------
  // lanes run, bit offsets and word skew per lane and random payloads on port 7
  // --------------------------------------------------------------------------
  task automatic run_lanes();
    int          follow_ports [3] = '{1, 2, 5};
    int          offsets [2][7];
    int          skews   [2][7];
    logic [31:0] status;

    offsets[0] = '{0, 1, 17, 39, 0, 39, 17};
    offsets[1] = '{0, 17, 39, 0, 39, 1, 17};
    skews[0]   = '{0, 1, 0, 3, 0, 0, 2};
    skews[1]   = '{0, 0, 2, 0, 3, 1, 0};
    cfg_period = 5.0;
    use_rates(-20, -60, 0, -100, -30, -80, -10, -50);
    for (int n = 0; n < 7; n++) begin
      for (int lane = 0; lane < 2; lane++) begin
        encoder[n].offset[lane] = offsets[lane][n];
        encoder[n].skew[lane]   = skews[lane][n];
      end
    end
    encoder[7].random_payload = 1;
    scatter_stamps();

    // Ports 1, 2 and 5 search for lane 1 on headers that are all bad one bit early
    foreach (follow_ports[k]) begin
      encoder[follow_ports[k]].follow_slots = 560;
    end
    power_up();
    program_rotated(1);
    #(600.0 - $realtime);
    foreach (follow_ports[k]) begin
      read_reg(port_register(follow_ports[k], REG_PORT_STATUS), status);
      if (!status[1]) begin
        report_error($sformatf("port %0d lane 1 has no header lock 600 ns after reset (status %h)",
                               follow_ports[k], status));
      end
    end
    wait_lock(8'h7F);
    start_traffic(TRAFFIC_ROTATE, 8'h7F);

    for (int k = 0; k < 6; k++) begin
      #(400.0);
      read_reg(port_register(7, REG_PORT_STATUS), status);
      if (status[2]) begin
        report_error("port 7 frame-locked on random payloads");
      end
      if (status[1:0] != 2'b11) begin
        report_error($sformatf("port 7 lanes not header-locked on random payloads (status %h)", status));
      end
    end

    drain(3000.0);
    final_check(1);
    expect_zero_missing("lanes");
  endtask

  // --------------------------------------------------------------------------
  // contention run, ingress arbitration cases on contended domains
  // --------------------------------------------------------------------------
  task automatic run_contention();
    longint sequence_100;
    longint sequence_99;
    longint sequence_101;

    cfg_period = 5.0;
    use_rates(-40, 0, -90, -10, -70, -30, -100, -60);
    power_up();
    program_rotated(1);
    wait_lock('1);
    start_traffic(TRAFFIC_DIRECTED, '1);

    note("back-to-back words on every port into domain 2");
    for (int n = 0; n < PORTS; n++) begin
      for (int j = 0; j < 12; j++) begin
        push_word(n, 2, (n + j) % 8, 2000 + 8 * j + n);
      end
    end
    wait_directed_sent();
    wait_delivered(2000.0, "domain 2 burst");

    note("time stamps 1000, 1010 and 33773 in domain 3");
    for (int n = 0; n < PORTS; n++) begin
      for (int j = 0; j < ((n < 3) ? 3 : 6); j++) begin
        push_word(n, 3, (n + j) % 8, 990 + j);
      end
    end
    push_word(0, 3, 5, 1000);
    push_word(1, 3, 5, 1010);
    push_word(2, 3, 5, 33773);
    for (int n = 0; n < PORTS; n++) begin
      for (int j = 0; j < 4; j++) begin
        push_word(n, 3, (n + j + 1) % 8, 34000 + j);
      end
    end
    wait_directed_sent();
    wait_delivered(2000.0, "domain 3 with 1000, 1010 and 33773");

    note("heads 0x8000 apart in domain 4");
    for (int n = 0; n < PORTS; n++) begin
      for (int j = 0; j < ((n == 4 || n == 5) ? 3 : 6); j++) begin
        push_word(n, 4, (n + j) % 8, 16'h1230 + j);
      end
    end
    push_word(4, 4, 2, 16'h1234);
    push_word(5, 4, 2, 16'h9234);
    for (int n = 0; n < PORTS; n++) begin
      push_word(n, 4, n, 16'h9300);
    end
    wait_directed_sent();
    wait_delivered(2000.0, "domain 4 with heads 0x8000 apart");

    note("late word 99 against 101 after 100 in domain 5");
    push_word(0, 5, 1, 100);
    wait_directed_sent();
    wait_delivered(1000.0, "domain 5 word 100");
    for (int n = 1; n < PORTS; n++) begin
      for (int j = 0; j < ((n < 3) ? 5 : 12); j++) begin
        push_word(n, 5, 2 + (n + j) % 6, 50 + j);
      end
    end
    push_word(1, 5, 1, 101);
    push_word(2, 5, 1, 99);
    wait_directed_sent();
    wait_delivered(2000.0, "domain 5 burst");
    sequence_100 = find_word(0, 100, 5);
    sequence_101 = find_word(1, 101, 5);
    sequence_99  = find_word(2, 99, 5);
    if (sequence_100 >= 0 && sequence_101 >= 0 && sequence_99 >= 0) begin
      if (!(scoreboard.arrival_of(0, sequence_100) < scoreboard.arrival_of(2, sequence_99)
            && scoreboard.arrival_of(2, sequence_99) < scoreboard.arrival_of(1, sequence_101))) begin
        report_error($sformatf("queue (5, 1) order: 100 at %0d, 99 at %0d, 101 at %0d",
                               scoreboard.arrival_of(0, sequence_100),
                               scoreboard.arrival_of(2, sequence_99),
                               scoreboard.arrival_of(1, sequence_101)));
      end
    end

    // One-slot frames give every table to one domain at a time. Equal time stamps from
    // every port into queue (d, d) show the write order, and a burst for all eight
    // output ports makes every port request the domain's read port at once
    write_reg(ADDR_SCHED_LEN, 32'd0);
    for (int d = 0; d < DOMAINS; d++) begin
      note($sformatf("domain %0d alone: equal time stamps, then all output ports", d));
      write_route_all(0, 32'h8 | 32'(d));
      for (int n = 0; n < PORTS; n++) begin
        for (int j = 0; j < 4; j++) begin
          push_word(n, d, d, 500);
        end
        for (int j = 0; j < 8; j++) begin
          push_word(n, d, (n + j) % 8, 600 + j);
        end
      end
      wait_directed_sent();
      wait_delivered(2000.0, $sformatf("domain %0d alone", d));
      check_equal_stamps(d);
    end
    program_rotated(1);

    note("time stamps through 0xFFFF in domain 6");
    for (int n = 0; n < PORTS; n++) begin
      for (int j = 0; j < 10; j++) begin
        push_word(n, 6, (n + j) % 8, (16'hFFFA + j + n) % 65536);
      end
    end
    wait_directed_sent();
    wait_delivered(2000.0, "domain 6 wrap");

    for (int d = 0; d < DOMAINS; d++) begin
      check_read_fairness(d);
    end
    check_latency();

    drain(1000.0);
    final_check(1);
    expect_zero_missing("contention");
  endtask

  // Six words for every output port wait in one domain while the egress is stopped. Once
  // it starts, all eight ports request that domain's read port in every cycle, and round
  // robin serves each port once in 8 core cycles, which is at most 7 line cycles
  // between its data words and between the first words of any two ports.
  task automatic check_read_fairness(input int domain);
    longint words_before [PORTS];
    longint first_low;
    longint first_high;
    write_reg(ADDR_CTRL, 32'd0);
    write_reg(ADDR_SCHED_LEN, 32'd0);
    write_route_all(0, 32'h8 | 32'(domain));
    for (int n = 0; n < PORTS; n++) begin
      for (int j = 0; j < 6; j++) begin
        push_word(n, domain, (n + j) % 8, 700 + j);
      end
    end
    wait_directed_sent();
    #(200.0);
    for (int n = 0; n < PORTS; n++) begin
      words_before[n] = decoder[n].data_words;
      decoder[n].watch_gaps(1);
    end
    write_reg(ADDR_CTRL, 32'd1);
    wait_delivered(2000.0, $sformatf("read port of domain %0d", domain));
    first_low  = decoder[0].first_data_cycle;
    first_high = decoder[0].first_data_cycle;
    for (int n = 0; n < PORTS; n++) begin
      decoder[n].gap_watch = 0;
      if (decoder[n].data_words - words_before[n] != 6 || decoder[n].longest_gap > 7) begin
        report_error($sformatf("output %0d: %0d words, %0d line cycles at most between them", n,
                               decoder[n].data_words - words_before[n], decoder[n].longest_gap));
      end
      first_low  = (decoder[n].first_data_cycle < first_low) ? decoder[n].first_data_cycle : first_low;
      first_high = (decoder[n].first_data_cycle > first_high) ? decoder[n].first_data_cycle : first_high;
    end
    if (first_high - first_low > 7) begin
      report_error($sformatf("read port of domain %0d: first words of the outputs %0d line cycles apart",
                             domain, first_high - first_low));
    end
  endtask

  // Single words through an idle relay, where output port P sends domain P in every slot.
  // The time from the receive line to the transmit line is the fixed pipeline: receive
  // path and FIFO, the 8 core cycles from ig_ to eg_, and the transmit FIFO that the
  // scheduled idle slots keep at its credit level.
  task automatic check_latency();
    note("line-to-line latency of single words");
    write_reg(ADDR_CTRL, 32'd0);
    write_route_rotated(0, 32'h8);
    write_reg(ADDR_SCHED_LEN, 32'd0);
    write_reg(ADDR_CTRL, 32'd1);
    #(300.0);
    scoreboard.watch_latency(1);
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n < PORTS; n++) begin
        push_word(n, (n + k) % 8, (n + k) % 8, 800 + k);
      end
      wait_directed_sent();
      wait_delivered(500.0, "single words");
    end
    note($sformatf("latency of %0d words from %0.3f to %0.3f ns", scoreboard.latency_count,
                   scoreboard.latency_min, scoreboard.latency_max));
    if (scoreboard.latency_count != 64 || scoreboard.latency_min < LATENCY_MIN_NS
        || scoreboard.latency_max > LATENCY_MAX_NS) begin
      report_error($sformatf("latency of %0d words from %0.3f to %0.3f ns, expected %0.3f to %0.3f ns",
                             scoreboard.latency_count, scoreboard.latency_min, scoreboard.latency_max,
                             LATENCY_MIN_NS, LATENCY_MAX_NS));
    end
    scoreboard.watch_latency(0);
    program_rotated(1);
  endtask

  // With every port backlogged on equal time stamps, a domain writes the word that has
  // waited longest in the top first. A port's next word enters the top once its last one
  // has left, behind the words of the other ports that are already waiting, so no port's
  // words of this round lie more than two rounds of eight writes apart, and every port's
  // first word comes within the first two rounds. Only the words of this round are
  // counted, found by their time stamp.
  function automatic void check_equal_stamps(input int domain);
    int     order [$];
    longint arrival [$];
    int     last [PORTS];
    int     count [PORTS];
    int     widest;
    for (int n = 0; n < PORTS; n++) begin
      for (int k = 0; k < scoreboard.records[n].size(); k++) begin
        if (int'(scoreboard.records[n][k].domain) == domain && int'(scoreboard.records[n][k].port) == domain
            && scoreboard.records[n][k].word[63:48] == 16'd500) begin
          arrival.push_back(scoreboard.records[n][k].arrival);
          order.push_back(n);
        end
      end
    end
    for (int i = 0; i < arrival.size(); i++) begin
      for (int j = i + 1; j < arrival.size(); j++) begin
        if (arrival[j] < arrival[i]) begin
          longint swap_arrival;
          int     swap_port;
          swap_arrival = arrival[i];
          arrival[i]   = arrival[j];
          arrival[j]   = swap_arrival;
          swap_port    = order[i];
          order[i]     = order[j];
          order[j]     = swap_port;
        end
      end
    end
    widest = 0;
    for (int n = 0; n < PORTS; n++) begin
      last[n]  = -1;
      count[n] = 0;
    end
    for (int i = 0; i < order.size(); i++) begin
      if (i - last[order[i]] > widest) begin
        widest = i - last[order[i]];
      end
      last[order[i]] = i;
      count[order[i]]++;
    end
    for (int n = 0; n < PORTS; n++) begin
      if (count[n] != 4) begin
        report_error($sformatf("queue (%0d, %0d): %0d words of port %0d at equal time stamps, expected 4",
                               domain, domain, count[n], n));
      end
    end
    note($sformatf("queue (%0d, %0d): equal time stamps written in the order %p, writes of a port at most %0d apart",
                   domain, domain, order, widest));
    if (widest > 2 * PORTS) begin
      report_error($sformatf("queue (%0d, %0d): a port's words at equal time stamps %0d writes apart, order %p",
                             domain, domain, widest, order));
    end
  endfunction

  // --------------------------------------------------------------------------
  // random_domains run, independent random domains and ports at full load
  // --------------------------------------------------------------------------
  task automatic run_random_domains();
    longint cycles_start;
    longint data_start;

    cfg_period = 5.0;
    use_rates(-60, -20, -100, 0, -40, -80, -10, -70);
    scatter_stamps();
    power_up();
    program_rotated(1);
    wait_lock('1);
    start_traffic(TRAFFIC_RANDOM, '1);
    #(500.0);
    cycles_start = tx_cycles;
    data_start   = total_data();
    wait_tx_cycles(2048);
    $display("FIGURE random_egress_gbps %s", rate_text(total_data() - data_start, tx_cycles - cycles_start));
    drain(3000.0);
    final_check(1);
  endtask

  // --------------------------------------------------------------------------
  // burst run, every link sends bursts for one output port at a time
  // --------------------------------------------------------------------------
  function automatic string list_text(input int values [PORTS]);
    string text;
    text = $sformatf("%0d", values[0]);
    for (int n = 1; n < PORTS; n++) begin
      text = {text, $sformatf(", %0d", values[n])};
    end
    return text;
  endfunction

  // The links start together from the burst for output 0, with time stamps from one
  // common count as the specification's full-rate conditions ask
  task automatic start_bursts(input int domain_phase [PORTS]);
    logic [15:0] stamp;
    stamp = 16'($urandom());
    start_traffic(TRAFFIC_BURST, '1);
    for (int n = 0; n < PORTS; n++) begin
      encoder[n].phase       = domain_phase[n];
      encoder[n].data_count  = 0;
      encoder[n].burst_count = 0;
      encoder[n].stamp_next  = stamp;
    end
    note($sformatf("bursts at link phases of %s ps and domain phases of %s", list_text(phase_ps),
                   list_text(domain_phase)));
  endtask

  // Entries in use per domain and the longest queue, as the queue checks saw them
  task automatic note_queue_peaks(input string what);
    string text;
    int    longest;
    if (queue_checks == 0) begin
      note($sformatf("%s: no queue checks in this run", what));
      return;
    end
    text = "";
    for (int d = 0; d < DOMAINS; d++) begin
      longest = 0;
      for (int p = 0; p < PORTS; p++) begin
        longest = (queue_length_peak[d][p] > longest) ? queue_length_peak[d][p] : longest;
      end
      text = {text, $sformatf(" %0d/%0d", entries_peak[d], longest)};
    end
    note($sformatf("%s: entries in use / longest queue per domain:%s", what, text));
  endtask

  // The links run at the tx_clk rate, since a slower partner cannot supply 400 Gb/s and a
  // faster one must leave idle slots. The run takes one fixed set of link and domain phases
  // and three seeded ones, and +random_phases draws all four from the simulator's seed.
  localparam int BURST_LINK_PHASE   [PORTS] = '{476, 1220, 821, 1196, 1224, 240, 1084, 1069};
  localparam int BURST_DOMAIN_PHASE [PORTS] = '{3, 6, 7, 5, 7, 0, 2, 3};
  localparam int BURST_SEEDS        [3]     = '{1, 2, 3};
  localparam int BURST_WINDOW               = 1024;
  localparam int BURST_ROUND                = 8 * 8 * 4;

  // Far more queues than random phases give, so that a slot lost by every queue in each set
  // is not taken for their fill
  localparam int BURST_FILL_LIMIT           = 16;

  // Xorshift draws, so that the seeded sets are the same in every simulator
  function automatic int unsigned next_draw(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic draw_burst_phases(input int unsigned seed, output int link_phase [PORTS],
                                   output int domain_phase [PORTS]);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + 32'h1;
    for (int n = 0; n < PORTS; n++) begin
      link_phase[n]   = int'(next_draw(state) % 1280);
      domain_phase[n] = int'(next_draw(state) % 8);
    end
  endtask

  // A new link phase stretches one half cycle of each link clock while the links send idles
  task automatic shift_link_phases(input int link_phase [PORTS]);
    for (int n = 0; n < PORTS; n++) begin
      rx_shift[n] = real'((link_phase[n] - phase_ps[n] + 1280) % 1280) / 1000.0;
      rx_phase[n] = real'(link_phase[n]) / 1000.0;
    end
    phase_ps = link_phase;
    #(10.0);
  endtask

  function automatic longint total_fill();
    longint total;
    total = 0;
    for (int n = 0; n < PORTS; n++) begin
      total += decoder[n].fill_slots;
    end
    return total;
  endfunction

  function automatic bit every_queue_seen();
    for (int n = 0; n < PORTS; n++) begin
      if (decoder[n].domain_seen != 8'hFF) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // One set from empty queues, with its rate in thousandths of a Gb/s. A queue that drains
  // to empty between its bursts misses one slot when the first word of a burst is written
  // too late for it, and holds one word more from then on. That can happen many rounds
  // after the start, so the window opens once every queue has sent a word and leaves out
  // the one missed slot of each queue. A second idle slot of a queue is an error.
  task automatic run_burst_set(input int set, input int domain_phase [PORTS], input int window,
                               output longint rate);
    longint cycles_start;
    longint data_start;
    longint fill_start;
    longint words;
    longint fills;
    longint slots;

    for (int n = 0; n < PORTS; n++) begin
      decoder[n].watch_fill(1);
    end
    start_bursts(domain_phase);

    cycles_start = tx_cycles;
    while (!every_queue_seen() && tx_cycles - cycles_start < 2 * BURST_ROUND) begin
      @(posedge tx_clk);
    end
    if (!every_queue_seen()) begin
      report_error($sformatf("set %0d: queues without a word after two rounds", set));
    end

    cycles_start = tx_cycles;
    data_start   = total_data();
    fill_start   = total_fill();
    wait_tx_cycles(window);
    words = total_data() - data_start;
    fills = total_fill() - fill_start;
    slots = 8 * (tx_cycles - cycles_start) - fills;
    rate  = (words * 400000) / slots;
    note($sformatf("set %0d: %0d data words in %0d slots, %0d slots left out (%0d in the set), %0d.%03d Gb/s",
                   set, words, slots + fills, fills, total_fill(), rate / 1000, rate % 1000));

    if (total_fill() > BURST_FILL_LIMIT) begin
      report_error($sformatf("set %0d: %0d queues missed a slot, more than %0d", set, total_fill(), BURST_FILL_LIMIT));
    end
    for (int n = 0; n < PORTS; n++) begin
      if (decoder[n].fill_taken != '0) begin
        note($sformatf("set %0d: port %0d, queues of domains %b missed one slot each and run a word deeper",
                       set, n, decoder[n].fill_taken));
      end
      if (decoder[n].repeated_idles != 0) begin
        report_error($sformatf("set %0d: port %0d sent %0d idle slots for queues already a word deeper (domain %0d)",
                               set, n, decoder[n].repeated_idles, decoder[n].repeated_domain));
      end
      decoder[n].watch_fill(0);
    end

    // Every word out before the next set, which starts from empty queues
    stop_traffic();
    cycles_start = tx_cycles;
    while (scoreboard.pending_count() != 0 && tx_cycles - cycles_start < 2 * BURST_ROUND) begin
      wait_tx_cycles(16);
    end
  endtask

  task automatic run_burst();
    int          link_phase   [PORTS];
    int          domain_phase [PORTS];
    bit          random;
    int          window;
    int          sets;
    longint      rate;
    longint      lowest;
    longint      under_before [PORTS];
    longint      under_after  [PORTS];

    if (!$value$plusargs("window=%d", window)) begin
      window = BURST_WINDOW;
    end
    random = $test$plusargs("random_phases");
    cfg_period = 5.0;
    use_rates(0, 0, 0, 0, 0, 0, 0, 0);
    phases_fixed = 1'b1;
    phase_ps     = BURST_LINK_PHASE;
    power_up();
    program_rotated(1);
    wait_lock('1);
    enable_schedule_check();
    read_counters(REG_TX_UNDERRUNS, under_before);
    clear_queue_peaks();

    sets   = $size(BURST_SEEDS) + 1;
    lowest = -1;
    for (int set = 0; set < sets; set++) begin
      if (set == 0 && !random) begin
        domain_phase = BURST_DOMAIN_PHASE;
      end else begin
        draw_burst_phases(random ? $urandom() : BURST_SEEDS[set - 1], link_phase, domain_phase);
        shift_link_phases(link_phase);
      end
      run_burst_set(set, domain_phase, window, rate);
      lowest = (lowest < 0 || rate < lowest) ? rate : lowest;
    end

    // Underruns would also break the domain order that names the missed slots
    read_counters(REG_TX_UNDERRUNS, under_after);
    for (int n = 0; n < PORTS; n++) begin
      if (16'(under_after[n] - under_before[n]) != 16'd0) begin
        report_error($sformatf("port %0d: %0d underruns under bursts", n, 16'(under_after[n] - under_before[n])));
      end
    end
    $display("FIGURE burst_egress_gbps %0d.%03d", lowest / 1000, lowest % 1000);
    if (lowest < 400000) begin
      report_error($sformatf("burst_egress_gbps below 400 Gb/s: %0d.%03d", lowest / 1000, lowest % 1000));
    end
    note_queue_peaks("bursts");

    drain(3000.0);
    final_check(1);
    expect_zero_missing("burst");
    expect_no_drops();
  endtask

  // --------------------------------------------------------------------------
  // flood run, one queue flooded beside bursts, then a domain with no free entry
  // --------------------------------------------------------------------------
  task automatic wait_queue_settled(input int domain, input int port);
    longint last;
    do begin
      last = scoreboard.delivered_queue[domain][port];
      #(300.0);
    end while (scoreboard.delivered_queue[domain][port] != last);
  endtask

  // Words lost per input port against INGRESS_DROPS, and RX_DROPS at 0
  task automatic check_drops_counted(input string what);
    logic [31:0] data;
    longint      lost;
    for (int n = 0; n < PORTS; n++) begin
      read_reg(ADDR_INGRESS_DROPS + 16'(4 * n), data);
      lost = scoreboard.missing_strict[n] + scoreboard.missing_loose[n];
      if (longint'(data[15:0]) != lost) begin
        report_error($sformatf("%s: input %0d lost %0d words, INGRESS_DROPS is %0d", what, n, lost, data[15:0]));
      end
      expect_reg(port_register(n, REG_RX_DROPS), 32'hFFFF, 32'h0, $sformatf("port %0d RX_DROPS", n));
    end
  endtask

  // Free entries at which the first write after the egress starts can meet a read: the
  // entry read joins the free map one edge later, and the admit flags take one more
  localparam int FULL_POOL_FREE = 4;

  task automatic run_flood();
    int          domain_phase [PORTS];
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint      delivered_before;
    longint      backlog;

    cfg_period = 2.0;
    use_rates(-20, -60, -10, -40, 0, -80, -30, -50);
    power_up();

    // Sixteen-slot frames of the rotation, in which table 0 keeps domain 0 in slot 0 only
    for (int slot = 0; slot < 16; slot++) begin
      write_route_rotated(slot, 32'h8 | 32'(slot % 8));
    end
    write_route(0, 8, 32'h0);
    write_reg(ADDR_SCHED_LEN, 32'd15);
    write_reg(ADDR_CTRL, 32'd1);
    wait_lock('1);
    enable_schedule_check();

    // Link 0 sends all its domain 0 words to output 0, so queue (0, 0) takes words at
    // several times its slot rate while the other queues take bursts within their slots
    note("queue (0, 0) flooded while the other queues take bursts");
    encoder[0].flood_domain = 0;
    encoder[0].flood_port   = 0;
    clear_queue_peaks();
    for (int n = 0; n < PORTS; n++) begin
      domain_phase[n] = $urandom_range(7);
    end
    start_bursts(domain_phase);
    #(2000.0);

    // Without slots the flooded queue stands at its cap until the bursts stop. Its words
    // that come out after its slots return are what it held.
    write_route(0, 0, 32'h0);
    #(400.0);
    stop_traffic();
    #(1000.0);
    delivered_before = scoreboard.delivered_queue[0][0];
    write_route(0, 0, 32'h8);
    write_route(0, 8, 32'h8);
    wait_queue_settled(0, 0);
    backlog = scoreboard.delivered_queue[0][0] - delivered_before;
    note($sformatf("the flooded queue (0, 0) held %0d words", backlog));
    if (backlog < longint'(QUEUE_CAP - 2) || backlog > longint'(QUEUE_CAP)) begin
      report_error($sformatf("the flooded queue (0, 0) held %0d words, its cap is %0d", backlog, QUEUE_CAP));
    end
    note_queue_peaks("flood");
    if (queue_checks > 0 && queue_length_peak[0][0] != QUEUE_CAP && queue_length_peak[0][0] != QUEUE_CAP - 1) begin
      report_error($sformatf("the flooded queue (0, 0) reached %0d entries", queue_length_peak[0][0]));
    end

    // Only the flooded queue loses words, and each lost word is counted
    scoreboard.close();
    for (int d = 0; d < DOMAINS; d++) begin
      for (int p = 0; p < PORTS; p++) begin
        if ((d != 0 || p != 0) && scoreboard.missing_queue[d][p] != 0) begin
          report_error($sformatf("queue (%0d, %0d) lost %0d words beside the flooded queue", d, p,
                                 scoreboard.missing_queue[d][p]));
        end
      end
    end
    note($sformatf("the flooded queue (0, 0) dropped %0d words", scoreboard.missing_queue[0][0]));
    if (scoreboard.missing_queue[0][0] == 0) begin
      report_error("the flooded queue (0, 0) dropped nothing");
    end
    check_drops_counted("flood");
    encoder[0].flood_domain = -1;

    // Domain 0 with every entry taken and the egress stopped. Link 0 still sends when the
    // egress starts, so reads free entries in the cycles in which grants take them.
    note("domain 0 with no free entry, then reads and writes together");
    for (int n = 0; n < PORTS; n++) begin
      decoder[n].schedule_check = 0;
    end
    write_reg(ADDR_CTRL, 32'd0);
    write_reg(ADDR_SCHED_LEN, 32'd0);
    write_route_all(0, 32'h8);
    read_reg(ADDR_INGRESS_DROPS, drops_before);
    clear_queue_peaks();
    for (int j = 0; j < 320; j++) begin
      push_word(0, 0, j % 8, 3000 + j);
    end
    start_traffic(TRAFFIC_DIRECTED, 8'h01);
    while (encoder[0].directed.size() > 140) begin
      #(5.0);
    end
    write_reg(ADDR_CTRL, 32'd1);
    wait_directed_sent();
    wait_queue_settled(0, 7);
    read_reg(ADDR_INGRESS_DROPS, drops_after);
    note($sformatf("domain 0 dropped %0d words with no free entry", 16'(drops_after[15:0] - drops_before[15:0])));
    if (drops_after[15:0] == drops_before[15:0]) begin
      report_error("domain 0 never ran out of entries");
    end
    note_queue_peaks("no free entry");
    if (queue_checks > 0) begin
      note($sformatf("domain 0: %0d entries free at the fullest edge with a read and a write grant",
                     turn_free_fewest[0]));
      if (entries_peak[0] != QUEUE_ENTRIES || turn_free_fewest[0] > FULL_POOL_FREE) begin
        report_error("domain 0 never met reads and writes with every entry or nearly every entry in use");
      end
    end

    drain(2000.0);
    final_check(1);
    for (int d = 1; d < DOMAINS; d++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (scoreboard.missing_queue[d][p] != 0) begin
          report_error($sformatf("queue (%0d, %0d) lost %0d words", d, p, scoreboard.missing_queue[d][p]));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // domain_limit runs, route tables at the limits of the full-rate conditions
  // --------------------------------------------------------------------------
  // Tables, traffic and time stamps meet the specification, sections 9.2 to 9.4, so each
  // case must run with no underrun and no drop. Every link takes the domain of each word
  // from the table of its output port, so the eight links together offer each queue exactly
  // its slots, less one word in 2,048 for the margin at +100 ppm.
  localparam int LIMIT_LINK_PHASE [PORTS] = '{311, 1043, 87, 702, 1250, 468, 919, 5};
  localparam int LIMIT_START_WORD [PORTS] = '{0, 5, 2, 7, 4, 1, 6, 3};
  localparam int LIMIT_PPM        [PORTS] = '{100, -100, 40, -70, 0, 90, -30, 60};
  localparam int LIMIT_LANE0_SKEW [PORTS] = '{0, 3, 1, 0, 2, 0, 3, 1};
  localparam int LIMIT_LANE1_SKEW [PORTS] = '{2, 0, 0, 3, 0, 1, 0, 3};
  localparam int LIMIT_LANE0_BIT  [PORTS] = '{0, 13, 39, 5, 27, 1, 20, 33};
  localparam int LIMIT_LANE1_BIT  [PORTS] = '{7, 0, 22, 38, 11, 30, 2, 16};
  localparam int LIMIT_SEEDS      [3]     = '{1, 2, 3};
  localparam int LIMIT_SETTLE             = 500;
  localparam int LIMIT_QUEUE_IDLE         = 2048;

  // Enabled slots of the tables in any window of 4,000 to 6,000 slots lie within 2.6 of the
  // mean, so a port may send that many data words fewer without an idle for an empty queue.
  // The egress port decides an idle for an empty queue up to EG_SLOTS - 1 slots before it
  // is sent, so at the window's end up to that many words that came in meanwhile may
  // still wait for their queue's next slot.
  localparam int LIMIT_WINDOW_EDGE        = 3 + nr_pkg::EG_SLOTS - 1;

  int limit_frame;
  int limit_enabled;
  int limit_slots        [DOMAINS][PORTS];
  int limit_enabled_port [PORTS];

  // A case must not break the route-table rules of the specification, section 9.2, itself
  function automatic void check_table_rules(input string tables [PORTS]);
    int frame;
    int total [DOMAINS];
    frame = tables[0].len();
    for (int d = 0; d < DOMAINS; d++) begin
      total[d] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (tables[p].len() != frame) begin
        report_error($sformatf("table %0d has %0d slots, table 0 has %0d", p, tables[p].len(), frame));
      end
      for (int d = 0; d < DOMAINS; d++) begin
        int first;
        int last;
        int count;
        int shortest;
        int longest;
        first    = -1;
        last     = -1;
        count    = 0;
        shortest = frame;
        longest  = 0;
        for (int s = 0; s < tables[p].len(); s++) begin
          if (int'(tables[p][s]) - 48 == d) begin
            if (last >= 0) begin
              shortest = (s - last < shortest) ? s - last : shortest;
              longest  = (s - last > longest) ? s - last : longest;
            end else begin
              first = s;
            end
            last = s;
            count++;
          end
        end
        if (count > 1) begin
          shortest = (first + frame - last < shortest) ? first + frame - last : shortest;
          longest  = (first + frame - last > longest) ? first + frame - last : longest;
          if (longest - shortest > 1) begin
            report_error($sformatf("domain %0d is not evenly spaced in table %0d", d, p));
          end
        end
        total[d] += count;
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      if (4 * total[d] > 5 * frame) begin
        report_error($sformatf("domain %0d holds %0d slots, more than 1.25 x %0d", d, total[d], frame));
      end
    end
  endfunction

  // One character per slot from slot 0 up: a digit gives the slot to that domain, a dot
  // disables it. The partners keep a copy to choose their words from.
  task automatic load_tables(input string tables [PORTS]);
    int domain;
    limit_frame   = tables[0].len();
    limit_enabled = 0;
    for (int p = 0; p < PORTS; p++) begin
      limit_enabled_port[p] = 0;
      for (int d = 0; d < DOMAINS; d++) begin
        limit_slots[d][p] = 0;
      end
      for (int n = 0; n < PORTS; n++) begin
        encoder[n].schedule[p].delete();
      end
      for (int s = 0; s < limit_frame; s++) begin
        domain = (tables[p][s] == ".") ? -1 : int'(tables[p][s]) - 48;
        if (domain < -1 || domain >= DOMAINS) begin
          report_error($sformatf("table %0d slot %0d holds '%s'", p, s, tables[p].substr(s, s)));
          domain = -1;
        end
        write_route(p, s, (domain < 0) ? 32'h0 : 32'h8 | 32'(domain));
        for (int n = 0; n < PORTS; n++) begin
          encoder[n].schedule[p].push_back(domain);
        end
        if (domain >= 0) begin
          limit_slots[domain][p]++;
          limit_enabled_port[p]++;
          limit_enabled++;
        end
      end
    end
    write_reg(ADDR_SCHED_LEN, 32'(limit_frame - 1));
  endtask

  // Each queue with slots starts 4 + 12 x its share of its table deep, rounded up, so that no
  // slot finds its queue empty while the first words of the traffic cross the relay. The
  // words go out on every other line word, well within what the ingress takes.
  task automatic prefill_queues();
    int link;
    int count;
    link = 0;
    for (int q = 0; q < PORTS; q++) begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (limit_slots[d][q] > 0) begin
          count = 4 + (12 * limit_slots[d][q] + limit_frame - 1) / limit_frame;
          for (int j = 0; j < count; j++) begin
            push_word(link, d, q, 0);
            link = (link + 1) % PORTS;
          end
        end
      end
    end
    for (int n = 0; n < PORTS; n++) begin
      encoder[n].idle_period = 2;
      encoder[n].traffic     = TRAFFIC_DIRECTED;
    end
    wait_directed_sent();
    stop_traffic();
    #(200.0);
  endtask

  task automatic start_schedule(input int start_word [PORTS]);
    for (int n = 0; n < PORTS; n++) begin
      encoder[n].idle_period   = 0;
      encoder[n].phase         = start_word[n];
      encoder[n].schedule_line = 0;
      for (int q = 0; q < PORTS; q++) begin
        encoder[n].schedule_words[q] = 0;
      end
      encoder[n].traffic = TRAFFIC_SCHEDULE;
    end
  endtask

  task automatic read_ingress_drops(output longint values [PORTS]);
    logic [31:0] data;
    for (int n = 0; n < PORTS; n++) begin
      read_reg(ADDR_INGRESS_DROPS + 16'(4 * n), data);
      values[n] = longint'(data[15:0]);
    end
  endtask

  task automatic draw_limit_set(input int unsigned seed, output int link_phase [PORTS],
                                output int start_word [PORTS], output int ppm [PORTS]);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + 32'h1;
    for (int n = 0; n < PORTS; n++) begin
      link_phase[n] = int'(next_draw(state) % 1280);
      start_word[n] = int'(next_draw(state) % 8);
      ppm[n]        = int'(next_draw(state) % 201) - 100;
    end
  endtask

  // Domain d stamps its words every 8 + d line words from a drawn first stamp, and the word
  // left out of each queue falls at a drawn place in its count
  task automatic draw_limit_clocks(input int unsigned seed);
    int unsigned state;
    real         ticks;
    state = seed * 32'h85EB_CA6B + 32'h1;
    for (int d = 0; d < DOMAINS; d++) begin
      nr_tb_cfg::domain_clock_period[d] = 1.28 * real'(8 + d);
      ticks = real'(next_draw(state) % 65536);
      ticks = ticks + real'(next_draw(state) % 1000) / 1000.0;
      nr_tb_cfg::domain_clock_origin[d] = $realtime - ticks * nr_tb_cfg::domain_clock_period[d];
    end
    for (int n = 0; n < PORTS; n++) begin
      for (int d = 0; d < DOMAINS; d++) begin
        for (int q = 0; q < PORTS; q++) begin
          encoder[n].queue_words[d][q] = int'(next_draw(state) % LIMIT_QUEUE_IDLE);
        end
      end
    end
  endtask

  // One set from empty queues, with its egress rate in thousandths of a Gb/s. Underruns are
  // counted from LIMIT_SETTLE tx_clk cycles after the egress starts to end_cycles after it,
  // and drops from before the traffic to end_cycles.
  task automatic run_limit_set(input int set, input int start_word [PORTS], input int end_cycles,
                               output longint rate, output longint underruns, output longint rx_lost,
                               output longint ingress_lost);
    longint rx_before      [PORTS];
    longint rx_after       [PORTS];
    longint ingress_before [PORTS];
    longint ingress_after  [PORTS];
    longint under_before   [PORTS];
    longint under_after    [PORTS];
    longint port_data      [PORTS];
    int     port_words     [PORTS];
    int     under_delta    [PORTS];
    int     rx_delta       [PORTS];
    int     ingress_delta  [PORTS];
    longint enabled;
    longint cycles_start;
    longint data_start;
    longint cycles;
    longint words;

    prefill_queues();
    read_counters(REG_RX_DROPS, rx_before);
    read_ingress_drops(ingress_before);

    // The traffic starts with the write that sets EGRESS_EN
    start_schedule(start_word);
    write_reg(ADDR_CTRL, 32'd1);
    enabled = tx_cycles;
    wait_tx_cycles(enabled + LIMIT_SETTLE - tx_cycles);
    cycles_start = tx_cycles;
    data_start   = total_data();
    for (int n = 0; n < PORTS; n++) begin
      port_data[n] = decoder[n].data_words;
    end
    read_counters(REG_TX_UNDERRUNS, under_before);
    wait_tx_cycles(enabled + end_cycles - tx_cycles);
    cycles = tx_cycles - cycles_start;
    words  = total_data() - data_start;
    for (int n = 0; n < PORTS; n++) begin
      port_words[n] = int'(decoder[n].data_words - port_data[n]);
    end
    read_counters(REG_TX_UNDERRUNS, under_after);
    read_counters(REG_RX_DROPS, rx_after);
    read_ingress_drops(ingress_after);

    // Every word out before the next set, which starts from empty queues at slot 0
    drain(3000.0);
    write_reg(ADDR_CTRL, 32'd0);

    underruns    = 0;
    rx_lost      = 0;
    ingress_lost = 0;
    for (int n = 0; n < PORTS; n++) begin
      under_delta[n]   = int'(16'(under_after[n] - under_before[n]));
      rx_delta[n]      = int'(16'(rx_after[n] - rx_before[n]));
      ingress_delta[n] = int'(16'(ingress_after[n] - ingress_before[n]));
      underruns       += under_delta[n];
      rx_lost         += rx_delta[n];
      ingress_lost    += ingress_delta[n];
      if (under_delta[n] != 0) begin
        report_error($sformatf("set %0d: port %0d sent %0d underrun idles in %0d tx_clk cycles", set, n,
                               under_delta[n], cycles));
      end
      if (rx_delta[n] != 0) begin
        report_error($sformatf("set %0d: port %0d dropped %0d words at its receive FIFO", set, n, rx_delta[n]));
      end
      if (ingress_delta[n] != 0) begin
        report_error($sformatf("set %0d: input %0d dropped %0d words at the ingress", set, n, ingress_delta[n]));
      end
      if (longint'(port_words[n] + LIMIT_WINDOW_EDGE) * longint'(limit_frame)
          < cycles * longint'(limit_enabled_port[n])) begin
        report_error($sformatf("set %0d: port %0d sent %0d data words in %0d cycles with %0d of %0d slots enabled",
                               set, n, port_words[n], cycles, limit_enabled_port[n], limit_frame));
      end
    end
    rate = (words * 50000) / cycles;
    note($sformatf("set %0d: %0d data words in %0d tx_clk cycles, %s Gb/s of %s Gb/s scheduled", set, words,
                   cycles, rate_text(words, cycles), rate_text(limit_enabled, limit_frame)));
    note($sformatf("set %0d: data words per port %s", set, list_text(port_words)));
    note($sformatf("set %0d: underrun idles %s (%0d in all), RX_DROPS %s (%0d), INGRESS_DROPS %s (%0d)", set,
                   list_text(under_delta), underruns, list_text(rx_delta), rx_lost, list_text(ingress_delta),
                   ingress_lost));
  endtask

  task automatic run_domain_limit(input string name, input string tables [PORTS], input int end_cycles);
    int     link_phase [PORTS];
    int     start_word [PORTS];
    int     ppm        [PORTS];
    bit     random;
    int     sets;
    longint rate;
    longint underruns;
    longint rx_lost;
    longint ingress_lost;
    longint lowest;
    longint most_underruns;
    longint most_rx_lost;
    longint most_ingress_lost;

    random = $test$plusargs("random_phases");
    cfg_period = 2.0;
    check_table_rules(tables);
    for (int n = 0; n < PORTS; n++) begin
      encoder[n].skew[0]           = LIMIT_LANE0_SKEW[n];
      encoder[n].skew[1]           = LIMIT_LANE1_SKEW[n];
      encoder[n].offset[0]         = LIMIT_LANE0_BIT[n];
      encoder[n].offset[1]         = LIMIT_LANE1_BIT[n];
      encoder[n].stamp_clocked     = 1;
      encoder[n].queue_idle_period = LIMIT_QUEUE_IDLE;
    end
    draw_limit_clocks(random ? $urandom() : 0);
    phases_fixed = 1'b1;
    phase_ps     = LIMIT_LINK_PHASE;
    set_link_rates(LIMIT_PPM);
    power_up();
    load_tables(tables);
    wait_lock('1);

    sets              = $size(LIMIT_SEEDS) + 1;
    lowest            = -1;
    most_underruns    = 0;
    most_rx_lost      = 0;
    most_ingress_lost = 0;
    for (int set = 0; set < sets; set++) begin
      if (set == 0 && !random) begin
        start_word = LIMIT_START_WORD;
        ppm        = LIMIT_PPM;
      end else begin
        draw_limit_set(random ? $urandom() : LIMIT_SEEDS[set - 1], link_phase, start_word, ppm);
        shift_link_phases(link_phase);
        set_link_rates(ppm);
      end
      note($sformatf("set %0d: link phases of %s ps, offsets of %s ppm, first output ports %s", set,
                     list_text(phase_ps), list_text(ppm), list_text(start_word)));
      run_limit_set(set, start_word, end_cycles, rate, underruns, rx_lost, ingress_lost);
      lowest            = (lowest < 0 || rate < lowest) ? rate : lowest;
      most_underruns    = (underruns > most_underruns) ? underruns : most_underruns;
      most_rx_lost      = (rx_lost > most_rx_lost) ? rx_lost : most_rx_lost;
      most_ingress_lost = (ingress_lost > most_ingress_lost) ? ingress_lost : most_ingress_lost;
    end

    $display("FIGURE %s_gbps %0d.%03d", name, lowest / 1000, lowest % 1000);
    $display("FIGURE %s_underruns %0d", name, most_underruns);
    $display("FIGURE %s_rx_drops %0d", name, most_rx_lost);
    $display("FIGURE %s_ingress_drops %0d", name, most_ingress_lost);

    final_check(1);
    expect_zero_missing(name);
    expect_no_drops();
  endtask

  // Thirty-two slots a frame, with domain 0 at exactly 1.25 x 32 slots over the eight tables
  function automatic void egress_limit_tables(output string tables [PORTS]);
    tables = '{"4605..1403..64.0...5406..34.07.2",
               "0463.2.0715.603.24.105.67302..15",
               "02.465103...2047.13.05.24.01.3.7",
               ".12430571.6.021...04.1572061...0",
               "703...160.47.302.16.40753..016.4",
               "75234065..43025..4035.642053.410",
               "623.40513270..34620.735.0243..07",
               "130.42.3.04123.064253104723.04.2"};
  endfunction

  // Underruns are counted over 4,000 tx_clk cycles
  task automatic run_domain_limit_egress();
    string tables [PORTS];
    egress_limit_tables(tables);
    run_domain_limit("domain_limit_egress", tables, LIMIT_SETTLE + 4000);
  endtask

  // Twenty-five slots a frame, with domains 2 and 6 at 31 of the 31.25 slots allowed, so
  // their writes take nearly every core cycle. Drops are counted over 6,000 tx_clk cycles.
  task automatic run_domain_limit_ingress();
    string tables [PORTS];
    tables = '{"44.4.4244645414.4424.4640",
               "66.6766.6766.676626766167",
               "30232432.32532023423.23.2",
               "............6............",
               "303.303.3031303.33036303.",
               "36267604616.636.4606.6.64",
               "522422.224226224222.22422",
               "7.7727747077577477.771747"};
    run_domain_limit("domain_limit_ingress", tables, 6000);
  endtask

  // --------------------------------------------------------------------------
  // Upstream runs, every link replays the schedule of an upstream relay
  // --------------------------------------------------------------------------
  // The places that the upstream tables give a domain, by entry and then by link, take their
  // output ports in turn from one sequence per domain, in which table q holds as many tokens
  // as it gives the domain slots. Each queue is then offered its own slots, less one word in
  // UPSTREAM_QUEUE_IDLE of the queue.
  typedef enum int {
    UPSTREAM_FROM_EMPTY,
    UPSTREAM_PREFILLED,
    UPSTREAM_RETRAIN
  } upstream_case_e;

  localparam int UPSTREAM_FRAME_PHASE [PORTS]   = '{0, 19, 6, 27, 13, 30, 9, 22};
  localparam int UPSTREAM_SEEDS       [23]      = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18,
                                                    19, 20, 21, 22, 23};
  localparam int UPSTREAM_QUEUE_IDLE            = 128;
  localparam int UPSTREAM_RETRAIN_PORT          = 1;
  localparam int UPSTREAM_RETRAIN_HOLD          = 1500;
  localparam int UPSTREAM_RETRAIN_AFTER         = 500;

  // User clocks of SLOW_CLOCK_SHORTEST to SLOW_CLOCK_LONGEST ns, drawn for each set from its
  // seed. The fixed set of the third table set takes SLOW_CLOCK_PERIOD.
  localparam int SLOW_CLOCK_SHORTEST            = 100;
  localparam int SLOW_CLOCK_LONGEST             = 250;
  localparam int SLOW_CLOCK_PERIOD    [DOMAINS] = '{122, 110, 154, 108, 124, 176, 244, 187};
  localparam int SLOW_CLOCK_SETS                = 6;

  // Retrain of the link whose port holds every slot of domain 0. Keep the seeds in this order,
  // because whether a set meets the collision depends on the clock phases that the sets before
  // it leave, and a seed moved to another place may miss it.
  localparam int COLLISION_PORT                 = 4;
  localparam int COLLISION_SEEDS      [28]      = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17,
                                                    18, 19, 20, 21, 22, 23, 24, 25, 26, 27};

  // Choices of the run under way. The first upstream_fixed_sets sets of each table set, none
  // or one, take the fixed phases, and the others take upstream_seeds in turn. +first_seed=N
  // seeds set n with N + n instead.
  int upstream_retrain_port = UPSTREAM_RETRAIN_PORT;
  int upstream_seeds [$];
  int upstream_fixed_sets   = 1;
  int upstream_first_seed   = -1;
  bit upstream_slow_clocks  = 1'b0;
  bit upstream_fixed_clocks = 1'b0;

  // Each table's k-th token stands (2k + 1) / (2 x its slots) of the way through the
  // sequence, and tokens are taken in that order, the lower table first on a tie
  function automatic void build_port_tokens();
    int taken [PORTS];
    int best;
    for (int d = 0; d < DOMAINS; d++) begin
      token_count[d] = 0;
      for (int q = 0; q < PORTS; q++) begin
        taken[q] = 0;
      end
      forever begin
        best = -1;
        for (int q = 0; q < PORTS; q++) begin
          if (taken[q] < limit_slots[d][q]
              && (best < 0 || (2 * taken[q] + 1) * limit_slots[d][best] < (2 * taken[best] + 1) * limit_slots[d][q]))
          begin
            best = q;
          end
        end
        if (best < 0) begin
          break;
        end
        port_tokens[d][token_count[d]] = best;
        token_count[d]++;
        taken[best]++;
      end
    end
  endfunction

  // Upstream table p goes to link p, in the format of load_tables. A domain may have fewer
  // places upstream than slots in the relay tables, and its queues then get fewer words.
  function automatic void load_upstream(input string tables [PORTS]);
    int domain;
    int places [DOMAINS];
    for (int d = 0; d < DOMAINS; d++) begin
      places[d] = 0;
    end
    for (int n = 0; n < PORTS; n++) begin
      encoder[n].upstream.delete();
      encoder[n].upstream_rank.delete();
      if (tables[n].len() != limit_frame) begin
        report_error($sformatf("upstream table %0d has %0d slots, the relay tables %0d", n, tables[n].len(),
                               limit_frame));
      end
    end
    for (int s = 0; s < limit_frame; s++) begin
      for (int n = 0; n < PORTS; n++) begin
        domain = (tables[n][s] == ".") ? -1 : int'(tables[n][s]) - 48;
        if (domain < -1 || domain >= DOMAINS) begin
          report_error($sformatf("upstream table %0d slot %0d holds '%s'", n, s, tables[n].substr(s, s)));
          domain = -1;
        end
        encoder[n].upstream.push_back(domain);
        encoder[n].upstream_rank.push_back((domain < 0) ? 0 : places[domain]);
        if (domain >= 0) begin
          places[domain]++;
        end
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      upstream_places[d] = places[d];
      if (places[d] > token_count[d]) begin
        report_error($sformatf("upstream tables give domain %0d %0d places, the relay tables %0d slots", d,
                               places[d], token_count[d]));
      end
    end
  endfunction

  task automatic draw_upstream_set(input int unsigned seed, output int link_phase [PORTS],
                                   output int frame_phase [PORTS], output int ppm [PORTS]);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + 32'h1;
    for (int n = 0; n < PORTS; n++) begin
      link_phase[n]  = int'(next_draw(state) % 1280);
      frame_phase[n] = int'(next_draw(state) % limit_frame);
      ppm[n]         = int'(next_draw(state) % 201) - 100;
    end
  endtask

  // Whole periods in ns, and the first stamps drawn as in draw_limit_clocks
  function automatic void draw_slow_clocks(input int unsigned seed, input bit fixed, output int period [DOMAINS]);
    int unsigned state;
    real         ticks;
    state = seed * 32'hC2B2_AE35 + 32'h3;
    for (int d = 0; d < DOMAINS; d++) begin
      period[d] = SLOW_CLOCK_SHORTEST + int'(next_draw(state) % (SLOW_CLOCK_LONGEST - SLOW_CLOCK_SHORTEST + 1));
      if (fixed) begin
        period[d] = SLOW_CLOCK_PERIOD[d];
      end
      ticks = real'(next_draw(state) % 65536);
      ticks = ticks + real'(next_draw(state) % 1000) / 1000.0;
      nr_tb_cfg::domain_clock_period[d] = real'(period[d]);
      nr_tb_cfg::domain_clock_origin[d] = $realtime - ticks * nr_tb_cfg::domain_clock_period[d];
    end
  endfunction

  // The word left out of each queue falls at a drawn place in its count
  function automatic void draw_queue_gaps(input int unsigned seed);
    int unsigned state;
    state = seed * 32'h85EB_CA6B + 32'h2;
    for (int d = 0; d < DOMAINS; d++) begin
      for (int q = 0; q < PORTS; q++) begin
        queue_offered[d][q] = int'(next_draw(state) % UPSTREAM_QUEUE_IDLE);
      end
    end
  endfunction

  task automatic start_upstream(input int frame_phase [PORTS]);
    for (int n = 0; n < PORTS; n++) begin
      encoder[n].idle_period   = 0;
      encoder[n].frame_phase   = frame_phase[n];
      encoder[n].upstream_line = 0;
      encoder[n].traffic       = TRAFFIC_UPSTREAM;
    end
  endtask

  function automatic void delta_counts(input longint later [PORTS], input longint earlier [PORTS],
                                       output int delta [PORTS]);
    for (int n = 0; n < PORTS; n++) begin
      delta[n] = int'((later[n] - earlier[n]) & 64'hFFFF);
    end
  endfunction

  // Every count of a set must be zero
  function automatic void check_upstream_counts(input int set, input int under_delta [PORTS],
                                                input int rx_delta [PORTS], input int ingress_delta [PORTS],
                                                output longint underruns, output longint rx_lost,
                                                output longint ingress_lost);
    underruns    = 0;
    rx_lost      = 0;
    ingress_lost = 0;
    for (int n = 0; n < PORTS; n++) begin
      underruns    += under_delta[n];
      rx_lost      += rx_delta[n];
      ingress_lost += ingress_delta[n];
      if (under_delta[n] != 0) begin
        report_error($sformatf("set %0d: port %0d sent %0d underrun idles", set, n, under_delta[n]));
      end
      if (rx_delta[n] != 0) begin
        report_error($sformatf("set %0d: port %0d dropped %0d words at its receive FIFO", set, n, rx_delta[n]));
      end
      if (ingress_delta[n] != 0) begin
        report_error($sformatf("set %0d: input %0d dropped %0d words at the ingress", set, n, ingress_delta[n]));
      end
    end
    note($sformatf("set %0d: underrun idles %s (%0d in all), RX_DROPS %s (%0d), INGRESS_DROPS %s (%0d)", set,
                   list_text(under_delta), underruns, list_text(rx_delta), rx_lost, list_text(ingress_delta),
                   ingress_lost));
  endfunction

  // One set. The counters are read before the traffic starts and at each mark, in tx_clk
  // cycles from the start, and underruns count from the first mark on, or from the start
  // where the queues start empty. RETRAIN_RESET holds the link reset of upstream_retrain_port
  // for UPSTREAM_RETRAIN_HOLD cycles and releases it, and RETRAIN_LOCK waits until the link
  // has locked again and then UPSTREAM_RETRAIN_AFTER cycles more. The retrained port restarts
  // its counts at zero, and its underruns from the reset on are not checked.
  localparam int RETRAIN_RESET = -1;
  localparam int RETRAIN_LOCK  = -2;

  longint retrain_drops = 0;

  task automatic run_upstream_set(input upstream_case_e kind, input int set, input int frame_phase [PORTS],
                                  input int marks [$], output int under_delta [PORTS],
                                  output int rx_delta [PORTS], output int ingress_delta [PORTS]);
    longint      under_read    [PORTS];
    longint      rx_read       [PORTS];
    longint      ingress_read  [PORTS];
    longint      under_last    [PORTS];
    longint      rx_last       [PORTS];
    longint      ingress_last  [PORTS];
    longint      rx_first      [PORTS];
    longint      ingress_first [PORTS];
    int          under_part    [PORTS];
    int          rx_part       [PORTS];
    int          ingress_part  [PORTS];
    longint      started;
    longint      cycles;
    longint      released;
    bit          retrained;
    logic [31:0] data;

    // Empty queues under a running egress, or queues prefilled before the egress starts
    if (kind == UPSTREAM_FROM_EMPTY) begin
      write_reg(ADDR_CTRL, 32'd1);
      wait_lock('1);
    end else begin
      prefill_queues();
    end

    for (int n = 0; n < PORTS; n++) begin
      under_delta[n] = 0;
    end
    retrained = 0;
    started   = tx_cycles;
    for (int k = -1; k < marks.size(); k++) begin
      if (k >= 0 && marks[k] == RETRAIN_RESET) begin
        assert_link_reset(upstream_retrain_port);
        retrained                         = 1;
        under_last[upstream_retrain_port] = 0;
        rx_last[upstream_retrain_port]    = 0;
        wait_tx_cycles(UPSTREAM_RETRAIN_HOLD);
        release_link_reset(upstream_retrain_port);
        released = tx_cycles;
      end else if (k >= 0 && marks[k] == RETRAIN_LOCK) begin
        #(200.0);
        scoreboard.output_may_lose[upstream_retrain_port] = 0;
        wait_lock(8'(1 << upstream_retrain_port));
        note($sformatf("set %0d: port %0d locked %0d tx_clk cycles after its link reset", set,
                       upstream_retrain_port, tx_cycles - released));
        wait_tx_cycles(UPSTREAM_RETRAIN_AFTER);
      end else if (k >= 0) begin
        wait_tx_cycles(started + marks[k] - tx_cycles);
      end
      cycles = tx_cycles - started;
      read_counters(REG_TX_UNDERRUNS, under_read);
      read_counters(REG_RX_DROPS, rx_read);
      read_ingress_drops(ingress_read);

      // The traffic starts after the first reads, with the write that sets EGRESS_EN where
      // the queues were prefilled
      if (k < 0) begin
        rx_first      = rx_read;
        ingress_first = ingress_read;
        start_upstream(frame_phase);
        if (kind != UPSTREAM_FROM_EMPTY) begin
          write_reg(ADDR_CTRL, 32'd1);
        end
        started = tx_cycles;
      end else begin
        delta_counts(under_read, under_last, under_part);
        delta_counts(rx_read, rx_last, rx_part);
        delta_counts(ingress_read, ingress_last, ingress_part);
        if (k > 0 || kind == UPSTREAM_FROM_EMPTY) begin
          for (int n = 0; n < PORTS; n++) begin
            if (!(retrained && n == upstream_retrain_port)) begin
              under_delta[n] += under_part[n];
            end
          end
        end
        note($sformatf("set %0d: %0d tx_clk cycles, underrun idles %s, RX_DROPS %s, INGRESS_DROPS %s", set,
                       cycles, list_text(under_part), list_text(rx_part), list_text(ingress_part)));
      end
      under_last   = under_read;
      rx_last      = rx_read;
      ingress_last = ingress_read;
    end
    delta_counts(rx_read, rx_first, rx_delta);
    delta_counts(ingress_read, ingress_first, ingress_delta);
    if (retrained) begin
      rx_delta[upstream_retrain_port] = int'(rx_read[upstream_retrain_port]);
      read_reg(port_register(upstream_retrain_port, REG_TX_DROPS), data);
      note($sformatf("set %0d: port %0d dropped %0d slots in its link reset", set, upstream_retrain_port,
                     16'(data[15:0] - 16'(retrain_drops))));
      retrain_drops = longint'(data[15:0]);
    end

    // Every word out before the next set, which starts from empty queues at slot 0
    drain(3000.0);
    write_reg(ADDR_CTRL, 32'd0);
  endtask

  // Worst set over all table sets of a run
  int     upstream_sets      = 0;
  int     upstream_failing   = 0;
  longint upstream_underruns = 0;
  longint upstream_rx_lost   = 0;
  longint upstream_ingress   = 0;

  task automatic power_up_upstream();
    cfg_period = 2.0;
    for (int n = 0; n < PORTS; n++) begin
      encoder[n].skew[0]           = LIMIT_LANE0_SKEW[n];
      encoder[n].skew[1]           = LIMIT_LANE1_SKEW[n];
      encoder[n].offset[0]         = LIMIT_LANE0_BIT[n];
      encoder[n].offset[1]         = LIMIT_LANE1_BIT[n];
      encoder[n].stamp_clocked     = 1;
      encoder[n].queue_idle_period = UPSTREAM_QUEUE_IDLE;
    end
    draw_limit_clocks($test$plusargs("random_phases") ? $urandom() : 0);
    phases_fixed = 1'b1;
    phase_ps     = LIMIT_LINK_PHASE;
    set_link_rates(LIMIT_PPM);
    power_up();
  endtask

  // One set of relay and upstream tables over its phase sets. The tables are written first,
  // then EGRESS_EN where the traffic finds the egress running, and the links must then be
  // locked. Set numbers run on over the table sets of a run.
  task automatic run_upstream_tables(input string tables [PORTS], input string upstream [PORTS],
                                     input upstream_case_e kind, input int marks [$], input int sets);
    int          link_phase    [PORTS];
    int          frame_phase   [PORTS];
    int          ppm           [PORTS];
    int          under_delta   [PORTS];
    int          rx_delta      [PORTS];
    int          ingress_delta [PORTS];
    int          clock_period  [DOMAINS];
    int          number;
    bit          random;
    bit          seeded;
    int unsigned seed;
    longint      underruns;
    longint      rx_lost;
    longint      ingress_lost;

    random = $test$plusargs("random_phases");
    check_table_rules(tables);
    check_table_rules(upstream);
    load_tables(tables);
    build_port_tokens();
    load_upstream(upstream);
    if (kind == UPSTREAM_FROM_EMPTY) begin
      write_reg(ADDR_CTRL, 32'd1);
    end
    wait_lock('1);

    for (int set = 0; set < sets; set++) begin
      number = upstream_sets;
      seeded = random || upstream_first_seed >= 0 || set >= upstream_fixed_sets;
      seed   = 0;
      if (!seeded) begin
        if (phase_ps != LIMIT_LINK_PHASE) begin
          shift_link_phases(LIMIT_LINK_PHASE);
        end
        set_link_rates(LIMIT_PPM);
        frame_phase = UPSTREAM_FRAME_PHASE;
        ppm         = LIMIT_PPM;
        draw_queue_gaps(0);
      end else begin
        if (random) begin
          seed = $urandom();
        end else if (upstream_first_seed >= 0) begin
          seed = upstream_first_seed + number;
        end else begin
          seed = upstream_seeds[set - upstream_fixed_sets];
        end
        draw_upstream_set(seed, link_phase, frame_phase, ppm);
        draw_queue_gaps(seed);
        shift_link_phases(link_phase);
        set_link_rates(ppm);
      end
      note($sformatf("set %0d: %s, link phases of %s ps, offsets of %s ppm, frame phases %s", number,
                     seeded ? $sformatf("seed %0d", seed) : "fixed phases", list_text(phase_ps), list_text(ppm),
                     list_text(frame_phase)));
      if (upstream_slow_clocks) begin
        draw_slow_clocks(seed, !seeded && upstream_fixed_clocks, clock_period);
        note($sformatf("set %0d: user clock periods of %s ns", number, list_text(clock_period)));
      end
      run_upstream_set(kind, number, frame_phase, marks, under_delta, rx_delta, ingress_delta);
      check_upstream_counts(number, under_delta, rx_delta, ingress_delta, underruns, rx_lost, ingress_lost);
      upstream_sets++;
      if (underruns + rx_lost + ingress_lost != 0) begin
        upstream_failing++;
      end
      upstream_underruns = (underruns > upstream_underruns) ? underruns : upstream_underruns;
      upstream_rx_lost   = (rx_lost > upstream_rx_lost) ? rx_lost : upstream_rx_lost;
      upstream_ingress   = (ingress_lost > upstream_ingress) ? ingress_lost : upstream_ingress;
    end
  endtask

  // The five runs share one body and call each task once, because every call of a task
  // puts another copy of it into the compiled model and lengthens the build.
  //   domain_limit_five     every entry enabled and five domains at 38 to 40 of the 40 slots
  //                         allowed, two sets of tables from empty queues
  //   domain_limit_retrain  upstream tables that give domains 1, 2, 3 and 6 fewer places
  //                         than the relay gives them slots, table 1 all domain 0, and a
  //                         retrain of port 1 in every set
  //   domain_limit_start    the tables of domain_limit_egress from prefilled queues
  //   domain_limit_slow_clocks
  //                         the tables of domain_limit_five and a third set, with user
  //                         clocks of 100 to 250 ns drawn for each set
  //   domain_limit_collision
  //                         table 4 all domain 0, whose link is retrained while the
  //                         other ports wait for credits, with slow user clocks
  task automatic run_upstream_limit(input string name);
    string          relay    [3][PORTS];
    string          upstream [3][PORTS];
    upstream_case_e kind;
    int             marks    [$];
    int             table_sets;
    int             sets;

    foreach (UPSTREAM_SEEDS[k]) begin
      upstream_seeds.push_back(UPSTREAM_SEEDS[k]);
    end
    case (name)
      "domain_limit_five", "domain_limit_slow_clocks": begin
        relay[0]   = '{"02040504020403040204010402040304",
                       "30373034303730313037303630373031",
                       "35453565357535653545356535053565",
                       "60626061606760616065606160676061",
                       "41714101417141314171410141714161",
                       "72737275727372707273727572737274",
                       "47434543474341434743424347434143",
                       "67606764676067616760676467606763"};
        relay[1]   = '{"32127212621272123212721242127212",
                       "73635363736303637363136373630363",
                       "45652565456505654565256545657565",
                       "10121015101410151012101510161015",
                       "16761606167616461676165616761646",
                       "57073707170737072707370717073707",
                       "03430373034303130343035303430313",
                       "65750575657535756575057565751575"};
        kind       = UPSTREAM_FROM_EMPTY;
        marks      = '{3000, 6000, 9000, 12000};
        table_sets = 2;
        sets       = 16;

        // Third table set and slow user clocks
        if (name == "domain_limit_slow_clocks") begin
          relay[2]             = '{"54240424542434245424642454243424",
                                   "10401030105010301040103010201030",
                                   "70737173707376737073717370737473",
                                   "54525052545251525452575254525152",
                                   "06260656062606360626065606260676",
                                   "45154575451545354515457545154505",
                                   "03431343034363430343234303436343",
                                   "23242320232623202321232023262320"};
          table_sets           = 3;
          sets                 = SLOW_CLOCK_SETS;
          upstream_slow_clocks = 1'b1;
        end
        upstream   = relay;
      end
      "domain_limit_retrain": begin
        relay[0]    = '{"5234075.324.7563427513.47253.467",
                        "00000000000000000000000000000000",
                        "3052164352.16375216.35216.352.16",
                        "2706132756132746.1327.61327.613.",
                        "340.1234..12374512034..12364.125",
                        "657342.673012674352.673.24673..2",
                        "3.15246310.2635142.6317256341.26",
                        ".5042175.641.35247165..41.257461"};
        upstream[0] = '{".12.507463.0125.70463.1205.74603",
                        ".2.710543.602.7150436..207154306",
                        "07.1650.24370.165.20437.1065.243",
                        "12605.4.307126504..3710265.403.7",
                        "130672.504.1360725..401367205.4.",
                        ".6205.47301.2.504673.102.5.40731",
                        "71402..630571420..63570142..0635",
                        "245063..102...603451.20..6.30.1."};
        kind        = UPSTREAM_RETRAIN;
        marks       = '{1500, 2500, RETRAIN_RESET, RETRAIN_LOCK};
        table_sets  = 1;
        sets        = 16;
      end
      "domain_limit_collision": begin
        relay[0]              = '{"2637.4.61374.603754163.74.6.3714",
                                  "2763.527630527.63512763.5274635.",
                                  "71236.7410367.143627513467.1.364",
                                  "63712563701563.71.5637.15634715.",
                                  "00000000000000000000000000000000",
                                  "371.5.23165023.1572631.542301562",
                                  "52341762.3176023176423.176.23176",
                                  "6271.4627104.627154627134.62714."};
        upstream[0]           = '{"04635107.2.406351.702.463051.7.2",
                                  "0236.7041.52036.74105.23607.41.5",
                                  ".53.20416.703.2.40167..302.41607",
                                  "613.4052.760134.502.761304.5.207",
                                  "60347.201.563047.21.05634702.1.5",
                                  ".7035.16042.7305.16420.735.01642",
                                  "03.564072.1305.6.7201.3.506.72.1",
                                  "..10.3.7602.1..03.762.01...30762"};
        kind                  = UPSTREAM_RETRAIN;
        marks                 = '{1500, 2500, RETRAIN_RESET, RETRAIN_LOCK};
        table_sets            = 1;
        sets                  = $size(COLLISION_SEEDS);
        upstream_retrain_port = COLLISION_PORT;
        upstream_fixed_sets   = 0;
        upstream_slow_clocks  = 1'b1;
        upstream_seeds.delete();
        foreach (COLLISION_SEEDS[k]) begin
          upstream_seeds.push_back(COLLISION_SEEDS[k]);
        end
      end
      default: begin
        egress_limit_tables(relay[0]);
        upstream[0] = relay[0];
        kind        = UPSTREAM_PREFILLED;
        marks       = '{LIMIT_SETTLE, LIMIT_SETTLE + 4000};
        table_sets  = 1;
        sets        = 16;
      end
    endcase
    void'($value$plusargs("sets=%d", sets));
    void'($value$plusargs("first_seed=%d", upstream_first_seed));
    if (!$test$plusargs("random_phases") && upstream_first_seed < 0
        && sets > upstream_seeds.size() + upstream_fixed_sets) begin
      report_error($sformatf("%0d sets asked, %0d seeded", sets, upstream_seeds.size() + upstream_fixed_sets));
      sets = upstream_seeds.size() + upstream_fixed_sets;
    end

    power_up_upstream();
    for (int k = 0; k < table_sets; k++) begin
      note($sformatf("tables %0d of %0d", k + 1, table_sets));
      upstream_fixed_clocks = upstream_slow_clocks && k == 2;
      run_upstream_tables(relay[k], upstream[k], kind, marks, sets);
    end

    // Words of the retrained port lost while its link is down are allowed, and every other
    // word must be delivered in order
    note($sformatf("%s: %0d of %0d sets with underruns or drops", name, upstream_failing, upstream_sets));
    $display("FIGURE %s_underruns %0d", name, upstream_underruns);
    $display("FIGURE %s_rx_drops %0d", name, upstream_rx_lost);
    $display("FIGURE %s_ingress_drops %0d", name, upstream_ingress);
    words_exact = kind != UPSTREAM_RETRAIN;
    final_check(words_exact);
    for (int n = 0; n < PORTS; n++) begin
      if (scoreboard.missing_strict[n] != 0 || (words_exact && scoreboard.missing_loose[n] != 0)) begin
        report_error($sformatf("%s: input %0d lost %0d words outside the link resets", name, n,
                               scoreboard.missing_strict[n] + (words_exact ? scoreboard.missing_loose[n] : 0)));
      end
    end
    expect_no_drops();
  endtask

  // --------------------------------------------------------------------------
  // hotspot run, a queue that its schedule starves, then block schedules
  // --------------------------------------------------------------------------
  task automatic run_hotspot();
    longint under_before [PORTS];
    longint under_after  [PORTS];
    longint idle_before  [PORTS];
    longint underruns;
    longint missing_before;

    cfg_period = 4.0;
    use_rates(-50, -10, -90, -30, -70, 0, -100, -20);
    scatter_stamps();
    power_up();

    // Rotated schedule with domain 2 disabled on output 6
    program_rotated(0);
    write_route(6, 4, 32'h2);
    write_reg(ADDR_CTRL, 32'd1);
    wait_lock('1);
    note("queue (2, 6) starved by its schedule");
    start_traffic(TRAFFIC_ROTATE, '1);
    #(2000.0);
    stop_traffic();
    #(300.0);
    write_route(6, 4, 32'hA);
    #(1000.0);
    scoreboard.close();
    for (int d = 0; d < DOMAINS; d++) begin
      for (int p = 0; p < PORTS; p++) begin
        if ((d != 2 || p != 6) && scoreboard.missing_queue[d][p] != 0) begin
          report_error($sformatf("queue (%0d, %0d) lost %0d words", d, p, scoreboard.missing_queue[d][p]));
        end
      end
    end
    note($sformatf("the starved queue (2, 6) dropped %0d words", scoreboard.missing_queue[2][6]));
    if (scoreboard.missing_queue[2][6] == 0) begin
      report_error("the starved queue (2, 6) dropped nothing");
    end

    // One domain per block of eight slots on every table. The frame only grows, so the
    // slot counter never stands beyond the new last slot
    note("block schedule");
    write_reg(ADDR_CTRL, 32'd0);
    for (int slot = 0; slot < 64; slot++) begin
      write_route_all(slot, 32'h8 | 32'(slot / 8));
    end
    write_reg(ADDR_SCHED_LEN, 32'd63);
    write_reg(ADDR_CTRL, 32'd1);
    #(200.0);
    missing_before = scoreboard.total_missing();
    for (int n = 0; n < PORTS; n++) begin
      idle_before[n] = decoder[n].idle_words;
      encoder[n].load_percent = 50;
    end
    read_counters(REG_TX_UNDERRUNS, under_before);
    start_traffic(TRAFFIC_RANDOM, '1);
    #(2500.0);
    stop_traffic();
    wait_delivered(3000.0, "block schedule");
    read_counters(REG_TX_UNDERRUNS, under_after);
    if (scoreboard.total_missing() != missing_before) begin
      report_error($sformatf("%0d words lost under the block schedule",
                             scoreboard.total_missing() - missing_before));
    end
    underruns = 0;
    for (int n = 0; n < PORTS; n++) begin
      longint delta;
      delta = longint'(16'(under_after[n] - under_before[n]));
      underruns += delta;
      if (delta > decoder[n].idle_words - idle_before[n]) begin
        report_error($sformatf("port %0d: %0d underruns counted, %0d idle slots seen", n, delta,
                               decoder[n].idle_words - idle_before[n]));
      end
    end
    note($sformatf("%0d underruns under the block schedule", underruns));
    if (underruns == 0) begin
      report_error("the block schedule caused no underrun");
    end

    drain(2000.0);
    final_check(1);
  endtask

  // --------------------------------------------------------------------------
  // fast_partner run, 2,000 ppm fast links with and without idle slots
  // --------------------------------------------------------------------------
  task automatic run_fast_partner();
    logic [31:0] data;

    cfg_period = 2.0;
    use_rates(-50, -100, 2000, -20, -70, 0, 2000, -40);
    encoder[2].idle_period = 0;
    encoder[6].idle_period = 256;
    power_up();

    // One-slot frames in which every table sends its own port's domain
    write_route_rotated(0, 32'h8);
    write_reg(ADDR_SCHED_LEN, 32'd0);
    write_reg(ADDR_CTRL, 32'd1);
    wait_lock('1);
    for (int n = 0; n < PORTS; n++) begin
      encoder[n].fixed_domain = n;
    end
    start_traffic(TRAFFIC_OWN, '1);
    #(300.0);

    // Table 2 gives its slot away for about 40 ns, so queue (2, 2) starts a few words
    // below its cap while its transmit FIFO is already full
    write_route(2, 0, 32'h2);
    #(24.0);
    write_route(2, 0, 32'hA);
    #(5000.0);

    drain(3000.0);
    final_check(1);
    for (int n = 0; n < PORTS; n++) begin
      if (n != 2 && scoreboard.missing_strict[n] != 0) begin
        report_error($sformatf("input %0d lost %0d words", n, scoreboard.missing_strict[n]));
      end
    end
    note($sformatf("fast partner without idle slots lost %0d words", scoreboard.missing_strict[2]));
    if (scoreboard.missing_strict[2] == 0) begin
      report_error("the fast partner without idle slots never reached the queue limit");
    end
    expect_reg(port_register(2, REG_RX_DROPS), 32'hFFFF, 32'h0, "port 2 RX_DROPS");
  endtask

  // --------------------------------------------------------------------------
  // retrain run, repeated link resets of port 2 at full rate
  // --------------------------------------------------------------------------
  // Link reset of one port for hold_ns in mid-traffic, then its rate once it has locked again.
  // With refill_cycles of 0 or more the egress is stopped until every transmit FIFO is
  // empty, and the reset falls that many line cycles after the port's first word once the
  // egress starts again, while its FIFO holds 8 to 15 slots.
  task automatic retrain_port(input int port, input real hold_ns, input int refill_cycles);
    longint      cycles_start;
    longint      data_start;
    longint      drops_before;
    longint      underruns_before;
    longint      cycles_before;
    longint      drops;
    longint      core_cycles;
    realtime     released;
    logic [31:0] data;

    note($sformatf("retrain of port %0d", port));
    read_reg(port_register(port, REG_TX_DROPS), data);
    drops_before = longint'(data[15:0]);
    read_reg(port_register(port, REG_TX_UNDERRUNS), data);
    underruns_before = longint'(data[15:0]);
    cycles_before    = tx_cycles;
    if (refill_cycles >= 0) begin
      // Partners hold back their words while the egress stops, so no queue overflows. One
      // word for the port's first slot marks the start of the refill on its line.
      stop_traffic();
      write_reg(ADDR_CTRL, 32'd0);
      push_word(0, port, port, 900);
      start_traffic(TRAFFIC_DIRECTED, 8'h01);
      wait_directed_sent();
      #(150.0);
      data_start = decoder[port].data_words;
      fork
        write_reg(ADDR_CTRL, 32'd1);
        begin
          while (decoder[port].data_words == data_start) begin
            @(posedge tx_clk);
          end
          repeat (refill_cycles) begin
            @(posedge tx_clk);
          end
          assert_link_reset(port);
        end
      join
      start_traffic(TRAFFIC_ROTATE, '1);
    end else begin
      assert_link_reset(port);
    end
    core_cycles = core_count;
    check_underruns_held(port, underruns_before, cycles_before);
    expect_reg(port_register(port, REG_PORT_STATUS), 32'h1F, 32'h0,
               $sformatf("port %0d PORT_STATUS in link reset", port));
    #(hold_ns - 200.0);
    release_link_reset(port);
    released    = $realtime;
    core_cycles = core_count - core_cycles;

    // The egress sends at most one slot per core cycle, and the rotated schedules of the
    // other ports leave this port at least two read grants in three cycles. Slots keep
    // dropping after the release until it has crossed the transmit reset synchronizer
    // (2 tx_clk cycles) and the alive synchronizer (2 core cycles), up to 5 core cycles.
    read_reg(port_register(port, REG_TX_DROPS), data);
    drops = longint'(16'(data[15:0] - 16'(drops_before)));
    note($sformatf("port %0d dropped %0d slots in %0d core cycles of link reset", port, drops, core_cycles));
    if (3 * drops < 2 * core_cycles || drops > core_cycles + 5) begin
      report_error($sformatf("port %0d TX_DROPS counted %0d slots in %0d core cycles of link reset", port,
                             drops, core_cycles));
    end
    check_release(port, released);
    #(200.0);
    scoreboard.output_may_lose[port] = 0;
    wait_lock(8'(1 << port));
    #(300.0);
    cycles_start = tx_cycles;
    data_start   = decoder[port].data_words;
    wait_tx_cycles(512);
    note($sformatf("port %0d after retrain: %0d data words in %0d cycles", port,
                   decoder[port].data_words - data_start, tx_cycles - cycles_start));
    if ((decoder[port].data_words - data_start) * 100 < 99 * (tx_cycles - cycles_start)) begin
      report_error($sformatf("port %0d is below full rate after its retrain", port));
    end
  endtask

  // With the egress stopped for a while, each port underruns for the stop less the slots
  // its transmit FIFO held, so ports with equal credit totals count the same underruns
  task automatic check_credit_levels();
    longint under_before [PORTS];
    longint under_after  [PORTS];
    longint delta        [PORTS];
    longint low;
    longint high;
    read_counters(REG_TX_UNDERRUNS, under_before);
    stop_traffic();
    write_reg(ADDR_CTRL, 32'd0);
    #(100.0);
    write_reg(ADDR_CTRL, 32'd1);
    start_traffic(TRAFFIC_ROTATE, '1);
    #(300.0);
    read_counters(REG_TX_UNDERRUNS, under_after);
    low  = 65536;
    high = 0;
    for (int n = 0; n < PORTS; n++) begin
      delta[n] = longint'(16'(under_after[n] - under_before[n]));
      low  = (delta[n] < low) ? delta[n] : low;
      high = (delta[n] > high) ? delta[n] : high;
    end
    note($sformatf("underruns in an egress stop: %p", delta));
    if (high - low > 2 || low == 0) begin
      report_error($sformatf("egress credit totals differ between ports, underruns %p", delta));
    end
  endtask

  // Line cycles after the first word of a refill at which the link reset falls
  localparam int REFILL_CYCLES [3] = '{4, 8, 12};

  task automatic run_retrain();
    int retrains;

    cfg_period = 5.0;
    use_rates(-20, -70, -40, 0, -100, -10, -60, -30);
    power_up();
    program_rotated(0);
    wait_lock('1);
    start_traffic(TRAFFIC_ROTATE, '1);
    #(20.0);
    write_reg(ADDR_CTRL, 32'd1);
    #(600.0);

    // Port 2 several times for microseconds, port 5 twice for shorter spells, each while
    // its transmit FIFO refills
    if (!$value$plusargs("retrains=%d", retrains)) begin
      retrains = 3;
    end
    for (int round = 0; round < retrains; round++) begin
      retrain_port(2, 2000.0, REFILL_CYCLES[round % 3]);
      if (round < 2) begin
        retrain_port(5, 500.0, REFILL_CYCLES[(round + 1) % 3]);
      end
    end
    check_credit_levels();

    drain(3000.0);
    words_exact = 0;
    final_check(0);
    for (int n = 0; n < PORTS; n++) begin
      if (n != 2 && n != 5 && scoreboard.missing_strict[n] != 0) begin
        report_error($sformatf("input %0d lost %0d words during the retrains", n,
                               scoreboard.missing_strict[n]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // clocks_stopped run, p5_rx_clk and cfg_clk still through rst_n and after
  // --------------------------------------------------------------------------
  task automatic run_clocks_stopped();
    int stopped_ns;

    cfg_period = 5.0;
    use_rates(-10, -40, -70, -100, -20, -50, -80, 0);
    rx_stop[5] = 1;
    cfg_stop   = 1;
    power_up();

    // The other links lock on idle slots, then queue a few words each
    #(2000.0);
    for (int n = 0; n < PORTS; n++) begin
      if (n != 5) begin
        for (int j = 0; j < 8; j++) begin
          push_word(n, (n + j) % 8, (n + 2 * j) % 8, 300 + j);
        end
      end
    end
    start_traffic(TRAFFIC_DIRECTED, 8'hDF);

    // Lanes disagree on 17,000 idle slots of every running link, so HEADER_ERRORS passes 2^14
    wait_directed_sent();
    for (int n = 0; n < PORTS; n++) begin
      if (n != 5) begin
        encoder[n].header_splits_pending = 17000;
        header_min[n] = 17000;
        header_max[n] = 17000;
      end
    end

    // The stop lasts long enough for more than 32,768 underrun idles, so the top bit of
    // every TX_UNDERRUNS counter is used
    if (!$value$plusargs("stopped_ns=%d", stopped_ns)) begin
      stopped_ns = 43000;
    end
    #(real'(stopped_ns) - $realtime);
    if (cfg_ack !== 1'b0) begin
      report_error($sformatf("cfg_ack is %b with cfg_clk stopped after rst_n", cfg_ack));
    end

    // Start cfg_clk first, p5_rx_clk later
    cfg_stop = 0;
    expect_reg(ADDR_ID, '1, ID_VALUE, "ID after cfg_clk starts");

    // With the egress still stopped, every idle slot seen since reset was an underrun
    for (int n = 0; n < PORTS; n++) begin
      longint      idle_before;
      logic [31:0] data;
      idle_before = decoder[n].idle_words;
      read_reg(port_register(n, REG_TX_UNDERRUNS), data);
      if (longint'(data[15:0]) < (idle_before - 4) % 65536 || longint'(data[15:0]) > (decoder[n].idle_words + 4) % 65536)
      begin
        report_error($sformatf("port %0d TX_UNDERRUNS is %0d, %0d to %0d idle slots seen", n, data[15:0],
                               idle_before, decoder[n].idle_words));
      end
    end
    expect_reg(port_register(5, REG_RX_WORDS), 32'hFFFF, 32'h0, "port 5 RX_WORDS with its clock stopped");
    expect_reg(port_register(5, REG_PORT_STATUS), 32'h0F, 32'h0, "port 5 PORT_STATUS with its clock stopped");
    rx_stop[5] = 0;
    program_rotated(1);
    wait_lock('1);
    wait_delivered(2000.0, "words queued while cfg_clk was stopped");
    start_traffic(TRAFFIC_ROTATE, '1);
    #(1000.0);

    drain(3000.0);
    for (int n = 0; n < PORTS; n++) begin
      if (n != 5 && encoder[n].header_splits_sent != 17000) begin
        report_error($sformatf("only %0d lane disagreements sent on port %0d", encoder[n].header_splits_sent, n));
      end
    end
    final_check(1);
    expect_zero_missing("clocks_stopped");
  endtask

  // --------------------------------------------------------------------------
  // fifo_wrap run, long traffic through the elastic FIFOs and forced underruns
  // --------------------------------------------------------------------------
  task automatic run_fifo_wrap();
    longint under_before [PORTS];
    longint under_after  [PORTS];
    longint idle_before  [PORTS];
    longint delta;
    longint idles;

    cfg_period = 5.0;
    use_rates(100, -100, 100, -100, 90, -90, 50, -50);
    scatter_stamps();
    power_up();
    program_rotated(0);
    wait_lock('1);
    enable_schedule_check();
    // Queues primed about four words deep, so that no scheduled slot finds its queue empty
    // and every idle slot seen below is an underrun
    start_traffic(TRAFFIC_ROTATE, '1);
    #(40.0);
    write_reg(ADDR_CTRL, 32'd1);
    #(1500.0);

    for (int round = 0; round < 2; round++) begin
      note($sformatf("forced underruns, round %0d", round + 1));
      for (int n = 0; n < PORTS; n++) begin
        idle_before[n] = decoder[n].idle_words;
      end
      read_counters(REG_TX_UNDERRUNS, under_before);
      write_reg(ADDR_CTRL, 32'd0);
      #(30.0);
      write_reg(ADDR_CTRL, 32'd1);
      #(400.0);
      read_counters(REG_TX_UNDERRUNS, under_after);
      for (int n = 0; n < PORTS; n++) begin
        delta = longint'(16'(under_after[n] - under_before[n]));
        idles = decoder[n].idle_words - idle_before[n];
        if (delta != idles || delta == 0) begin
          report_error($sformatf("port %0d: %0d underruns counted, %0d idle slots seen", n, delta, idles));
        end
      end
      #(800.0);
    end

    drain(3000.0);
    final_check(1);
    expect_zero_missing("fifo_wrap");
  endtask

  // --------------------------------------------------------------------------
  // errors run, CRC, header and alignment faults and corrupted line bits
  // --------------------------------------------------------------------------
  task automatic garbage_window_end(input int port);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    forever begin
      read_reg(port_register(port, REG_PORT_STATUS), status);
      if (status[2:0] != 3'b111 || $realtime - start > 1000.0) begin
        break;
      end
    end
    if (status[2:0] == 3'b111) begin
      report_error($sformatf("port %0d kept its lock after the lane moved", port));
    end
    #(500.0);
    scoreboard.garbage_allowed = 0;
    note($sformatf("%0d garbage words while port %0d lost its lock", scoreboard.garbage_count, port));
  endtask

  // Words of a link at full load lost after the second misplaced frame start at line word 170
  localparam int SPURIOUS_LOSS = 256 - 170 + 2 * 256;

  task automatic run_errors();
    cfg_period = 5.0;
    use_rates(-30, -80, -10, -60, 0, -100, -50, -20);
    scatter_stamps();
    encoder[3].offset[0] = 7;
    power_up();
    program_rotated(1);
    wait_lock('1);
    start_traffic(TRAFFIC_ROTATE, '1);
    #(400.0);

    // Expected counters for CRC faults on ports 1 and 5, header faults on 2 and 6,
    // alignment on 3, corrupted line bits on 4 and 7
    crc_min[1]    = 3;
    crc_max[1]    = 3;
    crc_min[5]    = 3;
    crc_max[5]    = 3;
    header_min[2] = 3;
    header_max[2] = 3;
    header_min[6] = 3;
    header_max[6] = 3;
    header_min[3] = 16;
    header_max[3] = 2000;
    crc_max[3]    = 100;
    crc_min[4]    = 2;
    crc_max[4]    = 2;
    crc_min[7]    = 2;
    crc_max[7]    = 2;

    // Lane 0 of port 3 moves back by 4 bits, so the lock search wraps from 39 to 0
    note("lane 0 of port 3 moves from bit offset 7 to 3");
    scoreboard.garbage_allowed = 1;
    scoreboard.loosen_input(3);
    scoreboard.input_may_lose[3] = 1;
    encoder[3].offset[0] = 3;

    // Garbage from port 3 is accepted only until its lanes lose lock and the words
    // read before that have left the queues
    garbage_window_end(3);

    // Two frame starts out of place on port 0 break its frame lock while its lanes stay
    // locked. The lock returns at the third frame start after that, so the data slots from
    // the second of them to the end of its frame and of two more frames are lost.
    scoreboard.input_may_lose[0] = 1;
    encoder[0].spurious_starts_pending = 2;

    for (int k = 0; k < 3; k++) begin
      encoder[1].crc_faults_pending++;
      encoder[5].crc_faults_pending++;
      encoder[2].header_faults_pending++;
      encoder[6].header_faults_pending++;
      if (k < 2) begin
        encoder[4].bit_flips_pending++;
        encoder[7].bit_flips_pending++;
      end
      #(700.0);
    end
    wait_lock(8'h09);
    #(1000.0);

    // A header fault on a data slot turns its CRC contribution into zeros
    for (int n = 2; n < PORTS; n += 4) begin
      crc_min[n] = encoder[n].header_faults_on_data;
      crc_max[n] = encoder[n].header_faults_on_data;
    end

    drain(3000.0);
    words_exact = 0;
    final_check(0);
    note($sformatf("injected: %0d CRC faults, %0d header faults, %0d line bits",
                   encoder[1].crc_faults_sent, encoder[2].header_faults_sent, encoder[4].bit_flips_sent));
    note($sformatf("port 0 lost %0d words without frame lock", scoreboard.missing_loose[0]));
    if (scoreboard.missing_loose[0] != SPURIOUS_LOSS) begin
      report_error($sformatf("port 0 lost %0d words without frame lock, expected %0d",
                             scoreboard.missing_loose[0], SPURIOUS_LOSS));
    end
  endtask

  // ==========================================================================
  // Sequencer and watchdog
  // ==========================================================================
  string test_name;
  real   watchdog_ns = 100000.0;

  task automatic finish_bench();
    for (int n = 0; n < PORTS; n++) begin
      note($sformatf("tx link %0d: %0d data words, %0d idle slots, %0d frames checked", n,
                     decoder[n].data_words, decoder[n].idle_words, decoder[n].frames_checked));
    end
    if (queue_checks != domain_buffers) begin
      report_error($sformatf("entry ownership checked in %0d queue managers for %0d domain buffers",
                             queue_checks, domain_buffers));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    real period_argument;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", period_argument)) begin
      core_period = period_argument;
    end
    // The upstream runs take 16 to 32 sets of up to 17 us each
    if (test_name inside {"domain_limit_five", "domain_limit_retrain", "domain_limit_start",
                          "domain_limit_slow_clocks", "domain_limit_collision"}) begin
      watchdog_ns = 1.0e6;
    end
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    wait (partners_ready);
    note($sformatf("run %s, core_clk period %0.3f ns", test_name, core_period));
    fork
      begin
        #(watchdog_ns);
        report_error("watchdog expired");
        finish_bench();
      end
    join_none
    case (test_name)
      "workload":             run_workload();
      "resets":               run_resets();
      "route_access":         run_route_access();
      "lanes":                run_lanes();
      "contention":           run_contention();
      "random_domains":       run_random_domains();
      "hotspot":              run_hotspot();
      "fast_partner":         run_fast_partner();
      "retrain":              run_retrain();
      "clocks_stopped":       run_clocks_stopped();
      "fifo_wrap":            run_fifo_wrap();
      "errors":               run_errors();
      "burst":                run_burst();
      "flood":                run_flood();
      "domain_limit_egress":  run_domain_limit_egress();
      "domain_limit_ingress": run_domain_limit_ingress();
      "domain_limit_five", "domain_limit_retrain", "domain_limit_start", "domain_limit_slow_clocks",
      "domain_limit_collision":
                              run_upstream_limit(test_name);
      default:                report_error($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
