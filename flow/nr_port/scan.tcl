# ----------------------------------------------------------------------------
# scan.tcl: swap flops for their scan twins
# ----------------------------------------------------------------------------
# Every rising and falling edge flop becomes SDFH or SDFL of the same size and
# threshold voltage. Both keep the inverted output (QN = !D), so the logic
# after them is unchanged. The reset synchronizers' DFFASRHQN flops have no
# scan twin and stay. Until the chains are stitched, each scan input shares
# its flop's D net, so the flop holds its function whatever scan_en does.

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

global_connect
puts "scan: $swapped flops swapped"
