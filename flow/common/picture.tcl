source flow/common/platform.tcl
set level $::env(LEVEL)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# the grid is dropped from this copy, because it hides the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

set area {}
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
}
save_image -resolution $::env(RESOLUTION) {*}$area $::env(OUTPUT)
