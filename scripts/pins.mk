# Pin order of both levels

PIN_ORDER_DOC ?= doc/pin_order.rst
PIN_ORDER_LEVELS ?= channel=$(BUILD)/channel/final/final.def cluster=$(BUILD)/cluster/final/final.def
PIN_ORDER_RUNS ?= runs/table.csv
PIN_ORDER_FRESH ?= $(BUILD)/pins/pin_order.rst
PIN_ORDER_CASES := tests/cases/pin_order

pin_order_table = python3 scripts/pin_order.py $(foreach level,$1,--level $(level)) --runs $2 --output $3

.PHONY: pin-order pin-order-check pin-order-selftest

pin-order:
	$(call pin_order_table,$(PIN_ORDER_LEVELS),$(PIN_ORDER_RUNS),$(PIN_ORDER_DOC))

# Fail when the committed table is not what the layouts give now
pin-order-check:
	@mkdir -p $(dir $(PIN_ORDER_FRESH))
	$(call pin_order_table,$(PIN_ORDER_LEVELS),$(PIN_ORDER_RUNS),$(PIN_ORDER_FRESH))
	@if diff -u $(PIN_ORDER_DOC) $(PIN_ORDER_FRESH) > $(PIN_ORDER_FRESH).diff; then \
	  echo "pin order: PASS, $(PIN_ORDER_DOC) matches the layouts"; \
	else \
	  head -30 $(PIN_ORDER_FRESH).diff; \
	  echo "pin order: FAIL, $(PIN_ORDER_DOC) differs from the layouts (diff in $(PIN_ORDER_FRESH).diff), run make pin-order"; \
	  exit 1; \
	fi

# Run the check on the kept cases. A failure counts only with the message
# that names its cause, so that a missing file can't pass for a stale one.
PIN_ORDER_SELFTEST := $(BUILD)/pins/selftest
pin_order_case = $(MAKE) --no-print-directory pin-order-check PIN_ORDER_LEVELS=block=$(PIN_ORDER_CASES)/$1.def \
  PIN_ORDER_RUNS=$(PIN_ORDER_CASES)/runs.csv PIN_ORDER_DOC=$2 PIN_ORDER_FRESH=$(PIN_ORDER_SELFTEST)/$1.rst
define pin_order_expect
echo "pin order selftest: $1"; \
if output=$$($3 2>&1); then verdict=pass; else verdict=fail; fi; \
echo "$$output" | grep -E '^pin order: (PASS|FAIL)' | tail -2; \
if [ $$verdict = $2 ] && echo "$$output" | grep -q '$4'; then \
  echo "pin order selftest: $2 as expected"; \
else \
  echo "$$output" | tail -20; echo "pin order selftest: FAIL, expected $2 with '$4', got $$verdict"; exit 1; \
fi
endef

pin-order-selftest:
	@rm -rf $(PIN_ORDER_SELFTEST) && mkdir -p $(PIN_ORDER_SELFTEST)
	@$(call pin_order_expect,kept table of the good case,pass,$(call pin_order_case,block,$(PIN_ORDER_CASES)/block.rst),matches the layouts)
	@sed 's/^west  1      ``valid``     1    M4    y 3.000/west  1      ``valid``     1    M4    y 3.096/' \
	  $(PIN_ORDER_CASES)/block.rst > $(PIN_ORDER_SELFTEST)/stale.rst
	@! cmp -s $(PIN_ORDER_CASES)/block.rst $(PIN_ORDER_SELFTEST)/stale.rst
	@$(call pin_order_expect,the same table with one pin moved,fail,$(call pin_order_case,block,$(PIN_ORDER_SELFTEST)/stale.rst),differs from the layouts)
	@$(call pin_order_expect,a pin without a place,fail,$(call pin_order_case,unplaced,$(PIN_ORDER_CASES)/block.rst),valid is unplaced)
	@$(call pin_order_expect,a pin off every edge,fail,$(call pin_order_case,off_edge,$(PIN_ORDER_CASES)/block.rst),out\[1\] is off every edge)
	@$(call pin_order_expect,a level with no passing sign-off,fail,$(call pin_order_table,other=$(PIN_ORDER_CASES)/block.def,$(PIN_ORDER_CASES)/runs.csv,$(PIN_ORDER_SELFTEST)/other.rst),no passing sign-off of other)
	@echo "pin order selftest: 5 passed, 0 failed"
