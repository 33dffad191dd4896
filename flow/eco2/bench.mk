# Release 1.3 testbench runs

ECO2_BENCH_DIR := $(ECO2)/bench
ECO2_CHANNEL_BENCH_DIR := $(ECO2)/bench-channel
ECO2_BENCH_DESIGN := designs/cluster_eco2.json

.PHONY: bench-eco2 bench-eco2-channel

# File lists of the patched copies, with paths from the repository's root
$(ECO2)/bench.f: $(ECO2_SRC)/applied
	@sed -e 's#^rtl/#$(ECO2_SRC)/rtl/#' -e 's#^tb/#$(ECO2_SRC)/tb/#' $(ECO2_SRC)/tb/bench.f > $@

$(ECO2)/channel_bench.f: $(ECO2_SRC)/applied
	@sed -e 's#^rtl/#$(ECO2_SRC)/rtl/#' -e 's#^tb/#$(ECO2_SRC)/tb/#' $(ECO2_SRC)/tb/channel_bench.f > $@

# Every run of the release 1.3 design file, after the partition bench
bench-eco2: $(ECO2)/bench.f $(ECO2_BENCH_DESIGN) bench-eco2-channel
	@mkdir -p $(ECO2_BENCH_DIR)
	@top=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ECO2_BENCH_DESIGN)); \
	python3 -c 'import json,sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(ECO2_BENCH_DESIGN) > $(ECO2_BENCH_DIR)/runs.txt; \
	seed=1; failed=""; \
	while read -r plusargs; do \
	  echo "bench run on the patched copies: $$plusargs"; \
	  if ($(call sim_run,$(ECO2)/bench.f,$$top,$$seed,$$plusargs,$(ECO2_BENCH_DIR))) \
	    && tail -1 $(ECO2_BENCH_DIR)/sim-$$seed.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(ECO2_BENCH_DIR)/sim-$$seed.log; then \
	    echo "bench run $$plusargs passed"; \
	  else \
	    echo "bench run $$plusargs failed, log in $(ECO2_BENCH_DIR)/sim-$$seed.log"; failed="$$failed $$plusargs"; \
	  fi; \
	  seed=$$((seed + 1)); \
	done < $(ECO2_BENCH_DIR)/runs.txt; \
	if [ -n "$$failed" ]; then echo "bench runs failed:$$failed"; exit 1; fi

bench-eco2-channel: $(ECO2)/channel_bench.f
	@echo "bench run on the patched copies: tdma_channel_tb"
	@$(call sim_run,$(ECO2)/channel_bench.f,tdma_channel_tb,1,+test=partition,$(ECO2_CHANNEL_BENCH_DIR))
	@if tail -1 $(ECO2_CHANNEL_BENCH_DIR)/sim-1.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(ECO2_CHANNEL_BENCH_DIR)/sim-1.log; then \
	  echo "bench run tdma_channel_tb passed"; \
	else \
	  echo "bench run tdma_channel_tb failed, log in $(ECO2_CHANNEL_BENCH_DIR)/sim-1.log"; exit 1; \
	fi
