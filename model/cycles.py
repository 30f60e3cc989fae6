# ============================================================================
# cycles.py : decomposition and engine cycle counts by rotator count
# ============================================================================

import os
import re
import sys

from model import tile
from model import top

STEP_LIMIT = 146
DECOMPOSITION_LIMIT = 4300
ROTATOR_CYCLE_LIMIT = 8800
ENGINE_ROTATOR_CYCLE_LIMIT = 1100


def rtl_rotators():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(os.path.join(root, "rtl", "tile", "bfw_tile.sv")) as source:
        found = re.search(r"parameter\s+int\s+ROTATORS\s*=\s*(\d+)", source.read())
    if not found:
        raise RuntimeError("bfw_tile.sv has no ROTATORS default")
    return int(found.group(1))


def main():
    failures = []
    previous = None
    print("hand-off %d cycles: ready registers %d, read %d, link registers %d"
          % (top.HANDOFF_CYCLES, top.READY_REGISTERS, top.READ_CYCLES, top.LINK_REGISTERS))
    print("rotators  step  decomposition  x rotators  tile period  engine interval  x rotators")
    for rotators in (1, 2, 3):
        summary = tile.schedule(rotators)
        step = summary["step_cycles"]
        cycles = summary["cycles"]
        period = top.tile_period(cycles)
        interval = top.engine_interval(cycles)
        print("%8d  %4d  %13d  %10d  %11d  %15.1f  %10.1f"
              % (rotators, step, cycles, cycles * rotators, period, interval, interval * rotators))
        if previous is not None and step >= previous:
            failures.append("%d rotators do not shorten the step" % rotators)
        if cycles * rotators > ROTATOR_CYCLE_LIMIT:
            failures.append("%d rotators miss %d rotator cycles" % (rotators, ROTATOR_CYCLE_LIMIT))
        if interval * rotators > ENGINE_ROTATOR_CYCLE_LIMIT:
            failures.append("%d rotators miss %d engine rotator cycles" % (rotators, ENGINE_ROTATOR_CYCLE_LIMIT))
        previous = step
    summary = tile.schedule(2)
    if summary["step_cycles"] > STEP_LIMIT:
        failures.append("step over %d cycles with 2 rotators" % STEP_LIMIT)
    if summary["cycles"] > DECOMPOSITION_LIMIT:
        failures.append("decomposition over %d cycles with 2 rotators" % DECOMPOSITION_LIMIT)
    chosen = rtl_rotators()
    cycles = tile.schedule(chosen)["cycles"]
    print("bfw_tile default: %d rotators, %d cycles, engine interval %.1f cycles"
          % (chosen, cycles, top.engine_interval(cycles)))
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
