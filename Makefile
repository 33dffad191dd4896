# miryang-tdma build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

.PHONY: all ci-flow bench FORCE
all:

include tools/tools.mk
include flow/common/platform.mk

# content_key: key file, input files, settings text.
# The key holds a hash of the inputs and is rewritten only when that hash
# changes, so a stage that depends on its key is redone on content alone.
define content_key
mkdir -p $(dir $1)
{ sha256sum $2; echo '$(strip $3)'; } | sha256sum > $1.new
if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs of $1 changed"; fi
endef

include flow/channel/channel.mk

# Cluster synthesis: the top's own logic, each channel a black box
CLUSTER_SYNTH := $(BUILD)/cluster/synth
CLUSTER_RTL = $(RTL_DIR)/tdma_pkg.sv $(sort $(filter-out $(RTL_DIR)/tdma_pkg.sv,$(wildcard $(RTL_DIR)/tdma_*.sv)))
CLUSTER_SYNTH_SDC := constraints/cluster_func.sdc

.PHONY: synth-cluster
synth-cluster: $(CLUSTER_SYNTH)/netlist.v

$(BUILD)/cluster/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(CLUSTER_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/cluster/synth.key: $(BUILD)/cluster/rtl.f FORCE
	@$(call content_key,$@,$(CLUSTER_RTL) $(CLUSTER_SYNTH_SDC) tools/synth.tcl flow/common/platform.mk,resets=rst_n,ring_rst_n $(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE) $(SYNTH_VERSION))

$(CLUSTER_SYNTH)/netlist.v: SYNTH_REF_REMOVE = scan_out
$(CLUSTER_SYNTH)/netlist.v: SYNTH_RESETS = rst_n ring_rst_n
$(CLUSTER_SYNTH)/netlist.v: $(BUILD)/cluster/synth.key
	@echo "synthesis of tdma_cluster into $(@D)"
	@$(call synth_run,tdma_cluster,$(BUILD)/cluster/rtl.f,$(CLUSTER_SYNTH_SDC),$(CLUSTER_SYNTH),tdma_channel)

-include flow/cluster/cluster.mk
include flow/eco/eco.mk
-include model/model.mk
-include tb/bench.mk
-include tb/ring_edge.mk
include tests/verify.mk
include scripts/flat.mk
-include scripts/views.mk scripts/reports.mk scripts/pictures.mk scripts/pins.mk scripts/cells.mk scripts/layouts.mk

all: $(ALL_TARGETS)

# Every level to GDS, then its whole sign-off. Each level's include adds
# its sign-off target to SIGNOFF_TARGETS. After a change that moves the
# recorded figures, SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# The run ends by comparing both levels' final layouts with the checksums
# in runs/layouts.sha256, or, with --record, by writing them anew. A commit
# that changes either final layout must carry its new checksums.
.PHONY: signoff checks slvt-final
signoff: $(SIGNOFF_TARGETS) checks
	$(MAKE) --no-print-directory $(if $(findstring --record,$(SIGNOFF_FLAGS)),layout-sums,layout-sums-check)

# The project's own checks, on the final netlists and layouts of both
# levels, and those that time them at each speed grade. The reports read
# the sign-off runs of their grade.
checks: final-channel final-cluster
	$(MAKE) verify check-cluster slvt-final check-spares-channel check-spares-cluster pin-order-check \
	  CHANNEL_VERIFY_NETLIST=$(BUILD)/channel/final/final.v \
	  CLUSTER_VERIFY_NETLIST=$(BUILD)/cluster/final/final.v
	$(MAKE) flat reports FLAT_CLUSTER_STAGE=final FLAT_GRADE=1ghz REPORTS_GRADE=1ghz
	$(MAKE) flat reports FLAT_CLUSTER_STAGE=final FLAT_GRADE=900mhz REPORTS_GRADE=900mhz

slvt-final:
	python3 scripts/check_slvt.py $(BUILD)/channel/final/final.v --top tdma_channel \
	  --macros fakeram_256x128,fakeram7_64x256
	python3 scripts/check_slvt.py $(BUILD)/cluster/final/final.v --top tdma_cluster \
	  --macros tdma_channel,fakeram_256x128,fakeram7_64x256

# What CI runs of the flow: the channel through global placement with
# its checks, then the equivalence of that netlist with the RTL
ci-flow: place-channel equiv-channel

# The test command: every step of continuous integration, in order
.PHONY: ci
ci:
	bash scripts/ci.sh

# Testbench runs as listed in the cluster's design file
BENCH_DIR := $(BUILD)/bench
BENCH_FILELIST := tb/bench.f
BENCH_DESIGN := designs/cluster.json

ifeq ($(filter bench,$(ALL_TARGETS)),)
bench: $(BENCH_FILELIST) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	@top=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_DESIGN)); \
	python3 -c 'import json,sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(BENCH_DESIGN) > $(BENCH_DIR)/runs.txt; \
	seed=1; failed=""; \
	while read -r plusargs; do \
	  echo "bench run: $$plusargs"; \
	  if ($(call sim_run,$(BENCH_FILELIST),$$top,$$seed,$$plusargs,$(BENCH_DIR))) \
	    && tail -1 $(BENCH_DIR)/sim-$$seed.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/sim-$$seed.log; then \
	    echo "bench run $$plusargs passed"; \
	  else \
	    echo "bench run $$plusargs failed, log in $(BENCH_DIR)/sim-$$seed.log"; failed="$$failed $$plusargs"; \
	  fi; \
	  seed=$$((seed + 1)); \
	done < $(BENCH_DIR)/runs.txt; \
	if [ -n "$$failed" ]; then echo "bench runs failed:$$failed"; exit 1; fi
endif
