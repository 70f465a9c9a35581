"""Min-area markers of a DRC report held against the streamed GDS.

For each marker of one min-area rule in KLayout report databases, the shapes of the
rule's layer in the GDS that touch the marker are merged, and the polygon that holds
the marker's centre must have at least the rule's area. A marker whose place holds
no such polygon, reports without the rule's category or an unreadable marker fail.
Exit 0 when every marker is answered with a large enough polygon, 1 otherwise.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def markers(reports, rule):
    roots = []
    for report in reports:
        root = ElementTree.parse(report).getroot()
        names = [item.findtext("name", "").strip("'") for item in root.iter("category")]
        if rule in names:
            roots.append(root)
    if not roots:
        raise ValueError(f"no report of {', '.join(reports)} has the category {rule}")
    found = []
    for item in (item for root in roots for item in root.iter("item")):
        if item.findtext("category", "").strip().strip("'") != rule:
            continue
        values = [value.text or "" for value in item.iter("value")]
        boxes = []
        for text in values:
            match = re.match(r"\s*polygon:\s*\((.*)\)\s*$", text)
            if not match:
                raise ValueError(f"unparsed marker value: {text!r}")
            points = [tuple(float(number) for number in pair.split(","))
                      for pair in match.group(1).split(";")]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes.append(db.DBox(min(xs), min(ys), max(xs), max(ys)))
        if not boxes:
            raise ValueError(f"a marker of {rule} has no polygon")
        found.extend(boxes)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True, nargs="+",
                        help="the .lyrdb files; those with the rule's category are read")
    parser.add_argument("--rule", required=True, help="category name, e.g. M4.d")
    parser.add_argument("--layer", required=True, help="layer/datatype, e.g. 50/0")
    parser.add_argument("--min-area", type=float, required=True, help="um2")
    args = parser.parse_args()

    try:
        boxes = markers(args.report, args.rule)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL  {error}")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    layer_number, datatype = (int(part) for part in args.layer.split("/"))
    layer = layout.find_layer(layer_number, datatype)
    if layer is None:
        print(f"FAIL  {args.gds} has no layer {args.layer}")
        return 1
    top = layout.top_cell()
    dbu = layout.dbu
    failed = 0
    for box in boxes:
        search = box.enlarged(1.0, 1.0).to_itype(dbu)
        region = db.Region(top.begin_shapes_rec_touching(layer, search)).merged()
        centre = box.center().to_itype(dbu)
        areas = [polygon.area() * dbu * dbu for polygon in region.each()
                 if polygon.inside(centre) or polygon.bbox().contains(centre)]
        place = f"{args.rule} marker at ({box.left:.3f}, {box.bottom:.3f})"
        if not areas:
            print(f"FAIL  {place}: no {args.layer} shape of {args.gds} there")
            failed += 1
        elif max(areas) < args.min_area:
            print(f"FAIL  {place}: the merged polygon has {max(areas):.4f} um2, below {args.min_area}")
            failed += 1
        else:
            print(f"PASS  {place}: the merged polygon has {max(areas):.4f} um2 in {args.gds}")
    print(f"AREA MARKERS {'PASS' if failed == 0 else 'FAIL'}: {len(boxes)} markers of {args.rule}, "
          f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
