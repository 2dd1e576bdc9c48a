SHELL := /bin/bash
.DEFAULT_GOAL := placed

LEVELS := ewc_port ewc_top
SIGNOFF_JOBS ?= 4

include tools/synth.mk
include tools/layout.mk
-include tools/route.mk
include tools/eqcheck.mk
include tools/poppy_bench.mk
include tools/handoff.mk
include scripts/checks.mk

.PHONY: placed routed function mutants early layout-check reset-xcheck reset-xcheck-fails scan-shift scan-shift-fails \
  model ci ci-run ci-steps reports reports-fail signoff handoff clean

placed: ewc_port-placed ewc_top-placed


# lock, design, bench and, from RTL freeze on, coverage of both levels, each run
# in a folder of its own
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	    --out build/check/$$level.function || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only mutants \
	    --out build/check/$$level.mutants || exit 1; \
	done

# constraints and taps of both placed levels
early: build/ewc_port/8_placed.odb build/ewc_top/8_placed.odb ewc_port-final-views
	for level in $(LEVELS); do \
	  rm -rf build/check/$$level.early; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --early build/$$level/8_placed.def \
	    --out build/check/$$level.early || exit 1; \
	done

# floorplan and scan targets of the placed levels, and the check seen to fail
layout-check: ewc_port-check ewc_top-check ewc_port-routed-check layout-check-fails layout-channels-fails layout-outline-fails

reset-xcheck:
	scripts/reset_xcheck.sh

# the reset check must catch a scrambler without its reset
reset-xcheck-fails:
	status=0; RTL_PATCH=tests/cases/reset_xcheck_scrambler_no_reset.patch SCENARIOS=tx0 \
	  OUT=build/reset_xcheck_fault scripts/reset_xcheck.sh || status=$$?; \
	  test $$status -ne 0 && grep -q 'unknown phy' build/reset_xcheck_fault/tx0.log

scan-shift: build/ewc_port/12_final.odb build/ewc_top/12_final.odb
	scripts/scan_shift.sh

# the scan check must catch a chain broken at its middle register
scan-shift-fails: build/ewc_port/12_final.odb
	! BREAK_CHAIN=5 scripts/scan_shift.sh ewc_port

model:
	model/murphi/run.sh

# both levels through detailed routing and GDS, the partition's views before the top
routed: ewc_port-gds ewc_port-final-views ewc_top-gds

# the layout and the top's early check are the longest chain, so they come
# first and take a free job before the shorter steps do
CI_STEPS = routed early function bench-checks mutants route-gate-ewc_port route-gate-ewc_top route-gate-fails layout-check \
  reset-xcheck reset-xcheck-fails scan-shift scan-shift-fails eqcheck eqcheck-fails reports reports-fail \
  clock-report-fails flat-timing-fails shift-inputs shift-inputs-fails
CI_JOBS ?= 6

ci-steps:
	@echo $(words $(CI_STEPS))

# every step in one make, side by side where their inputs allow; make starts
# no further step once one has failed, and fails
ci:
	$(MAKE) --no-print-directory --output-sync=target -j $(CI_JOBS) ci-run

ci-run: $(CI_STEPS)

# Steps that write the same report or folder run one after the other, and
# the mutants follow a passing testbench. The checks of placed and routed
# layouts take the checks' processors, not those of the layout that runs
# beside them.
ifneq ($(filter ci-run,$(MAKECMDGOALS)),)
mutants: | function
route-gate-fails: | route-gate-ewc_port
scan-shift-fails: | scan-shift
reports-fail: | reports
ewc_port-check ewc_top-check layout-check-fails layout-channels-fails reports reports-fail: \
  override private LAYOUT_CPUS = $(CHECK_CPUS)
endif

# lane skew and forwarded-clock spread at the top's pins, flat through
# every partition copy, at both corners
REPORT = taskset -c $(LAYOUT_CPUS) sta -threads 2 -no_splash -exit
reports: $(FLAT_INPUTS)
	for corner in slow fast; do \
	  CORNER=$$corner $(REPORT) scripts/lane_skew.tcl || exit 1; \
	done

# the lane report must refuse a window tightened to 10 ps
reports-fail: $(FLAT_INPUTS)
	! CORNER=slow LIMITS=tests/cases/lane_window_10ps.tcl $(REPORT) scripts/lane_skew.tcl

# every level rebuilt to GDS, the sign-off command on the partition and then
# the top, and the project's own checks; every step runs, and the target
# fails if any of them failed
SIGNOFF_CHECKS = reports flat-timing clock-report scan-shift reset-xcheck layout-check eqcheck bench-checks shift-inputs

signoff: routed
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# views for chip integration, each listed with its size; the target fails on
# a view that is missing or empty
handoff: $(HANDOFF_FILES)
	@status=0; for file in $^; do \
	  if [ -s $$file ]; then printf '%12d  %s\n' $$(stat -c %s $$file) $$file; \
	  else echo "handoff: $$file is missing or empty"; status=1; fi; \
	done; exit $$status

clean:
	rm -rf build/ewc_port build/ewc_top build/check
