// ----------------------------------------------------------------------------
// nr_tb_scoreboard.sv: expected words per queue and their accounting
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

class nr_tb_scoreboard;

  typedef enum logic [1:0] {
    PENDING,
    DELIVERED,
    MISSING,
    LOST_BY_RESET
  } state_e;

  typedef struct {
    logic [2:0]  domain;
    logic [2:0]  port;
    logic [63:0] word;
    state_e      state;
    bit          may_lose;
    bit          stamp_free;
    longint      arrival;
    realtime     sent_time;
  } record_t;

  // Sent words per input port, indexed by sequence number
  record_t records [nr_tb_cfg::PORTS][$];

  // Pending sequence numbers per queue [input port][domain][output port]
  longint expected [nr_tb_cfg::PORTS][nr_tb_cfg::DOMAINS][nr_tb_cfg::PORTS][$];

  // Loss windows set by the test
  bit input_may_lose  [nr_tb_cfg::PORTS];
  bit output_may_lose [nr_tb_cfg::PORTS];
  bit garbage_allowed;

  // Accounting since the last chip reset
  longint sent_count      [nr_tb_cfg::PORTS];
  longint delivered_count [nr_tb_cfg::PORTS];
  longint missing_strict  [nr_tb_cfg::PORTS];
  longint missing_loose   [nr_tb_cfg::PORTS];
  longint missing_queue   [nr_tb_cfg::DOMAINS][nr_tb_cfg::PORTS];
  longint delivered_queue [nr_tb_cfg::DOMAINS][nr_tb_cfg::PORTS];
  longint garbage_count;
  longint arrival_count;
  longint lost_by_reset;

  // Line-to-line latency of the words delivered while the latency watch is on
  bit      latency_watch;
  longint  latency_count;
  realtime latency_min;
  realtime latency_max;

  // The sequence number is spread over the 45 tag bits by an odd multiplier, so every
  // data bit toggles. The inverse multiplier recovers it.
  localparam longint unsigned MIXER = 64'h0000_1B87_3593_C2A5;
  longint unsigned            unmixer;

  function longint unsigned mix(longint unsigned value);
    return (value * MIXER) & 64'h1FFF_FFFF_FFFF;
  endfunction

  function longint unsigned unmix(longint unsigned value);
    return (value * unmixer) & 64'h1FFF_FFFF_FFFF;
  endfunction

  function new();
    unmixer = MIXER;
    for (int k = 0; k < 6; k++) begin
      unmixer = unmixer * (64'd2 - MIXER * unmixer);
    end
    for (int i = 0; i < nr_tb_cfg::PORTS; i++) begin
      input_may_lose[i]  = 0;
      output_may_lose[i] = 0;
    end
    garbage_allowed = 0;
    arrival_count   = 0;
    lost_by_reset   = 0;
    watch_latency(0);
    clear_accounting();
  endfunction

  function void watch_latency(bit enable);
    latency_watch = enable;
    latency_count = 0;
    latency_min   = 1.0e9;
    latency_max   = 0.0;
  endfunction

  function void clear_accounting();
    for (int i = 0; i < nr_tb_cfg::PORTS; i++) begin
      sent_count[i]      = 0;
      delivered_count[i] = 0;
      missing_strict[i]  = 0;
      missing_loose[i]   = 0;
    end
    for (int d = 0; d < nr_tb_cfg::DOMAINS; d++) begin
      for (int p = 0; p < nr_tb_cfg::PORTS; p++) begin
        missing_queue[d][p]   = 0;
        delivered_queue[d][p] = 0;
      end
    end
    garbage_count = 0;
  endfunction

  // ==========================================================================
  // Sending side
  // ==========================================================================
  function logic [63:0] sent(int input_port, int domain, int output_port, logic [15:0] stamp);
    record_t record;
    longint  sequence_number;
    sequence_number    = records[input_port].size();
    record.domain      = 3'(domain);
    record.port        = 3'(output_port);
    record.word        = {stamp, 3'(input_port), 45'(mix(longint'(sequence_number)))};
    record.state       = PENDING;
    record.may_lose    = input_may_lose[input_port] || output_may_lose[output_port];
    record.stamp_free  = 0;
    record.arrival     = -1;
    record.sent_time   = $realtime;
    records[input_port].push_back(record);
    expected[input_port][domain][output_port].push_back(sequence_number);
    sent_count[input_port]++;
    return record.word;
  endfunction

  function void set_may_lose(int input_port, longint sequence_number);
    records[input_port][sequence_number].may_lose = 1;
  endfunction

  function void set_stamp_free(int input_port, longint sequence_number);
    records[input_port][sequence_number].stamp_free = 1;
  endfunction

  function longint last_sequence(int input_port);
    return longint'(records[input_port].size()) - 1;
  endfunction

  // Words already on their way when a link resets may or may not arrive
  function void loosen_input(int input_port);
    for (int d = 0; d < nr_tb_cfg::DOMAINS; d++) begin
      for (int p = 0; p < nr_tb_cfg::PORTS; p++) begin
        for (int k = 0; k < expected[input_port][d][p].size(); k++) begin
          records[input_port][expected[input_port][d][p][k]].may_lose = 1;
        end
      end
    end
  endfunction

  function void loosen_output(int output_port);
    for (int i = 0; i < nr_tb_cfg::PORTS; i++) begin
      for (int d = 0; d < nr_tb_cfg::DOMAINS; d++) begin
        for (int k = 0; k < expected[i][d][output_port].size(); k++) begin
          records[i][expected[i][d][output_port][k]].may_lose = 1;
        end
      end
    end
  endfunction

  // A chip reset loses everything in flight, and none of it may arrive later
  function void chip_reset();
    for (int i = 0; i < nr_tb_cfg::PORTS; i++) begin
      for (int d = 0; d < nr_tb_cfg::DOMAINS; d++) begin
        for (int p = 0; p < nr_tb_cfg::PORTS; p++) begin
          for (int k = 0; k < expected[i][d][p].size(); k++) begin
            records[i][expected[i][d][p][k]].state = LOST_BY_RESET;
            lost_by_reset++;
          end
          expected[i][d][p].delete();
        end
      end
    end
    clear_accounting();
  endfunction

  // ==========================================================================
  // Receiving side
  // ==========================================================================
  function void received(int output_port, int domain, logic [63:0] word);
    int      input_port;
    longint  sequence_number;
    longint  skipped;
    bit      match;
    record_t record;

    input_port      = int'(word[47:45]);
    sequence_number = longint'(unmix(longint'(word[44:0])));
    if (sequence_number >= records[input_port].size()) begin
      if (garbage_allowed) begin
        garbage_count++;
      end else begin
        nr_tb_cfg::report_error($sformatf("output %0d domain %0d: word %h was never sent",
                                          output_port, domain, word));
      end
      return;
    end

    record = records[input_port][sequence_number];
    if (record.stamp_free) begin
      match = record.word[47:0] == word[47:0];
    end else begin
      match = record.word == word;
    end
    match = match && (int'(record.domain) == domain) && (int'(record.port) == output_port);
    if (!match) begin
      if (garbage_allowed) begin
        garbage_count++;
      end else begin
        nr_tb_cfg::report_error($sformatf(
          "output %0d domain %0d: word %h differs from input %0d word %0d (%h, domain %0d, output %0d)",
          output_port, domain, word, input_port, sequence_number, record.word, record.domain,
          record.port));
      end
      return;
    end

    case (record.state)
      DELIVERED: begin
        nr_tb_cfg::report_error($sformatf("output %0d: input %0d word %0d delivered twice",
                                          output_port, input_port, sequence_number));
        return;
      end
      MISSING: begin
        nr_tb_cfg::report_error($sformatf(
          "output %0d domain %0d: input %0d word %0d arrived after a later word of its queue",
          output_port, domain, input_port, sequence_number));
        return;
      end
      LOST_BY_RESET: begin
        nr_tb_cfg::report_error($sformatf("output %0d: input %0d word %0d arrived after a chip reset",
                                          output_port, input_port, sequence_number));
        return;
      end
      default: begin
      end
    endcase

    // Every older word of the same queue is now missing
    skipped = 0;
    while (expected[input_port][domain][output_port][0] != sequence_number) begin
      count_missing(input_port, expected[input_port][domain][output_port].pop_front());
      skipped++;
    end
    void'(expected[input_port][domain][output_port].pop_front());
    records[input_port][sequence_number].state   = DELIVERED;
    records[input_port][sequence_number].arrival = arrival_count;
    arrival_count++;
    if (latency_watch) begin
      latency_count++;
      if ($realtime - record.sent_time < latency_min) begin
        latency_min = $realtime - record.sent_time;
      end
      if ($realtime - record.sent_time > latency_max) begin
        latency_max = $realtime - record.sent_time;
      end
    end
    delivered_count[input_port]++;
    delivered_queue[domain][output_port]++;
  endfunction

  function void count_missing(int input_port, longint sequence_number);
    record_t record;
    record = records[input_port][sequence_number];
    records[input_port][sequence_number].state = MISSING;
    missing_queue[record.domain][record.port]++;
    if (record.may_lose) begin
      missing_loose[input_port]++;
    end else begin
      missing_strict[input_port]++;
    end
  endfunction

  function longint arrival_of(int input_port, longint sequence_number);
    return records[input_port][sequence_number].arrival;
  endfunction

  function longint pending_count();
    longint total;
    total = 0;
    for (int i = 0; i < nr_tb_cfg::PORTS; i++) begin
      for (int d = 0; d < nr_tb_cfg::DOMAINS; d++) begin
        for (int p = 0; p < nr_tb_cfg::PORTS; p++) begin
          total += expected[i][d][p].size();
        end
      end
    end
    return total;
  endfunction

  function longint total_missing();
    longint total;
    total = 0;
    for (int i = 0; i < nr_tb_cfg::PORTS; i++) begin
      total += missing_strict[i] + missing_loose[i];
    end
    return total;
  endfunction

  // Words still pending after the drain never arrive
  function void close();
    for (int i = 0; i < nr_tb_cfg::PORTS; i++) begin
      for (int d = 0; d < nr_tb_cfg::DOMAINS; d++) begin
        for (int p = 0; p < nr_tb_cfg::PORTS; p++) begin
          while (expected[i][d][p].size() > 0) begin
            count_missing(i, expected[i][d][p].pop_front());
          end
        end
      end
    end
  endfunction

  // Strict words may be missing only where a drop counter counted them
  function void check_drops(int input_port, longint counted, bit exact);
    string text;
    text = $sformatf("input %0d: sent %0d, delivered %0d, missing %0d strict and %0d allowed, counted %0d",
                     input_port, sent_count[input_port], delivered_count[input_port],
                     missing_strict[input_port], missing_loose[input_port], counted);
    nr_tb_cfg::note(text);
    if (exact && (missing_strict[input_port] + missing_loose[input_port] != counted)) begin
      nr_tb_cfg::report_error({"drop count does not match the missing words: ", text});
    end
    if (counted < missing_strict[input_port]) begin
      nr_tb_cfg::report_error({"words missing without being counted: ", text});
    end
    if (counted > missing_strict[input_port] + missing_loose[input_port]) begin
      nr_tb_cfg::report_error({"drops counted for words that arrived: ", text});
    end
  endfunction

endclass
