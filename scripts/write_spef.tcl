source flow/common/platform.tcl

read_db $::env(INPUT_DB)

# The platform's rules hold one process corner, so one SPEF serves every
# timing corner. Rules with more models would need a SPEF for each, so they
# stop the run here.
set rules $platform_dir/rcx_patterns.rules
set file [open $rules]
set text [read $file]
close $file
if {![regexp -line {^DensityRate\s+(\d+)} $text -> models]} {
  error "spef: no DensityRate line in $rules"
}
if {$models != 1} {
  error "spef: $rules holds $models process corners, and this script writes one"
}

extract_parasitics -ext_model_file $rules
write_spef $::env(OUTPUT)
