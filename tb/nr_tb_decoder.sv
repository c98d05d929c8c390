// ----------------------------------------------------------------------------
// nr_tb_decoder.sv: link partner receiver for one transmit port
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

class nr_tb_decoder;

  int              port;
  nr_tb_scoreboard scoreboard;

  // The lanes are all zeros from the first tx_clk edge of a reset. The check starts at the
  // third falling edge, which also covers a power-up from random flop values.
  bit     in_reset;
  int     reset_cycles;
  bit     running;
  longint release_cycle;

  // Line state
  logic [57:0] descrambler [2];
  bit          frame_known;
  logic [7:0]  frame_count;
  bit          crc_known;
  logic [31:0] crc_running;
  logic [31:0] crc_expected;
  logic [31:0] crc_received;

  // The first line word after a reset is line word 0 of a frame
  bit          first_word;

  // Route-table order, in which successive data words step the domain by one slot
  bit     schedule_check;
  bit     domain_known;
  int     last_domain;
  int     idles_between;

  // Statistics
  longint cycles;
  longint data_words;
  longint idle_words;
  longint frames_checked;
  int     errors;

  // Line cycles from a reset release to the first line word, and the first data word
  // and the longest gap between data words while the gap watch is on
  longint first_word_delay;
  longint first_data_cycle;
  longint last_data_cycle;
  longint longest_gap;
  bit     gap_watch;

  // Standing words under bursts. A queue that runs empty between its bursts may miss one
  // slot when the first word of a burst comes late, and it holds one word more from then
  // on, so a second idle slot of the same queue is counted as repeated.
  bit       fill_watch;
  bit [7:0] domain_seen;
  bit [7:0] fill_taken;
  longint   fill_slots;
  longint   repeated_idles;
  int       repeated_domain;

  function new(int port_number, nr_tb_scoreboard board);
    port           = port_number;
    scoreboard     = board;
    in_reset       = 1;
    reset_cycles   = 0;
    running        = 0;
    release_cycle  = 0;
    schedule_check = 0;
    first_word     = 0;
    cycles         = 0;
    data_words     = 0;
    idle_words     = 0;
    frames_checked = 0;
    errors         = 0;
    first_word_delay = -1;
    first_data_cycle = -1;
    last_data_cycle  = -1;
    longest_gap      = 0;
    gap_watch        = 0;
    watch_fill(0);
    restart();
  endfunction

  function void watch_fill(bit enable);
    fill_watch      = enable;
    domain_seen     = '0;
    fill_taken      = '0;
    fill_slots      = 0;
    repeated_idles  = 0;
    repeated_domain = -1;
  endfunction

  function void watch_gaps(bit enable);
    gap_watch        = enable;
    first_data_cycle = -1;
    last_data_cycle  = -1;
    longest_gap      = 0;
  endfunction

  function void restart();
    descrambler[0] = '1;
    descrambler[1] = '1;
    frame_known    = 0;
    frame_count    = '0;
    crc_known      = 0;
    crc_running    = '1;
    crc_received   = '0;
    domain_known   = 0;
    idles_between  = 0;
  endfunction

  function void set_reset(bit asserted);
    if (asserted && !in_reset) begin
      reset_cycles = 0;
      running      = 0;
    end
    if (!asserted && in_reset) begin
      release_cycle = cycles;
    end
    in_reset = asserted;
  endfunction

  function void fail(string text);
    errors++;
    nr_tb_cfg::report_error($sformatf("tx link %0d: %s", port, text));
  endfunction

  // ==========================================================================
  // One line word per tx_clk cycle
  // ==========================================================================
  function void step(logic [39:0] lane0, logic [39:0] lane1);
    logic [39:0] lanes [2];
    logic [37:0] payload [2];
    logic [95:0] result;
    logic [1:0]  header;
    logic        frame_start;
    bit          data_flag;
    logic [63:0] word;
    int          domain;
    int          step_size;
    int          idle_domain;

    cycles++;
    lanes[0] = lane0;
    lanes[1] = lane1;

    if (in_reset) begin
      reset_cycles++;
      if ((reset_cycles >= 3) && (lanes[0] !== '0 || lanes[1] !== '0)) begin
        fail($sformatf("lanes not zero in reset: %h %h", lane1, lane0));
      end
      restart();
      return;
    end

    // First valid word after a reset
    if (!running) begin
      if ($isunknown(lanes[0][1:0]) || $isunknown(lanes[1][1:0])) begin
        fail("unknown header after reset");
        return;
      end
      if (lanes[0] == '0 && lanes[1] == '0) begin
        if (cycles - release_cycle > 24) begin
          fail("no line words after the reset ended");
          release_cycle = cycles;
        end
        return;
      end
      running          = 1;
      first_word_delay = cycles - release_cycle;
      restart();
      first_word = 1;
    end

    // Headers
    if ($isunknown(lanes[0]) || $isunknown(lanes[1])) begin
      fail($sformatf("unknown line bits %h %h", lane1, lane0));
      return;
    end
    header = lanes[0][1:0];
    if (header != nr_tb_cfg::HEADER_DATA && header != nr_tb_cfg::HEADER_IDLE) begin
      fail($sformatf("bad header %b", header));
    end
    if (lanes[1][1:0] != header) begin
      fail($sformatf("lane headers differ: %b %b", lanes[1][1:0], header));
    end
    data_flag = header == nr_tb_cfg::HEADER_DATA;

    // Descramble
    for (int lane = 0; lane < 2; lane++) begin
      result            = nr_tb_cfg::descramble(descrambler[lane], lanes[lane][39:2]);
      descrambler[lane] = result[95:38];
      payload[lane]     = result[37:0];
    end
    if (payload[0][35] != payload[1][35]) begin
      fail("frame start differs between lanes");
    end
    frame_start = payload[0][35];
    if (first_word && !frame_start) begin
      fail("the first line word after a reset is not a frame start");
    end
    first_word = 0;

    // Frame position and CRC
    if (frame_known) begin
      frame_count = frame_count + 8'd1;
      if (frame_start != (frame_count == 8'd0)) begin
        fail($sformatf("frame start %0d at line word %0d of the frame", frame_start, frame_count));
      end
    end else if (frame_start) begin
      frame_known = 1;
      frame_count = '0;
    end
    if (frame_known && frame_count == 8'd0) begin
      crc_expected = crc_running;
      crc_running  = '1;
    end
    if (frame_known && frame_count >= 8'd1 && frame_count <= 8'd8) begin
      int base;
      base = 4 * (int'(frame_count) - 1);
      crc_received[base +: 2]     = payload[0][37:36];
      crc_received[base + 2 +: 2] = payload[1][37:36];
      if (frame_count == 8'd8) begin
        if (crc_known && crc_received != crc_expected) begin
          fail($sformatf("CRC %h, expected %h", crc_received, crc_expected));
        end
        if (crc_known) begin
          frames_checked++;
        end
        crc_known = 1;
      end
    end else if (payload[0][37:36] != 2'b00 || payload[1][37:36] != 2'b00) begin
      fail("CRC bits set outside line words 1 to 8");
    end

    // Slot contents
    word   = {payload[1][31:0], payload[0][31:0]};
    domain = int'(payload[0][34:32]);
    if (data_flag) begin
      if (payload[1][34:32] != 3'd0) begin
        fail($sformatf("port field %0d in a transmitted word", payload[1][34:32]));
      end
      data_words++;
      if (gap_watch && last_data_cycle >= 0 && cycles - last_data_cycle > longest_gap) begin
        longest_gap = cycles - last_data_cycle;
      end
      if (gap_watch && first_data_cycle < 0) begin
        first_data_cycle = cycles;
      end
      last_data_cycle = cycles;
      if (schedule_check && domain_known && idles_between < 7) begin
        step_size = (domain - last_domain - 1 + 8) % 8;
        if (step_size > idles_between) begin
          fail($sformatf("domain %0d follows domain %0d after %0d idle slots", domain, last_domain,
                         idles_between));
        end
      end
      domain_known  = 1;
      last_domain   = domain;
      idles_between = 0;
      if (fill_watch) begin
        domain_seen[domain] = 1'b1;
      end
      scoreboard.received(port, domain, word);
    end else begin
      idle_words++;
      if (fill_watch && domain_known) begin
        idle_domain = (last_domain + 1 + idles_between) % 8;
        if (domain_seen[idle_domain] && !fill_taken[idle_domain]) begin
          fill_taken[idle_domain] = 1'b1;
          fill_slots++;
        end else if (domain_seen[idle_domain]) begin
          repeated_idles++;
          repeated_domain = idle_domain;
        end
      end
      idles_between++;
      if (payload[0][34:0] != '0 || payload[1][34:0] != '0) begin
        fail("idle slot with a word, domain or port");
      end
    end
    if (frame_known) begin
      crc_running = nr_tb_cfg::crc_update(crc_running,
                                          nr_tb_cfg::line_field(data_flag, 3'd0, 3'(domain), word));
    end
  endfunction

endclass
