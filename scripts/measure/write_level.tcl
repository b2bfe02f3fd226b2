foreach name {DB LIBS OUT_NETLIST OUT_SPEF PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL write_level: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(DB) $::env(LIBS)] {
  if { ![file readable $file] } {
    puts "FAIL write_level: cannot read $file"
    exit 1
  }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# Physical-only masters have no Liberty view, so they stay out of the
# netlist, as in sign-off's own export.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(OUT_NETLIST)] [file dirname $::env(OUT_SPEF)]
write_verilog -remove_cells $physical $::env(OUT_NETLIST)

# WIRE PARASITICS
# The platform's layer and wire figures, as the flow's placement reports use.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
puts "wrote $::env(OUT_NETLIST) and $::env(OUT_SPEF) from $::env(DB)"
