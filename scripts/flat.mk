# Flat timing and clock skew of both levels

FLAT := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_TIMEOUT ?= 1800

# Speed grade of the constraints: 1ghz or 900mhz
FLAT_GRADE ?= 1ghz

# Skew shares of the 100 ps target over both levels
FLAT_SKEW_PS := 100
FLAT_SKEW_CHANNEL_PS := 40
FLAT_SKEW_TOP_PS := 40
FLAT_SKEW_LEVELS_PS := 20

# Slew given to each channel tree's root while the top has no tree. It is
# what the channel's own port driver gives at SS (47.7 ps).
FLAT_ROOT_SLEW := 48

# Loaded nets that may lack wires
FLAT_UNANNOTATED_MAX := 0

# Channel views of the routed partition
CHANNEL_FLAT_NETLIST ?= $(CHANNEL)/views/tdma_channel.v
channel_flat_spef = $(CHANNEL)/views/tdma_channel_$1.spef
channel_flat_spefs = $(foreach index,0 1 2 3 4 5 6 7,u_chan$(index)=$(call channel_flat_spef,$1))

# Cluster: the routed netlist and its extracted wires once they exist,
# else the netlist of the clock tree or of the placement, written from
# that stage's DEF with wires estimated from it
FLAT_CLUSTER_STAGE ?= $(if $(wildcard $(CLUSTER)/final/final.v),final,$(if $(wildcard $(CLUSTER)/cts/cts.def),cts,place))
ifeq ($(FLAT_CLUSTER_STAGE),final)
CLUSTER_FLAT_NETLIST ?= $(CLUSTER)/final/final.v
cluster_flat_spef = $(CLUSTER)/final/final_$1.spef
FLAT_TOP_WIRES :=
else
CLUSTER_FLAT_DEF := $(CLUSTER)/$(FLAT_CLUSTER_STAGE)/$(FLAT_CLUSTER_STAGE).def
CLUSTER_FLAT_NETLIST ?= $(FLAT)/cluster_$(FLAT_CLUSTER_STAGE).v
cluster_flat_spef = $(FLAT)/cluster_$(FLAT_CLUSTER_STAGE).spef
FLAT_TOP_WIRES := $(FLAT)/cluster_$(FLAT_CLUSTER_STAGE).spef
endif

# Runs of each stage in a folder of their own
FLAT_RUN_DIR := $(FLAT)/$(FLAT_CLUSTER_STAGE)-$(FLAT_GRADE)

flat_mode = $(word 1,$(subst -, ,$1))
flat_corner = $(word 2,$(subst -, ,$1))
flat_libs = $(foreach lib,$(if $(filter slow,$1),$(SLOW_LIBS),$(FAST_LIBS)),$(call flat_lib,$(lib))) $(MACRO_LIBS)
flat_clock = $(if $(filter shift,$1),scan_clk,clk)

# The kit's clock gates give their falling arc a condition under which
# OpenSTA drops the gate's default arc, so a gate held open in shift mode
# passes no rising edge and leaves its flops unclocked. The runs read
# copies of the sequential cells without that condition.
flat_lib = $(if $(findstring _SEQ_,$1),$(FLAT)/liberty/$(notdir $1),$1)
FLAT_SEQ_LIBS := $(foreach lib,$(SLOW_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(lib)),$(call flat_lib,$(lib))))

$(FLAT)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '/combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	@! cmp -s $< $@ || { rm $@; echo "FAIL no clock gate condition found in $<"; exit 1; }

.PHONY: flat flat-timing flat-skew flat-bad
flat: flat-timing flat-skew

# flat_run: script, mode-corner, log, channel netlist, channel SPEFs.
# The run passes once it has finished; its verdicts are the PASS and FAIL
# lines that it prints. The log is no target, so that make keeps it when
# the run fails.
define flat_run
mkdir -p $(dir $3) && rm -f $(basename $3).csv && status=0 && \
SPEED_GRADE=$(FLAT_GRADE) FLAT_MODE=$(call flat_mode,$2) FLAT_CORNER=$(call flat_corner,$2) FLAT_CLUSTER_STAGE=$(FLAT_CLUSTER_STAGE) \
FLAT_CLOCK=$(call flat_clock,$(call flat_mode,$2)) FLAT_OUT=$(dir $3) \
FLAT_LIBS='$(strip $(call flat_libs,$(call flat_corner,$2)))' FLAT_SDC=constraints/cluster_$(call flat_mode,$2).sdc \
CHANNEL_NETLIST=$4 CHANNEL_SPEFS='$(strip $5)' \
CLUSTER_NETLIST=$(CLUSTER_FLAT_NETLIST) CLUSTER_SPEF=$(call cluster_flat_spef,$(call flat_corner,$2)) \
FLAT_ROOT_SLEW=$(FLAT_ROOT_SLEW) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
FLAT_SKEW_PS=$(FLAT_SKEW_PS) FLAT_SKEW_CHANNEL_PS=$(FLAT_SKEW_CHANNEL_PS) \
FLAT_SKEW_TOP_PS=$(FLAT_SKEW_TOP_PS) FLAT_SKEW_LEVELS_PS=$(FLAT_SKEW_LEVELS_PS) \
timeout $(FLAT_TIMEOUT) $(STA) -no_init -no_splash -threads $(THREADS) -exit $1 > $3 2>&1 || status=$$?; \
grep -E '^(PASS|FAIL|WITHIN|OVER|ESTIMATE|crossing|insertion|worst pair)' $3 | sed 's/^/$2: /' || true; \
if [ $$status -ne 0 ] || ! grep -q '^DONE' $3; then echo "FAIL $(notdir $1) $2 did not finish (exit $$status), log in $3"; exit 1; fi
endef

# Estimated wires of the unrouted top, one file for both corners, because
# the kit has one set of wire resistance and capacitance. The netlist is
# written from the same DEF, so that a stage that ends meanwhile can't
# give the two different nets.
$(FLAT_TOP_WIRES): $(wildcard $(CLUSTER_FLAT_DEF)) scripts/flat_top_wires.tcl constraints/cluster_func.sdc
	@test -f $(CLUSTER_FLAT_DEF) || { echo "FAIL missing input $(CLUSTER_FLAT_DEF)"; exit 1; }
	@mkdir -p $(FLAT)
	@echo "estimating the wires of the top's $(FLAT_CLUSTER_STAGE) stage"
	CHANNEL_LEF=$(CHANNEL)/views/tdma_channel.lef CHANNEL_LIB=$(CHANNEL)/views/tdma_channel_slow.lib \
	CLUSTER_DEF=$(CLUSTER_FLAT_DEF) SPEF=$@ NETLIST=$(CLUSTER_FLAT_NETLIST) SDC=constraints/cluster_func.sdc \
	timeout $(FLAT_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_top_wires.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; echo "FAIL estimate of the top's wires, log in $(basename $@).log"; exit 1; }

FLAT_INPUTS := scripts/flat_design.tcl scripts/flat_timing.tcl scripts/flat_skew.tcl $(FLAT_SEQ_LIBS) $(FLAT_TOP_WIRES) \
  $(if $(filter final,$(FLAT_CLUSTER_STAGE)),$(CLUSTER_WIRES))

$(FLAT_RUN_DIR)/%/timing.csv: $(FLAT_INPUTS) FORCE
	@echo "flat timing $* on the cluster's $(FLAT_CLUSTER_STAGE) stage"
	@$(call flat_run,scripts/flat_timing.tcl,$*,$(@D)/timing.log,$(CHANNEL_FLAT_NETLIST),$(call channel_flat_spefs,$(call flat_corner,$*)))

$(FLAT_RUN_DIR)/%/skew.csv: $(FLAT_INPUTS) FORCE
	@echo "flat skew $* on the cluster's $(FLAT_CLUSTER_STAGE) stage"
	@$(call flat_run,scripts/flat_skew.tcl,$*,$(@D)/skew.log,$(CHANNEL_FLAT_NETLIST),$(call channel_flat_spefs,$(call flat_corner,$*)))

# Time spent outside the channels at each of their ports, at SS, from
# which the channel's port budgets of each grade are derived
.PHONY: flat-budgets
flat-budgets: $(FLAT_RUN_DIR)/func-slow/budgets.csv
	@column -s, -t $<

$(FLAT_RUN_DIR)/func-slow/budgets.csv: $(FLAT_INPUTS) FORCE
	@echo "time outside the channels on the cluster's $(FLAT_CLUSTER_STAGE) stage"
	@$(call flat_run,scripts/flat_budgets.tcl,func-slow,$(@D)/budgets.log,$(CHANNEL_FLAT_NETLIST),$(call channel_flat_spefs,slow))

# Collect the runs and fail on any FAIL line
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_RUN_DIR)/$(run)/timing.csv)
	@echo "mode,corner,stage,setup_wns_ps,setup_tns_ps,setup_crossing_ps,hold_wns_ps,hold_tns_ps,hold_crossing_ps" > $(FLAT_RUN_DIR)/timing.csv
	@cat $^ >> $(FLAT_RUN_DIR)/timing.csv
	@column -s, -t $(FLAT_RUN_DIR)/timing.csv
	@if grep -q '^FAIL' $(foreach run,$(FLAT_RUNS),$(FLAT_RUN_DIR)/$(run)/timing.log); then echo "flat timing: FAIL"; exit 1; else echo "flat timing: PASS"; fi

flat-skew: $(foreach run,$(FLAT_RUNS),$(FLAT_RUN_DIR)/$(run)/skew.csv)
	@echo "mode,corner,stage,overall_ps,channel_ps,top_ps,levels_ps,earliest,latest" > $(FLAT_RUN_DIR)/skew.csv
	@cat $^ >> $(FLAT_RUN_DIR)/skew.csv
	@column -s, -t $(FLAT_RUN_DIR)/skew.csv | cut -c1-160
	@if grep -q '^FAIL' $(foreach run,$(FLAT_RUNS),$(FLAT_RUN_DIR)/$(run)/skew.log); then echo "flat skew: FAIL"; exit 1; else echo "flat skew: PASS"; fi

# Bad inputs that each check must fail on: channel 5 with a SPEF that
# holds only its first net, and a channel netlist with its clock root and
# one leaf buffer shrunk to BUFx2, which must push the skew over both
# levels past 100 ps
FLAT_BAD := $(FLAT)/bad
flat-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BAD)
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(call channel_flat_spef,slow) > $(FLAT_BAD)/one_net.spef
	@sed -e 's/^ BUFx12f_ASAP7_75t_L clkbuf_leaf_17_clk / BUFx2_ASAP7_75t_R clkbuf_leaf_17_clk /' \
	  -e 's/^ BUFx12f_ASAP7_75t_L clkbuf_0_clk / BUFx2_ASAP7_75t_R clkbuf_0_clk /' $(CHANNEL_FLAT_NETLIST) > $(FLAT_BAD)/tdma_channel.v
	@! cmp -s $(CHANNEL_FLAT_NETLIST) $(FLAT_BAD)/tdma_channel.v || { echo "flat-bad: the clock buffer to shrink is not in the netlist"; exit 1; }
	@echo "flat timing with the wires of one net in channel 5"
	@! ( $(call flat_run,scripts/flat_timing.tcl,func-slow,$(FLAT_BAD)/spef/timing.log,$(CHANNEL_FLAT_NETLIST),$(subst u_chan5=$(call channel_flat_spef,slow),u_chan5=$(FLAT_BAD)/one_net.spef,$(call channel_flat_spefs,slow))) )
	@grep -q '^FAIL .*nets with loads have no wires' $(FLAT_BAD)/spef/timing.log
	@echo "flat skew with a shrunk clock buffer"
	@$(call flat_run,scripts/flat_skew.tcl,func-slow,$(FLAT_BAD)/buffer/skew.log,$(FLAT_BAD)/tdma_channel.v,$(call channel_flat_spefs,slow))
	@grep -q '^FAIL skew over both levels' $(FLAT_BAD)/buffer/skew.log
	@echo "flat-bad: both bad inputs failed as they must"
