# Self-test of eco/netlist_diff.py on a hand-written netlist pair

import itertools
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "eco"))

import netlist_diff  # noqa: E402

LIBERTY = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
CASES = os.path.join(ROOT, "tests/cases/eco")

failures = []
passes = 0


def check(condition, text):
    global passes
    if condition:
        passes += 1
    else:
        failures.append(text)
        print(f"FAIL {text}")


def patched_base(base, patch):
    """The base netlist with the patch applied, as instance pins by net name."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in base.instances.items()}
    for name in patch.removed:
        del instances[name]

    def net(token):
        return token[1]

    for name, master, connections in patch.cells:
        instances[name] = (master, {pin: net(token) for pin, token in connections})
    for name, master, clock_pin, clock_net, _, connections in patch.registers:
        pins = {pin: net(token) for pin, token in connections}
        pins[clock_pin] = clock_net
        instances[name] = (master, pins)
    for name, pin, token, _ in patch.reconnections:
        instances[name][1][pin] = net(token)

    # a net driven anew keeps its base name and loads
    for base_token, token, _ in patch.redrives:
        for name, (master, pins) in instances.items():
            for pin, value in pins.items():
                if value == token[1]:
                    pins[pin] = base_token[1]
    ports = {port: base.net(port) for port in base.outputs}
    for port, token, _ in patch.ports:
        ports[port] = net(token)
    return instances, ports


def evaluate(cells, instances, ports, leaves):
    """Register data pins and output ports for one assignment of the leaves."""
    values = dict(leaves)
    values["1'b0"] = 0
    values["1'b1"] = 1
    pending = [name for name, (master, _) in instances.items() if cells[master].kind in ("logic", "tie")]
    while pending:
        waiting = []
        for name in pending:
            master, pins = instances[name]
            inputs, functions = netlist_diff.evaluators(cells[master])
            if any(pins[pin] not in values for pin in inputs if pin in pins):
                waiting.append(name)
                continue
            arguments = [values[pins[pin]] if pin in pins else 0 for pin in inputs]
            for pin, function in functions.items():
                if pin in pins:
                    values[pins[pin]] = function(1, *arguments)
        if len(waiting) == len(pending):
            raise SystemExit(f"combinational loop or undriven net among {waiting}")
        pending = waiting
    result = {}
    for name, (master, pins) in instances.items():
        if cells[master].kind == "register":
            result[name] = values[pins["D"]]
    for port, net in ports.items():
        result[port] = values[net]
    return result


def equivalent(cells, patched, instances, ports):
    """Exhaustive comparison of the patched base with the patched netlist."""
    registers = sorted(name for name, (master, _) in patched.instances.items() if cells[master].kind == "register")
    inputs = [port for port in patched.inputs if port != "clk"]
    target_ports = {port: patched.net(port) for port in patched.outputs}
    for bits in itertools.product((0, 1), repeat=len(inputs) + len(registers)):
        leaves = dict(zip(inputs, bits))
        states = dict(zip(registers, bits[len(inputs):]))
        expected_leaves = dict(leaves)
        actual_leaves = dict(leaves)
        for name, state in states.items():
            expected_leaves[patched.instances[name][1]["Q"]] = state
            if name in instances:
                actual_leaves[instances[name][1]["Q"]] = state
        expected = evaluate(cells, patched.instances, target_ports, expected_leaves)
        actual = evaluate(cells, instances, ports, actual_leaves)
        if any(actual.get(key) != value for key, value in expected.items()):
            return False
    return True


cells = {}
netlist_diff.read_liberty(LIBERTY, cells)
base = netlist_diff.Netlist(os.path.join(CASES, "base.v"), cells)
patched = netlist_diff.Netlist(os.path.join(CASES, "patched.v"), cells)

# the same netlist twice: no patch
same = netlist_diff.Patch(base, netlist_diff.Netlist(os.path.join(CASES, "base.v"), cells), 1, False)
check(not (same.cells or same.registers or same.reconnections or same.ports or same.removed),
      "identical netlists give an empty patch")

# The patched netlist renumbers every cell, swaps commutative inputs, puts a
# constant in place of the tie and builds one exclusive-or from other cells.
# Its real changes are a new nor input, a new register and a new term on y.
patch = netlist_diff.Patch(base, patched, 1, False)
check(sorted(netlist_diff.family(master) for _, master, _ in patch.cells) == ["and2", "nor2", "or2", "xor2"],
      f"four new cells, found {[master for _, master, _ in patch.cells]}")
check([entry[0] for entry in patch.registers] == ["u_unit.third_q$_DFF_P_"] and patch.registers[0][3] == "clk",
      "one new register on clk")
check(not patch.reconnections, f"no endpoint moves, found {patch.reconnections}")
check([net for _, _, net in patch.redrives] == ["u_unit.bus[1]"],
      f"the named net bus[1] is driven anew and keeps its loads, found {patch.redrives}")
check([port for port, _, _ in patch.ports] == ["y"], "output y moves")
check(patch.removed == ["u_unit._14_"], f"the old nor is removed, found {patch.removed}")
check(not patch.unproven, "every endpoint is settled by proof")
check(all(name.startswith("u_unit.eco_") for name, _, _ in patch.cells), "new cells carry their unit's prefix")

instances, ports = patched_base(base, patch)
check(equivalent(cells, patched, instances, ports), "the patched base computes what the patched netlist computes")

# A patch with one wrong cell must fail the same comparison.
broken = [(name, master.replace("or2_0", "and2_0"), connections) for name, master, connections in patch.cells]
patch.cells = broken
instances, ports = patched_base(base, patch)
check(not equivalent(cells, patched, instances, ports), "a wrong patch is caught")

# the command and its Tcl output
with tempfile.TemporaryDirectory() as folder:
    output = os.path.join(folder, "patch.tcl")
    run = subprocess.run([sys.executable, os.path.join(ROOT, "eco/netlist_diff.py"), "--liberty", LIBERTY,
                          os.path.join(CASES, "base.v"), os.path.join(CASES, "patched.v"), output],
                         capture_output=True, text=True)
    check(run.returncode == 0, f"netlist_diff.py exits 0, stderr {run.stderr.strip()}")
    check("cells to add: 4 combinational, 1 registers, 5 in all" in run.stdout, "the counts are printed")
    text = open(output).read() if os.path.exists(output) else ""
    for name in ("eco_cells", "eco_registers", "eco_clock_registers", "eco_reconnections", "eco_redrives", "eco_ports",
                 "eco_unproven", "eco_removed"):
        check(f"set {name} {{" in text, f"the patch sets {name}")
    check("{u_unit.second_q\\[0\\]$_DFF_P_}" in text, "names keep the database's escaped brackets")
    check("{{N} {u_unit.bus[1]} {u_unit._14_} {Y}} {{W} {u_unit.eco_net2}}" in text, "the net driven anew and its new driver")

print(f"{passes} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
