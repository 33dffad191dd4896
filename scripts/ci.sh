#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/ci
rm -rf $out
mkdir -p $out
passed=0
failed=0
begin=$SECONDS

# Share the cores between the runs that go side by side. The counts are
# parts of the 15 cores that CI runs on, and CI_CORES scales them.
cores=${CI_CORES:-$(nproc)}
share() {
    local count=$(((cores * $1 + 7) / 15))
    echo $((count > 0 ? count : 1))
}
export THREADS=$(share 4)

# Unset the grade that make exports, so that a sign-off run takes it from
# its own configuration and fails on the constraints if it has none
unset SPEED_GRADE

# Run one step, keep its log and its exit code. The code is 255 until the
# step ends, so that a step cut short counts as failed.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name started"
    echo 255 > $out/$name.code
    "$@" > $out/$name.log 2>&1
    local code=$?
    echo $code > $out/$name.code
    if [ $code -eq 0 ]; then
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -30 $out/$name.log
    fi
    grep -E '^SIGNOFF ' $out/$name.log | tail -1
}

# Testbench, coverage and mutants of the 900 MHz grade at both levels.
# They take longest, so they start first.
step function-cluster signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants -j $(share 5) \
    --out $out/signoff-cluster-function &
step function-channel signoff run signoff/channel.toml --only lock,design,bench,coverage,mutants -j $(share 4) \
    --out $out/signoff-channel-function &

# Own checks on their kept inputs
step selftest bash scripts/selftest.sh
step selftest-pin-order make pin-order-selftest
step selftest-cell-table make cell-table-selftest

# Ring reset edge bench, and the same bench on a ring node that takes a
# request at the reset edge, which must fail
step bench-ring-edge make bench-ring-edge THREADS=$THREADS
step bench-ring-edge-bad make bench-ring-edge-bad THREADS=$THREADS

# Channel through global placement at 1.0 GHz, then equivalence with the RTL
step ci-flow make ci-flow THREADS=$THREADS

# Top's synthesis at 1.0 GHz
step synth-cluster make synth-cluster THREADS=$THREADS

# Placed channel against its floorplan, scan and pin targets
step floorplan-channel python3 scripts/check_floorplan.py channel --def build/channel/place/place.def \
    --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef \
    --settings flow/channel/settings.tcl flow/common/grid.tcl --netlist build/channel/synth/netlist.v
step pin-order-channel make pin-order-check-placed
step slvt-channel python3 scripts/check_slvt.py build/channel/synth/netlist.v --top tdma_channel \
    --macros fakeram_256x128,fakeram7_64x256
step slvt-cluster python3 scripts/check_slvt.py build/cluster/synth/netlist.v --top tdma_cluster \
    --macros tdma_channel,fakeram_256x128,fakeram7_64x256

# Constraints of both grades, the channel on its placed DEF and the top on
# its netlist, in two lanes beside a third with the 1.0 GHz testbench
(
    step early-channel signoff run signoff/channel.toml --early build/channel/place/place.def -j $(share 2) \
        --out $out/signoff-channel-early
    step early-cluster signoff run signoff/cluster.toml --early build/cluster/synth/netlist.v -j $(share 2) \
        --out $out/signoff-cluster-early
) &
(
    step early-channel-1ghz signoff run signoff/channel_1ghz.toml --early build/channel/place/place.def -j $(share 2) \
        --out $out/signoff-channel_1ghz-early
    step early-cluster-1ghz signoff run signoff/cluster_1ghz.toml --early build/cluster/synth/netlist.v -j $(share 2) \
        --out $out/signoff-cluster_1ghz-early
) &
(
    step function-channel-1ghz signoff run signoff/channel_1ghz.toml --only lock,design,bench -j $(share 2) \
        --out $out/signoff-channel_1ghz-function
    step function-cluster-1ghz signoff run signoff/cluster_1ghz.toml --only lock,design,bench -j $(share 2) \
        --out $out/signoff-cluster_1ghz-function
) &
wait

# Count the verdicts
for code in $out/*.code; do
    if [ "$(cat $code)" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "ci: $passed passed, $failed failed in $(((SECONDS - begin) / 60)) min $(((SECONDS - begin) % 60)) s"
[ $failed -eq 0 ]
