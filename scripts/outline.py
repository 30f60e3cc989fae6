#!/usr/bin/env python3
# ============================================================================
# outline.py : tile utilization and aspect, channels between tiles
# ============================================================================

import argparse
import os

from readers import (CheckError, def_from_odb, kit_lefs, read_def, read_lef_macros, read_lef_sites,
                     run_check, verdict)

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT_RANGE = (1.1, 1.3)
CHANNEL = 10.0
TILES = 8


def cell_area(layout, macros):
    area = 0.0
    unplaced = 0
    for component in layout["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF for {component['master']}")
        if macro["class"].startswith("CORE SPACER") or not macro["class"].startswith("CORE"):
            continue
        if component["status"] is None:
            unplaced += 1
        area += macro["width"] * macro["height"]
    return area, unplaced


def tile_outline(name, layout, macros, sites, routed=None):
    units = layout["units"]
    x1, y1, x2, y2 = layout["die"]
    width = (x2 - x1) / units
    height = (y2 - y1) / units

    # Core area from the rows
    core = 0.0
    for row in layout["rows"]:
        if row["site"] not in sites:
            raise CheckError(f"no LEF site {row['site']}")
        site_width, site_height = sites[row["site"]]
        core += row["nx"] * row["ny"] * site_width * site_height
    if core == 0.0:
        raise CheckError("the DEF has no rows")

    # Cell area, taps included, fill and decap left out
    area, unplaced = cell_area(layout, macros)
    utilization = area / core
    aspect = height / width
    figure = f"{100 * utilization:.2f}% aspect {aspect:.3f}"
    detail = f"{area:.1f} of {core:.1f} um2 core, die {width:.3f} x {height:.3f} um"
    if unplaced:
        detail += f", {unplaced} cells not yet placed"

    # The routed figure is reported beside the frozen one, not judged
    if routed is not None:
        if (routed["die"] != layout["die"]) or routed["design"] != layout["design"]:
            raise CheckError("the routed layout's design or die differs from the frozen one")
        routed_area, _ = cell_area(routed, macros)
        detail += f", {100 * routed_area / core:.2f}% routed"
    faults = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE + 1e-9:
        faults.append(f"utilization off {100 * UTILIZATION:.0f}% by more than "
                      f"{100 * UTILIZATION_TOLERANCE:.0f} point")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        faults.append(f"aspect outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    if faults:
        verdict(False, name, figure, f"{', '.join(faults)} ({detail})")
    verdict(True, name, figure, f"({detail})")


def top_channels(name, layout, macros):
    units = layout["units"]
    tiles = []
    for component in layout["components"]:
        if not component["name"].startswith("u_tile_"):
            continue
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF for {component['master']} (give the tile's LEF with --lef)")
        if component["status"] is None:
            raise CheckError(f"{component['name']} is not placed")
        width, height = macro["width"], macro["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = component["x"] / units
        y = component["y"] / units
        tiles.append((component["name"], x, y, x + width, y + height))
    if len(tiles) != TILES:
        raise CheckError(f"{len(tiles)} tile instances, expected {TILES}")

    # Columns are tiles whose x spans overlap
    columns = []
    for tile in sorted(tiles, key=lambda tile: tile[1]):
        if columns and tile[1] < max(other[3] for other in columns[-1]):
            columns[-1].append(tile)
        else:
            columns.append([tile])

    gaps = []
    for column in columns:
        column.sort(key=lambda tile: tile[2])
        for lower, upper in zip(column, column[1:]):
            gaps.append((upper[2] - lower[4], lower[0], upper[0]))
    if not gaps:
        verdict(False, name, "n/a", "no two tiles share a column")
    widest = max(gaps)
    narrowest = min(gaps)
    figure = f"{widest[0]:.3f}um"
    detail = (f"widest channel of {len(gaps)}, between {widest[1]} and {widest[2]}, "
              f"{len(columns)} columns, limit {CHANNEL:.0f} um")
    if narrowest[0] < 0:
        verdict(False, name, figure, f"{narrowest[1]} overlaps {narrowest[2]} by {-narrowest[0]:.3f} um ({detail})")
    if widest[0] > CHANNEL + 1e-6:
        verdict(False, name, figure, f"channel over {CHANNEL:.0f} um ({detail})")
    verdict(True, name, figure, f"({detail})")


def main():
    parser = argparse.ArgumentParser(description="Outline of a placed level, from a DEF or an OpenROAD database.")
    parser.add_argument("layout", help="DEF, or OpenROAD database written out to DEF under build/checks")
    parser.add_argument("--level", choices=["tile", "top"], help="default: from the DEF's design name")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hard macro (the tile for the top)")
    parser.add_argument("--routed", help="tile: the routed layout, whose utilization is reported beside "
                        "the frozen scan netlist's")
    arguments = parser.parse_args()

    name = "outline"
    def body():
        nonlocal name
        def load(path):
            if path.endswith(".odb"):
                level_dir = os.path.basename(os.path.dirname(os.path.abspath(path)))
                path = def_from_odb(path, os.path.join("build", "checks", level_dir))
            return read_def(path)
        layout = load(arguments.layout)
        level = arguments.level or {"bfw_tile": "tile", "bfw_top": "top"}.get(layout["design"])
        if level is None:
            raise CheckError(f"design {layout['design']} is neither bfw_tile nor bfw_top; give --level")
        lefs = kit_lefs() + arguments.lef
        macros = read_lef_macros(lefs)
        if level == "tile":
            name = f"outline_{layout['design']}"
            routed = load(arguments.routed) if arguments.routed else None
            tile_outline(name, layout, macros, read_lef_sites(lefs), routed)
        else:
            name = f"channels_{layout['design']}"
            top_channels(name, layout, macros)

    run_check(lambda: name, body)


if __name__ == "__main__":
    main()
