CHECK_CPUS ?= $(LAYOUT_CPUS)
CHECK_THREADS ?= 2
OPENROAD_CHECK = taskset -c $(CHECK_CPUS) openroad -threads $(CHECK_THREADS) -no_splash -exit
STA_CHECK = taskset -c $(CHECK_CPUS) sta -threads $(CHECK_THREADS) -no_splash -exit
CHECK_SESSIONS = slow:func slow:shift fast:func fast:shift

# the top meets each partition only through its timing view, which is written
# in the functional mode and has no arc from scan_clk, so the top's shift mode
# leaves the partitions' outputs without a path; shift is judged in each
# partition and by the scan shift simulation
ewc_top_GATE_SESSIONS = slow:func fast:func
FLAT_INPUTS = build/ewc_top/final.v build/ewc_top/final.spef build/ewc_port/final.v build/ewc_port/final.spef

.PHONY: route-gate-ewc_port route-gate-ewc_top route-gate-fails flat-timing flat-timing-fails clock-report shift-inputs \
  shift-inputs-fails \
  clock-report-fails clock-hierarchy-fails layout-channels-fails

build/%/final.spef: build/%/12_final.odb
	@test -f $@

# the router's report of the last stage that routes
ewc_top_DRC_REPORT = build/ewc_top/11_repair_drc.rpt
ewc_port_DRC_REPORT = build/ewc_port/11_repair_drc.rpt

# the layout once, then constraints and slack in each mode at both corners;
# every session runs, and the target fails if any of them failed
route-gate-ewc_port route-gate-ewc_top: route-gate-%: build/%/final.def build/%/final.spef
	status=0; for session in $(or $($*_GATE_SESSIONS),$(CHECK_SESSIONS)); do \
	  checks="constraints timing"; if [ $$session = slow:func ]; then checks="layout $$checks"; fi; \
	  $(call layout_env,$*) CORNER=$${session%:*} SIGNOFF_MODE=$${session#*:} CHECKS="$$checks" \
	    DRC_REPORT=$(or $($*_DRC_REPORT),build/$*/11_droute_drc.rpt) \
	    THREADS=$(CHECK_THREADS) $(OPENROAD_CHECK) scripts/route_gate.tcl || status=1; \
	done; exit $$status

# the gate must catch a router short, a constraint on a missing lane and
# outputs left without a check; with core_clk given 300 ps more setup
# uncertainty, misses beyond a class's figures, outside every class, under a
# missing pending row, and a class that finds no miss; and a line of known
# misses that does not parse
route-gate-fails: build/ewc_port/final.def build/ewc_port/final.spef
	mkdir -p build/check
	status=0; $(call layout_env,ewc_port) CHECKS="layout constraints" THREADS=$(CHECK_THREADS) \
	  SDC=tests/cases/route_gate_unmatched.sdc DRC_REPORT=tests/cases/route_gate_short.rpt REPORT_DIR=build/check \
	  $(OPENROAD_CHECK) scripts/route_gate.tcl >build/check/route_gate_fails.log 2>&1 || status=$$?; \
	  test $$status -ne 0 && grep -q '^FAIL 1 router DRC' build/check/route_gate_fails.log \
	  && grep -q "^FAIL .*match nothing: .*lane4_fwd_clk" build/check/route_gate_fails.log \
	  && grep -q '^FAIL [0-9]* unconstrained endpoints' build/check/route_gate_fails.log
	status=0; $(call layout_env,ewc_port) CORNER=slow SIGNOFF_MODE=func CHECKS=timing THREADS=$(CHECK_THREADS) \
	  SDC=tests/cases/flat_timing_core_uncertainty.sdc PENDING=tests/cases/pending_port_and_flat_timing \
	  KNOWN_MISSES=tests/cases/known_misses_port_tight.txt REPORT_DIR=build/check \
	  $(OPENROAD_CHECK) scripts/route_gate.tcl >build/check/route_gate_classes_fails.log 2>&1 || status=$$?; \
	  test $$status -ne 0 \
	  && grep -q '^FAIL class aligner (setup) under ewc_port:slack: .*, more than its 1000 endpoints and below its' \
	    build/check/route_gate_classes_fails.log \
	  && grep -q '^FAIL [0-9]* endpoints of negative setup slack .* outside the listed classes' \
	    build/check/route_gate_classes_fails.log \
	  && grep -q '^FAIL signoff/pending has no row route_slack_ewc_port' build/check/route_gate_classes_fails.log \
	  && grep -q '^FAIL class lanes (hold) under ewc_port:slack matches no endpoint' \
	    build/check/route_gate_classes_fails.log
	status=0; $(call layout_env,ewc_port) CHECKS=timing THREADS=$(CHECK_THREADS) \
	  KNOWN_MISSES=tests/cases/known_misses_unparsed.txt REPORT_DIR=build/check \
	  $(OPENROAD_CHECK) scripts/route_gate.tcl >build/check/route_gate_unparsed_fails.log 2>&1 || status=$$?; \
	  test $$status -ne 0 && grep -q '^FAIL route gate could not run: unparsed line' \
	    build/check/route_gate_unparsed_fails.log

# the shift-mode hold exception on the crossbar inputs rests on their paths
# ending only on scan registers' D pins; a reset port, which reaches
# synchronizer first stages and partition pins, must fail it
shift-inputs: build/ewc_top/final.def build/ewc_port/final/ewc_port_slow.lib
	$(call layout_env,ewc_top) CORNER=slow $(OPENROAD_CHECK) scripts/shift_inputs.tcl

shift-inputs-fails: build/ewc_top/final.def build/ewc_port/final/ewc_port_slow.lib
	mkdir -p build/check
	status=0; $(call layout_env,ewc_top) CORNER=slow PORTS="$$(cat tests/cases/shift_inputs_with_reset.txt)" \
	  $(OPENROAD_CHECK) scripts/shift_inputs.tcl >build/check/shift_inputs_fails.log 2>&1 || status=$$?; \
	  test $$status -ne 0 && grep -q '^FAIL .*u_core_rst_sync.meta.* is no scan register' build/check/shift_inputs_fails.log

# the hierarchy as one netlist, each mode at both corners
flat-timing: $(FLAT_INPUTS)
	status=0; for session in $(CHECK_SESSIONS); do \
	  CORNER=$${session%:*} SIGNOFF_MODE=$${session#*:} $(STA_CHECK) scripts/flat_timing.tcl || status=1; \
	done; exit $$status

# the partition alone at the slow corner, with core_clk given 300 ps more
# setup uncertainty, must miss setup; a level's own pending row must not
# excuse flat timing, nor may a class under it or beyond its figures, and a
# class that finds no miss fails
flat-timing-fails: build/ewc_port/final.v build/ewc_port/final.spef
	mkdir -p build/check
	status=0; TOP=ewc_port CORNER=slow PENDING=tests/cases/pending_without_flat_timing \
	  SDC=tests/cases/flat_timing_core_uncertainty.sdc KNOWN_MISSES=tests/cases/known_misses_port_tight.txt \
	  REPORT_DIR=build/check $(STA_CHECK) scripts/flat_timing.tcl >build/check/flat_timing_fails.log 2>&1 \
	  || status=$$?; test $$status -ne 0 && grep -q '^FAIL signoff/pending has no row flat_timing' \
	  build/check/flat_timing_fails.log \
	  && grep -q '^FAIL [0-9]* endpoints of negative setup slack .* outside the listed classes' \
	    build/check/flat_timing_fails.log
	status=0; TOP=ewc_port CORNER=slow PENDING=tests/cases/pending_port_and_flat_timing \
	  SDC=tests/cases/flat_timing_core_uncertainty.sdc KNOWN_MISSES=tests/cases/known_misses_port_tight.txt \
	  REPORT_DIR=build/check $(STA_CHECK) scripts/flat_timing.tcl >build/check/flat_timing_classes_fails.log 2>&1 \
	  || status=$$?; test $$status -ne 0 \
	  && grep -q '^FAIL class aligner (setup) under flat_timing: .*, more than its 1000 endpoints and below its' \
	    build/check/flat_timing_classes_fails.log \
	  && grep -q '^FAIL class lanes (hold) under flat_timing matches no endpoint' \
	    build/check/flat_timing_classes_fails.log
	status=0; TOP=ewc_port KNOWN_MISSES=tests/cases/known_misses_flat_under_level.txt REPORT_DIR=build/check \
	  $(STA_CHECK) scripts/flat_timing.tcl >build/check/flat_timing_unparsed_fails.log 2>&1 || status=$$?; \
	  test $$status -ne 0 && grep -q '^FAIL flat timing could not run: unparsed line' \
	    build/check/flat_timing_unparsed_fails.log

# insertion delay and skew of each routed level, then through the hierarchy
clock-report: build/ewc_port/final.def build/ewc_top/final.def $(FLAT_INPUTS)
	status=0; for corner in slow fast; do \
	  $(foreach level,$(LEVELS),$(call layout_env,$(level)) CORNER=$$corner SPEF=build/$(level)/final.spef \
	    THREADS=$(CHECK_THREADS) $(OPENROAD_CHECK) scripts/clock_report.tcl || status=1;) \
	  SCOPE=hierarchy CORNER=$$corner $(STA_CHECK) scripts/clock_report.tcl || status=1; \
	done; exit $$status

# the report must refuse a tx_clk tree held to 200 ps in the partition, and
# skew of 20 ps through the hierarchy, with a pending list that holds only
# level rows
clock-report-fails: build/ewc_port/final.def build/ewc_port/final.spef
	mkdir -p build/check
	status=0; $(call layout_env,ewc_port) CORNER=slow SPEF=build/ewc_port/final.spef \
	  PENDING=tests/cases/pending_without_flat_timing \
	  LIMITS=tests/cases/tx_clk_insertion_200ps.tcl THREADS=$(CHECK_THREADS) $(OPENROAD_CHECK) \
	  scripts/clock_report.tcl >build/check/clock_report_fails.log 2>&1 || status=$$?; \
	  test $$status -ne 0 && grep -q '^tx_clk .* FAIL$$' build/check/clock_report_fails.log

clock-hierarchy-fails: $(FLAT_INPUTS)
	mkdir -p build/check
	status=0; SCOPE=hierarchy CORNER=slow LIMITS=tests/cases/clock_hierarchy_skew_20ps.tcl \
	  $(STA_CHECK) scripts/clock_report.tcl >build/check/clock_hierarchy_fails.log 2>&1 || status=$$?; \
	  test $$status -ne 0 && grep -q '^core_clk .* all .* FAIL$$' build/check/clock_hierarchy_fails.log

# the layout check must refuse the placed top's channels against 8 um
layout-channels-fails: build/ewc_top/8_placed.odb
	mkdir -p build/check
	status=0; LEVEL=ewc_top DEF=build/ewc_top/8_placed.def BLOCK_LEF=$(ewc_top_BLOCK_LEF) \
	  SETTINGS=tests/cases/layout_top_channel_8um.cfg.tcl $(CHECK) >build/check/layout_channels_fails.log 2>&1 \
	  || status=$$?; test $$status -ne 0 && grep -q '^FAIL channel between' build/check/layout_channels_fails.log

# the routed partition against its utilization target, both ways
.PHONY: ewc_port-routed-check layout-outline-fails
ewc_port-routed-check: build/ewc_port/final.def
	LEVEL=ewc_port STAGE=routed DEF=build/ewc_port/final.def $(CHECK)

# the layout check must refuse the frozen trial's 9.3:1 die, a partition
# 1 um from the keep-out, and a routed partition widened by a tenth
layout-outline-fails: build/ewc_top/8_placed.odb build/ewc_port/final.def
	mkdir -p build/check
	status=0; LEVEL=ewc_top DEF=build/ewc_top/8_placed.def BLOCK_LEF=$(ewc_top_BLOCK_LEF) \
	  OUTLINE_CASE=tests/cases/layout_top_outline_9to1.tcl $(CHECK) >build/check/layout_aspect_fails.log 2>&1 \
	  || status=$$?; test $$status -ne 0 && grep -q '^FAIL die .*, outside 6.5 to 7.5' build/check/layout_aspect_fails.log
	status=0; LEVEL=ewc_top DEF=build/ewc_top/8_placed.def BLOCK_LEF=$(ewc_top_BLOCK_LEF) \
	  OUTLINE_CASE=tests/cases/layout_top_keepout_gap_1um.tcl $(CHECK) >build/check/layout_keepout_gap_fails.log 2>&1 \
	  || status=$$?; test $$status -ne 0 && grep -q '^FAIL keep-out gap east' build/check/layout_keepout_gap_fails.log
	status=0; LEVEL=ewc_port STAGE=routed DEF=build/ewc_port/final.def \
	  OUTLINE_CASE=tests/cases/layout_port_routed_wide.tcl $(CHECK) >build/check/layout_routed_fails.log 2>&1 \
	  || status=$$?; test $$status -ne 0 && grep -q '^FAIL utilization .* routed, not within 2.0 points' build/check/layout_routed_fails.log
