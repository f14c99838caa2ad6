#!/usr/bin/env python3
# Lists the sites of the strict antenna deck's report for one GDS and fails where a gate's
# ratio passes the limit, or an SRAM input's passes the kit's 200. The SRAM sites are the
# report items that lie inside an SRAM macro's outline, in the coordinates of the cell that
# the report names, which is the lane's own for every site inside a lane.

import argparse
import sys
import xml.etree.ElementTree as tree

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--sram-limit", type=float, default=200.0)
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    macros = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13")]
    if not macros:
        sys.exit(f"antenna_strict {options.label} FAIL no SRAM macro found in {options.gds}")

    # SRAM outlines in the coordinates of the cell that the report names for each item
    outlines = {}

    def srams(name):
        if name not in outlines:
            cell = layout.cell(name)
            if cell is None:
                sys.exit(f"antenna_strict {options.label} FAIL the report names cell {name}, which the GDS lacks")
            boxes = []
            instances = cell.begin_instances_rec()
            instances.targets = macros
            while not instances.at_end():
                macro = layout.cell(instances.inst_cell().cell_index())
                boxes.append(macro.dbbox().transformed(instances.dtrans() * instances.inst_dtrans()))
                instances.next()
            outlines[name] = boxes
        return outlines[name]

    root = tree.parse(options.report).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna_strict {options.label} FAIL the report has no items section")
    sites = []
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        cell_name = item.findtext("cell", "").strip("'")
        polygon = None
        ratio = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: ("):
                points = [tuple(float(number) for number in pair.split(","))
                          for pair in text[len("polygon: ("):-1].split(";")]
                polygon = points
            elif text.startswith("[#") and "_ratio] float: " in text or text.startswith("[#sum_"):
                number = float(text.rsplit(":", 1)[1])
                ratio = number if ratio is None else max(ratio, number)
        if polygon is None or ratio is None:
            sys.exit(f"antenna_strict {options.label} FAIL unparsed report item in {category}")
        x = sum(point[0] for point in polygon) / len(polygon)
        y = sum(point[1] for point in polygon) / len(polygon)
        in_sram = any(box.contains(db.DPoint(x, y)) for box in srams(cell_name))
        sites.append((ratio, f"{cell_name} {category}", x, y, in_sram))

    # one site for each gate, whose polygons the deck reports once for every metal above
    sites.sort(reverse=True)
    gates = []
    for ratio, category, x, y, in_sram in sites:
        for gate in gates:
            if abs(gate[2] - x) < 5 and abs(gate[3] - y) < 5:
                break
        else:
            gates.append((ratio, category, x, y, in_sram))

    failures = [gate for gate in gates if gate[0] > options.limit or (gate[4] and gate[0] > options.sram_limit)]
    worst = f", worst {gates[0][0]:.1f}" if gates else ""
    print(f"antenna_strict {options.label} {len(gates)} gates from {len(sites)} report items,"
          f" {sum(1 for gate in gates if gate[4])} inside SRAMs{worst}")
    for ratio, category, x, y, in_sram in gates[:8]:
        print(f"antenna_strict {options.label} {ratio:.1f} at ({x:.1f}, {y:.1f}) um in {category.split()[0]}"
              f"{' inside an SRAM' if in_sram else ''}")
    for ratio, category, x, y, in_sram in failures:
        limit = options.sram_limit if in_sram else options.limit
        print(f"antenna_strict {options.label} FAIL {ratio:.1f} over {limit:.0f} at ({x:.1f}, {y:.1f}) um"
              f" in {category.split()[0]}"
              f"{' inside an SRAM' if in_sram else ''}")
    if failures:
        sys.exit(1)
    print(f"antenna_strict {options.label} PASS")


if __name__ == "__main__":
    main()
