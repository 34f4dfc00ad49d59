#!/usr/bin/env python3
"""Macro derate against the kit's slowdown from TT to SS."""

import gzip
import re
import statistics
import sys
from pathlib import Path

LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
ARCS = [
    ("SDFHx1_ASAP7_75t_L", "asap7sc7p5t_SEQ_LVT_{}_nldm_220123.lib"),
    ("INVx1_ASAP7_75t_L", "asap7sc7p5t_INVBUF_LVT_{}_nldm_220122.lib.gz"),
]


def cell_text(path, cell):
    """The text of one cell group."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    start = text.index(f"cell ({cell})")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    raise ValueError(f"{cell} never closes in {path}")


def delay_tables(text):
    """{(pin, related pin, table): values} of the cell's rise and fall delays."""
    tables = {}
    for match in re.finditer(r"timing \(\) \{", text):
        body = text[match.end():match.end() + 20000]
        owner = re.findall(r"pin \((\w+)\)", text[:match.start()])[-1]
        related = re.search(r'related_pin : "(\w+)"', body)[1]
        kind = re.search(r"timing_type : (\w+)", body)
        if kind and kind[1] not in ("rising_edge", "combinational"):
            continue
        for name in ("cell_rise", "cell_fall"):
            table = re.search(name + r" \(\w+\) \{(.*?)\}", body, re.S)
            if table:
                values = re.search(r"values \((.*?)\);", table[1], re.S)[1]
                numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values)]
                tables.setdefault((owner, related, name), numbers)
    return tables


def main():
    sdc = Path(sys.argv[1] if len(sys.argv) > 1 else "constraints/common.sdc")
    ratios = []
    for cell, pattern in ARCS:
        typical = delay_tables(cell_text(LIBERTY / pattern.format("TT"), cell))
        slow = delay_tables(cell_text(LIBERTY / pattern.format("SS"), cell))
        each = [s / t for key in typical for t, s in zip(typical[key], slow[key]) if t > 0]
        ratios.append(statistics.mean(each))
        print(f"macro_derate: {cell} slows by {ratios[-1]:.3f} from TT to SS (mean over {len(each)} table entries)")

    stated = re.search(r"^set macro_late ([\d.]+)", sdc.read_text(), re.M)
    if not stated:
        print(f"FAIL  macro_derate: {sdc} sets no macro_late")
        return 1
    derate = float(stated[1])
    verdict = "PASS" if derate >= round(max(ratios), 2) else "FAIL"
    print(f"{verdict}  macro_derate: {sdc} derates the macros' late arcs by {derate:.2f}, against the kit's {max(ratios):.3f}")
    return verdict != "PASS"


if __name__ == "__main__":
    sys.exit(main())
