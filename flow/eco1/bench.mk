# Release 1.2 testbench runs

ECO1_BENCH_DIR := $(ECO1)/bench
ECO1_CHANNEL_BENCH_DIR := $(ECO1)/bench-channel
ECO1_BENCH_DESIGN := designs/cluster_eco1.json

.PHONY: bench-eco1 bench-eco1-channel

# File lists of the patched copies, with paths from the repository's root
$(ECO1)/bench.f: $(ECO1_SRC)/applied
	@sed -e 's#^rtl/#$(ECO1_SRC)/rtl/#' -e 's#^tb/#$(ECO1_SRC)/tb/#' $(ECO1_SRC)/tb/bench.f > $@

$(ECO1)/channel_bench.f: $(ECO1_SRC)/applied
	@sed -e 's#^rtl/#$(ECO1_SRC)/rtl/#' -e 's#^tb/#$(ECO1_SRC)/tb/#' $(ECO1_SRC)/tb/channel_bench.f > $@

# Every run of the release 1.2 design file, after the partition bench
bench-eco1: $(ECO1)/bench.f $(ECO1_BENCH_DESIGN) bench-eco1-channel
	@mkdir -p $(ECO1_BENCH_DIR)
	@top=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ECO1_BENCH_DESIGN)); \
	python3 -c 'import json,sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(ECO1_BENCH_DESIGN) > $(ECO1_BENCH_DIR)/runs.txt; \
	seed=1; failed=""; \
	while read -r plusargs; do \
	  echo "bench run on the patched copies: $$plusargs"; \
	  if ($(call sim_run,$(ECO1)/bench.f,$$top,$$seed,$$plusargs,$(ECO1_BENCH_DIR))) \
	    && tail -1 $(ECO1_BENCH_DIR)/sim-$$seed.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(ECO1_BENCH_DIR)/sim-$$seed.log; then \
	    echo "bench run $$plusargs passed"; \
	  else \
	    echo "bench run $$plusargs failed, log in $(ECO1_BENCH_DIR)/sim-$$seed.log"; failed="$$failed $$plusargs"; \
	  fi; \
	  seed=$$((seed + 1)); \
	done < $(ECO1_BENCH_DIR)/runs.txt; \
	if [ -n "$$failed" ]; then echo "bench runs failed:$$failed"; exit 1; fi

bench-eco1-channel: $(ECO1)/channel_bench.f
	@echo "bench run on the patched copies: tdma_channel_tb"
	@$(call sim_run,$(ECO1)/channel_bench.f,tdma_channel_tb,1,+test=partition,$(ECO1_CHANNEL_BENCH_DIR))
	@if tail -1 $(ECO1_CHANNEL_BENCH_DIR)/sim-1.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(ECO1_CHANNEL_BENCH_DIR)/sim-1.log; then \
	  echo "bench run tdma_channel_tb passed"; \
	else \
	  echo "bench run tdma_channel_tb failed, log in $(ECO1_CHANNEL_BENCH_DIR)/sim-1.log"; exit 1; \
	fi
