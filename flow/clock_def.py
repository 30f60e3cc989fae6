#!/usr/bin/env python3
# ============================================================================
# clock_def.py : clock wiring held as special nets for ECO routing
# ============================================================================

import argparse
import re
import sys


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def section(lines, name):
    """Index of the section's count line and of its END line."""
    begin = end = None
    for index, line in enumerate(lines):
        if begin is None and re.match(rf"^{name} \d+ ;", line):
            begin = index
        elif begin is not None and line.startswith(f"END {name}"):
            end = index
            break
    if begin is None or end is None:
        sys.exit(f"clock_def: no {name} section")
    return begin, end


def statements(lines):
    """The nets of a section, each as its name and its text."""
    nets = []
    current = []
    for line in lines:
        if not current and not line.lstrip().startswith("- "):
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(current)
            nets.append((text.split()[1], text))
            current = []
    return nets


# ----------------------------------------------------------------------------
# Widths from the technology LEF and the DEF's own rules
# ----------------------------------------------------------------------------

def layer_widths(lef_path, units):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and layer not in widths:
                match = re.match(r"^\s*WIDTH\s+([\d.]+)\s*;", line)
                if match:
                    widths[layer] = round(float(match.group(1)) * units)
    return widths


def rule_widths(lines):
    """Layer widths and wire extensions of each non-default rule in the DEF."""
    rules = {}
    try:
        begin, end = section(lines, "NONDEFAULTRULES")
    except SystemExit:
        return rules
    text = " ".join(lines[begin + 1:end])
    for body in text.split(" - ")[1:]:
        words = body.replace(";", " ").split()
        name = words[0]
        rules[name] = {}
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                entry = {}
                for key, tag in (("width", "WIDTH"), ("ext", "WIREEXT")):
                    if tag in words[index + 2:index + 10]:
                        position = words.index(tag, index + 2)
                        entry[key] = int(words[position + 1])
                rules[name][layer] = entry
    return rules


# ----------------------------------------------------------------------------
# Regular wiring as special wiring
# ----------------------------------------------------------------------------

def split_wiring(text):
    """Header and wiring of a net statement (wiring None if unrouted)."""
    body = text.rstrip().rstrip(";").rstrip()
    position = body.find("+ ROUTED")
    if position < 0:
        return body, None
    return body[:position].rstrip(), body[position + len("+ ROUTED"):]


def special_wiring(wiring, widths, rule):
    """Paths and rectangles of a regular net's wiring, with explicit widths.

    Regular wires extend past their ends by half their width and special
    wires do not, so every end gets its extension written out.
    """
    paths = []
    rects = []
    for chunk in wiring.split(" NEW "):
        words = chunk.split()
        if not words:
            continue
        layer = words[0]
        width = rule.get(layer, {}).get("width", widths[layer])
        default_ext = rule.get(layer, {}).get("ext", width // 2)
        points = []
        via = None
        x = y = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                points.append((x, y, ext))
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
            elif word in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                sys.exit(f"clock_def: unsupported wiring keyword {word}")
            else:
                if via is not None or index + 1 < len(words) and words[index + 1] == "(":
                    sys.exit(f"clock_def: via {word} inside a path is not supported")
                via = word
                index += 1
        if len(points) >= 2:
            written = " ".join(
                f"( {px} {py} {default_ext if ext is None else ext} )" for px, py, ext in points)
        elif len(points) == 1 and via:
            written = f"( {points[0][0]} {points[0][1]} )"
        else:
            continue
        paths.append(f"{layer} {width} {written}" + (f" {via}" if via else ""))
    return paths, rects


def special_net(header, wiring, widths, rules):
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    rule = rules.get(match.group(1), {}) if match else {}
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
    paths, rects = special_wiring(wiring, widths, rule)
    lines = [header]
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    if paths:
        lines.append("      + ROUTED " + paths[0])
        lines.extend("      NEW " + path for path in paths[1:])
    return "\n".join(lines) + " ;\n"


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def read_names(path):
    if not path:
        return set()
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip()}
    except FileNotFoundError:
        return set()


def connections(header):
    return frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))


def routed_clocks(path, every=False):
    """Routed clock nets (every routed net with every) of the routed
    database's DEF, by name."""
    if not path:
        return {}
    lines = read_lines(path)
    begin, end = section(lines, "NETS")
    found = {}
    for name, text in statements(lines[begin + 1:end]):
        header, wiring = split_wiring(text)
        if (every or "+ USE CLOCK" in header) and wiring is not None:
            found[name] = (connections(header), wiring)
    return found


def read_boxes(path):
    """Boxes (DEF units) over which no held wire may stay, one per line."""
    boxes = []
    if path:
        with open(path) as handle:
            for line in handle:
                if line.strip():
                    boxes.append(tuple(int(value) for value in line.split()))
    return boxes


def crosses(wiring, boxes):
    """Whether a path of the wiring on the pin layers (M1 to M3) meets one
    of the boxes; wires above them leave the cells' pins free."""
    for chunk in wiring.split(" NEW "):
        if chunk.split()[:1] not in (["M1"], ["M2"], ["M3"]):
            continue
        points = [tuple(int(v) if v != "*" else None for v in match[:2])
                  for match in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", chunk)]
        previous = None
        for x, y in points:
            x = previous[0] if x is None and previous else x
            y = previous[1] if y is None and previous else y
            start = previous or (x, y)
            for x0, y0, x1, y1 in boxes:
                if (min(start[0], x) <= x1 and max(start[0], x) >= x0 and
                        min(start[1], y) <= y1 and max(start[1], y) >= y0):
                    return True
            previous = (x, y)
    return False


def hold(args):
    lines = read_lines(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:20])).group(1))
    widths = layer_widths(args.lef, units)
    rules = rule_widths(lines)
    released = read_names(args.release)
    boxes = read_boxes(args.boxes)
    crossing = 0

    # A clock net can lose its wires in the repair although none of its pins
    # changed (clknet_0_core_clk_regs in run R49, which the router then
    # rerouted at twice its capacitance). Such a net takes the routed
    # database's wiring again, when its connections are the same.
    # With --all every routed net is held, not only the clock nets, so that
    # the router routes only the nets whose wires the ECO destroyed.
    routed = routed_clocks(args.routed, args.all)
    recovered = 0

    special_begin, special_end = section(lines, "SPECIALNETS")
    nets_begin, nets_end = section(lines, "NETS")
    specials = statements(lines[special_begin + 1:special_end])

    held = []
    regular = []
    originals = []
    for name, text in statements(lines[nets_begin + 1:nets_end]):
        header, wiring = split_wiring(text)
        kept = args.all or "+ USE CLOCK" in header
        if (kept and wiring is None and name not in released and name in routed
                and routed[name][0] == connections(header)):
            wiring = routed[name][1]
            text = header + "\n      + ROUTED" + wiring + " ;\n"
            recovered += 1
        originals.append(text)
        # A held wire over a new cell would block its pins: R88's only
        # marker was a short at the capacitance ECO's clone against a held
        # net that had run over its site.
        # Clock nets stay held, as the tree's timing is the point of holding.
        if (kept and wiring is not None and name not in released and boxes
                and "+ USE CLOCK" not in header and crosses(wiring, boxes)):
            released.add(name)
            crossing += 1
        if kept and wiring is not None and name not in released:
            held.append((name, special_net(header, wiring, widths, rules)))
        elif name in released:
            regular.append(header + " ;\n")
        else:
            regular.append(text)

    with open(args.out, "w") as out:
        out.writelines(lines[:special_begin])
        out.write(f"SPECIALNETS {len(specials) + len(held)} ;\n")
        out.writelines(text for _, text in specials)
        out.writelines(text for _, text in held)
        out.writelines(lines[special_end:nets_begin])
        out.write(f"NETS {len(regular)} ;\n")
        out.writelines(regular)
        out.writelines(lines[nets_end:])

    held_names = {name for name, _ in held}
    with open(args.held, "w") as out:
        out.writelines(f"{name}\n" for name, _ in held)

    # Guides of held nets are left out, since the router keeps guides for
    # routable nets only.
    with open(args.guide) as source, open(args.out_guide, "w") as out:
        keep = True
        for line in source:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                keep = words[0] not in held_names
            if keep:
                out.write(line)

    # The repair's DEF with the recovered wiring, from which the splice
    # restores the held nets
    if args.out_original:
        with open(args.out_original, "w") as out:
            out.writelines(lines[:nets_begin])
            out.write(f"NETS {len(originals)} ;\n")
            out.writelines(originals)
            out.writelines(lines[nets_end:])

    print(f"clock_def: {len(held)} {'' if args.all else 'clock '}nets held as special ({recovered} with the routed "
          f"database's wiring), {len(released)} released ({crossing} crossing new cells)")


def splice(args):
    held = read_names(args.held)
    original = read_lines(args.original)
    nets_begin, nets_end = section(original, "NETS")
    restored = [text for name, text in statements(original[nets_begin + 1:nets_end]) if name in held]
    if len(restored) != len(held):
        sys.exit(f"clock_def: {len(held)} held nets, {len(restored)} found in {args.original}")

    lines = read_lines(args.def_file)
    special_begin, special_end = section(lines, "SPECIALNETS")
    nets_begin, nets_end = section(lines, "NETS")
    specials = [text for name, text in statements(lines[special_begin + 1:special_end])
                if name not in held]
    nets = statements(lines[nets_begin + 1:nets_end])
    if any(name in held for name, _ in nets):
        sys.exit("clock_def: a held net is also among the routed nets")

    with open(args.out, "w") as out:
        out.writelines(lines[:special_begin])
        out.write(f"SPECIALNETS {len(specials)} ;\n")
        out.writelines(specials)
        out.writelines(lines[special_end:nets_begin])
        out.write(f"NETS {len(nets) + len(restored)} ;\n")
        out.writelines(text for _, text in nets)
        out.writelines(restored)
        out.writelines(lines[nets_end:])

    print(f"clock_def: {len(restored)} clock nets restored with their own wiring")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold")
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--guide", required=True)
    command.add_argument("--release")
    command.add_argument("--out", required=True)
    command.add_argument("--out-guide", required=True)
    command.add_argument("--held", required=True)
    command.add_argument("--routed")
    command.add_argument("--out-original")
    command.add_argument("--boxes", help="boxes (DEF units) whose crossing nets are released")
    command.add_argument("--all", action="store_true",
                         help="hold every routed net, not only the clock nets")

    command = commands.add_parser("splice")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--original", required=True)
    command.add_argument("--held", required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "hold":
        hold(args)
    else:
        splice(args)


if __name__ == "__main__":
    main()
