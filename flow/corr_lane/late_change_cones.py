#!/usr/bin/env python3
"""Writes the Tcl edit list of the lane's layout ECO from two gate netlists.

The patched lane's synthesis gives the fan-in cones of the registers that the late change
alters or adds. Each cone is copied cell for cell into the signed-off lane, its leaves
joined to the registers of the same name there. The list is generated for each run and
is not committed.

usage: late_change_cones.py PATCHED_SYNTH.v FROZEN_FINAL.v OUTPUT.tcl
"""

import re
import sys
from collections import defaultdict

OUTPUTS = {"Q", "Q_N", "Y", "X", "L_HI", "L_LO", "GCLK"}

# registers whose next state the change alters, and those that it adds
CHANGED = [r"u_shape\.word_smooth\[\d+\]\$"]
ADDED = [r"weight\[\d+\]\$", r"work_weight\[\d+\]\$", r"u_shape\.weight\[\d+\]\$"]



def load(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body.strip(), re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                items = [item.strip() for item in value.strip("{}").split(",")]
                for k, item in enumerate(items):
                    pins[f"{pin.group(1)}[{len(items) - 1 - k}]"] = item.lstrip("\\").strip()
            else:
                pins[pin.group(1)] = value.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
    return cells, drivers


def is_register(master):
    return "df" in master or master.startswith("RM_") or "lgcp" in master


def tcl_name(text):
    return "{" + text + "}"


def main():
    mode = sys.argv[1]
    if mode == "cone":
        synth_path, final_path, out_path = sys.argv[2:5]
        mapped_path = None
    else:
        synth_path, final_path, mapped_path, out_path = sys.argv[2:6]
    synth, synth_drivers = load(synth_path)
    final, _ = load(final_path)

    changed = sorted(k for k, (m, _) in synth.items() if "df" in m and any(re.match(p, k) for p in CHANGED))
    added = sorted(k for k, (m, _) in synth.items() if "df" in m and any(re.match(p, k) for p in ADDED))
    if len(changed) != 64 or len(added) != 16:
        sys.exit(f"expected 64 changed and 16 added registers, found {len(changed)} and {len(added)}")
    for name in changed:
        if name not in final:
            sys.exit(f"{name} is not in the frozen lane")
    for name in added:
        if name in final:
            sys.exit(f"{name} is already in the frozen lane")

    spare_flops = sorted((k for k in final if re.fullmatch(r"spare_sdfrbpq_1_\d+", k)), key=lambda k: int(k.split("_")[-1]))
    if len(spare_flops) < len(added):
        sys.exit("not enough spare flops")
    flop_of = dict(zip(added, spare_flops))

    # cones, from each register input back to registers, macros, ports and ties
    copied = []
    seen = set()
    leaves = set()

    def walk(net):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net not in synth_drivers:
                if net not in synth_drivers:
                    leaves.add(("port", net))
                continue
            seen.add(net)
            name, pin = synth_drivers[net]
            master, pins = synth[name]
            if is_register(master):
                leaves.add((name, pin))
                continue
            if name not in copied:
                copied.append(name)
            for other, source in pins.items():
                if other not in OUTPUTS:
                    stack.append(source)

    for name in changed:
        walk(synth[name][1]["D"])
    for name in added:
        walk(synth[name][1]["D"])

    ports = sorted(net for kind, net in leaves if kind == "port")
    if ports:
        sys.exit(f"cone leaves at ports, which the edit does not join: {ports}")

    def reference(net):
        """the lane's net for a cone leaf of the synthesis"""
        name, pin = synth_drivers[net]
        if name in flop_of:
            return f"pin {tcl_name(flop_of[name])} {pin}"
        if name not in final:
            sys.exit(f"cone leaf {name} is not in the frozen lane")
        return f"pin {tcl_name(name)} {pin}"

    leaf_nets = sorted({synth[name][1][pin] for name, pin in leaves})
    targets = [(name, "D") for name in changed + added]

    if mode == "cone":
        write_cone(synth, copied, leaf_nets, targets, reference, out_path)
        return

    mapped = load_mapped(mapped_path)
    write_edits(synth, final, mapped, added, flop_of, out_path, synth_path)


def verilog_name(net):
    return "\\" + net + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net) else net


def write_cone(synth, copied, leaf_nets, targets, reference, out_path):
    """the cones as one module, leaves as inputs and register inputs as outputs"""
    inputs = {net: f"leaf_{k}" for k, net in enumerate(leaf_nets)}
    outputs = {f"next_{k}": synth[name][1][pin] for k, (name, pin) in enumerate(targets)}
    lines = ["module late_cone (" + ", ".join(list(inputs.values()) + list(outputs)) + ");"]
    lines += [f"  input {port};" for port in inputs.values()]
    lines += [f"  output {port};" for port in outputs]

    def local(net):
        return inputs.get(net) or verilog_name("n" + net)

    nets = set()
    for name in copied:
        nets.update(net for net in synth[name][1].values() if net not in inputs)
    lines += [f"  wire {verilog_name('n' + net)};" for net in sorted(nets)]
    for name in copied:
        master, pins = synth[name]
        connections = ", ".join(f".{pin}({local(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name('c' + name)} ({connections});")
    for port, net in outputs.items():
        lines.append(f"  assign {port} = {local(net)};")
    lines.append("endmodule")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")

    # the meaning of each port, for the edit list
    with open(out_path + ".ports", "w") as out:
        for net, port in inputs.items():
            out.write(f"{port} {reference(net)}\n")
        for k, (name, pin) in enumerate(targets):
            out.write(f"next_{k} {tcl_name(name)} {pin}\n")
    print(f"late_change_cones: {len(copied)} cells in the cones of {len(targets)} registers, {len(inputs)} leaves")


def load_mapped(path):
    """cells and assignments of the remapped cone module"""
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body.strip(), re.S):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
        cells.append((master, pins))
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
    ports = {}
    for line in open(path + ".ports"):
        port, rest = line.rstrip("\n").split(" ", 1)
        ports[port] = rest
    return cells, aliases, ports


def write_edits(synth, final, mapped, added, flop_of, out_path, synth_path):
    cells, aliases, ports = mapped

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def reference(net):
        net = resolve(net)
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            sys.exit(f"constant {net} in the remapped cone")
        if net.startswith("leaf_"):
            return ports[net]
        return f"net {tcl_name('late_' + re.sub(r'[^A-Za-z0-9_]', '_', net).strip('_'))}"

    # Registers that reset with rst_n in both netlists. The ECO takes the reset net of the
    # nearest one, since the port reaches the flops only through its buffer tree.
    resets = sorted(k for k, (m, p) in synth.items() if "df" in m and p.get("RESET_B") == "rst_n" and k in final)
    lines = ["set late_reset_sources {" + " ".join(tcl_name(k) for k in resets) + "}"]

    # spare flops first, so that the cones find the registers' output nets
    for name in added:
        pins = synth[name][1]
        clock = "core" if pins["CLK"] == "core_clk" else "shape"
        lines.append(f"late_flop {tcl_name(flop_of[name])} {tcl_name(name)} {tcl_name(pins['Q'])} {clock}")

    counts = defaultdict(int)
    for k, (master, pins) in enumerate(cells):
        counts[master] += 1
        cell = f"late_{k}"
        lines.append(f"late_cell {cell} {master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"late_connect {cell} {pin} {{{reference(net)}}}")

    # register inputs, and the resets of the new registers
    for port, target in sorted(ports.items()):
        if port.startswith("next_"):
            name, pin = target.rsplit(" ", 1)
            name = name.strip("{}")
            flop = tcl_name(flop_of.get(name, name))
            lines.append(f"late_connect {flop} {pin} {{{reference(port)}}}")
    for name in added:
        reset = synth[name][1]["RESET_B"]
        if reset == "rst_n":
            lines.append(f"late_connect {tcl_name(flop_of[name])} RESET_B reset")
        elif synth[synth_drivers_of(synth, reset)][0] == "sg13g2_tiehi":
            lines.append(f"late_tie_high {tcl_name(flop_of[name])} RESET_B")
        else:
            sys.exit(f"{name}: reset from {reset}, which the edit does not join")

    with open(out_path, "w") as out:
        out.write(f"# generated by late_change_cones.py from {synth_path} and its remapped cones\n")
        out.write("\n".join(lines) + "\n")
    print(f"late_change_cones: {len(cells)} cells in the remapped cones")
    for master, count in sorted(counts.items()):
        print(f"  {master} {count}")


def synth_drivers_of(synth, net):
    for name, (master, pins) in synth.items():
        for pin, value in pins.items():
            if value == net and pin in OUTPUTS:
                return name
    sys.exit(f"no driver of {net}")


if __name__ == "__main__":
    main()
