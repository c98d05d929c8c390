// ----------------------------------------------------------------------------
// nr_route_table.sv: route table of one output port
// ----------------------------------------------------------------------------
module nr_route_table (
  input  logic        clk,

  // Register access, has the port in its cycle
  input  logic        register_enable,
  input  logic        register_write,
  input  logic [7:0]  register_address,
  input  logic [31:0] register_data,

  // Egress prefetch
  input  logic        fetch_request,
  input  logic [7:0]  fetch_address,
  output logic        fetch_granted,
  output logic        fetch_replaced,

  output logic [31:0] read_data
);

  logic        enable;
  logic        write_enable;
  logic [7:0]  address;

  assign enable = register_enable | fetch_request;
  assign write_enable = register_enable & register_write;
  assign address = register_enable ? register_address : fetch_address;

  // A register read changes the output that a waiting fetch relies on
  assign fetch_granted = fetch_request & !register_enable;
  assign fetch_replaced = register_enable & !register_write;

  nr_route_ram u_ram (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (register_data),
    .read_data    (read_data)
  );

endmodule
