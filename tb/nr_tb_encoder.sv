// ----------------------------------------------------------------------------
// nr_tb_encoder.sv: link partner transmitter for one receive port
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

class nr_tb_encoder;

  int              port;
  nr_tb_scoreboard scoreboard;

  // Line state
  logic [7:0]  frame_count;
  logic [31:0] crc_running;
  logic [31:0] crc_previous;
  logic [57:0] scrambler [2];
  logic [39:0] history [2][nr_tb_cfg::MAX_DELAY + 1];

  // Lane impairments, a bit offset of 0..39 and a whole-word delay of 0..3 per lane
  int offset [2];
  int skew   [2];

  // Traffic
  nr_tb_cfg::traffic_e traffic;
  int                  load_percent;
  int                  idle_period;
  int                  phase;
  int                  stamp_step;
  int                  fixed_domain;
  int                  data_budget;
  int                  burst_length;
  longint              burst_count;
  int                  flood_domain;
  int                  flood_port;
  logic [15:0]         stamp_next;
  longint              slot_count;
  longint              data_count;
  nr_tb_cfg::directed_t directed [$];

  // Time stamps from the domain clocks in place of stamp_next
  bit                  stamp_clocked;

  // Route-table traffic, with the domain of each slot per output port (-1 where disabled)
  int     schedule          [nr_tb_cfg::PORTS][$];
  longint schedule_line;
  longint schedule_words    [nr_tb_cfg::PORTS];
  int     queue_words       [nr_tb_cfg::DOMAINS][nr_tb_cfg::PORTS];
  int     queue_idle_period;
  int     scheduled_domain;
  int     scheduled_port;

  // Upstream schedule traffic, with the domain of each entry of the upstream table (-1 where
  // disabled) and its rank among that domain's places over all upstream tables
  int     upstream      [$];
  int     upstream_rank [$];
  int     frame_phase;
  longint upstream_line;

  // Error injection
  int crc_faults_pending;
  bit crc_fault_active;
  int header_faults_pending;
  int header_fault_kind;
  int bit_flips_pending;
  int header_splits_pending;
  int spurious_starts_pending;
  bit lane0_bad_next;
  bit stamp_free_next;
  bit random_payload;

  // Headers chosen so that every header is bad one bit before lane 1's alignment
  int follow_slots;
  bit last_lane1_bit;

  // Statistics
  longint data_sent;
  longint idles_sent;
  int     crc_faults_sent;
  int     header_faults_sent;
  int     header_faults_on_data;
  int     bit_flips_sent;
  int     header_splits_sent;

  function new(int port_number, nr_tb_scoreboard board);
    port       = port_number;
    scoreboard = board;
    frame_count  = '0;
    crc_running  = '1;
    crc_previous = '0;
    scrambler[0] = '1;
    scrambler[1] = '1;
    for (int lane = 0; lane < 2; lane++) begin
      offset[lane] = 0;
      skew[lane]   = 0;
      for (int k = 0; k <= nr_tb_cfg::MAX_DELAY; k++) begin
        history[lane][k] = '0;
      end
    end
    traffic      = nr_tb_cfg::TRAFFIC_IDLE;
    load_percent = 100;
    idle_period  = 0;
    phase        = 0;
    stamp_step   = 1;
    fixed_domain = -1;
    data_budget  = -1;
    burst_length = 4;
    burst_count  = 0;
    flood_domain = -1;
    flood_port   = 0;
    stamp_next   = '0;
    slot_count   = 0;
    data_count   = 0;
    stamp_clocked     = 0;
    schedule_line     = 0;
    queue_idle_period = 0;
    scheduled_domain  = 0;
    scheduled_port    = 0;
    frame_phase       = 0;
    upstream_line     = 0;
    for (int q = 0; q < nr_tb_cfg::PORTS; q++) begin
      schedule_words[q] = 0;
      for (int d = 0; d < nr_tb_cfg::DOMAINS; d++) begin
        queue_words[d][q] = 0;
      end
    end
    crc_faults_pending    = 0;
    crc_fault_active      = 0;
    header_faults_pending = 0;
    header_fault_kind     = 0;
    bit_flips_pending     = 0;
    header_splits_pending   = 0;
    spurious_starts_pending = 0;
    lane0_bad_next          = 0;
    follow_slots          = 0;
    last_lane1_bit        = 0;
    stamp_free_next       = 0;
    random_payload        = 0;
    data_sent          = 0;
    idles_sent         = 0;
    crc_faults_sent    = 0;
    header_faults_sent = 0;
    header_faults_on_data = 0;
    bit_flips_sent     = 0;
    header_splits_sent = 0;
  endfunction

  // ==========================================================================
  // Slot choice
  // ==========================================================================
  function bit choose_data();
    if (traffic == nr_tb_cfg::TRAFFIC_IDLE) begin
      return 0;
    end
    // Route-table traffic leaves its idle slots per queue, not per link
    if (traffic == nr_tb_cfg::TRAFFIC_SCHEDULE) begin
      return next_scheduled();
    end
    if (traffic == nr_tb_cfg::TRAFFIC_UPSTREAM) begin
      return next_upstream();
    end
    if ((idle_period > 0) && ((slot_count % idle_period) == (idle_period - 1))) begin
      return 0;
    end
    if (traffic == nr_tb_cfg::TRAFFIC_DIRECTED) begin
      return directed.size() > 0;
    end
    if (data_budget == 0) begin
      return 0;
    end
    if (load_percent >= 100) begin
      return 1;
    end
    return $urandom_range(99) < load_percent;
  endfunction

  // In line word n the link addresses output port (n + phase + port) mod 8. Its k-th word
  // for port q takes the domain of slot (8k + port) mod frame of table q, so the eight links
  // together offer each queue its slots, and one word in queue_idle_period of each queue
  // is left out.
  function bit next_scheduled();
    int target;
    int frame;
    int slot;
    int domain;
    target = int'((schedule_line + longint'(phase + port)) % 8);
    schedule_line++;
    frame = schedule[target].size();
    if (frame == 0) begin
      return 0;
    end
    slot   = int'((8 * schedule_words[target] + longint'(port)) % longint'(frame));
    domain = schedule[target][slot];
    schedule_words[target]++;
    if (domain < 0) begin
      return 0;
    end
    queue_words[domain][target]++;
    if ((queue_idle_period > 0) && (queue_words[domain][target] % queue_idle_period == 0)) begin
      return 0;
    end
    scheduled_domain = domain;
    scheduled_port   = target;
    return 1;
  endfunction

  // In line word n the link sends entry (n + frame_phase) mod frame of its upstream table.
  // The j-th place of a domain, counted on over frames, takes its output port from token
  // j mod token_count of that domain, and one word in queue_idle_period of each queue is left out.
  function bit next_upstream();
    longint position;
    longint place;
    int     frame;
    int     entry;
    int     domain;
    int     tokens;
    int     target;
    frame    = upstream.size();
    position = upstream_line + longint'(frame_phase);
    upstream_line++;
    if (frame == 0) begin
      return 0;
    end
    entry  = int'(position % longint'(frame));
    domain = upstream[entry];
    if (domain < 0) begin
      return 0;
    end
    tokens = nr_tb_cfg::token_count[domain];
    if (tokens == 0) begin
      return 0;
    end
    place  = (position / longint'(frame)) * longint'(nr_tb_cfg::upstream_places[domain])
             + longint'(upstream_rank[entry]);
    target = nr_tb_cfg::port_tokens[domain][int'(place % longint'(tokens))];
    nr_tb_cfg::queue_offered[domain][target]++;
    if ((queue_idle_period > 0) && (nr_tb_cfg::queue_offered[domain][target] % queue_idle_period == 0)) begin
      return 0;
    end
    scheduled_domain = domain;
    scheduled_port   = target;
    return 1;
  endfunction

  // ==========================================================================
  // One line word per rx_clk cycle
  // ==========================================================================
  function logic [79:0] step();
    bit          data_flag;
    int          domain;
    int          output_port;
    int          slot_index;
    logic [15:0] stamp;
    logic [63:0] word;
    logic [1:0]  crc_bits [2];
    logic        frame_start;
    logic [37:0] payload [2];
    logic [1:0]  header [2];
    logic [39:0] line [2];
    logic [39:0] lanes [2];
    logic [95:0] scrambled;
    longint      sequence_number;
    bit          flip_here;
    int          delay;
    int          whole;
    int          bits;

    // Frame boundary and CRC of the frame just ended
    frame_start = frame_count == 8'd0;
    if (frame_start) begin
      crc_previous = crc_running;
      crc_running  = '1;
      crc_fault_active = 0;
      if (crc_faults_pending > 0) begin
        crc_faults_pending--;
        crc_fault_active = 1;
        crc_faults_sent++;
      end
    end

    // Slot contents
    data_flag   = choose_data();
    domain      = 0;
    output_port = 0;
    word        = '0;
    flip_here   = 0;
    if (data_flag) begin
      slot_index = int'((data_count + longint'(phase)) % 8);
      stamp      = stamp_next;
      stamp_next = stamp_next + 16'(stamp_step);
      case (traffic)
        nr_tb_cfg::TRAFFIC_ROTATE: begin
          domain      = (slot_index + port) % 8;
          output_port = (slot_index + 2 * port) % 8;
        end
        nr_tb_cfg::TRAFFIC_OWN: begin
          domain      = (fixed_domain >= 0) ? fixed_domain : (slot_index + port) % 8;
          output_port = port;
        end
        nr_tb_cfg::TRAFFIC_RANDOM: begin
          domain      = $urandom_range(7);
          output_port = $urandom_range(7);
        end
        // Every domain in turn, burst_length words of each domain for one output port,
        // then the next port
        nr_tb_cfg::TRAFFIC_BURST: begin
          domain      = (slot_index + port) % 8;
          output_port = int'((burst_count / longint'(8 * burst_length)) % 8);
          burst_count++;
          if (domain == flood_domain) begin
            output_port = flood_port;
          end
        end
        nr_tb_cfg::TRAFFIC_SCHEDULE, nr_tb_cfg::TRAFFIC_UPSTREAM: begin
          domain      = scheduled_domain;
          output_port = scheduled_port;
        end
        default: begin
          domain      = int'(directed[0].domain);
          output_port = int'(directed[0].port);
          stamp       = directed[0].stamp;
          void'(directed.pop_front());
        end
      endcase
      if (stamp_clocked) begin
        stamp = nr_tb_cfg::domain_stamp(domain);
      end
      word            = scoreboard.sent(port, domain, output_port, stamp);
      sequence_number = scoreboard.last_sequence(port);
      data_count++;
      data_sent++;
      if (data_budget > 0) begin
        data_budget--;
      end
      if (stamp_free_next) begin
        scoreboard.set_stamp_free(port, sequence_number);
      end
      if ((bit_flips_pending > 0) && (frame_count >= 8'd12) && (frame_count <= 8'd240)) begin
        flip_here = 1;
        bit_flips_pending--;
        bit_flips_sent++;
        scoreboard.set_stamp_free(port, sequence_number);
      end
    end else begin
      idles_sent++;
    end
    stamp_free_next = flip_here;

    // CRC of the previous frame in line words 1..8
    crc_bits[0] = '0;
    crc_bits[1] = '0;
    if ((frame_count >= 8'd1) && (frame_count <= 8'd8)) begin
      logic [31:0] crc_sent;
      int          base;
      crc_sent = crc_previous;
      if (crc_fault_active && (frame_count == 8'd3)) begin
        crc_sent = crc_sent ^ 32'h0000_0100;
      end
      base        = 4 * (int'(frame_count) - 1);
      crc_bits[0] = crc_sent[base +: 2];
      crc_bits[1] = crc_sent[base + 2 +: 2];
    end

    payload[0] = {crc_bits[0], frame_start, 3'(domain), word[31:0]};
    payload[1] = {crc_bits[1], frame_start, 3'(output_port), word[63:32]};
    header[0]  = data_flag ? nr_tb_cfg::HEADER_DATA : nr_tb_cfg::HEADER_IDLE;
    header[1]  = header[0];
    crc_running = nr_tb_cfg::crc_update(crc_running,
                                        nr_tb_cfg::line_field(data_flag, 3'(output_port), 3'(domain), word));

    // Frame starts out of place, at two words of one frame
    if ((spurious_starts_pending > 0) && (frame_count == 8'd150 || frame_count == 8'd170)) begin
      payload[0][35] = 1'b1;
      payload[1][35] = 1'b1;
      spurious_starts_pending--;
    end

    // Random payloads carry no frame start and random side bits
    if (random_payload) begin
      for (int lane = 0; lane < 2; lane++) begin
        payload[lane] = {$urandom(), $urandom()};
        payload[lane][35] = 1'b0;
      end
      header[0] = $urandom_range(1) ? nr_tb_cfg::HEADER_DATA : nr_tb_cfg::HEADER_IDLE;
      header[1] = header[0];
    end

    // Header faults away from the frame start and CRC words
    if ((header_faults_pending > 0) && (frame_count >= 8'd20) && (frame_count <= 8'd240)) begin
      case (header_fault_kind % 3)
        0: header[0] = 2'b00;
        1: header[1] = 2'b11;
        default: begin
          header[0] = nr_tb_cfg::HEADER_DATA;
          header[1] = nr_tb_cfg::HEADER_IDLE;
        end
      endcase
      if (data_flag) begin
        scoreboard.set_may_lose(port, scoreboard.last_sequence(port));
        header_faults_on_data++;
      end
      header_fault_kind++;
      header_faults_pending--;
      header_faults_sent++;
    end

    // One bad lane 0 header on request
    if (lane0_bad_next) begin
      header[0]      = 2'b00;
      lane0_bad_next = 0;
    end

    // Lanes that disagree on an idle slot, one header error each without a lock loss
    if ((header_splits_pending > 0) && !data_flag && !random_payload) begin
      header[0] = nr_tb_cfg::HEADER_DATA;
      header_splits_pending--;
      header_splits_sent++;
    end

    // While lane 1 searches for its alignment, each header bit 0 repeats the last line bit
    // of the word before it. At the offset one bit early every header is bad, and the lock
    // machine must ignore the word still in its pipe after the slip to reach the true offset.
    if ((follow_slots > 0) && !data_flag) begin
      header[0] = last_lane1_bit ? nr_tb_cfg::HEADER_DATA : nr_tb_cfg::HEADER_IDLE;
      header[1] = header[0];
      follow_slots--;
    end

    // Scramble each lane
    for (int lane = 0; lane < 2; lane++) begin
      scrambled        = nr_tb_cfg::scramble(scrambler[lane], payload[lane]);
      scrambler[lane]  = scrambled[95:38];
      line[lane]       = {scrambled[37:0], header[lane]};
    end

    last_lane1_bit = line[1][39];

    // A corrupted line bit hits time stamp bit 0 of this word and bit 1 of the next
    if (flip_here) begin
      line[1][18] = ~line[1][18];
    end

    // Serial delay per lane, whole words of skew plus the bit offset
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = nr_tb_cfg::MAX_DELAY; k > 0; k--) begin
        history[lane][k] = history[lane][k - 1];
      end
      history[lane][0] = line[lane];
      delay = 40 * skew[lane] + offset[lane];
      whole = delay / 40;
      bits  = delay % 40;
      if (bits == 0) begin
        lanes[lane] = history[lane][whole];
      end else begin
        lanes[lane] = 40'({history[lane][whole], history[lane][whole + 1]} >> (40 - bits));
      end
    end

    frame_count = frame_count + 8'd1;
    slot_count++;
    return {lanes[1], lanes[0]};
  endfunction

endclass
