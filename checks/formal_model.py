#!/usr/bin/env python3
"""Formal models of flattened Yosys JSON netlists for the mutant equivalence check."""
import argparse
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"


def fail(text):
    print(f"formal_model: {text}", file=sys.stderr)
    sys.exit(1)


def width_parameters(width, ports):
    parameters = {}
    for port in ports:
        parameters[f"{port}_SIGNED"] = 0
        parameters[f"{port}_WIDTH"] = width
    return parameters


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.ports = module["ports"]
        self.next_bit = 2 + max(bit for net in self.nets.values() for bit in net["bits"] if isinstance(bit, int))

    def new_bits(self, name, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        self.nets[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits

    def add_cell(self, name, kind, parameters, inputs, outputs):
        directions = {port: "input" for port in inputs}
        directions.update({port: "output" for port in outputs})
        self.cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": {**inputs, **outputs}}

    def flops(self):
        return {name: cell for name, cell in self.cells.items() if cell["type"] == "$dff"}

    def replace_bits(self, mapping):
        for cell in self.cells.values():
            for port, bits in cell["connections"].items():
                cell["connections"][port] = [mapping.get(bit, bit) for bit in bits]
        for net in self.nets.values():
            net["bits"] = [mapping.get(bit, bit) for bit in net["bits"]]


# A flop behind a clock gate keeps its value while ENA | SE is low, which is
# what the glitch-free gate does at each rising edge of its clock.
def gate_flops(netlist):
    gated = {}
    for name in [name for name, cell in netlist.cells.items() if cell["type"] == GATE]:
        pins = netlist.cells.pop(name)["connections"]
        enable = netlist.new_bits(f"{name}.formal_enable", 1)
        netlist.add_cell(f"{name}.enable_or", "$or", {**width_parameters(1, "AB"), "Y_WIDTH": 1},
                         {"A": pins["ENA"], "B": pins["SE"]}, {"Y": enable})
        gated[pins["GCLK"][0]] = (pins["CLK"][0], enable)
    for clock, _ in gated.values():
        if clock in gated:
            fail("a clock gate is fed by another gated clock")

    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind != "$dff" and any(word in kind for word in ("dff", "latch", "$sr", "$ff")):
            fail(f"{name}: cell type {kind} is not handled")

    converted = 0
    for name, cell in list(netlist.flops().items()):
        pins = cell["connections"]
        clock = pins["CLK"][0]
        if clock not in gated:
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"{name}: a gated flop on the falling edge")
        width = len(pins["Q"])
        held = netlist.new_bits(f"{name}.formal_next", width)
        netlist.add_cell(f"{name}.formal_hold", "$mux", {"WIDTH": width},
                         {"A": pins["Q"], "B": pins["D"], "S": gated[clock][1]}, {"Y": held})
        pins["D"] = held
        pins["CLK"] = [gated[clock][0]]
        converted += 1

    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gated for bit in bits):
                fail(f"{name}.{port} uses a gated clock as data")
    print(f"formal_model: {len(gated)} clock gates, {converted} flops behind them")


# The flops of a cut clock are removed, and the solver gives their outputs a
# free value in every cycle.
def cut_clock(netlist, port):
    if port not in netlist.ports:
        fail(f"no clock port {port}")
    clock = netlist.ports[port]["bits"]
    names = [name for name, cell in netlist.flops().items() if cell["connections"]["CLK"] == clock]
    for name in names:
        del netlist.cells[name]
    print(f"formal_model: {len(names)} flops on {port} given free values")


# Every register of the mutant copy, except those named own, reads the gold
# copy's register of the same name, and an assertion checks in every cycle
# that both copies compute the same next value for it. By induction over the
# cycles the mutant then never leaves the gold copy's state, so the sharing
# changes none of its outputs, and the solver sees one datapath instead of two.
def share(netlist, gold, mutant, own):
    counterpart = {}
    names = {}
    for name, net in netlist.nets.items():
        if net["hide_name"]:
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name)
        if not name.startswith(mutant + "."):
            continue
        twin = netlist.nets.get(gold + name[len(mutant):])
        if twin is not None and len(twin["bits"]) == len(net["bits"]):
            for bit, gold_bit in zip(net["bits"], twin["bits"]):
                if isinstance(bit, int):
                    counterpart.setdefault(bit, gold_bit)

    gold_next = {}
    for cell in netlist.flops().values():
        for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
            gold_next[q] = d

    mapping = {}
    shared = 0
    kept = set()
    for name, cell in list(netlist.flops().items()):
        q_bits = cell["connections"]["Q"]
        owners = set().union(*(names.get(bit, set()) for bit in q_bits))
        if not any(net.startswith(mutant + ".") for net in owners):
            continue
        mine = {net[len(mutant) + 1:] for net in owners if net.startswith(mutant + ".")} & own
        if mine:
            kept |= mine
            continue
        gold_bits = [counterpart.get(bit) for bit in q_bits]
        if any(bit is None or bit not in gold_next for bit in gold_bits):
            fail(f"{name} ({', '.join(sorted(owners))}) has no register of the same name in {gold}")
        same = netlist.new_bits(f"{name}.formal_same", 1)
        netlist.add_cell(f"{name}.formal_compare", "$eq", {**width_parameters(len(q_bits), "AB"), "Y_WIDTH": 1},
                         {"A": [gold_next[bit] for bit in gold_bits], "B": cell["connections"]["D"]}, {"Y": same})
        netlist.add_cell(f"{name}.formal_assert", "$assert", {}, {"A": same, "EN": ["1"]}, {})
        del netlist.cells[name]
        mapping.update(zip(q_bits, gold_bits))
        shared += 1
    netlist.replace_bits(mapping)
    if kept != own:
        fail(f"registers kept: {sorted(kept)}, named: {sorted(own)}")
    print(f"formal_model: {shared} registers of {mutant} read from {gold}, kept: {', '.join(sorted(own)) or 'none'}")


# The registers and ports that a net reaches through logic alone. The check
# fails unless that is exactly the one register named.
def fanout(netlist, net, register):
    if net not in netlist.nets:
        fail(f"no net {net}")
    readers = {}
    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append(name)
    names = {}
    for name, entry in netlist.nets.items():
        if not entry["hide_name"]:
            for bit in entry["bits"]:
                names.setdefault(bit, set()).add(name)

    start = [bit for bit in netlist.nets[net]["bits"] if isinstance(bit, int)]
    seen = set(start)
    waiting = list(start)
    reached = set()
    while waiting:
        bit = waiting.pop()
        for name in readers.get(bit, []):
            cell = netlist.cells[name]
            if cell["type"] == "$dff" or not cell["type"].startswith("$"):
                outputs = [bit for port, bits in cell["connections"].items()
                           if cell["port_directions"].get(port) == "output" for bit in bits]
                reached.add(min(set().union(*(names.get(bit, set()) for bit in outputs)) or {name}))
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for next_bit in bits:
                        if isinstance(next_bit, int) and next_bit not in seen:
                            seen.add(next_bit)
                            waiting.append(next_bit)
    for port, entry in netlist.ports.items():
        if entry["direction"] != "input" and seen & set(entry["bits"]):
            reached.add(f"port {port}")
    print(f"formal_model: {net} reaches {', '.join(sorted(reached)) or 'nothing'}")
    if reached != {register}:
        fail(f"{net} must reach only {register}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cut", action="append", default=[], help="clock port whose flops become free")
    parser.add_argument("--share", nargs=2, metavar=("GOLD", "MUTANT"))
    parser.add_argument("--own", action="append", default=[], help="mutant register that keeps its own state")
    parser.add_argument("--fanout", nargs=2, metavar=("NET", "REGISTER"), help="net that may reach only that register")
    arguments = parser.parse_args()

    with open(arguments.source) as stream:
        design = json.load(stream)
    if arguments.top not in design["modules"]:
        fail(f"no module {arguments.top}")
    netlist = Netlist(design["modules"][arguments.top])

    if arguments.fanout:
        fanout(netlist, *arguments.fanout)
    if not arguments.target:
        return

    gate_flops(netlist)
    for port in arguments.cut:
        cut_clock(netlist, port)
    if arguments.share:
        share(netlist, *arguments.share, set(arguments.own))

    with open(arguments.target, "w") as stream:
        json.dump(design, stream)


if __name__ == "__main__":
    main()
