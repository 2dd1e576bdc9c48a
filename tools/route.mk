# A run restarts at any stage after placement, for example
#   make -f tools/layout.mk -f tools/route.mk ewc_port-reroute FROM=10_groute

ROUTE_THREADS ?= $(LAYOUT_THREADS)
ROUTE_CPUS ?= $(LAYOUT_CPUS)
DETAIL_ROUTE_THREADS ?= $(ROUTE_THREADS)
DETAIL_ROUTE_CPUS ?= $(ROUTE_CPUS)
ROUTE = taskset -c $(ROUTE_CPUS) laypnr -threads $(ROUTE_THREADS) -no_splash -exit
DETAIL_ROUTE = taskset -c $(DETAIL_ROUTE_CPUS) laypnr -threads $(DETAIL_ROUTE_THREADS) -no_splash -exit

STAMP ?= scripts/content_stamp.sh
.PHONY: FORCE
FORCE:

# laypnr's own options and steps; the top's leaves may take a slower edge,
# which saves it tree levels across the band (60 ps at SS stays under the
# sign-off's clock slew limit at typical)
export CTS_ARGS ?= -max_skew 40
ewc_top_CTS_ARGS ?= -max_skew 40 -max_slew 60
export HOLD_SLACK_MARGIN ?= 1
# for a level whose settings set hold_missed_only: no padding of the ends
# that meet the hold margin
export HOLD_MISSED_ONLY_ARGS ?= -hold_missed_only
export SETUP_SLACK_MARGIN ?= 0
export DETAILED_ROUTE_ARGS ?= -droute_end_iter 64
export NUM_CORES = $(DETAIL_ROUTE_THREADS)
export POST_DETAIL_ROUTE_TCL ?= tools/detail_route.tcl
export POST_FINAL_TCL ?= tools/final_checks.tcl

ROUTE_STAGES = 9_cts 10_groute 11_droute 12_final
ewc_port_ROUTE_STAGES = 9_cts 10_groute 11_droute 11_repair 12_final
ewc_top_ROUTE_STAGES = 9_cts 10_groute 11_droute 11_eco 11_eco2 11_repair 12_final
script_9_cts = cts
script_10_groute = route_global
script_11_droute = route_detail
script_11_eco = eco_clock
script_11_eco2 = eco_clock
script_11_repair = eco_repair
script_12_final = finish
before_9_cts = 8_placed
before_10_groute = 9_cts
before_11_droute = 10_groute
before_11_eco = 11_droute
before_11_eco2 = 11_eco
before_11_repair = 11_eco2
ewc_port_before_11_repair = 11_droute
before_12_final = 11_repair
stage_before = $(or $($(1)_before_$(2)),$(before_$(2)))

# hold again after the stages that change cells, one session a corner and
# mode, after setup at the slow corner in functional mode; the top has none
# for now, because its 40,000 hold buffers overflowed its global route
HOLD_SESSIONS ?= fast:func slow:shift fast:shift
ewc_top_HOLD_SESSIONS ?= none
hold_session = $(call layout_env,$(1)) STAGE=$(2) CORNER=$(word 1,$(subst :, ,$(3))) \
  SIGNOFF_MODE=$(word 2,$(subst :, ,$(3))) $(ROUTE) -log build/$(1)/$(2)_hold_$(subst :,_,$(3)).log \
  flow/repair_hold.tcl

# level, stage; a stage runs again when the content of its inputs changes
define route_stage
build/$(1)/$(2).inputs: build/$(1)/$(call stage_before,$(1),$(2)).odb $($(1)_SDC) $(if $(filter 11_eco 11_eco2 11_repair,$(2)),build/$(1)/$(call stage_before,$(1),$(2)).rc.spef) flow/$(script_$(2)).tcl flow/report.tcl flow/setup.tcl \
    flow/$(1).cfg.tcl flow/repair_hold.tcl tools/route.mk $(if $(filter 9_cts,$(2)),flow/clock_trunk.tcl) $(if $(filter 11_droute,$(2)),tools/detail_route.tcl) \
    $(if $(filter 12_final,$(2)),tools/final_checks.tcl) tools/stage_hook.tcl FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

build/$(1)/$(2).odb: build/$(1)/$(2).inputs
	$(call layout_env,$(1)) CTS_ARGS='$(or $($(1)_CTS_ARGS),$(CTS_ARGS))' FROM_STAGE=$(call stage_before,$(1),$(2)) THIS_STAGE=$(2) \
	  $(if $(filter 11_droute,$(2)),$(DETAIL_ROUTE),$(ROUTE)) -log build/$(1)/$(2).log flow/$(script_$(2)).tcl
	$(if $(filter 9_cts 10_groute 11_droute,$(2)),$(foreach session,$(filter-out none,$(or $($(1)_HOLD_SESSIONS),$(HOLD_SESSIONS))),$(call hold_session,$(1),$(2),$(session)) && ):)
endef

$(foreach level,ewc_port ewc_top,$(foreach stage,$(or $($(level)_ROUTE_STAGES),$(ROUTE_STAGES)),$(eval $(call route_stage,$(level),$(stage)))))

# the routed wires as the kit's rules read them, for the clock balance and
# the repair after routing; the router's own extraction leaves out the cut
# resistances and reads wide wires by their width, where the kit's rules
# hold one width a layer
EXTRACT = taskset -c $(ROUTE_CPUS) openroad -threads 1 -no_splash -exit
define extract_stage
build/$(1)/$(2).rc.inputs: build/$(1)/$(2).odb flow/extract.tcl flow/setup.tcl flow/$(1).cfg.tcl FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

build/$(1)/$(2).rc.spef: build/$(1)/$(2).rc.inputs
	$(call layout_env,$(1)) STAGE=$(2) $(EXTRACT) -log build/$(1)/$(2)_extract.log flow/extract.tcl
endef
$(foreach stage,11_droute 11_eco 11_eco2,$(eval $(call extract_stage,ewc_top,$(stage))))
$(eval $(call extract_stage,ewc_port,11_droute))

build/%/final.def build/%/final.v: build/%/12_final.odb
	@test -f $@

# stream and merge with KLayout; the memories have no layout of their own
build/ewc_port/gds.inputs: build/ewc_port/final.def flow/gds.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/ewc_top/gds.inputs: build/ewc_top/final.def build/ewc_port/final.gds flow/gds.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/ewc_port/final.gds: build/ewc_port/gds.inputs
	LEVEL=ewc_port BUILD_DIR=build/ewc_port taskset -c $(ROUTE_CPUS) klayout -zz -r flow/gds.py

build/ewc_top/final.gds: build/ewc_top/gds.inputs
	LEVEL=ewc_top BUILD_DIR=build/ewc_top BLOCK_GDS=build/ewc_port/final.gds BLOCK_LEF=$(ewc_top_BLOCK_LEF) \
	  taskset -c $(ROUTE_CPUS) klayout -zz -r flow/gds.py

# the routed partition's abstract and timing views, one session a corner,
# for the top's final run
build/ewc_port/views_%.inputs: build/ewc_port/12_final.odb $(ewc_port_SDC) flow/views_final.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
.PRECIOUS: build/ewc_port/views_%.inputs

build/ewc_port/final/ewc_port.lef build/ewc_port/final/ewc_port_slow.lib &: build/ewc_port/views_slow.inputs
	$(call layout_env,ewc_port) CORNER=slow $(ROUTE) -log build/ewc_port/views_final_slow.log flow/views_final.tcl

build/ewc_port/final/ewc_port_typical.lib build/ewc_port/final/ewc_port_fast.lib: build/ewc_port/final/ewc_port_%.lib: \
    build/ewc_port/views_%.inputs
	$(call layout_env,ewc_port) CORNER=$* $(ROUTE) -log build/ewc_port/views_final_$*.log flow/views_final.tcl

.PHONY: ewc_port-final-views
ewc_port-final-views: build/ewc_port/final/ewc_port.lef \
  $(foreach corner,slow typical fast,build/ewc_port/final/ewc_port_$(corner).lib)

.PHONY: ewc_port-routed ewc_top-routed ewc_port-gds ewc_top-gds ewc_port-reroute ewc_top-reroute
ewc_port-routed ewc_top-routed: %-routed: build/%/12_final.odb
ewc_port-gds ewc_top-gds: %-gds: build/%/final.gds

ewc_port-reroute ewc_top-reroute: %-reroute:
	found=; for stage in $(or $($*_ROUTE_STAGES),$(ROUTE_STAGES)); do \
	  if [ "$$stage" = "$(FROM)" ]; then found=1; fi; \
	  if [ -n "$$found" ]; then rm -f build/$*/$$stage.odb; fi; \
	done
	$(MAKE) -f tools/layout.mk -f tools/route.mk $*-gds
