# Pin order of both levels

PIN_ORDER_DOC ?= doc/pin_order.rst
PIN_ORDER_LEVELS ?= channel=$(BUILD)/channel/final/final.def cluster=$(BUILD)/cluster/final/final.def
PIN_ORDER_PLACED ?= channel=$(BUILD)/channel/place/place.def
PIN_ORDER_RUNS ?= runs/table.csv
PIN_ORDER_DIFF ?= $(BUILD)/pins/pin_order.diff
PIN_ORDER_CASES := tests/cases/pin_order

pin_order_levels = $(foreach level,$1,--level $(level))
pin_order_table = python3 scripts/pin_order.py $(call pin_order_levels,$1) --runs $2 --output $3
pin_order_compare = python3 scripts/pin_order.py $(call pin_order_levels,$1) --compare $2 --diff $(PIN_ORDER_DIFF) $3

.PHONY: pin-order pin-order-check pin-order-check-placed pin-order-selftest

pin-order:
	$(call pin_order_table,$(PIN_ORDER_LEVELS),$(PIN_ORDER_RUNS),$(PIN_ORDER_DOC))

# Compare both final layouts with the kept table. Only its run numbers and
# layout paths are ignored. Don't rewrite the table to clear a difference,
# because the chip's floorplan takes these pins as they stand.
pin-order-check:
	$(call pin_order_compare,$(PIN_ORDER_LEVELS),$(PIN_ORDER_DOC))

# The channel's pins are placed with its floorplan, so its placed DEF is
# compared with its own section of the table alone
pin-order-check-placed:
	$(call pin_order_compare,$(PIN_ORDER_PLACED),$(PIN_ORDER_DOC),--part)

# Run the check on the kept cases. A failure counts only with the message
# that names its cause, so that a missing file can't pass for a moved pin.
PIN_ORDER_SELFTEST := $(BUILD)/pins/selftest
pin_order_case = $(MAKE) --no-print-directory $1 PIN_ORDER_$(if $(filter %placed,$1),PLACED,LEVELS)=$2 \
  PIN_ORDER_DOC=$3 PIN_ORDER_DIFF=$(PIN_ORDER_SELFTEST)/$(notdir $(basename $3)).diff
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

# Write the damaged copies and make sure each differs from its source
	@sed 's/^west  1      ``valid``     1    M4    y 3.000/west  1      ``valid``     1    M4    y 3.096/' \
	  $(PIN_ORDER_CASES)/block.rst > $(PIN_ORDER_SELFTEST)/stale.rst
	@sed 's/FIXED ( 42 3000 ) N/FIXED ( 42 3096 ) N/' $(PIN_ORDER_CASES)/block.def > $(PIN_ORDER_SELFTEST)/moved.def
	@sed 's/^The die is 10.000 by 8.000 um/The die is 10.000 by 8.096 um/' $(PIN_ORDER_CASES)/block.rst > $(PIN_ORDER_SELFTEST)/die.rst
	@sed '1s/(make pin-order)/(make pins)/' $(PIN_ORDER_CASES)/block.rst > $(PIN_ORDER_SELFTEST)/header.rst
	@! cmp -s $(PIN_ORDER_CASES)/block.rst $(PIN_ORDER_SELFTEST)/stale.rst
	@! cmp -s $(PIN_ORDER_CASES)/block.def $(PIN_ORDER_SELFTEST)/moved.def
	@! cmp -s $(PIN_ORDER_CASES)/block.rst $(PIN_ORDER_SELFTEST)/die.rst
	@! cmp -s $(PIN_ORDER_CASES)/block.rst $(PIN_ORDER_SELFTEST)/header.rst
	@! cmp -s $(PIN_ORDER_CASES)/block.rst $(PIN_ORDER_CASES)/provenance.rst

# Whole check on one level
	@$(call pin_order_expect,kept table of the good case,pass,$(call pin_order_case,pin-order-check,block=$(PIN_ORDER_CASES)/block.def,$(PIN_ORDER_CASES)/block.rst),PASS. block as in)
	@$(call pin_order_expect,another run number and layout path in the table,pass,$(call pin_order_case,pin-order-check,block=$(PIN_ORDER_CASES)/block.def,$(PIN_ORDER_CASES)/provenance.rst),PASS. block as in)
	@$(call pin_order_expect,the table with one pin moved,fail,$(call pin_order_case,pin-order-check,block=$(PIN_ORDER_CASES)/block.def,$(PIN_ORDER_SELFTEST)/stale.rst),block differs from .*stale.rst at ``valid``$$)
	@$(call pin_order_expect,the layout with one pin moved,fail,$(call pin_order_case,pin-order-check,block=$(PIN_ORDER_SELFTEST)/moved.def,$(PIN_ORDER_CASES)/block.rst),block differs from .*block.rst at ``valid``$$)
	@$(call pin_order_expect,the table with another die size,fail,$(call pin_order_case,pin-order-check,block=$(PIN_ORDER_CASES)/block.def,$(PIN_ORDER_SELFTEST)/die.rst),at .The die is 10.000 by 8.096 um)
	@$(call pin_order_expect,the table with another header,fail,$(call pin_order_case,pin-order-check,block=$(PIN_ORDER_CASES)/block.def,$(PIN_ORDER_SELFTEST)/header.rst),header is not the one)
	@$(call pin_order_expect,a table with a level that has no layout,fail,$(call pin_order_case,pin-order-check,block=$(PIN_ORDER_CASES)/block.def,$(PIN_ORDER_CASES)/two_levels.rst),holds spare. for which no layout)

# Placed check on one level of a longer table
	@$(call pin_order_expect,one level of two,pass,$(call pin_order_case,pin-order-check-placed,block=$(PIN_ORDER_CASES)/block.def,$(PIN_ORDER_CASES)/two_levels.rst),spare left out)
	@$(call pin_order_expect,one level of two with one pin moved,fail,$(call pin_order_case,pin-order-check-placed,block=$(PIN_ORDER_SELFTEST)/moved.def,$(PIN_ORDER_CASES)/two_levels.rst),block differs from .*two_levels.rst at ``valid``$$)
	@$(call pin_order_expect,a level that the table lacks,fail,$(call pin_order_case,pin-order-check-placed,other=$(PIN_ORDER_CASES)/block.def,$(PIN_ORDER_CASES)/two_levels.rst),has no section other)

# Layouts that give no table
	@$(call pin_order_expect,a pin without a place,fail,$(call pin_order_case,pin-order-check,block=$(PIN_ORDER_CASES)/unplaced.def,$(PIN_ORDER_CASES)/block.rst),valid is unplaced)
	@$(call pin_order_expect,a pin off every edge,fail,$(call pin_order_case,pin-order-check,block=$(PIN_ORDER_CASES)/off_edge.def,$(PIN_ORDER_CASES)/block.rst),out\[1\] is off every edge)
	@$(call pin_order_expect,a missing layout,fail,$(call pin_order_case,pin-order-check,block=$(PIN_ORDER_SELFTEST)/absent.def,$(PIN_ORDER_CASES)/block.rst),No such file)
	@$(call pin_order_expect,a level with no passing sign-off,fail,$(call pin_order_table,other=$(PIN_ORDER_CASES)/block.def,$(PIN_ORDER_CASES)/runs.csv,$(PIN_ORDER_SELFTEST)/other.rst),no passing sign-off of other)
	@echo "pin order selftest: 14 passed, 0 failed"
