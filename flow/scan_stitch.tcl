# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by flop location
# ------------------------------------------------------------------------------

# Chain i of scan_plan names its clock, where it starts and ends and whether
# a lockup latch closes it. The flops of one clock are divided among that
# clock's chains in bands of rising y, and each band is walked in columns
# along the chain's direction, up one column and down the next.

source flow/net_walk.tcl

# ==============================================================================
# Flops by clock
# ==============================================================================

# The clock port behind each flop, through clock gates and buffers
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [source_port [[$inst findITerm CLK] getNet] {clock_gates buffers}] $inst
  }
}
dict for {clock flops} $flops_by_clock {
  puts "Scan flops on [expr {$clock eq {} ? {no clock} : $clock}]: [llength $flops]"
}
if {[dict exists $flops_by_clock ""]} {
  error "scan flops whose clock could not be traced to a port"
}

# ==============================================================================
# Order
# ==============================================================================

# Columns are as wide as makes the vertical and horizontal runs of a band
# about equal: sqrt(3 x band area / flops)
proc band_order {flops direction} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set column [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set x_min  [tcl::mathfunc::min {*}$xs]

  set keyed {}
  foreach flop $flops x $xs y $ys {
    set index [expr {int(($x - $x_min) / $column)}]
    if {$direction eq "east_to_west"} {
      set index [expr {-$index}]
    }
    set rise [expr {($index % 2) == 0 ? $y : -$y}]
    lappend keyed [list $index $rise $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# ==============================================================================
# Stitching
# ==============================================================================

# An end is a port or an instance pin; a port keeps its bterm and takes the
# chain's last net, and its old driver (a tie cell) is removed
proc join_end {net end} {
  global block
  set port [$block findBTerm $end]
  if {$port ne "NULL"} {
    set old [$port getNet]
    if {$old ne "NULL" && $old ne $net} {
      foreach pin [$old getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
      }
      $port disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      } else {
        # A net that stays inside the chain gives up the port's name, or a
        # netlist written from the layout shows the port with two drivers
        $old rename "scan_feed_[string map {[ _ ] {}} $end]"
      }
    }
    $port connect $net
    return
  }
  lassign [split $end /] inst_name pin
  [[$block findInst $inst_name] findITerm $pin] connect $net
}

proc start_net {start} {
  global block
  set port [$block findBTerm $start]
  if {$port ne "NULL"} {
    return [$port getNet]
  }
  lassign [split $start /] inst_name pin
  output_net [$block findInst $inst_name] $pin
}

set db [ord::get_db]
set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tcell\tclock"

# Bands of rising y, one for each chain of a clock
set bands [dict create]
foreach clock [dict keys $flops_by_clock] {
  set chains [lsearch -all -index 0 $scan_plan $clock]
  if {![llength $chains]} {
    error "scan flops on $clock, which no chain of scan_plan takes"
  }
  set by_y [lsort -real -index 0 [lmap flop [dict get $flops_by_clock $clock] {list [lindex [inst_centre $flop] 1] $flop}]]
  set per_chain [expr {double([llength $by_y]) / [llength $chains]}]
  set band 0
  foreach chain_index $chains {
    set first [expr {int(round($band * $per_chain))}]
    set last  [expr {int(round(($band + 1) * $per_chain)) - 1}]
    dict set bands $chain_index [lmap entry [lrange $by_y $first $last] {lindex $entry 1}]
    incr band
  }
}

set chain_index 0
foreach chain $scan_plan {
  lassign $chain clock start end direction lockup
  set order [band_order [dict get $bands $chain_index] $direction]

  # A synchronizer's first stage never ends a chain
  foreach pattern $scan_never_last {
    if {[llength $order] > 1 && [string match $pattern [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
  }

  set net [start_net $start]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
    puts $chain_file "$chain_index\t[incr position]\t[$flop getName]\t[[$flop getMaster] getName]\t$clock"
  }

  # The latch hangs on the main tree, not behind the last flop's gate, so that
  # it opens near the mean arrival that the scan_out budget counts from
  if {$lockup} {
    set tail [lindex $order end]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$chain_index"]
    lassign [inst_centre $tail] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
    set net [odb::dbNet_create $block "scan_lockup_${chain_index}_q"]
    [$latch findITerm Q] connect $net
    puts $chain_file "$chain_index\t[incr position]\t[$latch getName]\t$lockup_latch\t$clock"
  }
  join_end $net $end
  puts "Chain $chain_index on $clock: $position cells from $start to $end"
  incr chain_index
}
close $chain_file
