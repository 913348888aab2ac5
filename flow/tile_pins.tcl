# ------------------------------------------------------------------------------
# tile_pins.tcl : tile pins as frozen in the released abstract
# ------------------------------------------------------------------------------

# The tile is in use, so its pins keep the shapes of the release that froze
# them: chain pins in mirrored pairs on the west and east edges, feed,
# result, clock and reset pins on the south edge. flow/tile_pins.tsv holds
# them, written by scripts/pin_record.py from that release's abstract.
set pin_record [open flow/tile_pins.tsv]
set dbu [$block getDbUnitsPerMicron]
set placed {}
while {[gets $pin_record line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] name layer_name x_min y_min x_max y_max
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "the pin record names $name, which the tile does not have"
  }
  set layer [[$block getTech] findLayer $layer_name]
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
  $pin setPlacementStatus FIRM
  lappend placed $name
}
close $pin_record

foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni $placed} {
    error "the pin record has no shape for [$port getName]"
  }
}

# Chain pin pairs for the report
set chain_pin_report [open $report_dir/chain_pins.txt w]
foreach west [lsort -dictionary [lsearch -all -inline -regexp $placed {^(west_|scan_in)}]] {
  set east [string map {west_ east_ scan_in scan_out} $west]
  set box [lindex [[lindex [[$block findBTerm $west] getBPins] 0] getBoxes] 0]
  puts $chain_pin_report [format "%-24s %-24s %s %.3f" $west $east [[$box getTechLayer] getName] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $chain_pin_report
puts "Tile pins placed from the record: [llength $placed]"
