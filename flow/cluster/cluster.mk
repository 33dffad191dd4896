# Cluster top

CLUSTER := $(BUILD)/cluster
CLUSTER_SDC := constraints/cluster_func.sdc
CLUSTER_SHIFT_SDC := constraints/cluster_shift.sdc
CLUSTER_NETLIST ?= $(CLUSTER)/synth/netlist.v

# The channel's abstract and slow view. Before the channel has views,
# CHANNEL_ABSTRACT=rough takes an outline written from its RTL ports.
CHANNEL_ABSTRACT ?= views
ifeq ($(CHANNEL_ABSTRACT),rough)
CLUSTER_CHANNEL_LEF := $(CLUSTER)/rough/tdma_channel.lef
CLUSTER_CHANNEL_LIBS :=
else
CLUSTER_CHANNEL_LEF := $(CHANNEL)/views/tdma_channel.lef
CLUSTER_CHANNEL_LIBS := $(CHANNEL)/views/tdma_channel_slow.lib
endif

CLUSTER_FLOW := flow/common/grid.tcl flow/common/stage.tcl flow/cluster/settings.tcl flow/cluster/common.tcl tools/pnr_hooks.tcl
CLUSTER_FLOORPLAN_SCRIPTS := $(CLUSTER_FLOW) flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/cluster/pdn.tcl flow/channel/scan_swap.tcl \
  flow/common/spares.tcl scripts/spare_targets.toml
CLUSTER_PLACE_SCRIPTS := $(CLUSTER_FLOW) flow/cluster/place.tcl flow/cluster/scan_stitch.tcl

ALL_TARGETS += views-cluster
SIGNOFF_TARGETS += signoff-cluster signoff-cluster_1ghz
.PHONY: floorplan-cluster place-cluster bumps-cluster check-cluster ir-cluster cts-cluster shift-cluster grt-cluster route-cluster eco-cluster final-cluster \
  gds-cluster views-cluster picture-cluster signoff-cluster signoff-cluster_1ghz check-spares-cluster

floorplan-cluster: $(CLUSTER)/floorplan/floorplan.odb $(CLUSTER)/floorplan/floorplan.png
place-cluster: $(CLUSTER)/place/place.odb $(CLUSTER)/place/place.png
bumps-cluster: $(CLUSTER)/floorplan/bumps.csv
ir-cluster: $(CLUSTER)/ir/ir.log
cts-cluster: $(CLUSTER)/cts/cts.odb
shift-cluster: $(CLUSTER)/shift/shift.odb
grt-cluster: $(CLUSTER)/grt/grt.odb
route-cluster: $(CLUSTER)/route/route.odb
eco-cluster: $(CLUSTER)/eco/eco.odb
CLUSTER_WIRES := $(foreach corner,slow typical fast,$(CLUSTER)/final/final_$(corner).spef)
final-cluster: $(CLUSTER)/final/final.odb $(CLUSTER_WIRES)
gds-cluster: $(CLUSTER)/final/final.gds
views-cluster: $(CLUSTER)/views/tdma_cluster.gds
picture-cluster: pictures

# Outline of the channel from its ports, for bringing the top up early
$(CLUSTER)/rough/tdma_channel.lef: rtl/tdma_channel.sv rtl/tdma_pkg.sv flow/cluster/rough_channel_lef.py
	python3 flow/cluster/rough_channel_lef.py --rtl rtl/tdma_channel.sv --out $@

# Floorplan: channels, pins, taps and supply grid
$(CLUSTER)/floorplan.key: $(CLUSTER_NETLIST) $(CLUSTER_CHANNEL_LEF) FORCE
	@$(call content_key,$@,$(CLUSTER_NETLIST) $(CLUSTER_CHANNEL_LEF) $(CLUSTER_CHANNEL_LIBS) $(CLUSTER_SDC) $(CLUSTER_FLOORPLAN_SCRIPTS) flow/common/platform.mk,$(PNR_VERSION))

$(CLUSTER)/floorplan/floorplan.odb: export NETLIST = $(CLUSTER_NETLIST)
$(CLUSTER)/floorplan/floorplan.odb: export CHANNEL_LEF = $(CLUSTER_CHANNEL_LEF)
$(CLUSTER)/floorplan/floorplan.odb: export CHANNEL_LIBS = $(CLUSTER_CHANNEL_LIBS)
$(CLUSTER)/floorplan/floorplan.odb: export SDC_FILES = $(CLUSTER_SDC)
$(CLUSTER)/floorplan/floorplan.odb: export OUT_DIR = $(CLUSTER)/floorplan
$(CLUSTER)/floorplan/floorplan.odb: $(CLUSTER)/floorplan.key
	$(call pnr_run,flow/cluster/floorplan.tcl,$(CLUSTER)/floorplan/floorplan.log)

# Bump map and the sign-off feed points on each bump's own M9 straps
$(CLUSTER)/floorplan/bumps.csv: $(CLUSTER)/floorplan/floorplan.odb flow/cluster/bump_map.py flow/cluster/settings.tcl
	python3 flow/cluster/bump_map.py --def $(CLUSTER)/floorplan/floorplan.def --settings flow/cluster/settings.tcl \
	  --csv $@ --sources $(CLUSTER)/floorplan/sources.toml

# Global placement of the top's own cells, timing and a first global route
$(CLUSTER)/place.key: $(CLUSTER)/floorplan/floorplan.odb FORCE
	@$(call content_key,$@,$(CLUSTER)/floorplan/floorplan.def $(CLUSTER_SDC) $(CLUSTER_PLACE_SCRIPTS) flow/common/platform.mk,$(PNR_VERSION))

$(CLUSTER)/place/place.odb: export IN_DB = $(CLUSTER)/floorplan/floorplan.odb
$(CLUSTER)/place/place.odb: export CHANNEL_LEF = $(CLUSTER_CHANNEL_LEF)
$(CLUSTER)/place/place.odb: export CHANNEL_LIBS = $(CLUSTER_CHANNEL_LIBS)
$(CLUSTER)/place/place.odb: export SDC_FILES = $(CLUSTER_SDC)
$(CLUSTER)/place/place.odb: export OUT_DIR = $(CLUSTER)/place
$(CLUSTER)/place/place.odb: THREADS = 8
$(CLUSTER)/place/place.odb: $(CLUSTER)/place.key
	$(call pnr_run,flow/cluster/place.tcl,$(CLUSTER)/place/place.log)

# Clock tree, the shift clock's branches, global route, detailed route,
# repair on the routed wires and the final database. Each
# stage starts from the database of the one before and reads the
# channel's view of each corner that it times.
define cluster_stage
$(CLUSTER)/$1.key: $(CLUSTER)/$2/$2.odb FORCE
	@$$(call content_key,$$@,$(CLUSTER)/$2/$2.def $(CLUSTER_SDC) $(CLUSTER_SHIFT_SDC) $(CLUSTER_FLOW) $(CLUSTER_CHANNEL_LEF) $(CHANNEL)/views/tdma_channel_slow.lib $(CHANNEL)/views/tdma_channel_fast.lib flow/cluster/$1.tcl flow/common/scan_order.tcl flow/common/platform.mk,$$(PNR_VERSION))

$(CLUSTER)/$1/$1.odb: export IN_DB = $(CLUSTER)/$2/$2.odb
$(CLUSTER)/$1/$1.odb: export CHANNEL_LEF = $(CLUSTER_CHANNEL_LEF)
$(CLUSTER)/$1/$1.odb: export CHANNEL_VIEWS = $(CHANNEL)/views
$(CLUSTER)/$1/$1.odb: export SDC_FILES = $(CLUSTER_SDC)
$(CLUSTER)/$1/$1.odb: export SHIFT_SDC_FILES = $(CLUSTER_SHIFT_SDC)
$(CLUSTER)/$1/$1.odb: export OUT_DIR = $(CLUSTER)/$1
$(CLUSTER)/$1/$1.odb: THREADS = $3
$(CLUSTER)/$1/$1.odb: $(CLUSTER)/$1.key
	@echo "router stage $1 of the cluster"
	@$$(call pnr_run,flow/cluster/$1.tcl,$(CLUSTER)/$1/$1.log)
endef

$(eval $(call cluster_stage,cts,place,8))
$(eval $(call cluster_stage,shift,cts,4))
$(eval $(call cluster_stage,grt,shift,8))
$(eval $(call cluster_stage,route,grt,8))
$(eval $(call cluster_stage,eco,route,8))
$(eval $(call cluster_stage,final,eco,4))

# Drop estimate of the placed strip, fed at the bumps. CLUSTER_IR_STAGE=cts
# takes the strip with its clock tree instead.
CLUSTER_IR_STAGE ?= place
CLUSTER_CHANNEL_TYPICAL_LIBS := $(if $(CLUSTER_CHANNEL_LIBS),$(CHANNEL)/views/tdma_channel_typical.lib)
$(CLUSTER)/ir/ir.log: export IN_DB = $(CLUSTER)/$(CLUSTER_IR_STAGE)/$(CLUSTER_IR_STAGE).odb
$(CLUSTER)/ir/ir.log: export CHANNEL_LEF = $(CLUSTER_CHANNEL_LEF)
$(CLUSTER)/ir/ir.log: export CHANNEL_LIBS = $(CLUSTER_CHANNEL_TYPICAL_LIBS)
$(CLUSTER)/ir/ir.log: export SDC_FILES = $(CLUSTER_SDC)
$(CLUSTER)/ir/ir.log: export OUT_DIR = $(CLUSTER)/ir
$(CLUSTER)/ir/ir.log: export VSRC_PREFIX = $(CLUSTER)/ir/bumps
$(CLUSTER)/ir/ir.log: $(CLUSTER)/$(CLUSTER_IR_STAGE)/$(CLUSTER_IR_STAGE).odb flow/cluster/ir.tcl flow/cluster/bump_map.py FORCE
	mkdir -p $(CLUSTER)/ir
	python3 flow/cluster/bump_map.py --def $(CLUSTER)/floorplan/floorplan.def --settings flow/cluster/settings.tcl --vsrc $(CLUSTER)/ir/bumps
	$(call pnr_run,flow/cluster/ir.tcl,$@)

# Pictures from the DEF. The GUI's image writer fails headless here, so
# KLayout draws them.
PYTHON_EXE ?= /opt/eda/bin/python3
CLUSTER_PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(CLUSTER_CHANNEL_LEF))

$(CLUSTER)/%.png: $(CLUSTER)/%.odb flow/cluster/picture.py
	$(PYTHON_EXE) flow/cluster/picture.py --def $(CLUSTER)/$*.def --image $@ --lef $(CLUSTER_PICTURE_LEFS) > $(CLUSTER)/$*.picture.log 2>&1 \
	  || { tail -20 $(CLUSTER)/$*.picture.log; exit 1; }

# Floorplan targets of the placed strip, the channel widths and the
# sign-off feed points against the grid
CLUSTER_CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CLUSTER_CHANNEL_LEF)
check-cluster: $(CLUSTER)/place/place.odb
	python3 scripts/check_floorplan.py cluster --def $(CLUSTER)/place/place.def \
	  --lef $(CLUSTER_CHECK_LEFS) --settings flow/cluster/settings.tcl
	python3 scripts/check_strip.py --channel-def $(CHANNEL)/place/place.def --channel-netlist $(CHANNEL)/synth/netlist.v \
	  --cluster-def $(CLUSTER)/place/place.def --lef $(CLUSTER_CHECK_LEFS)
	python3 flow/cluster/bump_map.py --def $(CLUSTER)/floorplan/floorplan.def --settings flow/cluster/settings.tcl --check signoff/cluster.toml

# Spare groups of the final top, as in the channel
check-spares-cluster: $(CLUSTER)/final/final.odb
	python3 scripts/check_spares.py --level cluster --def $(CLUSTER)/final/final.def --lef $(SPARE_LEFS) $(CLUSTER_CHANNEL_LEF) \
	  --expect-groups $(call spare_groups,$(CLUSTER)) --lib $(SPARE_LIBS)

# GDS: the kit's cell drawings and the routed channel merged into the
# final DEF. The SRAMs have no drawing in the kit and stay empty cells.
$(CLUSTER)/final/final.gds: export TOP = tdma_cluster
$(CLUSTER)/final/final.gds: export KLAYOUT_TECH := $(KLAYOUT_TECH)
$(CLUSTER)/final/final.gds: export DEF_FILE = $(CLUSTER)/final/final.def
$(CLUSTER)/final/final.gds: export GDS_FILE = $(CLUSTER)/final/final.gds
$(CLUSTER)/final/final.gds: export CELL_GDS = $(CHANNEL_CELL_GDS)
$(CLUSTER)/final/final.gds: export EMPTY_CELLS = fakeram
$(CLUSTER)/final/final.gds: export CHANNEL_LEF = $(abspath $(CLUSTER_CHANNEL_LEF))
$(CLUSTER)/final/final.gds: export CHANNEL_GDS = $(CHANNEL)/views/tdma_channel.gds
$(CLUSTER)/final/final.gds: export CHANNEL_TOP = tdma_channel
$(CLUSTER)/final/final.gds: $(CLUSTER)/final/final.odb $(CHANNEL)/views/tdma_channel.gds flow/cluster/gds.py
	@echo "GDS of the cluster"
	@$(call picture_run,flow/cluster/gds.py,$(CLUSTER)/final/gds.log)
	@grep -E '^(FIGURE|CHECK)' $(CLUSTER)/final/gds.log

# Routed wires with every via cut's resistance, one file for each corner's
# name, since the kit has one set of extraction rules
$(CLUSTER)/final/wires.spef: $(CLUSTER)/final/final.odb $(CLUSTER_CHANNEL_LEF) flow/common/extract.tcl
	@echo "extraction of the routed cluster"
	@$(call extract_run,$(CLUSTER)/final/final.def,$@,$(CLUSTER)/final/extract.log,$(CLUSTER_CHANNEL_LEF))

$(CLUSTER)/final/final_%.spef: $(CLUSTER)/final/wires.spef
	cp $< $@

# Hand-off views of the routed top: GDS, netlist with its scan chains,
# netlist with supplies and the parasitics of each corner
CLUSTER_VIEW_FILES := final.v final_pg.v final_slow.spef final_typical.spef final_fast.spef
$(CLUSTER)/views/tdma_cluster.gds: $(CLUSTER)/final/final.gds $(CLUSTER_WIRES)
	@mkdir -p $(@D)
	for file in $(CLUSTER_VIEW_FILES); do cp $(CLUSTER)/final/$$file $(@D)/$${file/final/tdma_cluster}; done
	cp $< $@

# Whole sign-off of the cluster at each grade, after the channel's of the
# same grade, whose report its levels check and power read
signoff-cluster: signoff-channel
signoff-cluster_1ghz: signoff-channel_1ghz
signoff-cluster signoff-cluster_1ghz: signoff-%: $(CLUSTER_NETLIST) $(CLUSTER)/final/final.odb $(CLUSTER)/final/final.gds
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*
