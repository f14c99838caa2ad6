#!/usr/bin/env python3
# Writes one SPEF for the flat chip from the top's SPEF and the lane's, both from sign-off.
# A net that crosses a lane pin is one net in the flat netlist but two in the extractions, and
# OpenSTA keeps one network for the top's net, so that read with -path it kept only one side.
# Each such net is joined here at the lane pin under the top's name. Coupling capacitance is
# grounded, as the timers ground it.

import argparse
import re
import sys


def parse(path):
    header = []
    name_map = {}
    ports = []
    nets = []
    section = "header"
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text == "*NAME_MAP":
                section = "map"
                continue
            if text == "*PORTS":
                section = "ports"
                continue
            if text.startswith("*D_NET"):
                section = "nets"
                fields = text.split()
                current = {"name": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
                nets.append(current)
                block = None
                continue
            if section == "header":
                header.append(text)
            elif section == "map":
                key, name = text.split(None, 1)
                name_map[key] = name
            elif section == "ports":
                ports.append(text)
            elif section == "nets":
                if text in ("*CONN", "*CAP", "*RES"):
                    block = text[1:].lower()
                elif text == "*END":
                    current = None
                elif current is not None and block is not None:
                    current[block].append(text.split())
    return header, name_map, ports, nets


def unit(header, key):
    for line in header:
        if line.startswith(key):
            return line
    sys.exit(f"no {key} line")


def capacitance_unit(header):
    fields = unit(header, "*C_UNIT").split()
    factor = {"PF": 1.0, "FF": 1e-3}.get(fields[2].upper())
    if factor is None:
        sys.exit(f"unknown capacitance unit {fields[2]}")
    return float(fields[1]) * factor


def resolve(token, name_map):
    if token.startswith("*"):
        head, _, tail = token[1:].partition(":")
        name = name_map.get("*" + head)
        if name is None:
            sys.exit(f"unknown name map key {token}")
        return name + (":" + tail if tail else "")
    return token


class Net:
    def __init__(self, name):
        self.name = name
        self.total = 0.0
        self.conn = []
        self.cap = []
        self.res = []
        self.index = 0

    def node(self):
        self.index += 1
        return f"{self.name}:{self.index}"


def add_part(flat, part, name_map, prefix, joins, lane_cell=None, scale=1.0):
    """Adds one extraction's network of a net, with its nodes renamed into the flat net."""
    own = part["name"]
    own_name = resolve(own, name_map)
    pins = set()
    ports = set()
    for fields in part["conn"]:
        if fields[0] == "*I":
            pins.add(resolve(fields[1], name_map))
        elif fields[0] == "*P" and prefix == "":
            ports.add(resolve(fields[1], name_map))
    internal = {}

    def node(token):
        if token in joins:
            return joins[token]
        name = resolve(token, name_map)
        base, colon, suffix = name.rpartition(":")
        if not colon:
            return name if name in ports else None
        if base == own_name:
            if name not in internal:
                internal[name] = flat.node()
            return internal[name]
        if name in pins:
            return f"{prefix}{name}"
        return None

    flat.total += part["total"] * scale
    for fields in part["conn"]:
        if fields[0] == "*P":
            if prefix == "":
                flat.conn.append(" ".join(["*P", resolve(fields[1], name_map)] + fields[2:]))
        elif fields[0] == "*I":
            if fields[1] in joins or (lane_cell is not None and fields[-1] == lane_cell):
                continue
            flat.conn.append(" ".join(["*I", node(fields[1])] + fields[2:]))
        else:
            sys.exit(f"{own_name}: unparsed connection {' '.join(fields)}")
    for fields in part["cap"]:
        if len(fields) == 3:
            nodes, value = [fields[1]], fields[2]
        elif len(fields) == 4:
            nodes, value = [fields[1], fields[2]], fields[3]
        else:
            sys.exit(f"{own_name}: unparsed capacitance line {' '.join(fields)}")
        names = [node(token) for token in nodes]
        names = [name for name in names if name is not None]
        if not names:
            sys.exit(f"{own_name}: capacitance on no node of the net: {' '.join(fields)}")
        flat.cap.append((names[0], f"{float(value) * scale:.6g}" if scale != 1.0 else value))
    for fields in part["res"]:
        if len(fields) != 4:
            sys.exit(f"{own_name}: unparsed resistance line {' '.join(fields)}")
        first, second = node(fields[1]), node(fields[2])
        if first is None or second is None:
            sys.exit(f"{own_name}: resistance to a node outside the net: {' '.join(fields)}")
        flat.res.append((first, second, fields[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lane-cell", default="corr_lane")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    top_header, top_map, top_ports, top_nets = parse(options.top)
    lane_header, lane_map, lane_ports, lane_nets = parse(options.lane)
    if unit(top_header, "*R_UNIT") != unit(lane_header, "*R_UNIT"):
        sys.exit("the two extractions have different resistance units")
    scale = capacitance_unit(lane_header) / capacitance_unit(top_header)

    # lane instances of the top
    lanes = {}
    for net in top_nets:
        for fields in net["conn"]:
            if fields[0] == "*I" and fields[-1] == options.lane_cell:
                instance, _, pin = resolve(fields[1], top_map).rpartition(":")
                lanes[instance] = True
    lanes = sorted(lanes)
    if not lanes:
        sys.exit(f"no {options.lane_cell} instance in {options.top}")

    # lane nets by the port they reach
    by_port = {}
    inner = []
    for net in lane_nets:
        port_conns = [fields for fields in net["conn"] if fields[0] == "*P"]
        if port_conns:
            for fields in port_conns:
                by_port[resolve(fields[1], lane_map).replace("\\", "")] = net
        else:
            inner.append(net)

    # A lane pin without a lane net is left bare on its lane side, where flat_timing.tcl
    # counts the loaded nets that have no parasitics.
    flat_nets = []
    joined = 0
    missing = []
    for net in top_nets:
        crossings = []
        for fields in net["conn"]:
            if fields[0] == "*I" and fields[-1] == options.lane_cell:
                instance, _, pin = resolve(fields[1], top_map).rpartition(":")
                pin = pin.replace("\\", "")
                if pin not in by_port:
                    missing.append(f"{instance}/{pin}")
                    continue
                crossings.append((fields[1], instance, pin))
        name = resolve(net["name"], top_map)
        flat = Net(name)
        joins = {token: flat.node() for token, instance, pin in crossings}
        add_part(flat, net, top_map, "", joins, options.lane_cell)
        for token, instance, pin in crossings:
            port = [fields[1] for fields in by_port[pin]["conn"] if fields[0] == "*P"][0]
            add_part(flat, by_port[pin], lane_map, instance + "/", {port: joins[token]}, scale=scale)
            joined += 1
        flat_nets.append(flat)

    for instance in lanes:
        for net in inner:
            flat = Net(f"{instance}/{resolve(net['name'], lane_map)}")
            add_part(flat, net, lane_map, instance + "/", {}, scale=scale)
            flat_nets.append(flat)

    with open(options.output, "w") as handle:
        for line in top_header:
            handle.write(line + "\n")
        handle.write("\n*PORTS\n")
        for line in top_ports:
            fields = line.split()
            handle.write(" ".join([resolve(fields[0], top_map)] + fields[1:]) + "\n")
        for flat in flat_nets:
            handle.write(f"\n*D_NET {flat.name} {flat.total:.6g}\n*CONN\n")
            for line in flat.conn:
                handle.write(line + "\n")
            handle.write("*CAP\n")
            for index, (node, value) in enumerate(flat.cap, 1):
                handle.write(f"{index} {node} {value}\n")
            handle.write("*RES\n")
            for index, (first, second, value) in enumerate(flat.res, 1):
                handle.write(f"{index} {first} {second} {value}\n")
            handle.write("*END\n")
    print(f"flat_spef: {len(flat_nets)} nets, {joined} lane pins joined, {len(lanes)} lanes")
    if missing:
        print(f"flat_spef: {len(missing)} lane pins without a lane net, such as {missing[0]}")


if __name__ == "__main__":
    main()
