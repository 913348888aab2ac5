# ------------------------------------------------------------------------------
# scan_order.tcl : scan chains ordered by clock leaf
# ------------------------------------------------------------------------------

# Placement stitched the chains by location, before the clock tree existed.
# Each chain is stitched again here: the flops of one clock are grouped by
# the leaf net that clocks them, the chains of that clock take the leaves in
# bands of rising y with their lengths unchanged, and each chain runs leaf by
# leaf. A link inside a leaf needs no hold delay; a link between leaves is
# placed where the capturing leaf is clocked no later than the launching one,
# as far as the order along the chain allows.

source flow/net_walk.tcl

# ==============================================================================
# Clock arrivals
# ==============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Earliest arrival at FF, where hold is decided
proc clock_arrival {inst} {
  get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise
}

# ==============================================================================
# Present chains
# ==============================================================================

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# Repair may have buffered a link, with buffers or pairs of inverters, and
# a flop that also drives a tree of loads may reach the next one through it
proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master] || [string match *INV* $master]}
}

# The net on which a chain point drives: a port's net, or an instance pin's
proc point_net {point} {
  global block
  set port [$block findBTerm $point]
  if {$port ne "NULL"} {
    return [$port getNet]
  }
  lassign [split $point /] inst_name pin
  [[$block findInst $inst_name] findITerm $pin] getNet
}

# The scan input pins that a net reaches through buffers
proc scan_inputs {net} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal]} {
      continue
    }
    if {[is_scan_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found $pin
    } elseif {[passes_through $inst]} {
      lappend found {*}[scan_inputs [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# The pin that takes a chain's last bit: walking back from the end through
# buffers and the lockup latch, as long as each serves the chain alone, the
# input whose driver is a scan flop or a cell that also drives other loads
proc chain_end_pin {end} {
  set net [point_net $end]
  set last_input ""
  while {$net ne "NULL"} {
    set driver [driver_pin $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {[is_scan_flop $inst] || ($last_input ne "" && $loads > 1)} {
      return $last_input
    }
    set input [expr {[passes_through $inst] ? [$inst findITerm A] : [$inst findITerm D]}]
    if {$input eq "NULL"} {
      break
    }
    set last_input $input
    set net [$input getNet]
  }
  error "chain end $end is not driven through its own cells by a scan flop"
}

set chains {}
foreach chain $scan_plan {
  lassign $chain clock start end direction lockup
  set flops {}
  set net [point_net $start]
  set start_net ""
  while 1 {
    set inputs [scan_inputs $net]
    if {[llength $inputs] > 1} {
      error "a link of the chain from $start reaches [llength $inputs] scan inputs"
    }
    if {![llength $inputs]} {
      break
    }
    set pin [lindex $inputs 0]
    if {$start_net eq ""} {
      set start_net [$pin getNet]
    }
    set flop [$pin getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend chains [dict create clock $clock start_net $start_net end_pin [chain_end_pin $end] \
    direction $direction flops $flops]
}

set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [is_scan_flop $inst]
}
set chained [tcl::mathop::+ {*}[lmap chain $chains {llength [dict get $chain flops]}]]
if {$chained != $scan_flops} {
  error "the chains hold $chained of the $scan_flops scan flops"
}

# ==============================================================================
# Leaves
# ==============================================================================

# Each chain keeps its length and the band of y that placement gave it
set leaves [dict create]
set arrival [dict create]
foreach chain $chains {
  set clock [dict get $chain clock]
  foreach flop [dict get $chain flops] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    set flops {}
    if {[dict exists $leaves $clock $leaf]} {
      set flops [dict get $leaves $clock $leaf]
    }
    dict set leaves $clock $leaf [linsert $flops end $flop]
    dict set arrival $flop [clock_arrival $flop]
  }
}

proc leaf_centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [inst_centre $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

proc leaf_arrival {flops} {
  global arrival
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [dict get $arrival $flop]}]
  }
  expr {$sum / [llength $flops]}
}

# ==============================================================================
# Leaves of each chain
# ==============================================================================

# A leaf that a band boundary cuts is split between two chains
proc chain_leaves {leaf_dict lengths} {
  set by_y {}
  dict for {leaf flops} $leaf_dict {
    lappend by_y [list [lindex [leaf_centre $flops] 1] $leaf $flops]
  }
  set queue {}
  foreach entry [lsort -real -index 0 $by_y] {
    lassign $entry y leaf flops
    set ordered [lsort -command {apply {{a b} {
      expr {[lindex [inst_centre $a] 1] < [lindex [inst_centre $b] 1] ? -1 : 1}
    }}} $flops]
    foreach flop $ordered {
      lappend queue [list $leaf $flop]
    }
  }
  set parts {}
  set first 0
  foreach length $lengths {
    set part [dict create]
    foreach entry [lrange $queue $first [expr {$first + $length - 1}]] {
      dict lappend part {*}$entry
    }
    lappend parts $part
    incr first $length
  }
  return $parts
}

# ==============================================================================
# Order inside a chain
# ==============================================================================

# Hold cost of a link, in um of wire: 2 um for each ps that the capturing
# leaf is clocked after the launching one
set skew_weight 2.0
set dbu_per_um  [$block getDbUnitsPerMicron]

proc join_cost {from to} {
  global skew_weight dbu_per_um
  lassign [dict get $from centre] from_x from_y
  lassign [dict get $to centre] to_x to_y
  set late [expr {max(0.0, [dict get $to arrival] - [dict get $from arrival])}]
  expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu_per_um + $skew_weight * $late}
}

# Leaves walk in columns along the chain's direction, up one and down the
# next, with columns wide enough for about three leaves
proc leaf_order {part direction} {
  set records {}
  dict for {leaf flops} $part {
    lappend records [dict create leaf $leaf flops $flops centre [leaf_centre $flops] arrival [leaf_arrival $flops]]
  }
  set xs [lmap record $records {lindex [dict get $record centre] 0}]
  set ys [lmap record $records {lindex [dict get $record centre] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set column [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $records]))}]
  set x_min  [tcl::mathfunc::min {*}$xs]
  set keyed {}
  foreach record $records x $xs y $ys {
    set index [expr {int(($x - $x_min) / $column)}]
    if {$direction eq "east_to_west"} {
      set index [expr {-$index}]
    }
    lappend keyed [list $index [expr {($index % 2) == 0 ? $y : -$y}] $record]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

  # Neighbours in the walk swap places where that lowers the cost of the
  # three joins around them
  set count [llength $order]
  for {set pass 0} {$pass < 8} {incr pass} {
    set swapped 0
    for {set index 1} {$index < $count - 2} {incr index} {
      lassign [lrange $order [expr {$index - 1}] [expr {$index + 2}]] before first second after
      set kept [expr {[join_cost $before $first] + [join_cost $first $second] + [join_cost $second $after]}]
      set swap [expr {[join_cost $before $second] + [join_cost $second $first] + [join_cost $first $after]}]
      if {$swap < $kept - 0.01} {
        lset order $index $second
        lset order [expr {$index + 1}] $first
        incr swapped
      }
    }
    if {!$swapped} {
      break
    }
  }
  return $order
}

# Inside a leaf, each flop is followed by the nearest one left
proc flop_order {flops entry} {
  set left $flops
  set order {}
  lassign $entry x y
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $left {
      lassign [inst_centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order $flop
    set left [lreplace $left $best $best]
    lassign [inst_centre $flop] x y
  }
  return $order
}

# ==============================================================================
# Stitching
# ==============================================================================

proc link {from_net pin} {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $from_net
}

set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tcell\tclock"

set clocks [lsort -unique [lmap chain $chains {dict get $chain clock}]]
set links_inside 0
set links_between 0
set late_joins 0
foreach clock $clocks {
  set indices [lsearch -all -index 1 [lmap chain $chains {list x [dict get $chain clock]}] $clock]
  set lengths [lmap index $indices {llength [dict get [lindex $chains $index] flops]}]
  set parts [chain_leaves [dict get $leaves $clock] $lengths]

  foreach index $indices part $parts {
    set chain [lindex $chains $index]
    set net [dict get $chain start_net]
    set entry [inst_centre [lindex [dict get $chain flops] 0]]
    set order {}
    set previous ""
    foreach record [leaf_order $part [dict get $chain direction]] {
      if {$previous ne "" && [dict get $record arrival] > [dict get $previous arrival] + 10.0} {
        incr late_joins
      }
      set flops [flop_order [dict get $record flops] $entry]
      lappend order {*}$flops
      set entry [inst_centre [lindex $flops end]]
      incr links_inside [expr {[llength $flops] - 1}]
      set previous $record
    }
    incr links_between [expr {[llength $parts] > 0 ? [dict size $part] - 1 : 0}]

    # A synchronizer's first stage never ends a chain
    foreach pattern $scan_never_last {
      if {[llength $order] > 1 && [string match $pattern [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
      }
    }

    set position 0
    foreach flop $order {
      link $net [$flop findITerm SI]
      set net [output_net $flop QN]
      puts $chain_file "$index\t[incr position]\t[$flop getName]\t[[$flop getMaster] getName]\t$clock"
    }

    # The lockup latch stands beside the port buffer that it drives, so that
    # the half period behind it goes to the wire from the last flop
    set end_pin [dict get $chain end_pin]
    link $net $end_pin
    set end_inst [$end_pin getInst]
    if {[string match scan_lockup_* [$end_inst getName]]} {
      set port_buffer [lindex [lmap pin [[[$end_inst findITerm Q] getNet] getITerms] {
        expr {[$pin isInputSignal] ? [$pin getInst] : [continue]}
      }] 0]
      lassign [inst_centre [expr {$port_buffer ne "" ? $port_buffer : [lindex $order end]}]] x y
      $end_inst setLocation $x $y
      $end_inst setPlacementStatus PLACED
      puts $chain_file "$index\t[incr position]\t[$end_inst getName]\t[[$end_inst getMaster] getName]\t$clock"
    }
    puts "Chain $index on $clock: $position cells, [dict size $part] leaves"
  }
}
close $chain_file
puts "Scan links inside a leaf: $links_inside, between leaves: $links_between, to a leaf clocked over 10 ps later: $late_joins"

# Buffers and inverters of the old links that now drive nothing, and scan
# outputs that placement added for them
set removed 1
set removed_cells 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![passes_through $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  incr removed_cells $removed
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && [string match *_scan_out [$net getName]]} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}
puts "Buffers and inverters left without loads and removed: $removed_cells" 
