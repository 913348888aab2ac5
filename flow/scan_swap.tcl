# ------------------------------------------------------------------------------
# scan_swap.tcl : plain flops become scan flops in place
# ------------------------------------------------------------------------------

# Each plain flop is rebuilt as its scan twin under the same name and on the
# same nets, with SE on scan_en and SI left open for stitching. The reset
# synchronizers use a flop with asynchronous clear, which has no twin and is
# left out.
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_swapped 0

foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $plain]]
  set name [$inst getName]

  set pin_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pin_nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pin_nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr scan_swapped
}

puts "Scan flops: $scan_swapped"
