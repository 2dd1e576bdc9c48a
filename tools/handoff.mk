# hand-off views of both levels from the routed databases that sign-off
# judges, one laypnr session a corner or mode, under build/handoff/LEVEL/

HANDOFF_CPUS ?= $(ROUTE_CPUS)
HANDOFF_THREADS ?= $(ROUTE_THREADS)
HANDOFF = taskset -c $(HANDOFF_CPUS) laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

STAMP ?= scripts/content_stamp.sh
.PHONY: FORCE
FORCE:

HANDOFF_FILES_ewc_port = $(addprefix build/handoff/ewc_port/,ewc_port.gds ewc_port.lef ewc_port.v \
  $(foreach corner,$(HANDOFF_CORNERS),ewc_port_$(corner).lib ewc_port_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),ewc_port_$(mode).sdc))
HANDOFF_FILES_ewc_top = $(addprefix build/handoff/ewc_top/,ewc_top.gds ewc_top.lef ewc_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),ewc_top_$(corner).lib ewc_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),ewc_top_$(mode).sdc))
HANDOFF_FILES = $(HANDOFF_FILES_ewc_port) $(HANDOFF_FILES_ewc_top)

# a session that fails leaves none of its files behind, so that make does
# not take a half-written view for a finished one
handoff_session = $(call layout_env,$(1)) HANDOFF_DIR=build/handoff/$(1) $(2) \
  $(HANDOFF) -log build/$(1)/handoff_$(3).log flow/handoff_views.tcl || { rm -f $(4); exit 1; }

# GDS and netlist as the final stage wrote them
$(foreach level,ewc_port ewc_top,$(eval build/handoff/$(level)/$(level).gds: build/$(level)/final.gds ; \
  mkdir -p $$(@D) && cp $$< $$@))
$(foreach level,ewc_port ewc_top,$(eval build/handoff/$(level)/$(level).v: build/$(level)/final.v ; \
  mkdir -p $$(@D) && cp $$< $$@))

# the partition's abstract and Liberty are those that the top is built on
$(addprefix build/handoff/ewc_port/,ewc_port.lef $(foreach corner,$(HANDOFF_CORNERS),ewc_port_$(corner).lib)): \
    build/handoff/ewc_port/%: build/ewc_port/final/%
	mkdir -p $(@D) && cp $< $@

# level, corner, views of the session; the top's Liberty reads the
# partition's at the same corner
define handoff_corner
build/$(1)/handoff_$(2).inputs: build/$(1)/12_final.odb flow/handoff_views.tcl flow/setup.tcl $($(1)_SDC) \
    $(if $(filter ewc_top,$(1)),build/ewc_port/final/ewc_port.lef build/ewc_port/final/ewc_port_$(2).lib) \
    tools/handoff.mk tools/stage_hook.tcl FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
.PRECIOUS: build/$(1)/handoff_$(2).inputs

$(addprefix build/handoff/$(1)/,$(3)) &: build/$(1)/handoff_$(2).inputs
	$$(call handoff_session,$(1),CORNER=$(2) SIGNOFF_MODE=func HANDOFF_VIEWS='$(4)',$(2),$(addprefix build/handoff/$(1)/,$(3)))
endef

$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_corner,ewc_port,$(corner),ewc_port_$(corner).spef,spef))\
  $(eval $(call handoff_corner,ewc_top,$(corner),ewc_top_$(corner).spef ewc_top_$(corner).lib \
    $(if $(filter slow,$(corner)),ewc_top.lef),spef liberty $(if $(filter slow,$(corner)),lef))))

# constraints of each mode, read at the slow corner
define handoff_mode
build/$(1)/handoff_$(2).inputs: build/$(1)/12_final.odb flow/handoff_views.tcl flow/setup.tcl $($(1)_SDC) \
    $(if $(filter ewc_top,$(1)),build/ewc_port/final/ewc_port.lef build/ewc_port/final/ewc_port_slow.lib) \
    tools/handoff.mk tools/stage_hook.tcl FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)
.PRECIOUS: build/$(1)/handoff_$(2).inputs

build/handoff/$(1)/$(1)_$(2).sdc: build/$(1)/handoff_$(2).inputs
	$$(call handoff_session,$(1),CORNER=slow SIGNOFF_MODE=$(2) HANDOFF_VIEWS=sdc,$(2),$$@)
endef

$(foreach level,ewc_port ewc_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

.PHONY: handoff-ewc_port handoff-ewc_top
handoff-ewc_port: $(HANDOFF_FILES_ewc_port)
handoff-ewc_top: $(HANDOFF_FILES_ewc_top)
