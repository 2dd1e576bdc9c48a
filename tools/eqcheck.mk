# equivalence of each level's latest layout netlist with the RTL, by
# tools/eqcheck/run.sh in build/LEVEL/eqcheck

EQ_THREADS ?= 4
EQ_CPUS ?= 0-3
EQ_WALL ?= 600
EQ_RUN_SCRIPT = EQ_THREADS=$(EQ_THREADS) EQ_WALL=$(EQ_WALL) taskset -c $(EQ_CPUS) tools/eqcheck/run.sh

.PHONY: eqcheck eqcheck-ewc_port eqcheck-ewc_top eqcheck-fails

eqcheck: eqcheck-ewc_port eqcheck-ewc_top

eqcheck-ewc_port: build/ewc_port/synth.v build/ewc_port/12_final.odb
	$(EQ_RUN_SCRIPT) ewc_port

eqcheck-ewc_top: build/ewc_top/synth.v build/ewc_top/12_final.odb build/ewc_port/final/ewc_port.lef \
    build/ewc_port/final/ewc_port_slow.lib
	$(EQ_RUN_SCRIPT) ewc_top

# a copy of the partition's netlist with one gate changed must be found unequal (exit 1)
eqcheck-fails: build/ewc_port/synth.v build/ewc_port/12_final.odb
	status=0; EQ_RUN=eqcheck_fault EQ_BREAK=tests/cases/equivalence_one_gate.py $(EQ_RUN_SCRIPT) ewc_port || status=$$?; \
	  test $$status -eq 1
