# synthesis with gatesyn, one flat netlist a level under $(BUILD)/LEVEL/

BUILD ?= build
SYNTH_THREADS ?= 4

# BEAT_W is left to the RTL's default unless a trial sets it
BEAT_W ?=

# the top is synthesized against the routed partition's slow view
PORT_SLOW_LIB = $(BUILD)/ewc_port/final/ewc_port_slow.lib

PORT_RTL = $(wildcard rtl/common/*.sv rtl/port/*.sv)
TOP_RTL = $(wildcard rtl/common/*.sv rtl/port/ewc_port.sv rtl/top/*.sv)

.PHONY: synth synth-port synth-top FORCE
FORCE:

STAMP ?= scripts/content_stamp.sh

synth: synth-port synth-top

synth-port: $(BUILD)/ewc_port/synth.v

synth-top: $(BUILD)/ewc_top/synth.v

# each netlist is made again when the content of its inputs changes
$(BUILD)/ewc_port/synth.inputs: tools/synth.tcl constraints/ewc_port.sdc $(PORT_RTL) tools/synth.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/ewc_top/synth.inputs: tools/synth.tcl constraints/ewc_top.sdc $(TOP_RTL) $(PORT_SLOW_LIB) tools/synth.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/ewc_port/synth.v: $(BUILD)/ewc_port/synth.inputs
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl ewc_port $(@D) $(SYNTH_THREADS) '$(BEAT_W)' > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/ewc_port.sdc $(@D)/synth.sdc
	@grep 'FLOW-040' $(@D)/synth.log

$(BUILD)/ewc_top/synth.v: $(BUILD)/ewc_top/synth.inputs
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl ewc_top $(@D) $(SYNTH_THREADS) '' '$(PORT_SLOW_LIB)' > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/ewc_top.sdc $(@D)/synth.sdc
	@grep 'FLOW-040' $(@D)/synth.log
