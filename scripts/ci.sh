#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/ci
rm -rf $out
mkdir -p $out
passed=0
failed=0

# Run one step, keep its log and count its verdict
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name started"
    if "$@" > $out/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
        grep -E '^SIGNOFF ' $out/$name.log | tail -1
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -30 $out/$name.log
    fi
}

# Own checks on their kept inputs
step selftest bash scripts/selftest.sh
step selftest-pin-order make pin-order-selftest
step selftest-cell-table make cell-table-selftest

# Wait for a step that ran in the background and count its verdict
collect() {
    local name=$1
    if wait $2; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED, last lines of $out/$name.log:"
        tail -30 $out/$name.log
    fi
    grep -E '^SIGNOFF ' $out/$name.log | tail -1 || true
}

# Testbench, design file and mutants at both levels, beside the flow
signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants -j 6 --out $out/signoff-cluster-function > $out/signoff-cluster-function.log 2>&1 &
cluster_function=$!
signoff run signoff/channel.toml --only lock,design,bench,coverage,mutants -j 3 --out $out/signoff-channel-function > $out/signoff-channel-function.log 2>&1 &
channel_function=$!

# Channel through global placement, then equivalence with the RTL
step ci-flow make ci-flow THREADS=$THREADS

# Placed channel against its floorplan and scan targets
step floorplan-channel python3 scripts/check_floorplan.py channel --def build/channel/place/place.def \
    --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef \
    --settings flow/channel/settings.tcl flow/common/grid.tcl --netlist build/channel/synth/netlist.v
step slvt-channel python3 scripts/check_slvt.py build/channel/synth/netlist.v --top tdma_channel \
    --macros fakeram_256x128,fakeram7_64x256

# Constraints of each level: the channel on its placed DEF, the top on its netlist
step early-channel signoff run signoff/channel.toml --early build/channel/place/place.def -j 4 --out $out/signoff-channel-early
step synth-cluster make synth-cluster THREADS=$THREADS
step slvt-cluster python3 scripts/check_slvt.py build/cluster/synth/netlist.v --top tdma_cluster \
    --macros tdma_channel,fakeram_256x128,fakeram7_64x256
step early-cluster signoff run signoff/cluster.toml --early build/cluster/synth/netlist.v -j 4 --out $out/signoff-cluster-early

# Collect the sign-off runs that went beside the flow
collect signoff-cluster-function $cluster_function
collect signoff-channel-function $channel_function

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
