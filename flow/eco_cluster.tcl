# ------------------------------------------------------------------------------
# eco_cluster.tcl : functional ECO on the routed cluster
# ------------------------------------------------------------------------------

set stage_input      $::env(ECO_START)
set clock_tree_built 1
source flow/load.tcl
source flow/net_walk.tcl
source $::env(ECO_CONES)

set_routing_layers -signal $signal_layers -clock $clock_layers
set eco_log [open $report_dir/eco_changes.tsv w]

# ==============================================================================
# Frozen cells
# ==============================================================================

# Every cell of the start stays where it is: legalization and repair move
# only the cells that this stage adds
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set frozen_cells $inst 1
  }
}
set frozen_nets [dict create]
foreach net [$block getNets] {
  dict set frozen_nets $net 1
}

proc is_fill {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

# ==============================================================================
# Copied cones
# ==============================================================================

global_route -start_incremental

proc layout_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
    }
    register - macro {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO leaf $name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]

      # An input port meets logic only through its port buffer, so a new
      # load joins the buffer's output
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
              set net [$iterm getNet]
            }
          }
        }
      }
    }
  }
  if {$net eq "NULL"} {
    error "ECO leaf $reference has no net in the layout"
  }
  return $net
}

set touched [dict create]
foreach name $eco_nets {
  dict set touched [odb::dbNet_create $block $name] 1
}

# A new register is built as its plain flop's scan twin, as the start's
# flops are, and joins a scan chain below
set added {}
set added_cells [dict create]
set new_registers {}
foreach entry $eco_cells {
  lassign $entry name master_name kind
  if {$kind eq "register"} {
    if {![dict exists $scan_twins $master_name]} {
      error "new register $name is a $master_name, which has no scan twin"
    }
    set master_name [dict get $scan_twins $master_name]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  dict set added_cells $inst 1
  if {$kind eq "register"} {
    lappend new_registers $inst
  }
  puts $eco_log "added\t$name\t$master_name\t$kind"
}

foreach entry $eco_pins {
  lassign $entry name pin reference
  set net [layout_net $reference]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set touched $net 1
}

# Endpoints of the start move to their new cones; what drove them before is
# swept below once nothing reads it
foreach entry $eco_sinks {
  lassign $entry owner pin reference
  set net [layout_net $reference]
  if {$owner eq "port"} {
    set bterm [$block findBTerm $pin]
    dict set touched [$bterm getNet] 1
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[$block findInst $owner] findITerm $pin]
    dict set touched [$iterm getNet] 1
    $iterm disconnect
    $iterm connect $net
  }
  dict set touched $net 1
  puts $eco_log "moved\t$owner/$pin\t[$net getName]"
}

# ==============================================================================
# Dead logic
# ==============================================================================

# A gate of the start whose outputs nobody reads any more is taken out, and
# its inputs are looked at again; registers, macros and ties of the start stay
proc readers {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set queue [dict keys $touched]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[$net isSpecial] || [readers $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![dict exists $frozen_cells $inst] || [$master isSequential] || [$master getType] ne "CORE"
        || [string match TIE* [$master getName]] || ![$iterm isOutputSignal]} {
      continue
    }
    set busy 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [readers [$output getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net ne "NULL" && ![$input_net isSpecial]} {
        dict set touched $input_net 1
        lappend queue $input_net
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    puts $eco_log "removed\t[$inst getName]\t[$master getName]"
    dict unset frozen_cells $inst
    odb::dbInst_destroy $inst
  }
}

# Nets left without pins go with their wires
set dead_nets 0
foreach net [dict keys $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net
    odb::dbNet_destroy $net
    incr dead_nets
  }
}

# ==============================================================================
# Places of the new cells
# ==============================================================================

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_centre [$iterm getInst]]
  }
  list $x $y
}

# Each new cell goes to the mean of the centroids of its nets' other pins.
# Pins of the start are fixed; new cells follow one another over a few
# rounds. Nets of more than 40 pins pull no more than the others.
set location [dict create]
set fixed_sum {0 0 0}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[dict exists $frozen_cells [$other getInst]]} {
        lassign [pin_location $other] x y
        lassign $fixed_sum sx sy count
        set fixed_sum [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
      }
    }
  }
}
lassign $fixed_sum sx sy count
set centre [list [expr {$sx / max($count, 1)}] [expr {$sy / max($count, 1)}]]
foreach inst $added {
  dict set location $inst $centre
}

proc net_centroid {net self} {
  global location
  set sx 0.0
  set sy 0.0
  set count 0
  set pins [$net getITerms]
  if {[llength $pins] > 40} {
    set pins [lrange $pins 0 39]
  }
  foreach other $pins {
    set inst [$other getInst]
    if {$inst eq $self} {
      continue
    }
    if {[dict exists $location $inst]} {
      lassign [dict get $location $inst] x y
    } else {
      lassign [pin_location $other] x y
    }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sx / $count}] [expr {$sy / $count}]
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set point [net_centroid $net $inst]
      if {[llength $point]} {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
        incr count
      }
    }
    if {$count} {
      dict set location $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
}

# Fill within 4 um of each new cell makes room for it and for the
# repair buffers that may follow; legalization then takes the nearest sites
set fill_window [expr {round(4.0 / $site_width) * [ord::microns_to_dbu $site_width]}]
set fill_by_bin [dict create]
set bin_size [ord::microns_to_dbu 5.0]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    dict lappend fill_by_bin [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]] $inst
  }
}
set fill_removed 0
foreach inst $added {
  lassign [dict get $location $inst] x y
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  for {set bx [expr {($x - $fill_window) / $bin_size}]} {$bx <= ($x + $fill_window) / $bin_size} {incr bx} {
    for {set by [expr {($y - $fill_window) / $bin_size}]} {$by <= ($y + $fill_window) / $bin_size} {incr by} {
      if {![dict exists $fill_by_bin [list $bx $by]]} {
        continue
      }
      set kept {}
      foreach fill [dict get $fill_by_bin [list $bx $by]] {
        set box [$fill getBBox]
        if {abs([$box xMin] - $x) <= $fill_window && abs([$box yMin] - $y) <= $fill_window} {
          odb::dbInst_destroy $fill
          incr fill_removed
        } else {
          lappend kept $fill
        }
      }
      dict set fill_by_bin [list $bx $by] $kept
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "ECO: $fill_removed fill cells removed around [llength $added] new cells"

detailed_placement
check_placement -verbose

# ==============================================================================
# Clock leaves
# ==============================================================================

# The clock source of a leaf net, through buffers and inverters: a port, or a
# clock gate by name
proc clock_source {net} {
  lassign [walk_back $net {buffers inverters}] kind object
  if {$kind eq "port"} {
    return [list port [$object getName]]
  }
  if {$kind eq "pin" && [string match ICG* [[[$object getInst] getMaster] getName]]} {
    return [list register [[$object getInst] getName] GCLK]
  }
  return {}
}

# Leaf nets: driven by a clock buffer, and clocking registers of the start
# and nothing else
set leaves [dict create]
set branches [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE" || ![dict exists $frozen_cells $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[dict exists $leaves $net] || [dict exists $branches $net]} {
    continue
  }
  # A net that also feeds a further clock buffer sits a level above the
  # leaves, and its registers see an earlier edge than the leaves' do
  set branch 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set branch 1
    }
  }
  if {$branch} {
    dict set branches $net 1
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      dict set leaves $net [list [clock_source $net] [pin_location $pin]]
    }
  }
}

# Each new register takes the nearest leaf of its own clock, at most four to
# a leaf so that no leaf buffer gains much load
set leaf_loads [dict create]
set clock_joins {}
foreach entry $eco_clocks {
  lassign $entry name pin reference
  set reference [list {*}$reference]
  set inst [$block findInst $name]
  lassign [pin_location [$inst findITerm $pin]] x y
  set best ""
  set best_distance 1e30
  dict for {net found} $leaves {
    lassign $found source point
    if {$source ne $reference} {
      continue
    }
    if {[dict exists $leaf_loads $net] && [dict get $leaf_loads $net] >= 4} {
      continue
    }
    lassign $point lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf of $reference for $name"
  }
  [$inst findITerm $pin] connect $best
  dict incr leaf_loads $best
  dict set touched $best 1
  lappend clock_joins [list $name [$best getName] [ord::dbu_to_microns $best_distance]]
  puts $eco_log [format "clock\t%s\t%s\t%.1f um" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ==============================================================================
# Scan chains
# ==============================================================================

# The new registers join release 1.0's chains, whose record the start's
# build wrote. Those of one clock go in as one run, between two adjacent
# flops of the cluster's own part of a chain of that clock, so that the tile
# runs of chains 0 to 3 stay whole and no chain's ends change. The run is
# ordered nearest neighbour first from its west end, and the link that it
# replaces is the one that lengthens the chain least.

proc cell_distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# The cell whose output reaches a scan input, through the buffers and
# delay cells of hold repair
proc scan_feeder {net} {
  lassign [walk_back $net {buffers delay_cells}] kind pin
  if {$kind ne "pin"} {
    return ""
  }
  $pin getInst
}

# Release 1.0's record: chain, position, instance, cell and clock by tab
set start_record [file join [file dirname $::env(ECO_START)] scan_chains.tsv]
set stream [open $start_record]
set record_lines [split [string trim [read $stream]] \n]
close $stream
set record_header [lindex $record_lines 0]
if {[lrange [split $record_header \t] 0 2] ne {chain position instance}} {
  error "$start_record does not start with the columns chain, position, instance"
}
set chain_rows [dict create]
set chain_clock [dict create]
foreach line [lrange $record_lines 1 end] {
  set words [split $line \t]
  lassign $words chain position name
  dict lappend chain_rows $chain [list $position {*}$words]
  dict set chain_clock $chain [lindex $words 4]
}
dict for {chain rows} $chain_rows {
  dict set chain_rows $chain [lmap row [lsort -integer -index 0 $rows] {lrange $row 1 end}]
}

# Groups of new registers by clock port
set scan_groups [dict create]
foreach inst $new_registers {
  set root [source_port [[$inst findITerm CLK] getNet] {buffers inverters clock_gates}]
  if {$root eq ""} {
    error "new register [$inst getName] has a clock that could not be traced to a port"
  }
  dict lappend scan_groups $root $inst
}

set scan_entry_nets {}
set scan_links {}
dict for {root group} $scan_groups {
  # Nearest-neighbour run from the group's west end
  set first [lindex [lsort -integer -index 1 [lmap inst $group {list $inst [lindex [inst_centre $inst] 0]}]] 0 0]
  set run [list $first]
  set left [lsearch -all -inline -not -exact $group $first]
  while {[llength $left]} {
    set best ""
    set best_distance 1e30
    foreach inst $left {
      set distance [cell_distance [lindex $run end] $inst]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend run $best
    set left [lsearch -all -inline -not -exact $left $best]
  }

  # The link of this clock that the run lengthens least, in either direction
  set best {}
  set best_cost 1e30
  dict for {chain rows} $chain_rows {
    if {[dict get $chain_clock $chain] ne $root} {
      continue
    }
    for {set index 0} {$index + 1 < [llength $rows]} {incr index} {
      set from [$block findInst [lindex $rows $index 2]]
      set to   [$block findInst [lindex $rows [expr {$index + 1}] 2]]
      if {$from eq "NULL" || $to eq "NULL"
          || ![string match SDF* [[$from getMaster] getName]] || ![string match SDF* [[$to getMaster] getName]]
          || [scan_feeder [[$to findITerm SI] getNet]] ne $from} {
        continue
      }
      set base [cell_distance $from $to]
      foreach ordered [list $run [lreverse $run]] {
        set cost [expr {[cell_distance $from [lindex $ordered 0]] + [cell_distance [lindex $ordered end] $to] - $base}]
        if {$cost < $best_cost} {
          set best [list $chain $index $from $to $ordered]
          set best_cost $cost
        }
      }
    }
  }
  if {![llength $best]} {
    error "no link of a $root chain in $start_record takes the new registers"
  }
  lassign $best chain index from to ordered

  # from -> run -> to, the run taking the net that fed to.SI with any hold
  # buffers on it
  set net [[$to findITerm SI] getNet]
  lappend scan_entry_nets $net
  dict set touched $net 1
  [$to findITerm SI] disconnect
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    dict set touched $net 1
  }
  [$to findITerm SI] connect $net

  set rows [dict get $chain_rows $chain]
  set inserted [lmap inst $ordered {list $chain 0 [$inst getName] [[$inst getMaster] getName] $root}]
  dict set chain_rows $chain [linsert $rows [expr {$index + 1}] {*}$inserted]
  foreach inst $ordered {
    lappend scan_links [list [$inst getName] $chain]
  }
  puts [format "ECO: %d new %s registers in chain %s between %s and %s, %.1f um longer" \
    [llength $ordered] $root $chain [$from getName] [$to getName] [ord::dbu_to_microns [expr {int($best_cost)}]]]
}

# Scan enable: each new register takes the enable net of the nearest scan
# flop of the start, at most four to a net. On release 1.1's layout the 98
# new pins joined 31 nets, whose worst slew at SS rose from 47 to 77 ps
# (limit 320 ps). scan_en's one-period bound kept at least 340 ps of slack
# at their pins.
set enable_points {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells $inst] && [string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      lappend enable_points [list $inst $net]
    }
  }
}
set enable_loads [dict create]
foreach inst $new_registers {
  set best ""
  set best_distance 1e30
  foreach point $enable_points {
    lassign $point other net
    if {[dict exists $enable_loads $net] && [dict get $enable_loads $net] >= 4} {
      continue
    }
    set distance [cell_distance $inst $other]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan enable net for [$inst getName]"
  }
  [$inst findITerm SE] connect $best
  dict incr enable_loads $best
  dict set touched $best 1
}

# The chains with the new registers, renumbered, in the start's format
set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file $record_header
foreach chain [lsort -integer [dict keys $chain_rows]] {
  set position 0
  foreach row [dict get $chain_rows $chain] {
    puts $chain_file [join [lreplace $row 1 1 [incr position]] \t]
  }
}
close $chain_file

# ==============================================================================
# Global route of the touched nets
# ==============================================================================

global_connect
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ==============================================================================
# Repair of the new nets
# ==============================================================================

# The start's cells and nets are held, so slew and hold repair can change
# only what this stage added
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $frozen_nets $net] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

set instances_before [llength [$block getInsts]]
global_route -start_incremental
estimate_parasitics -global_routing
repair_design

# Setup on the new cells' paths: the new registers are scan flops, slower
# from clock to output than the plain flops that synthesis timed
repair_timing -setup -setup_margin $setup_margin

# A chain's entry net is the start's, but the hold of the new scan link that
# it feeds is the ECO's to repair, with a buffer before that pin alone
foreach net $scan_entry_nets {
  $net setDoNotTouch 0
}
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells $inst] && ![dict exists $added_cells $inst] && ![is_fill $inst]} {
    lappend added $inst
    dict set added_cells $inst 1
    puts $eco_log "repair\t[$inst getName]\t[[$inst getMaster] getName]"
  }
}

# ==============================================================================
# Detailed route
# ==============================================================================

# Nets without wires are routed; a pin that the router finds no access to
# has its net's wires taken off as well, and the route runs again
set rerouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend rerouted [$net getName]
  }
}
puts "ECO: [llength $rerouted] nets go to the router"
for {set attempt 1} {1} {incr attempt} {
  if {![catch {
    detailed_route \
      -output_drc      $report_dir/eco_route_drc.rpt \
      -droute_end_iter $route_iterations \
      -verbose         1
  } message]} {
    break
  }
  if {$attempt > 2 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  foreach name [regexp -all -inline {[^ ]+} [lindex [split $message \n] 0]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted $name
    }
  }
}
set violations [detailed_route_num_drvs]
check_antennas -report_file $report_dir/eco_antennas.txt

# ==============================================================================
# Fill and supplies
# ==============================================================================

filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ==============================================================================
# Hand-off
# ==============================================================================

set out_dir $build_dir
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
read_spef  $out_dir/final.spef
drt::check_drc -output_file $report_dir/eco_final_drc.rpt
set drc_stream [open $report_dir/eco_final_drc.rpt]
set drc_markers [regexp -all -line {^violation type} [read $drc_stream]]
close $drc_stream

set cells_now 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    incr cells_now
  }
}
stage_report eco_final [list \
  "DRC"      $drc_markers \
  "Added"    [llength $added] \
  "Removed"  [llength $removed] \
  "Rerouted" [llength [lsort -unique $rerouted]] \
  "Fill out" $fill_removed]
close $eco_log

# New registers and the chains that they joined
set register_list [open $report_dir/eco_registers.tsv w]
foreach link $scan_links {
  lassign $link name chain
  puts $register_list "$name\t[[[$block findInst $name] getMaster] getName]\t$chain"
}
close $register_list

# Cells that the ECO adds, for the picture
set added_list [open $build_dir/added.txt w]
foreach inst $added {
  puts $added_list [$inst getName]
}
close $added_list

# Cells of the start that the ECO takes out, for the frozen comparison
set removed_list [open $build_dir/removed.txt w]
foreach entry $removed {
  puts $removed_list [lindex $entry 0]
}
close $removed_list

set joins [open $report_dir/eco_clock_joins.tsv w]
foreach join $clock_joins {
  puts $joins [join $join \t]
}
close $joins

write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out_dir/final.v
write_sdc     $out_dir/final.sdc
