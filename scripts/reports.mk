# Drop and timing reports of both levels

REPORTS_LEVELS := channel cluster
REPORTS_MODES := func shift
REPORTS_CORNERS := slow typical fast
REPORTS_SCENES := $(foreach mode,$(REPORTS_MODES),$(foreach corner,$(REPORTS_CORNERS),$(mode)-$(corner)))

# Supply, and the load over the workload's power that the requirement
# names: peak is the sustained workload itself, so 1.25 times peak is
# 1.25 times the workload's power
REPORTS_VOLTS := 0.7
REPORTS_SCALE := 1.25

# Speed grade: its sign-off runs, limits and constraints. The reports of
# each grade go to a folder of their own.
REPORTS_GRADE ?= 1ghz
REPORTS_SUFFIX := $(if $(filter 1ghz,$(REPORTS_GRADE)),_1ghz,$(if $(filter 900mhz,$(REPORTS_GRADE)),,$(error REPORTS_GRADE is neither 900mhz nor 1ghz)))

# Given power of each SRAM on top of its Liberty's, as sign-off adds it.
# The specification's figures are at 900 MHz, and follow the access rate.
REPORTS_MACRO_POWER_900mhz := fakeram_256x128 0.004 fakeram7_64x256 0.002
REPORTS_MACRO_POWER_1ghz := fakeram_256x128 0.004444 fakeram7_64x256 0.002222
REPORTS_MACRO_POWER := $(REPORTS_MACRO_POWER_$(REPORTS_GRADE))

report_dir = $(BUILD)/$1/reports-$(REPORTS_GRADE)
report_signoff = $(BUILD)/signoff/$1$(REPORTS_SUFFIX)
report_mode = $(word 1,$(subst -, ,$1))
report_corner = $(word 2,$(subst -, ,$1))
report_clock = $(if $(filter shift,$1),scan_clk,clk)
report_corner_libs = $(if $(filter slow,$1),$(SLOW_LIBS),$(if $(filter fast,$1),$(FAST_LIBS),$(TYPICAL_LIBS)))
report_spef_name = $(if $(filter slow,$1),SS,$(if $(filter fast,$1),FF,TT))

# Sign-off's wires of a corner. The kit has one set of extraction rules,
# so where sign-off wrote no typical file its slow one stands in.
report_spef = $(or $(wildcard $(call report_signoff,$1)/parasitics/$(call report_spef_name,$2).spef),$(call report_signoff,$1)/parasitics/SS.spef)

REPORTS_TOP_channel := tdma_channel
REPORTS_TOP_cluster := tdma_cluster
REPORTS_SDC_channel_func := constraints/channel_func.sdc constraints/channel_drivers.sdc
REPORTS_SDC_channel_shift := constraints/channel_shift.sdc constraints/channel_drivers.sdc
REPORTS_SDC_cluster_func := constraints/cluster_func.sdc
REPORTS_SDC_cluster_shift := constraints/cluster_shift.sdc
REPORTS_VIEWS_channel :=
REPORTS_VIEWS_cluster = $(CHANNEL)/views/tdma_channel_$1.lib
REPORTS_FEED_channel := its M6 supply pins
REPORTS_FEED_cluster := the 99 feed points of each rail on the bumps' M9 straps

REPORTS_SCRIPTS := scripts/reports.mk scripts/report_inputs.py scripts/report_timing.tcl scripts/report_interfaces.tcl \
  scripts/report_timing.py scripts/report_ir.tcl scripts/report_ir.py flow/cluster/bump_map.py flow/common/stage.tcl

.PHONY: reports reports-channel reports-cluster report-images reports-bad
reports: reports-channel reports-cluster

# report_level: level. The inputs' key holds the layout, the sign-off's
# wires and activity of that layout, and the scripts, so that a new layout
# or a new sign-off redoes every report of the level.
define report_level
$(call report_dir,$1)/inputs.key: FORCE
	@mkdir -p $(call report_dir,$1)
	@python3 scripts/report_inputs.py --layout $(BUILD)/$1/final/final.def --signoff $(call report_signoff,$1) \
	  --needs activity/activity.tcl parasitics/SS.spef parasitics/FF.spef
	@$$(call content_key,$$@,$(BUILD)/$1/final/final.def $(BUILD)/$1/final/final.v $(call report_signoff,$1)/report.json \
	  $(call report_signoff,$1)/activity/activity.tcl $(sort $(foreach corner,$(REPORTS_CORNERS),$(call report_spef,$1,$(corner)))) \
	  $(REPORTS_SCRIPTS) $(foreach mode,$(REPORTS_MODES),$(REPORTS_SDC_$1_$(mode))) \
	  $(foreach corner,$(REPORTS_CORNERS),$(call REPORTS_VIEWS_$1,$(corner))) $(if $(filter cluster,$1),$(CHANNEL)/views/tdma_channel.lef),$(PNR_VERSION) $(REPORTS_VOLTS) $(REPORTS_SCALE) $(REPORTS_MACRO_POWER))

# One router session for each mode and corner
$(call report_dir,$1)/timing/%/paths.csv: $(call report_dir,$1)/inputs.key
	@echo "timing report of $1, $$*"
	@export SPEED_GRADE=$(REPORTS_GRADE) REPORT_TOP=$(REPORTS_TOP_$1) REPORT_MODE=$$(call report_mode,$$*) REPORT_CORNER=$$(call report_corner,$$*) \
	  REPORT_CLOCK=$$(call report_clock,$$(call report_mode,$$*)) REPORT_NETLIST=$(BUILD)/$1/final/final.v \
	  REPORT_LIBS='$$(strip $$(call report_corner_libs,$$(call report_corner,$$*)) $(MACRO_LIBS) $$(call REPORTS_VIEWS_$1,$$(call report_corner,$$*)))' \
	  REPORT_SDC='$$(REPORTS_SDC_$1_$$(call report_mode,$$*))' REPORT_SPEF=$$(call report_spef,$1,$$(call report_corner,$$*)) \
	  REPORT_OUT=$$(@D); \
	$$(call pnr_run,scripts/report_timing.tcl,$$(@D)/timing.log)
endef

$(foreach level,$(REPORTS_LEVELS),$(eval $(call report_level,$(level))))

# Timing of the channel
CHANNEL_REPORTS := $(call report_dir,channel)
$(CHANNEL_REPORTS)/timing.rpt: $(foreach scene,$(REPORTS_SCENES),$(CHANNEL_REPORTS)/timing/$(scene)/paths.csv)
	python3 scripts/report_timing.py --level channel --dir $(CHANNEL_REPORTS)/timing --scenes $(REPORTS_SCENES) \
	  --signoff $(call report_signoff,channel)/report.json --out $(CHANNEL_REPORTS)

# Timing of the cluster, with the skew over both levels from the flat runs
CLUSTER_REPORTS := $(call report_dir,cluster)
$(CLUSTER_REPORTS)/timing.rpt: $(foreach scene,$(REPORTS_SCENES),$(CLUSTER_REPORTS)/timing/$(scene)/paths.csv) \
  $(foreach run,$(FLAT_RUNS),$(FLAT_RUN_DIR)/$(run)/skew.csv)
	python3 scripts/report_timing.py --level cluster --dir $(CLUSTER_REPORTS)/timing --scenes $(REPORTS_SCENES) \
	  --signoff $(call report_signoff,cluster)/report.json --flat $(FLAT_RUN_DIR) --flat-runs $(FLAT_RUNS) --out $(CLUSTER_REPORTS)

# Drop of the channel, fed at its supply pins
$(CHANNEL_REPORTS)/ir/power.txt: export REPORT_TOP = tdma_channel
$(CHANNEL_REPORTS)/ir/power.txt: export REPORT_DEF = $(CHANNEL)/final/final.def
$(CHANNEL_REPORTS)/ir/power.txt: export REPORT_LIBS = $(TYPICAL_LIBS) $(MACRO_LIBS)
$(CHANNEL_REPORTS)/ir/power.txt: export REPORT_SPEF = $(call report_spef,channel,typical)
$(CHANNEL_REPORTS)/ir/power.txt: export REPORT_ACTIVITY = $(call report_signoff,channel)/activity/activity.tcl
$(CHANNEL_REPORTS)/ir/power.txt: export REPORT_SOURCES = pins
$(CHANNEL_REPORTS)/ir/power.txt: export REPORT_MACRO_POWER = $(REPORTS_MACRO_POWER)
$(CHANNEL_REPORTS)/ir/power.txt: export REPORT_VOLTS = $(REPORTS_VOLTS)
$(CHANNEL_REPORTS)/ir/power.txt: export REPORT_SCALE = $(REPORTS_SCALE)
$(CHANNEL_REPORTS)/ir/power.txt: export REPORT_OUT = $(CHANNEL_REPORTS)/ir
$(CHANNEL_REPORTS)/ir/power.txt: $(CHANNEL_REPORTS)/inputs.key
	@echo "drop analysis of the channel"
	@$(call pnr_run,scripts/report_ir.tcl,$(CHANNEL_REPORTS)/ir/ir.log)

$(CHANNEL_REPORTS)/ir.rpt: $(CHANNEL_REPORTS)/ir/power.txt
	python3 scripts/report_ir.py summary --level channel --dir $(CHANNEL_REPORTS)/ir --out $(CHANNEL_REPORTS) \
	  --def $(CHANNEL)/final/final.def --feed "$(REPORTS_FEED_channel)" --volts $(REPORTS_VOLTS) --scale $(REPORTS_SCALE) \
	  --limits signoff/channel$(REPORTS_SUFFIX).limits.toml --signoff $(call report_signoff,channel)/report.json --width 600

# Drop of the cluster, fed at the sign-off's feed points on the bumps, with
# every channel copy drawing the channel's own total
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_TOP = tdma_cluster
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_DEF = $(CLUSTER)/final/final.def
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_LEFS = $(CHANNEL)/views/tdma_channel.lef
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_LIBS = $(TYPICAL_LIBS) $(MACRO_LIBS) $(CHANNEL)/views/tdma_channel_typical.lib
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_SPEF = $(call report_spef,cluster,typical)
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_ACTIVITY = $(call report_signoff,cluster)/activity/activity.tcl
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_SOURCES = $(CLUSTER_REPORTS)/ir/feed
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_BLOCK_POWER = $(CHANNEL_REPORTS)/ir/power.txt
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_MACRO_POWER = $(REPORTS_MACRO_POWER)
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_VOLTS = $(REPORTS_VOLTS)
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_SCALE = $(REPORTS_SCALE)
$(CLUSTER_REPORTS)/ir/power.txt: export REPORT_OUT = $(CLUSTER_REPORTS)/ir
$(CLUSTER_REPORTS)/ir/power.txt: $(CLUSTER_REPORTS)/inputs.key $(CHANNEL_REPORTS)/ir/power.txt
	@mkdir -p $(CLUSTER_REPORTS)/ir
	python3 flow/cluster/bump_map.py --def $(CLUSTER)/final/final.def --settings flow/cluster/settings.tcl \
	  --csv $(CLUSTER_REPORTS)/ir/bumps.csv --check signoff/cluster$(REPORTS_SUFFIX).toml
	python3 scripts/report_ir.py sources --config signoff/cluster$(REPORTS_SUFFIX).toml --prefix $(CLUSTER_REPORTS)/ir/feed --volts $(REPORTS_VOLTS)
	@echo "drop analysis of the cluster"
	@$(call pnr_run,scripts/report_ir.tcl,$(CLUSTER_REPORTS)/ir/ir.log)

$(CLUSTER_REPORTS)/ir.rpt: $(CLUSTER_REPORTS)/ir/power.txt $(CHANNEL_REPORTS)/ir.rpt
	python3 scripts/report_ir.py summary --level cluster --dir $(CLUSTER_REPORTS)/ir --out $(CLUSTER_REPORTS) \
	  --def $(CLUSTER)/final/final.def --feed "$(REPORTS_FEED_cluster)" --volts $(REPORTS_VOLTS) --scale $(REPORTS_SCALE) \
	  --limits signoff/cluster$(REPORTS_SUFFIX).limits.toml --signoff $(call report_signoff,cluster)/report.json --bumps $(CLUSTER_REPORTS)/ir/bumps.csv --channel $(CHANNEL_REPORTS)/ir.csv --width 1600

reports-channel: $(CHANNEL_REPORTS)/ir.rpt $(CHANNEL_REPORTS)/timing.rpt
reports-cluster: $(CLUSTER_REPORTS)/ir.rpt $(CLUSTER_REPORTS)/timing.rpt

# Drop maps at 1.25 times the workload for the documents
REPORT_IMAGES := $(foreach level,$(REPORTS_LEVELS),$(foreach rail,VDD VSS,doc/images/ir_$(level)_$(rail).png))
report-images: $(REPORT_IMAGES)

doc/images/ir_channel_%.png: $(CHANNEL_REPORTS)/ir.rpt
	cp $(CHANNEL_REPORTS)/ir_$*.png $@

doc/images/ir_cluster_%.png: $(CLUSTER_REPORTS)/ir.rpt
	cp $(CLUSTER_REPORTS)/ir_$*.png $@

# Bad inputs that each report must fail on: a sign-off of another layout,
# an activity that lacks one flop's clock pin, a scaled analysis that is
# the workload's again, a missing current file, an interface whose
# constraint differs from its listed limit, and a missing scene
REPORTS_BAD := $(BUILD)/reports-bad
reports-bad: $(CHANNEL_REPORTS)/ir.rpt $(CHANNEL_REPORTS)/timing.rpt
	@rm -rf $(REPORTS_BAD) && mkdir -p $(REPORTS_BAD)/signoff $(REPORTS_BAD)/ir
	@echo "reports-bad: a sign-off of another layout"
	@sed 's/"build\/channel\/final\/final.def": "[0-9a-f]*"/"build\/channel\/final\/final.def": "0000"/' \
	  $(call report_signoff,channel)/report.json > $(REPORTS_BAD)/signoff/report.json
	@! python3 scripts/report_inputs.py --layout $(CHANNEL)/final/final.def --signoff $(REPORTS_BAD)/signoff > $(REPORTS_BAD)/inputs.log
	@grep -q '^FAIL inputs: the sign-off in .* ran on another' $(REPORTS_BAD)/inputs.log
	@echo "reports-bad: an activity without one flop's clock pin"
	@awk '/_DFF_P_\.CLK\)/ && !dropped { dropped = 1; next } { print }' $(call report_signoff,channel)/activity/activity.tcl \
	  > $(REPORTS_BAD)/activity.tcl
	@! cmp -s $(REPORTS_BAD)/activity.tcl $(call report_signoff,channel)/activity/activity.tcl
	@! ( export REPORT_TOP=tdma_channel REPORT_DEF=$(CHANNEL)/final/final.def REPORT_LIBS='$(strip $(TYPICAL_LIBS) $(MACRO_LIBS))' \
	  REPORT_SPEF=$(call report_spef,channel,typical) REPORT_ACTIVITY=$(REPORTS_BAD)/activity.tcl REPORT_SOURCES=pins \
	  REPORT_MACRO_POWER='$(REPORTS_MACRO_POWER)' REPORT_VOLTS=$(REPORTS_VOLTS) REPORT_SCALE=$(REPORTS_SCALE) \
	  REPORT_OUT=$(REPORTS_BAD)/activity; $(call pnr_run,scripts/report_ir.tcl,$(REPORTS_BAD)/activity/ir.log) ) > /dev/null
	@grep -q '^FAIL 1 pins have no recorded activity' $(REPORTS_BAD)/activity/ir.log
	@echo "reports-bad: a scaled analysis equal to the workload's"
	@cp $(CHANNEL_REPORTS)/ir/* $(REPORTS_BAD)/ir/
	@cp $(REPORTS_BAD)/ir/voltage_VDD_workload.csv $(REPORTS_BAD)/ir/voltage_VDD_scaled.csv
	@! python3 scripts/report_ir.py summary --level channel --dir $(REPORTS_BAD)/ir --out $(REPORTS_BAD) \
	  --def $(CHANNEL)/final/final.def --feed pins --limits signoff/channel$(REPORTS_SUFFIX).limits.toml \
	  --signoff $(call report_signoff,channel)/report.json > $(REPORTS_BAD)/scaled.log
	@grep -q '^FAIL drop report: VDD: the scaled analysis gives 1.0000 times' $(REPORTS_BAD)/scaled.log
	@echo "reports-bad: a missing current file"
	@cp $(CHANNEL_REPORTS)/ir/voltage_VDD_scaled.csv $(REPORTS_BAD)/ir/
	@rm $(REPORTS_BAD)/ir/current_VSS_scaled.csv
	@! python3 scripts/report_ir.py summary --level channel --dir $(REPORTS_BAD)/ir --out $(REPORTS_BAD) \
	  --def $(CHANNEL)/final/final.def --feed pins --limits signoff/channel$(REPORTS_SUFFIX).limits.toml \
	  --signoff $(call report_signoff,channel)/report.json > $(REPORTS_BAD)/missing.log
	@grep -q '^FAIL drop report: missing or empty input .*current_VSS_scaled.csv' $(REPORTS_BAD)/missing.log
	@echo "reports-bad: an interface limit that the constraints do not hold"
	@sed 's/{read data}   in  clk 760 /{read data}   in  clk 750 /' scripts/report_interfaces.tcl > $(REPORTS_BAD)/interfaces.tcl
	@! cmp -s $(REPORTS_BAD)/interfaces.tcl scripts/report_interfaces.tcl
	@! ( export SPEED_GRADE=$(REPORTS_GRADE) REPORT_TOP=tdma_channel REPORT_MODE=func REPORT_CORNER=slow REPORT_CLOCK=clk REPORT_NETLIST=$(CHANNEL)/final/final.v \
	  REPORT_LIBS='$(strip $(SLOW_LIBS) $(MACRO_LIBS))' REPORT_SDC='$(REPORTS_SDC_channel_func)' \
	  REPORT_SPEF=$(call report_spef,channel,slow) REPORT_INTERFACES=$(REPORTS_BAD)/interfaces.tcl REPORT_OUT=$(REPORTS_BAD)/timing; \
	  $(call pnr_run,scripts/report_timing.tcl,$(REPORTS_BAD)/timing/timing.log) ) > /dev/null
	@grep -q '^FAIL interface read data in has 760.0 ps outside, its limit is 750 ps' $(REPORTS_BAD)/timing/timing.log
	@echo "reports-bad: a missing scene"
	@! python3 scripts/report_timing.py --level channel --dir $(CHANNEL_REPORTS)/timing --scenes $(REPORTS_SCENES) func-none \
	  --signoff $(call report_signoff,channel)/report.json --out $(REPORTS_BAD) > $(REPORTS_BAD)/scene.log
	@grep -q '^FAIL timing report: missing or empty .*func-none/paths.csv' $(REPORTS_BAD)/scene.log
	@echo "reports-bad: every bad input failed as it must"

# Top clock arrivals on sign-off's wires against the router's, with the
# stages of the earliest and the latest flop's clock path where they differ
CLOCK_COMPARE_MODE ?= shift
CLOCK_COMPARE_CORNER ?= fast
CLOCK_COMPARE_CLUSTER ?= $(CLUSTER)
CLOCK_COMPARE_VIEWS ?= $(CHANNEL)/views
CLOCK_COMPARE_SIGNOFF ?= $(call report_signoff,cluster)
CLOCK_COMPARE_OUT ?= $(BUILD)/clock-compare/$(CLOCK_COMPARE_MODE)-$(CLOCK_COMPARE_CORNER)
clock_compare_spef = $(if $(filter signoff,$1),$(CLOCK_COMPARE_SIGNOFF)/parasitics/$(call report_spef_name,$(CLOCK_COMPARE_CORNER)).spef,$(CLOCK_COMPARE_CLUSTER)/final/final_$(CLOCK_COMPARE_CORNER).spef)

.PHONY: clock-compare
clock-compare:
	@for wires in signoff router; do \
	  echo "top clock arrivals in $(CLOCK_COMPARE_MODE) mode at $(CLOCK_COMPARE_CORNER) on the $$wires wires"; \
	  export COMPARE_OUT=$(CLOCK_COMPARE_OUT)/$$wires COMPARE_CLOCK=$(call report_clock,$(CLOCK_COMPARE_MODE)) \
	    COMPARE_LIBS='$(strip $(call report_corner_libs,$(CLOCK_COMPARE_CORNER)) $(MACRO_LIBS) $(CLOCK_COMPARE_VIEWS)/tdma_channel_$(CLOCK_COMPARE_CORNER).lib)' \
	    COMPARE_NETLIST=$(CLOCK_COMPARE_CLUSTER)/final/final.v COMPARE_SDC='$(REPORTS_SDC_cluster_$(CLOCK_COMPARE_MODE))' \
	    COMPARE_SPEF=$$( [ $$wires = signoff ] && echo $(call clock_compare_spef,signoff) || echo $(call clock_compare_spef,router) ); \
	  $(call pnr_run,scripts/clock_compare.tcl,$(CLOCK_COMPARE_OUT)/$$wires.log); \
	done
	python3 scripts/clock_compare.py --first $(CLOCK_COMPARE_OUT)/signoff --second $(CLOCK_COMPARE_OUT)/router \
	  --names sign-off router --out $(CLOCK_COMPARE_OUT)/compare.rpt
