// ----------------------------------------------------------------------------
// nr_pkg.sv: shared sizes of the net relay
// ----------------------------------------------------------------------------
package nr_pkg;

  // Slot word
  localparam int WORD_W         = 64;
  localparam int STAMP_W        = 16;
  localparam int DOMAINS        = 8;
  localparam int PORTS          = 8;

  // Buffers
  localparam int FIFO_DEPTH     = 24;
  localparam int IG_DEPTH       = 6;
  localparam int ARRIVAL_W      = 8;
  localparam int IG_SLOT_W      = 70 + ARRIVAL_W;
  localparam int EG_SLOTS       = 6;

  // Shared domain queues
  localparam int DOMAIN_ENTRIES = 128;
  localparam int QUEUE_RESERVE  = 4;
  localparam int QUEUE_CAP      = 32;

endpackage
