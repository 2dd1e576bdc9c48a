# netlist of a placed level and the scan shift simulation, called by
# scripts/scan_shift.sh

SCAN_THREADS ?= 2

.PHONY: scan-netlist scan-sim
scan-netlist:
	DEF=$(DEF) NETLIST=$(NETLIST) BLOCK_LEF=$(BLOCK_LEF) \
	  laypnr -threads 1 -no_splash -exit -log $(NETLIST:.v=.log) scripts/def_netlist.tcl > /dev/null

scan-sim:
	{ cat $(SOURCES); sed 's/^/-v /' $(LIBRARIES); } > $(LOG:.log=.f)
	poppy sim -f $(LOG:.log=.f) -nospecify --top scan_shift_tb -G CHAINS=$(CHAINS) -G LONGEST=$(LONGEST) \
	  --seed 1 --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) +chains=$(CHAIN_FILE) > $(LOG) 2>&1
