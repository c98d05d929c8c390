// ----------------------------------------------------------------------------
// nr_tb_buffer_marker.sv: counts the domain buffers of an RTL run
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module nr_tb_buffer_marker;

  initial begin
    nr_tb_cfg::domain_buffers++;
  end

endmodule

bind nr_domain_ram nr_tb_buffer_marker u_buffer_marker ();
