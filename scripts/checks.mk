CHECK_CPUS ?= $(LAYOUT_CPUS)

.PHONY: layout-channels-fails

# the layout check must refuse the placed top's channels against 8 um
layout-channels-fails: build/ewc_top/8_placed.odb
	mkdir -p build/check
	status=0; LEVEL=ewc_top DEF=build/ewc_top/8_placed.def BLOCK_LEF=$(ewc_top_BLOCK_LEF) \
	  SETTINGS=tests/cases/layout_top_channel_8um.cfg.tcl $(CHECK) >build/check/layout_channels_fails.log 2>&1 \
	  || status=$$?; test $$status -ne 0 && grep -q '^FAIL channel between' build/check/layout_channels_fails.log
