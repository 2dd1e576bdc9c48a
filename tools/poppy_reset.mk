# one scenario of the reset bench in poppy, called by scripts/reset_xcheck.sh
# with SOURCES and LIBRARIES (files that list one Verilog file a line) and LOG

RESET_THREADS ?= 2
RESET_SEED ?= 1
RESET_PLUSARGS ?=
RESET_NETLIST ?=

# cell models are read without their timing, because the check is on values
reset_options = $(if $(RESET_NETLIST),-nospecify)

.PHONY: reset-sim
reset-sim:
	{ cat $(SOURCES); sed 's/^/-v /' $(LIBRARIES); } > $(LOG:.log=.f)
	poppy sim -f $(LOG:.log=.f) $(reset_options) --top reset_xcheck_tb \
	  --seed $(RESET_SEED) --threads $(RESET_THREADS) --build-threads $(RESET_THREADS) \
	  $(RESET_PLUSARGS) > $(LOG) 2>&1
