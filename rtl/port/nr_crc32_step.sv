// ----------------------------------------------------------------------------
// nr_crc32_step.sv: CRC-32 update over one line word
// ----------------------------------------------------------------------------
module nr_crc32_step (
  input  logic [31:0] crc,
  input  logic [70:0] data,
  output logic [31:0] next_crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam int          INPUT_W    = 103;

  // Bit-serial update, data most significant bit first
  function automatic logic [31:0] serial_update(input logic [INPUT_W-1:0] value);
    logic [31:0] result;
    result = value[31:0];
    for (int bit_index = INPUT_W - 1; bit_index >= 32; bit_index--) begin
      if (result[31] ^ value[bit_index]) begin
        result = {result[30:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        result = {result[30:0], 1'b0};
      end
    end
    return result;
  endfunction

  // Inputs of {data, crc} that reach one output bit
  function automatic logic [INPUT_W-1:0] tap_mask(input int out_bit);
    logic [INPUT_W-1:0] mask;
    logic [31:0]        response;
    for (int in_bit = 0; in_bit < INPUT_W; in_bit++) begin
      response     = serial_update(INPUT_W'(1) << in_bit);
      mask[in_bit] = response[out_bit];
    end
    return mask;
  endfunction

  logic [INPUT_W-1:0] state;

  assign state = {data, crc};

  // Each output bit is the parity of its own taps, so synthesis builds a
  // balanced XOR tree per bit rather than the serial chain.
  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_bit
    localparam logic [INPUT_W-1:0] TAPS = tap_mask(out_bit);
    assign next_crc[out_bit] = ^(state & TAPS);
  end

endmodule
