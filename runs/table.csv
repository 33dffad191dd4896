run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,result
001-synth-utlb,channel,synthesis UTLB_ENTRIES=8,,,,,,3495 cells 20647,pass
001-synth-utlb,channel,synthesis UTLB_ENTRIES=16,,,,,,3748 cells 21922,pass
001-synth-utlb,channel,synthesis UTLB_ENTRIES=32,,,,,,4261 cells 24361,pass
002-place-first,channel,placement (grid check failed),0.000,0.000,-0.008,,,core 15217,fail: SRAM M4 stripes not on the grid
002-place-first,channel,placement,0.000,0.000,-0.008,,,core 15217,pass
003-place-checks,channel,placement with bad inputs,,,,,,,each check failed as intended
004-place,channel,placement,0.000,0.000,-0.008,2,,core 15027 at 59.2%,pass
004-place,channel,equivalence of the placed netlist,,,,,,,pass
005-early-signoff,channel,early sign-off on the placed DEF,,,,,,,fail: shift-mode port entries missing in the configuration
005-early-signoff,channel,early sign-off on the placed DEF,,,,,,,partial (every early check passed)
006-synth-cluster,cluster,synthesis with the channels as black boxes,,,,,,2614 cells 16410,pass
007-clean-checkout,channel,ci-flow from a fresh clone,0.000,0.000,-0.008,,,core 15027 at 59.2%,pass
008-place-utlb32,channel,placement UTLB_ENTRIES=32,0.000,0.000,-0.008,,,core 15974 at 59.6%,pass
009-place-density,channel,placement at density 0.64,0.000,0.000,-0.008,3,,core 15027 at 59.2%,kept 0.70
010-place-default,channel,placement at the RTL's default of 32 entries,0.000,0.000,-0.008,3,,core 15974 at 59.6%,pass
010-cluster-bringup,cluster,placement on a rough channel abstract,-0.041,-0.076,-0.564,0,,strip 155936 (1007.3 x 154.8),fail: rst_n bound and clock mux check
010-cluster-bringup,cluster,placement on a rough channel abstract,-0.031,-0.035,-0.009,1421,,strip 155936 (1007.3 x 154.8),estimate: paths into the channels untimed
011-netlist-checks,channel,own scan shift and BIST on the placed netlist,,,,,,,pass
011-netlist-checks,channel,own reset check on the placed netlist,,,,,,,fail: scan_out unknown after reset
011-netlist-checks,cluster,own reset check on the RTL,,,,,,,pass
011-netlist-checks,channel,own scan shift and reset and BIST checks after the clock tree,,,,,,,fail: scan_out unknown after reset
011-netlist-checks,cluster,own scan shift and BIST on the first placed netlist,,,,,,,pass
011-netlist-checks,cluster,own reset check on the first placed netlist,,,,,,,fail: scan_out of the channel chains unknown after reset
020-cluster-place,cluster,placement on the channel abstract,-0.126,-0.360,-0.009,1266,,strip 174006 (1092.5 x 159.3),fail: top wires across channel 0
020-cluster-place,cluster,placement with obstructions over the channels,-0.082,-1.126,-0.009,305,,strip 174006 (1092.5 x 159.3),estimate
020-cluster-place,cluster,placement with node_id on a ring cycle,-0.145,-1.078,-0.009,495,,strip 174006 (1092.5 x 159.3),estimate: reset fan-out misses
021-cluster-scan,cluster,placement with chains by clock domain,-0.139,-1.029,-0.009,,,strip 174006 (1092.5 x 159.3),pass: 18 chains traced
012-cts-sram-clock,channel,clock tree with the SRAMs on leaf nets,0.000,0.000,0.007,,,core 15974,fail: 44.6 ps skew at the registers
012-cts-sram-clock,channel,clock tree with a BUFx12f per SRAM,0.000,0.000,0.007,,,core 15974 at 61.8%,pass: 18.5 ps skew
013-port-buffers,channel,global route with ports buffered after placement,0.000,0.000,0.008,9,,core 15974 at 62.4%,fail: 108% at the queue SRAM's corner
013-port-buffers,channel,placement with every port buffered,0.000,0.000,0.021,,,core 15974 at 59.9%,pass
014-grt-adjustments,channel,global route at M5 0.20 and M6 0.15,0.000,0.000,0.008,3,,core 15974 at 62.2%,kept
015-route-eco,channel,detailed route,0.000,0.000,0.002,,0,core 15974 at 62.2%,pass
015-route-eco,channel,repair on the routed wires and final checks,0.000,0.000,0.007,,0,core 15974 at 62.5%,pass: 25.1 ps skew
022-cluster-crossings,cluster,crossings and structure on the placed DEF,0.009,0.000,-0.009,,,strip 174006 (1092.5 x 159.3),fail: 1 crossing in the RTL
023-top-reset-wires,cluster,testbench on the RTL with reset copies and the narrower north channel,,,,,,,pass: 11 of 11 runs
023-top-reset-wires,cluster,synthesis with the channels as black boxes,,,,,,2361 cells 14917,pass: estimate misses 64 ps from rst_n
016-signoff-channel,channel,whole sign-off of the final layout,0.000,0.000,0.010,,0,core 15974 at 62.5%,fail: gatesim stops at time 0 in the top's register bus assertion
017-routed-checks,channel,final stage and GDS merge on bad inputs,,,,,,,each check failed as intended
030-ci-signoff,both,sign-off of the sources and CI,,,,,,,open: cluster mutants 83.3%
018-scan-out-reset,channel,chains ending on reset flops through final,0.000,0.000,0.009,6,0,core 15974 at 62.7%,pass: scan_out known after reset
031-cluster-place-regions,cluster,placement with reset copies by region,-0.188,-0.188,-0.009,0,,strip 174006 (1092.5 x 159.3),estimate: channel rst_n pin at ideal clocks
019-signoff-channel,channel,whole sign-off of the final layout,0.000,0.000,0.009,,0,core 15974 at 62.7%,fail: bench runs ring_reset and registers fail on the RTL; gatesim open
030-ci-signoff,both,CI from a fresh clone after the revised interface,,,,,,,pass: 10 of 10 in 17 min; cluster mutants 80% open
032-cluster-drop-estimate,cluster,drop estimate on the placed strip,0.027,0.000,-0.009,1095,,strip 174006 (1092.5 x 159.3),estimate: channel pins 1.19%; a third of top cells over 1.9%
033-cluster-pitch-grid,cluster,synthesis with the channels as black boxes,,,,,,2358 cells 14843,pass
033-cluster-pitch-grid,cluster,floorplan at 134.784 um and placement at density 0.60,0.022,0.000,0.018,925,,strip 173692 (1090.6 x 159.3),fail: north channel and port 0 over
033-cluster-pitch-grid,cluster,placement with the event queue fenced between channels 0 and 1,-1.348,-17.506,0.018,7432,,strip 173692 (1090.6 x 159.3),fail: queue read logic spread 263 um
033-cluster-pitch-grid,cluster,placement at density 0.40 on the grid without M3 and M5 straps,-0.086,-2.637,0.018,80,,strip 173692 (1090.6 x 159.3),pass: top cells within 1.78% drop
034-cluster-route,cluster,clock tree balanced against the channels' trees,0.013,0.000,0.007,,,strip 173692 (1090.6 x 159.3),pass: 21.4 ps at the top's flops
034-cluster-route,cluster,global route with repair_design,0.020,0.000,0.004,553,,strip 173692 (1090.6 x 159.3),fail: 13966 buffers for coupling
034-cluster-route,cluster,global route with the tree evened out,0.013,0.000,0.009,666,,strip 173692 (1090.6 x 159.3),pass
034-cluster-route,cluster,detailed route,0.003,0.000,0.006,,0,strip 173692 (1090.6 x 159.3),pass: 0 markers
034-cluster-route,cluster,repair on the routed wires and final,0.012,0.000,0.006,,0,strip 173692 (1090.6 x 159.3),open: 51.2 ps at the top's flops
035-flat-timing,both,flat timing of the placed cluster with the routed channels,-0.010,-0.012,0.003,,,,estimate: iommu_inv_done misses; top skew not measured
035-flat-timing,both,flat timing of the routed cluster in func mode,0.013,0.000,0.006,,,,pass: 77.9 ps skew over both levels; top's own 51.2 ps over its 40
035-flat-timing,both,flat timing of the routed cluster in shift mode,4.778,0.000,-0.916,,,,fail: ring head to core flops in hold; 929.9 ps skew
035-flat-timing,both,flat checks on bad inputs,,,,,,,each check failed as intended
036-signoff-channel,channel,whole sign-off of the final layout,0.000,0.000,0.009,,0,core 15974 at 62.7%,pass: SIGNOFF PASS channel
038-own-checks-final,both,own checks on the final netlists of both levels,0.021,0.000,0.001,,,,pass but for the top's own skew share: 62.7 ps against 40 ps; 71.8 ps over both levels
037-cluster-signoff,cluster,timing and layout groups on run 034's layout,0.007,0.000,-0.918,,,strip 173692 (1090.6 x 159.3),fail: shift hold on 477 endpoints and port skew
037-cluster-signoff,cluster,timing and layout groups with a tree on scan_clk,0.009,0.000,-0.149,,,strip 173692 (1090.6 x 159.3),fail: top skew 17.6 to 77.9 ps; VSS drop 2.12%
037-cluster-signoff,cluster,whole sign-off with the buffer chain and hold repaired in both modes,0.011,0.000,-0.031,567,8 rules,strip 173692 (1090.6 x 159.3),fail: GDS merge lost the channel's instances
037-cluster-signoff,cluster,whole sign-off with the channel merged whole and the routed repair in both modes,0.013,0.000,-0.001,,0,strip 173692 (1090.6 x 159.3),fail: shift hold 1.1 ps at sp0_ready
037-cluster-signoff,cluster,whole sign-off with 10 ps of hold kept in the routed repair,0.014,0.000,0.004,,0,strip 173692 (1090.6 x 159.3),pass: SIGNOFF PASS cluster
039-flat-skew-target,both,flat skew judged against the 100 ps target on the final layouts,,,,,,,pass: 77.3 ps at worst; the top's own share over at 62.7 ps func SS
040-rtl-freeze,both,RTL freeze,,,,,,,frozen at 631bcde
041-ci-fresh-clone,both,make ci from a fresh clone with an empty HOME and coverage added,,,,,,,pass: 10 of 10 steps in 16 min
043-handoff-views,both,hand-off views of both levels and their read-back checks,,,,,,,pass but for the cluster netlist equivalence: inconclusive on several clocks
042-mutant-survivors,both,mutant draws with the partition bench and checks for the six survivors,,,,,,,pass: channel 30 of 30 and 19 of 20 (94 changes no output); cluster 30 of 30 and 20 of 20
044-reports,both,drop and timing reports of the final layouts,0.013,0.000,0.002,,,,pass: both levels 2.43% VDD and 2.53% VSS of 3% at 1.25 times; cluster 1.94% and 2.02% over its 1.9% share at the workload
045-clean-signoff,both,make signoff from a clean checkout of fe882a6,0.014,0.000,0.004,,0,,pass: SIGNOFF PASS channel and cluster and every own check in 1 h 12 min
046-clock-and-chains,both,chains ordered along the tree and the top clock on M6 and M7 (flow only),0.004,0.000,0.010,,0,,open: top spread 23.7/25.7/33.4/25.7 ps within 40; drop not judged (channels drew no power)
047-clean-signoff-closure,both,make signoff from a clean checkout of the run 046 flow with --record,0.005,0.000,0.009,,,,fail: SIGNOFF PASS channel; cluster VSS drop 2.02% over 1.9%
048-release,both,make signoff from a clean checkout of 9a57fd9 and --release at both levels,0.014,0.000,0.004,,0,,pass: SIGNOFF PASS channel and cluster with both --release and every own check; release 1.0
049-clock-trunk,cluster,core clock trunk drawn from the floorplan in three variants (tree stage and global route only),-0.042,,,,,,fail: taps balanced on estimates but the AXI port columns 60 to 80 ps late at global route; not taken
050-top-grid-m8,cluster,M8 at half pitch with VSS first over the lowest rows,,,,254,0,,pass: drop 1.22% VDD 1.33% VSS at sign-off (from 1.75 / 2.02%)
051-hold-at-causes,cluster,delay cells for hold; constraints read again on the wires; scan clock branches as chains of clock buffers,0.018,0.000,0.012,,0,,pass: top 34146 cells and 7125 hold cells; sign-off slack ir clocks electrical pass
052-release-1-1,both,make signoff from a clean checkout of 6005b25 with --record and --release at both levels,0.021,0.000,0.010,,0,,pass: SIGNOFF PASS channel and cluster with the lock check; every own check; release 1.1
053-channel-eco,channel,functional ECO of the skip on release 1.1 routed channel (cone comparison and ECO stage) and its sign-off,0.089,0.000,0.010,,0,,pass: 29 cells added 6 removed 0 moved 110 nets rerouted; SIGNOFF channel_eco1 all checks but record (no row yet); cluster frozen 24 of 24
054-release-1-2,both,make signoff from a clean checkout of 89d8d07 with --record (release 1.1 rebuilt and the ECO applied) and --release of both ECO configurations,0.021,0.000,0.010,,0,,pass: SIGNOFF PASS channel cluster channel_eco1 cluster_eco1 with the lock check; own checks of release 1.2; release 1.2
055-spares-and-metal-eco,both,spare groups on release 1.2 routed databases and metal-only ECO of STATUS[11] and EVT_INFO[14] (incremental build),0.021,0.000,0.010,,0,,pass: 225 and 605 spares; 0 cells added removed moved or resized; SIGNOFF channel_spares cluster_spares channel_eco2; cluster_eco2 cut off by the machine's replacement
056-release-1-3,both,make signoff from a clean checkout of e0a206d with --record (releases 1.1 and 1.2 rebuilt then spares and metal-only ECO) and --release of both release 1.3 ECO configurations,0.021,0.000,0.010,,0,,pass: SIGNOFF PASS on all eight configurations with the lock check; 9 and 75 nets rerouted; release 1.3
057-clock-on-two-extractions,cluster,release 1.3 top clock timed on sign-off's and the router's extraction (make clock-compare-eco2) and flat checks on sign-off's wires (make flat-eco2-signoff-wires),0.033,0.000,0.009,,,,pass: flat checks pass on both; top spread shift FF 42.8 ps on sign-off's wires against 39.5 ps; cause: via cuts without resistance in the router's extraction
058-layouts-rebuilt,both,make layouts-check from a clean checkout of 4bc75bd (all releases to final layouts without sign-off),,,,,,,pass: all eight final DEFs equal to run 056's byte for byte
059-budgets-and-extraction,cluster,channel port budgets measured flat on release 1.3's routed layouts (make flat-budgets) and via resistance tried in the router's extraction,,,,,,,pass: budgets measured (sp_ready 594.3 ps outside at 900 MHz); the router's extraction takes no via resistance whatever its inputs; OpenROAD's does
060-first-1ghz-base,both,release 2.0 base at 1.0 GHz from a build of the checkout (both levels to GDS then sign-offs with --record at 1.0 GHz and own checks at both grades),0.022,0.000,0.011,134,0,,open: SIGNOFF PASS channel_1ghz and cluster_1ghz and channel at 900 MHz; cluster at 900 MHz not run; flat hold in shift mode at FF -5.9 ps
061-ring-reset-edge,both,top laid out again after the ring node mend (make final-cluster from the checkout; channel layout of run 060) then all four sign-offs (cluster with --record) and own checks at both grades,0.017,0.000,0.010,310,0,,pass: SIGNOFF PASS channel_1ghz cluster_1ghz channel cluster; flat checks pass at both grades (shift hold at FF +1.9 ps); top spread in shift mode 51.4 / 59.9 ps over its 40 ps share
062-clean-checkout,both,make signoff from a fresh clone of ef51d5a into an empty build folder (both levels to GDS then the four sign-offs and the own checks at both grades then the layout comparison),0.017,0.000,0.010,310,0,,pass: SIGNOFF PASS channel channel_1ghz cluster cluster_1ghz; own checks pass; both final DEF match runs/layouts.sha256
