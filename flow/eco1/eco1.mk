# Release 1.2 ECO on release 1.1's databases

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco1-src synth-eco1-channel
eco1-src: $(ECO1_SRC)/applied
synth-eco1-channel: $(ECO1)/channel/synth/netlist.v

# Patched copies of the RTL and the testbench
# The frozen rtl/ and tb/ stay as they are, so that make still rebuilds
# release 1.1. The copies are made again whenever a source or patch changes.
$(ECO1)/src.key: FORCE
	@$(call content_key,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv tb/models/*/*.sv)) $(ECO1_PATCHES),)

$(ECO1_SRC)/applied: $(ECO1)/src.key
	@echo "patched copies of the RTL and testbench in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch; done
	@touch $@

# Synthesis of the patched channel, with the frozen release's settings
ECO1_CHANNEL_RTL = $(ECO1_SRC)/rtl/tdma_pkg.sv $(sort $(filter-out $(ECO1_SRC)/rtl/tdma_pkg.sv $(ECO1_SRC)/rtl/tdma_cluster.sv $(ECO1_SRC)/rtl/tdma_top_%.sv,$(wildcard $(ECO1_SRC)/rtl/tdma_*.sv)))

$(ECO1)/channel/rtl.f: $(ECO1_SRC)/applied
	@mkdir -p $(dir $@)
	@printf '%s\n' $(ECO1_CHANNEL_RTL) > $@

$(ECO1)/channel/synth.key: $(ECO1)/channel/rtl.f FORCE
	@$(call content_key,$@,$(ECO1)/channel/rtl.f $(ECO1_CHANNEL_RTL) $(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC) tools/synth.tcl flow/common/platform.mk,$(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(ECO1)/channel/synth/netlist.v: SYNTH_PARAMS =
$(ECO1)/channel/synth/netlist.v: SYNTH_REF_REMOVE = scan_out
$(ECO1)/channel/synth/netlist.v: $(ECO1)/channel/synth.key
	@echo "synthesis of the patched $(CHANNEL_TOP) into $(@D)"
	@$(call synth_run,$(CHANNEL_TOP),$(ECO1)/channel/rtl.f,$(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC),$(ECO1)/channel/synth,)
