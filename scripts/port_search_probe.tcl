# ----------------------------------------------------------------------------
# port_search_probe.tcl: time single path searches from and to the top's ports
# ----------------------------------------------------------------------------
# A diagnostic, not a check: it judges nothing and only prints times. It loads
# a sign-off output folder of the top (its layout database and SS parasitics),
# the SS libraries and the partition's SS timing view, applies the functional
# constraints with every clock propagated, times one full update, and then
# times one search from each of about 60 ports spread over the sorted port
# list (from an input, to an output).
#
#   cd <project root of the run>
#   PROBE_RUN=<sign-off folder>/elazig_nr PROBE_PARTLIB=<views>/nr_port_SS.lib \
#     openroad -no_splash -no_init -threads 1 -exit scripts/port_search_probe.tcl
# ----------------------------------------------------------------------------
set run $::env(PROBE_RUN)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $nldm/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*]] {
  read_liberty $lib
}
foreach lib {fakeregfile_128x64.lib fakeram7_256x32.lib} {
  read_liberty $nldm/$lib
}
read_liberty $::env(PROBE_PARTLIB)
read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/elazig_nr.func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set start [clock milliseconds]
report_worst_slack -max
puts "full update: [expr {[clock milliseconds] - $start}] ms"

set outputs {}
foreach port [all_outputs] {
  dict set outputs [get_full_name $port] 1
}
set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
puts "ports: [llength $ports]"
set step [expr {max(1, [llength $ports] / 60)}]
for {set at 0} {$at < [llength $ports]} {incr at $step} {
  set name [lindex $ports $at]
  set option [expr {[dict exists $outputs $name] ? "-to" : "-from"}]
  set start [clock milliseconds]
  set found [llength [find_timing_paths -path_delay min_max $option [get_ports $name]]]
  puts "port $name $option paths $found ms [expr {[clock milliseconds] - $start}]"
}
