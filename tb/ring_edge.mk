# Ring reset edge testbench

RING_EDGE_DIR ?= $(BUILD)/bench-ring-edge
RING_EDGE_FILELIST := tb/ring_edge.f
RING_EDGE_PERIODS := 1.111 1.0

.PHONY: bench-ring-edge
bench: bench-ring-edge

# A request at the edge where the ring reset takes effect, at both clk periods.
# The verdict is the last line that the testbench printed, because the simulator
# may append a summary of its compile warnings after the run has ended.
bench-ring-edge: $(RING_EDGE_FILELIST)
	@failed=""; \
	for period in $(RING_EDGE_PERIODS); do \
	  folder=$(RING_EDGE_DIR)/period-$$period; \
	  echo "bench run: tdma_ring_edge_tb, clk period $$period ns"; \
	  if ($(call sim_run,$(RING_EDGE_FILELIST),tdma_ring_edge_tb,1,+period_ns=$$period,$$folder)) \
	    && grep -E '^(ring edge: |BENCH )' $$folder/sim-1.log | tail -1 | grep -qx 'BENCH PASS' \
	    && ! grep -q 'BENCH FAIL' $$folder/sim-1.log; then \
	    echo "bench run tdma_ring_edge_tb at $$period ns passed"; \
	  else \
	    echo "bench run tdma_ring_edge_tb at $$period ns failed, log in $$folder/sim-1.log"; failed="$$failed $$period"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-ring-edge failed at clk periods:$$failed"; exit 1; fi

# The same runs on an RTL copy whose ring node takes a request at the reset
# edge, as before the accept term was gated with the node's reset. They must fail.
RING_EDGE_BAD_DIR := $(BUILD)/bench-ring-edge-bad

.PHONY: bench-ring-edge-bad
bench-ring-edge-bad: $(RING_EDGE_FILELIST)
	@rm -rf $(RING_EDGE_BAD_DIR) && mkdir -p $(RING_EDGE_BAD_DIR)
	@cp -r rtl $(RING_EDGE_BAD_DIR)/rtl
	@sed -i '/assign accept = /s/ && rst_n;/;/' $(RING_EDGE_BAD_DIR)/rtl/tdma_top_ring_node.sv
	@if cmp -s rtl/tdma_top_ring_node.sv $(RING_EDGE_BAD_DIR)/rtl/tdma_top_ring_node.sv; then \
	  echo "FAIL the ring node's accept term is not where the bad copy expects it"; exit 1; \
	fi
	@sed 's|^rtl/|$(RING_EDGE_BAD_DIR)/rtl/|' $(RING_EDGE_FILELIST) > $(RING_EDGE_BAD_DIR)/ring_edge.f
	@if $(MAKE) --no-print-directory bench-ring-edge RING_EDGE_FILELIST=$(RING_EDGE_BAD_DIR)/ring_edge.f \
	  RING_EDGE_DIR=$(RING_EDGE_BAD_DIR)/runs > $(RING_EDGE_BAD_DIR)/make.log 2>&1; then \
	  echo "FAIL ring reset edge bench passed a ring node that takes a request at the reset edge"; exit 1; \
	else \
	  grep -hE 'DESC0 of channel' $(RING_EDGE_BAD_DIR)/runs/*/sim-1.log | head -2; \
	  echo "PASS ring reset edge bench fails on a ring node that takes a request at the reset edge"; \
	fi
