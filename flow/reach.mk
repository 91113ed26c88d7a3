# reach of a repeated wire in one cycle at SS, from the libraries and the
# layer rc alone
REACH_THREADS := 4
reach_pnr = $(subst -threads $(THREADS),-threads $(REACH_THREADS),$(PNR))

.PHONY: wire-reach
wire-reach:
	mkdir -p build/reach && rm -f build/reach/wire_reach.rpt
	OUTPUT=build/reach $(reach_pnr) scripts/wire_reach.tcl 2>&1 | tee build/reach/wire_reach.log
	sed -n '/^best spacing/,$$p' build/reach/wire_reach.rpt
