#!/usr/bin/env python3
# Joins the lane's timing models and its measured arcs and checks into one view, with every
# table indexed by the slews and loads that the parent brings to the lane pins.

import argparse
import re
import sys

TABLES = ("cell_rise", "rise_transition", "cell_fall", "fall_transition")
CHECK_TYPES = ("setup_rising", "hold_rising", "recovery_rising", "removal_rising")


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.items = []

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name == name)]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', item)
                if match and match.group(1) == key:
                    return match.group(2).strip()
        return None

    def complex(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r'\s*(\w+)\s*\((.*)\)\s*;', item)
                if match and match.group(1) == key:
                    return match.group(2)
        return None


def parse(path):
    root = Group("root", "")
    stack = [root]
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            match = re.match(r'(\w+)\s*\((.*)\)\s*\{$', text)
            if match:
                group = Group(match.group(1), match.group(2))
                stack[-1].items.append(group)
                stack.append(group)
            elif text == "}":
                stack.pop()
            else:
                stack[-1].items.append(text)
    if len(stack) != 1:
        sys.exit(f"{path}: unbalanced groups")
    return root


def write(group, handle, depth=0):
    indent = "  " * depth
    handle.write(f"{indent}{group.name}({group.args}) {{\n")
    for item in group.items:
        if isinstance(item, Group):
            write(item, handle, depth + 1)
        else:
            handle.write(f"{indent}  {item}\n")
    handle.write(f"{indent}}}\n")


def numbers(text):
    return [float(value) for value in text.strip().strip('"').split(",")]


def table_values(group):
    return numbers(group.complex("values"))


def pins(library):
    cell = library.groups("cell")[0]
    result = {}
    for pin in cell.groups("pin"):
        result[pin.args.strip('"')] = pin
    for bus in cell.groups("bus"):
        for pin in bus.groups("pin"):
            result[pin.args.strip('"')] = pin
    return result


def timing_key(timing):
    return (timing.attribute("related_pin"), timing.attribute("timing_type"))


def row_text(values):
    return '"' + ", ".join(f"{value:.5f}" for value in values) + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="path prefix of the models, one for each clock slew")
    parser.add_argument("--arcs", help="measured output arcs; without them the models' arcs are kept")
    parser.add_argument("--loads", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--clock-slews", required=True)
    parser.add_argument("--input-slews", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    clock_slews = [float(value) for value in options.clock_slews.split(",")]
    input_slews = [float(value) for value in options.input_slews.split(",")]
    loads = [float(value) for value in options.loads.split(",")]
    models = [parse(f"{options.models}{index}.lib") for index in range(len(clock_slews))]
    base = models[0]
    library = base.groups("library")[0]
    model_pins = [pins(model.groups("library")[0]) for model in models]
    clock_index = '"' + ", ".join(f"{value:.5f}" for value in clock_slews) + '"'
    input_index = '"' + ", ".join(f"{value:.5f}" for value in input_slews) + '"'
    load_index = '"' + ", ".join(f"{value:.5f}" for value in loads) + '"'

    # output delays and slews by pin, edge, clock slew and load
    arcs = {}
    spread = (0.0, None)
    with open(options.arcs or "/dev/null") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"{options.arcs}:{number}: expected seven fields")
            pin, edge, clock, load, late, early, slew = fields
            arcs.setdefault(pin, {}).setdefault(edge, {})[(int(clock), int(load))] = (float(late), float(slew))
            if float(late) - float(early) > spread[0]:
                spread = (float(late) - float(early), pin)
    if spread[1]:
        print(f"lane_view_tables: widest spread between the latest and earliest path to an output"
              f" {spread[0]:.4f} ns at {spread[1]}")

    # check values by pin, check, edge, clock slew and input slew
    checks = {}
    with open(options.checks) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{options.checks}:{number}: expected six fields")
            pin, check, edge, clock, slew, value = fields
            checks.setdefault(pin, {}).setdefault(check, {}).setdefault(edge, {})[(int(clock), int(slew))] = float(value)

    # templates
    position = max(index for index, item in enumerate(library.items)
                   if isinstance(item, Group) and item.name == "lu_table_template") + 1
    arc_template = Group("lu_table_template", "view_arc")
    arc_template.items = ["variable_1 : input_net_transition;", "variable_2 : total_output_net_capacitance;"]
    check_template = Group("lu_table_template", "view_check")
    check_template.items = ["variable_1 : related_pin_transition;", "variable_2 : constrained_pin_transition;",
                            f"index_1({clock_index});", f"index_2({input_index});"]
    library.items[position:position] = [arc_template, check_template]

    used = set()
    for name, pin in model_pins[0].items():
        direction = pin.attribute("direction")
        is_clock = pin.attribute("clock") == "true"

        # outputs
        # The measured arcs hold the lane's own wire to the pin, so the pin adds no load.
        if direction == "output" and options.arcs:
            if name not in arcs:
                sys.exit(f"{name}: no arc was measured for this output")
            pin.items = ["capacitance : 0.0000;" if isinstance(item, str) and item.startswith("capacitance") else item
                         for item in pin.items]
            timings = [timing for timing in pin.groups("timing") if timing.attribute("timing_type") == "rising_edge"]
            if len(timings) != 1:
                sys.exit(f"{name}: expected one rising_edge arc in the model")
            timing = timings[0]
            timing.items = [item for item in timing.items if not isinstance(item, Group)]
            for table, edge, column in (("cell_rise", "rise", 0), ("rise_transition", "rise", 1),
                                        ("cell_fall", "fall", 0), ("fall_transition", "fall", 1)):
                values = arcs[name].get(edge)
                if not values:
                    sys.exit(f"{name}: no {edge} arc was measured")
                rows = []
                for clock in range(len(clock_slews)):
                    row = []
                    for load in range(len(loads)):
                        if (clock, load) not in values:
                            sys.exit(f"{name}: {edge} arc has no value at clock slew {clock_slews[clock]}"
                                     f" and load {loads[load]}")
                        row.append(values[(clock, load)][column])
                    rows.append(row)
                group = Group(table, "view_arc")
                group.items = [f"index_1({clock_index});", f"index_2({load_index});",
                               "values(" + ", ".join(row_text(row) for row in rows) + ");"]
                timing.items.append(group)
            continue

        # arcs of the clock tree, and of the outputs where none were measured
        if is_clock or direction == "output":
            for timing in pin.groups("timing"):
                key = timing_key(timing)
                others = []
                for pins_of_model in model_pins:
                    match = [other for other in pins_of_model[name].groups("timing") if timing_key(other) == key]
                    if len(match) != 1:
                        sys.exit(f"{name}: timing {key} not found once in every model")
                    others.append(match[0])
                for table in timing.groups():
                    if table.name not in TABLES:
                        continue
                    rows = []
                    for other in others:
                        same = other.groups(table.name)
                        if len(same) != 1:
                            sys.exit(f"{name}: {table.name} of {key} not found once in every model")
                        rows.append(table_values(same[0]))
                    if table.args == "scalar":
                        # Before the tree is built the timer reads a macro's clock tree arcs at
                        # the slew of the unbuffered clock net, so they stay scalars, at the
                        # first clock slew.
                        table.items = [f'values("{rows[0][0]:.5f}");']
                    else:
                        model_loads = table.complex("index_1")
                        table.args = "view_arc"
                        table.items = [f"index_1({clock_index});", f"index_2({model_loads});",
                                       "values(" + ", ".join(row_text(row) for row in rows) + ");"]
            continue

        # checks of inputs
        if direction != "input":
            continue
        old = [timing for timing in pin.groups("timing") if timing.attribute("timing_type") in CHECK_TYPES]
        if name not in checks:
            if old:
                sys.exit(f"{name}: the model checks this input, but no check value was measured")
            continue
        used.add(name)
        pin.items = [item for item in pin.items if item not in old]
        for check in ("setup", "hold", "recovery", "removal"):
            if check not in checks[name]:
                continue
            timing = Group("timing", "")
            timing.items = ['related_pin : "core_clk";', f"timing_type : {check}_rising;"]
            for edge in ("rise", "fall"):
                values = checks[name][check].get(edge)
                if not values:
                    continue
                rows = []
                for clock in range(len(clock_slews)):
                    row = []
                    for slew in range(len(input_slews)):
                        if (clock, slew) not in values:
                            sys.exit(f"{name}: {check} {edge} has no value at clock slew {clock_slews[clock]}"
                                     f" and input slew {input_slews[slew]}")
                        row.append(values[(clock, slew)])
                    rows.append(row)
                constraint = Group(f"{edge}_constraint", "view_check")
                constraint.items = ["values(" + ", ".join(row_text(row) for row in rows) + ");"]
                timing.items.append(constraint)
            pin.items.append(timing)

    unknown = sorted(set(checks) - used)
    if unknown:
        sys.exit(f"check values for pins that the model has no input for: {', '.join(unknown[:5])}")

    with open(options.output, "w") as handle:
        write(library, handle)


if __name__ == "__main__":
    main()
