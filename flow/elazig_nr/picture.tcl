# ----------------------------------------------------------------------------
# picture.tcl: layout picture of the placed top
# ----------------------------------------------------------------------------
source flow/common/stage.tcl

set def_file build/elazig_nr/place.def
set png_file doc/images/elazig_nr_placed.png
set partition_lef build/nr_port/views/nr_port.lef
foreach {name variable} {PICTURE_DEF def_file PICTURE_PNG png_file PARTITION_LEF partition_lef} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}

read_kit_lef
set platform $::env(FLOW_HOME)/platforms/asap7
foreach memory {fakeregfile_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$memory.lef
}
read_lef $partition_lef
read_def $def_file

# Supply wires hide the cells at this scale
file mkdir [file dirname $png_file]
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $png_file
