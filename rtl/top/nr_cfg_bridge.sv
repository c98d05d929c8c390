// ----------------------------------------------------------------------------
// nr_cfg_bridge.sv: register port handshake from cfg_clk to core_clk
// ----------------------------------------------------------------------------
module nr_cfg_bridge (
  // cfg_clk side, cfg_rst_n is the synchronized reset and the alive level
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core_clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // ---------------------------------------------------------------------------
  // cfg_clk side
  // ---------------------------------------------------------------------------

  logic        cfg_req_q;
  logic        cfg_we_q;
  logic [15:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        request_q;
  logic        ack_q;
  logic        ack_seen;
  logic        start;

  // Input registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_req_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req;
    end
  end

  // Held while the request is up, and through a cfg_rst_n too, because the
  // core side can still take them until it sees the alive level fall
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && !cfg_req_q) begin
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // Core acknowledge level, read as 1 until the core's real level is seen
  logic        ack_level_q;
  logic [31:0] read_data_q;

  nr_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack_level_q),
    .q     (ack_seen)
  );

  // Four-phase handshake
  assign start = cfg_req_q & !ack_q & !request_q & !ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (request_q && ack_seen) begin
        request_q <= 1'b0;
      end
      if (request_q && ack_seen) begin
        ack_q <= 1'b1;
      end else if (!cfg_req_q) begin
        ack_q <= 1'b0;
      end
    end
  end

  // The flop keeps its power-up value while cfg_clk is stopped, so the
  // acknowledge is gated by the alive level, which clears without a clock
  assign cfg_ack = ack_q & cfg_rst_n;

  always_ff @(posedge cfg_clk) begin
    if (request_q && ack_seen) begin
      cfg_rdata <= read_data_q;
    end
  end

  // ---------------------------------------------------------------------------
  // core_clk side
  // ---------------------------------------------------------------------------

  logic        request_seen;
  logic        alive_seen;
  logic        requested;
  logic        busy_q;
  logic        orphan_q;
  logic        accept;

  // Request level runs one stage behind the alive level
  nr_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  nr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_rst_n),
    .q     (alive_seen)
  );

  assign requested = request_seen & alive_seen;
  assign accept = requested & !busy_q & !ack_level_q;

  // Held payload, taken when the synchronized request rises
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= cfg_we_q;
      access_address <= cfg_addr_q;
      access_data <= cfg_wdata_q;
    end
  end

  // An access whose request falls while it runs is finished without an
  // acknowledge, so a request made after a cfg_rst_n never takes its answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_request <= 1'b0;
      busy_q <= 1'b0;
      orphan_q <= 1'b0;
      ack_level_q <= 1'b0;
    end else begin
      access_request <= accept;
      if (accept) begin
        busy_q <= 1'b1;
      end else if (access_done) begin
        busy_q <= 1'b0;
      end
      if (busy_q && !access_done && !requested) begin
        orphan_q <= 1'b1;
      end else if (access_done) begin
        orphan_q <= 1'b0;
      end
      if (busy_q && access_done && requested && !orphan_q) begin
        ack_level_q <= 1'b1;
      end else if (!requested) begin
        ack_level_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q && access_done) begin
      read_data_q <= access_rdata;
    end
  end

endmodule
