// ----------------------------------------------------------------------------
// tb_nr_cfg_bridge.sv: register port handshake across clocks and resets
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_nr_cfg_bridge;

  // ---------------------------------------------------------------------------
  // Clocks, resets and design
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   cfg_half = 5000;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  bit cfg_run = 1'b1;

  always begin
    #(cfg_half) cfg_clk = cfg_run;
    #(cfg_half) cfg_clk = 1'b0;
  end

  logic        core_rst_n;
  logic        cfg_side_rst_n;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_done = 1'b0;
  logic [31:0] access_rdata = '0;

  nr_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  nr_reset_sync u_cfg_reset_sync (
    .clk    (cfg_clk),
    .arst_n (rst_n & cfg_rst_n),
    .rst_n  (cfg_side_rst_n)
  );

  nr_cfg_bridge dut (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_side_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // ---------------------------------------------------------------------------
  // Core side responder with a variable latency
  // ---------------------------------------------------------------------------

  int unsigned errors;
  int unsigned latency_low = 1;
  int unsigned latency_high = 6;
  bit          responder_busy;
  logic [48:0] issued [logic [15:0]];
  int unsigned countdown;
  logic [48:0] serving;
  logic [48:0] last_done = '1;
  int unsigned accesses_seen;

  function automatic logic [31:0] read_value(logic [15:0] address);
    return {address, address ^ 16'hA5C3};
  endfunction

  always @(negedge core_clk) begin
    access_done = 1'b0;
    if (!core_rst_n) begin
      responder_busy = 1'b0;
    end else begin
      if (access_request) begin
        if (responder_busy) begin
          $error("core side: access started while one is running");
          errors++;
        end
        responder_busy = 1'b1;
        serving = {access_write, access_address, access_write ? access_data : 32'd0};
        if (!issued.exists(access_address) || issued[access_address] !== serving) begin
          $error("core side: access %h was never issued", serving);
          errors++;
        end
        countdown = $urandom_range(latency_high, latency_low);
        accesses_seen++;
      end else if (responder_busy) begin
        countdown--;
        if (countdown == 0) begin
          access_done = 1'b1;
          access_rdata = serving[48] ? 32'd0 : read_value(serving[47:32]);
          last_done = serving;
          responder_busy = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // cfg side controller and acknowledge monitor
  // ---------------------------------------------------------------------------

  logic [48:0] current = '0;
  bit          pending;
  bit          abort;
  bit          ack_was;
  bit          side_was;
  int unsigned completed;
  int unsigned aborted;
  logic [15:0] next_address = 16'h0100;

  // An acknowledge must answer the request on the pins, and only after the
  // core side has finished exactly that access. Sampled just after the edge.
  always @(posedge cfg_clk) begin
    #1;
    if (cfg_ack && !ack_was) begin
      if (!pending || !cfg_req) begin
        $error("cfg_ack rose with no request pending");
        errors++;
      end else if (last_done !== current) begin
        $error("cfg_ack for %h answers %h", current, last_done);
        errors++;
      end else if (!current[48] && cfg_rdata !== read_value(current[47:32])) begin
        $error("cfg_rdata %h for address %h", cfg_rdata, current[47:32]);
        errors++;
      end
    end
    if (!side_was && cfg_ack) begin
      $error("cfg_ack high in reset");
      errors++;
    end
    ack_was = cfg_ack;
    side_was = cfg_side_rst_n;
  end

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(cfg_half / 4);
  endtask

  // Four-phase access; returns early when a reset takes the controller down
  task automatic cfg_access(input bit write, input int hold);
    logic [15:0] address;
    logic [31:0] data;
    int          limit;
    address = next_address;
    next_address = next_address + 16'h0004;
    data = $urandom();
    current = {write, address, write ? data : 32'd0};
    issued[address] = current;
    pending = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    limit = 2000;
    while (!cfg_ack && !abort && limit > 0) begin
      cfg_tick();
      limit--;
    end
    if (!abort && limit == 0) begin
      $error("no cfg_ack for address %h", address);
      errors++;
    end
    repeat (hold) begin
      if (!abort) begin
        cfg_tick();
      end
    end
    cfg_req = 1'b0;
    if (abort) begin
      cfg_we = 1'($urandom());
      cfg_addr = 16'($urandom());
      cfg_wdata = $urandom();
      pending = 1'b0;
      aborted++;
      return;
    end
    limit = 2000;
    while (cfg_ack && !abort && limit > 0) begin
      cfg_tick();
      limit--;
    end
    if (!abort && limit == 0) begin
      $error("cfg_ack stuck for address %h", address);
      errors++;
    end
    pending = 1'b0;
    completed++;
  endtask

  task automatic burst(input int count);
    for (int i = 0; i < count; i++) begin
      cfg_access($urandom_range(1), $urandom_range(2));
      repeat ($urandom_range(3)) cfg_tick();
    end
  endtask

  // A reset of the cfg side or of everything some time into an access; the
  // next access is raised in the first cfg_clk cycle after the reset ends.
  // cfg_rst_n is held for at least three core_clk cycles.
  task automatic reset_in_access(input bit whole, input int delay, input int width);
    fork
      begin
        cfg_access($urandom_range(1), $urandom_range(3));
      end
      begin
        #(delay);
        @(posedge cfg_clk);
        #(cfg_half / 4);
        if (whole) begin
          rst_n = 1'b0;
        end else begin
          cfg_rst_n = 1'b0;
        end
        abort = 1'b1;
        #(width);
        @(posedge cfg_clk);
        #(cfg_half / 4);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
    join
    abort = 1'b0;
    cfg_access($urandom_range(1), 0);
  endtask

  // A cfg_rst_n as short as one cfg_clk cycle while the core's acknowledge
  // level is up, the case that the acknowledge synchronizer's reset value of 1
  // covers. The core side is not busy, so the width rule does not apply.
  task automatic reset_at_acknowledge(input int edges, input int width);
    fork
      begin
        cfg_access($urandom_range(1), 4);
      end
      begin
        wait (dut.ack_level_q);
        repeat (edges) @(posedge cfg_clk);
        #(cfg_half / 4);
        cfg_rst_n = 1'b0;
        abort = 1'b1;
        #(width);
        cfg_rst_n = 1'b1;
      end
    join
    abort = 1'b0;
    cfg_access($urandom_range(1), 0);
  endtask

  // cfg_clk stopped through a long cfg_rst_n in the middle of an access
  task automatic stopped_clock_reset();
    fork
      begin
        cfg_access(1'b0, 0);
      end
      begin
        repeat (2) @(posedge cfg_clk);
        #(cfg_half / 4);
        cfg_rst_n = 1'b0;
        abort = 1'b1;
        cfg_run = 1'b0;
        #(60000);
        cfg_run = 1'b1;
        @(posedge cfg_clk);
        #(cfg_half / 4);
        cfg_rst_n = 1'b1;
      end
    join
    abort = 1'b0;
    cfg_access(1'b0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  task automatic run_speed(input int half, input string name);
    int start_errors;
    cfg_half = half;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (4) cfg_tick();
    #5000;
    cfg_tick();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Raised in the first cycle after both resets end
    start_errors = errors;
    latency_low = 1;
    latency_high = 6;
    burst(20);

    // cfg_rst_n alone and rst_n, landing anywhere in an access
    latency_low = 2;
    latency_high = 30;
    for (int i = 0; i < 24; i++) begin
      reset_in_access(1'b0, $urandom_range(40000), 3 * 941 + $urandom_range(3000));
    end
    for (int i = 0; i < 6; i++) begin
      reset_in_access(1'b1, $urandom_range(40000), 3 * 941 + $urandom_range(3000));
    end
    for (int i = 0; i < 12; i++) begin
      reset_at_acknowledge(i % 3, 2 * cfg_half + 60 * i);
    end
    stopped_clock_reset();
    latency_low = 1;
    latency_high = 6;
    burst(10);
    $display("%s: %0d accesses done, %0d cut by a reset, %0d seen by the core side, errors %0d",
             name, completed, aborted, accesses_seen, errors - start_errors);
  endtask

  initial begin
    run_speed(5000, "cfg_clk 10 ns");
    run_speed(300, "cfg_clk 600 ps");
    run_speed(1500, "cfg_clk 3 ns");
    run_speed(200, "cfg_clk 400 ps");
    if (errors == 0) begin
      $display("PASS tb_nr_cfg_bridge");
    end else begin
      $error("FAIL tb_nr_cfg_bridge: %0d errors", errors);
    end
    $finish;
  end

endmodule
