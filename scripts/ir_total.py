#!/usr/bin/env python3
# ============================================================================
# ir_total.py : static drop summed over tile and top, from the sign-off runs
# ============================================================================

# Each level's worst static drop comes from its sign-off run (the figure
# ir_drop_pct of report.json), which loads the level with the power of its
# bench's full-load workload and feeds it as the limits file states. Drop in
# a resistive grid is linear in the load, so both figures are scaled to 1.25
# times full load and added, as if the tile's worst point sat under the
# top's worst tile pin.
#
# The flow's own drop runs (flow/ir.tcl) stay estimates for the floorplan:
# a tile there is fed by the analysis's default sources rather than by the
# top's M7 straps at every M6 pin, and reads about 18 times sign-off's drop.

import argparse
import hashlib
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from readers import CheckError, read_text, run_check, verdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_PCT = 3.0
LOAD_SCALE = 1.25


class StaleReport(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path, level, fresh):
    """Worst drop (percent) of one level's sign-off report."""
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise CheckError(f"{path} is the report of '{report.get('name')}', not {level}")
    figures = report.get("figures") or {}
    if "ir_drop_pct" not in figures:
        raise CheckError(f"{path} has no figure ir_drop_pct (was the ir check left out?)")
    drop = float(figures["ir_drop_pct"])
    # The report must describe the layout as it is now: every input that it
    # hashed must still have that hash.
    if fresh:
        inputs = report.get("inputs") or {}
        if not inputs:
            raise CheckError(f"{path} names no inputs")
        for name, digest in inputs.items():
            full = os.path.join(ROOT, name)
            if not os.path.isfile(full):
                raise StaleReport(f"{path}: input {name} is missing")
            if sha256(full) != digest:
                raise StaleReport(f"{path}: input {name} changed since the run")
    return drop


def main():
    parser = argparse.ArgumentParser(description="Static drop of tile and top added, at 1.25 times full load.")
    parser.add_argument("--tile", default=os.path.join(ROOT, "build", "signoff", "bfw_tile", "report.json"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "signoff", "bfw_top", "report.json"))
    parser.add_argument("--no-freshness", action="store_true",
                        help="skip the comparison of the reports' input hashes (for the bad-input case)")
    arguments = parser.parse_args()

    def body():
        fresh = not arguments.no_freshness
        # A report of other files than those built fails the check.
        try:
            tile = read_report(arguments.tile, "bfw_tile", fresh)
            top = read_report(arguments.top, "bfw_top", fresh)
        except StaleReport as error:
            verdict(False, "ir_drop_total", "n/a", f"stale sign-off report: {error}")
        summed = LOAD_SCALE * (tile + top)
        verdict(summed <= LIMIT_PCT, "ir_drop_total", f"{summed:.2f}%",
                f"against {LIMIT_PCT}% at {LOAD_SCALE} times full load: {LOAD_SCALE} x "
                f"({tile:.3f}% in the tile + {top:.3f}% in the top's grid), from the sign-off reports")

    run_check(lambda: "ir_drop_total", body)


if __name__ == "__main__":
    main()
