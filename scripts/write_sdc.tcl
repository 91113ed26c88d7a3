source flow/common/load.tcl

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the parasitics are in and then written
# with that arrival's reference pin.
read_spef $::env(SPEF)
read_sdc_against_tree
write_sdc -no_timestamp $::env(OUTPUT)
