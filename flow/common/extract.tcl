source flow/common/load.tcl

# The routed design's wires, extracted by OpenROAD as sign-off extracts
# them: the layout tool's own extraction read the top's worst path 15 to
# 20 ps faster on the same layout (runs/top_signoff_3.rst). The via
# resistances are the platform's, set by load.tcl.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT).spef
