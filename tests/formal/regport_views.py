#!/usr/bin/env python3
"""Give each storage element loaded from a reset pin its own view of that pin"""

import argparse
import json
import sys

STORING = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch"}
ASYNC = {"$adff", "$aldff"}
STORED_INPUTS = ("D", "EN", "SRST")
NOT_COMBINATIONAL = ("dff", "latch", "$ff", "$sr", "mem", "$any", "$assert", "$assume", "$cover", "$live",
                     "$fair", "$check", "$print", "$initstate", "$allconst", "$allseq")


def fail(message):
    print(f"FAIL regport views: {message}", file=sys.stderr)
    sys.exit(1)


def binary(value):
    return format(value, "032b")


parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--top", default="md_regport")
parser.add_argument("--pin", default="core_rst_n")
parser.add_argument("--clock", default="rclk")
parser.add_argument("--expect", nargs="+", default=[],
                    help="the storage elements that must get a view, by the name of their output")
args = parser.parse_args()

with open(args.input) as handle:
    design = json.load(handle)
try:
    module = design["modules"][args.top]
    ports = module["ports"]
    cells = module["cells"]
    netnames = module["netnames"]
    pin_bits = ports[args.pin]["bits"]
    clock_bits = ports[args.clock]["bits"]
except KeyError as missing:
    fail(f"{args.input} has no {missing}")
if len(pin_bits) != 1 or len(clock_bits) != 1:
    fail(f"{args.pin} and {args.clock} must be one bit each")
pin = pin_bits[0]
clock = clock_bits[0]

# names, drivers and the kind of every cell
bit_names = {}
for name, net in sorted(netnames.items(), key=lambda item: item[1].get("hide_name", 0), reverse=True):
    for index, bit in enumerate(net["bits"]):
        bit_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

all_bits = {bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int)}
drivers = {}
for name, cell in cells.items():
    kind = cell["type"]
    if kind == "$scopeinfo":
        continue
    if not kind.startswith("$"):
        fail(f"cell {name} is an instance of {kind}, so the netlist is not flat")
    if kind not in STORING | ASYNC and any(word in kind for word in NOT_COMBINATIONAL):
        fail(f"cell {name} has the type {kind}, which this script does not handle")
    if "port_directions" not in cell:
        fail(f"cell {name} has no port directions")
    for port, direction in cell["port_directions"].items():
        for bit in cell["connections"][port]:
            if isinstance(bit, int):
                all_bits.add(bit)
                if direction == "output":
                    drivers[bit] = (name, port)
next_bit = max(all_bits | {pin, clock}) + 1


def async_control(cell):
    """the asynchronous control bit, its active level and the value it loads"""
    parameters = cell["parameters"]
    connections = cell["connections"]
    if cell["type"] == "$adff":
        control = connections["ARST"]
        level = int(parameters["ARST_POLARITY"], 2)
        width = int(parameters["WIDTH"], 2)
        value = list(reversed(parameters["ARST_VALUE"].rjust(width, "0")[-width:]))
    else:
        control = connections["ALOAD"]
        level = int(parameters["ALOAD_POLARITY"], 2)
        value = connections["AD"]
    if len(control) != 1:
        fail(f"the asynchronous control of {cell['type']} is {len(control)} bits wide")
    return control[0], level, value


# Combinational reach of the pin. The output of an asynchronously cleared
# flop follows its clear at once, so the search goes through it.
reach = {}


def reaches(bit):
    if not isinstance(bit, int):
        return False
    if bit == pin:
        return True
    if bit in reach:
        if reach[bit] is None:
            fail(f"combinational loop through {bit_names.get(bit, bit)}")
        return reach[bit]
    if bit not in drivers:
        return False
    reach[bit] = None
    name, _ = drivers[bit]
    cell = cells[name]
    if cell["type"] in ASYNC:
        control, _, value = async_control(cell)
        inputs = [control] + list(value)
    elif cell["type"] in STORING:
        inputs = []
    else:
        inputs = [input_bit for port, direction in cell["port_directions"].items() if direction == "input"
                  for input_bit in cell["connections"][port]]
    reach[bit] = any(reaches(input_bit) for input_bit in inputs)
    return reach[bit]


elements = []
for name, cell in cells.items():
    if cell["type"] not in STORING | ASYNC:
        continue
    inputs = [bit for port in STORED_INPUTS for bit in cell["connections"].get(port, [])]
    if any(reaches(bit) for bit in inputs):
        elements.append(name)
if not elements:
    fail(f"no storage element is loaded from {args.pin}")


def new_bits(width):
    global next_bit
    bits = list(range(next_bit, next_bit + width))
    next_bit += width
    return bits


def add_net(name, bits, hidden=True):
    netnames[name] = {"hide_name": 1 if hidden else 0, "bits": bits, "attributes": {}}


def add_cell(name, kind, parameters, directions, connections):
    cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                   "port_directions": directions, "connections": connections}


def add_gate(name, kind, a, b):
    y = new_bits(1)
    add_cell(name, kind, {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                          "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
             {"A": "input", "B": "input", "Y": "output"}, {"A": [a], "B": [b], "Y": y})
    return y[0]


def add_mux(name, low, high, select):
    y = new_bits(len(low))
    add_cell(name, "$mux", {"WIDTH": binary(len(low))},
             {"A": "input", "B": "input", "S": "input", "Y": "output"},
             {"A": list(low), "B": list(high), "S": [select], "Y": y})
    return y


def held_or_loaded(name, cell, control, stored):
    """the output of an asynchronous cell, given its control and stored bits"""
    _, level, value = async_control(cell)
    if level:
        return add_mux(name, stored, value, control)
    return add_mux(name, value, stored, control)


# Stored value of each asynchronous cell, before its clear or load
stored_bits = {name: new_bits(len(cell["connections"]["Q"])) for name, cell in cells.items()
               if cell["type"] in ASYNC}

# the pin at the last rclk edge and the late flag
prev = new_bits(1)
add_cell("$views$prev", "$dff", {"WIDTH": binary(1), "CLK_POLARITY": binary(1)},
         {"CLK": "input", "D": "input", "Q": "output"}, {"CLK": [clock], "D": [pin], "Q": prev})
add_net(f"{args.pin}_prev", prev, hidden=False)
late = new_bits(1)
ports["reset_late"] = {"direction": "input", "bits": late}
add_net("reset_late", late, hidden=False)
prev_late = add_gate("$views$prev_late", "$and", prev[0], late[0])


def copy_cone(bit, view, mapping, tag):
    if not reaches(bit):
        return bit
    if bit == pin:
        return view
    if bit in mapping:
        return mapping[bit]
    name, port = drivers[bit]
    cell = cells[name]
    copy_name = f"$views${tag}${name}"
    if cell["type"] in ASYNC:
        control, _, _ = async_control(cell)
        outputs = held_or_loaded(copy_name, cell, copy_cone(control, view, mapping, tag), stored_bits[name])
        mapping.update(zip(cell["connections"]["Q"], outputs))
        return mapping[bit]
    connections = {}
    for cell_port, direction in cell["port_directions"].items():
        old = cell["connections"][cell_port]
        if direction == "input":
            connections[cell_port] = [copy_cone(input_bit, view, mapping, tag) for input_bit in old]
        else:
            connections[cell_port] = new_bits(len(old))
            mapping.update(zip(old, connections[cell_port]))
    cells[copy_name] = dict(cell, hide_name=1, connections=connections)
    return mapping[bit]


# One view and one cone copy per element
viewed = []
for name in elements:
    cell = cells[name]
    label = bit_names.get(cell["connections"]["Q"][0], name).replace("[0]", "")
    viewed.append(label)
    tag = label.replace(".", "_")
    choice = new_bits(1)
    add_cell(f"$views${tag}$choice", "$anyseq", {"WIDTH": binary(1)}, {"Y": "output"}, {"Y": choice})
    add_net(f"choice.{label}", choice, hidden=False)
    view = add_gate(f"$views${tag}$view", "$or", pin, add_gate(f"$views${tag}$late", "$and", prev_late, choice[0]))
    add_net(f"{args.pin}_view.{label}", [view], hidden=False)
    mapping = {}
    for port in STORED_INPUTS:
        if port in cell["connections"]:
            cell["connections"][port] = [copy_cone(bit, view, mapping, tag) for bit in cell["connections"][port]]

# Asynchronous cells as plain flops, cleared at once by the pin itself
for name, stored in stored_bits.items():
    cell = cells[name]
    control, _, _ = async_control(cell)
    outputs = cell["connections"]["Q"]
    loaded = held_or_loaded(f"$views$load${name}", cell, control, cell["connections"]["D"])
    result = held_or_loaded(f"$views$out${name}", cell, control, stored)
    add_cell(f"$views$hold${name}", "$pos", {"A_SIGNED": binary(0), "A_WIDTH": binary(len(stored)),
                                              "Y_WIDTH": binary(len(stored))},
             {"A": "input", "Y": "output"}, {"A": result, "Y": outputs})
    cells[name] = {"hide_name": cell.get("hide_name", 1), "type": "$dff", "attributes": cell.get("attributes", {}),
                   "parameters": {"WIDTH": cell["parameters"]["WIDTH"],
                                  "CLK_POLARITY": cell["parameters"]["CLK_POLARITY"]},
                   "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                   "connections": {"CLK": cell["connections"]["CLK"], "D": loaded, "Q": stored}}
    add_net(f"{bit_names.get(outputs[0], name).replace('[0]', '')}.stored", stored, hidden=False)

design["modules"] = {args.top: module}
with open(args.output, "w") as handle:
    json.dump(design, handle, indent=1)

print(f"{args.pin} views: {' '.join(viewed)}")
if args.expect and sorted(args.expect) != sorted(viewed):
    fail(f"expected views for {' '.join(sorted(args.expect))}")
