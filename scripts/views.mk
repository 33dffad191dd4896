# Hand-off views of both levels

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_GRADES := 900mhz 1ghz
corner_code = $(if $(filter slow,$1),ss,$(if $(filter typical,$1),tt,ff))
HANDOFF_SCRIPTS := scripts/views.mk flow/common/stage.tcl flow/common/scan_view.tcl scripts/liberty.py
CHANNEL_VIEWS := $(CHANNEL)/views
CLUSTER_VIEWS := $(CLUSTER)/views
VIEWS_SCRATCH := $(BUILD)/h3
level_views = $(if $(filter channel,$1),$(CHANNEL_VIEWS),$(CLUSTER_VIEWS))

.PHONY: views views-check views-selftest handoff-channel handoff-cluster
views: views-channel views-cluster handoff-channel handoff-cluster
handoff-channel: $(CHANNEL_VIEWS)/handoff.done
handoff-cluster: $(CLUSTER_VIEWS)/handoff.done

# merge_modes: level, corner. One Liberty a corner from the models of
# both modes, each mode named by the inputs that it holds.
define merge_modes
python3 scripts/liberty.py merge --library tdma_$1_$(call corner_code,$2) \
  --out $($(if $(filter channel,$1),CHANNEL,CLUSTER)_VIEWS)/tdma_$1_$(call corner_code,$2).lib \
  $(foreach mode,$(HANDOFF_MODES),--mode $(mode):$($(if $(filter channel,$1),CHANNEL,CLUSTER)_VIEWS)/modes/tdma_$1_$(mode)_$2.lib:$$(cat $($(if $(filter channel,$1),CHANNEL,CLUSTER)_VIEWS)/modes/tdma_$1_$(mode)_$2.case))
endef

# views_readme: level, views folder, note on the parasitics
define views_readme
{ echo "Hand-off views of tdma_$1, written by make views from the final layout."; echo; \
  echo "tdma_$1.gds            layout"; \
  echo "tdma_$1.lef            abstract"; \
  echo "tdma_$1_ss.lib         timing model at SS (0.63 V, 100 C), func and shift modes"; \
  echo "tdma_$1_tt.lib         the same at TT"; \
  echo "tdma_$1_ff.lib         the same at FF"; \
  echo "tdma_$1.v              netlist with the scan chains, without fill, decap and taps"; \
  echo "tdma_$1_pg.v           netlist with every cell and its supply pins"; \
  echo "tdma_$1_slow.spef      parasitics for SS, and _typical and _fast for TT and FF"; \
  echo "tdma_$1_func_1ghz.sdc  constraints of the functional mode, 1.0 GHz grade"; \
  echo "tdma_$1_func_900mhz.sdc  the same, 900 MHz grade"; \
  echo "tdma_$1_shift_1ghz.sdc constraints of the shift mode (the same at both grades)"; \
  echo "tdma_$1_shift_900mhz.sdc  the same"; \
  echo "tdma_$1_scan.def       scan chains in DEF SCANCHAINS form"; \
  echo "tdma_$1_scan.rpt       chain lengths, ends, lockup latches and shift settings"; \
  echo; echo "$3"; } > $2/README
endef

# Channel: timing models of each corner and mode, the scan chains, the
# constraints and a note on the parasitics. The flow's own views beside
# them (abstract, SPEF, netlists, GDS) are the channel's hand-off as well.
$(CHANNEL)/handoff.key: $(CHANNEL_VIEWS)/tdma_channel.lef FORCE
	@$(call content_key,$@,$(CHANNEL)/final/final.def $(wildcard $(CHANNEL_VIEWS)/tdma_channel_*.spef) constraints/integration/channel_func.sdc constraints/integration/channel_shift.sdc $(HANDOFF_SCRIPTS) flow/channel/handoff.tcl $(CHANNEL_FLOW),$(PNR_VERSION))

$(CHANNEL_VIEWS)/handoff.done: export IN_DB = $(CHANNEL)/final/final.odb
$(CHANNEL_VIEWS)/handoff.done: export OUT_DIR = $(CHANNEL_VIEWS)/modes
$(CHANNEL_VIEWS)/handoff.done: $(CHANNEL)/handoff.key
	@for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  echo "hand-off timing model of the channel, $$mode mode at the $$corner corner"; \
	  export VIEW_CORNER=$$corner VIEW_MODE=$$mode SDC_FILES=constraints/integration/channel_$$mode.sdc \
	    SPEF_FILE=$(CHANNEL_VIEWS)/tdma_channel_$$corner.spef; \
	  $(call pnr_run,flow/channel/handoff.tcl,$(CHANNEL_VIEWS)/modes/handoff-$$mode-$$corner.log); \
	done; done
	@$(foreach corner,$(HANDOFF_CORNERS),$(call merge_modes,channel,$(corner)) && ) true
	cp $(CHANNEL_VIEWS)/modes/tdma_channel_scan.def $(CHANNEL_VIEWS)/modes/tdma_channel_scan.rpt $(CHANNEL_VIEWS)/
	@rm -f $(CHANNEL_VIEWS)/tdma_channel_*.sdc
	@for grade in $(HANDOFF_GRADES); do for mode in $(HANDOFF_MODES); do \
	  { echo "# tdma_channel, $$mode mode, $$grade grade: constraints/integration/channel_$$mode.sdc with its grade set"; \
	    echo "set ::env(SPEED_GRADE) $$grade"; cat constraints/integration/channel_$$mode.sdc; } \
	    > $(CHANNEL_VIEWS)/tdma_channel_$${mode}_$$grade.sdc; \
	done; done
	@$(call views_readme,channel,$(CHANNEL_VIEWS),Each SPEF file was extracted from the final layout with the kit's one set of extraction rules$(,) so the three differ only in rounding and one extraction stands for all three corners.)
	touch $@

# Cluster: the abstract with its supply on the M9 straps under the bumps,
# timing models over the channel's own of each corner, the scan chains
# through the channels, the constraints and a note on the parasitics
$(CLUSTER)/handoff.key: $(CLUSTER)/final/final.odb $(CLUSTER_WIRES) $(CHANNEL_VIEWS)/handoff.done FORCE
	@$(call content_key,$@,$(CLUSTER)/final/final.def $(CLUSTER)/final/wires.spef $(CHANNEL_VIEWS)/tdma_channel.lef $(CHANNEL_VIEWS)/tdma_channel_scan.rpt $(foreach corner,$(HANDOFF_CORNERS),$(CHANNEL_VIEWS)/tdma_channel_$(call corner_code,$(corner)).lib) constraints/integration/cluster_func.sdc constraints/integration/cluster_shift.sdc $(HANDOFF_SCRIPTS) flow/cluster/handoff.tcl $(CLUSTER_FLOW),$(PNR_VERSION))

$(CLUSTER_VIEWS)/handoff.done: export IN_DB = $(CLUSTER)/final/final.odb
$(CLUSTER_VIEWS)/handoff.done: export OUT_DIR = $(CLUSTER_VIEWS)/modes
$(CLUSTER_VIEWS)/handoff.done: export CHANNEL_LEF = $(CHANNEL_VIEWS)/tdma_channel.lef
$(CLUSTER_VIEWS)/handoff.done: export CHANNEL_SCAN = $(CHANNEL_VIEWS)/tdma_channel_scan.rpt
$(CLUSTER_VIEWS)/handoff.done: $(CLUSTER)/handoff.key $(CLUSTER_VIEWS)/tdma_cluster.gds
	@for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  echo "hand-off timing model of the cluster, $$mode mode at the $$corner corner"; \
	  code=$$(case $$corner in slow) echo ss;; typical) echo tt;; *) echo ff;; esac); \
	  export VIEW_CORNER=$$corner VIEW_MODE=$$mode SDC_FILES=constraints/integration/cluster_$$mode.sdc \
	    SPEF_FILE=$(CLUSTER)/final/final_$$corner.spef CHANNEL_LIB=$(CHANNEL_VIEWS)/tdma_channel_$$code.lib; \
	  $(call pnr_run,flow/cluster/handoff.tcl,$(CLUSTER_VIEWS)/modes/handoff-$$mode-$$corner.log); \
	done; done
	@$(foreach corner,$(HANDOFF_CORNERS),$(call merge_modes,cluster,$(corner)) && ) true
	cp $(CLUSTER_VIEWS)/modes/tdma_cluster.lef $(CLUSTER_VIEWS)/modes/tdma_cluster_scan.def $(CLUSTER_VIEWS)/modes/tdma_cluster_scan.rpt $(CLUSTER_VIEWS)/
	@rm -f $(CLUSTER_VIEWS)/tdma_cluster_*.sdc
	@for grade in $(HANDOFF_GRADES); do for mode in $(HANDOFF_MODES); do \
	  { echo "# tdma_cluster, $$mode mode, $$grade grade: constraints/integration/cluster_$$mode.sdc with its grade set"; \
	    echo "set ::env(SPEED_GRADE) $$grade"; cat constraints/integration/cluster_$$mode.sdc; } \
	    > $(CLUSTER_VIEWS)/tdma_cluster_$${mode}_$$grade.sdc; \
	done; done
	@$(call views_readme,cluster,$(CLUSTER_VIEWS),The three SPEF files are copies of one extraction of the final layout$(,) made with the kit's one set of extraction rules$(,) which stands for all three corners. The channels are not in them: read each channel's own SPEF for u_chan0 to u_chan7.)
	touch $@

, := ,

# Read-back checks, each in a session of its own
VIEWS_CHECKS := $(CHANNEL_VIEWS)/checks $(CLUSTER_VIEWS)/checks
CHANNEL_CHECK_PORTS_func := sp_valid ar_valid ev_ready rd_valid
CHANNEL_CHECK_PORTS_shift := scan_out[0] scan_in[1] sp_valid
CLUSTER_CHECK_PORTS_func := axi0_arvalid sp5_valid ring_out_valid axi1_rvalid sp2_ready ring_in_valid
CLUSTER_CHECK_PORTS_shift := scan_out[17] scan_in[16] scan_in[3] axi0_arvalid

# check_lef_run: level, LEF, routing layers to block, further options
define check_lef_run
python3 scripts/check_lef.py --lef $2 --def $(BUILD)/$1/final/final.def --macro tdma_$1 --obstruct '$3' $4
endef

# check_liberty_run: level, corner, mode, Liberty, log, corner code
define check_liberty_run
export VIEW_CORNER=$2 VIEW_MODE=$3 LIBERTY=$4 IN_DB=$(BUILD)/$1/final/final.odb \
  SDC_FILES=constraints/integration/$1_$3.sdc CHECK_PORTS='$($(if $(filter channel,$1),CHANNEL,CLUSTER)_CHECK_PORTS_$3)' \
  SPEF_FILE=$(if $(filter channel,$1),$(CHANNEL_VIEWS)/tdma_channel_$2.spef,$(CLUSTER)/final/final_$2.spef) \
  CHANNEL_LEF=$(if $(filter cluster,$1),$(CHANNEL_VIEWS)/tdma_channel.lef) \
  CHANNEL_LIB=$(if $(filter cluster,$1),$(CHANNEL_VIEWS)/tdma_channel_$6.lib); \
$(call pnr_run,scripts/check_liberty.tcl,$5)
endef

# The cluster's M7 straps start 27 nm below the die, as routed and signed
# off, so its abstract is let pass the outline by that much.
views-check: views
	@echo "abstract of the channel against its final DEF"
	@$(call check_lef_run,channel,$(CHANNEL_VIEWS)/tdma_channel.lef,M1 M2 M3 M4 M5 M6,)
	@echo "abstract of the cluster against its final DEF"
	@$(call check_lef_run,cluster,$(CLUSTER_VIEWS)/tdma_cluster.lef,M1 M2 M3 M4 M5 M6 M7 M8 M9,--supply-layer M9 --overhang 0.027)
	@$(foreach level,channel cluster,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  echo "timing view of the $(level), $(mode) mode at the $(corner) corner, against the routed $(level)" && \
	  ( $(call check_liberty_run,$(level),$(corner),$(mode),$(call level_views,$(level))/tdma_$(level)_$(call corner_code,$(corner)).lib,$(call level_views,$(level))/checks/liberty-$(mode)-$(corner).log,$(call corner_code,$(corner))) ) && ))) true
	@echo "equivalence of the channel's view netlist with its RTL"
	@$(call equiv_job,tdma_channel,$(CHANNEL)/synth,$(CHANNEL_VIEWS)/tdma_channel.v,$(CHANNEL_VIEWS)/checks/equiv,clk,scan_en=0,scan_out)
	@$(call equiv_run,$(CHANNEL_VIEWS)/checks/equiv/job.yaml,$(CHANNEL_VIEWS)/checks/equiv)
	@echo "equivalence of the cluster's view netlist with its RTL"
	@$(call equiv_job,tdma_cluster,$(CLUSTER)/synth,$(CLUSTER_VIEWS)/tdma_cluster.v,$(CLUSTER_VIEWS)/checks/equiv,clk ring_clk scan_clk,scan_en=0 test_mode=0,scan_out,rst_n=0 ring_rst_n=0)
	@$(call equiv_run,$(CLUSTER_VIEWS)/checks/equiv/job.yaml,$(CLUSTER_VIEWS)/checks/equiv)

# Each check on a broken copy of a view, which it must fail
SELFTEST := $(VIEWS_SCRATCH)/selftest
# must_fail: description, command
define must_fail
if ( $2 ) > $(SELFTEST)/last.log 2>&1; then echo "FAIL selftest: $1 passed"; exit 1; \
else tail -n 4 $(SELFTEST)/last.log | grep -E 'FAIL|failed' || true; echo "PASS selftest: $1 failed as it must"; fi
endef

views-selftest: views
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@echo "abstract of the channel with the first pin moved from M5 to M4"
	@sed '0,/LAYER M5 ;/s//LAYER M4 ;/' $(CHANNEL_VIEWS)/tdma_channel.lef > $(SELFTEST)/pin_layer.lef
	@$(call must_fail,pin layer check,$(call check_lef_run,channel,$(SELFTEST)/pin_layer.lef,M1 M2 M3 M4 M5 M6,))
	@echo "abstract of the cluster with one M9 strap of VDD left out"
	@awk '/PIN VDD/ { supply = 1 } supply && /^ *RECT / && !dropped { dropped = 1; next } { print }' \
	  $(CLUSTER_VIEWS)/tdma_cluster.lef > $(SELFTEST)/supply.lef
	@$(call must_fail,supply pin check,$(call check_lef_run,cluster,$(SELFTEST)/supply.lef,M1 M2 M3 M4 M5 M6 M7 M8 M9,--supply-layer M9 --overhang 0.027))
	@echo "abstract of the cluster read without its allowance at the outline"
	@$(call must_fail,outline check,$(call check_lef_run,cluster,$(CLUSTER_VIEWS)/tdma_cluster.lef,M1 M2 M3 M4 M5 M6 M7 M8 M9,--supply-layer M9))
	@echo "SS view of the channel checked as its FF view"
	@$(call must_fail,Liberty check of the channel,( $(call check_liberty_run,channel,fast,func,$(CHANNEL_VIEWS)/tdma_channel_ss.lib,$(SELFTEST)/liberty-channel.log,ff) ))
	@echo "SS view of the cluster checked as its FF view"
	@$(call must_fail,Liberty check of the cluster,( $(call check_liberty_run,cluster,fast,shift,$(CLUSTER_VIEWS)/tdma_cluster_ss.lib,$(SELFTEST)/liberty-cluster.log,ff) ))
	@echo "channel netlist with one AND2 gate made an OR2"
	@awk '!done && /^ *AND2x2_ASAP7_75t_R / { sub(/AND2x2/, "OR2x2"); done = 1 } { print }' $(CHANNEL_VIEWS)/tdma_channel.v > $(SELFTEST)/gate.v
	@$(call must_fail,equivalence check,$(call equiv_job,tdma_channel,$(CHANNEL)/synth,$(SELFTEST)/gate.v,$(SELFTEST)/equiv,clk,scan_en=0,scan_out) && $(call equiv_run,$(SELFTEST)/equiv/job.yaml,$(SELFTEST)/equiv))
