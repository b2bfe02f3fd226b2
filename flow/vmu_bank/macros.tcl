source $::env(FLOW_SCRIPTS)/macro_rows.tcl

set block [ord::get_db_block]
set side [expr { [[$block getDieArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]

# DATA MACROS
# Data macro 2w + k[0] holds word k of way w. A load reads the two ways of
# one word, so macros 0 and 2 face each other across one channel and 1 and
# 3 across the other, and each way select sits between the pins that it
# reads. fakeram pins are all on the west edge: MY turns them east.
set data [macros_of fakeram_256x64]
if { [llength $data] != 4 } {
  utl::error FLW 920 "expected four fakeram_256x64 in the bank, found [llength $data]"
}
lassign [master_size [lindex $data 0]] data_width data_height
set edge 2.16
set backs 4.32
set channel [expr { ($side - 4 * $data_width - 2 * $edge - $backs) / 2.0 }]

# The band's height splits the rest of the square in proportion to the
# logic on either side: line buffers and L2 link north, the rest south.
set north_units [concat [module_instances bank_lines] [module_instances bank_link]]
set north_area [area_under $north_units]
set south_area [expr { [standard_cell_area] - $north_area }]
set free [expr { $side - $data_height }]
set south_share [expr { $south_area / ($north_area + $south_area) }]
set south_share [expr { min(max($south_share, 0.35), 0.65) }]
set band_y [expr { $free * $south_share }]

set x $edge
foreach {west east} [list [lindex $data 0] [lindex $data 2] [lindex $data 1] [lindex $data 3]] {
  put_macro $west $x $band_y MY
  put_macro $east [expr { $x + $data_width + $channel }] $band_y R0
  set x [expr { $x + 2 * $data_width + $channel + $backs }]
}

# TAG MACROS
# The two ways' tags face each other under the middle of the band, with
# the compare between their pins, halfway between the two way selects.
set tags [macros_of fakeram7_64x28]
if { [llength $tags] != 2 } {
  utl::error FLW 921 "expected two fakeram7_64x28 in the bank, found [llength $tags]"
}
lassign [master_size [lindex $tags 0]] tag_width tag_height
set compare 4.32
set tag_y [expr { $band_y - 2.16 - $tag_height }]
put_macro [lindex $tags 0] [expr { $side / 2.0 - $compare / 2.0 - $tag_width }] $tag_y MY
put_macro [lindex $tags 1] [expr { $side / 2.0 + $compare / 2.0 }] $tag_y R0

utl::info FLW 922 [format "bank macros: channel %.2f um, band at y %.2f um (south share %.2f)" \
  $channel $band_y $south_share]
