# Placed cells by purpose at each stage

CELL_TABLE_CHANNEL_STAGES := floorplan place cts grt route eco final
CELL_TABLE_CLUSTER_STAGES := floorplan place cts shift grt route eco final
CELL_TABLE_CASES := tests/cases/cell_table

cell_table_args = --level $1 --netlist $(BUILD)/$1/synth/netlist.v \
  $(foreach stage,$2,--stage $(stage)=$(BUILD)/$1/$(stage)/$(stage).def)

.PHONY: cell-table cell-table-channel cell-table-cluster cell-table-selftest
cell-table: cell-table-channel cell-table-cluster

cell-table-channel: $(BUILD)/channel/cell_table.rst
cell-table-cluster: $(BUILD)/cluster/cell_table.rst

# Read the layouts as they stand on every call, because a table must never
# start the flow again. The script fails on a missing stage.
$(BUILD)/channel/cell_table.rst: scripts/cell_table.py FORCE
	python3 scripts/cell_table.py $(call cell_table_args,channel,$(CELL_TABLE_CHANNEL_STAGES)) --out $@

$(BUILD)/cluster/cell_table.rst: scripts/cell_table.py FORCE
	python3 scripts/cell_table.py $(call cell_table_args,cluster,$(CELL_TABLE_CLUSTER_STAGES)) --out $@

# Run the good case, whose chain of two hold buffers into a scan input
# must be counted, then the case with a cell of unknown name, which must
# fail
cell-table-selftest:
	@echo "cell table: good case"
	python3 scripts/cell_table.py --level case --netlist $(CELL_TABLE_CASES)/netlist.v \
	  --stage final=$(CELL_TABLE_CASES)/good.def | tee /dev/stderr \
	  | grep -E '^hold buffers on shift paths +- +2$$'
	@echo "cell table: unknown cell name, must fail"
	@if python3 scripts/cell_table.py --level case --netlist $(CELL_TABLE_CASES)/netlist.v \
	  --stage final=$(CELL_TABLE_CASES)/unknown.def; then \
	  echo "cell table: unknown cell was accepted"; exit 1; fi
	@echo "cell table: unknown cell rejected"
