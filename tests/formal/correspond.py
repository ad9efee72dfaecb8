#!/usr/bin/env python3
# ------------------------------------------------------------------
# correspond.py - register correspondence of the two miter copies
# ------------------------------------------------------------------

import argparse
import json
import sys

GOLD = "$driver$gold."
MUTANT = "$driver$mutant."
STATE_CELLS = ("$adff", "$sdff", "$dffe", "$sdffe", "$adffe", "$aldff", "$dffsr", "$dlatch", "$mem_v2", "$memwr_v2")


def fail(message):
    sys.exit(f"correspond: FAIL ({message})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--changed", default="", help="comma-separated register or array names below the copies")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    args = parser.parse_args()

    changed = [name for name in args.changed.split(",") if name]
    design = json.load(open(args.netlist_in))
    module = design["modules"][args.top]
    cells = module["cells"]
    netnames = module["netnames"]

    # An array name covers all its elements
    def changed_name(register):
        for name in changed:
            if register == name or register.startswith(name + "["):
                return name
        return None

    # ------------------------------------------------------------------
    # Flip-flops of both copies
    # ------------------------------------------------------------------

    gold = {}
    mutant = {}
    for name, cell in cells.items():
        if cell["type"] in STATE_CELLS:
            fail(f"cell {name} of type {cell['type']} is not handled")
        if cell["type"] != "$dff":
            continue
        if name.startswith(GOLD):
            gold[name[len(GOLD):]] = cell
        elif name.startswith(MUTANT):
            mutant[name[len(MUTANT):]] = name
        elif "." in name:
            fail(f"flip-flop {name} belongs to neither copy")

    if set(gold) != set(mutant):
        fail(f"registers differ between the copies: {', '.join(sorted(set(gold) ^ set(mutant)))}")

    compared = []
    kept = []
    for register in sorted(mutant):
        cell = cells[mutant[register]]
        if len(gold[register]["connections"]["Q"]) != len(cell["connections"]["Q"]):
            fail(f"width of {register} differs between the copies")
        if changed_name(register):
            kept.append(register)
        else:
            compared.append(register)

    missing = [name for name in changed if not any(changed_name(register) == name for register in kept)]
    if missing:
        fail(f"no register {', '.join(missing)} in the mutant copy")

    # ------------------------------------------------------------------
    # Rewire the mutant copy onto the reference registers
    # ------------------------------------------------------------------

    # Every compared register of the mutant copy is read from its namesake in the reference
    # copy, and an assertion compares the two next-state values. If these assertions hold in
    # every cycle, both copies of the original miter hold equal registers in every cycle from
    # one common start state, so the rewired miter and the original one agree.
    replace = {}
    next_states = {}
    for register in compared:
        cell = cells.pop(mutant[register])
        replace.update(zip(cell["connections"]["Q"], gold[register]["connections"]["Q"]))
        next_states[register] = cell["connections"]["D"]

    def mapped(bits):
        return [replace.get(bit, bit) for bit in bits]

    for cell in cells.values():
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                cell["connections"][port] = mapped(cell["connections"][port])
    for net in netnames.values():
        net["bits"] = mapped(net["bits"])

    # ------------------------------------------------------------------
    # Checks and the common start
    # ------------------------------------------------------------------

    used = [bit for net in netnames.values() for bit in net["bits"]]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    next_bit = 1 + max(bit for bit in used if isinstance(bit, int))

    def new_bits(count):
        nonlocal next_bit
        next_bit += count
        return list(range(next_bit - count, next_bit))

    def add_cell(name, kind, parameters, directions, connections):
        cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}

    for register in compared:
        left = mapped(gold[register]["connections"]["D"])
        right = mapped(next_states[register])
        same = new_bits(1)
        add_cell(f"equal_{register}", "$eq",
                 {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(left), "B_WIDTH": len(right), "Y_WIDTH": 1},
                 {"A": "input", "B": "input", "Y": "output"}, {"A": left, "B": right, "Y": same})
        add_cell(f"next_{register}", "$assert", {}, {"A": "input", "EN": "input"}, {"A": same, "EN": ["1"]})

    # A kept register reads as its reference namesake in the first cycle
    initial = new_bits(1)
    add_cell("initial", "$initstate", {}, {"Y": "output"}, {"Y": initial})
    for register in kept:
        cell = cells[mutant[register]]
        q = cell["connections"]["Q"]
        own = new_bits(len(q))
        cell["connections"]["Q"] = own
        add_cell(f"start_{register}", "$mux", {"WIDTH": len(q)},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"},
                 {"A": own, "B": gold[register]["connections"]["Q"], "S": initial, "Y": q})

    json.dump(design, open(args.netlist_out, "w"))
    print(f"correspond: {len(compared)} registers compared, {len(kept)} kept in both copies: {', '.join(kept)}")


if __name__ == "__main__":
    main()
