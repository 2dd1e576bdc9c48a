# every run of the testbench in poppy, with the checkers bound inside the
# design that the sign-off bench leaves out (make bench-checks); a run that
# fails passes as pending only under its own row of signoff/pending

BENCH_SEED ?= 1
BENCH_OUT ?= build/bench_checks
BENCH_CPUS ?= $(or $(CHECK_CPUS),0-3)
BENCH_CHECKERS = tb/ewc_grant_check.sv tb/ewc_gray_check.sv
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
# runs beyond the sign-off bench's twelve: its mutants do not take sixports,
# sixth or lending while they fail, sustained alone takes longer than its 40
# seconds, and the 4,000 restarts of restart would add 20 to 30 seconds to
# every mutant
BENCH_RUNS += sixports sustained sixth restart lending
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
cells = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: bench-checks
bench-checks: $(BENCH_RUNS:%=$(BENCH_OUT)/%.log)
	@status=0; for run in $(BENCH_RUNS); do \
	  if grep -q '^BENCH PASS' $(BENCH_OUT)/$$run.log; then echo "$$run: pass"; \
	  elif grep -q "^bench_checks_$$run " signoff/pending; then echo "$$run: pending (signoff/pending, bench_checks_$$run)"; \
	  else echo "$$run: FAIL"; status=1; fi; \
	done; exit $$status

# the platform models only the regular threshold voltage, so the cells that
# the RTL places by hand are read as their RVT twins
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(BENCH_OUT)/files.f: design.json $(BENCH_CHECKERS) $(BENCH_SOURCES) $(wildcard models/*.sv)
	rm -rf $(BENCH_OUT)/rtl
	mkdir -p $(BENCH_OUT)/rtl
	for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do \
	  echo "-v $(cells)/asap7sc7p5t_$$group.v"; \
	done > $@
	ls models/*.sv >> $@
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | while read -r file; do \
	  copy=$(BENCH_OUT)/rtl/$$(echo $$file | tr / _); \
	  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $$file > $$copy; \
	  echo $$copy >> $@; \
	done
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> $@
	printf '%s\n' $(BENCH_CHECKERS) >> $@

$(BENCH_OUT)/%.log: $(BENCH_OUT)/files.f
	taskset -c $(BENCH_CPUS) poppy sim -f $< --top ewc_tb --seed $(BENCH_SEED) --threads 1 --build-threads 1 \
	  +test=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || true
