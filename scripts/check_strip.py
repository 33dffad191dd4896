#!/usr/bin/env python3
"""Channel utilization and the widths of the top's channels"""

import argparse
import sys
import tomllib
from pathlib import Path

from check_floorplan import Findings, check_channels, check_utilization
from layout_files import ReadError, read_def, read_lef, read_sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel-def", required=True, help="the channel's floorplan or placed DEF")
    parser.add_argument("--channel-netlist", required=True, help="the channel's synthesized netlist, which sized its floorplan")
    parser.add_argument("--cluster-def", required=True, help="the cluster's DEF, with the channels placed")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF, the SRAMs and the channel's abstract")
    parser.add_argument("--targets", default=str(Path(__file__).with_name("floorplan_targets.toml")))
    args = parser.parse_args()

    findings = Findings()
    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)
        print(f"strip: reading {len(args.lef)} LEF files")
        lef = read_lef(args.lef)
        sites = read_sites(args.lef)
        for level, path in (("channel", args.channel_def), ("cluster", args.cluster_def)):
            print(f"strip: reading {path}")
            design = read_def(path, sites)
            if design.name != targets[level]["top"]:
                raise ReadError(f"{path} holds {design.name}, not {targets[level]['top']}")
            missing = sorted({component.master for component in design.components.values()} - lef.keys())
            if missing:
                raise ReadError(f"masters in no LEF given: {', '.join(missing[:5])}")
            if level == "channel":
                check_utilization(findings, targets[level], design, lef, args.channel_netlist)
            else:
                check_channels(findings, targets[level], design, lef)
    except (ReadError, KeyError, ValueError, OSError) as error:
        print(f"strip: FAIL, can't check: {error!r}")
        return 1
    if findings.passed + findings.failed < 3:
        print("strip: FAIL, a check found nothing to judge")
        return 1
    print(f"strip: {findings.passed} passed, {findings.failed} failed")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
