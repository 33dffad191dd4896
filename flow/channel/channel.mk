# Channel partition

CHANNEL := $(BUILD)/channel
CHANNEL_TOP := tdma_channel

# Micro-TLB depth, the channel's sizing parameter. Left empty, the RTL's
# own default holds, as it does in the top, which overrides no parameter.
UTLB_ENTRIES ?=

# Sources: the package first, then every module but the top level's own
RTL_DIR ?= rtl
CHANNEL_RTL = $(RTL_DIR)/tdma_pkg.sv $(sort $(filter-out $(RTL_DIR)/tdma_pkg.sv $(RTL_DIR)/tdma_cluster.sv $(RTL_DIR)/tdma_top_%.sv,$(wildcard $(RTL_DIR)/tdma_*.sv)))
CHANNEL_SDC := constraints/channel_func.sdc
CHANNEL_SHIFT_SDC := constraints/channel_shift.sdc
CHANNEL_DRIVERS_SDC := constraints/channel_drivers.sdc

CHANNEL_FLOW := flow/common/grid.tcl flow/common/stage.tcl flow/channel/settings.tcl
CHANNEL_FLOORPLAN_SCRIPTS := $(CHANNEL_FLOW) flow/channel/floorplan.tcl flow/channel/pins.tcl flow/channel/pdn.tcl flow/channel/scan_swap.tcl
CHANNEL_PLACE_SCRIPTS := $(CHANNEL_FLOW) flow/channel/place.tcl flow/channel/scan_stitch.tcl flow/channel/checks.tcl flow/channel/shift_check.tcl

ALL_TARGETS += views-channel equiv-channel congestion-channel
.PHONY: synth-channel floorplan-channel place-channel views-channel equiv-channel congestion-channel synth-channel-sweep

synth-channel: $(CHANNEL)/synth/netlist.v
floorplan-channel: $(CHANNEL)/floorplan/floorplan.odb
place-channel: $(CHANNEL)/place/place.odb $(CHANNEL)/place/place.png
views-channel: $(CHANNEL)/views/tdma_channel.lef
equiv-channel: $(CHANNEL)/equiv/equiv.pass
congestion-channel: $(CHANNEL)/congestion/congestion.rpt

# File list
$(CHANNEL)/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(CHANNEL_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(CHANNEL)/synth.key: $(CHANNEL)/rtl.f FORCE
	@$(call content_key,$@,$(CHANNEL_RTL) $(CHANNEL_SDC) $(CHANNEL_DRIVERS_SDC) tools/synth.tcl flow/common/platform.mk,UTLB_ENTRIES=$(UTLB_ENTRIES) $(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(CHANNEL)/synth/netlist.v: SYNTH_PARAMS = $(if $(UTLB_ENTRIES),UTLB_ENTRIES=$(UTLB_ENTRIES))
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

# Global route of the placed channel, for its congestion only
$(CHANNEL)/congestion.key: $(CHANNEL)/place/place.odb FORCE
	@$(call content_key,$@,$(CHANNEL)/place/place.def flow/channel/congestion.tcl $(CHANNEL_FLOW),$(PNR_VERSION))

$(CHANNEL)/congestion/congestion.rpt: export IN_DB = $(CHANNEL)/place/place.odb
$(CHANNEL)/congestion/congestion.rpt: export OUT_DIR = $(CHANNEL)/congestion
$(CHANNEL)/congestion/congestion.rpt: $(CHANNEL)/congestion.key
	@echo "global route of the placed channel"
	@$(call pnr_run,flow/channel/congestion.tcl,$(CHANNEL)/congestion/congestion.log)
	@touch $@

# Abstract and timing views, one corner a session, from the SDC without
# the driving cells
CHANNEL_CORNERS := slow typical fast
$(CHANNEL)/views.key: $(CHANNEL)/place/place.odb FORCE
	@$(call content_key,$@,$(CHANNEL)/place/place.def $(CHANNEL_SDC) flow/channel/views.tcl $(CHANNEL_FLOW),$(PNR_VERSION))

$(CHANNEL)/views/tdma_channel.lef: export IN_DB = $(CHANNEL)/place/place.odb
$(CHANNEL)/views/tdma_channel.lef: export SDC_FILES = $(CHANNEL_SDC)
$(CHANNEL)/views/tdma_channel.lef: export OUT_DIR = $(CHANNEL)/views
$(CHANNEL)/views/tdma_channel.lef: $(CHANNEL)/views.key
	@for corner in $(CHANNEL_CORNERS); do \
	  echo "timing view of the channel at the $$corner corner"; \
	  export VIEW_CORNER=$$corner; $(call pnr_run,flow/channel/views.tcl,$(CHANNEL)/views/views-$$corner.log); \
	done

# Equivalence of the placed netlist with the RTL, in functional mode
$(CHANNEL)/equiv.key: $(CHANNEL)/place/place.odb FORCE
	@$(call content_key,$@,$(CHANNEL)/place/place.v $(CHANNEL)/synth/ref.v tools/equiv_job.py tools/strip_ports.py,$(EQUIV_VERSION) $(EQUIV_BUDGET_S))

$(CHANNEL)/equiv/equiv.pass: $(CHANNEL)/equiv.key
	@echo "equivalence of the placed channel with its RTL"
	@$(call equiv_job,$(CHANNEL_TOP),$(CHANNEL)/synth,$(CHANNEL)/place/place.v,$(CHANNEL)/equiv,clk,scan_en=0,scan_out)
	@$(call equiv_run,$(CHANNEL)/equiv/job.yaml,$(CHANNEL)/equiv)
	touch $@
