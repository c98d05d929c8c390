# ----------------------------------------------------------------------------
# setup.tcl: port partition names and run settings
# ----------------------------------------------------------------------------
source flow/common/stage.tcl

set design nr_port
set build_dir build/nr_port
set sdc_file constraints/nr_port.func.sdc

set_thread_count 4
