# Checksums of the final layouts

LAYOUT_SUMS ?= runs/layouts.sha256
LAYOUT_DEFS = channel/final/final.def cluster/final/final.def

.PHONY: layouts layouts-check layout-sums layout-sums-check layout-sums-selftest

# Build both levels' final layouts, then compare them with the list
layouts: final-channel final-cluster

layouts-check: layouts
	@$(MAKE) --no-print-directory layout-sums-check

layout-sums:
	@echo "checksums of the final layouts of both levels into $(LAYOUT_SUMS)"
	@{ echo "# Final DEF of both levels, written by make layout-sums"; \
	  (cd $(BUILD) && sha256sum $(LAYOUT_DEFS)); } > $(LAYOUT_SUMS).new && mv $(LAYOUT_SUMS).new $(LAYOUT_SUMS)

layout-sums-check:
	@echo "comparing the final layouts in $(BUILD) with $(LAYOUT_SUMS)"
	@grep -v '^#' $(LAYOUT_SUMS) | (cd $(BUILD) && sha256sum --check --strict) \
	  || { echo "FAIL a final layout differs from $(LAYOUT_SUMS) or is missing"; exit 1; }

# Change one recorded sum, which the check must refuse
layout-sums-selftest:
	@mkdir -p $(BUILD)/checks
	@awk '!done && /^[0-9a-f]/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } { print }' \
	  $(LAYOUT_SUMS) > $(BUILD)/checks/layouts_bad.sha256
	@echo "layout check against a list with one sum changed, which must fail"
	@if $(MAKE) --no-print-directory layout-sums-check LAYOUT_SUMS=$(BUILD)/checks/layouts_bad.sha256 > $(BUILD)/checks/layouts_bad.log 2>&1; then \
	  echo "FAIL the layout check passed a changed sum"; exit 1; \
	else \
	  grep -E 'FAILED|FAIL' $(BUILD)/checks/layouts_bad.log | head -3; echo "the layout check failed as it must"; \
	fi
