# Release 1.3 sign-off and own checks

ECO2_SIGNOFF ?= $(BUILD)/signoff

SIGNOFF_TARGETS += signoff-spares-channel signoff-spares-cluster signoff-eco2-channel signoff-eco2-cluster checks-eco2
.PHONY: signoff-spares-channel signoff-spares-cluster signoff-eco2-channel signoff-eco2-cluster

# Whole sign-off of each spare base, against release 1.2's synthesized
# netlists, since the spares change no function
signoff-spares-channel: synth-eco1-channel base-channel gds-base-channel
	signoff run signoff/channel_spares.toml $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF)/channel_spares

signoff-spares-cluster: $(CLUSTER_SYNTH)/netlist.v views-base-channel base-cluster gds-base-cluster
	signoff run signoff/cluster_spares.toml $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF)/cluster_spares

# Whole sign-off of each level after the metal-only ECO
signoff-eco2-channel: synth-eco2-channel final-eco2-channel gds-eco2-channel
	signoff run signoff/channel_eco2.toml $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF)/channel_eco2

signoff-eco2-cluster: synth-eco2-cluster views-eco2-channel final-eco2-cluster gds-eco2-cluster
	signoff run signoff/cluster_eco2.toml $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF)/cluster_eco2

# Spare groups of both bases: distance, area and ties, and the check seen
# to fail on the channel's base with one group taken out
.PHONY: check-spares check-spares-eco2 check-spares-bad
SPARE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SPARE_LIBS = $(filter %_RVT_TT_nldm_211120.lib.gz %_RVT_TT_nldm_220122.lib.gz %_RVT_TT_nldm_220123.lib,$(TYPICAL_LIBS))

check-spares: base-channel base-cluster views-base-channel
	python3 scripts/check_spares.py --level channel --def $(ECO2)/channel/base/final.def --lef $(SPARE_LEFS) --expect-groups 15 \
	  --lib $(SPARE_LIBS)
	python3 scripts/check_spares.py --level cluster --def $(ECO2)/cluster/base/final.def \
	  --lef $(SPARE_LEFS) $(ECO2)/channel/base-views/tdma_channel.lef --expect-groups 43 --lib $(SPARE_LIBS)

# The spares that the metal-only ECO used, and the rest still tied
check-spares-eco2: final-eco2-channel final-eco2-cluster views-eco2-channel
	python3 scripts/check_spares.py --level channel --def $(ECO2)/channel/final/final.def --lef $(SPARE_LEFS) \
	  --expect-groups 15 --allow-used
	python3 scripts/check_spares.py --level cluster --def $(ECO2)/cluster/final/final.def \
	  --lef $(SPARE_LEFS) $(ECO2)/channel/views/tdma_channel.lef --expect-groups 43 --allow-used

check-spares-bad: base-channel
	@mkdir -p $(ECO2)/checks
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\n\s*- spare_g07_\w+ [^;]*;", "", text); \
	  text = re.sub(r"\n\s*- spare_g07_(lo|hi)\b.*?;", "", text, flags=re.S); \
	  open(sys.argv[2], "w").write(text)' $(ECO2)/channel/base/final.def $(ECO2)/checks/channel_without_g07.def
	@echo "spare check on the channel's base with group 7 taken out, which must fail"
	@if python3 scripts/check_spares.py --level channel --def $(ECO2)/checks/channel_without_g07.def --lef $(SPARE_LEFS) \
	  --expect-groups 14 > $(ECO2)/checks/without_g07.log 2>&1; then \
	  cat $(ECO2)/checks/without_g07.log; echo "FAIL the spare check passed a layout with a group taken out"; exit 1; \
	else \
	  grep -E '^CHECK FAIL' $(ECO2)/checks/without_g07.log; echo "the spare check failed as it must"; \
	fi

# Own checks of release 1.3
ECO2_CHANNEL_FINAL ?= $(ECO2)/channel/final
ECO2_CHANNEL_VIEWS ?= $(ECO2)/channel/views
ECO2_CLUSTER_FINAL ?= $(ECO2)/cluster/final
ECO2_CHANNEL_NETLIST ?= $(ECO2_CHANNEL_FINAL)/final.v
ECO2_CLUSTER_NETLIST ?= $(ECO2_CLUSTER_FINAL)/final.v
ECO2_CHANNEL_SIGNOFF ?= $(ECO2_SIGNOFF)/channel_eco2
ECO2_CLUSTER_SIGNOFF ?= $(ECO2_SIGNOFF)/cluster_eco2

# Chain lengths: the spares join no chain, so release 1.2's stitch holds
ECO2_CHANNEL_STITCH_LOG ?= $(ECO1)/channel/final/chains.log
ECO2_CLUSTER_STITCH_LOG ?= $(CLUSTER)/place/place.log

ECO2_VERIFY ?= $(ECO2)/verify
ECO2_FLAT ?= $(ECO2)/flat
ECO2_REPORTS_BUILD ?= $(ECO2)

.PHONY: checks-eco2 verify-eco2 verify-eco2-rtl flat-eco2 slvt-eco2 reports-eco2 reports-all-eco2

# The project's own checks on the ECO's netlists and layouts
checks-eco2: final-eco2-channel views-eco2-channel final-eco2-cluster check-spares check-spares-eco2 check-spares-bad
	$(MAKE) --no-print-directory verify-eco2 flat-eco2 slvt-eco2 reports-eco2

# Scan, control outputs and memory BIST of both netlists, and each
# check's bad input
verify-eco2: verify-eco2-rtl
	@echo "own netlist checks of release 1.3 into $(ECO2_VERIFY)"
	$(MAKE) --no-print-directory verify-channel verify-scan-cluster verify-xprop-cluster verify-bist-cluster \
	  verify-scan-channel-bad verify-bist-channel-bad \
	  CHANNEL_VERIFY_NETLIST=$(ECO2_CHANNEL_NETLIST) CHANNEL_STITCH_LOG=$(ECO2_CHANNEL_STITCH_LOG) \
	  CLUSTER_VERIFY_NETLIST=$(ECO2_CLUSTER_NETLIST) CLUSTER_STITCH_LOG=$(ECO2_CLUSTER_STITCH_LOG) \
	  SCAN_SPARES='spare_g[0-9]+_flop_[0-9]+' VERIFY=$(ECO2_VERIFY)

# The cluster RTL's check on the patched copies. Its goals have no
# prerequisites, so the other RTL_DIR leaves no stage to rebuild.
verify-eco2-rtl: eco2-src
	@echo "control outputs of the patched cluster RTL into $(ECO2_VERIFY)"
	$(MAKE) --no-print-directory verify-xprop-cluster-rtl verify-xprop-cluster-rtl-bad \
	  RTL_DIR=$(ECO2_SRC)/rtl VERIFY=$(ECO2_VERIFY)

# Flat timing and skew with the ECO'd channel in all eight copies
flat-eco2:
	@echo "flat timing and skew of release 1.3 into $(ECO2_FLAT)"
	$(MAKE) --no-print-directory flat FLAT=$(ECO2_FLAT) FLAT_CLUSTER_STAGE=final \
	  CHANNEL_FLAT_NETLIST=$(ECO2_CHANNEL_VIEWS)/tdma_channel.v \
	  'channel_flat_spef=$(ECO2_CHANNEL_VIEWS)/tdma_channel_$$1.spef' \
	  CLUSTER_FLAT_NETLIST=$(ECO2_CLUSTER_NETLIST) \
	  'cluster_flat_spef=$(ECO2_CLUSTER_FINAL)/final_$$1.spef'

# The same runs on the wires that sign-off extracted at each level, which
# read the top's clock later than the router's. Not part of checks-eco2.
.PHONY: flat-eco2-signoff-wires
flat-eco2-signoff-wires:
	@echo "flat timing and skew of release 1.3 on sign-off's wires into $(ECO2_FLAT)-signoff-wires"
	$(MAKE) --no-print-directory flat FLAT=$(ECO2_FLAT)-signoff-wires FLAT_CLUSTER_STAGE=final \
	  CHANNEL_FLAT_NETLIST=$(ECO2_CHANNEL_VIEWS)/tdma_channel.v \
	  'channel_flat_spef=$(ECO2_CHANNEL_SIGNOFF)/parasitics/$$(call report_spef_name,$$1).spef' \
	  CLUSTER_FLAT_NETLIST=$(ECO2_CLUSTER_NETLIST) \
	  'cluster_flat_spef=$(ECO2_CLUSTER_SIGNOFF)/parasitics/$$(call report_spef_name,$$1).spef'

slvt-eco2:
	python3 scripts/check_slvt.py $(ECO2_CHANNEL_NETLIST) --top tdma_channel \
	  --macros fakeram_256x128,fakeram7_64x256
	python3 scripts/check_slvt.py $(ECO2_CLUSTER_NETLIST) --top tdma_cluster \
	  --macros tdma_channel,fakeram_256x128,fakeram7_64x256

# Drop of both levels at 1.25 times the workload, with the activity of
# the patched testbench's workload run in each ECO sign-off. The reports
# take every layout path from BUILD, so the sub-make gets the ECO's
# folder as BUILD and is pointed at the ECO's sign-off folders.
ECO2_REPORTS_BUILD ?= $(ECO2)

reports-eco2:
	@echo "checking that both cluster configurations feed the grid at the same points"
	@python3 -c 'import sys, tomllib; feeds = [tomllib.load(open(path, "rb"))["power"]["sources"] for path in sys.argv[1:]]; sys.exit(feeds[0] != feeds[1])' \
	  signoff/cluster.toml signoff/cluster_eco2.toml \
	  || { echo "FAIL the feed points of signoff/cluster_eco2.toml differ from those that the drop report reads"; exit 1; }
	@echo "drop of release 1.3 at $(REPORTS_SCALE) times the workload into $(ECO2_REPORTS_BUILD)"
	$(MAKE) --no-print-directory $(ECO2_REPORTS_BUILD)/channel/reports/ir.rpt $(ECO2_REPORTS_BUILD)/cluster/reports/ir.rpt \
	  BUILD=$(ECO2_REPORTS_BUILD) \
	  'report_signoff=$$(if $$(filter channel,$$1),$(ECO2_CHANNEL_SIGNOFF),$(ECO2_CLUSTER_SIGNOFF))'

# Drop and timing reports of release 1.3, as make reports writes them for
# release 1.1. The cluster's skew section reads the flat runs of the own
# checks, which are taken as they stand.
.PHONY: reports-all-eco2
reports-all-eco2: reports-eco2
	@echo "timing reports of release 1.3 into $(ECO2_REPORTS_BUILD)"
	$(MAKE) --no-print-directory $(ECO2_REPORTS_BUILD)/channel/reports/timing.rpt $(ECO2_REPORTS_BUILD)/cluster/reports/timing.rpt \
	  BUILD=$(ECO2_REPORTS_BUILD) $(foreach run,$(FLAT_RUNS),-o $(ECO2_FLAT)/final/$(run)/skew.csv) \
	  'report_signoff=$$(if $$(filter channel,$$1),$(ECO2_CHANNEL_SIGNOFF),$(ECO2_CLUSTER_SIGNOFF))'

# Pictures of release 1.3: the layouts as for release 1.1, and each level's
# spare groups with the spares that the ECO used
.PHONY: pictures-eco2
ECO2_USED = $$(sed -n 's/^eco: .* on \(spare_g[0-9]*_[a-z0-9]*_[0-9]*\),.*/\1/p' $1)

pictures-eco2: final-eco2-channel gds-eco2-cluster
	$(MAKE) --no-print-directory pictures PICTURE_CHANNEL=$(ECO2)/channel/final PICTURE_CLUSTER=$(ECO2)/cluster/final \
	  PICTURE_LOGS=$(ECO2)/pictures
	@echo "pictures of the spare groups of both levels"
	@export DEF_FILE=$(ECO2)/channel/final/final.def IMAGE=doc/images/channel_spares.png IMAGE_WIDTH=1000 \
	  TITLE="tdma_channel, release 1.3: 15 spare groups" USED="$(call ECO2_USED,$(ECO2)/channel/eco/eco.log)"; \
	  $(call picture_run,flow/eco2/spare_picture.py,$(ECO2)/pictures/channel_spares.log)
	@export DEF_FILE=$(ECO2)/cluster/final/final.def IMAGE=doc/images/cluster_spares.png IMAGE_WIDTH=2400 \
	  EXTRA_LEFS=$(abspath $(ECO2)/channel/views/tdma_channel.lef) \
	  TITLE="tdma_cluster, release 1.3: 43 spare groups of the top" USED="$(call ECO2_USED,$(ECO2)/cluster/eco/eco.log)"; \
	  $(call picture_run,flow/eco2/spare_picture.py,$(ECO2)/pictures/cluster_spares.log)
	@grep -hE '^(groups|picture)' $(ECO2)/pictures/channel_spares.log $(ECO2)/pictures/cluster_spares.log

# Hand-off views and pin order of release 1.3. The release 1.1 rules make
# them with the ECO's folder as BUILD. The ECO's own stage outputs are
# given to that make as old files, so that it takes them as they are and
# never reaches back into stages that have no counterpart in that folder.
ECO2_HANDOFF_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) \
  -o $(ECO2)/channel/synth/netlist.v -o $(ECO2)/channel/final/final.odb -o $(ECO2)/channel/final/final.gds \
  -o $(ECO2)/cluster/synth/netlist.v -o $(ECO2)/cluster/final/final.odb -o $(ECO2)/cluster/final/final.gds

.PHONY: views-eco2 pin-order-eco2 pin-order-check-eco2
views-eco2: synth-eco2-channel final-eco2-channel views-eco2-channel gds-eco2-channel synth-eco2-cluster gds-eco2-cluster
	@echo "hand-off views of release 1.3 into $(ECO2)/channel/views and $(ECO2)/cluster/views"
	$(ECO2_HANDOFF_MAKE) views views-check views-selftest

ECO2_PIN_ORDER_LEVELS := channel=$(ECO2)/channel/final/final.def cluster=$(ECO2)/cluster/final/final.def

pin-order-eco2: final-eco2-channel final-eco2-cluster
	$(MAKE) --no-print-directory pin-order PIN_ORDER_LEVELS='$(ECO2_PIN_ORDER_LEVELS)'

pin-order-check-eco2: final-eco2-channel final-eco2-cluster
	$(MAKE) --no-print-directory pin-order-check PIN_ORDER_LEVELS='$(ECO2_PIN_ORDER_LEVELS)' PIN_ORDER_FRESH=$(ECO2)/pins/pin_order.rst

# Drop maps of release 1.3 at 1.25 times the workload for the documents
.PHONY: report-images-eco2
report-images-eco2:
	@for level in channel cluster; do for rail in VDD VSS; do \
	  test -f $(ECO2_REPORTS_BUILD)/$$level/reports/ir_$$rail.png \
	    || { echo "FAIL no drop map of the $$level for $$rail, run make reports-eco2"; exit 1; }; \
	  cp $(ECO2_REPORTS_BUILD)/$$level/reports/ir_$$rail.png doc/images/ir_$${level}_$$rail.png; \
	done; done
	@echo "drop maps of release 1.3 in doc/images"

# The top's clock on sign-off's wires against the router's, on release 1.3
.PHONY: clock-compare-eco2
clock-compare-eco2:
	$(MAKE) --no-print-directory clock-compare CLOCK_COMPARE_CLUSTER=$(ECO2)/cluster \
	  CLOCK_COMPARE_VIEWS=$(ECO2)/channel/views CLOCK_COMPARE_SIGNOFF=$(ECO2_CLUSTER_SIGNOFF) \
	  CLOCK_COMPARE_OUT=$(ECO2)/clock-compare/$(CLOCK_COMPARE_MODE)-$(CLOCK_COMPARE_CORNER)
