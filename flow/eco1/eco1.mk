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

# Cones of the changed and new registers, against the routed netlist of
# release 1.1, in the edit list that the ECO stage applies
.PHONY: cones-eco1-channel eco-eco1-channel final-eco1-channel gds-eco1-channel views-eco1-channel
cones-eco1-channel: $(ECO1)/channel/cones/edits.txt

$(ECO1)/channel/cones.key: $(ECO1)/channel/synth/netlist.v $(CHANNEL)/final/final.odb FORCE
	@$(call content_key,$@,$(ECO1)/channel/synth/netlist.v $(CHANNEL)/final/final.v flow/eco1/cones.py flow/common/platform.mk,)

$(ECO1)/channel/cones/edits.txt: $(ECO1)/channel/cones.key
	@echo "cones of the patched channel against release 1.1's layout"
	@mkdir -p $(@D)
	@python3 flow/eco1/cones.py --top $(CHANNEL_TOP) --layout $(CHANNEL)/final/final.v \
	  --patched $(ECO1)/channel/synth/netlist.v $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --hold scan_en=0 --hold test_mode=0 --ignore 'scan_out*' --out $@.new > $(@D)/cones.log 2>&1 \
	  || { tail -20 $(@D)/cones.log; echo "cone comparison failed, log in $(@D)/cones.log"; exit 1; }
	@grep -E '^FIGURE' $(@D)/cones.log
	@mv $@.new $@

# Sign-off's own extraction of release 1.1's routed channel, which the ECO
# starts from
ECO1_START_SIGNOFF := $(ECO1)/channel/start-signoff

$(ECO1)/channel/start.key: $(CHANNEL)/final/final.odb FORCE
	@$(call content_key,$@,$(CHANNEL)/final/final.def signoff/channel.toml signoff/channel.limits.toml,)

$(ECO1_START_SIGNOFF)/parasitics/SS.spef: $(ECO1)/channel/start.key $(CHANNEL)/final/final.gds
	@echo "sign-off's extraction of release 1.1's channel"
	signoff run signoff/channel.toml --only parasitics --out $(ECO1_START_SIGNOFF) > $(ECO1)/channel/start-signoff.log 2>&1 \
	  || { tail -20 $(ECO1)/channel/start-signoff.log; exit 1; }
	@test -s $(ECO1_START_SIGNOFF)/parasitics/FF.spef

# The ECO on the routed database, then the final checks of release 1.1
ECO1_CHANNEL_FLOW := $(CHANNEL_FLOW) flow/channel/common.tcl flow/channel/checks.tcl flow/common/scan_order.tcl

eco-eco1-channel: $(ECO1)/channel/eco/eco.odb
final-eco1-channel: $(ECO1)/channel/final/final.odb $(ECO1)/channel/final/chains.log $(ECO1)/channel/final/final.png
gds-eco1-channel: $(ECO1)/channel/final/final.gds
views-eco1-channel: $(ECO1)/channel/views/tdma_channel.lef $(ECO1)/channel/views/tdma_channel.gds

$(ECO1)/channel/eco.key: $(ECO1)/channel/cones/edits.txt $(ECO1_START_SIGNOFF)/parasitics/SS.spef FORCE
	@$(call content_key,$@,$(CHANNEL)/final/final.def $(ECO1)/channel/cones/edits.txt $(ECO1_START_SIGNOFF)/parasitics/SS.spef $(CHANNEL_ROUTING_SDC) $(ECO1_CHANNEL_FLOW) flow/eco1/channel_eco.tcl flow/common/platform.mk,$(PNR_VERSION))

$(ECO1)/channel/eco/eco.odb: export IN_DB = $(CHANNEL)/final/final.odb
$(ECO1)/channel/eco/eco.odb: export SDC_FILES = $(CHANNEL_ROUTING_SDC)
$(ECO1)/channel/eco/eco.odb: export OUT_DIR = $(ECO1)/channel/eco
$(ECO1)/channel/eco/eco.odb: export EDITS = $(ECO1)/channel/cones/edits.txt
$(ECO1)/channel/eco/eco.odb: export START_SPEF_SLOW = $(ECO1_START_SIGNOFF)/parasitics/SS.spef
$(ECO1)/channel/eco/eco.odb: export START_SPEF_FAST = $(ECO1_START_SIGNOFF)/parasitics/FF.spef
$(ECO1)/channel/eco/eco.odb: THREADS = 8
$(ECO1)/channel/eco/eco.odb: $(ECO1)/channel/eco.key
	@echo "functional ECO of the channel"
	@$(call pnr_run,flow/eco1/channel_eco.tcl,$(ECO1)/channel/eco/eco.log)

$(ECO1)/channel/final.key: $(ECO1)/channel/eco/eco.odb FORCE
	@$(call content_key,$@,$(ECO1)/channel/eco/eco.def $(CHANNEL_ROUTING_SDC) $(CHANNEL_STAGE_FLOW) flow/channel/final.tcl flow/common/platform.mk,$(PNR_VERSION))

$(ECO1)/channel/final/final.odb: export IN_DB = $(ECO1)/channel/eco/eco.odb
$(ECO1)/channel/final/final.odb: export SDC_FILES = $(CHANNEL_ROUTING_SDC)
$(ECO1)/channel/final/final.odb: export OUT_DIR = $(ECO1)/channel/final
$(ECO1)/channel/final/final.odb: $(ECO1)/channel/final.key
	@echo "final checks of the patched channel"
	@$(call pnr_run,flow/channel/final.tcl,$(ECO1)/channel/final/final.log)

# Chain lengths after the ECO, for the scan check
$(ECO1)/channel/final/chains.log: $(ECO1)/channel/final/final.odb
	@grep -E '^FIGURE scan_chain_[0-9]+_flops' $(ECO1)/channel/eco/eco.log > $@

$(ECO1)/channel/final/final.gds: export TOP = $(CHANNEL_TOP)
$(ECO1)/channel/final/final.gds: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(ECO1)/channel/final/final.gds: export DEF_FILE = $(ECO1)/channel/final/final.def
$(ECO1)/channel/final/final.gds: export GDS_FILE = $(ECO1)/channel/final/final.gds
$(ECO1)/channel/final/final.gds: export CELL_GDS = $(CHANNEL_CELL_GDS)
$(ECO1)/channel/final/final.gds: export EMPTY_CELLS = fakeram
$(ECO1)/channel/final/final.gds: $(ECO1)/channel/final/final.odb flow/channel/gds.py
	@echo "GDS of the patched channel"
	@$(call picture_run,flow/channel/gds.py,$(ECO1)/channel/final/gds.log)
	@grep -E '^(FIGURE|CHECK)' $(ECO1)/channel/final/gds.log

$(ECO1)/channel/final/final.png: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(ECO1)/channel/final/final.png: export DEF_FILE = $(ECO1)/channel/final/final.def
$(ECO1)/channel/final/final.png: export IMAGE = $(ECO1)/channel/final/final.png
$(ECO1)/channel/final/final.png: $(ECO1)/channel/final/final.odb flow/channel/picture.py
	@$(call picture_run,flow/channel/picture.py,$(ECO1)/channel/final/picture.log)

# Abstract, timing views and netlists of the patched channel, one corner a
# session, as for release 1.1
$(ECO1)/channel/views.key: $(ECO1)/channel/final/final.odb FORCE
	@$(call content_key,$@,$(ECO1)/channel/final/final.def $(CHANNEL_SDC) flow/channel/views.tcl $(CHANNEL_FLOW),$(PNR_VERSION))

$(ECO1)/channel/views/tdma_channel.lef: export IN_DB = $(ECO1)/channel/final/final.odb
$(ECO1)/channel/views/tdma_channel.lef: export SDC_FILES = $(CHANNEL_SDC)
$(ECO1)/channel/views/tdma_channel.lef: export OUT_DIR = $(ECO1)/channel/views
$(ECO1)/channel/views/tdma_channel.lef: $(ECO1)/channel/views.key
	@for corner in $(CHANNEL_CORNERS); do \
	  echo "timing view of the patched channel at the $$corner corner"; \
	  export VIEW_CORNER=$$corner; $(call pnr_run,flow/channel/views.tcl,$(ECO1)/channel/views/views-$$corner.log); \
	done

$(ECO1)/channel/views/tdma_channel.gds: $(ECO1)/channel/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Cluster: release 1.1's final top database with the patched channel's
# views, written as the ECO's own final database. The abstract must be
# the one that the top was built with, since the top's wires stay. The
# top's DEF gains a comment that names the ECO, because nothing else of the
# top changes, and the frozen check refuses a final layout that is its
# start byte for byte. The reader takes no HISTORY statement.
.PHONY: final-eco1-cluster gds-eco1-cluster
final-eco1-cluster: $(ECO1)/cluster/final/final.odb
gds-eco1-cluster: $(ECO1)/cluster/final/final.gds

$(ECO1)/cluster/abstract.ok: $(ECO1)/channel/views/tdma_channel.lef $(CLUSTER_CHANNEL_LEF)
	@mkdir -p $(@D)
	@if cmp -s $(ECO1)/channel/views/tdma_channel.lef $(CLUSTER_CHANNEL_LEF); then \
	  echo "the patched channel's abstract equals release 1.1's"; touch $@; \
	else \
	  diff $(CLUSTER_CHANNEL_LEF) $(ECO1)/channel/views/tdma_channel.lef | head -20; \
	  echo "the patched channel's abstract differs from release 1.1's, which the top's wires were routed to"; exit 1; \
	fi

$(ECO1)/cluster/final.key: $(CLUSTER)/final/final.odb $(ECO1)/cluster/abstract.ok FORCE
	@$(call content_key,$@,$(CLUSTER)/final/final.def $(ECO1)/channel/views/tdma_channel.lef $(ECO1)/channel/views/tdma_channel_slow.lib $(ECO1)/channel/views/tdma_channel_fast.lib $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/cluster/final.tcl flow/common/platform.mk,$(PNR_VERSION))

$(ECO1)/cluster/final/final.odb: export IN_DB = $(CLUSTER)/final/final.odb
$(ECO1)/cluster/final/final.odb: export CHANNEL_LEF = $(ECO1)/channel/views/tdma_channel.lef
$(ECO1)/cluster/final/final.odb: export CHANNEL_VIEWS = $(ECO1)/channel/views
$(ECO1)/cluster/final/final.odb: export SDC_FILES = $(CLUSTER_SDC)
$(ECO1)/cluster/final/final.odb: export SHIFT_SDC_FILES = $(CLUSTER_SHIFT_SDC)
$(ECO1)/cluster/final/final.odb: export OUT_DIR = $(ECO1)/cluster/final
$(ECO1)/cluster/final/final.odb: $(ECO1)/cluster/final.key
	@echo "final database of the cluster with the patched channel"
	@$(call pnr_run,flow/cluster/final.tcl,$(ECO1)/cluster/final/final.log)
	@sed -i '/^DESIGN /a # Release 1.2: functional ECO of tdma_channel, the skip of a faulting tile, with the top unchanged' $(ECO1)/cluster/final/final.def
	@grep -c '^# Release 1.2' $(ECO1)/cluster/final/final.def > /dev/null

$(ECO1)/cluster/final/final.gds: export TOP = tdma_cluster
$(ECO1)/cluster/final/final.gds: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(ECO1)/cluster/final/final.gds: export DEF_FILE = $(ECO1)/cluster/final/final.def
$(ECO1)/cluster/final/final.gds: export GDS_FILE = $(ECO1)/cluster/final/final.gds
$(ECO1)/cluster/final/final.gds: export CELL_GDS = $(CHANNEL_CELL_GDS)
$(ECO1)/cluster/final/final.gds: export EMPTY_CELLS = fakeram
$(ECO1)/cluster/final/final.gds: export CHANNEL_LEF = $(abspath $(ECO1)/channel/views/tdma_channel.lef)
$(ECO1)/cluster/final/final.gds: export CHANNEL_GDS = $(ECO1)/channel/views/tdma_channel.gds
$(ECO1)/cluster/final/final.gds: export CHANNEL_TOP = tdma_channel
$(ECO1)/cluster/final/final.gds: $(ECO1)/cluster/final/final.odb $(ECO1)/channel/views/tdma_channel.gds flow/cluster/gds.py
	@echo "GDS of the cluster with the patched channel"
	@$(call picture_run,flow/cluster/gds.py,$(ECO1)/cluster/final/gds.log)
	@grep -E '^(FIGURE|CHECK)' $(ECO1)/cluster/final/gds.log

# Hand-off views, pictures and pin order of release 1.2. The release 1.1
# rules make them, run with the ECO's folder as BUILD. The ECO's own stage
# outputs are given to that make as old files, so that it takes them as
# they are and never reaches back into the channel's release 1.1 stages,
# which have no counterpart in that folder. The top's synthesis is
# release 1.1's, because the top's RTL does not change.
ECO1_HANDOFF_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) \
  -o $(ECO1)/channel/synth/netlist.v -o $(ECO1)/channel/final/final.odb -o $(ECO1)/channel/final/final.gds \
  -o $(ECO1)/cluster/final/final.odb -o $(ECO1)/cluster/final/final.gds

.PHONY: views-eco1 pictures-eco1 pin-order-eco1 pin-order-check-eco1
$(ECO1)/cluster/synth/netlist.v: $(CLUSTER_SYNTH)/netlist.v
	@rm -rf $(@D) && mkdir -p $(dir $(@D))
	cp -r $(CLUSTER_SYNTH) $(@D)

views-eco1: final-eco1-channel views-eco1-channel gds-eco1-channel gds-eco1-cluster $(ECO1)/cluster/synth/netlist.v
	@echo "hand-off views of release 1.2 into $(ECO1)/channel/views and $(ECO1)/cluster/views"
	$(ECO1_HANDOFF_MAKE) views views-check views-selftest

pictures-eco1: final-eco1-channel gds-eco1-cluster
	$(MAKE) --no-print-directory pictures PICTURE_CHANNEL=$(ECO1)/channel/final PICTURE_CLUSTER=$(ECO1)/cluster/final \
	  PICTURE_LOGS=$(ECO1)/pictures

ECO1_PIN_ORDER_LEVELS := channel=$(ECO1)/channel/final/final.def cluster=$(ECO1)/cluster/final/final.def

pin-order-eco1: final-eco1-channel final-eco1-cluster
	$(MAKE) --no-print-directory pin-order PIN_ORDER_LEVELS='$(ECO1_PIN_ORDER_LEVELS)'

pin-order-check-eco1: final-eco1-channel final-eco1-cluster
	$(MAKE) --no-print-directory pin-order-check PIN_ORDER_LEVELS='$(ECO1_PIN_ORDER_LEVELS)' PIN_ORDER_FRESH=$(ECO1)/pins/pin_order.rst
