#!/usr/bin/env python3
"""Clock comparison test runs"""

from pathlib import Path

BASE = Path(__file__).parent / "clock_compare"
HEADER = "Written by tests/cases/clock_compare_cases.py"

# Pin, load, slew, delay and cell of each clock stage
EARLY = [("clk", 2.0, 9.0, 2.0, "in"),
         ("root/A", None, 9.0, 5.0, "BUFx12f_ASAP7_75t_L"),
         ("root/Y", 20.0, 12.0, 15.0, "BUFx12f_ASAP7_75t_L"),
         ("early_flop/CLK", None, 14.0, 3.0, "SDFHx1_ASAP7_75t_R")]
LATE = EARLY[:3] + [("trunk/A", None, 20.0, 20.0, "BUFx12f_ASAP7_75t_L"),
                    ("trunk/Y", 20.0, 12.0, 15.0, "BUFx12f_ASAP7_75t_L"),
                    ("late_flop/CLK", None, 14.0, 3.0, "SDFHx1_ASAP7_75t_R")]


def scaled(stages, wire_scale):
    """Stretch the wire stages, which end on an input pin"""
    return [(pin, load, slew, delay * wire_scale if pin.endswith(("/A", "/CLK")) else delay, cell)
            for pin, load, slew, delay, cell in stages]


def report(stages):
    lines = [HEADER,
             "Startpoint: case_flop (rising edge-triggered flip-flop clocked by clk)",
             "Endpoint: out (output port clocked by clk)", "Path Group: clk", "Path Type: max", "",
             "    Cap    Slew   Delay    Time   Description",
             "-" * 71,
             "                   0.00    0.00   clock clk (rise edge)",
             "                   0.00    0.00   clock source latency"]
    time = 0.0
    for pin, load, slew, delay, cell in stages:
        time += delay
        load_text = f"{load:7.2f}" if load is not None else " " * 7
        lines.append(f"{load_text} {slew:7.2f} {delay:7.2f} {time:8.2f} ^ {pin} ({cell})")
    lines.append(f"  10.00   30.00   60.00 {time + 60:8.2f} v case_flop/QN (SDFHx1_ASAP7_75t_R)")
    lines.append(f"                         {time + 60:8.2f}   data arrival time")
    return "\n".join(lines) + "\n", time


def write_run(name, wire_scale, damaged=False):
    folder = BASE / name
    folder.mkdir(parents=True, exist_ok=True)
    early_text, early = report(scaled(EARLY, wire_scale))
    late_text, late = report(scaled(LATE, wire_scale))

    # Break one stage line, which the comparison must refuse
    if damaged:
        late_text = late_text.replace("trunk/Y (BUFx12f_ASAP7_75t_L)", "trunk/Y BUFx12f_ASAP7_75t_L extra words")
    (folder / "earliest.txt").write_text("early_flop/CLK\n")
    (folder / "latest.txt").write_text("late_flop/CLK\n")
    (folder / "earliest.rpt").write_text(early_text)
    (folder / "latest.rpt").write_text(late_text)
    middle = (early + late) / 2
    rows = [("early_flop/CLK", early), ("middle_flop/CLK", middle), ("late_flop/CLK", late)]
    (folder / "arrivals.csv").write_text("".join(f"{pin},{time - 1:.3f},{time + 1:.3f}\n" for pin, time in rows))


write_run("signoff", 1.2)
write_run("router", 1.0)
write_run("damaged", 1.2, damaged=True)
print(f"clock comparison runs written under {BASE}")
