# commands of the team's tools; the rest of the build names only these
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR_SETTINGS = tools/layout_settings.tcl
PNR = PNR_SETTINGS=$(PNR_SETTINGS) laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM = poppy
EQUIV = eqcheck

# repair after detailed routing, sourced by the route stage
ROUTE_REPAIR = tools/route_repair.tcl

# the ECO stage's repair on the routed database, in two passes
ECO_REPAIR = tools/eco_repair.tcl
ECO_AIM_REPAIR = tools/eco_aim_repair.tcl

# GDS from the routed database, sourced by the GDS stage
GDS_WRITER = tools/write_gds.tcl
