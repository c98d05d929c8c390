# ----------------------------------------------------------------------------
# nr_port.toml: sign-off configuration of the port partition
# ----------------------------------------------------------------------------
include  = "signoff/nr_port.limits.toml"
design   = "designs/nr_port.json"

# The machine is shared with other runs, under which the shift-mode audit
# session ran past its time-out (run F7), so every time-out is doubled
patience = 2

# ============================================================================
# Built files
# ============================================================================
[files]
synth = "build/nr_port/synth/nr_port.v"
def   = "build/nr_port/final/nr_port.def"
gds   = "build/nr_port/final/nr_port.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/nr_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nr_port.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Link lanes as at the top, counted from the mean clock arrival
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = ["rx_lane0", "rx_lane1"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.576]
against  = "mean"

[[timing.port]]
name      = ["tx_lane0", "tx_lane1"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.512]
against   = "mean"

# Core side: every signal is registered on both sides of the boundary, and
# the constraints give the outside 565 ps of the 941 ps period against the
# mean clock arrival (the top's 40%, the skew across the hierarchy and the
# channel). The partition keeps 346 ps between pin and register.
[[timing.port]]
name     = ["ig_credit", "eg_valid", "eg_data", "eg_domain", "eg_word", "reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.565]

[[timing.port]]
name      = ["ig_valid", "ig_word", "ig_domain", "ig_port", "eg_credit", "eg_alive", "reg_ack", "reg_rdata"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.565]

# Scan ports: the tester launches scan_en and scan_in from scan_clk and takes
# scan_out half a period later
[[timing.port]]
name     = ["scan_en", "scan_in"]
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

# In the functional mode a chain input follows, at the top, the previous
# partition's last flop, whose scan input there keeps its timing check: the
# scan ports take the budgets of the core side
[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.565]

# ============================================================================
# Macros and inserted test logic
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# The top's macros, for the bench that tests the partition where it stands
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ============================================================================
# Clock-domain crossings
# ============================================================================
# Gray-coded FIFO pointers and event counters: three stages, one stage more
# than the alive level beside them
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.u_fifo.u_write_pointer.code", "u_rx_fifo.u_fifo.u_read_pointer.code",
          "u_tx_fifo.u_fifo.u_write_pointer.code", "u_tx_fifo.u_fifo.u_read_pointer.code",
          "u_rx_drops_counter.count_gray", "u_crc_errors_counter.count_gray",
          "u_header_errors_counter.count_gray", "u_tx_underruns_counter.count_gray"]
stages = 3
reason = "Gray pointers and counters change one bit per step and cross beside the alive level of their side (specification, sections 5.2 and 5.3, and the interface specification, section 6.3)"

# Static status levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_path.u_align0.locked_q", "u_rx_path.u_align1.locked_q", "u_rx_path.u_frame.locked_q"]
stages = 2
reason = "header and frame lock are levels read only through PORT_STATUS (specification, section 5.3)"

# Alive levels: each side's reset synchronizer output, which clears without a clock
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage_q[1]", "u_rx_reset_sync.stage_q[1]", "u_tx_reset_sync.stage_q[1]"]
stages = 2
reason = "each FIFO side sends its synchronized reset to the other as its alive level (specification, section 5.3)"

# FIFO storage, read under the synchronized write pointer
[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.u_fifo.g_entry[*].entry_q"]
to     = ["u_tx_path.data_q", "u_tx_path.domain_q", "u_tx_path.word_q"]
reason = "transmit FIFO words are held until the read side sees the write pointer that covers them"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.u_fifo.g_entry[*].entry_q"]
to     = ["u_ingress.ig_domain", "u_ingress.ig_port", "u_ingress.ig_word"]
reason = "receive FIFO words are held until the read side sees the write pointer that covers them"

# Raw resets into the reset synchronizers of their domains
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage_q", "u_rx_reset_sync.stage_q", "u_tx_reset_sync.stage_q"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through each domain's reset synchronizer (specification, section 12.1)"

[[crossing]]
scheme = "reset"
from   = ["link_rst_n"]
to     = ["u_rx_reset_sync.stage_q", "u_tx_reset_sync.stage_q"]
modes  = ["func"]
reason = "link_rst_n resets the link side alone, released through the rx and tx reset synchronizers (specification, section 12.1)"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "link_rst_n"]
to     = ["u_core_reset_sync.stage_q", "u_rx_reset_sync.stage_q", "u_tx_reset_sync.stage_q"]
modes  = ["shift"]
reason = "in shift mode the resets are held high and the synchronizers release on scan_clk (integration notes, section 4)"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]",
          "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
          "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
          "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
          "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
          "reg_wdata[31]"]
reason = "PORT_CTRL bit 0 is the only writable port register bit, so the other write data bits are ignored (interface specification, section 6.3)"
