#!/usr/bin/env python3
# ============================================================================
# ir_total.py : static drop summed over tile and top
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from readers import CheckError, read_text, run_check, verdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_PCT = 3.0
LOAD_SCALE = 1.25
LINE = re.compile(r"^worst drop (VDD|VSS), ([\w ]+?)\s+(-?[\d.]+) mV\s+(-?[\d.]+)% \(level share [\d.]+%\)$")


def read_summary(path):
    """Load scale and worst drop (percent) by rail and kind from flow/ir.tcl's summary."""
    scale = None
    drops = {}
    for line in read_text(path).splitlines():
        line = line.strip()
        if line.startswith("load scale"):
            scale = float(line.split()[-1])
        elif line.startswith("worst drop"):
            match = LINE.match(line)
            if not match:
                raise CheckError(f"unparsed line in {path}: {line}")
            drops[(match.group(1), match.group(2))] = float(match.group(4))
    if scale is None:
        raise CheckError(f"{path} gives no load scale")
    if abs(scale - LOAD_SCALE) > 1e-6:
        raise CheckError(f"{path} was run at {scale} times full load, not {LOAD_SCALE}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static drop of tile and top added, at 1.25 times full load.")
    parser.add_argument("--tile", default=os.path.join(ROOT, "build", "bfw_tile", "11_ir_x125_summary.txt"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "bfw_top", "11_ir_x125_summary.txt"))
    arguments = parser.parse_args()

    def body():
        tile = read_summary(arguments.tile)
        top = read_summary(arguments.top)
        worst = 0.0
        parts = []
        for rail in ("VDD", "VSS"):
            for key in ((rail, "tile pins"), (rail, "cells")):
                if key not in top:
                    raise CheckError(f"{arguments.top} has no line for {key[0]}, {key[1]}")
            if (rail, "cells") not in tile:
                raise CheckError(f"{arguments.tile} has no line for {rail}, cells")
            summed = top[(rail, "tile pins")] + tile[(rail, "cells")]
            own = top[(rail, "cells")]
            parts.append(f"{rail} {summed:.2f}% in a tile ({top[(rail, 'tile pins')]:.2f}% + "
                         f"{tile[(rail, 'cells')]:.2f}%), {own:.2f}% at the top's cells")
            worst = max(worst, summed, own)
        verdict(worst <= LIMIT_PCT, "ir_drop_total", f"{worst:.2f}%",
                f"against {LIMIT_PCT}% at {LOAD_SCALE} times full load: " + "; ".join(parts))

    run_check(lambda: "ir_drop_total", body)


if __name__ == "__main__":
    main()
