# Tool front ends
#
# Each function expands to one shell command, so that it can stand in a
# loop or after other commands on the same recipe line.

THREADS ?= 4

OPENROAD ?= openroad
STA ?= sta
KLAYOUT ?= klayout

SYNTH_TIMEOUT ?= 3600
PNR_TIMEOUT ?= 5400
SIM_TIMEOUT ?= 600
EQUIV_TIMEOUT ?= 3600
EQUIV_BUDGET_S ?= 3000

# Versions, read once, so that a new tool build redoes its stages
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)
PNR_VERSION := $(shell laypnr --version 2>&1 | head -1)
SIM_VERSION := $(shell poppy --version 2>&1 | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -1)

# synth_run: top, file list, SDC files, output folder, black-box modules.
# Liberty, LEF, dont-use cells, Vt price, parameters and the outputs to
# leave out of the equivalence reference come from SYNTH_LIBS, SYNTH_LEFS,
# SYNTH_DONT_USE, SYNTH_LEAK_PRICE, SYNTH_PARAMS and SYNTH_REF_REMOVE, and
# the reset inputs from SYNTH_RESETS (rst_n if empty).
define synth_run
mkdir -p $4 && \
SYNTH_TOP='$(strip $1)' SYNTH_FILELIST='$(strip $2)' SYNTH_SDC='$(strip $3)' \
SYNTH_OUT='$(strip $4)' SYNTH_BLACKBOX='$(strip $5)' \
SYNTH_LIBS='$(strip $(SYNTH_LIBS))' SYNTH_LEFS='$(strip $(SYNTH_LEFS))' \
SYNTH_DONT_USE='$(strip $(SYNTH_DONT_USE))' SYNTH_LEAK_PRICE='$(strip $(SYNTH_LEAK_PRICE))' \
SYNTH_PARAMS='$(strip $(SYNTH_PARAMS))' SYNTH_RESETS='$(strip $(SYNTH_RESETS))' THREADS=$(THREADS) \
timeout $(SYNTH_TIMEOUT) gatesyn tools/synth.tcl > $4/synth.log 2>&1 \
  || { tail -40 $4/synth.log; echo "synthesis of $(strip $1) failed, log in $4/synth.log"; exit 1; }; \
timeout $(SYNTH_TIMEOUT) gatesyn ref --top $(strip $1) --threads $(THREADS) \
  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach box,$5,--blackbox $(box)) \
  $(foreach port,$(SYNTH_REF_REMOVE),--remove-port $(port)) $(foreach param,$(SYNTH_PARAMS),-G $(param)) \
  --findings $4/ref.findings -o $4/ref.v -f $2 > $4/ref.log 2>&1 \
  || { tail -20 $4/ref.log; echo "reference of $(strip $1) failed, log in $4/ref.log"; exit 1; }; \
grep -E '^SYNTH|FLOW-04[012]' $4/synth.log
endef

# pnr_run: stage script, log. The script reads its inputs from the
# environment that the calling rule exports, and the router's own steps
# from PNR_HOOKS.
define pnr_run
mkdir -p $(dir $2) && \
THREADS=$(THREADS) PNR_HOOKS=tools/pnr_hooks.tcl timeout $(PNR_TIMEOUT) laypnr -no_init -no_splash -threads $(THREADS) -exit $1 > $2 2>&1 \
  || { tail -40 $2; echo "router stage $1 failed, log in $2"; exit 1; }; \
grep -E '^(FIGURE|CHECK)' $2 || true
endef

# sim_run: file list, top, seed, plusargs, build folder. Four-state.
define sim_run
mkdir -p $5 && \
timeout $(SIM_TIMEOUT) poppy sim -f $1 --top $2 --seed $3 --threads $(THREADS) --cache $5/cache $4 > $5/sim-$3.log 2>&1 \
  || { tail -40 $5/sim-$3.log; echo "simulation of $2 seed $3 failed, log in $5/sim-$3.log"; exit 1; }; \
tail -3 $5/sim-$3.log
endef

# netsim_run: file list, top, seed, plusargs, build folder. Four-state,
# with the cells' specify blocks off, so that a netlist runs from X with
# the kit's cell models. The caller reads the verdict from the log.
define netsim_run
mkdir -p $5 && \
timeout $(SIM_TIMEOUT) poppy sim -nospecify -f $1 --top $2 --seed $3 --threads $(THREADS) --cache $5/cache $4 > $5/sim-$3.log 2>&1 \
  || { tail -40 $5/sim-$3.log; echo "simulation of $2 seed $3 failed, log in $5/sim-$3.log"; exit 1; }
endef

# equiv_job: top, synthesis folder (ref.v, ref.v.boxes, stages), netlist,
# check folder, clocks, held inputs (name=value), outputs to leave out,
# and for a design with several clocks its resets (name=value), from
# which the run starts. The checker refuses inputs in its working folder
# and through links, so they are copied one folder below it.
define equiv_job
rm -rf $4 && mkdir -p $4/in && \
cp $2/ref.v $2/ref.v.boxes $4/in/ && cp -r $2/stages $4/in/stages && \
python3 tools/strip_ports.py --top '$(strip $1)' --remove '$(strip $7)' $3 > $4/in/net.v && \
python3 tools/equiv_job.py --top '$(strip $1)' --clocks '$(strip $5)' --hold '$(strip $6)' \
  --libs '$(strip $(EQUIV_LIBS))' --budget $(EQUIV_BUDGET_S) --threads $(THREADS) --resets '$(strip $8)' > $4/job.yaml
endef

# equiv_run: job file, check folder
define equiv_run
(cd "$$(realpath $2)" && timeout $(EQUIV_TIMEOUT) eqcheck --config $(notdir $1) > equiv.log 2>&1) \
  || { tail -40 $2/equiv.log; echo "equivalence check failed, log in $2/equiv.log"; exit 1; }; \
tail -5 $2/equiv.log
endef

# picture_run: script, log. OpenROAD's save_image writes no file on this
# machine, headless or not, so layout pictures come from KLayout.
define picture_run
timeout 600 $(KLAYOUT) -zz -r $1 > $2 2>&1 || { tail -20 $2; echo "picture failed, log in $2"; exit 1; }
endef

# extract_run: DEF, SPEF, log, LEFs of hardened blocks. OpenROAD extracts
# the routed wires, because the router's own extraction gives via cuts no
# resistance whatever the technology says.
define extract_run
mkdir -p $(dir $2) && \
DEF_FILE=$1 SPEF_FILE=$2 BLOCK_LEFS='$(strip $4)' timeout 1800 $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/extract.tcl > $3 2>&1 \
  || { tail -20 $3; echo "extraction of $1 failed, log in $3"; exit 1; }; \
grep -E '^DONE' $3
endef

# remap_run: Verilog of a cut cone, its top, output netlist, log. The cone
# is built from the cells of REMAP_CELLS alone, in REMAP_LIBS.
define remap_run
REMAP_TOP='$(strip $2)' REMAP_SOURCE='$(strip $1)' REMAP_OUT='$(strip $3)' \
REMAP_LIBS='$(strip $(REMAP_LIBS))' REMAP_CELLS='$(strip $(REMAP_CELLS))' \
timeout 600 gatesyn tools/remap.tcl > $4 2>&1 \
  || { tail -20 $4; echo "mapping of $(strip $2) onto spare kinds failed, log in $4"; exit 1; }
endef
