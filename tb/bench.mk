# Partition testbench

CHANNEL_BENCH_DIR ?= $(BUILD)/bench-channel
CHANNEL_BENCH_FILELIST := tb/channel_bench.f

.PHONY: bench-channel
bench: bench-channel

# The channel alone, on the ports that the top narrows
bench-channel: $(CHANNEL_BENCH_FILELIST)
	@echo "bench run: tdma_channel_tb"
	@$(call sim_run,$(CHANNEL_BENCH_FILELIST),tdma_channel_tb,1,+test=partition,$(CHANNEL_BENCH_DIR))
	@if tail -1 $(CHANNEL_BENCH_DIR)/sim-1.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(CHANNEL_BENCH_DIR)/sim-1.log; then \
	  echo "bench run tdma_channel_tb passed"; \
	else \
	  echo "bench run tdma_channel_tb failed, log in $(CHANNEL_BENCH_DIR)/sim-1.log"; exit 1; \
	fi
