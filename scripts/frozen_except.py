#!/usr/bin/env python3
# Writes the late change's frozen exceptions and moved-cell goal into its sign-off
# configuration, from the lists that the lane ECO writes (late_removed.txt, late_moved.txt)
# and the standard-cell count of its start database. The lists follow the frozen lane, so they
# are taken again whenever a release freezes a new lane; the configuration then names the run.

import argparse
import re
import sys
import textwrap


def names(path):
    with open(path) as handle:
        items = [line.strip().replace("\\", "") for line in handle if line.strip()]
    for item in items:
        if '"' in item or " " in item:
            sys.exit(f"{path}: cannot quote cell name {item!r}")
    return items


def wrap(items, indent="  ", width=96):
    lines, line = [], indent
    for item in items:
        text = f'"{item}", '
        if len(line) + len(text.rstrip()) > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += text
    if line.strip():
        lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True)
    parser.add_argument("--moved", required=True)
    parser.add_argument("--cells", type=int, required=True, help="standard cells of the start database")
    parser.add_argument("--run", required=True, help="the run whose lists these are")
    parser.add_argument("--toml", required=True)
    options = parser.parse_args()

    removed = names(options.removed)
    moved = names(options.moved)
    if not removed and not moved:
        sys.exit("no removed or moved cells: the lists are empty")
    text = open(options.toml).read()

    block = re.search(r"(?ms)^# The exceptions are .*?^except = \[\n.*?^\]\n", text)
    if not block:
        sys.exit(f"{options.toml}: no exception block")
    comment = textwrap.wrap(
        f"The exceptions are those of the ECO on the frozen lane of {options.run}, as its run "
        "lists them (late_removed.txt, late_moved.txt): first the cells removed, then the cells "
        "moved. Written by scripts/frozen_except.py.", width=94)
    new_block = "\n".join([
        *[f"# {line}" for line in comment],
        "[frozen]",
        'start = "build/eco/flow_lane/results/ihp-sg13g2/corr_lane/start/6_final.odb"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
        "except = [",
        *wrap(removed),
        *wrap(moved),
        "]",
        "",
    ])
    text = text[:block.start()] + new_block + text[block.end():]

    goal = re.search(r"(?m)^# 3% of the [0-9,]+ standard cells of the start database\n\[\[goal\]\]\n"
                     r"figure = \"cells_moved\"\nmax = [0-9]+\n", text)
    if not goal:
        sys.exit(f"{options.toml}: no cells_moved goal")
    new_goal = (f"# 3% of the {options.cells:,} standard cells of the start database\n[[goal]]\n"
                f"figure = \"cells_moved\"\nmax = {options.cells * 3 // 100}\n")
    text = text[:goal.start()] + new_goal + text[goal.end():]
    with open(options.toml, "w") as handle:
        handle.write(text)
    print(f"{options.toml}: {len(removed)} removed and {len(moved)} moved cells, "
          f"goal {options.cells * 3 // 100} of {options.cells}")


if __name__ == "__main__":
    main()
