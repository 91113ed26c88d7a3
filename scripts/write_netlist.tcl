source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# physical cells carry no logic, and the cell models have no Vt copies of them
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT)
