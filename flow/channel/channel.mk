# Channel partition

CHANNEL := $(BUILD)/channel
CHANNEL_TOP := tdma_channel

# Sources: the package first, then every module but the top level's own
RTL_DIR ?= rtl
CHANNEL_RTL = $(RTL_DIR)/tdma_pkg.sv $(sort $(filter-out $(RTL_DIR)/tdma_pkg.sv $(RTL_DIR)/tdma_cluster.sv $(RTL_DIR)/tdma_top_%.sv,$(wildcard $(RTL_DIR)/tdma_*.sv)))
CHANNEL_SDC := constraints/channel_func.sdc
CHANNEL_SHIFT_SDC := constraints/channel_shift.sdc
CHANNEL_DRIVERS_SDC := constraints/channel_drivers.sdc

CHANNEL_FLOW := flow/common/grid.tcl flow/common/stage.tcl flow/channel/settings.tcl
CHANNEL_FLOORPLAN_SCRIPTS := $(CHANNEL_FLOW) flow/channel/floorplan.tcl flow/channel/pins.tcl flow/channel/pdn.tcl flow/channel/scan_swap.tcl \
  flow/common/spares.tcl scripts/spare_targets.toml
CHANNEL_PLACE_SCRIPTS := $(CHANNEL_FLOW) flow/channel/place.tcl flow/channel/scan_stitch.tcl flow/channel/checks.tcl flow/channel/shift_check.tcl
CHANNEL_STAGE_FLOW := $(CHANNEL_FLOW) flow/channel/common.tcl flow/channel/checks.tcl flow/common/scan_order.tcl

ALL_TARGETS += views-channel gds-channel equiv-channel congestion-channel
SIGNOFF_TARGETS += signoff-channel signoff-channel_1ghz
.PHONY: synth-channel floorplan-channel place-channel cts-channel grt-channel route-channel eco-channel final-channel gds-channel signoff-channel signoff-channel_1ghz views-channel equiv-channel congestion-channel synth-channel-sweep
.PHONY: check-spares-channel

synth-channel: $(CHANNEL)/synth/netlist.v
floorplan-channel: $(CHANNEL)/floorplan/floorplan.odb
place-channel: $(CHANNEL)/place/place.odb $(CHANNEL)/place/place.png
cts-channel: $(CHANNEL)/cts/cts.odb
grt-channel: $(CHANNEL)/grt/grt.odb
route-channel: $(CHANNEL)/route/route.odb
eco-channel: $(CHANNEL)/eco/eco.odb
final-channel: $(CHANNEL)/final/final.odb $(CHANNEL)/final/final.png
gds-channel: $(CHANNEL)/final/final.gds
views-channel: $(CHANNEL)/views/tdma_channel.lef $(CHANNEL)/views/tdma_channel.gds
equiv-channel: $(CHANNEL)/equiv/equiv.pass
congestion-channel: $(CHANNEL)/congestion/congestion.rpt

# File list
$(CHANNEL)/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(CHANNEL_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(CHANNEL)/synth.key: $(CHANNEL)/rtl.f FORCE
	@$(call content_key,$@,$(CHANNEL_RTL) $(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC) tools/synth.tcl flow/common/platform.mk,$(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

# The channel is built with the RTL's own parameters, as the top
# instantiates it, so synthesis gets none
$(CHANNEL)/synth/netlist.v: SYNTH_PARAMS =
$(CHANNEL)/synth/netlist.v: SYNTH_REF_REMOVE = scan_out
$(CHANNEL)/synth/netlist.v: $(CHANNEL)/synth.key
	@echo "synthesis of $(CHANNEL_TOP) into $(@D)"
	@$(call synth_run,$(CHANNEL_TOP),$(CHANNEL)/rtl.f,$(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC),$(CHANNEL)/synth,)

# Cell count against the micro-TLB depth
CHANNEL_SWEEP := 8 16 32
synth-channel-sweep: $(foreach entries,$(CHANNEL_SWEEP),$(CHANNEL)/sweep/utlb$(entries)/netlist.v)
	@for entries in $(CHANNEL_SWEEP); do echo "UTLB_ENTRIES=$$entries $$(grep -E '^(std_cells|std_cell_area_um2|slvt_pct) ' $(CHANNEL)/sweep/utlb$$entries/area.rpt | tr '\n' ' ')"; done

$(CHANNEL)/sweep/utlb%.key: $(CHANNEL)/rtl.f FORCE
	@$(call content_key,$@,$(CHANNEL_RTL) $(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC) tools/synth.tcl flow/common/platform.mk,UTLB_ENTRIES=$* $(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(CHANNEL)/sweep/utlb%/netlist.v: SYNTH_PARAMS = UTLB_ENTRIES=$*
$(CHANNEL)/sweep/utlb%/netlist.v: $(CHANNEL)/sweep/utlb%.key
	@echo "synthesis of $(CHANNEL_TOP) into $(@D)"
	@$(call synth_run,$(CHANNEL_TOP),$(CHANNEL)/rtl.f,$(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC),$(CHANNEL)/sweep/utlb$*,)

# Floorplan, pins, power grid and scan flops
$(CHANNEL)/floorplan.key: $(CHANNEL)/synth/netlist.v FORCE
	@$(call content_key,$@,$(CHANNEL)/synth/netlist.v $(CHANNEL)/synth/area.rpt $(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC) $(CHANNEL_FLOORPLAN_SCRIPTS) flow/common/platform.mk,$(PNR_VERSION))

$(CHANNEL)/floorplan/floorplan.odb: export NETLIST = $(CHANNEL)/synth/netlist.v
$(CHANNEL)/floorplan/floorplan.odb: export CELL_AREA_REPORT = $(CHANNEL)/synth/area.rpt
$(CHANNEL)/floorplan/floorplan.odb: export SDC_FILES = $(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC)
$(CHANNEL)/floorplan/floorplan.odb: export OUT_DIR = $(CHANNEL)/floorplan
$(CHANNEL)/floorplan/floorplan.odb: $(CHANNEL)/floorplan.key
	@echo "router stage $(notdir $(@D)) of the channel"
	@$(call pnr_run,flow/channel/floorplan.tcl,$(CHANNEL)/floorplan/floorplan.log)

# Global placement, scan chains, repair and checks
$(CHANNEL)/place.key: $(CHANNEL)/floorplan/floorplan.odb FORCE
	@$(call content_key,$@,$(CHANNEL)/floorplan/floorplan.def $(CHANNEL_SDC) $(CHANNEL_SHIFT_SDC) $(CHANNEL_DRIVERS_SDC) $(CHANNEL_PLACE_SCRIPTS) flow/common/platform.mk,$(PNR_VERSION))

$(CHANNEL)/place/place.odb: export IN_DB = $(CHANNEL)/floorplan/floorplan.odb
$(CHANNEL)/place/place.odb: export SDC_FILES = $(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC)
$(CHANNEL)/place/place.odb: export OUT_DIR = $(CHANNEL)/place
$(CHANNEL)/place/place.odb: $(CHANNEL)/place.key
	@echo "router stage $(notdir $(@D)) of the channel"
	@$(call pnr_run,flow/channel/place.tcl,$(CHANNEL)/place/place.log)
	@echo "shift-mode constraints of the placed channel"
	@export IN_DB=$(CHANNEL)/place/place.odb SDC_FILES="$(CHANNEL_SHIFT_SDC) $(CHANNEL_DRIVERS_SDC)"; \
	  $(call pnr_run,flow/channel/shift_check.tcl,$(CHANNEL)/place/shift_check.log)

# Picture of the placed channel, from its DEF
$(CHANNEL)/place/place.png: export DEF_FILE = $(CHANNEL)/place/place.def
$(CHANNEL)/place/place.png: export IMAGE = $(CHANNEL)/place/place.png
$(CHANNEL)/place/place.png: $(CHANNEL)/place/place.odb flow/common/picture.py
	@$(call picture_run,flow/common/picture.py,$(CHANNEL)/place/picture.log)

# Clock tree, global route, detailed route, repair on the routed wires and
# the final checks. Each stage starts from the database of the one before.
CHANNEL_ROUTING_SDC := $(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC)

define channel_stage
$(CHANNEL)/$1.key: $(CHANNEL)/$2/$2.odb FORCE
	@$$(call content_key,$$@,$(CHANNEL)/$2/$2.def $(CHANNEL_ROUTING_SDC) $(CHANNEL_STAGE_FLOW) flow/channel/$1.tcl flow/common/platform.mk,$$(PNR_VERSION))

$(CHANNEL)/$1/$1.odb: export IN_DB = $(CHANNEL)/$2/$2.odb
$(CHANNEL)/$1/$1.odb: export SDC_FILES = $(CHANNEL_ROUTING_SDC)
$(CHANNEL)/$1/$1.odb: export OUT_DIR = $(CHANNEL)/$1
$(CHANNEL)/$1/$1.odb: THREADS = $3
$(CHANNEL)/$1/$1.odb: $(CHANNEL)/$1.key
	@echo "router stage $1 of the channel"
	@$$(call pnr_run,flow/channel/$1.tcl,$(CHANNEL)/$1/$1.log)
endef

$(eval $(call channel_stage,cts,place,4))
$(eval $(call channel_stage,grt,cts,4))
$(eval $(call channel_stage,route,grt,8))
$(eval $(call channel_stage,eco,route,8))
$(eval $(call channel_stage,final,eco,4))

# GDS, the kit's cell drawings merged into the final DEF. The SRAMs have
# no drawing in the kit and stay empty cells.
CHANNEL_CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(CHANNEL)/final/final.gds: export TOP = $(CHANNEL_TOP)
$(CHANNEL)/final/final.gds: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(CHANNEL)/final/final.gds: export DEF_FILE = $(CHANNEL)/final/final.def
$(CHANNEL)/final/final.gds: export GDS_FILE = $(CHANNEL)/final/final.gds
$(CHANNEL)/final/final.gds: export CELL_GDS = $(CHANNEL_CELL_GDS)
$(CHANNEL)/final/final.gds: export EMPTY_CELLS = fakeram
$(CHANNEL)/final/final.gds: $(CHANNEL)/final/final.odb flow/channel/gds.py
	@echo "GDS of the channel"
	@$(call picture_run,flow/channel/gds.py,$(CHANNEL)/final/gds.log)
	@grep -E '^(FIGURE|CHECK)' $(CHANNEL)/final/gds.log

# Picture of the routed channel
$(CHANNEL)/final/final.png: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(CHANNEL)/final/final.png: export DEF_FILE = $(CHANNEL)/final/final.def
$(CHANNEL)/final/final.png: export IMAGE = $(CHANNEL)/final/final.png
$(CHANNEL)/final/final.png: $(CHANNEL)/final/final.odb flow/channel/picture.py
	@$(call picture_run,flow/channel/picture.py,$(CHANNEL)/final/picture.log)

# Spare groups of the final channel: names, content, ties, distance and
# area, with as many groups as the floorplan laid
SPARE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SPARE_LIBS = $(filter %_RVT_TT_nldm_211120.lib.gz %_RVT_TT_nldm_220122.lib.gz %_RVT_TT_nldm_220123.lib,$(TYPICAL_LIBS))
spare_groups = $$(sed -n 's/^FIGURE spare_groups //p' $1/floorplan/floorplan.log)

check-spares-channel: $(CHANNEL)/final/final.odb
	python3 scripts/check_spares.py --level channel --def $(CHANNEL)/final/final.def --lef $(SPARE_LEFS) \
	  --expect-groups $(call spare_groups,$(CHANNEL)) --lib $(SPARE_LIBS)

# Whole sign-off of the channel at each grade, on the same layout
signoff-channel signoff-channel_1ghz: signoff-%: $(CHANNEL)/synth/netlist.v $(CHANNEL)/final/final.odb $(CHANNEL)/final/final.gds
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# Global route of the placed channel, for its congestion only
$(CHANNEL)/congestion.key: $(CHANNEL)/place/place.odb FORCE
	@$(call content_key,$@,$(CHANNEL)/place/place.def flow/channel/congestion.tcl $(CHANNEL_FLOW),$(PNR_VERSION))

$(CHANNEL)/congestion/congestion.rpt: export IN_DB = $(CHANNEL)/place/place.odb
$(CHANNEL)/congestion/congestion.rpt: export OUT_DIR = $(CHANNEL)/congestion
$(CHANNEL)/congestion/congestion.rpt: $(CHANNEL)/congestion.key
	@echo "global route of the placed channel"
	@$(call pnr_run,flow/channel/congestion.tcl,$(CHANNEL)/congestion/congestion.log)
	@touch $@

# Routed wires with every via cut's resistance, for the views, the flat
# checks and hand-off
$(CHANNEL)/final/wires.spef: $(CHANNEL)/final/final.odb flow/common/extract.tcl
	@echo "extraction of the routed channel"
	@$(call extract_run,$(CHANNEL)/final/final.def,$@,$(CHANNEL)/final/extract.log,)

# Abstract, timing views, parasitics and netlists of the routed channel,
# one corner a session, from the SDC without the driving cells
CHANNEL_CORNERS := slow typical fast
$(CHANNEL)/views.key: $(CHANNEL)/final/final.odb $(CHANNEL)/final/wires.spef FORCE
	@$(call content_key,$@,$(CHANNEL)/final/final.def $(CHANNEL)/final/wires.spef $(CHANNEL_SDC) flow/channel/views.tcl $(CHANNEL_FLOW),$(PNR_VERSION))

$(CHANNEL)/views/tdma_channel.lef: export IN_DB = $(CHANNEL)/final/final.odb
$(CHANNEL)/views/tdma_channel.lef: export SDC_FILES = $(CHANNEL_SDC)
$(CHANNEL)/views/tdma_channel.lef: export OUT_DIR = $(CHANNEL)/views
$(CHANNEL)/views/tdma_channel.lef: export WIRES_SPEF = $(CHANNEL)/final/wires.spef
$(CHANNEL)/views/tdma_channel.lef: $(CHANNEL)/views.key
	@for corner in $(CHANNEL_CORNERS); do \
	  echo "timing view of the channel at the $$corner corner"; \
	  export VIEW_CORNER=$$corner; $(call pnr_run,flow/channel/views.tcl,$(CHANNEL)/views/views-$$corner.log); \
	done

# The GDS beside the other views, for the top's merge
$(CHANNEL)/views/tdma_channel.gds: $(CHANNEL)/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Equivalence of the placed netlist with the RTL, in functional mode
$(CHANNEL)/equiv.key: $(CHANNEL)/place/place.odb FORCE
	@$(call content_key,$@,$(CHANNEL)/place/place.v $(CHANNEL)/synth/ref.v tools/equiv_job.py tools/strip_ports.py,$(EQUIV_VERSION) $(EQUIV_BUDGET_S))

$(CHANNEL)/equiv/equiv.pass: $(CHANNEL)/equiv.key
	@echo "equivalence of the placed channel with its RTL"
	@$(call equiv_job,$(CHANNEL_TOP),$(CHANNEL)/synth,$(CHANNEL)/place/place.v,$(CHANNEL)/equiv,clk,scan_en=0,scan_out)
	@$(call equiv_run,$(CHANNEL)/equiv/job.yaml,$(CHANNEL)/equiv)
	touch $@
