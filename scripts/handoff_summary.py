import argparse
import json
import os
import re
import sys
import tomllib


def shown(path, root):
    path = os.path.normpath(path)
    if path.startswith(root + os.sep):
        return os.path.relpath(path, root)
    if "/build/" in path:
        return "build/" + path.rsplit("/build/", 1)[1]
    return path


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def read_lines(path):
    with open(path) as file:
        return file.read().splitlines()


def stamp(lines):
    """The commit and the database that a report names."""
    heads = dict(line.split(None, 1) for line in lines if line.startswith(("commit ", "database ")))
    return heads.get("commit", "none"), heads.get("database", "none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--levels", required=True, help="LEVEL:CONFIGURATION pairs")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--root", required=True)
    args = parser.parse_args()
    root = os.path.normpath(args.root)
    levels = [pair.split(":", 1) for pair in args.levels.split()]
    modes = args.modes.split()
    corners = args.corners.split()

    inputs = []
    databases = []
    timing = []
    drops = []
    over = []
    missing = []
    for level, config in levels:
        folder = os.path.join(args.out, level)
        sources = os.path.join(folder, "sources.txt")
        if not os.path.exists(sources):
            missing.append(f"{level}: the hand-off itself (no {shown(sources, root)})")
        else:
            for line in read_lines(sources):
                digest, path = line.split(None, 1)
                inputs.append((level, shown(path, root), digest[:16]))

        # Every report of the level must name this checkout and the same database.
        read = set()
        stale = []
        for mode in modes:
            for corner in corners:
                report = os.path.join(folder, "reports", f"timing_{mode}_{corner}.rpt")
                if not os.path.exists(report):
                    missing.append(f"{level}: timing, mode {mode}, {corner} corner")
                    continue
                found = {}
                report_lines = read_lines(report)
                commit, database = stamp(report_lines)
                read.add(database)
                if commit != args.commit:
                    stale.append(f"{level}: {shown(report, root)} (written at {commit})")
                for line in report_lines:
                    match = re.match(r"handoff_timing \S+ \S+ \S+ (setup|hold)_ns (\S+) tns_ns (\S+) endpoints (\d+)", line)
                    if match:
                        found[match[1]] = match.groups()[1:]
                    match = re.match(r"handoff_timing \S+ \S+ \S+ clock_latency_ns (\S+) to (\S+) skew_ns (\S+)", line)
                    if match:
                        found["clock"] = (f"{match[1]} to {match[2]}", match[3])
                if set(found) != {"setup", "hold", "clock"}:
                    missing.append(f"{level}: timing, mode {mode}, {corner} corner (report incomplete)")
                    continue
                timing.append((level, mode, corner, *found["setup"], *found["hold"], *found["clock"]))

        for corner in corners:
            report = os.path.join(folder, "reports", f"ir_{corner}.rpt")
            if not os.path.exists(report):
                missing.append(f"{level}: IR drop, {corner} corner")
                continue
            power = annotated = ""
            nets = {}
            report_lines = read_lines(report)
            commit, database = stamp(report_lines)
            read.add(database)
            if commit != args.commit:
                stale.append(f"{level}: {shown(report, root)} (written at {commit})")
            for line in report_lines:
                match = re.match(r"handoff_ir (\S+) \S+ power_w (\S+)", line)
                if match:
                    design, power = match[1], match[2]
                match = re.match(r"handoff_ir \S+ \S+ annotated_pct (\S+) of", line)
                if match:
                    annotated = match[1]
                match = re.match(r"handoff_ir \S+ \S+ (VDD|VSS) supply_v (\S+) worst_drop_mv (\S+) drop_pct (\S+) at (\S+) (\S+)", line)
                if match:
                    nets[match[1]] = (*match.groups()[1:4], f"{match[5]}, {match[6]}")
            if set(nets) != {"VDD", "VSS"} or not power or not annotated:
                missing.append(f"{level}: IR drop, {corner} corner (report incomplete)")
                continue
            limits = os.path.join(root, "signoff", f"{design}.limits.toml")
            with open(limits, "rb") as file:
                limit = tomllib.load(file)["limits"]["ir_drop_pct"]
            for net in ("VDD", "VSS"):
                supply, drop_mv, drop_pct, place = nets[net]
                within = float(drop_pct) <= limit
                drops.append((level, corner, net, f"{1000 * float(power):.2f}", annotated, supply, drop_mv, drop_pct,
                               f"{limit:.1f}", "yes" if within else "no", place))
                if not within:
                    over.append((level, corner, net, drop_pct, limit))

        # the sign-off run whose parasitics and workload the level's reports read
        run = os.path.join(args.signoff, config, "report.json")
        if not os.path.exists(run):
            missing.append(f"{level}: the sign-off run of signoff/{config}.toml (no {shown(run, root)})")
            verdict, figures = "none", {}
        else:
            with open(run) as file:
                result = json.load(file)
            verdict, figures = result.get("verdict", "none"), result.get("figures", {})
        missing += stale
        if len(read) > 1:
            missing.append(f"{level}: one database in its reports, not {len(read)}")
        signed = [f"{figures[name]:.2f}" if isinstance(figures.get(name), (int, float)) else "none"
                  for name in ("power_mw", "ir_drop_pct")]
        databases.append((level, f"signoff/{config}.toml", verdict, *signed, ", ".join(shown(path, root) for path in sorted(read))))

    lines = ["Hand-off summary", "================", ""]
    lines += [
        "This file is generated by ``make handoff-reports`` (scripts/handoff_summary.py) from the",
        f"reports under build/handoff. It was written by the checkout at commit {args.commit}, which",
        "also wrote every report that it lists. Each level's database, GDS and block views are those",
        "that its sign-off configuration reads, and its parasitics and workload activity those of that",
        "configuration's sign-off run. The inputs are named by their SHA-256 checksums.",
        "",
    ]
    lines += ["Databases", "---------", ""]
    lines += [
        "The database of each level, with the verdict of its sign-off run and that run's own power",
        "and IR drop, which it computes at the typical corner.",
        "",
    ]
    header_row = ("Level", "Configuration", "Sign-off", "Power (mW)", "IR drop (%)", "Database")
    lines += table(header_row, databases) if databases else ["No level was handed off."]
    lines += ["", "Inputs", "------", ""]
    lines += table(("Level", "Input", "SHA-256 (first 16)"), inputs) if inputs else ["No level was handed off."]
    lines += ["", "Timing", "------", ""]
    lines += [
        "Each level alone, with its own SDC in each mode and its own extracted parasitics, one",
        "corner to a session. The chip is timed on the lane's Liberty views. Slack in ns with the",
        "number of endpoints that fail, and the insertion delay of ``core_clk`` (earliest to latest",
        "register or macro clock pin, without derates) with its skew, in ns. At the chip a lane",
        "counts at its clock pin, without its own insertion.",
        "",
    ]
    if timing:
        lines += table(("Level", "Mode", "Corner", "Setup", "TNS", "Failing", "Hold", "TNS", "Failing", "Latency", "Skew"), timing)
    else:
        lines.append("No timing report was found.")
    lines += ["", "IR drop", "-------", ""]
    lines += [
        "Static IR drop of each supply net at the slow and fast corners, with the cell power of the",
        "workload's activity as the sign-off run annotated it (the share of pins that it covers is",
        "given) and the PDK's layer resistances. Pads draw nothing. The chip draws each lane's power",
        "from the lane's own report at the same corner. Each net is fed at its block pins, the chip",
        "at its supply pads and the lane over the whole of its TopMetal1 supply pins. The limit is",
        "the level's share of the 3% per rail.",
        "",
    ]
    if drops:
        lines += table(("Level", "Corner", "Net", "Power (mW)", "Pins (%)", "Supply (V)", "Worst drop (mV)",
                        "Drop (%)", "Limit (%)", "Within", "Worst at (um)"), drops)
    else:
        lines.append("No IR drop report was found.")
    if over:
        lines += ["", "These drops exceed the level's limit:", ""]
        lines += [f"* {level}, {net} at the {corner} corner: {drop}% against {limit:.1f}%" for level, corner, net, drop, limit in over]
    lines += ["", "Not run", "-------", ""]
    lines += [
        "The typical corner is handed off as Liberty but is not timed, no timing includes crosstalk,",
        "and the IR drop is static. Flat timing of both levels together and electromigration are",
        "sign-off scripts (``make signoff-flat-timing`` and ``make signoff-electromigration``) and",
        "are not repeated here.",
    ]
    if missing:
        lines += ["", f"These reports were missing, or written at another commit than {args.commit}:", ""]
        lines += [f"* {item}" for item in missing]
    print("\n".join(lines))
    if missing:
        print(f"handoff_summary: {len(missing)} reports missing or from another commit", file=sys.stderr)
        sys.exit(1)


main()
