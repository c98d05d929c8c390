// ----------------------------------------------------------------------------
// nr_tb_cfg.sv: testbench constants, line helpers and error log
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package nr_tb_cfg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam int PORTS          = 8;
  localparam int DOMAINS        = 8;
  localparam int QUEUE_ENTRIES  = 128;
  localparam int QUEUE_CAP      = 32;
  localparam int FRAME_LENGTH   = 256;
  localparam int LANE_BITS      = 40;
  localparam int PAYLOAD_BITS   = 38;
  localparam int MAX_DELAY      = 5;

  localparam logic [1:0] HEADER_DATA = 2'b01;
  localparam logic [1:0] HEADER_IDLE = 2'b10;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] ID_VALUE       = 32'h454E_0100;

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0004;
  localparam logic [15:0] ADDR_SCHED_LEN     = 16'h0008;
  localparam logic [15:0] ADDR_INGRESS_DROPS = 16'h0040;
  localparam logic [15:0] ADDR_ROUTE         = 16'h2000;
  localparam logic [15:0] ADDR_ROUTE_ALL     = 16'h4000;
  localparam logic [15:0] ADDR_ROUTE_ROT     = 16'h4400;
  localparam logic [15:0] ADDR_PORT          = 16'h8000;

  localparam int REG_PORT_CTRL     = 0;
  localparam int REG_PORT_STATUS   = 1;
  localparam int REG_RX_DROPS      = 2;
  localparam int REG_CRC_ERRORS    = 3;
  localparam int REG_HEADER_ERRORS = 4;
  localparam int REG_TX_UNDERRUNS  = 5;
  localparam int REG_TX_DROPS      = 6;
  localparam int REG_RX_WORDS      = 7;

  // Line-to-line latency of a single word through the idle relay. The transmit FIFO holds
  // its credit level of idle slots ahead of the word, and the egress port's slot buffer
  // holds EG_SLOTS slots, of which all but the newest are idles already decided for the
  // empty queue, so EG_SLOTS - 1 more slots of one tx_clk period stand ahead of it. The
  // window covers one core_clk and one tx_clk period of crossing.
  localparam real LATENCY_MIN_NS = 9.0 + 1.28 * real'(nr_pkg::FIFO_DEPTH + nr_pkg::EG_SLOTS - 1);
  localparam real LATENCY_MAX_NS = 12.3 + 1.28 * real'(nr_pkg::FIFO_DEPTH + nr_pkg::EG_SLOTS - 1);

  // Line cycles from a link reset release just after a tx_clk edge to the first line word
  localparam int TX_FIRST_WORD_CYCLES = 6;

  // Tag carried in the net bits of every bench word
  localparam int SEQUENCE_BITS = 45;

  // ==========================================================================
  // Traffic patterns of the link partners
  // ==========================================================================
  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_ROTATE,
    TRAFFIC_OWN,
    TRAFFIC_RANDOM,
    TRAFFIC_BURST,
    TRAFFIC_DIRECTED,
    TRAFFIC_SCHEDULE,
    TRAFFIC_UPSTREAM
  } traffic_e;

  typedef struct packed {
    logic [2:0]  domain;
    logic [2:0]  port;
    logic [15:0] stamp;
  } directed_t;

  // ==========================================================================
  // Domain clocks
  // ==========================================================================
  // One user clock per domain, common to all links, for partners that stamp their words
  // from it. The origin lies before time zero when the first stamp is not zero.
  real domain_clock_period [DOMAINS] = '{default: 10.24};
  real domain_clock_origin [DOMAINS] = '{default: 0.0};

  function automatic logic [15:0] domain_stamp(int domain);
    return 16'($rtoi(($realtime - domain_clock_origin[domain]) / domain_clock_period[domain]));
  endfunction

  // ==========================================================================
  // Upstream schedules
  // ==========================================================================
  // Output ports for the words of each domain in turn and the places that the upstream
  // tables give the domain in one frame, common to all links. The words offered to each
  // queue are counted over all links, so the word left out falls once per period of the queue.
  int upstream_places [DOMAINS]                     = '{default: 0};
  int token_count     [DOMAINS]                     = '{default: 0};
  int port_tokens     [DOMAINS][PORTS * FRAME_LENGTH];
  int queue_offered   [DOMAINS][PORTS]              = '{default: '{default: 0}};

  // ==========================================================================
  // Error log
  // ==========================================================================
  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0.3f ns] BENCH ERROR: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Queue manager checks
  // ==========================================================================
  // The checks bind to RTL modules, so netlist runs and file lists without the check files
  // run without them. Where the domain buffer wrappers are marked, every domain must have
  // its queue check.
  int domain_buffers                     = 0;
  int queue_checks                       = 0;
  int entries_peak      [DOMAINS]        = '{default: 0};
  int queue_length_peak [DOMAINS][PORTS] = '{default: '{default: 0}};
  int turn_free_fewest  [DOMAINS]        = '{default: QUEUE_ENTRIES};

  function automatic void clear_queue_peaks();
    for (int d = 0; d < DOMAINS; d++) begin
      entries_peak[d]     = 0;
      turn_free_fewest[d] = QUEUE_ENTRIES;
      for (int p = 0; p < PORTS; p++) begin
        queue_length_peak[d][p] = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Line helpers
  // ==========================================================================
  // CRC-32 of one line word, the top 7 bits one at a time and then 8 bytes by table
  logic [31:0] crc_table [256];
  bit          crc_table_ready = 0;

  function automatic void fill_crc_table();
    logic [31:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 32'(index) << 24;
      for (int k = 0; k < 8; k++) begin
        value = value[31] ? ({value[30:0], 1'b0} ^ CRC_POLYNOMIAL) : {value[30:0], 1'b0};
      end
      crc_table[index] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [70:0] field);
    logic [31:0] value;
    logic        feedback;
    if (!crc_table_ready) begin
      fill_crc_table();
    end
    value = crc;
    for (int bit_index = 70; bit_index >= 64; bit_index--) begin
      feedback = value[31] ^ field[bit_index];
      value    = {value[30:0], 1'b0};
      if (feedback) begin
        value = value ^ CRC_POLYNOMIAL;
      end
    end
    for (int byte_index = 7; byte_index >= 0; byte_index--) begin
      value = {value[23:0], 8'h00} ^ crc_table[value[31:24] ^ field[8 * byte_index +: 8]];
    end
    return value;
  endfunction

  function automatic logic [70:0] line_field(logic data_flag, logic [2:0] port, logic [2:0] domain,
                                             logic [63:0] word);
    if (!data_flag) begin
      return '0;
    end
    return {1'b1, port, domain, word};
  endfunction

  // The taps of x^58 + x^39 + 1 sit at state bits 38 and 57 (state[0] is the last bit).
  // Both taps reach back beyond the 38 bits of a word, so a whole word is scrambled at once.
  function automatic logic [95:0] scramble(logic [57:0] state, logic [37:0] payload);
    logic [37:0] line;
    line = payload ^ {<<{state[38:1]}} ^ {<<{state[57:20]}};
    return {state[19:0], {<<{line}}, line};
  endfunction

  function automatic logic [95:0] descramble(logic [57:0] state, logic [37:0] line);
    logic [37:0] payload;
    payload = line ^ {<<{state[38:1]}} ^ {<<{state[57:20]}};
    return {state[19:0], {<<{line}}, payload};
  endfunction

  function automatic logic [15:0] port_register(int port, int index);
    return ADDR_PORT + 16'(port * 16'h100) + 16'(index * 4);
  endfunction

  // Rate in Gb/s with three decimals, 50 Gb/s for one data word per tx_clk cycle
  function automatic string rate_text(longint words, longint cycles);
    longint milli;
    if (cycles == 0) begin
      return "0.000";
    end
    milli = (words * 50000) / cycles;
    return $sformatf("%0d.%03d", milli / 1000, milli % 1000);
  endfunction

endpackage
