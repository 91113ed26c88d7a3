# routed database to GDS, with the cells' own layouts merged in
set options [list -tech $layer_technology -cells $layouts]
if {[llength $black_boxes] > 0} {
  lappend options -allow_empty "^([join $black_boxes |])\$"
}
if {[llength $blocks] > 0} {
  lappend options -blocks $blocks
}
write_gds {*}$options $::env(OUTPUT)
