#!/usr/bin/env python3
"""Writes the Tcl edit list of the lane's layout ECO from two gate netlists.

The patched lane's synthesis gives the fan-in cones of the registers that the late change
alters or adds. A net of those cones that has the function of a net of the signed-off
lane is taken from the lane as it stands, and the rest of each cone is copied cell for cell
into it. Random simulation proposes each such net, and a SAT proof (z3) must confirm it
before it is used. The list is generated for each run and is not committed.

usage: late_change_cones.py cone PATCHED_SYNTH.v FROZEN_FINAL.v LIBERTY CONE.v
       late_change_cones.py edits PATCHED_SYNTH.v FROZEN_FINAL.v CONE_MAPPED.v EDITS.tcl
"""

import ast
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

OUTPUTS = {"Q", "Q_N", "Y", "X", "L_HI", "L_LO", "GCLK"}

# registers whose next state the change alters, and those that it adds
CHANGED = [r"u_shape\.word_smooth\[\d+\]\$"]
ADDED = [r"weight\[\d+\]\$", r"work_weight\[\d+\]\$", r"u_shape\.weight\[\d+\]\$"]

# Random simulation finds the nets of equal function. A net that is nearly constant over
# the patterns can agree with a different function by chance, so it is never taken.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
RARE = 64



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


def load_functions(path):
    """output functions of the combinational cells, as Python expressions"""
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and cell and pin:
            text = match.group(1)
            if re.search(r"\bI?QN?\b|int_", text):
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", expression))
            functions[(cell, pin)] = expression
    return functions


def leaf_value(key):
    """random patterns of one leaf, in chunks of differing kind

    The first half of the patterns are independent bits, plain or biased. In the second
    half every bus is a small signed number, its low bits random and the rest a copy of its
    sign, so that carries run the whole length of the update's adders. A sign and a length
    are drawn for each pattern, shared by every bus or drawn for each one.
    """
    generator = random.Random(repr(key))
    chunk = PATTERNS // 8
    name, _ = key
    match = re.match(r"(.*?)\[(\d+)\]", name)
    bus, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
    value = 0
    for k in range(8):
        bits = generator.getrandbits(chunk)
        if k in (2, 3):
            other = generator.getrandbits(chunk)
            bits = bits & other if k == 2 else bits | other
        elif k >= 4:
            sign_scope = "all" if k in (4, 6) else bus
            length_scope = "all" if k in (4, 7) else bus
            sign = random.Random(f"sign {k} {sign_scope}").getrandbits(chunk)
            lengths = random.Random(f"length {k} {length_scope}")
            low = 0
            for pattern in range(chunk):
                if bit < lengths.randrange(18):
                    low |= 1 << pattern
            bits = (bits & low) | (sign & ~low & ((1 << chunk) - 1))
        value |= bits << (k * chunk)
    return value


class Netlist:
    """a gate netlist with its driver map, simulated on random patterns"""

    def __init__(self, path, functions):
        self.cells, self.drivers = load(path)
        self.functions = functions
        self.compiled = {key: compile(text, str(key), "eval") for key, text in functions.items()}
        self.outputs = load_outputs(path)
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin not in OUTPUTS:
                    self.loads[net].append((name, pin))
        self.order = []
        self.values = self.simulate({})

    def is_logic(self, net):
        if net not in self.drivers:
            return False
        name, pin = self.drivers[net]
        return (self.cells[name][0], pin) in self.functions

    def leaf_key(self, net):
        if net not in self.drivers:
            return ("port", net)
        return self.drivers[net]

    def inputs(self, net):
        name, _ = self.drivers[net]
        return [source for pin, source in self.cells[name][1].items() if pin not in OUTPUTS]

    def evaluate(self, net, values):
        name, pin = self.drivers[net]
        scope = {other: values[source] for other, source in self.cells[name][1].items() if other not in OUTPUTS}
        scope["MASK"] = MASK
        return eval(self.compiled[(self.cells[name][0], pin)], {}, scope) & MASK

    def simulate(self, overrides):
        """every net from its leaves, which overrides can set by leaf key; the first run
        records the order of evaluation"""
        values = {}
        record = not self.order
        open_nets = set()
        nets = set(self.drivers)
        for _, pins in self.cells.values():
            nets.update(pins.values())
        for start in sorted(nets):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if not self.is_logic(net):
                    key = self.leaf_key(net)
                    values[net] = overrides[key] if key in overrides else leaf_value(key)
                    stack.pop()
                    continue
                if net not in open_nets:
                    open_nets.add(net)
                    for source in self.inputs(net):
                        if source in open_nets and source not in values:
                            # a loop through logic is cut where it closes
                            values[source] = leaf_value(("loop", source))
                        elif source not in values:
                            stack.append(source)
                    continue
                values[net] = self.evaluate(net, values)
                if record:
                    self.order.append(net)
                open_nets.discard(net)
                stack.pop()
        return values

    def resimulate(self, changed):
        """values with some nets forced, and the logic after them evaluated again"""
        values = dict(self.values)
        values.update(changed)
        dirty = set(changed)
        for net in self.order:
            if net in changed:
                continue
            if any(source in dirty for source in self.inputs(net)):
                value = self.evaluate(net, values)
                if value != values[net]:
                    values[net] = value
                    dirty.add(net)
        return values


class Proof:
    """one SAT problem over the logic of both lanes, whose leaves are shared by key"""

    def __init__(self):
        self.count = 1
        self.clauses = [[1]]
        self.leaves = {}
        self.trees = {}

    def variable(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        return self.leaves[key]

    def both(self, a, b):
        if a == -1 or b == -1 or a == -b:
            return -1
        if a == 1 or a == b:
            return b
        if b == 1:
            return a
        out = self.variable()
        self.clauses += [[-out, a], [-out, b], [out, -a, -b]]
        return out

    def differ(self, a, b):
        if a == b:
            return -1
        if a == -b:
            return 1
        if abs(a) == 1:
            return -b if a == 1 else b
        if abs(b) == 1:
            return -a if b == 1 else a
        out = self.variable()
        self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out

    def expression(self, node, pins):
        if isinstance(node, ast.Expression):
            return self.expression(node.body, pins)
        if isinstance(node, ast.Name):
            return 1 if node.id == "MASK" else pins[node.id]
        if isinstance(node, ast.Constant):
            return 1 if node.value else -1
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.expression(node.operand, pins)
        left = self.expression(node.left, pins)
        right = self.expression(node.right, pins)
        if isinstance(node.op, ast.BitAnd):
            return self.both(left, right)
        if isinstance(node.op, ast.BitOr):
            return -self.both(-left, -right)
        return self.differ(left, right)

    def encode(self, netlist, net, cache, forced=None, base=None, reach=()):
        """the literal of a net; forced nets take the given literals, and every net outside
        their fan-out (reach) is taken from the base cache"""
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if forced and current in forced:
                cache[current] = forced[current]
            elif base is not None and current not in reach:
                cache[current] = self.encode(netlist, current, base)
            elif not netlist.is_logic(current):
                cache[current] = self.leaf(netlist.leaf_key(current))
            elif current not in open_nets:
                open_nets.add(current)
                for source in netlist.inputs(current):
                    if source in open_nets and source not in cache:
                        cache[source] = self.leaf(("loop", source))
                    elif source not in cache:
                        stack.append(source)
                continue
            else:
                name, pin = netlist.drivers[current]
                master, pins = netlist.cells[name]
                key = (master, pin)
                if key not in self.trees:
                    self.trees[key] = ast.parse(netlist.functions[key], mode="eval")
                scope = {other: cache[source] for other, source in pins.items() if other not in OUTPUTS}
                cache[current] = self.expression(self.trees[key], scope)
                open_nets.discard(current)
            stack.pop()
        return cache[net]

    def equal(self, pairs):
        """whether every pair of literals is equal for every value of the leaves"""
        misses = [self.differ(a, b) for a, b in pairs]
        misses = [miss for miss in misses if miss != -1]
        if not misses:
            return True
        if 1 in misses:
            return False
        self.clauses.append(misses)
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as cnf:
            cnf.write(f"p cnf {self.count} {len(self.clauses)}\n")
            cnf.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in self.clauses))
        try:
            result = subprocess.run(["z3", "-dimacs", cnf.name], capture_output=True, text=True)
        finally:
            os.unlink(cnf.name)
        if result.stdout.startswith("s UNSATISFIABLE"):
            return True
        if result.stdout.startswith("s SATISFIABLE"):
            return False
        sys.exit(f"z3 gave no answer: {result.stdout[:200]} {result.stderr[:200]}")


def fanout(netlist, nets):
    """nets that the logic after the given nets drives"""
    reached = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        for name, _ in netlist.loads[net]:
            master, pins = netlist.cells[name]
            for pin, out in pins.items():
                if pin in OUTPUTS and (master, pin) in netlist.functions and out not in reached:
                    reached.add(out)
                    stack.append(out)
    return reached


def load_outputs(path):
    nets = []
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", open(path).read(), re.M):
        high, low, name = match.groups()
        if high is None:
            nets.append(name.lstrip("\\"))
        else:
            nets += [f"{name.lstrip(chr(92))}[{k}]" for k in range(int(low), int(high) + 1)]
    return nets


def main():
    mode = sys.argv[1]
    synth_path, final_path = sys.argv[2:4]
    if mode == "edits":
        mapped_path, out_path = sys.argv[4:6]
        synth, synth_drivers = load(synth_path)
        final, _ = load(final_path)
    else:
        liberty_path, out_path = sys.argv[4:6]
        functions = load_functions(liberty_path)
        patched = Netlist(synth_path, functions)
        frozen = Netlist(final_path, functions)
        synth, synth_drivers, final = patched.cells, patched.drivers, frozen.cells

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

    if mode == "edits":
        write_edits(synth, synth_drivers, final, load_mapped(mapped_path), added, flop_of, out_path, synth_path)
    else:
        write_cone(patched, frozen, changed, added, flop_of, out_path)


def write_cone(patched, frozen, changed, added, flop_of, out_path):
    synth, synth_drivers = patched.cells, patched.drivers

    # the patched lane with every new register at 0, which is the frozen lane's function
    zero = {}
    for name in added:
        for pin in ("Q", "Q_N"):
            if pin in synth[name][1]:
                zero[(name, pin)] = 0 if pin == "Q" else MASK
    plain = patched.simulate(zero)
    weighted = {net for net in patched.values if patched.values[net] != plain[net]}

    # nets of the signed-off lane by function, logic outputs only and never a tie or spare
    by_value = {}
    for net, (name, pin) in frozen.drivers.items():
        master = frozen.cells[name][0]
        if not frozen.is_logic(net) or name.startswith("spare_") or "tie" in master:
            continue
        value = frozen.values[net]
        ones = bin(value).count("1")
        if ones < RARE or ones > PATTERNS - RARE:
            continue
        # logic ahead of buffers, then the lightest load
        rank = ("buf" in master, len(frozen.loads[net]), net)
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    def counterpart(value):
        """the lane's net of this function, or of its inverse, as (net, inverted)"""
        for inverted, wanted in ((False, value), (True, ~value & MASK)):
            if wanted in by_value:
                return by_value[wanted][1], inverted
        return None

    # A place must be proved to have its lane net's function with every new register at 0.
    place_misses = []

    def at_rest(net, lane_net, inverted):
        proof = Proof()
        literal = proof.encode(patched, net, {})
        for key, value in zero.items():
            if key in proof.leaves:
                proof.clauses.append([proof.leaves[key] if value else -proof.leaves[key]])
        lane_literal = proof.encode(frozen, lane_net, {})
        if proof.equal([(literal, -lane_literal if inverted else lane_literal)]):
            return True
        place_misses.append(net)
        return False

    # The change reaches the smoothed word through nets that exist in both lanes. Every net
    # of the patched cones that the weight alters, and whose function at weight 0 the lane
    # already has, is a place where the new logic could take over the lane's loads. Those
    # furthest from the weight are dropped first, as long as the lane's own logic then
    # still gives every register, macro and port its patched function.
    cone = set()
    stack = [synth[name][1]["D"] for name in changed]
    while stack:
        net = stack.pop()
        if net in cone or not patched.is_logic(net):
            continue
        cone.add(net)
        stack += patched.inputs(net)
    # Several nets of the patched cones can share one lane net at rest, such as the sign of
    # the difference, which fills the top bits of every step, so a lane net is given to the
    # first of them only. The register inputs come first, so that the full set is always a
    # valid one.
    candidates = {}
    for name in changed:
        net = synth[name][1]["D"]
        lane_net = frozen.cells[name][1]["D"]
        if at_rest(net, lane_net, False):
            candidates[lane_net] = (net, False)
    for net in sorted(cone & weighted):
        found = counterpart(plain[net])
        if found and found[0] not in candidates and at_rest(net, *found):
            candidates[found[0]] = (net, found[1])

    # Apart from the registers that the change alters, both lanes must give every register
    # that they share the same next state, or the start database is not the frozen design.
    differing = []
    for name, (master, pins) in synth.items():
        if name in changed or "df" not in master or name not in frozen.cells:
            continue
        lane_pins = frozen.cells[name][1]
        if "D" in lane_pins and frozen.values[lane_pins["D"]] != patched.values[pins["D"]]:
            differing.append(name)
    if differing:
        sys.exit(f"{len(differing)} registers differ between the lanes ahead of the change: {sorted(differing)[:8]}")

    observed = set(frozen.outputs)
    for name, (master, pins) in frozen.cells.items():
        if not any((master, pin) in frozen.functions for pin in pins):
            observed.update(net for pin, net in pins.items() if pin not in OUTPUTS)
    expected = {net: frozen.values[net] for net in observed}
    for name in changed:
        expected[frozen.cells[name][1]["D"]] = patched.values[synth[name][1]["D"]]

    def simulated(chosen):
        forced = {}
        for lane_net in chosen:
            net, inverted = candidates[lane_net]
            forced[lane_net] = ~patched.values[net] & MASK if inverted else patched.values[net]
        values = frozen.resimulate(forced)
        return all(values[net] == value for net, value in expected.items())

    # The random patterns only screen a set of places. Every register input, macro pin and
    # output after them must then be proved equal to the patched lane's, since patterns that
    # let a carry run the adder's whole length are rare (runs late 3 to late 5).
    rejected = []

    def proved(chosen):
        proof = Proof()
        patched_cache, frozen_cache, edited_cache = {}, {}, {}
        forced = {}
        for lane_net in chosen:
            net, inverted = candidates[lane_net]
            literal = proof.encode(patched, net, patched_cache)
            forced[lane_net] = -literal if inverted else literal
        reach = fanout(frozen, forced)
        points = {frozen.cells[name][1]["D"]: synth[name][1]["D"] for name in changed}
        pairs = []
        for point in sorted(observed & (reach | set(forced))):
            if point not in points:
                edited = proof.encode(frozen, point, edited_cache, forced, frozen_cache, reach)
                pairs.append((edited, proof.encode(frozen, point, frozen_cache)))
        for point, net in sorted(points.items()):
            edited = proof.encode(frozen, point, edited_cache, forced, frozen_cache, reach)
            pairs.append((edited, proof.encode(patched, net, patched_cache)))
        return proof.equal(pairs)

    def valid(chosen):
        if not simulated(chosen):
            return False
        if proved(chosen):
            return True
        rejected.append(sorted(chosen))
        return False

    def depth(net):
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in weighted or not patched.is_logic(current):
                continue
            seen.add(current)
            stack += patched.inputs(current)
        return len(seen)

    chosen = set(candidates)
    if not valid(chosen):
        sys.exit("the lane's logic does not give the patched function even with every candidate net replaced")
    for lane_net in sorted(candidates, key=lambda k: (-depth(candidates[k][0]), k)):
        if valid(chosen - {lane_net}):
            chosen.discard(lane_net)

    # A net of the lane is taken as a leaf of the copied logic only once it is proved to have
    # the function of the patched net, whatever the new registers hold. A net after a place
    # takes the new logic's value once the edit is made, which the proof of the leaf does not
    # see, so such a net is never a leaf and its logic is copied instead.
    leaf_misses = []
    edited_reach = fanout(frozen, chosen) | set(chosen)

    def same(net, lane_net, inverted):
        proof = Proof()
        literal = proof.encode(frozen, lane_net, {})
        if proof.equal([(proof.encode(patched, net, {}), -literal if inverted else literal)]):
            return True
        leaf_misses.append(net)
        return False

    # cones of the chosen nets and of the new registers, back to registers and lane nets
    copied = []
    seen = set()
    leaves = {}
    ports = []

    def walk(net):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in synth_drivers:
                ports.append(net)
                continue
            name, pin = synth_drivers[net]
            if not patched.is_logic(net):
                source = flop_of.get(name, name)
                if source not in frozen.cells:
                    sys.exit(f"cone leaf {name} is not in the frozen lane")
                leaves[net] = (source, pin, False)
                continue
            if net not in weighted:
                found = counterpart(patched.values[net])
                if found and found[0] not in edited_reach and same(net, *found):
                    lane_name, lane_pin = frozen.drivers[found[0]]
                    leaves[net] = (lane_name, lane_pin, found[1])
                    continue
            copied.append(name)
            stack += patched.inputs(net)

    outputs = []
    for lane_net in sorted(chosen):
        net, inverted = candidates[lane_net]
        walk(net)
        lane_name, lane_pin = frozen.drivers[lane_net]
        outputs.append((net, inverted, f"move {tcl_name(lane_name)} {lane_pin}"))
    for name in added:
        net = synth[name][1]["D"]
        walk(net)
        outputs.append((net, False, f"register {tcl_name(name)} D"))
    if ports:
        sys.exit(f"cone leaves at ports, which the edit does not join: {sorted(ports)}")

    write_module(synth, copied, leaves, outputs, out_path)
    reused = sum(1 for leaf in leaves.values() if frozen.is_logic(frozen.cells[leaf[0]][1].get(leaf[1], "")))
    print(f"late_change_cones: {len(chosen)} nets of the lane taken over by new logic, "
          f"{len(copied)} cells copied, {len(leaves)} leaves, {reused} of them nets of the lane's logic")
    print(f"late_change_cones: the proof refused {len(place_misses)} places, {len(rejected)} sets of places and "
          f"{len(leaf_misses)} leaves that the random patterns passed")
    for net in place_misses:
        print(f"  place refused: {net}")
    for net in leaf_misses:
        print(f"  leaf refused: {net}")


def verilog_name(net):
    return "\\" + net + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net) else net


def write_module(synth, copied, leaves, outputs, out_path):
    """the cones as one module, leaves as inputs and the nets to join as outputs"""
    inputs = {}
    for net, (name, pin, inverted) in sorted(leaves.items()):
        inputs.setdefault((name, pin), f"leaf_{len(inputs)}")
    names = [f"next_{k}" for k in range(len(outputs))]
    lines = ["module late_cone (" + ", ".join(list(inputs.values()) + names) + ");"]
    lines += [f"  input {port};" for port in inputs.values()]
    lines += [f"  output {port};" for port in names]

    def local(net):
        return verilog_name("n" + net)

    nets = set(leaves)
    for name in copied:
        nets.update(synth[name][1].values())
    lines += [f"  wire {local(net)};" for net in sorted(nets)]
    for net, (name, pin, inverted) in sorted(leaves.items()):
        lines.append(f"  assign {local(net)} = {'~' if inverted else ''}{inputs[(name, pin)]};")
    for name in copied:
        master, pins = synth[name]
        connections = ", ".join(f".{pin}({local(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name('c' + name)} ({connections});")
    for port, (net, inverted, _) in zip(names, outputs):
        lines.append(f"  assign {port} = {'~' if inverted else ''}{local(net)};")
    lines.append("endmodule")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")

    # the meaning of each port, for the edit list
    with open(out_path + ".ports", "w") as out:
        for (name, pin), port in inputs.items():
            out.write(f"{port} pin {tcl_name(name)} {pin}\n")
        for port, (_, _, target) in zip(names, outputs):
            out.write(f"{port} {target}\n")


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


def write_edits(synth, synth_drivers, final, mapped, added, flop_of, out_path, synth_path):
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
        return f"net {tcl_name('late_net_' + re.sub(r'[^A-Za-z0-9_]', '_', net).strip('_'))}"

    # Registers that reset with rst_n in both netlists. The ECO takes the reset net of the
    # nearest one, since the port reaches the flops only through its buffer tree.
    resets = sorted(k for k, (m, p) in synth.items() if "df" in m and p.get("RESET_B") == "rst_n" and k in final)
    lines = ["set late_reset_sources {" + " ".join(tcl_name(k) for k in resets) + "}"]

    # spare flops first, so that the cones find the registers' output nets
    for name in added:
        pins = synth[name][1]
        clock = "core" if pins["CLK"] == "core_clk" else "shape"
        lines.append(f"late_flop {tcl_name(flop_of[name])} {tcl_name(name)} {tcl_name(pins['Q'])} {clock}")

    # A spare is taken only for a mux. The group lies beside the shape unit, and the write
    # decode of the weights starts at the configuration registers, where spare gates put
    # 0.1 pF wires on the decode (-0.07 ns on the weight registers, current run's placement).

    counts = defaultdict(int)
    for k, (master, pins) in enumerate(cells):
        counts[master] += 1
        cell = f"late_{k}"
        spare = "spare" if "mux" in master else "new"
        lines.append(f"late_cell {cell} {master} {spare}")
        for pin, net in sorted(pins.items()):
            lines.append(f"late_connect {cell} {pin} {{{reference(net)}}}")

    # the lane's nets that the new logic takes over, then the new registers' inputs
    for port, target in sorted(ports.items(), key=lambda item: item[0]):
        if port.startswith("next_"):
            kind, name, pin = target.split(" ")
            if kind == "move":
                lines.append(f"late_move {name} {pin} {{{reference(port)}}}")
            else:
                lines.append(f"late_connect {tcl_name(flop_of[name.strip('{}')])} {pin} {{{reference(port)}}}")
    for name in added:
        reset = synth[name][1]["RESET_B"]
        if reset == "rst_n":
            lines.append(f"late_connect {tcl_name(flop_of[name])} RESET_B reset")
        elif synth[synth_drivers[reset][0]][0] == "sg13g2_tiehi":
            lines.append(f"late_tie_high {tcl_name(flop_of[name])} RESET_B")
        else:
            sys.exit(f"{name}: reset from {reset}, which the edit does not join")

    with open(out_path, "w") as out:
        out.write(f"# generated by late_change_cones.py from {synth_path} and its remapped cones\n")
        out.write("\n".join(lines) + "\n")
    print(f"late_change_cones: {len(cells)} cells in the remapped cones")
    for master, count in sorted(counts.items()):
        print(f"  {master} {count}")


if __name__ == "__main__":
    main()
