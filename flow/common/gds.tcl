source flow/common/load.tcl

# hardened blocks from their own GDS
set layouts $cell_layouts
foreach name $blocks {
  lappend layouts build/$name/final.gds
}

# The platform ships no layout of the SRAMs, so they stay black boxes drawn
# as their LEF pins. Any other cell without a layout stops the stream.
set black_boxes {}
foreach name $macro_masters {
  if {[file exists [macro_gds $name]]} {
    lappend layouts [macro_gds $name]
  } else {
    lappend black_boxes $name
  }
}

source $::env(GDS_WRITER)
