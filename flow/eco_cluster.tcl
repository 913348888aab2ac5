# ------------------------------------------------------------------------------
# eco_cluster.tcl : functional ECO on the routed cluster
# ------------------------------------------------------------------------------

set stage_input      $::env(ECO_START)
set clock_tree_built 1
source flow/load.tcl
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

set added {}
set added_cells [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name kind
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  dict set added_cells $inst 1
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
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list port [[lindex $ports 0] getName]]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list register [$driver getName] GCLK]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Leaf nets: driven by a clock buffer, and clocking registers of the start
set leaves [dict create]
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
  if {[dict exists $leaves $net]} {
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

# New registers stay off the scan chains, which keep every flop of the start
set unscanned [open $report_dir/eco_unscanned.txt w]
foreach entry $eco_cells {
  lassign $entry name master_name kind
  if {$kind eq "register"} {
    puts $unscanned "$name\t$master_name"
  }
}
close $unscanned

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
