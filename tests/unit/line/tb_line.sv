// ----------------------------------------------------------------------------
// tb_line.sv: transmit to receive line loopback testbench
// ----------------------------------------------------------------------------
module tb_line;

  localparam logic [31:0] CRC_INITIAL   = 32'hFFFF_FFFF;
  localparam logic [31:0] POLYNOMIAL    = 32'h04C1_1DB7;
  localparam logic [1:0]  HEADER_DATA   = 2'b01;
  localparam logic [1:0]  HEADER_IDLE   = 2'b10;
  localparam int          FRAME_LENGTH  = 256;
  localparam int          FIFO_LIMIT    = 8;
  localparam int          LOCK_TIMEOUT  = 4000;
  localparam int          DRAIN_CYCLES  = 40;

  // --------------------------------------------------------------------------
  // Clock, resets and the two paths
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        fifo_empty = 1'b1;
  logic [67:0] fifo_entry = '0;
  logic        fifo_pop;
  logic [39:0] tx_lane0;
  logic [39:0] tx_lane1;
  logic        underrun;
  logic [39:0] rx_lane0 = '0;
  logic [39:0] rx_lane1 = '0;
  logic        slot_valid;
  logic [69:0] slot;
  logic        lane0_locked;
  logic        lane1_locked;
  logic        frame_locked;
  logic        crc_error;
  logic        header_error;

  // 781.25 MHz line clock
  always #0.64 clk = ~clk;

  nr_tx_path u_tx (
    .clk        (clk),
    .rst_n      (tx_rst_n),
    .fifo_empty (fifo_empty),
    .fifo_entry (fifo_entry),
    .fifo_pop   (fifo_pop),
    .tx_lane0   (tx_lane0),
    .tx_lane1   (tx_lane1),
    .underrun   (underrun)
  );

  nr_rx_path u_rx (
    .clk          (clk),
    .rst_n        (rx_rst_n),
    .rx_lane0     (rx_lane0),
    .rx_lane1     (rx_lane1),
    .slot_valid   (slot_valid),
    .slot         (slot),
    .lane0_locked (lane0_locked),
    .lane1_locked (lane1_locked),
    .frame_locked (frame_locked),
    .crc_error    (crc_error),
    .header_error (header_error)
  );

  // --------------------------------------------------------------------------
  // Test state
  // --------------------------------------------------------------------------
  string       test_name;
  int          errors;
  int          cases;

  // Line model: bit offset and whole-word delay per lane
  int          offset0;
  int          offset1;
  int          skew0;
  int          skew1;
  logic [39:0] line0_history [0:4];
  logic [39:0] line1_history [0:4];
  int          corrupt_word;
  int          corrupt_lane;
  logic [39:0] corrupt_mask;
  bit          corrupt_drops_slot;

  // Lane generator used instead of the transmit path
  bit          generator_on;
  int          generator_mode;
  int          generator_count;
  logic [57:0] generator_state0;
  logic [57:0] generator_state1;
  int          bad_period;
  int          bad_burst;

  // FIFO model and traffic
  logic [67:0] fifo_queue [$];
  bit          send_data;
  int          fill_percent;
  int          idle_percent;
  int          gap_every;
  int          gap_length;
  int          gap_left;
  int          traffic_cycle;

  // Transmit monitor
  logic [67:0] tx_expect [$];
  int          monitor_count;
  logic [57:0] monitor_state0;
  logic [57:0] monitor_state1;
  logic [31:0] monitor_crc;
  logic [31:0] monitor_last_crc;
  logic [67:0] monitor_entry;

  // Receive scoreboard
  logic [69:0] rx_expect [$];
  logic [63:0] rx_mismatch [$];
  int          expected_underruns;
  int          seen_underruns;
  int          crc_errors;
  int          header_errors;
  int          slots_received;
  int          lock_rises;
  int          lock_falls;
  logic        frame_locked_last;
  int          lane0_falls;
  int          lane1_falls;
  logic        lane0_locked_last;
  logic        lane1_locked_last;

  // --------------------------------------------------------------------------
  // Reference functions, written bit serially from the line format
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc_fields(input logic [31:0] crc, input logic [70:0] fields);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int bit_index = 70; bit_index >= 0; bit_index--) begin
      feedback = value[31] ^ fields[bit_index];
      value    = {value[30:0], 1'b0};
      if (feedback) begin
        value = value ^ POLYNOMIAL;
      end
    end
    return value;
  endfunction

  // state[k] is the scrambled bit k + 1 bits back
  function automatic logic [37:0] scramble(input logic [37:0] plain, inout logic [57:0] state);
    logic [37:0] result;
    for (int n = 0; n < 38; n++) begin
      result[n] = plain[n] ^ state[38] ^ state[57];
      state     = {state[56:0], result[n]};
    end
    return result;
  endfunction

  function automatic logic [37:0] descramble(input logic [37:0] scrambled, inout logic [57:0] state);
    logic [37:0] result;
    for (int n = 0; n < 38; n++) begin
      result[n] = scrambled[n] ^ state[38] ^ state[57];
      state     = {state[56:0], scrambled[n]};
    end
    return result;
  endfunction

  function automatic void report_error(input string text);
    errors++;
    if (errors <= 20) begin
      $error("%s", text);
    end
  endfunction

  // A slot whose header is corrupted on the line never reaches the receiver
  function automatic void drop_expected_slot(input logic [69:0] wanted);
    for (int index = rx_expect.size() - 1; index >= 0; index--) begin
      if (rx_expect[index] == wanted) begin
        rx_expect.delete(index);
        return;
      end
    end
    report_error("corrupted slot not found");
  endfunction

  // --------------------------------------------------------------------------
  // Transmit monitor: checks every line word against the line format
  // --------------------------------------------------------------------------
  function automatic void monitor_word();
    logic [67:0] expected;
    logic [37:0] plain0;
    logic [37:0] plain1;
    logic [1:0]  header;
    logic        frame_start;
    logic [3:0]  crc_nibble;
    int          position;

    if (tx_expect.size() == 0) begin
      report_error("transmit lane word without a slot");
      return;
    end
    expected      = tx_expect.pop_front();
    monitor_entry = expected;
    plain0      = descramble(tx_lane0[39:2], monitor_state0);
    plain1      = descramble(tx_lane1[39:2], monitor_state1);
    header      = expected[67] ? HEADER_DATA : HEADER_IDLE;
    position    = monitor_count % FRAME_LENGTH;
    frame_start = (position == 0);

    if (tx_lane0[1:0] != header || tx_lane1[1:0] != header) begin
      report_error($sformatf("word %0d: headers %b %b, expected %b", monitor_count, tx_lane0[1:0], tx_lane1[1:0], header));
    end
    if (plain0[31:0] != expected[31:0] || plain1[31:0] != expected[63:32]) begin
      report_error($sformatf("word %0d: word %h, expected %h", monitor_count, {plain1[31:0], plain0[31:0]}, expected[63:0]));
    end
    if (plain0[34:32] != expected[66:64] || plain1[34:32] != 3'd0) begin
      report_error($sformatf("word %0d: domain %0d port %0d", monitor_count, plain0[34:32], plain1[34:32]));
    end
    if (plain0[35] != frame_start || plain1[35] != frame_start) begin
      report_error($sformatf("word %0d: frame start %b %b", monitor_count, plain0[35], plain1[35]));
    end

    // CRC of the previous frame in words 1 to 8
    // The first frame after reset carries zeros
    if (position == 0) begin
      monitor_last_crc = (monitor_count == 0) ? 32'd0 : monitor_crc;
      monitor_crc      = CRC_INITIAL;
    end
    crc_nibble = {plain1[37:36], plain0[37:36]};
    if (position >= 1 && position <= 8) begin
      if (crc_nibble != monitor_last_crc[4*(position-1) +: 4]) begin
        report_error($sformatf("word %0d: CRC nibble %h, expected %h", monitor_count, crc_nibble, monitor_last_crc[4*(position-1) +: 4]));
      end
    end else if (crc_nibble != 4'd0) begin
      report_error($sformatf("word %0d: CRC bits %h outside words 1 to 8", monitor_count, crc_nibble));
    end
    monitor_crc = crc_fields(monitor_crc, {expected[67], 3'd0, expected[66:0]});
    monitor_count++;
  endfunction

  // --------------------------------------------------------------------------
  // Lane generator: valid headers and random payloads
  // --------------------------------------------------------------------------
  function automatic void generate_lanes(output logic [39:0] lane0, output logic [39:0] lane1);
    logic [1:0]  header;
    logic [37:0] plain0;
    logic [37:0] plain1;
    logic        start0;
    logic        start1;

    header = ($urandom_range(0, 1) == 1) ? HEADER_DATA : HEADER_IDLE;
    plain0 = 38'({$urandom(), $urandom()});
    plain1 = 38'({$urandom(), $urandom()});
    case (generator_mode)
      1: begin
        start0 = (generator_count % FRAME_LENGTH == 0);
        start1 = 1'b0;
      end
      2: begin
        start0 = (generator_count % (FRAME_LENGTH - 1) == 0);
        start1 = start0;
      end
      3: begin
        start0 = (generator_count % FRAME_LENGTH == 0);
        start1 = start0;
      end
      default: begin
        start0 = 1'b0;
        start1 = 1'b0;
      end
    endcase
    plain0[35] = start0;
    plain1[35] = start1;
    lane0 = {scramble(plain0, generator_state0), header};
    lane1 = {scramble(plain1, generator_state1), header};
    generator_count++;
  endfunction

  // --------------------------------------------------------------------------
  // One line clock: sample at the falling edge, then drive
  // --------------------------------------------------------------------------
  // Reset and pop as the framer saw them at the rising edge, because the case
  // tasks change the resets at a falling edge.
  logic        edge_running = 1'b0;
  logic        edge_pop = 1'b0;

  always @(posedge clk) begin
    edge_running = tx_rst_n;
    edge_pop     = fifo_pop;
  end

  always @(negedge clk) begin
    logic [67:0] entry;
    logic [69:0] wanted;
    logic [39:0] source0;
    logic [39:0] source1;
    logic [79:0] pair0;
    logic [79:0] pair1;

    // Slot taken by the framer at the last rising edge
    if (edge_running) begin
      if (edge_pop) begin
        entry = fifo_queue.pop_front();
        if (entry[67]) begin
          tx_expect.push_back(entry);
          rx_expect.push_back({3'd0, entry[66:0]});
        end else begin
          tx_expect.push_back('0);
        end
      end else begin
        tx_expect.push_back('0);
        expected_underruns++;
      end
    end
    if (underrun) begin
      seen_underruns++;
    end

    // Transmit lanes
    if (tx_lane0 != '0 || tx_lane1 != '0) begin
      monitor_word();
    end

    // Line: lane sources, one corrupted bit, bit offsets and word skew
    if (generator_on) begin
      generate_lanes(source0, source1);
      if (bad_period > 0 && (generator_count - 1) % bad_period < bad_burst) begin
        source0 = source0 ^ 40'h1;
      end
    end else begin
      source0 = tx_lane0;
      source1 = tx_lane1;
      if (corrupt_word >= 0 && monitor_count - 1 == corrupt_word && tx_lane0 != '0) begin
        if (corrupt_lane == 0) begin
          source0 = source0 ^ corrupt_mask;
        end else begin
          source1 = source1 ^ corrupt_mask;
        end
        if (corrupt_drops_slot) begin
          drop_expected_slot({3'd0, monitor_entry[66:0]});
        end
        corrupt_word = -1;
      end
    end
    for (int k = 4; k > 0; k--) begin
      line0_history[k] = line0_history[k-1];
      line1_history[k] = line1_history[k-1];
    end
    line0_history[0] = source0;
    line1_history[0] = source1;
    pair0    = {line0_history[skew0], line0_history[skew0+1]} >> offset0;
    pair1    = {line1_history[skew1], line1_history[skew1+1]} >> offset1;
    rx_lane0 <= pair0[39:0];
    rx_lane1 <= pair1[39:0];

    // No unknown control outputs once a reset has been applied
    if (cases > 0 && $isunknown({fifo_pop, underrun, tx_lane0, tx_lane1})) begin
      report_error("unknown transmit output");
    end
    if (cases > 0 && $isunknown({slot_valid, lane0_locked, lane1_locked, frame_locked, crc_error, header_error})) begin
      report_error("unknown receive output");
    end

    // Receive outputs
    if (rx_rst_n) begin
      if (crc_error) begin
        crc_errors++;
      end
      if (header_error) begin
        header_errors++;
      end
      if (frame_locked && !frame_locked_last) begin
        lock_rises++;
      end
      if (!frame_locked && frame_locked_last) begin
        lock_falls++;
      end
      if (!lane0_locked && lane0_locked_last) begin
        lane0_falls++;
      end
      if (!lane1_locked && lane1_locked_last) begin
        lane1_falls++;
      end
      // Slots from the lane generator are random and not compared
      if (slot_valid) begin
        slots_received++;
      end
      if (slot_valid && !generator_on) begin
        if (rx_expect.size() == 0) begin
          report_error($sformatf("unexpected slot %h", slot));
        end else begin
          wanted = rx_expect.pop_front();
          if (slot != wanted) begin
            rx_mismatch.push_back(slot[63:0] ^ wanted[63:0]);
            if (test_name != "corrupt" || slot[69:64] != wanted[69:64]) begin
              report_error($sformatf("slot %h, expected %h", slot, wanted));
            end
          end
        end
      end
    end
    frame_locked_last = frame_locked;
    lane0_locked_last = lane0_locked;
    lane1_locked_last = lane1_locked;

    // Traffic into the FIFO model
    traffic_cycle++;
    if (gap_left > 0) begin
      gap_left--;
    end else if (gap_every > 0 && traffic_cycle % gap_every == 0) begin
      gap_left = gap_length;
    end else if (fifo_queue.size() < FIFO_LIMIT && $urandom_range(0, 99) < fill_percent) begin
      entry = {1'b0, 3'($urandom()), $urandom(), $urandom()};
      if (send_data && $urandom_range(0, 99) >= idle_percent) begin
        entry[67] = 1'b1;
      end
      fifo_queue.push_back(entry);
    end
    fifo_empty <= (fifo_queue.size() == 0);
    fifo_entry <= (fifo_queue.size() == 0) ? 68'd0 : fifo_queue[0];
  end

  // --------------------------------------------------------------------------
  // Case control
  // --------------------------------------------------------------------------
  task automatic start_case(input int lane0_offset, input int lane1_offset, input int lane0_skew, input int lane1_skew);
    @(negedge clk);
    tx_rst_n           = 1'b0;
    rx_rst_n           = 1'b0;
    send_data          = 1'b0;
    repeat (4) @(negedge clk);
    offset0            = lane0_offset;
    offset1            = lane1_offset;
    skew0              = lane0_skew;
    skew1              = lane1_skew;
    send_data          = 1'b0;
    fill_percent       = 50;
    idle_percent       = 0;
    gap_every          = 0;
    gap_left           = 0;
    corrupt_word       = -1;
    corrupt_lane       = 0;
    corrupt_mask       = '0;
    corrupt_drops_slot = 1'b0;
    bad_period         = 0;
    bad_burst          = 0;
    generator_count    = 0;
    generator_state0   = '1;
    generator_state1   = '1;
    monitor_count      = 0;
    monitor_state0     = '1;
    monitor_state1     = '1;
    monitor_crc        = CRC_INITIAL;
    expected_underruns = 0;
    seen_underruns     = 0;
    crc_errors         = 0;
    header_errors      = 0;
    slots_received     = 0;
    lock_rises         = 0;
    lock_falls         = 0;
    lane0_falls        = 0;
    lane1_falls        = 0;
    fifo_queue.delete();
    tx_expect.delete();
    rx_expect.delete();
    rx_mismatch.delete();
    repeat (8) @(negedge clk);
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    cases++;
  endtask

  task automatic wait_frame_lock();
    int waited;
    waited = 0;
    while (!frame_locked && waited < LOCK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!frame_locked) begin
      report_error($sformatf("no frame lock, offsets %0d %0d, skews %0d %0d", offset0, offset1, skew0, skew1));
    end
    if (!lane0_locked || !lane1_locked) begin
      report_error("lane lock missing under frame lock");
    end
  endtask

  task automatic drain();
    send_data    = 1'b0;
    fill_percent = 0;
    gap_every    = 0;
    while (fifo_queue.size() != 0) begin
      @(negedge clk);
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  task automatic check_clean_case(input string label);
    if (rx_expect.size() != 0) begin
      report_error($sformatf("%s: %0d slots not received", label, rx_expect.size()));
    end
    if (rx_mismatch.size() != 0) begin
      report_error($sformatf("%s: %0d slots changed", label, rx_mismatch.size()));
    end
    if (crc_errors != 0) begin
      report_error($sformatf("%s: %0d CRC errors", label, crc_errors));
    end
    if (header_errors != 0) begin
      report_error($sformatf("%s: %0d header errors", label, header_errors));
    end
    if (lock_falls != 0) begin
      report_error($sformatf("%s: frame lock lost %0d times", label, lock_falls));
    end
    if (seen_underruns != expected_underruns) begin
      report_error($sformatf("%s: %0d underruns, expected %0d", label, seen_underruns, expected_underruns));
    end
    if (slots_received == 0) begin
      report_error($sformatf("%s: no slot received", label));
    end
    $display("%s: offsets %0d %0d, skews %0d %0d, %0d slots, %0d underruns, %0d line words", label, offset0, offset1, skew0, skew1, slots_received, seen_underruns, monitor_count);
  endtask

  // Locks, sends data for the given cycles, drains and checks
  task automatic loopback_case(input int lane0_offset, input int lane1_offset, input int lane0_skew, input int lane1_skew, input int data_cycles);
    start_case(lane0_offset, lane1_offset, lane0_skew, lane1_skew);
    wait_frame_lock();
    send_data    = 1'b1;
    fill_percent = 92;
    idle_percent = 8;
    repeat (data_cycles) @(negedge clk);
    drain();
    check_clean_case("loopback");
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic run_loopback();
    int offsets [4] = '{0, 1, 17, 39};
    int skew;
    int index;
    index = 0;
    foreach (offsets[i]) begin
      foreach (offsets[j]) begin
        skew = (index * 3) % 7 - 3;
        loopback_case(offsets[i], offsets[j], (skew > 0) ? skew : 0, (skew < 0) ? -skew : 0, 600);
        index++;
      end
    end
    for (skew = -3; skew <= 3; skew++) begin
      loopback_case(17, 39, (skew > 0) ? skew : 0, (skew < 0) ? -skew : 0, 1100);
    end

    // Widest skew at the bit offsets that complete words a cycle apart
    loopback_case(39, 0, 0, 3, 600);
    loopback_case(0, 39, 3, 0, 600);
    loopback_case(39, 0, 3, 0, 600);
    loopback_case(0, 39, 0, 3, 600);
  endtask

  // One flipped line bit: one CRC error and exactly the descrambler's three bit errors
  task automatic run_corrupt();
    start_case(17, 1, 0, 2);
    wait_frame_lock();
    send_data    = 1'b1;
    fill_percent = 100;
    idle_percent = 0;
    repeat (3 * FRAME_LENGTH) @(negedge clk);
    corrupt_mask = 40'd1 << 10;
    corrupt_word = (monitor_count / FRAME_LENGTH + 1) * FRAME_LENGTH + 100;
    repeat (4 * FRAME_LENGTH) @(negedge clk);
    drain();
    if (corrupt_word != -1) begin
      report_error("corrupted word was never sent");
    end
    if (crc_errors != 1) begin
      report_error($sformatf("corrupt: %0d CRC errors, expected 1", crc_errors));
    end
    if (rx_mismatch.size() != 2) begin
      report_error($sformatf("corrupt: %0d slots changed, expected 2", rx_mismatch.size()));
    end else if (rx_mismatch[0] != 64'h0000_0000_0000_0100 || rx_mismatch[1] != 64'h0000_0000_1000_0200) begin
      report_error($sformatf("corrupt: changed bits %h %h", rx_mismatch[0], rx_mismatch[1]));
    end
    if (rx_expect.size() != 0 || header_errors != 0 || lock_falls != 0) begin
      report_error("corrupt: slots lost, header errors or lock lost");
    end
    $display("corrupt: %0d CRC errors, %0d slots, changed bits %p", crc_errors, slots_received, rx_mismatch);
  endtask

  // A bad header and a header disagreement in two data slots
  task automatic run_header();
    start_case(1, 17, 1, 0);
    wait_frame_lock();
    send_data    = 1'b1;
    fill_percent = 100;
    idle_percent = 0;
    repeat (2 * FRAME_LENGTH) @(negedge clk);

    // Lane 0 header 01 becomes 00
    corrupt_lane       = 0;
    corrupt_mask       = 40'h1;
    corrupt_drops_slot = 1'b1;
    corrupt_word       = (monitor_count / FRAME_LENGTH + 1) * FRAME_LENGTH + 50;
    repeat (3 * FRAME_LENGTH) @(negedge clk);

    // Lane 1 header 01 becomes 10
    corrupt_lane = 1;
    corrupt_mask = 40'h3;
    corrupt_word = (monitor_count / FRAME_LENGTH + 1) * FRAME_LENGTH + 60;
    repeat (3 * FRAME_LENGTH) @(negedge clk);
    drain();
    if (corrupt_word != -1) begin
      report_error("corrupted word was never sent");
    end
    if (header_errors != 2 || crc_errors != 2) begin
      report_error($sformatf("header: %0d header errors and %0d CRC errors, expected 2 and 2", header_errors, crc_errors));
    end
    if (rx_expect.size() != 0 || rx_mismatch.size() != 0 || lock_falls != 0) begin
      report_error("header: slots lost or changed, or lock lost");
    end
    $display("header: %0d header errors, %0d CRC errors, %0d slots", header_errors, crc_errors, slots_received);
  endtask

  // Random payloads and CRC bits never give frame lock
  task automatic run_nolock();
    int frames [4] = '{40, 12, 12, 8};
    start_case(1, 39, 2, 0);
    generator_on = 1'b1;
    for (int mode = 0; mode < 4; mode++) begin
      generator_mode  = mode;
      generator_count = 1;
      lock_rises      = 0;
      crc_errors      = 0;
      slots_received  = 0;
      repeat (frames[mode] * FRAME_LENGTH) @(negedge clk);
      if (!lane0_locked || !lane1_locked) begin
        report_error($sformatf("nolock mode %0d: lanes not locked", mode));
      end
      if (mode < 3 && (lock_rises != 0 || slots_received != 0 || crc_errors != 0)) begin
        report_error($sformatf("nolock mode %0d: false frame lock (%0d locks, %0d slots)", mode, lock_rises, slots_received));
      end
      if (mode == 3 && (lock_rises == 0 || crc_errors < 3)) begin
        report_error($sformatf("nolock control: %0d locks, %0d CRC errors", lock_rises, crc_errors));
      end
      $display("nolock mode %0d: %0d frames, %0d locks, %0d slots, %0d CRC errors", mode, frames[mode], lock_rises, slots_received, crc_errors);
    end
    generator_on = 1'b0;
  endtask

  task automatic wait_lane_lock(input string label);
    int waited;
    waited = 0;
    while (!(lane0_locked && lane1_locked) && waited < LOCK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!lane0_locked || !lane1_locked) begin
      report_error($sformatf("%s: lanes not locked after %0d words", label, waited));
    end
  endtask

  // Lane 0 header lock against bad headers per window of 64
  task automatic run_unlock();
    int waited;
    int bad_sent;
    start_case(17, 3, 0, 1);
    generator_on    = 1'b1;
    generator_mode  = 3;
    generator_count = 1;
    wait_lane_lock("unlock");
    repeat (2 * FRAME_LENGTH) @(negedge clk);

    // 15 bad headers in every 64 keep the lock
    header_errors = 0;
    lane0_falls   = 0;
    lane1_falls   = 0;
    bad_period    = 64;
    bad_burst     = 15;
    repeat (20 * 64) @(negedge clk);
    bad_period    = 0;
    repeat (16) @(negedge clk);
    bad_sent      = 20 * 15;
    if (lane0_falls != 0 || !lane0_locked) begin
      report_error($sformatf("unlock: lane 0 lost lock at 15 bad headers per window (%0d falls)", lane0_falls));
    end
    if (header_errors != bad_sent) begin
      report_error($sformatf("unlock: %0d header errors, expected %0d", header_errors, bad_sent));
    end
    $display("unlock: 15 of 64 bad, %0d header errors, lane 0 kept lock", header_errors);

    // Bursts of 8 every 32 put 16 bad headers in any window
    bad_period = 32;
    bad_burst  = 8;
    waited     = 0;
    while (lane0_falls == 0 && waited < 4 * 64) begin
      @(negedge clk);
      waited++;
    end
    bad_period = 0;
    if (lane0_falls != 1) begin
      report_error($sformatf("unlock: lane 0 lost lock %0d times at 16 bad headers per window", lane0_falls));
    end
    $display("unlock: 16 of 64 bad, lane 0 lost lock after %0d words", waited);

    // Frame lock returns on the third frame start after the lanes relock
    for (int round = 0; round < 8; round++) begin
      if (round > 0) begin
        bad_period = 32;
        bad_burst  = 8 + round % 3;
        waited     = 0;
        while (lane0_falls == round && waited < 4 * 64) begin
          @(negedge clk);
          waited++;
        end
        bad_period = 0;
      end
      wait_lane_lock("unlock");
      waited = 0;
      while (!frame_locked && waited < 4 * FRAME_LENGTH) begin
        @(negedge clk);
        waited++;
      end
      if (waited <= 2 * FRAME_LENGTH || waited > 3 * FRAME_LENGTH + 8) begin
        report_error($sformatf("unlock: frame lock %0d words after the lanes relock", waited));
      end
      $display("unlock: round %0d, frame lock %0d words after the lanes relock", round, waited);
    end
    if (lane0_falls != 8 || lane1_falls != 0) begin
      report_error($sformatf("unlock: lock falls %0d and %0d", lane0_falls, lane1_falls));
    end
  endtask

  // Underruns and long gaps keep the frame at 256 words
  task automatic run_underrun();
    start_case(39, 0, 0, 3);
    wait_frame_lock();
    send_data    = 1'b1;
    fill_percent = 45;
    idle_percent = 10;
    gap_every    = 700;
    gap_length   = 300;
    repeat (3000) @(negedge clk);
    drain();
    check_clean_case("underrun");
    if (expected_underruns < 1000) begin
      report_error($sformatf("underrun: only %0d underruns", expected_underruns));
    end
  endtask

  initial begin
    errors          = 0;
    cases           = 0;
    generator_on    = 1'b0;
    generator_mode  = 0;
    corrupt_word    = -1;
    traffic_cycle   = 0;
    gap_left        = 0;
    gap_every       = 0;
    gap_length      = 0;
    fill_percent    = 0;
    idle_percent    = 0;
    send_data       = 1'b0;
    offset0         = 0;
    offset1         = 0;
    skew0           = 0;
    skew1           = 0;
    frame_locked_last = 1'b0;
    lane0_locked_last = 1'b0;
    lane1_locked_last = 1'b0;
    bad_period        = 0;
    bad_burst         = 0;
    for (int k = 0; k < 5; k++) begin
      line0_history[k] = '0;
      line1_history[k] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "loopback";
    end

    // Reference CRC value of one data word
    if (crc_fields(CRC_INITIAL, {1'b1, 3'd0, 3'd5, 64'h0123_4567_89AB_CDEF}) != 32'h73D4_98C0) begin
      report_error("reference CRC function");
    end

    case (test_name)
      "loopback": run_loopback();
      "corrupt":  run_corrupt();
      "header":   run_header();
      "nolock":   run_nolock();
      "underrun": run_underrun();
      "unlock":   run_unlock();
      default:    report_error($sformatf("unknown test %s", test_name));
    endcase

    if (errors != 0) begin
      $fatal(1, "line test %s: %0d cases, %0d errors", test_name, cases, errors);
    end
    $display("line test %s: %0d cases passed", test_name, cases);
    $finish;
  end

endmodule
