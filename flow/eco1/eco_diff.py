#!/usr/bin/env python3
# ECO cone extraction
"""Compare the released and the resynthesised netlist register by register and
write the fan-in cones of the registers whose next state changed.

A register, macro or port output is a leaf, known by name, and is shared by
both netlists. An input (a register's D, a macro's input pin, an output port)
is taken as unchanged when its cone has the same gates on the same leaves in
both netlists. Each net is then simulated on 4,096 random patterns at once,
and every input whose values differ has changed. The inputs that simulate
alike but whose cones differ are proved equal with Yosys's SAT solver on one
miter; each counterexample is simulated, with near variants of it, to find
every input that it tells apart, and those join the changed ones until the
proof holds. The new netlist's cone of each changed input is written out.

Synthesis maps much unchanged logic differently after a change (other
fan-outs, other ABC cuts), so the structure alone finds most registers
changed, and random patterns alone miss decodes such as one APB offset.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import connectivity, read_lef_directions, read_verilog  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def leaf_value(text):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERNS:
        digest += hashlib.sha256(f"{text}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:PATTERNS // 8], "little")


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


class Cones:
    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.drivers, self.sinks = connectivity(netlist, directions)
        self.memo = {}
        self.forced = None

    def is_leaf_cell(self, name):
        master = self.netlist.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_L", "_R", "_SL"))

    def inputs(self, name):
        master, pins = self.netlist.cells[name]
        for pin, net in sorted(pins.items()):
            base = pin.split("[")[0]
            direction = self.directions[master].get(pin) or self.directions[master].get(base)
            if direction != "OUTPUT":
                yield pin, self.netlist.net(net)

    def signature(self, net):
        net = self.netlist.net(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            text = self.leaf_text(current)
            if text is not None:
                if text.startswith("1'b"):
                    self.memo[current] = MASK if text == "1'b1" else 0
                elif self.forced is not None:
                    self.memo[current] = self.forced.get(text, 0)
                else:
                    self.memo[current] = leaf_value(text)
                stack.pop()
                continue
            cell, pin = self.drivers[current]
            pending = [source for _, source in self.inputs(cell) if source not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[cell][0]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_diff: no function for {master}.{pin} (cell {cell})")
            values = {p: self.memo[s] for p, s in self.inputs(cell)}
            self.memo[current] = eval(function, {}, values) & MASK
            stack.pop()
        return self.memo[net]

    def structure(self, net):
        """Hash of the gates and leaves of the cone that drives the net."""
        if not hasattr(self, "structures"):
            self.structures = {}
        net = self.netlist.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.structures:
                stack.pop()
                continue
            text = self.leaf_text(current)
            if text is not None:
                self.structures[current] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
                continue
            cell, pin = self.drivers[current]
            pending = [source for _, source in self.inputs(cell) if source not in self.structures]
            if pending:
                stack.extend(pending)
                continue
            parts = [f"{self.netlist.cells[cell][0]}.{pin}"]
            parts += [f"{p}={self.structures[s]}" for p, s in self.inputs(cell)]
            self.structures[current] = hashlib.sha1(" ".join(parts).encode()).hexdigest()
            stack.pop()
        return self.structures[net]

    def leaf_text(self, net):
        if re.fullmatch(r"1'b[01x]", net):
            return net
        if net not in self.drivers:
            return f"undriven {net}"
        cell, pin = self.drivers[net]
        if cell == "<port>":
            return f"port {pin}"
        if self.is_leaf_cell(cell):
            return f"cell {register_key(cell)}.{pin}"
        return None

    def cone(self, nets):
        """Combinational cells that drive the nets, leaves excluded."""
        cells = set()
        stack = [self.netlist.net(net) for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.leaf_text(net) is not None:
                continue
            seen.add(net)
            cell, _ = self.drivers[net]
            cells.add(cell)
            stack.extend(source for _, source in self.inputs(cell))
        return cells


def old_leaf_texts(cones, alike):
    """Every leaf of either netlist, so that a forced simulation leaves none at 0."""
    texts = []
    for net in cones.drivers:
        text = cones.leaf_text(net)
        if text is not None and not text.startswith("1'b"):
            texts.append(text)
    return texts


def write_miter(path, old, new, pairs):
    """Verilog miter: shared leaves as inputs, output any = OR of the pairs' differences."""
    leaves = {}
    lines = []

    def net_name(cones, prefix, net):
        net = cones.netlist.net(net)
        text = cones.leaf_text(net)
        if text is not None:
            if text in ("1'b0", "1'b1"):
                return text
            if text not in leaves:
                leaves[text] = f"l{len(leaves)}"
            return leaves[text]
        return prefix + re.sub(r"\W", "_", net)

    for cones, prefix, roots in ((old, "o_", [p[0] for p in pairs]), (new, "n_", [p[1] for p in pairs])):
        for index, cell in enumerate(sorted(cones.cone(roots))):
            master, pins = cones.netlist.cells[cell]
            connections = ", ".join(f".{pin}({net_name(cones, prefix, net)})" for pin, net in sorted(pins.items()))
            lines.append(f"  {master} {prefix}c{index} ({connections});")
    differences = []
    for index, (old_net, new_net) in enumerate(pairs):
        lines.append(f"  assign d{index} = {net_name(old, 'o_', old_net)} ^ {net_name(new, 'n_', new_net)};")
        differences.append(f"d{index}")

    wires = set()
    for line in lines:
        wires.update(re.findall(r"\b([on]_\w+)\b", line))
    wires -= {name for name in wires if re.fullmatch(r"[on]_c\d+", name)}
    with open(path, "w") as out:
        out.write("module miter (" + ", ".join(list(leaves.values()) + ["any"]) + ");\n")
        for name in leaves.values():
            out.write(f"  input {name};\n")
        out.write("  output any;\n")
        for name in sorted(wires) + differences:
            out.write(f"  wire {name};\n")
        out.write("\n".join(lines) + "\n")
        out.write("  assign any = " + (" | ".join(differences) or "1'b0") + ";\n")
        out.write("endmodule\n")
    return {name: text for text, name in leaves.items()}


def prove(old, new, pairs, liberty, work):
    """None if every pair is equal, else the leaves of a counterexample."""
    miter = os.path.join(work, "miter.v")
    names = write_miter(miter, old, new, pairs)
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty)
    script = f"{reads}; read_verilog {miter}; hierarchy -top miter; flatten; opt_clean; " \
             f"sat -prove any 0 -show-inputs"
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=3600)
    log = result.stdout
    with open(os.path.join(work, "prove.log"), "w") as out:
        out.write(log + result.stderr)
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return None
    if "SAT proof finished - model found: FAIL!" not in log:
        raise SystemExit(f"eco_diff: the proof neither held nor failed (log {work}/prove.log)")
    values = {}
    for name, value in re.findall(r"^\s+\\(l\d+)\s+(\d+)\s", log, re.M):
        values[names[name]] = int(value)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    print(f"eco_diff: reading {args.released}")
    old = Cones(read_verilog(args.released), directions, functions)
    print(f"eco_diff: reading {args.eco}")
    new = Cones(read_verilog(args.eco), directions, functions)

    old_leaves = {register_key(name): name for name in old.netlist.cells if old.is_leaf_cell(name)}
    new_leaves = {register_key(name): name for name in new.netlist.cells if new.is_leaf_cell(name)}

    # Compare every register, macro and output port
    changed = []
    added = []
    alike = []
    for key, name in sorted(new_leaves.items()):
        if key not in old_leaves:
            added.append(name)
            continue
        old_name = old_leaves[key]
        old_master = old.netlist.cells[old_name][0]
        new_master = new.netlist.cells[name][0]
        old_inputs = dict(old.inputs(old_name))
        pins = []
        for pin, net in new.inputs(name):
            if pin not in old_inputs or old.signature(old_inputs[pin]) != new.signature(net):
                pins.append(pin)
            else:
                alike.append((old_name, name, pin, old_inputs[pin], net))
        if pins:
            changed.append({"cell": old_name, "eco_cell": name, "master": new_master,
                            "released_master": old_master, "pins": pins})
    removed = sorted(old_leaves[key] for key in old_leaves if key not in new_leaves)

    ports = []
    if set(new.netlist.ports) != set(old.netlist.ports):
        raise SystemExit("eco_diff: the ports differ; the ECO keeps the ports")
    for port, direction in sorted(new.netlist.ports.items()):
        if direction == "input":
            continue
        if old.signature(port) != new.signature(port):
            ports.append(port)
        else:
            alike.append(("<port>", "<port>", port, port, port))
    # Inputs whose cones have the same gates on the same leaves are equal as they stand
    same = [item for item in alike if old.structure(item[3]) == new.structure(item[4])]
    alike = [item for item in alike if old.structure(item[3]) != new.structure(item[4])]
    print(f"eco_diff: {len(changed)} registers or macros differ in simulation, "
          f"{len(same)} inputs have the same cone; proving {len(alike)} inputs equal")

    # Prove the inputs that simulate alike, and move each one a counterexample separates
    work = tempfile.mkdtemp(prefix="eco_diff_", dir=os.path.dirname(os.path.abspath(args.out)))
    for attempt in range(100):
        values = prove(old, new, [(item[3], item[4]) for item in alike], args.liberty, work)
        if values is None:
            print(f"eco_diff: proof {attempt + 1}: every remaining input is equal")
            break
        # Simulate the counterexample in pattern 0 and near variants of it in the others,
        # in which each leaf is flipped in one pattern in eight (lower half) or in 64
        # (upper half), to separate its neighbours too
        forced = {}
        half = (1 << (PATTERNS // 2)) - 1
        for text in set(values) | set(old_leaf_texts(old, alike)) | set(old_leaf_texts(new, alike)):
            eighth = leaf_value(text + "/a") & leaf_value(text + "/b") & leaf_value(text + "/c")
            noise = eighth & (half | leaf_value(text + "/d") & leaf_value(text + "/e") & leaf_value(text + "/f"))
            forced[text] = ((MASK if values.get(text, 0) else 0) ^ noise) & ~1 | values.get(text, 0)
        for cones in (old, new):
            cones.memo = {}
            cones.forced = forced
        if all(old.signature(item[3]) & 1 == new.signature(item[4]) & 1 for item in alike):
            raise SystemExit("eco_diff: a counterexample that simulation does not reproduce")
        separated = [item for item in alike if old.signature(item[3]) != new.signature(item[4])]
        print(f"eco_diff: proof {attempt + 1}: a counterexample separates "
              + ", ".join(f"{item[0]}.{item[2]}" for item in separated))
        for item in separated:
            if item[0] == "<port>":
                ports.append(item[2])
                continue
            entries = [entry for entry in changed if entry["cell"] == item[0]]
            if entries:
                entries[0]["pins"].append(item[2])
            else:
                changed.append({"cell": item[0], "eco_cell": item[1],
                                "master": new.netlist.cells[item[1]][0],
                                "released_master": old.netlist.cells[item[0]][0], "pins": [item[2]]})
        alike = [item for item in alike if item not in separated]
    else:
        raise SystemExit("eco_diff: the proof did not converge")
    for cones in (old, new):
        cones.memo = {}
        cones.forced = None


    # Collect the new netlist's cones of every changed input
    roots = []
    for entry in changed:
        pins = new.netlist.cells[entry["eco_cell"]][1]
        roots.extend(new.netlist.net(pins[pin]) for pin in entry["pins"])
    for name in added:
        roots.extend(net for _, net in new.inputs(name))
    roots.extend(new.netlist.net(port) for port in ports)
    cone = new.cone(roots)

    # Name the leaves that the cones read
    leaves = {}
    cone_nets = set()
    for cell in cone:
        cone_nets.update(new.netlist.net(net) for net in new.netlist.cells[cell][1].values())
    for name in added:
        cone_nets.update(net for _, net in new.inputs(name))
    for net in sorted(cone_nets):
        text = new.leaf_text(net)
        if text is None:
            continue
        if text.startswith("cell "):
            cell, pin = new.drivers[net]
            if cell in added:
                leaves[net] = {"added": cell, "pin": pin}
            else:
                leaves[net] = {"cell": old_leaves[register_key(cell)], "pin": pin}
        elif text.startswith("port "):
            leaves[net] = {"port": text[5:]}
        elif text.startswith("1'b"):
            leaves[net] = {"constant": int(text[3]) if text[3] in "01" else None}
        else:
            raise SystemExit(f"eco_diff: the cone reads {text}")

    result = {
        "changed": changed,
        "added": [{"cell": name, "master": new.netlist.cells[name][0],
                   "pins": {pin: new.netlist.net(net) for pin, net in new.netlist.cells[name][1].items()}}
                  for name in added],
        "removed": removed,
        "ports": ports,
        "cone": {cell: {"master": new.netlist.cells[cell][0],
                        "pins": {pin: new.netlist.net(net) for pin, net in new.netlist.cells[cell][1].items()}}
                 for cell in sorted(cone)},
        "changed_pins": {entry["cell"]: {pin: new.netlist.net(new.netlist.cells[entry["eco_cell"]][1][pin])
                                         for pin in entry["pins"]} for entry in changed},
        "port_nets": {port: new.netlist.net(port) for port in ports},
        "leaves": leaves,
    }
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)

    print(f"eco_diff: {len(changed)} changed, {len(added)} added and {len(removed)} removed "
          f"registers or macros, {len(ports)} changed output ports")
    for entry in changed:
        print(f"  changed {entry['cell']}: {' '.join(entry['pins'])}")
    for name in added:
        print(f"  added {name}")
    for name in removed:
        print(f"  removed {name}")
    for port in ports:
        print(f"  port {port}")
    print(f"eco_diff: cone of {len(cone)} cells reading {len(leaves)} leaves")


if __name__ == "__main__":
    main()
