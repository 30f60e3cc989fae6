#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : LEF pins and outline against the layout
# ============================================================================

import argparse
import os

from readers import KIT, CheckError, run_check, verdict

TECH = os.path.join(KIT, "KLayout", "asap7.lyt")
TECH_LEF = os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")

# Layers of the kit's map: drawing, pin and label datatypes, die outline
DRAWING = 0
PIN = 251
LABEL = 2
OUTLINE = (235, 0)
PIN_NAME = 2
SHOWN = 20

state = {"name": "handoff"}


def load(db, path, lef=False):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    technology = db.Technology()
    technology.load(TECH)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [TECH_LEF]
    config.read_lef_with_def = False

    # LEF pin shapes carry their pin's name in a property
    config.pin_property_name = PIN_NAME
    layout = db.Layout()
    layout.read(path, options)
    if lef and not layout.cells():
        raise CheckError(f"{path} holds no macro")
    return layout


def metals(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN and info.name.endswith(".PIN"):
            found[info.name[:-4]] = info.layer
    return found


def shapes_of(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return None if index is None else cell.shapes(index)


def outline_of(layout, cell):
    shapes = shapes_of(layout, cell, *OUTLINE)
    boxes = [] if shapes is None else [shape.dbox for shape in shapes.each() if shape.is_box()]
    return boxes[0] if len(boxes) == 1 else None


def lef_pins(layout, cell, layers):
    pins = {}
    for metal, number in layers.items():
        shapes = shapes_of(layout, cell, number, PIN)
        for shape in shapes.each():
            name = shape.property(PIN_NAME)
            if name is None:
                raise CheckError(f"a {metal} pin shape of the LEF has no name")
            pins.setdefault(str(name), []).append((metal, number, shape.dbox))
    return pins


def check(args):
    import klayout.db as db

    lef = load(db, args.lef, lef=True)
    layout = load(db, args.layout)
    design = args.design or lef.top_cells()[0].name
    state["name"] = f"handoff_{design}"
    abstract = lef.cell(design)
    if abstract is None:
        raise CheckError(f"no macro {design} in {args.lef}")
    top = layout.cell(design)
    if top is None:
        raise CheckError(f"no cell {design} in {args.layout}")
    misses = []

    # Outline
    lef_outline = outline_of(lef, abstract)
    layout_outline = outline_of(layout, top)
    if lef_outline is None:
        misses.append("the LEF has no single outline box")
    if layout_outline is None:
        misses.append(f"the layout has no single outline box on {OUTLINE[0]}/{OUTLINE[1]}")
    if lef_outline is not None and layout_outline is not None and lef_outline != layout_outline:
        misses.append(f"outline differs: LEF {lef_outline}, layout {layout_outline}")
    outline = lef_outline or layout_outline

    # LEF pins on the layout's pin, drawing and label layers
    layers = metals(lef)
    pins = lef_pins(lef, abstract, layers)
    if not pins:
        misses.append("the LEF has no pins")
    pin_regions = {}
    labels = {}
    for metal, number in layers.items():
        shapes = shapes_of(layout, top, number, PIN)
        pin_regions[metal] = db.Region() if shapes is None else db.Region(shapes)
        shapes = shapes_of(layout, top, number, LABEL)
        for shape in [] if shapes is None else shapes.each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((metal, shape.text_dpos))
    shape_count = 0

    # Drawn metal is counted, not judged. The kit's DEF reader puts a pin
    # only on the pin datatype, so a pin is wholly drawn only where its wire
    # runs over it, and the pin of an unread input meets no wire at all.
    drawn = 0
    unreached = []
    for name, shapes in sorted(pins.items()):
        labelled = False
        for metal, number, box in shapes:
            shape_count += 1
            where = f"{name} on {metal} at {box}"
            if outline is not None and not (outline.contains(box.p1) and outline.contains(box.p2)):
                misses.append(f"{where} lies outside the outline")
            region = db.Region(box.to_itype(layout.dbu))
            if not (region - pin_regions[metal]).is_empty():
                misses.append(f"{where} is not a pin shape of the layout")
            drawing = layout.find_layer(number, DRAWING)
            covered = db.Region() if drawing is None else \
                db.Region(top.begin_shapes_rec_touching(drawing, box.to_itype(layout.dbu)))
            if (region - covered).is_empty():
                drawn += 1
            elif (region & covered).is_empty():
                unreached.append(name)
            for label_metal, position in labels.get(name, []):
                if label_metal == metal and box.contains(position):
                    labelled = True
        if not labelled:
            misses.append(f"{name} has no label in the layout on its LEF shapes")

    # Layout pins and labels that the LEF lacks
    for metal, number in layers.items():
        lef_region = db.Region()
        for shapes in pins.values():
            for shape_metal, _, box in shapes:
                if shape_metal == metal:
                    lef_region.insert(box.to_itype(layout.dbu))
        for extra in (pin_regions[metal] - lef_region).each():
            misses.append(f"layout pin shape on {metal} at {extra.to_dtype(layout.dbu)} is not in the LEF")
    for name, places in sorted(labels.items()):
        for metal, position in places:
            owned = any(shape_metal == metal and box.contains(position) for shape_metal, _, box in pins.get(name, []))
            if not owned:
                misses.append(f"layout label {name} on {metal} at {position} is on no LEF pin of that name")

    figure = f"{len(pins)} pins, {shape_count} shapes ({drawn} wholly drawn)"
    if outline is not None:
        figure += f", outline {outline.width():.3f} x {outline.height():.3f} um"
    if unreached:
        print(f"  pins that meet no drawn metal of their layer: {' '.join(sorted(set(unreached)))}")
    for miss in misses[:SHOWN]:
        print(f"  {miss}")
    if len(misses) > SHOWN:
        print(f"  ... {len(misses) - SHOWN} more")
    verdict(not misses, state["name"], figure, f"({len(misses)} misses)" if misses else "")


def main():
    parser = argparse.ArgumentParser(description="Compare a level's LEF with its layout in KLayout.")
    parser.add_argument("lef")
    parser.add_argument("layout", help="GDS, or a DEF read with the kit's technology LEF")
    parser.add_argument("--design", help="macro and top cell name (default: the LEF's first macro)")
    args = parser.parse_args()
    run_check(lambda: state["name"], lambda: check(args))


if __name__ == "__main__":
    main()
