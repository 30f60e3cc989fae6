"""Markers and kept nets of the top's ECO mend (eco_mend.tcl).

markers: reads a drt::check_drc report, keeps the markers between two nets
that the baseline's report (the routed database before the ECO) does not
hold, adds their nets to --nets, and prints their count on its last line.

keep: rewrites a scratch DEF of clock_def.py hold --all so that the nets of
--nets are regular nets with their wiring again (taken from the DEF that
hold wrote with --out-original), with their guides, and no longer held.
The router then checks them against the nets that it routes and may move
them: it does not check corner spacing against special wiring (R105).
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_def import read_lines, read_names, section, statements  # noqa: E402


# Marker types that do not count towards the end of the rounds (markers)
UNCOUNTED = {"Lef58EolKeepOut"}


def read_markers(path):
    """Markers of a drt::check_drc report: type, sources and box with layer."""
    with open(path) as handle:
        text = handle.read()
    markers = []
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n")[0].strip()
        sources = re.search(r"srcs:(.*)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not sources or not box:
            sys.exit(f"eco_mend: a marker of {path} has no sources or box: {block[:200]!r}")
        markers.append((kind, tuple(sorted(sources.group(1).split())), box.groups()))
    if text.strip() and not markers:
        sys.exit(f"eco_mend: no marker read from the non-empty {path}")
    return markers


def markers(args):
    baseline = set(read_markers(args.baseline))
    found = read_markers(args.report)
    names = read_names(args.nets)
    new = []
    for marker in found:
        nets = {source[4:] for source in marker[1] if source.startswith("net:")}
        if marker in baseline or len(nets) < 2:
            continue
        new.append(marker)
        names |= nets
    with open(args.nets, "w") as out:
        out.writelines(f"{name}\n" for name in sorted(names))
    for kind, sources, box in new:
        print(f"  {kind}/{box[4]}: {' '.join(sources)} at {box[0]} {box[1]}")
    # The count that ends the rounds leaves out end-of-line keep-out markers:
    # 13_eco's check read one new (net13440 and net15193 on M4), and neither
    # sign-off's routing check (R105) nor its DRC (R106) found an error
    # there. Their nets are still routed again.
    counted = [marker for marker in new if marker[0] not in UNCOUNTED]
    print(f"eco_mend: {len(found)} markers, {len(new)} between two nets not in the baseline "
          f"({len(counted)} counted); {len(names)} nets to keep as regular wiring")
    print(len(counted))


def keep(args):
    names = read_names(args.nets)
    held = read_names(args.held)
    kept = names & held

    original = read_lines(args.original)
    begin, end = section(original, "NETS")
    regular = {name: text for name, text in statements(original[begin + 1:end]) if name in kept}
    if len(regular) != len(kept):
        sys.exit(f"eco_mend: {len(kept)} nets to keep, {len(regular)} found in {args.original}")

    lines = read_lines(args.def_file)
    special_begin, special_end = section(lines, "SPECIALNETS")
    nets_begin, nets_end = section(lines, "NETS")
    specials = [text for name, text in statements(lines[special_begin + 1:special_end]) if name not in kept]
    nets = [text for _, text in statements(lines[nets_begin + 1:nets_end])]
    with open(args.def_file + ".tmp", "w") as out:
        out.writelines(lines[:special_begin])
        out.write(f"SPECIALNETS {len(specials)} ;\n")
        out.writelines(specials)
        out.writelines(lines[special_end:nets_begin])
        out.write(f"NETS {len(nets) + len(regular)} ;\n")
        out.writelines(nets)
        out.writelines(regular.values())
        out.writelines(lines[nets_end:])
    os.replace(args.def_file + ".tmp", args.def_file)

    with open(args.held + ".tmp", "w") as out:
        out.writelines(f"{name}\n" for name in sorted(held - kept))
    os.replace(args.held + ".tmp", args.held)

    # Guides of the kept nets, from the full guide file
    found = set()
    with open(args.guide) as source, open(args.out_guide, "a") as out:
        copy = False
        for line in source:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                copy = words[0] in kept
                if copy:
                    found.add(words[0])
            if copy:
                out.write(line)
    if found != kept:
        sys.exit(f"eco_mend: {len(kept - found)} kept nets have no guide in {args.guide}")
    print(f"eco_mend: {len(kept)} held nets kept as regular wiring")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("markers")
    command.add_argument("--report", required=True)
    command.add_argument("--baseline", required=True)
    command.add_argument("--nets", required=True)

    command = commands.add_parser("keep")
    command.add_argument("--def", dest="def_file", required=True, help="scratch DEF, rewritten")
    command.add_argument("--original", required=True)
    command.add_argument("--held", required=True, help="held list, rewritten")
    command.add_argument("--nets", required=True)
    command.add_argument("--guide", required=True)
    command.add_argument("--out-guide", required=True, help="scratch guides, appended to")

    args = parser.parse_args()
    if args.command == "markers":
        markers(args)
    else:
        keep(args)


if __name__ == "__main__":
    main()
