#!/usr/bin/env python3
# Compares the slack through every lane pin with the lanes as their views against the flat
# lanes. A view may read a pin at most 20 ps kinder than the flat lane, in setup or hold.

import argparse
import statistics
import sys

LIMIT = 0.020


def load(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: expected seven fields")
            lane, port, direction, setup, setup_end, hold, hold_end = fields
            table[(lane, port)] = {"direction": direction, "setup": float(setup), "hold": float(hold),
                                   "setup_end": setup_end, "hold_end": hold_end}
    if not table:
        sys.exit(f"{path}: no lane pins")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--waive", action="append", default=[],
                        help="PORT:CHECK pairs that this mode leaves out, with the reason in the caller")
    options = parser.parse_args()

    flat = load(options.flat)
    view = load(options.view)
    waived = {tuple(item.split(":")) for item in options.waive}
    failures = []
    if set(flat) != set(view):
        failures.append(f"the two sessions list different lane pins: {sorted(set(flat) ^ set(view))[:3]}")

    for check in ("setup", "hold"):
        for direction in ("output", "input"):
            differences = []
            for key in sorted(flat):
                if key not in view or flat[key]["direction"] != direction:
                    continue
                flat_slack = flat[key][check]
                view_slack = view[key][check]
                if flat_slack > 1e20:
                    continue
                lane, port = key
                name = port.split("[")[0]
                if view_slack > 1e20:
                    failures.append(f"{lane}/{port} {check}: timed flat ({flat_slack:.4f} ns) but not in the view")
                    continue
                difference = view_slack - flat_slack
                if (name, check) in waived:
                    print(f"lane_views {options.label} {check} {lane}/{port} waived: view {view_slack:.4f}"
                          f" flat {flat_slack:.4f} ns")
                    continue
                differences.append((difference, f"{lane}/{port}", flat_slack, view_slack))
                if difference > LIMIT:
                    failures.append(f"{lane}/{port} {check}: view {view_slack:.4f} ns, flat {flat_slack:.4f} ns,"
                                    f" {difference * 1000:.1f} ps kinder")
            if not differences:
                failures.append(f"no {direction} timed in {check}")
                continue
            worst = max(differences)
            print(f"lane_views {options.label} {check} {direction}s {len(differences)} pins,"
                  f" view minus flat median {statistics.median(d[0] for d in differences) * 1000:+.1f} ps,"
                  f" kindest {worst[0] * 1000:+.1f} ps at {worst[1]},"
                  f" most pessimistic {min(differences)[0] * 1000:+.1f} ps")

    for failure in failures:
        print(f"lane_views {options.label} FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"lane_views {options.label} PASS")


if __name__ == "__main__":
    main()
