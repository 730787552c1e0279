#!/usr/bin/env python3
"""Map the clip-snap patch to the spare pool's cell kinds."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import tkinter
from collections import Counter, defaultdict

# spare kinds that ABC may use, with the flops and ties left to the stage
LOGIC_KINDS = [
    "sky130_fd_sc_hd__inv_1",
    "sky130_fd_sc_hd__nand2_1",
    "sky130_fd_sc_hd__nor2_1",
    "sky130_fd_sc_hd__a21oi_1",
    "sky130_fd_sc_hd__o21ai_1",
    "sky130_fd_sc_hd__a22oi_1",
    "sky130_fd_sc_hd__o22ai_1",
    "sky130_fd_sc_hd__xor2_1",
    "sky130_fd_sc_hd__xnor2_1",
    "sky130_fd_sc_hd__mux2_1",
    "sky130_fd_sc_hd__buf_2",
    "sky130_fd_sc_hd__buf_4",
]
FLOP_KIND = "sky130_fd_sc_hd__sdfxtp_1"


def tcl_lists(path):
    interp = tkinter.Tcl()
    interp.eval(f"source {{{path}}}")
    names = ["eco_cells", "eco_registers", "eco_reconnections", "eco_redrives", "eco_ports"]
    return interp, {name: interp.eval(f"set {name}") for name in names}


def split(interp, text):
    return list(interp.splitlist(text))


def token_net(interp, token):
    parts = split(interp, token)
    return parts[0], parts[1]


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)\.", name)
    return match.group(1) if match else "top"


def liberty_cells(path):
    with open(path) as handle:
        return re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', handle.read(), re.M)


def escape(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--delay", default="2500")
    parser.add_argument("patch")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    parser.add_argument("--by-unit", action="store_true",
                        help="synthesise each unit's patch anew from the spare kinds")
    parser.add_argument("--loop-netlist",
                        help="the blur loop's snap as a gate netlist of spare kinds (eco/snap_spares.v), "
                             "in place of the cell revision's blur cells")
    parser.add_argument("--base-netlist", help="the base's synthesized netlist, for --loop-netlist")
    args = parser.parse_args()

    interp, lists = tcl_lists(args.patch)
    cells = [split(interp, item) for item in split(interp, lists["eco_cells"])]
    registers = [split(interp, item) for item in split(interp, lists["eco_registers"])]

    entries = []
    for name, master, pins in cells:
        pins = split(interp, pins)
        connections = [(pin, split(interp, token)) for pin, token in zip(pins[0::2], pins[1::2])]
        entries.append((name, master, connections))

    # Cells of a spare kind keep their place in the patch at the spare's
    # size, so the patch keeps the depth that its synthesis gave it. Only
    # the other kinds are decomposed, one master at a time.
    def spare_kind(master):
        base = re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))
        base = {"clkinv": "inv", "clkbuf": "buf"}.get(base, base)
        if base == "buf":
            size = int(re.search(r"_(\d+)$", master).group(1))
            return "sky130_fd_sc_hd__buf_4" if size >= 4 else "sky130_fd_sc_hd__buf_2"
        candidate = f"sky130_fd_sc_hd__{base}_1"
        return candidate if candidate in LOGIC_KINDS else None

    others = sorted({master for _, master, _ in entries if spare_kind(master) is None})
    dont_use = [cell for cell in liberty_cells(args.liberty) if cell not in LOGIC_KINDS]
    work = tempfile.mkdtemp(prefix="spare_map.")
    decompositions = {}
    if others:
        pins_of = {}
        for _, master, connections in entries:
            pins_of[master] = [pin for pin, _ in connections]
        source = os.path.join(work, "cells.v")
        with open(source, "w") as handle:
            for master in others:
                pins = pins_of[master]
                outputs = [pin for pin in pins if pin in ("X", "Y")]
                inputs = [pin for pin in pins if pin not in ("X", "Y")]
                ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
                handle.write(f"module one_{master} ({', '.join(ports)});\n")
                handle.write(f"  {master} cell ({', '.join(f'.{pin}({pin})' for pin in pins)});\nendmodule\n")
        constraints = os.path.join(work, "abc.constr")
        with open(constraints, "w") as handle:
            handle.write("set_driving_cell sky130_fd_sc_hd__inv_1\nset_load 0.01\n")
        dont_use_args = " ".join(f"-dont_use {cell}" for cell in dont_use)
        result = os.path.join(work, "cells.json")
        script = (f"read_liberty -ignore_miss_func {args.liberty}; read_verilog {source}; "
                  f"hierarchy; flatten; opt -purge; "
                  f"abc -liberty {args.liberty} {dont_use_args} -constr {constraints} -D {args.delay}; "
                  f"opt_clean -purge; write_json {result}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            sys.stderr.write(run.stdout + run.stderr)
            sys.exit("yosys failed on the cells to decompose")
        modules = json.load(open(result))["modules"]
        for master in others:
            decompositions[master] = modules[f"one_{master}"]

    kinds = Counter()
    unit_kinds = defaultdict(Counter)
    out_cells = []
    counters = defaultdict(int)

    def new_name(unit, what):
        counters[(unit, what)] += 1
        return f"{unit}.meco_{what}{counters[(unit, what)]}"

    for name, master, connections in entries:
        unit = unit_of(name)
        target = spare_kind(master)
        if target is not None:
            pins = []
            for pin, parts in connections:
                pins += [pin, parts]
            out_cells.append([new_name(unit, ""), target, pins])
            kinds[target] += 1
            unit_kinds[unit][target] += 1
            continue
        module = decompositions[master]
        names = {}
        tokens = dict(connections)
        for port, data in module["ports"].items():
            names[data["bits"][0]] = port
        for cell_name, cell in sorted(module["cells"].items()):
            if cell["type"] not in LOGIC_KINDS:
                sys.exit(f"{master}: {cell['type']} is not a spare kind")
        for cell_name, cell in sorted(module["cells"].items()):
            for bits in cell["connections"].values():
                bit = bits[0]
                if isinstance(bit, str):
                    sys.exit(f"{master}: constant {bit} in its decomposition")
                if bit not in names:
                    names[bit] = ["W", new_name(unit, "net")]
        for cell_name, cell in sorted(module["cells"].items()):
            pins = []
            for pin, bits in sorted(cell["connections"].items()):
                net = names[bits[0]]
                pins += [pin, tokens[net] if isinstance(net, str) else net]
            out_cells.append([new_name(unit, ""), cell["type"], pins])
            kinds[cell["type"]] += 1
            unit_kinds[unit][cell["type"]] += 1

    if args.by_unit:
        out_cells, kinds, unit_kinds = map_by_unit(interp, lists, entries, registers, args, dont_use, work)

    loop = None
    if args.loop_netlist:
        if not args.base_netlist:
            sys.exit("--loop-netlist needs --base-netlist")
        loop = loop_cells(interp, registers, args.loop_netlist, args.base_netlist)
        out_cells = [cell for cell in out_cells if unit_of(cell[0]) != "u_blur"]
        for unit in list(unit_kinds):
            if unit == "u_blur":
                for kind, count in unit_kinds.pop(unit).items():
                    kinds[kind] -= count
        for name, master, pins in loop["cells"]:
            out_cells.append([name, master, pins])
            kinds[master] += 1
            unit_kinds["u_blur"][master] += 1

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + value + "}"

    with open(args.patch) as handle:
        original = handle.read()
    rest = original[original.index("set eco_registers"):]
    if loop is not None:
        # The cell revision drives the ten state_d nets anew from its clamp
        # and replaces the clamp. The loop netlist instead drives each data
        # gate's inverted input, and replaces the inverter there; the clamp
        # then drives nothing and the stage retires it.
        rest = replace_list(interp, rest, "eco_redrives",
                            lambda item: "u_blur.state_d" not in item, [tcl(item) for item in loop["redrives"]])
        rest = replace_list(interp, rest, "eco_removed",
                            lambda item: not item.startswith("u_blur.u_clamp."), [tcl(item) for item in loop["removed"]])
        rest += "set eco_on_driver {\n" + "".join(f"  {tcl(name)}\n" for name, _, _ in loop["cells"]) + "}\n"
        # The loop's taps sit beside the base drivers that they isolate, and
        # the shadowed field, which changes only at frame start, pulls no
        # cell of the loop towards the shadow registers.
        taps = [name for name, master, pins in loop["cells"]
                if "buf" in master and any(isinstance(token, list) and token[0] == "N" for token in pins[1::2])]
        rest += "set eco_taps {\n" + "".join(f"  {tcl(name)}\n" for name in taps) + "}\n"
        rest += "set eco_static {\n" + "".join(f"  {tcl(token[1])}\n" for token in loop["static"]) + "}\n"
    with open(args.output, "w") as handle:
        source = os.path.basename(args.patch)
        if loop is not None:
            source += f" and {args.loop_netlist}"
        handle.write(f"# spare-kind patch, generated by eco/spare_map.py from {source}\n")
        handle.write("set eco_cells {\n")
        for cell in out_cells:
            handle.write("  " + tcl(cell) + "\n")
        handle.write("}\n")
        # every list after the cells as the cell patch has it
        handle.write(rest)

    for register in registers:
        unit_kinds[unit_of(register[0])][FLOP_KIND] += 1
        kinds[FLOP_KIND] += 1
    with open(args.report, "w") as handle:
        handle.write(f"cell patch: {len(cells)} combinational, {len(registers)} registers\n")
        handle.write(f"spare-kind patch: {sum(kinds.values())} cells\n")
        for kind, count in sorted(kinds.items()):
            if count:
                handle.write(f"{kind} {count}\n")
        for unit, counter in sorted(unit_kinds.items()):
            handle.write(f"unit {unit} " + " ".join(f"{kind}:{count}" for kind, count in sorted(counter.items())) + "\n")
    print(open(args.report).read(), end="")


def replace_list(interp, text, name, keep, extra):
    """The Tcl list `set NAME {...}` in text, with the items that keep()
    rejects left out and the extra items added."""
    start = text.index(f"set {name} {{")
    end = text.index("\n}\n", start) + 3
    body = text[start + len(f"set {name} {{"):end - 2]
    items = [item for item in split(interp, body) if keep(item)]
    lines = [f"set {name} {{"] + [f"  {{{item}}}" for item in items] + [f"  {item}" for item in extra] + ["}"]
    return text[:start] + "\n".join(lines) + "\n" + text[end:]


def synth_netlist(path):
    """Cells of a flat synthesized netlist: name -> (kind, {pin: net}), and
    the driving pin and loads of each net."""
    text = open(path).read()
    cells, drivers, loads = {}, {}, defaultdict(list)
    for match in re.finditer(r"\n\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        kind, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (kind.replace("sky130_fd_sc_hd__", ""), pins)
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def esc(name):
    """A name as the patch writes it, with brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def loop_cells(interp, registers, netlist_path, base_path):
    """The loop netlist's cells with patch tokens, the redrives of the data
    gates' inverted inputs and the inverters that they replace."""
    cells, drivers, loads = synth_netlist(base_path)

    def base_token(net):
        if net not in drivers:
            sys.exit(f"base net {net} has no driver in {base_path}")
        inst, pin = drivers[net]
        return ["N", esc(net), esc(inst), pin]

    ports = {}
    for k in range(11):
        ports[f"sum[{k}]"] = base_token(f"u_blur.loop_sum[{8 + k}]")
        ports[f"carry[{k}]"] = base_token(f"u_blur.loop_carry[{8 + k}]")
        ports[f"total[{k}]"] = base_token(f"u_blur.total[{8 + k}]")
    # The inverse of the low byte's carry: the final adder forms bit 8 as
    # XNOR of the bit's propagate term and this net.
    inst, _ = drivers["u_blur.total[8]"]
    kind, pins = cells[inst]
    if not kind.startswith("xnor2"):
        sys.exit(f"bit 8 of the final adder is a {kind}, not an XNOR of its propagate term and c8_n")
    pair = {"u_blur.loop_sum[8]", "u_blur.loop_carry[8]"}
    carry = []
    for pin in ("A", "B"):
        net = pins[pin]
        near = set()
        frontier = [net]
        for _ in range(2):
            following = []
            for item in frontier:
                if item in drivers:
                    for other_pin, other in cells[drivers[item][0]][1].items():
                        if other_pin not in ("X", "Y"):
                            near.add(other)
                            following.append(other)
            frontier = following
        if not pair <= near:
            carry.append(net)
    if len(carry) != 1:
        sys.exit(f"cannot tell the carry input of {inst}: {carry}")
    ports["c8_n"] = base_token(carry[0])
    # the shadowed field, as the shadow register's new flops drive it
    field = {}
    for register in registers:
        pins = split(interp, register[4])
        for pin, token in zip(pins[0::2], pins[1::2]):
            parts = split(interp, token)
            match = re.fullmatch(r"snap_q\\\[(\d)\\\]", parts[1])
            if pin == "Q" and match:
                field[int(match.group(1))] = parts
    if sorted(field) != [0, 1, 2, 3]:
        sys.exit(f"the patch has no shadow flops for snap_q[3:0]: {sorted(field)}")
    for k in range(4):
        ports[f"field[{k}]"] = field[k]
    # each data gate's inverted input, driven by an inverter from state_d
    redrives, removed = [], []
    for i in range(10):
        state_loads = loads.get(f"u_blur.state_d[{i}]", [])
        if len(state_loads) != 1 or not cells[state_loads[0][0]][0].startswith(("inv", "clkinv")):
            sys.exit(f"u_blur.state_d[{i}] does not drive one inverter: {state_loads}")
        inverter = state_loads[0][0]
        output = cells[inverter][1]["Y"]
        net = f"u_blur.meco_next_n{i}"
        ports[f"next_n[{i}]"] = ["W", net]
        redrives.append([["N", esc(output), esc(inverter), "Y"], ["W", net]])
        removed.append(esc(inverter))

    text = open(netlist_path).read()
    body = text[text.index(");", text.index("module kmr_snap_spares")) + 2:text.index("endmodule")]
    out = []
    for index, match in enumerate(re.finditer(r"(sky130_fd_sc_hd__\w+)\s+(\w+)\s*\((.*?)\);", body, re.S)):
        master, name, connections = match.groups()
        pins = []
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            net = net.strip()
            token = ports.get(net, ["W", f"u_blur.meco_{net.replace('[', '_').replace(']', '')}"])
            pins += [pin, token]
        out.append([f"u_blur.meco_{name}", master, pins])
    if not out:
        sys.exit(f"no cells in {netlist_path}")
    return {"cells": out, "redrives": redrives, "removed": removed,
            "static": [field[k] for k in range(4)]}


def map_by_unit(interp, lists, entries, registers, args, dont_use, work):
    """Each unit's patch synthesised anew from the spare kinds by ABC."""
    def net_of(token):
        return split(interp, token)[1]

    read_outside = set()
    for register in registers:
        pins = split(interp, register[4])
        for pin, token in zip(pins[0::2], pins[1::2]):
            if pin == "D":
                read_outside.add(net_of(token))
    for item in split(interp, lists["eco_reconnections"]):
        read_outside.add(net_of(split(interp, item)[2]))
    for key in ("eco_redrives", "eco_ports"):
        for item in split(interp, lists[key]):
            read_outside.add(net_of(split(interp, item)[1]))

    drivers = {}
    readers = defaultdict(set)
    for name, master, connections in entries:
        for pin, parts in connections:
            if parts[0] == "W":
                if pin in ("X", "Y"):
                    drivers[parts[1]] = unit_of(name)
                else:
                    readers[parts[1]].add(unit_of(name))

    by_unit = defaultdict(list)
    for entry in entries:
        by_unit[unit_of(entry[0])].append(entry)

    base_tokens = {}
    kinds = Counter()
    unit_kinds = defaultdict(Counter)
    out_cells = []
    for unit, unit_cells in sorted(by_unit.items()):
        inputs, outputs, wires = set(), set(), set()
        lines = []
        for index, (name, master, connections) in enumerate(unit_cells):
            ports = []
            for pin, parts in connections:
                net = parts[1]
                if parts[0] == "N":
                    base_tokens[net] = parts
                    inputs.add(net)
                elif pin not in ("X", "Y"):
                    if drivers.get(net) != unit:
                        inputs.add(net)
                    else:
                        wires.add(net)
                elif net in read_outside or readers[net] - {unit}:
                    outputs.add(net)
                else:
                    wires.add(net)
                ports.append(f".{pin}({escape(net)})")
            lines.append(f"  {master} c{index} ({', '.join(ports)});")
        wires -= inputs | outputs
        source = os.path.join(work, f"{unit}.v")
        with open(source, "w") as handle:
            handle.write("module patch (\n")
            handle.write(",\n".join([f"  input {escape(net)}" for net in sorted(inputs)] +
                                    [f"  output {escape(net)}" for net in sorted(outputs)]))
            handle.write("\n);\n")
            for net in sorted(wires):
                handle.write(f"  wire {escape(net)};\n")
            handle.write("\n".join(lines) + "\nendmodule\n")
        constraints = os.path.join(work, "abc.constr")
        with open(constraints, "w") as handle:
            handle.write("set_driving_cell sky130_fd_sc_hd__inv_1\nset_load 0.01\n")
        dont_use_args = " ".join(f"-dont_use {cell}" for cell in dont_use)
        result = os.path.join(work, f"{unit}.json")
        script = (f"read_liberty -ignore_miss_func {args.liberty}; read_verilog {source}; "
                  f"hierarchy -top patch; flatten; opt -purge; "
                  f"abc -liberty {args.liberty} {dont_use_args} -constr {constraints} -D {args.delay}; "
                  f"opt_clean -purge; write_json {result}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            sys.stderr.write(run.stdout + run.stderr)
            sys.exit(f"yosys failed on {unit}")
        module = json.load(open(result))["modules"]["patch"]
        names = {}
        for port, data in module["ports"].items():
            for bit in data["bits"]:
                names[bit] = port
        counter = 0
        for cell_name, cell in sorted(module["cells"].items()):
            if cell["type"] not in LOGIC_KINDS:
                sys.exit(f"{unit}: {cell['type']} is not a spare kind")
            for bits in cell["connections"].values():
                if isinstance(bits[0], str):
                    sys.exit(f"{unit}: constant {bits[0]} on {cell_name}")
                if bits[0] not in names:
                    counter += 1
                    names[bits[0]] = f"{unit}.meco_net{counter}"
        for index, (cell_name, cell) in enumerate(sorted(module["cells"].items())):
            pins = []
            for pin, bits in sorted(cell["connections"].items()):
                net = names[bits[0]]
                token = base_tokens[net] if pin not in ("X", "Y") and net in base_tokens else ["W", net]
                pins += [pin, token]
            out_cells.append([f"{unit}.meco_{index}", cell["type"], pins])
            kinds[cell["type"]] += 1
            unit_kinds[unit][cell["type"]] += 1
    return out_cells, kinds, unit_kinds


if __name__ == "__main__":
    main()
