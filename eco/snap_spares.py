#!/usr/bin/env python3
"""Write the clip snap of the blur loop as a gate netlist of spare kinds.

The metal-only revision builds the snap from this netlist (eco/snap_spares.v)
instead of decomposing the cell revision's netlist. Its structure follows the
loop's arrival times in the base:

* every bit of the carry-save pair (loop_sum, loop_carry, bits 18:8) meets a
  spare buffer first, so that the base's adder inputs see one small pin;
* the two threshold comparisons of kmr_blur_snap are formed from the pair and
  the field as prefix trees in which the latest low bits enter the last
  cells, once for each value of the low byte's carry;
* the low byte's carry, which the base's final adder already forms (its
  inverse, c8_n), picks between the two results in the last cell;
* the overflow bit of the final adder and each state bit enter only the last
  cell before each state register's data gate: x = !((v | R) & nsl), with
  nsl = !snap_low and R = overflow | snap_high, so that the overflow bit meets
  an inverter and two cells and each state bit one cell.

The comparison trees are mapped to the spare kinds of the loop's clusters by
ABC with a mapping-only script, so that the structure written here stays.
The netlist is proved against the revision's snap and clamp by a SAT miter
before it is written; sign-off's equivalence proves the whole revision.

Usage: snap_spares.py --liberty SS.lib OUTPUT.v      write the netlist
       snap_spares.py --liberty SS.lib --check FILE.v  prove a netlist
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

FLAG_KINDS = ["inv_2", "nand2_2", "nor2_2", "a21oi_2", "o21ai_2", "xor2_2", "xnor2_2", "buf_2"]

# The comparison trees in generic logic. Bit k of a and b is bit 8 + k of the
# carry-save pair. For each threshold word w, sign(a + b + w + c) is formed
# for c = 0 and c = 1: one row of full adders gives p and g, positions 1 to 9
# of p + (g << 1) give generate and propagate, a prefix tree joins positions
# 9 to 2 and position 1 (bits 9 and 10, the latest of the upper bits) enters
# last, p[0] (bit 8, the latest) enters only the c = 1 result, and bit 10 of
# the sum is p[10] ^ g[9] ^ the carry into position 10.
FLAGS_V = """
module snap_flags (
  input  wire [10:0] a,
  input  wire [10:0] b,
  input  wire [3:0]  f,
  output wire nl0, nl1, h0, h1
);
  wire [10:0] wl = {5'b11111, ~f, 2'b11};
  wire [10:0] wh = {5'b10000, f, 2'b01};
  wire l0, l1;
  sign_pair u_low  (.a(a), .b(b), .w(wl), .e0(l0), .e1(l1));
  sign_pair u_high (.a(a), .b(b), .w(wh), .e0(h0), .e1(h1));
  assign nl0 = ~l0;
  assign nl1 = ~l1;
endmodule

module sign_pair (
  input wire [10:0] a, b, w,
  output wire e0, e1
);
  wire [10:0] p = a ^ b ^ w;
  wire [10:0] g = (a & b) | (w & (a | b));
  wire [9:1] gen = p[9:1] & g[8:0];
  wire [9:1] pro = p[9:1] | g[8:0];
  wire g98 = gen[9] | pro[9] & gen[8];  wire t98 = pro[9] & pro[8];
  wire g76 = gen[7] | pro[7] & gen[6];  wire t76 = pro[7] & pro[6];
  wire g54 = gen[5] | pro[5] & gen[4];  wire t54 = pro[5] & pro[4];
  wire g32 = gen[3] | pro[3] & gen[2];  wire t32 = pro[3] & pro[2];
  wire g96 = g98 | t98 & g76;           wire t96 = t98 & t76;
  wire g52 = g54 | t54 & g32;           wire t52 = t54 & t32;
  wire g92 = g96 | t96 & g52;           wire t92 = t96 & t52;
  wire g91 = g92 | t92 & gen[1];        wire t91 = t92 & pro[1];
  wire top = p[10] ^ g[9];
  assign e0 = top ^ g91;
  assign e1 = top ^ (g91 | t91 & p[0]);
endmodule
"""

# The revision's function at the state registers' data gates, written from
# kmr_blur_snap and kmr_blur_clamp of the revision (eco/01-rtl.patch): the
# new state before the reset gate, inverted, as the base's inverter gave it.
REFERENCE_V = """
module reference (
  input  wire [18:0] sum,
  input  wire [18:0] carry,
  input  wire [3:0]  field,
  output wire [9:0]  next_n
);
  wire [18:0] total = sum + carry;
  wire [8:0] low_byte = {1'b0, sum[7:0]} + {1'b0, carry[7:0]};
  wire byte_carry = low_byte[8];
  wire [10:0] low_word = {5'b11111, ~field, 2'b11};
  wire [10:0] high_word = {5'b10000, field, 2'b01};
  function negative(input [10:0] x, input [10:0] y, input [10:0] word, input c);
    reg [10:0] parity, majority;
    reg [11:0] t;
    begin
      parity = x ^ y ^ word;
      majority = (x & y) | (x & word) | (y & word);
      t = {1'b0, parity} + {majority, 1'b0} + {11'b0, c};
      negative = t[10];
    end
  endfunction
  wire snap_low = negative(sum[18:8], carry[18:8], low_word, byte_carry);
  wire snap_high = !negative(sum[18:8], carry[18:8], high_word, byte_carry);
  wire [9:0] state = snap_low ? 10'd0 : (total[18] | snap_high) ? 10'd1023 : total[17:8];
  assign next_n = ~state;
endmodule

module harness (
  input  wire [18:0] sum,
  input  wire [18:0] carry,
  input  wire [3:0]  field,
  output wire [9:0]  ref_n,
  output wire [9:0]  net_n
);
  wire [18:0] total = sum + carry;
  wire [8:0] low_byte = {1'b0, sum[7:0]} + {1'b0, carry[7:0]};
  reference u_ref (.sum(sum), .carry(carry), .field(field), .next_n(ref_n));
  kmr_snap_spares u_net (
    .sum(sum[18:8]), .carry(carry[18:8]), .field(field), .c8_n(~low_byte[8]),
    .total(total[18:8]), .next_n(net_n)
  );
endmodule
"""


def run(command, **kwargs):
    result = subprocess.run(command, capture_output=True, text=True, **kwargs)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit(f"failed: {' '.join(command[:2])}")
    return result.stdout


def liberty_cells(path):
    with open(path) as handle:
        return re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', handle.read(), re.M)


def map_flags(liberty, work):
    source = os.path.join(work, "flags.v")
    with open(source, "w") as handle:
        handle.write(FLAGS_V)
    keep = {f"sky130_fd_sc_hd__{kind}" for kind in FLAG_KINDS}
    dont_use = " ".join(f"-dont_use {cell}" for cell in liberty_cells(liberty) if cell not in keep)
    constraints = os.path.join(work, "abc.constr")
    with open(constraints, "w") as handle:
        handle.write("set_driving_cell sky130_fd_sc_hd__buf_2\nset_load 0.010\n")
    abc_script = os.path.join(work, "map.abc")
    with open(abc_script, "w") as handle:
        handle.write(os.environ.get("SNAP_ABC", "strash;&get -n;&dch -f;&nf -D 1500;&put").replace(";", "\n") + "\n")
    result = os.path.join(work, "flags.json")
    # One pass of structural choices and delay-oriented mapping: ABC sees no
    # arrival times, so a script that rebalances the trees would undo the
    # order in which the written structure takes the late low bits.
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {source}; "
              f"hierarchy -top snap_flags; flatten; proc; opt -fast; techmap; opt -fast; "
              f"abc -liberty {liberty} {dont_use} -constr {constraints} -script {abc_script}; "
              f"opt_clean -purge; write_json {result}")
    run(["yosys", "-q", "-p", script], env=dict(os.environ, TMPDIR=work))
    return json.load(open(result))["modules"]["snap_flags"]


def build(flags):
    """Cells of the whole netlist: (name, kind, {pin: net})."""
    cells = []
    names = {}
    for port, data in flags["ports"].items():
        for index, bit in enumerate(data["bits"]):
            names[bit] = f"{port}[{index}]" if len(data["bits"]) > 1 else port
    count = [0]

    def net_of(bit):
        if isinstance(bit, str):
            sys.exit(f"constant {bit} in the mapped comparisons")
        if bit not in names:
            count[0] += 1
            names[bit] = f"n{count[0]}"
        return names[bit]

    # taps on the carry-save pair
    for k in range(11):
        cells.append((f"tap_sum_{k}", "buf_2", {"A": f"sum[{k}]", "X": f"a[{k}]"}))
        cells.append((f"tap_carry_{k}", "buf_2", {"A": f"carry[{k}]", "X": f"b[{k}]"}))
    cells.append(("tap_c8", "buf_2", {"A": "c8_n", "X": "c_n"}))
    cells.append(("inv_ovf", "inv_2", {"A": "total[10]", "Y": "ovf_n"}))
    for index, (name, cell) in enumerate(sorted(flags["cells"].items(), key=lambda item: item[0])):
        kind = cell["type"].replace("sky130_fd_sc_hd__", "")
        pins = {pin: net_of(bits[0]) for pin, bits in sorted(cell["connections"].items())}
        pins = {pin: ("field" + net[1:] if net.startswith("f[") else net) for pin, net in pins.items()}
        cells.append((f"cmp_{index}", kind, pins))
    # The low byte's carry picks each comparison's result: c8_n = 1 means
    # no carry. !snap_high (h) reaches the two R cells, and nsl = !snap_low
    # the ten data gates in two copies of five, from the state cluster's
    # mux2_4 (a mux2_2 took 0.85 ns for five loads in trial meco-13).
    cells.append(("sel_high", "mux2_2", {"A0": "h1", "A1": "h0", "S": "c_n", "X": "high_n"}))
    for copy in range(2):
        cells.append((f"sel_nsl_{copy}", "mux2_4", {"A0": "nl1", "A1": "nl0", "S": "c_n", "X": f"nsl_{copy}"}))
    # R = overflow | snap_high = !(!overflow & !snap_high), the overflow bit
    # through an inverter
    for copy in range(2):
        cells.append((f"gate_r_{copy}", "nand2_2", {"A": "ovf_n", "B": "high_n", "Y": f"r_{copy}"}))
    # each state bit: next_n = !((v | R) & nsl)
    for i in range(10):
        copy = 0 if i < 5 else 1
        cells.append((f"gate_{i}", "o21ai_2", {"A1": f"total[{i}]", "A2": f"r_{copy}", "B1": f"nsl_{copy}", "Y": f"next_n[{i}]"}))
    return cells


OUTPUT_PINS = {"X", "Y"}


def verilog(cells):
    lines = [
        "// Clip snap of the blur loop in spare kinds, for the metal-only revision.",
        "// Generated by eco/snap_spares.py; do not edit.",
        "// sum, carry: bits 18:8 of the loop's carry-save pair; c8_n: the inverse of",
        "// the low byte's carry as the base's final adder forms it; total: bits 18:8",
        "// of the final adder; field: the shadowed SNAP field; next_n: the inverse of",
        "// each new state, to the state register's data gate.",
        "module kmr_snap_spares (",
        "  input  wire [10:0] sum,",
        "  input  wire [10:0] carry,",
        "  input  wire [3:0]  field,",
        "  input  wire        c8_n,",
        "  input  wire [10:0] total,",
        "  output wire [9:0]  next_n",
        ");",
    ]
    ports = {"sum", "carry", "field", "c8_n", "total", "next_n"}
    wires = set()
    for _, _, pins in cells:
        for net in pins.values():
            base = net.split("[")[0]
            if base not in ports:
                wires.add(base if "[" in net else net)
    buses = {}
    for net in sorted(wires):
        buses.setdefault(net, None)
    for name in ("a", "b"):
        if name in buses:
            lines.append(f"  wire [10:0] {name};")
            del buses[name]
    for net in sorted(buses):
        lines.append(f"  wire {net};")
    for name, kind, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  sky130_fd_sc_hd__{kind} {name} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(liberty, netlist_text, work):
    netlist = os.path.join(work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(netlist_text)
    harness = os.path.join(work, "harness.v")
    with open(harness, "w") as handle:
        handle.write(REFERENCE_V)
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {netlist} {harness}; "
              f"hierarchy -top harness; flatten; proc; opt -fast; "
              f"sat -prove ref_n net_n -verify -show-ports -enable_undef -set-def-inputs")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR=work))
    if result.returncode != 0 or "SAT proof finished - no model found: SUCCESS" not in result.stdout + result.stderr:
        sys.stderr.write((result.stdout + result.stderr)[-3000:])
        sys.exit("the netlist differs from the revision's snap and clamp")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("output", nargs="?")
    parser.add_argument("--check", help="prove this netlist against the revision's snap and clamp, and write nothing")
    args = parser.parse_args()
    work = tempfile.mkdtemp(prefix="snap_spares.")
    if args.check:
        prove(args.liberty, open(args.check).read(), work)
        print(f"SNAP NETLIST PROVED: {args.check} equals the revision's snap and clamp")
        return
    if not args.output:
        parser.error("an output file, or --check")
    flags = map_flags(args.liberty, work)
    cells = build(flags)
    text = verilog(cells)
    prove(args.liberty, text, work)
    with open(args.output, "w") as handle:
        handle.write(text)
    kinds = {}
    for _, kind, _ in cells:
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"{len(cells)} cells: " + " ".join(f"{kind}:{count}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
