#!/usr/bin/env python3
"""Spare-group test layouts"""

from pathlib import Path

SITE_WIDTH = 54
ROW_HEIGHT = 270
CORE = 1080
ROWS = 214
SITES = 1071

# Kind, master, width in sites, the tie net of its inputs
SPARES = [
    ("tielo", "TIELOx1_ASAP7_75t_R", 3, None),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", 3, None),
    ("nand2", "NAND2x1_ASAP7_75t_R", 6, "hi"),
    ("nand2", "NAND2x1_ASAP7_75t_R", 6, "hi"),
    ("nor2", "NOR2x1_ASAP7_75t_R", 6, "lo"),
    ("nor2", "NOR2x1_ASAP7_75t_R", 6, "lo"),
    ("inv", "INVx1_ASAP7_75t_R", 3, "lo"),
    ("inv", "INVx1_ASAP7_75t_R", 3, "lo"),
    ("buf", "BUFx2_ASAP7_75t_R", 5, "lo"),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 10, "lo"),
    ("oai22", "OAI22x1_ASAP7_75t_R", 10, "hi"),
    ("xor2", "XOR2x1_ASAP7_75t_R", 12, "lo"),
    ("ao22", "AO22x1_ASAP7_75t_R", 9, "lo"),
    ("flop", "SDFHx1_ASAP7_75t_R", 25, "lo"),
    ("flop", "SDFHx1_ASAP7_75t_R", 25, "lo"),
]
INPUTS = {
    "nand2": ["A", "B"], "nor2": ["A", "B"], "inv": ["A"], "buf": ["A"], "aoi22": ["A1", "A2", "B1", "B2"],
    "oai22": ["A1", "A2", "B1", "B2"], "xor2": ["A", "B"], "ao22": ["A1", "A2", "B1", "B2"], "flop": ["CLK", "D", "SE", "SI"],
}

# Group centres in um, one per quarter of the die
CENTRES = {1: (15, 15), 2: (45, 15), 3: (15, 45), 4: (45, 45)}

# Ordinary cells: name, master, x and y in um
CELLS = [
    ("u_inv0", "INVx1_ASAP7_75t_R", 3, 3),
    ("u_nand0", "NAND2x1_ASAP7_75t_R", 30, 3),
    ("u_buf0", "BUFx2_ASAP7_75t_R", 56, 3),
    ("u_nor0", "NOR2x1_ASAP7_75t_R", 3, 30),
    ("u_inv1", "INVx1_ASAP7_75t_R", 30, 30),
    ("u_nand1", "NAND2x1_ASAP7_75t_R", 56, 30),
    ("u_inv2", "INVx1_ASAP7_75t_R", 3, 56),
    ("u_nor1", "NOR2x1_ASAP7_75t_R", 30, 56),
    ("u_inv3", "INVx1_ASAP7_75t_R", 56, 56),
    ("u_nand2", "NAND2x1_ASAP7_75t_R", 12, 20),
    ("u_buf1", "BUFx2_ASAP7_75t_R", 40, 10),
    ("u_inv4", "INVx1_ASAP7_75t_R", 20, 42),
    ("u_nand3", "NAND2x1_ASAP7_75t_R", 48, 48),
    ("u_inv5", "INVx1_ASAP7_75t_R", 38, 34),
    ("u_tap0", "TAPCELL_ASAP7_75t_R", 1.08, 30),
    ("u_tap1", "TAPCELL_ASAP7_75t_R", 58.8, 30),
    ("u_fill0", "FILLERxp5_ASAP7_75t_R", 30.5, 30),
]
NETS = [
    ("in_a", [("PIN", "in_a"), ("u_inv0", "A")]),
    ("n0", [("u_inv0", "Y"), ("u_nand0", "A"), ("u_nand0", "B")]),
    ("n1", [("u_nand0", "Y"), ("u_buf0", "A")]),
    ("n2", [("u_nor0", "Y"), ("u_inv3", "A")]),
    ("out_y", [("u_buf0", "Y"), ("PIN", "out_y")]),
]


def snap(x, y):
    """DEF units of the site and row at or below a point in um."""
    column = max(0, min(SITES - 1, round((x * 1000 - CORE) / SITE_WIDTH)))
    row = max(0, min(ROWS - 1, int((y * 1000 - CORE) // ROW_HEIGHT)))
    return CORE + column * SITE_WIDTH, CORE + row * ROW_HEIGHT, row


def orient(row):
    return "N" if row % 2 == 0 else "FS"


def group(number):
    """Components and tie nets of one group, in two abutted rows around its centre."""
    prefix = f"spare_g{number:02d}_"
    centre_x, centre_y = CENTRES[number]
    counts = {}
    rows = [SPARES[:9], SPARES[9:]]
    components = []
    ties = {"lo": [(prefix + "tielo_0", "L")], "hi": [(prefix + "tiehi_0", "H")]}
    for offset, cells in zip((0, 1), rows):
        width = sum(sites for _, _, sites, _ in cells) * SITE_WIDTH / 1000
        x, y, row = snap(centre_x - width / 2, centre_y - ROW_HEIGHT / 1000 + offset * ROW_HEIGHT / 1000)
        for kind, master, sites, tie in cells:
            index = counts.get(kind, 0)
            counts[kind] = index + 1
            name = f"{prefix}{kind}_{index}"
            components.append((name, master, x, y, orient(row)))
            x += sites * SITE_WIDTH
            if tie:
                ties[tie] += [(name, pin) for pin in INPUTS[kind]]
    nets = [(prefix + "lo", ties["lo"]), (prefix + "hi", ties["hi"])]
    return components, nets


def write(path, components, nets):
    lines = [f"# Written by tests/cases/{Path(__file__).name}",
             "VERSION 5.8 ;",
             'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;',
             "DESIGN tdma_case_spares ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 60000 60000 ) ;",
             f"ROW ROW_0 asap7sc7p5t {CORE} {CORE} N DO {SITES} BY {ROWS} STEP {SITE_WIDTH} {ROW_HEIGHT} ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orientation in components:
        status = "FIXED" if master.startswith("TAPCELL") else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orientation} ;")
    lines += ["END COMPONENTS",
              "PINS 2 ;",
              "    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL",
              "      + PORT",
              "        + LAYER M4 ( -24 0 ) ( 24 96 )",
              "        + PLACED ( 20000 0 ) N ;",
              "    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL",
              "      + PORT",
              "        + LAYER M4 ( -24 0 ) ( 24 96 )",
              "        + PLACED ( 40000 0 ) N ;",
              "END PINS",
              f"NETS {len(nets)} ;"]
    for name, connections in nets:
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + " ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    print(f"spares_cases: wrote {path.name}, {len(components)} components, {len(nets)} nets")


def main():
    folder = Path(__file__).parent

    # Place the ordinary cells
    ordinary = []
    for name, master, x, y in CELLS:
        left, bottom, row = snap(x, y)
        ordinary.append((name, master, left, bottom, orient(row)))

    # Add the four groups
    spares = {}
    for number in CENTRES:
        spares[number] = group(number)

    def layout(skip=None):
        components = list(ordinary)
        nets = [(name, list(connections)) for name, connections in NETS]
        for number, (cells, ties) in spares.items():
            if number != skip:
                components += cells
                nets += [(name, list(connections)) for name, connections in ties]
        return components, nets

    # Write the good case
    components, nets = layout()
    write(folder / "spares_good.def", components, nets)

    # Remove the north-east group, which leaves u_inv3 beyond reach
    components, nets = layout(skip=4)
    write(folder / "spares_missing_group.def", components, nets)

    # Leave one input of an AOI22 off its tie net
    components, nets = layout()
    low = next(connections for name, connections in nets if name == "spare_g03_lo")
    low.remove(("spare_g03_aoi22_0", "B2"))
    write(folder / "spares_open_input.def", components, nets)

    # Wire a spare buffer to an ordinary cell
    components, nets = layout()
    wire = next(connections for name, connections in nets if name == "n2")
    wire.remove(("u_inv3", "A"))
    nets.append(("eco_n0", [("spare_g02_buf_0", "Y"), ("u_inv3", "A")]))
    write(folder / "spares_driving_output.def", components, nets)


if __name__ == "__main__":
    main()
