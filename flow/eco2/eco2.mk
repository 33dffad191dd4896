# Release 1.3: spare groups on release 1.2's databases, then a metal-only ECO

ECO2 := $(BUILD)/eco2
ECO2_STAGE_FLOW := $(CHANNEL_STAGE_FLOW) flow/cluster/settings.tcl flow/cluster/common.tcl flow/common/platform.mk

# Channel spare base: the groups on release 1.2's final channel, then the
# final checks, GDS and views of release 1.1's flow
.PHONY: spares-channel base-channel gds-base-channel views-base-channel
spares-channel: $(ECO2)/channel/spares/spares.odb
base-channel: $(ECO2)/channel/base/final.odb $(ECO2)/channel/base/final.png
gds-base-channel: $(ECO2)/channel/base/final.gds
views-base-channel: $(ECO2)/channel/base-views/tdma_channel.lef $(ECO2)/channel/base-views/tdma_channel.gds

$(ECO2)/channel/spares.key: $(ECO1)/channel/final/final.odb FORCE
	@$(call content_key,$@,$(ECO1)/channel/final/final.def $(CHANNEL_ROUTING_SDC) $(ECO2_STAGE_FLOW) flow/eco2/spares.tcl,$(PNR_VERSION))

$(ECO2)/channel/spares/spares.odb: export LEVEL = channel
$(ECO2)/channel/spares/spares.odb: export IN_DB = $(ECO1)/channel/final/final.odb
$(ECO2)/channel/spares/spares.odb: export SDC_FILES = $(CHANNEL_ROUTING_SDC)
$(ECO2)/channel/spares/spares.odb: export OUT_DIR = $(ECO2)/channel/spares
$(ECO2)/channel/spares/spares.odb: THREADS = 8
$(ECO2)/channel/spares/spares.odb: $(ECO2)/channel/spares.key
	@echo "spare groups in release 1.2's channel"
	@$(call pnr_run,flow/eco2/spares.tcl,$(ECO2)/channel/spares/spares.log)

$(ECO2)/channel/base.key: $(ECO2)/channel/spares/spares.odb FORCE
	@$(call content_key,$@,$(ECO2)/channel/spares/spares.def $(CHANNEL_ROUTING_SDC) $(CHANNEL_STAGE_FLOW) flow/channel/final.tcl flow/common/platform.mk,$(PNR_VERSION))

$(ECO2)/channel/base/final.odb: export IN_DB = $(ECO2)/channel/spares/spares.odb
$(ECO2)/channel/base/final.odb: export SDC_FILES = $(CHANNEL_ROUTING_SDC)
$(ECO2)/channel/base/final.odb: export OUT_DIR = $(ECO2)/channel/base
$(ECO2)/channel/base/final.odb: $(ECO2)/channel/base.key
	@echo "final checks of the channel's spare base"
	@$(call pnr_run,flow/channel/final.tcl,$(ECO2)/channel/base/final.log)

$(ECO2)/channel/base/final.gds: export TOP = $(CHANNEL_TOP)
$(ECO2)/channel/base/final.gds: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(ECO2)/channel/base/final.gds: export DEF_FILE = $(ECO2)/channel/base/final.def
$(ECO2)/channel/base/final.gds: export GDS_FILE = $(ECO2)/channel/base/final.gds
$(ECO2)/channel/base/final.gds: export CELL_GDS = $(CHANNEL_CELL_GDS)
$(ECO2)/channel/base/final.gds: export EMPTY_CELLS = fakeram
$(ECO2)/channel/base/final.gds: $(ECO2)/channel/base/final.odb flow/channel/gds.py
	@echo "GDS of the channel's spare base"
	@$(call picture_run,flow/channel/gds.py,$(ECO2)/channel/base/gds.log)
	@grep -E '^(FIGURE|CHECK)' $(ECO2)/channel/base/gds.log

$(ECO2)/channel/base/final.png: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(ECO2)/channel/base/final.png: export DEF_FILE = $(ECO2)/channel/base/final.def
$(ECO2)/channel/base/final.png: export IMAGE = $(ECO2)/channel/base/final.png
$(ECO2)/channel/base/final.png: $(ECO2)/channel/base/final.odb flow/channel/picture.py
	@$(call picture_run,flow/channel/picture.py,$(ECO2)/channel/base/picture.log)

$(ECO2)/channel/base-views.key: $(ECO2)/channel/base/final.odb FORCE
	@$(call content_key,$@,$(ECO2)/channel/base/final.def $(CHANNEL_SDC) flow/channel/views.tcl $(CHANNEL_FLOW),$(PNR_VERSION))

$(ECO2)/channel/base-views/tdma_channel.lef: export IN_DB = $(ECO2)/channel/base/final.odb
$(ECO2)/channel/base-views/tdma_channel.lef: export SDC_FILES = $(CHANNEL_SDC)
$(ECO2)/channel/base-views/tdma_channel.lef: export OUT_DIR = $(ECO2)/channel/base-views
$(ECO2)/channel/base-views/tdma_channel.lef: $(ECO2)/channel/base-views.key
	@for corner in $(CHANNEL_CORNERS); do \
	  echo "timing view of the channel's spare base at the $$corner corner"; \
	  export VIEW_CORNER=$$corner; $(call pnr_run,flow/channel/views.tcl,$(ECO2)/channel/base-views/views-$$corner.log); \
	done

$(ECO2)/channel/base-views/tdma_channel.gds: $(ECO2)/channel/base/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The top's wires were routed to release 1.1's abstract, so the spare
# base's must be the same
$(ECO2)/cluster/base-abstract.ok: $(ECO2)/channel/base-views/tdma_channel.lef $(CLUSTER_CHANNEL_LEF)
	@mkdir -p $(@D)
	@if cmp -s $(ECO2)/channel/base-views/tdma_channel.lef $(CLUSTER_CHANNEL_LEF); then \
	  echo "the channel spare base's abstract equals release 1.1's"; touch $@; \
	else \
	  diff $(CLUSTER_CHANNEL_LEF) $(ECO2)/channel/base-views/tdma_channel.lef | head -20; \
	  echo "the channel spare base's abstract differs from release 1.1's, which the top's wires were routed to"; exit 1; \
	fi

# Cluster spare base: the groups on release 1.2's final top, with the
# channel's spare base views
.PHONY: spares-cluster base-cluster gds-base-cluster
spares-cluster: $(ECO2)/cluster/spares/spares.odb
base-cluster: $(ECO2)/cluster/base/final.odb
gds-base-cluster: $(ECO2)/cluster/base/final.gds

$(ECO2)/cluster/spares.key: $(ECO1)/cluster/final/final.odb $(ECO2)/cluster/base-abstract.ok FORCE
	@$(call content_key,$@,$(ECO1)/cluster/final/final.def $(ECO2)/channel/base-views/tdma_channel.lef $(ECO2)/channel/base-views/tdma_channel_slow.lib $(ECO2)/channel/base-views/tdma_channel_fast.lib $(CLUSTER_SDC) $(ECO2_STAGE_FLOW) flow/eco2/spares.tcl,$(PNR_VERSION))

$(ECO2)/cluster/spares/spares.odb: export LEVEL = cluster
$(ECO2)/cluster/spares/spares.odb: export IN_DB = $(ECO1)/cluster/final/final.odb
$(ECO2)/cluster/spares/spares.odb: export CHANNEL_LEF = $(ECO2)/channel/base-views/tdma_channel.lef
$(ECO2)/cluster/spares/spares.odb: export CHANNEL_VIEWS = $(ECO2)/channel/base-views
$(ECO2)/cluster/spares/spares.odb: export SDC_FILES = $(CLUSTER_SDC)
$(ECO2)/cluster/spares/spares.odb: export OUT_DIR = $(ECO2)/cluster/spares
$(ECO2)/cluster/spares/spares.odb: THREADS = 8
$(ECO2)/cluster/spares/spares.odb: $(ECO2)/cluster/spares.key
	@echo "spare groups in release 1.2's top"
	@$(call pnr_run,flow/eco2/spares.tcl,$(ECO2)/cluster/spares/spares.log)

$(ECO2)/cluster/base.key: $(ECO2)/cluster/spares/spares.odb FORCE
	@$(call content_key,$@,$(ECO2)/cluster/spares/spares.def $(ECO2)/channel/base-views/tdma_channel.lef $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/cluster/final.tcl flow/common/platform.mk,$(PNR_VERSION))

$(ECO2)/cluster/base/final.odb: export IN_DB = $(ECO2)/cluster/spares/spares.odb
$(ECO2)/cluster/base/final.odb: export CHANNEL_LEF = $(ECO2)/channel/base-views/tdma_channel.lef
$(ECO2)/cluster/base/final.odb: export CHANNEL_VIEWS = $(ECO2)/channel/base-views
$(ECO2)/cluster/base/final.odb: export SDC_FILES = $(CLUSTER_SDC)
$(ECO2)/cluster/base/final.odb: export SHIFT_SDC_FILES = $(CLUSTER_SHIFT_SDC)
$(ECO2)/cluster/base/final.odb: export OUT_DIR = $(ECO2)/cluster/base
$(ECO2)/cluster/base/final.odb: $(ECO2)/cluster/base.key
	@echo "final database of the top's spare base"
	@$(call pnr_run,flow/cluster/final.tcl,$(ECO2)/cluster/base/final.log)

$(ECO2)/cluster/base/final.gds: export TOP = tdma_cluster
$(ECO2)/cluster/base/final.gds: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(ECO2)/cluster/base/final.gds: export DEF_FILE = $(ECO2)/cluster/base/final.def
$(ECO2)/cluster/base/final.gds: export GDS_FILE = $(ECO2)/cluster/base/final.gds
$(ECO2)/cluster/base/final.gds: export CELL_GDS = $(CHANNEL_CELL_GDS)
$(ECO2)/cluster/base/final.gds: export EMPTY_CELLS = fakeram
$(ECO2)/cluster/base/final.gds: export CHANNEL_LEF = $(abspath $(ECO2)/channel/base-views/tdma_channel.lef)
$(ECO2)/cluster/base/final.gds: export CHANNEL_GDS = $(ECO2)/channel/base-views/tdma_channel.gds
$(ECO2)/cluster/base/final.gds: export CHANNEL_TOP = tdma_channel
$(ECO2)/cluster/base/final.gds: $(ECO2)/cluster/base/final.odb $(ECO2)/channel/base-views/tdma_channel.gds flow/cluster/gds.py
	@echo "GDS of the top's spare base"
	@$(call picture_run,flow/cluster/gds.py,$(ECO2)/cluster/base/gds.log)
	@grep -E '^(FIGURE|CHECK)' $(ECO2)/cluster/base/gds.log

# Patched copies of the RTL and the testbench: release 1.2's patches, then
# release 1.3's
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl2.patch $(wildcard eco/tb2.patch)

.PHONY: eco2-src synth-eco2-channel synth-eco2-cluster
eco2-src: $(ECO2_SRC)/applied
synth-eco2-channel: $(ECO2)/channel/synth/netlist.v
synth-eco2-cluster: $(ECO2)/cluster/synth/netlist.v

$(ECO2)/src.key: FORCE
	@$(call content_key,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv tb/models/*/*.sv)) $(ECO2_PATCHES),)

$(ECO2_SRC)/applied: $(ECO2)/src.key
	@echo "patched copies of the RTL and testbench in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch; done
	@touch $@

# Synthesis of the patched channel and top, with the frozen release's
# settings
ECO2_CHANNEL_RTL = $(ECO2_SRC)/rtl/tdma_pkg.sv $(sort $(filter-out $(ECO2_SRC)/rtl/tdma_pkg.sv $(ECO2_SRC)/rtl/tdma_cluster.sv $(ECO2_SRC)/rtl/tdma_top_%.sv,$(wildcard $(ECO2_SRC)/rtl/tdma_*.sv)))
ECO2_CLUSTER_RTL = $(ECO2_SRC)/rtl/tdma_pkg.sv $(sort $(filter-out $(ECO2_SRC)/rtl/tdma_pkg.sv,$(wildcard $(ECO2_SRC)/rtl/tdma_*.sv)))

$(ECO2)/channel/rtl.f: $(ECO2_SRC)/applied
	@mkdir -p $(dir $@)
	@printf '%s\n' $(ECO2_CHANNEL_RTL) > $@

$(ECO2)/channel/synth.key: $(ECO2)/channel/rtl.f FORCE
	@$(call content_key,$@,$(ECO2)/channel/rtl.f $(ECO2_CHANNEL_RTL) $(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC) tools/synth.tcl flow/common/platform.mk,$(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(ECO2)/channel/synth/netlist.v: SYNTH_PARAMS =
$(ECO2)/channel/synth/netlist.v: SYNTH_REF_REMOVE = scan_out
$(ECO2)/channel/synth/netlist.v: $(ECO2)/channel/synth.key
	@echo "synthesis of the release 1.3 $(CHANNEL_TOP) into $(@D)"
	@$(call synth_run,$(CHANNEL_TOP),$(ECO2)/channel/rtl.f,$(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC),$(ECO2)/channel/synth,)

$(ECO2)/cluster/rtl.f: $(ECO2_SRC)/applied
	@mkdir -p $(dir $@)
	@printf '%s\n' $(ECO2_CLUSTER_RTL) > $@

$(ECO2)/cluster/synth.key: $(ECO2)/cluster/rtl.f FORCE
	@$(call content_key,$@,$(ECO2)/cluster/rtl.f $(ECO2_CLUSTER_RTL) $(CLUSTER_SYNTH_SDC) tools/synth.tcl flow/common/platform.mk,resets=rst_n,ring_rst_n $(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(ECO2)/cluster/synth/netlist.v: SYNTH_REF_REMOVE = scan_out
$(ECO2)/cluster/synth/netlist.v: SYNTH_RESETS = rst_n ring_rst_n
$(ECO2)/cluster/synth/netlist.v: $(ECO2)/cluster/synth.key
	@echo "synthesis of the release 1.3 tdma_cluster into $(@D)"
	@$(call synth_run,tdma_cluster,$(ECO2)/cluster/rtl.f,$(CLUSTER_SYNTH_SDC),$(ECO2)/cluster/synth,tdma_channel)

# Cones of the changed points against each spare base's own logic, mapped
# again onto the spare kinds alone
REMAP_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS))
REMAP_CELLS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R

# eco2_cones: level, top, the Liberty of its blocks
define eco2_cones
.PHONY: cones-eco2-$1
cones-eco2-$1: $(ECO2)/$1/cones/gates.txt

$(ECO2)/$1/cones.key: $(ECO2)/$1/synth/netlist.v $(ECO2)/$1/base/final.odb FORCE
	@$$(call content_key,$$@,$(ECO2)/$1/synth/netlist.v $(ECO2)/$1/base/final.v $3 flow/eco1/cones.py flow/eco2/remap.py flow/common/platform.mk,)

$(ECO2)/$1/cones/edits.txt: $(ECO2)/$1/cones.key
	@echo "cones of the release 1.3 $2 against its spare base"
	@mkdir -p $$(@D)
	@python3 flow/eco2/remap.py base --netlist $(ECO2)/$1/base/final.v --out $$(@D)/base.v
	@python3 flow/eco1/cones.py --top $2 --layout $$(@D)/base.v \
	  --patched $(ECO2)/$1/synth/netlist.v $$(foreach lib,$$(SLOW_LIBS) $$(MACRO_LIBS) $3,--lib $$(lib)) \
	  --hold scan_en=0 --hold test_mode=0 --ignore 'scan_out*' --fresh-solver --out $$@.new > $$(@D)/cones.log 2>&1 \
	  || { tail -20 $$(@D)/cones.log; echo "cone comparison failed, log in $$(@D)/cones.log"; exit 1; }
	@grep -E '^FIGURE' $$(@D)/cones.log
	@mv $$@.new $$@

$(ECO2)/$1/patch.key: $(ECO2)/$1/cones/edits.txt FORCE
	@$$(call content_key,$$@,$(ECO2)/$1/cones/edits.txt $(ECO2)/$1/synth/netlist.v $(ECO2)/$1/base/final.v $3 flow/eco2/patch.py flow/eco2/remap.py tools/remap.tcl flow/common/platform.mk,$$(SYNTH_VERSION) $$(REMAP_CELLS))

$(ECO2)/$1/cones/gates.txt: $(ECO2)/$1/patch.key
	@echo "patch of the release 1.3 $2 on spare kinds"
	@python3 flow/eco2/patch.py --top $2 --layout $$(@D)/base.v --patched $(ECO2)/$1/synth/netlist.v --edits $$(@D)/edits.txt \
	  $$(foreach lib,$$(SLOW_LIBS) $$(MACRO_LIBS) $3,--lib $$(lib)) --hold scan_en=0 --hold test_mode=0 \
	  --module eco_patch --verilog $$(@D)/patch.v --names $$(@D)/names.txt --reconnects $$(@D)/reconnects.txt \
	  > $$(@D)/patch.log 2>&1 || { tail -20 $$(@D)/patch.log; echo "patch search failed, log in $$(@D)/patch.log"; exit 1; }
	@grep -E '^patch: .*new =|^FIGURE' $$(@D)/patch.log
	@$$(call remap_run,$$(@D)/patch.v,eco_patch,$$(@D)/mapped.v,$$(@D)/remap.log)
	@python3 flow/eco2/remap.py gates --names $$(@D)/names.txt --reconnects $$(@D)/reconnects.txt --mapped $$(@D)/mapped.v \
	  --top eco_patch --prefix eco2_n --out $$@.new
	@mv $$@.new $$@
endef

$(eval $(call eco2_cones,channel,$(CHANNEL_TOP),))
$(eval $(call eco2_cones,cluster,tdma_cluster,$(ECO2)/channel/base-views/tdma_channel_slow.lib))

# The metal-only ECO of the channel, then the final checks of release 1.1
.PHONY: eco-eco2-channel final-eco2-channel gds-eco2-channel views-eco2-channel
eco-eco2-channel: $(ECO2)/channel/eco/eco.odb
final-eco2-channel: $(ECO2)/channel/final/final.odb $(ECO2)/channel/final/final.png
gds-eco2-channel: $(ECO2)/channel/final/final.gds
views-eco2-channel: $(ECO2)/channel/views/tdma_channel.lef $(ECO2)/channel/views/tdma_channel.gds

$(ECO2)/channel/eco.key: $(ECO2)/channel/cones/gates.txt FORCE
	@$(call content_key,$@,$(ECO2)/channel/base/final.def $(ECO2)/channel/cones/gates.txt $(CHANNEL_ROUTING_SDC) $(ECO2_STAGE_FLOW) flow/eco2/metal_eco.tcl,$(PNR_VERSION))

$(ECO2)/channel/eco/eco.odb: export LEVEL = channel
$(ECO2)/channel/eco/eco.odb: export IN_DB = $(ECO2)/channel/base/final.odb
$(ECO2)/channel/eco/eco.odb: export SDC_FILES = $(CHANNEL_ROUTING_SDC)
$(ECO2)/channel/eco/eco.odb: export OUT_DIR = $(ECO2)/channel/eco
$(ECO2)/channel/eco/eco.odb: export GATES = $(ECO2)/channel/cones/gates.txt
$(ECO2)/channel/eco/eco.odb: THREADS = 8
$(ECO2)/channel/eco/eco.odb: $(ECO2)/channel/eco.key
	@echo "metal-only ECO of the channel"
	@$(call pnr_run,flow/eco2/metal_eco.tcl,$(ECO2)/channel/eco/eco.log)

$(ECO2)/channel/final.key: $(ECO2)/channel/eco/eco.odb FORCE
	@$(call content_key,$@,$(ECO2)/channel/eco/eco.def $(CHANNEL_ROUTING_SDC) $(CHANNEL_STAGE_FLOW) flow/channel/final.tcl flow/common/platform.mk,$(PNR_VERSION))

$(ECO2)/channel/final/final.odb: export IN_DB = $(ECO2)/channel/eco/eco.odb
$(ECO2)/channel/final/final.odb: export SDC_FILES = $(CHANNEL_ROUTING_SDC)
$(ECO2)/channel/final/final.odb: export OUT_DIR = $(ECO2)/channel/final
$(ECO2)/channel/final/final.odb: $(ECO2)/channel/final.key
	@echo "final checks of the release 1.3 channel"
	@$(call pnr_run,flow/channel/final.tcl,$(ECO2)/channel/final/final.log)

$(ECO2)/channel/final/final.gds: export TOP = $(CHANNEL_TOP)
$(ECO2)/channel/final/final.gds: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(ECO2)/channel/final/final.gds: export DEF_FILE = $(ECO2)/channel/final/final.def
$(ECO2)/channel/final/final.gds: export GDS_FILE = $(ECO2)/channel/final/final.gds
$(ECO2)/channel/final/final.gds: export CELL_GDS = $(CHANNEL_CELL_GDS)
$(ECO2)/channel/final/final.gds: export EMPTY_CELLS = fakeram
$(ECO2)/channel/final/final.gds: $(ECO2)/channel/final/final.odb flow/channel/gds.py
	@echo "GDS of the release 1.3 channel"
	@$(call picture_run,flow/channel/gds.py,$(ECO2)/channel/final/gds.log)
	@grep -E '^(FIGURE|CHECK)' $(ECO2)/channel/final/gds.log

$(ECO2)/channel/final/final.png: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(ECO2)/channel/final/final.png: export DEF_FILE = $(ECO2)/channel/final/final.def
$(ECO2)/channel/final/final.png: export IMAGE = $(ECO2)/channel/final/final.png
$(ECO2)/channel/final/final.png: $(ECO2)/channel/final/final.odb flow/channel/picture.py
	@$(call picture_run,flow/channel/picture.py,$(ECO2)/channel/final/picture.log)

$(ECO2)/channel/views.key: $(ECO2)/channel/final/final.odb FORCE
	@$(call content_key,$@,$(ECO2)/channel/final/final.def $(CHANNEL_SDC) flow/channel/views.tcl $(CHANNEL_FLOW),$(PNR_VERSION))

$(ECO2)/channel/views/tdma_channel.lef: export IN_DB = $(ECO2)/channel/final/final.odb
$(ECO2)/channel/views/tdma_channel.lef: export SDC_FILES = $(CHANNEL_SDC)
$(ECO2)/channel/views/tdma_channel.lef: export OUT_DIR = $(ECO2)/channel/views
$(ECO2)/channel/views/tdma_channel.lef: $(ECO2)/channel/views.key
	@for corner in $(CHANNEL_CORNERS); do \
	  echo "timing view of the release 1.3 channel at the $$corner corner"; \
	  export VIEW_CORNER=$$corner; $(call pnr_run,flow/channel/views.tcl,$(ECO2)/channel/views/views-$$corner.log); \
	done

$(ECO2)/channel/views/tdma_channel.gds: $(ECO2)/channel/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO2)/cluster/eco-abstract.ok: $(ECO2)/channel/views/tdma_channel.lef $(CLUSTER_CHANNEL_LEF)
	@mkdir -p $(@D)
	@if cmp -s $(ECO2)/channel/views/tdma_channel.lef $(CLUSTER_CHANNEL_LEF); then \
	  echo "the release 1.3 channel's abstract equals release 1.1's"; touch $@; \
	else \
	  diff $(CLUSTER_CHANNEL_LEF) $(ECO2)/channel/views/tdma_channel.lef | head -20; \
	  echo "the release 1.3 channel's abstract differs from release 1.1's, which the top's wires were routed to"; exit 1; \
	fi

# The metal-only ECO of the top, with the release 1.3 channel's views
.PHONY: eco-eco2-cluster final-eco2-cluster gds-eco2-cluster
eco-eco2-cluster: $(ECO2)/cluster/eco/eco.odb
final-eco2-cluster: $(ECO2)/cluster/final/final.odb
gds-eco2-cluster: $(ECO2)/cluster/final/final.gds

$(ECO2)/cluster/eco.key: $(ECO2)/cluster/cones/gates.txt $(ECO2)/cluster/eco-abstract.ok FORCE
	@$(call content_key,$@,$(ECO2)/cluster/base/final.def $(ECO2)/cluster/cones/gates.txt $(ECO2)/channel/views/tdma_channel_slow.lib $(ECO2)/channel/views/tdma_channel_fast.lib $(CLUSTER_SDC) $(ECO2_STAGE_FLOW) flow/eco2/metal_eco.tcl,$(PNR_VERSION))

$(ECO2)/cluster/eco/eco.odb: export LEVEL = cluster
$(ECO2)/cluster/eco/eco.odb: export IN_DB = $(ECO2)/cluster/base/final.odb
$(ECO2)/cluster/eco/eco.odb: export CHANNEL_LEF = $(ECO2)/channel/views/tdma_channel.lef
$(ECO2)/cluster/eco/eco.odb: export CHANNEL_VIEWS = $(ECO2)/channel/views
$(ECO2)/cluster/eco/eco.odb: export SDC_FILES = $(CLUSTER_SDC)
$(ECO2)/cluster/eco/eco.odb: export OUT_DIR = $(ECO2)/cluster/eco
$(ECO2)/cluster/eco/eco.odb: export GATES = $(ECO2)/cluster/cones/gates.txt
$(ECO2)/cluster/eco/eco.odb: THREADS = 8
$(ECO2)/cluster/eco/eco.odb: $(ECO2)/cluster/eco.key
	@echo "metal-only ECO of the top"
	@$(call pnr_run,flow/eco2/metal_eco.tcl,$(ECO2)/cluster/eco/eco.log)

$(ECO2)/cluster/final.key: $(ECO2)/cluster/eco/eco.odb FORCE
	@$(call content_key,$@,$(ECO2)/cluster/eco/eco.def $(ECO2)/channel/views/tdma_channel.lef $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/cluster/final.tcl flow/common/platform.mk,$(PNR_VERSION))

$(ECO2)/cluster/final/final.odb: export IN_DB = $(ECO2)/cluster/eco/eco.odb
$(ECO2)/cluster/final/final.odb: export CHANNEL_LEF = $(ECO2)/channel/views/tdma_channel.lef
$(ECO2)/cluster/final/final.odb: export CHANNEL_VIEWS = $(ECO2)/channel/views
$(ECO2)/cluster/final/final.odb: export SDC_FILES = $(CLUSTER_SDC)
$(ECO2)/cluster/final/final.odb: export SHIFT_SDC_FILES = $(CLUSTER_SHIFT_SDC)
$(ECO2)/cluster/final/final.odb: export OUT_DIR = $(ECO2)/cluster/final
$(ECO2)/cluster/final/final.odb: $(ECO2)/cluster/final.key
	@echo "final database of the release 1.3 top"
	@$(call pnr_run,flow/cluster/final.tcl,$(ECO2)/cluster/final/final.log)

$(ECO2)/cluster/final/final.gds: export TOP = tdma_cluster
$(ECO2)/cluster/final/final.gds: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(ECO2)/cluster/final/final.gds: export DEF_FILE = $(ECO2)/cluster/final/final.def
$(ECO2)/cluster/final/final.gds: export GDS_FILE = $(ECO2)/cluster/final/final.gds
$(ECO2)/cluster/final/final.gds: export CELL_GDS = $(CHANNEL_CELL_GDS)
$(ECO2)/cluster/final/final.gds: export EMPTY_CELLS = fakeram
$(ECO2)/cluster/final/final.gds: export CHANNEL_LEF = $(abspath $(ECO2)/channel/views/tdma_channel.lef)
$(ECO2)/cluster/final/final.gds: export CHANNEL_GDS = $(ECO2)/channel/views/tdma_channel.gds
$(ECO2)/cluster/final/final.gds: export CHANNEL_TOP = tdma_channel
$(ECO2)/cluster/final/final.gds: $(ECO2)/cluster/final/final.odb $(ECO2)/channel/views/tdma_channel.gds flow/cluster/gds.py
	@echo "GDS of the release 1.3 top"
	@$(call picture_run,flow/cluster/gds.py,$(ECO2)/cluster/final/gds.log)
	@grep -E '^(FIGURE|CHECK)' $(ECO2)/cluster/final/gds.log
