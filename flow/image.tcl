# ------------------------------------------------------------------------------
# image.tcl : picture of a finished layout
# ------------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# About 1,000 pixels along the longer side
set die [[ord::get_db_block] getDieArea]
set longest [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longest / 1000.0}] $::env(IMAGE_FILE)
