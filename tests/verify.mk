# Own netlist simulations

VERIFY := $(BUILD)/verify
VERIFY_SRAM_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv
VERIFY_STUCK_MODELS := tb/models/stuck/fakeram_stuck.sv
VERIFY_RTL_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x2_ASAP7_75t_R.sv $(VERIFY_SRAM_MODELS)

# The channel's latest netlist: routed, else after the clock tree, else
# placed. The chain lengths are those that the stitch stated at placement.
CHANNEL_VERIFY_NETLIST ?= $(firstword $(wildcard $(CHANNEL)/final/final.v $(CHANNEL)/cts/cts.v) $(CHANNEL)/place/place.v)
CHANNEL_STITCH_LOG ?= $(CHANNEL)/place/place.log

# The cluster's latest netlist, with the channel's netlist inside each copy
CLUSTER_VERIFY_NETLIST ?= $(firstword $(wildcard $(BUILD)/cluster/final/final.v $(BUILD)/cluster/cts/cts.v) $(BUILD)/cluster/place/place.v)
CLUSTER_STITCH_LOG ?= $(BUILD)/cluster/place/place.log

.PHONY: verify verify-channel verify-cluster verify-bad
.PHONY: verify-scan verify-xprop-rtl verify-xprop-netlist verify-bist
.PHONY: verify-scan-channel verify-xprop-channel verify-bist-channel
.PHONY: verify-xprop-cluster-rtl verify-scan-cluster verify-xprop-cluster verify-bist-cluster
.PHONY: verify-scan-channel-bad verify-xprop-cluster-rtl-bad verify-bist-channel-bad
.PHONY: verify-iommu-port verify-iommu-port-case verify-iommu-port-bad

verify: verify-channel verify-cluster verify-bad
verify-channel: verify-scan-channel verify-xprop-channel verify-bist-channel
verify-cluster: verify-xprop-cluster-rtl verify-iommu-port verify-scan-cluster verify-xprop-cluster verify-bist-cluster
verify-bad: verify-scan-channel-bad verify-xprop-cluster-rtl-bad verify-bist-channel-bad verify-iommu-port-bad

# Scan shift through every chain of SCAN_NETLIST: the chains traced in
# the netlist, then shifted in the simulator. SCAN_BLOCKS lists hardened
# blocks as CELL:NETLIST:LOG, whose chains are traced in their own netlist.
# Flops named by SCAN_SPARES are the floorplan's spare flops, which stay
# off the chains with every input tied low.
SCAN_SPARES ?= spare_g[0-9]+_flop_[0-9]+
SCAN_BLOCK_TOPS = $(foreach block,$(SCAN_BLOCKS),$(word 1,$(subst :, ,$(block))))
SCAN_BLOCK_NETLISTS = $(foreach block,$(SCAN_BLOCKS),$(word 2,$(subst :, ,$(block))))

verify-scan:
	@echo "scan check of $(SCAN_TOP) in $(SCAN_NETLIST)"
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@python3 tests/common/cell_models.py $(SCAN_NETLIST) $(SCAN_BLOCK_NETLISTS) --top $(SCAN_TOP) $(SCAN_BLOCK_TOPS) \
	  --models $(VERIFY_SRAM_MODELS) --out $(SCAN_DIR)
	@python3 tests/common/hookup.py $(SCAN_NETLIST) --top $(SCAN_TOP) --out $(SCAN_DIR)/hookup.svh
	@status=0; \
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --top $(SCAN_TOP) --stated $(SCAN_STATED) --plusargs $(SCAN_DIR)/chains.args \
	  $(foreach block,$(SCAN_BLOCKS),--block $(block)) $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') || status=1; \
	{ echo "+define+SCAN_CLOCK=$(SCAN_CLOCK)"; echo "+incdir+$(SCAN_DIR)"; cat $(SCAN_DIR)/cells.f; \
	  printf '%s\n' $(SCAN_BLOCK_NETLISTS) $(SCAN_NETLIST) tests/scan/scan_tb.sv; } > $(SCAN_DIR)/sim.f; \
	echo "scan shift simulation, log in $(SCAN_DIR)/sim-1.log"; \
	$(call netsim_run,$(SCAN_DIR)/sim.f,scan_tb,1,$$(cat $(SCAN_DIR)/chains.args),$(SCAN_DIR)); \
	grep -E '^(PASS|FAIL) ' $(SCAN_DIR)/sim-1.log || true; \
	grep -qx 'SCAN PASS' $(SCAN_DIR)/sim-1.log || status=1; \
	if [ $$status -eq 0 ]; then echo "SCAN PASS $(SCAN_TOP)"; else echo "SCAN FAIL $(SCAN_TOP)"; fi; \
	exit $$status

verify-scan-channel: $(CHANNEL_VERIFY_NETLIST)
	@$(MAKE) --no-print-directory verify-scan SCAN_TOP=tdma_channel SCAN_NETLIST=$(CHANNEL_VERIFY_NETLIST) \
	  SCAN_STATED=$(CHANNEL_STITCH_LOG) SCAN_CLOCK=clk SCAN_DIR=$(VERIFY)/scan-channel

# The cluster shifts on scan_clk through its own chains and the channels'
verify-scan-cluster: $(CLUSTER_VERIFY_NETLIST) $(CHANNEL_VERIFY_NETLIST)
	@$(MAKE) --no-print-directory verify-scan SCAN_TOP=tdma_cluster SCAN_NETLIST=$(CLUSTER_VERIFY_NETLIST) \
	  SCAN_STATED=$(CLUSTER_STITCH_LOG) SCAN_CLOCK=scan_clk SCAN_DIR=$(VERIFY)/scan-cluster \
	  SCAN_BLOCKS=tdma_channel:$(CHANNEL_VERIFY_NETLIST):$(CHANNEL_STITCH_LOG)

# Plant a cut and a swapped scan connection, each of which must fail
verify-scan-channel-bad: $(CHANNEL_VERIFY_NETLIST)
	@for mode in cut swap; do \
	  python3 tests/scan/break_chain.py $(CHANNEL_VERIFY_NETLIST) --top tdma_channel --mode $$mode --out $(VERIFY)/scan-$$mode/netlist.v; \
	  if $(MAKE) --no-print-directory verify-scan SCAN_TOP=tdma_channel SCAN_NETLIST=$(VERIFY)/scan-$$mode/netlist.v \
	      SCAN_STATED=$(CHANNEL_STITCH_LOG) SCAN_CLOCK=clk SCAN_DIR=$(VERIFY)/scan-$$mode/check; then \
	    echo "FAIL scan check passed the $$mode netlist in $(VERIFY)/scan-$$mode"; exit 1; \
	  else \
	    echo "PASS scan check fails on the $$mode netlist in $(VERIFY)/scan-$$mode"; \
	  fi; \
	done

# Control outputs after reset, in four states. XPROP_SOURCE gives the top's
# ports, XPROP_FILES the design, XPROP_DEFINES the harness's clocks.
verify-xprop-rtl verify-xprop-netlist:
	@echo "control outputs of $(XPROP_TOP) after reset, from $(XPROP_SOURCE)"
	@rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	@python3 tests/common/hookup.py $(XPROP_SOURCE) --top $(XPROP_TOP) --out $(XPROP_DIR)/hookup.svh --controls $(XPROP_CONTROLS)
	@{ $(foreach define,$(XPROP_DEFINES),echo "+define+$(define)";) echo "+incdir+$(XPROP_DIR)"; \
	  printf '%s\n' $(XPROP_FILES) tests/xprop/xprop_tb.sv; } > $(XPROP_DIR)/sim.f
	@echo "four-state simulation, log in $(XPROP_DIR)/sim-1.log"
	@$(if $(filter verify-xprop-netlist,$@),$(call netsim_run,$(XPROP_DIR)/sim.f,xprop_tb,1,,$(XPROP_DIR)),$(call sim_run,$(XPROP_DIR)/sim.f,xprop_tb,1,,$(XPROP_DIR)) > /dev/null)
	@grep -E '^(PASS|FAIL) ' $(XPROP_DIR)/sim-1.log || true
	@if grep -qx 'XPROP PASS' $(XPROP_DIR)/sim-1.log; then echo "XPROP PASS $(XPROP_TOP)"; else echo "XPROP FAIL $(XPROP_TOP)"; exit 1; fi

verify-xprop-cluster-rtl:
	@$(MAKE) --no-print-directory verify-xprop-rtl XPROP_TOP=tdma_cluster XPROP_SOURCE=$(RTL_DIR)/tdma_cluster.sv \
	  XPROP_FILES="$(CLUSTER_RTL) $(VERIFY_RTL_MODELS)" XPROP_DEFINES="RING_DOMAIN DUT_PACKAGE=tdma_pkg" \
	  XPROP_CONTROLS=tests/xprop/cluster_controls.txt XPROP_DIR=$(VERIFY)/xprop-cluster-rtl

# Plant an RTL copy whose BIST done flag has no reset, which must fail
verify-xprop-cluster-rtl-bad:
	@python3 tests/xprop/drop_reset.py --rtl $(RTL_DIR) --out $(VERIFY)/xprop-bad/rtl --file tdma_top_test_ctrl.sv --line "bist_done <= 1'b0;"
	@if $(MAKE) --no-print-directory verify-xprop-cluster-rtl RTL_DIR=$(VERIFY)/xprop-bad/rtl VERIFY=$(VERIFY)/xprop-bad; then \
	  echo "FAIL reset check passed an RTL copy with a reset removed"; exit 1; \
	else \
	  echo "PASS reset check fails on an RTL copy with a reset removed"; \
	fi

verify-xprop-channel: $(CHANNEL_VERIFY_NETLIST)
	@mkdir -p $(VERIFY)/xprop-channel-cells
	@python3 tests/common/cell_models.py $(CHANNEL_VERIFY_NETLIST) --top tdma_channel --models $(VERIFY_SRAM_MODELS) --out $(VERIFY)/xprop-channel-cells
	@$(MAKE) --no-print-directory verify-xprop-netlist XPROP_TOP=tdma_channel XPROP_SOURCE=$(CHANNEL_VERIFY_NETLIST) \
	  XPROP_FILES="$$(tr "\n" " " < $(VERIFY)/xprop-channel-cells/cells.f) $(CHANNEL_VERIFY_NETLIST)" XPROP_DEFINES= \
	  XPROP_CONTROLS=tests/xprop/channel_controls.txt XPROP_DIR=$(VERIFY)/xprop-channel

verify-xprop-cluster: $(CLUSTER_VERIFY_NETLIST) $(CHANNEL_VERIFY_NETLIST)
	@mkdir -p $(VERIFY)/xprop-cluster-cells
	@python3 tests/common/cell_models.py $(CLUSTER_VERIFY_NETLIST) $(CHANNEL_VERIFY_NETLIST) --top tdma_cluster tdma_channel \
	  --models $(VERIFY_SRAM_MODELS) --out $(VERIFY)/xprop-cluster-cells
	@$(MAKE) --no-print-directory verify-xprop-netlist XPROP_TOP=tdma_cluster XPROP_SOURCE=$(CLUSTER_VERIFY_NETLIST) \
	  XPROP_FILES="$$(tr "\n" " " < $(VERIFY)/xprop-cluster-cells/cells.f) $(CHANNEL_VERIFY_NETLIST) $(CLUSTER_VERIFY_NETLIST)" \
	  XPROP_DEFINES=RING_DOMAIN XPROP_CONTROLS=tests/xprop/cluster_controls.txt XPROP_DIR=$(VERIFY)/xprop-cluster

# Memory BIST of one netlist with the SRAM models in BIST_MODELS, expecting
# the failed macros in BIST_EXPECT (bit 0 the queue, 1 and 2 the staging
# halves, or the cluster's one fail flag). BIST_BLOCKS lists hardened blocks
# as CELL:NETLIST.
BIST_BLOCK_TOPS = $(foreach block,$(BIST_BLOCKS),$(word 1,$(subst :, ,$(block))))
BIST_BLOCK_NETLISTS = $(foreach block,$(BIST_BLOCKS),$(word 2,$(subst :, ,$(block))))

verify-bist:
	@echo "memory BIST of $(BIST_TOP) in $(BIST_NETLIST), $(BIST_CASE)"
	@rm -rf $(BIST_DIR) && mkdir -p $(BIST_DIR)
	@python3 tests/common/cell_models.py $(BIST_NETLIST) $(BIST_BLOCK_NETLISTS) --top $(BIST_TOP) $(BIST_BLOCK_TOPS) \
	  --models $(BIST_MODELS) --out $(BIST_DIR)
	@python3 tests/common/hookup.py $(BIST_NETLIST) --top $(BIST_TOP) --out $(BIST_DIR)/hookup.svh
	@{ $(foreach define,$(BIST_DEFINES),echo "+define+$(define)";) echo "+incdir+$(BIST_DIR)"; cat $(BIST_DIR)/cells.f; \
	  printf '%s\n' $(BIST_BLOCK_NETLISTS) $(BIST_NETLIST) tests/bist/bist_tb.sv; } > $(BIST_DIR)/sim.f
	@$(call netsim_run,$(BIST_DIR)/sim.f,bist_tb,1,+expect_fail=$(BIST_EXPECT) $(BIST_PLUSARGS),$(BIST_DIR))
	@grep -E '^(PASS|FAIL|stuck) ' $(BIST_DIR)/sim-1.log || true
	@if grep -qx 'BIST PASS' $(BIST_DIR)/sim-1.log; then echo "BIST PASS $(BIST_CASE)"; else echo "BIST FAIL $(BIST_CASE)"; exit 1; fi

# Good SRAMs, then one stuck cell in each macro
BIST_CHANNEL_CASES := good:000: queue:001:u_queue.u_sram low:010:u_sram_low high:100:u_sram_high
verify-bist-channel: $(CHANNEL_VERIFY_NETLIST)
	@for case in $(BIST_CHANNEL_CASES); do \
	  IFS=: read -r name expect macro <<< "$$case"; \
	  if [ -z "$$macro" ]; then models="$(VERIFY_SRAM_MODELS)"; plusargs=""; \
	  else models="$(VERIFY_STUCK_MODELS)"; plusargs="+stuck_macro=$$macro +stuck_addr=37 +stuck_bit=93 +stuck_value=1"; fi; \
	  $(MAKE) --no-print-directory verify-bist BIST_TOP=tdma_channel BIST_NETLIST=$(CHANNEL_VERIFY_NETLIST) BIST_CASE=$$name \
	    BIST_MODELS="$$models" BIST_EXPECT=$$expect BIST_PLUSARGS="$$plusargs" BIST_DIR=$(VERIFY)/bist-channel-$$name || exit 1; \
	done

# The cluster tests all 24 macros, with one stuck cell in channel 5's
# high staging half
BIST_CLUSTER_CASES := good:0: stuck:1:u_chan5.u_staging.u_sram_high
verify-bist-cluster: $(CLUSTER_VERIFY_NETLIST) $(CHANNEL_VERIFY_NETLIST)
	@for case in $(BIST_CLUSTER_CASES); do \
	  IFS=: read -r name expect macro <<< "$$case"; \
	  if [ -z "$$macro" ]; then models="$(VERIFY_SRAM_MODELS)"; plusargs=""; \
	  else models="$(VERIFY_STUCK_MODELS)"; plusargs="+stuck_macro=$$macro +stuck_addr=37 +stuck_bit=93 +stuck_value=1"; fi; \
	  $(MAKE) --no-print-directory verify-bist BIST_TOP=tdma_cluster BIST_NETLIST=$(CLUSTER_VERIFY_NETLIST) BIST_CASE=cluster-$$name \
	    BIST_BLOCKS=tdma_channel:$(CHANNEL_VERIFY_NETLIST) BIST_DEFINES="RING_DOMAIN BIST_GO=bist_start" \
	    BIST_MODELS="$$models" BIST_EXPECT=$$expect BIST_PLUSARGS="$$plusargs" BIST_DIR=$(VERIFY)/bist-cluster-$$name || exit 1; \
	done

# A stuck cell judged against good SRAMs must fail
verify-bist-channel-bad: $(CHANNEL_VERIFY_NETLIST)
	@if $(MAKE) --no-print-directory verify-bist BIST_TOP=tdma_channel BIST_NETLIST=$(CHANNEL_VERIFY_NETLIST) BIST_CASE=stuck-as-good \
	    BIST_MODELS="$(VERIFY_STUCK_MODELS)" BIST_EXPECT=000 BIST_PLUSARGS="+stuck_macro=u_sram_low +stuck_addr=200 +stuck_bit=5 +stuck_value=0" \
	    BIST_DIR=$(VERIFY)/bist-channel-bad; then \
	  echo "FAIL BIST check passed a netlist with a stuck SRAM cell"; exit 1; \
	else \
	  echo "PASS BIST check fails on a stuck SRAM cell"; \
	fi

# IOMMU port of the cluster RTL against the reference model. Each case file
# gives the offers, and the model gives the port's outputs in every cycle and
# every word's arrival at each channel. IOMMU_PORT_MODEL_ARGS changes the
# model for the bad runs.
IOMMU_PORT_CASES := invalidation_timing invalidation_behind_response

verify-iommu-port-case:
	@echo "IOMMU port case $(IOMMU_PORT_CASE) on the cluster RTL"
	@rm -rf $(IOMMU_PORT_DIR) && mkdir -p $(IOMMU_PORT_DIR)
	@python3 tests/top/iommu_port_case.py tests/cases/$(IOMMU_PORT_CASE).json --out $(IOMMU_PORT_DIR)/iommu_port_case.svh \
	  $(IOMMU_PORT_MODEL_ARGS)
	@{ echo "+incdir+$(IOMMU_PORT_DIR)"; printf '%s\n' $(CLUSTER_RTL) $(VERIFY_RTL_MODELS) tests/top/iommu_port_tb.sv; } \
	  > $(IOMMU_PORT_DIR)/sim.f
	@echo "simulation, log in $(IOMMU_PORT_DIR)/sim-1.log"
	@$(call sim_run,$(IOMMU_PORT_DIR)/sim.f,iommu_port_tb,1,,$(IOMMU_PORT_DIR)) > /dev/null
	@grep -E '^(FAIL|iommu port:) ' $(IOMMU_PORT_DIR)/sim-1.log || true
	@if grep -qx 'IOMMU PORT PASS' $(IOMMU_PORT_DIR)/sim-1.log; then echo "IOMMU PORT PASS $(IOMMU_PORT_CASE)"; \
	else echo "IOMMU PORT FAIL $(IOMMU_PORT_CASE)"; exit 1; fi

verify-iommu-port:
	@for case in $(IOMMU_PORT_CASES); do \
	  $(MAKE) --no-print-directory verify-iommu-port-case IOMMU_PORT_CASE=$$case IOMMU_PORT_DIR=$(VERIFY)/iommu-port-$$case || exit 1; \
	done

# The figure first given for the port register, inv_done 21 cycles after
# acceptance, must fail every case
verify-iommu-port-bad:
	@for case in $(IOMMU_PORT_CASES); do \
	  if $(MAKE) --no-print-directory verify-iommu-port-case IOMMU_PORT_CASE=$$case IOMMU_PORT_DIR=$(VERIFY)/iommu-port-bad-$$case \
	      IOMMU_PORT_MODEL_ARGS="--inv-done-cycles 21"; then \
	    echo "FAIL IOMMU port check passed $$case against a model with inv_done 21 cycles after acceptance"; exit 1; \
	  else \
	    echo "PASS IOMMU port check fails $$case against a model with inv_done 21 cycles after acceptance"; \
	  fi; \
	done
