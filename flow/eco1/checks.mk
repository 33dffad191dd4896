# Release 1.2 sign-off and own checks

ECO1_CHANNEL_FINAL ?= $(ECO1)/channel/final
ECO1_CHANNEL_VIEWS ?= $(ECO1)/channel/views
ECO1_CLUSTER_FINAL ?= $(ECO1)/cluster/final
ECO1_CHANNEL_NETLIST ?= $(ECO1_CHANNEL_FINAL)/final.v
ECO1_CLUSTER_NETLIST ?= $(ECO1_CLUSTER_FINAL)/final.v
ECO1_CHANNEL_SIGNOFF ?= $(BUILD)/signoff/channel_eco1
ECO1_CLUSTER_SIGNOFF ?= $(BUILD)/signoff/cluster_eco1

# Chain lengths as the ECO states them. The top's own chains 16 and 17
# are not touched, so their lengths stay those of release 1.1's stitch.
ECO1_CHANNEL_STITCH_LOG ?= $(ECO1_CHANNEL_FINAL)/chains.log
ECO1_CLUSTER_STITCH_LOG ?= $(CLUSTER)/place/place.log

ECO1_VERIFY ?= $(ECO1)/verify
ECO1_FLAT ?= $(ECO1)/flat

SIGNOFF_TARGETS += signoff-eco1-channel signoff-eco1-cluster checks-eco1
.PHONY: signoff-eco1-channel signoff-eco1-cluster checks-eco1 verify-eco1 verify-eco1-rtl flat-eco1 slvt-eco1 reports-eco1

# Whole sign-off of each level after the ECO
signoff-eco1-channel: synth-eco1-channel final-eco1-channel gds-eco1-channel
	signoff run signoff/channel_eco1.toml $(SIGNOFF_FLAGS) --out $(ECO1_CHANNEL_SIGNOFF)

signoff-eco1-cluster: $(CLUSTER_SYNTH)/netlist.v views-eco1-channel final-eco1-cluster gds-eco1-cluster
	signoff run signoff/cluster_eco1.toml $(SIGNOFF_FLAGS) --out $(ECO1_CLUSTER_SIGNOFF)

# The project's own checks on the ECO's netlists and layouts
checks-eco1: final-eco1-channel views-eco1-channel final-eco1-cluster
	$(MAKE) --no-print-directory verify-eco1 flat-eco1 slvt-eco1 reports-eco1

# Scan, control outputs and memory BIST of both netlists, and each
# check's bad input
verify-eco1: verify-eco1-rtl
	@echo "own netlist checks of release 1.2 into $(ECO1_VERIFY)"
	$(MAKE) --no-print-directory verify-channel verify-scan-cluster verify-xprop-cluster verify-bist-cluster \
	  verify-scan-channel-bad verify-bist-channel-bad \
	  CHANNEL_VERIFY_NETLIST=$(ECO1_CHANNEL_NETLIST) CHANNEL_STITCH_LOG=$(ECO1_CHANNEL_STITCH_LOG) \
	  CLUSTER_VERIFY_NETLIST=$(ECO1_CLUSTER_NETLIST) CLUSTER_STITCH_LOG=$(ECO1_CLUSTER_STITCH_LOG) \
	  VERIFY=$(ECO1_VERIFY)

# The cluster RTL's check on the patched copies. Its goals have no
# prerequisites, so the other RTL_DIR leaves no stage to rebuild.
verify-eco1-rtl: eco1-src
	@echo "control outputs of the patched cluster RTL into $(ECO1_VERIFY)"
	$(MAKE) --no-print-directory verify-xprop-cluster-rtl verify-xprop-cluster-rtl-bad \
	  RTL_DIR=$(ECO1_SRC)/rtl VERIFY=$(ECO1_VERIFY)

# Flat timing and skew with the ECO'd channel in all eight copies
flat-eco1:
	@echo "flat timing and skew of release 1.2 into $(ECO1_FLAT)"
	$(MAKE) --no-print-directory flat FLAT=$(ECO1_FLAT) FLAT_CLUSTER_STAGE=final \
	  CHANNEL_FLAT_NETLIST=$(ECO1_CHANNEL_VIEWS)/tdma_channel.v \
	  'channel_flat_spef=$(ECO1_CHANNEL_VIEWS)/tdma_channel_$$1.spef' \
	  CLUSTER_FLAT_NETLIST=$(ECO1_CLUSTER_NETLIST) \
	  'cluster_flat_spef=$(ECO1_CLUSTER_FINAL)/final_$$1.spef'

slvt-eco1:
	python3 scripts/check_slvt.py $(ECO1_CHANNEL_NETLIST) --top tdma_channel \
	  --macros fakeram_256x128,fakeram7_64x256
	python3 scripts/check_slvt.py $(ECO1_CLUSTER_NETLIST) --top tdma_cluster \
	  --macros tdma_channel,fakeram_256x128,fakeram7_64x256

# Drop of both levels at 1.25 times the workload, with the activity of
# the patched testbench's workload run in each ECO sign-off. The reports
# take every layout path from BUILD, so the sub-make gets the ECO's
# folder as BUILD and is pointed at the ECO's sign-off folders.
ECO1_REPORTS_BUILD ?= $(ECO1)

reports-eco1:
	@echo "checking that both cluster configurations feed the grid at the same points"
	@python3 -c 'import sys, tomllib; feeds = [tomllib.load(open(path, "rb"))["power"]["sources"] for path in sys.argv[1:]]; sys.exit(feeds[0] != feeds[1])' \
	  signoff/cluster.toml signoff/cluster_eco1.toml \
	  || { echo "FAIL the feed points of signoff/cluster_eco1.toml differ from those that the drop report reads"; exit 1; }
	@echo "drop of release 1.2 at $(REPORTS_SCALE) times the workload into $(ECO1_REPORTS_BUILD)"
	$(MAKE) --no-print-directory $(ECO1_REPORTS_BUILD)/channel/reports/ir.rpt $(ECO1_REPORTS_BUILD)/cluster/reports/ir.rpt \
	  BUILD=$(ECO1_REPORTS_BUILD) \
	  'report_signoff=$$(if $$(filter channel,$$1),$(ECO1_CHANNEL_SIGNOFF),$(ECO1_CLUSTER_SIGNOFF))'

# Drop and timing reports of release 1.2, as make reports writes them for
# release 1.1. The cluster's skew section reads the flat runs of the own
# checks, which are taken as they stand.
.PHONY: reports-all-eco1
reports-all-eco1: reports-eco1
	@echo "timing reports of release 1.2 into $(ECO1_REPORTS_BUILD)"
	$(MAKE) --no-print-directory $(ECO1_REPORTS_BUILD)/channel/reports/timing.rpt $(ECO1_REPORTS_BUILD)/cluster/reports/timing.rpt \
	  BUILD=$(ECO1_REPORTS_BUILD) $(foreach run,$(FLAT_RUNS),-o $(ECO1_FLAT)/final/$(run)/skew.csv) \
	  'report_signoff=$$(if $$(filter channel,$$1),$(ECO1_CHANNEL_SIGNOFF),$(ECO1_CLUSTER_SIGNOFF))'
