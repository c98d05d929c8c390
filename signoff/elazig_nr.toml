# ----------------------------------------------------------------------------
# elazig_nr.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/elazig_nr.limits.toml"
name    = "elazig_nr$stage"
design  = "design.json"
# Every tool's time-out is multiplied by this. The functional-mode timing
# audit took about 2 hours 32 minutes (W3) and 2 hours 20 minutes (W6) on
# layout T17, ran past the 180 minutes of patience 3 in W7 (layout T18, with
# other runs beside it), and past the 240 minutes of patience 4 in W8 (layout
# T19, beside the command's own DRC only), when it had taken 1,354 ports in
# turn; 6 gives it 360 minutes.
patience = 6

# ============================================================================
# Built files
# ============================================================================
# A stage's layout can stand in for the final one in a partial run (for
# example -D layout=build/elazig_nr/place). An early run on the synthesized
# netlist takes -D stage=-synth, which names it apart, since the AND gates
# that hold the scan outputs low come with the stitching.
#
# The partition's views are its final ones. Continuous integration lays the
# partition out only to placement, and its early run of the top takes the
# placed views with -D port_views=build/nr_port/views_placed, so that paths
# through the partitions are judged there too.
[vars]
layout     = "build/elazig_nr/final/elazig_nr"
stage      = ""
port_views = "build/nr_port/views"

[files]
synth = "build/elazig_nr/synth/elazig_nr.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name    = "func"
sdc     = ["constraints/elazig_nr.func.sdc"]
corners = ["SS", "TT", "FF"]

# The shift mode is timed at its own corners, which differ from SS, TT and
# FF only in the partition's views: they are the partition's shift-mode
# views, which time its receive chain from its scan_clk pin, as the
# partition's receive clock multiplexer does in shift mode. The functional
# views time that chain from the rx_clk pin, and the top's pN_rx_clk ports
# carry no clock in shift mode. The cells' Liberty is the kit's, in the three
# threshold voltages, the files that the kit's corners of the same names load;
# the SRAMs' views come with their macros.
[[mode]]
name    = "shift"
sdc     = ["constraints/elazig_nr.shift.sdc"]
corners = ["SS_shift", "TT_shift", "FF_shift"]

# ============================================================================
# Corners
# ============================================================================
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "SS_shift"
role = "slow"
rc   = "max"
lib  = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_220122.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_220123.lib"]

[[corner]]
name = "TT_shift"
role = "typical"
rc   = "nom"
lib  = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_220122.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_220123.lib"]

[[corner]]
name = "FF_shift"
role = "fast"
rc   = "min"
lib  = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_211120.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_220122.lib.gz",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_220123.lib"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "nr_port"
lef  = "$port_views/nr_port.lef"
gds  = "build/nr_port/final/nr_port.gds"
lib  = { SS = "$port_views/nr_port_SS.lib", TT = "$port_views/nr_port_TT.lib", FF = "$port_views/nr_port_FF.lib", SS_shift = "$port_views/nr_port_SS_shift.lib", TT_shift = "$port_views/nr_port_TT_shift.lib", FF_shift = "$port_views/nr_port_FF_shift.lib" }

# ============================================================================
# Inserted test logic
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_port0/scan_in[0]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement: chain 0 runs through the top's core flops into u_port0's core chain input, chain 1 through the cfg flops, each scan input gets a buffer, and an AND with scan_mode ahead of each scan output's buffer holds the output low outside test, as the RTL's tie does; the RTL declares the ports with outputs tied low. u_port0's scan_in[0] is held, since it now follows the top's last core flop and the partition reads it only while scan_en is 1"

# ============================================================================
# Crossings
# ============================================================================
# The register bridge is the top's only crossing between clocks: a request
# level into the core domain and an acknowledge level back, each through its
# own synchronizer, with the held address, data and read data qualified by
# them (the specification, section 12).
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_q"]
stages = 3
reason = "cfg_clk request level into core_clk, one stage longer than the alive level beside it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.ack_level_q"]
stages = 2
reason = "core_clk acknowledge level back to cfg_clk; its synchronizer resets to 1"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_reset_sync.stage_q[1]"]
reason = "the cfg side's alive level, taken from its reset synchronizer and synchronized into core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.cfg_addr_q", "u_bridge.cfg_we_q", "u_bridge.cfg_wdata_q"]
to     = ["u_bridge.access_address", "u_bridge.access_write", "u_bridge.access_data"]
reason = "held by the four-phase protocol while the request is up, and captured in core_clk flops when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.read_data_q"]
to     = ["u_bridge.cfg_rdata"]
reason = "read data held while the acknowledge level is up, and captured in cfg_clk flops when the synchronized acknowledge rises"

# Chip resets, each released through a synchronizer in every domain it resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_cfg_reset_sync.stage_q", "u_core_reset_sync.stage_q"]
reason = "chip reset into the top's core and cfg reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.stage_q"]
reason = "the register controller's reset of the cfg side, through the cfg reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "p*_link_rst_n"]
to     = ["u_port*.rst_n", "u_port*.link_rst_n"]
reason = "asynchronous resets into the partitions, which release them through their own reset synchronizers in each clock domain; the partition's sign-off checks those"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register map takes word addresses, and the byte address bits below the word are ignored (the specification, section 12)"

# ============================================================================
# Power sources
# ============================================================================
# The bumps of the integration notes, section 2: a 40 um grid from 20 um off
# the die's lower left corner, VDD where column plus row is even and VSS
# where it is odd, on the 239.004 x 434.430 um die 6 columns (20 to 220 um)
# and 10 rows (20 to 380 um; a row at 420 um would stand 14.4 um from the
# edge and is left out), as the flow's bump pads place them. Each bump feeds
# the M9 strap of its net under its column, 1.3 um east (VDD) or west (VSS)
# of the column's centre line.
[power]
corner = "TT"
sources.VDD = [
  ["M9", 21.3, 20.0], ["M9", 21.3, 100.0], ["M9", 21.3, 180.0], ["M9", 21.3, 260.0],
  ["M9", 21.3, 340.0], ["M9", 61.3, 60.0], ["M9", 61.3, 140.0], ["M9", 61.3, 220.0],
  ["M9", 61.3, 300.0], ["M9", 101.3, 20.0], ["M9", 101.3, 100.0], ["M9", 101.3, 180.0],
  ["M9", 101.3, 260.0], ["M9", 101.3, 340.0], ["M9", 141.3, 60.0], ["M9", 141.3, 140.0],
  ["M9", 141.3, 220.0], ["M9", 141.3, 300.0], ["M9", 181.3, 20.0], ["M9", 181.3, 100.0],
  ["M9", 181.3, 180.0], ["M9", 181.3, 260.0], ["M9", 181.3, 340.0], ["M9", 221.3, 60.0],
  ["M9", 221.3, 140.0], ["M9", 221.3, 220.0], ["M9", 221.3, 300.0], ["M9", 61.3, 380.0],
  ["M9", 141.3, 380.0], ["M9", 221.3, 380.0],
]
sources.VSS = [
  ["M9", 18.7, 60.0], ["M9", 18.7, 140.0], ["M9", 18.7, 220.0], ["M9", 18.7, 300.0],
  ["M9", 58.7, 20.0], ["M9", 58.7, 100.0], ["M9", 58.7, 180.0], ["M9", 58.7, 260.0],
  ["M9", 58.7, 340.0], ["M9", 98.7, 60.0], ["M9", 98.7, 140.0], ["M9", 98.7, 220.0],
  ["M9", 98.7, 300.0], ["M9", 138.7, 20.0], ["M9", 138.7, 100.0], ["M9", 138.7, 180.0],
  ["M9", 138.7, 260.0], ["M9", 138.7, 340.0], ["M9", 178.7, 60.0], ["M9", 178.7, 140.0],
  ["M9", 178.7, 220.0], ["M9", 178.7, 300.0], ["M9", 218.7, 20.0], ["M9", 218.7, 100.0],
  ["M9", 218.7, 180.0], ["M9", 218.7, 260.0], ["M9", 218.7, 340.0], ["M9", 18.7, 380.0],
  ["M9", 98.7, 380.0], ["M9", 178.7, 380.0],
]

# ============================================================================
# Port budgets in scan shift and of the scan ports
# ============================================================================
# Shift mode keeps the functional budgets on the link lanes and the register
# port, and gives the scan ports half of the 10 ns scan_clk period outside
[[timing.port]]
name     = ["p*_rx_lane0", "p*_rx_lane1"]
modes    = ["shift"]
input_ns = [0.0, 0.576]

[[timing.port]]
name      = ["p*_tx_lane0", "p*_tx_lane1"]
modes     = ["shift"]
output_ns = [0.0, 0.512]

[[timing.port]]
name     = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"]
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["cfg_ack", "cfg_rdata"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["scan_en", "scan_in"]
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

