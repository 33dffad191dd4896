#!/usr/bin/env bash
# Own checks against their kept inputs
set -u
cd "$(dirname "$0")/.."

lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs="$lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_64x256.lef"
passed=0
failed=0

# Run one check and compare its exit code with the expected verdict
expect() {
    local verdict=$1
    shift
    echo "selftest: $verdict expected from $*"
    "$@" > build/checks/selftest.log 2>&1
    local code=$?
    if { [ "$verdict" = pass ] && [ $code -eq 0 ]; } || { [ "$verdict" = fail ] && [ $code -eq 1 ]; }; then
        passed=$((passed + 1))
        tail -1 build/checks/selftest.log
    else
        failed=$((failed + 1))
        echo "selftest: wrong verdict, exit code $code"
        cat build/checks/selftest.log
    fi
}

mkdir -p build/checks

# SLVT share
expect fail python3 scripts/check_slvt.py tests/cases/slvt_heavy.v --top tdma_case_block
expect pass python3 scripts/check_slvt.py tests/cases/slvt_light.v --top tdma_case_block --macros fakeram_256x128
expect fail python3 scripts/check_slvt.py tests/cases/slvt_unknown.v --top tdma_case_block

# Floorplan and scan targets
expect pass python3 scripts/check_floorplan.py channel --def tests/cases/floorplan_channel_good.def \
    --lef $lefs --settings tests/cases/floorplan_channel_settings.tcl --netlist tests/cases/floorplan_channel.v
expect fail python3 scripts/check_floorplan.py channel --def tests/cases/floorplan_channel_bad.def \
    --lef $lefs --settings tests/cases/floorplan_channel_settings.tcl --netlist tests/cases/floorplan_channel.v

# Channel utilization and widths of the top's channels
expect pass python3 scripts/check_strip.py --channel-def tests/cases/floorplan_channel_good.def --channel-netlist tests/cases/floorplan_channel.v \
    --cluster-def tests/cases/strip_good.def --lef $lefs tests/cases/strip_channel.lef
expect fail python3 scripts/check_strip.py --channel-def tests/cases/floorplan_channel_good.def --channel-netlist tests/cases/floorplan_channel.v \
    --cluster-def tests/cases/strip_wide.def --lef $lefs tests/cases/strip_channel.lef

# Spare groups
spares="python3 scripts/check_spares.py --level channel --lef $lefs --targets tests/cases/spare_targets_case.toml"
expect pass $spares --def tests/cases/spares_good.def --expect-groups 4
expect fail $spares --def tests/cases/spares_missing_group.def --expect-groups 3
expect fail $spares --def tests/cases/spares_open_input.def --expect-groups 4
expect fail $spares --def tests/cases/spares_driving_output.def --expect-groups 4

# Clock arrivals on two sets of wires
compare="python3 scripts/clock_compare.py --second tests/cases/clock_compare/router --out build/checks/clock_compare.rpt"
expect pass $compare --first tests/cases/clock_compare/signoff
expect fail $compare --first tests/cases/clock_compare/damaged
expect fail $compare --first tests/cases/clock_compare/missing

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
