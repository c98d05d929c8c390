// ----------------------------------------------------------------------------
// nr_fifo_pointer.sv: elastic FIFO pointer with one-bit-change code
// ----------------------------------------------------------------------------
module nr_fifo_pointer #(
  parameter int DEPTH = nr_pkg::FIFO_DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rewind,
  input  logic             advance,
  output logic [5:0]       position,
  output logic [DEPTH-1:0] select,
  output logic [5:0]       code
);

  // Positions run from FIRST to LAST, the middle 2*DEPTH values of a 6-bit
  // reflected Gray sequence. The wrap from LAST to FIRST changes only bit 5.
  localparam logic [5:0]       FIRST        = 6'(32 - DEPTH);
  localparam logic [5:0]       LAST         = 6'(31 + DEPTH);
  localparam logic [DEPTH-1:0] FIRST_SELECT = DEPTH'(1);

  logic [5:0]       position_next;
  logic [DEPTH-1:0] select_next;

  // Next position
  always_comb begin
    position_next = position;
    select_next   = select;
    if (rewind) begin
      position_next = FIRST;
      select_next   = FIRST_SELECT;
    end else if (advance) begin
      position_next = (position == LAST) ? FIRST : position + 6'd1;
      select_next   = {select[DEPTH-2:0], select[DEPTH-1]};
    end
  end

  // Pointer, entry select and code
  // A one-hot entry select spares the storage an address decoder on the
  // write enables and on the read multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= FIRST;
      select   <= FIRST_SELECT;
      code     <= FIRST ^ (FIRST >> 1);
    end else begin
      position <= position_next;
      select   <= select_next;
      code     <= position_next ^ (position_next >> 1);
    end
  end

endmodule
