#!/usr/bin/env python3
# Functional ECO patch between two netlists

import argparse
import gzip
import json
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

# Keep the scripts folder free of compiled copies of the comparison module
sys.dont_write_bytecode = True
import register_equivalence as regeq
from register_equivalence import Failure, bit_name

COMPARE = Path(__file__).with_name("register_equivalence.py")
STARTED = time.monotonic()

# Library cells that tie a net to a constant, with the constant
TIE_CELLS = {f"TIE{level}x1_ASAP7_75t_{vt}": value for level, value in (("HI", 1), ("LO", 0)) for vt in ("R", "SL")}

# Files that each command writes, removed first so that none is left from an earlier run
OUTPUTS = {"patch": ("report.txt", "patch.json", "patch.tcl", "old.json", "new.json"),
           "check": ("report.txt", "old.json", "patched.v")}


# Words that Tcl reads as they stand; others are braced, or escaped where braces won't do
TCL_PLAIN = re.compile(r"[A-Za-z0-9_.:/-]+")


def tcl_word(value):
    text = str(value)
    if TCL_PLAIN.fullmatch(text):
        return text
    if not re.search(r"[{}\\]", text):
        return "{" + text + "}"
    return re.sub(r'([\\\[\]{}$";\s])', r"\\\1", text)


def tcl_value(value):
    """Write a JSON value as a Tcl dict or list, for the database stage, whose Tcl has no JSON reader"""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "{}"
    if isinstance(value, bool):
        return "1" if value else "0"
    return tcl_word(value)


def say(message):
    print(f"eco-patch: {message}", flush=True)


def elapsed():
    return f"{time.monotonic() - STARTED:.0f} s"


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS[args.command]:
        (out / name).unlink(missing_ok=True)
    description = json.loads(Path(args.design).read_text())
    return out, description["top"], set(description.get("macros", []))


def library_cells(paths):
    names = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", library.read(), re.M))
    return names


# Netlists cell by cell

class Netlist:
    def __init__(self, label, path, top, macros, sequential):
        self.label = label
        document = json.loads(Path(path).read_text())
        if top not in document["modules"]:
            raise Failure(f"{path} has no module {top}")
        module = document["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.macros = macros
        self.sequential = sequential
        self.directions = {name: {pin: info["direction"] for pin, info in definition["ports"].items()}
                           for name, definition in document["modules"].items() if name != top}
        self.last_bit = max([b for cell in self.cells.values() for bits in cell["connections"].values() for b in bits
                             if isinstance(b, int)] +
                            [b for info in self.netnames.values() for b in info["bits"] if isinstance(b, int)] + [1])
        self.index()

    def index(self):
        self.driver = {}
        self.input_of = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) != "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.input_of[bit] = bit_name(port, len(info["bits"]), index)

    def direction(self, cell, pin):
        directions = cell.get("port_directions") or self.directions.get(cell["type"], {})
        if pin not in directions:
            raise Failure(f"{self.label}: pin {pin} of {cell['type']} has no direction")
        return directions[pin]

    def kind(self, name):
        master = self.cells[name]["type"]
        if master in self.macros:
            return "macro"
        if master in TIE_CELLS:
            return "constant"
        if master.startswith("ICG"):
            return "clock gate"
        if master.startswith("DFF"):
            return "register"
        if master in self.sequential:
            return "state"
        if master in self.directions:
            return "logic"
        raise Failure(f"{self.label}: cell {name} of type {master} is not a library cell")

    def pin_bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        if not bits or len(bits) != 1:
            raise Failure(f"{self.label}: pin {pin} of {name} is not one bit")
        return bits[0]

    def bit(self):
        self.last_bit += 1
        return self.last_bit


# Cones

class Patch:
    def __init__(self, new, register_names):
        self.new = new
        self.register_names = register_names
        self.cells = {}
        self.nets = {}

    def trace(self, bit, target):
        # Collect the logic between a pin and the registers, ports, macros and constants that it reads
        stack = [bit]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in self.new.input_of:
                continue
            if bit not in self.new.driver:
                raise Failure(f"the cone of {target} reads an undriven net ({bit} in {self.new.label})")
            name, _ = self.new.driver[bit]
            kind = self.new.kind(name)
            if kind in ("clock gate", "state"):
                raise Failure(f"the cone of {target} reaches {self.new.cells[name]['type']} {name}")
            if kind != "logic" or name in self.cells:
                continue
            self.cells[name] = f"eco_{len(self.cells) + 1}"
            cell = self.new.cells[name]
            for pin, bits in cell["connections"].items():
                if self.new.direction(cell, pin) == "input":
                    stack += bits
                else:
                    for output in bits:
                        self.nets[output] = f"eco_net_{len(self.nets) + 1}"

    def reference(self, bit):
        if bit in ("0", "1"):
            return {"const": int(bit)}
        if not isinstance(bit, int):
            raise Failure(f"{self.new.label}: a cone reads the undefined value {bit}")
        if bit in self.new.input_of:
            return {"port": self.new.input_of[bit]}
        if bit in self.nets:
            return {"net": self.nets[bit]}
        name, pin = self.new.driver[bit]
        kind = self.new.kind(name)
        if kind == "register":
            if name not in self.register_names:
                raise Failure(f"{self.new.label}: flip-flop {name} was not compared")
            return {"register": self.register_names[name], "pin": pin}
        if kind == "macro":
            bits = self.new.cells[name]["connections"][pin]
            return {"macro": name, "pin": bit_name(pin, len(bits), bits.index(bit))}
        if kind == "constant":
            return {"const": TIE_CELLS[self.new.cells[name]["type"]]}
        raise Failure(f"{self.new.label}: no reference for the net at {name}.{pin}")

    def written_cells(self):
        cells = []
        for name in self.cells:
            cell = self.new.cells[name]
            pins = {pin: self.reference(bits[0]) for pin, bits in cell["connections"].items() if len(bits) == 1}
            if len(pins) != len(cell["connections"]):
                raise Failure(f"{self.new.label}: cell {name} has a pin of more than one bit")
            cells.append({"name": self.cells[name], "master": cell["type"], "pins": pins})
        return cells


def run_comparison(args, reference, netlist, out, changes_allowed):
    command = [sys.executable, str(COMPARE), "compare-netlists", "--reference", reference, "--netlist", netlist,
               "--out", str(out), "--design", args.design, "--macro-lib", args.macro_lib,
               "--sequential-libs", *args.sequential_libs, "--combinational-libs", *args.combinational_libs,
               "--hold", *args.hold, "--ignore-output", *args.ignore_output, "--jobs", str(args.jobs),
               "--time-limit", str(args.time_limit)]
    if changes_allowed:
        command.append("--changes-allowed")
    status = subprocess.run(command).returncode
    results = out / "results.json"
    return status, json.loads(results.read_text()) if results.is_file() else None


def read_cells(args, path, output, top, macros, sequential, label):
    regeq.run_yosys("cells", output, regeq.yosys_environment(args, top, path), output.with_suffix(".log"))
    return Netlist(label, output, top, macros, sequential)


def make_patch(args):
    out, top, macros = prepare(args)
    sequential = library_cells(args.sequential_libs)

    # Compare the two netlists register by register
    say(f"comparing {args.new} with {args.old}")
    status, results = run_comparison(args, args.old, args.new, out / "compare", changes_allowed=True)
    if status != 0 or results is None:
        raise Failure(f"the register comparison failed, see {out / 'compare' / 'report.txt'}")
    registers = results["registers"]
    changed = [r for r in registers if r["verdict"] == "different"]
    equal = [r for r in registers if r["verdict"] == "equal"]
    added = [r for r in results["unpaired"] if r["side"] == "netlist"]
    removed = [r for r in results["unpaired"] if r["side"] == "reference"]
    points = [p for p in results["points"] if p["verdict"] == "different"]
    if any(not r["flop"] for r in added + removed):
        raise Failure("a latch is only in one netlist")
    say(f"{len(added)} new, {len(changed)} changed, {len(removed)} removed registers, "
        f"{len(points)} changed outputs and macro pins, {elapsed()}")

    # Read both netlists cell by cell
    say("reading both netlists cell by cell")
    old = read_cells(args, args.old, out / "old.json", top, macros, sequential, "old netlist")
    new = read_cells(args, args.new, out / "new.json", top, macros, sequential, "new netlist")

    # Name each register of the new netlist as the database does
    register_names = {r["netlist"]["instance"]: r["reference"]["instance"] for r in registers}
    register_names.update({r["instance"]: r["instance"] for r in added})
    for name in register_names:
        if name not in new.cells or new.kind(name) != "register":
            raise Failure(f"register {name} is not a flip-flop of {args.new}")

    # Trace the cones of the changed points
    patch = Patch(new, register_names)
    for register in added + [r["netlist"] for r in changed]:
        patch.trace(new.pin_bit(register["instance"], "D"), register["instance"])
    outputs, macro_pins = [], []
    for point in points:
        if point["kind"] == "output":
            port, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", point["name"]).groups()
            bit = new.ports[port]["bits"][int(index or 0)]
            patch.trace(bit, f"output {point['name']}")
            outputs.append((point["name"], bit))
        else:
            instance, pin_text = point["name"].rsplit(".", 1)
            pin, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin_text).groups()
            bit = new.cells[instance]["connections"][pin][int(index or 0)]
            patch.trace(bit, f"macro pin {point['name']}")
            macro_pins.append((instance, pin_text, bit))
    say(f"traced {len(patch.cells)} cells, {elapsed()}")

    # Clock each new register as in the new netlist, through a clock gate of the old one
    new_registers = []
    for register in added:
        instance = register["instance"]
        if register["edge"] != "rising" or len(register["gates"]) > 1:
            raise Failure(f"new register {instance} is clocked by the {register['edge']} edge of "
                          f"{register['clock']} through {len(register['gates'])} clock gates")
        gate = register["gates"][0] if register["gates"] else None
        if gate is not None and (gate not in old.cells or old.kind(gate) != "clock gate"):
            raise Failure(f"new register {instance} is clocked through {gate}, which is not in {args.old}")
        qn = new.pin_bit(instance, "QN")
        patch.nets[qn] = f"eco_net_{len(patch.nets) + 1}"
        pins = {"D": patch.reference(new.pin_bit(instance, "D")), "QN": {"net": patch.nets[qn]}}
        new_registers.append({"name": instance, "master": new.cells[instance]["type"], "clock": register["clock"],
                              "clock_gate": gate, "pins": pins})

    # Keep the clock of each changed register, whose D input alone is patched
    changed_registers = []
    for register in changed:
        before, after = register["reference"], register["netlist"]
        if (before["clock"], before["edge"], before["gates"]) != (after["clock"], after["edge"], after["gates"]):
            raise Failure(f"changed register {before['instance']} has another clock or clock gate")
        changed_registers.append({"name": before["instance"],
                                  "pins": {"D": patch.reference(new.pin_bit(after["instance"], "D"))}})

    # Write the patch
    document = {
        "registers": {"new": [r["instance"] for r in added],
                      "changed": [r["reference"]["instance"] for r in changed],
                      "removed": [r["instance"] for r in removed]},
        "cells": patch.written_cells(),
        "new_registers": new_registers,
        "changed_registers": changed_registers,
        "outputs": [{"port": name, "driver": patch.reference(bit)} for name, bit in outputs],
        "macro_pins": [{"macro": instance, "pin": pin, "driver": patch.reference(bit)}
                       for instance, pin, bit in macro_pins],
    }
    (out / "patch.json").write_text(json.dumps(document, indent=1) + "\n")
    (out / "patch.tcl").write_text(tcl_value(document)[1:-1] + "\n")
    say(f"patch in {out / 'patch.json'}, and as a Tcl dict in {out / 'patch.tcl'}")

    # Report
    masters = Counter(cell["master"] for cell in document["cells"])
    units = Counter(name.split(".")[0] if "." in name else "(top)" for name in patch.cells)
    rows = [("registers in both netlists", len(registers)), ("  proved equal", len(equal)),
            ("  changed", len(changed)), ("only in the new netlist", len(added)),
            ("only in the old netlist", len(removed)),
            ("outputs and macro pins compared", len(results["points"])), ("  changed", len(points)),
            ("cells in the patch", len(document["cells"]))]
    lines = [f"ECO patch from {args.old} to {args.new}",
             f"Register comparison in {out / 'compare' / 'report.txt'}", "",
             f"{'Points':<36}{'Count':>8}"]
    lines += [f"{label:<36}{count:>8}" for label, count in rows]
    lines += ["", f"{'Patch cells by master':<36}{'Count':>8}"]
    lines += [f"{master:<36}{count:>8}" for master, count in sorted(masters.items(), key=lambda m: (-m[1], m[0]))]
    lines += ["", f"{'Patch cells by unit of the new netlist':<36}{'Count':>8}"]
    lines += [f"{unit:<36}{count:>8}" for unit, count in sorted(units.items(), key=lambda u: (-u[1], u[0]))]
    lines += ["", f"{'Changed register':<60}Old instance"]
    lines += [f"{r['name']:<60}{r['reference']['instance']}" for r in changed]
    lines += ["", f"{'New register':<60}{'Master':<24}{'Clock':<8}Clock gate"]
    lines += [f"{r['name']:<60}{r['master']:<24}{r['clock']:<8}{r['clock_gate'] or '-'}" for r in new_registers]
    lines += ["", "Removed registers"] + ([r["instance"] for r in removed] or ["none"])
    lines += ["", "Changed outputs and macro pins"] + ([p["name"] for p in points] or ["none"])
    summary = (f"{len(added)} new, {len(changed)} changed, {len(removed)} removed registers, "
               f"{len(document['cells'])} cells in the patch")
    lines += ["", summary]
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    say(f"report in {out / 'report.txt'}")
    say(f"{summary}, {elapsed()}")
    return 0


# Patched netlist

def apply_patch(old, document):
    cells = old.cells
    nets = {}

    def net(name):
        if name not in nets:
            nets[name] = old.bit()
        return nets[name]

    def resolve(reference):
        if "const" in reference:
            return str(reference["const"])
        if "net" in reference:
            return net(reference["net"])
        if "port" in reference:
            port, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", reference["port"]).groups()
            if port not in old.ports or old.ports[port]["direction"] != "input":
                raise Failure(f"the patch reads {reference['port']}, which is not an input")
            return old.ports[port]["bits"][int(index or 0)]
        if "register" in reference:
            name = reference["register"]
            if name in added:
                return net(added[name]["pins"]["QN"]["net"])
            if name not in cells or old.kind(name) != "register":
                raise Failure(f"the patch reads register {name}, which is not in the old netlist")
            return old.pin_bit(name, reference["pin"])
        if "macro" in reference:
            pin, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", reference["pin"]).groups()
            return cells[reference["macro"]]["connections"][pin][int(index or 0)]
        raise Failure(f"unknown reference {reference}")

    # Remove registers, then add cells and new registers
    added = {register["name"]: register for register in document["new_registers"]}
    for name in document["registers"]["removed"]:
        del cells[name]
    for cell in document["cells"] + document["new_registers"]:
        if cell["name"] in cells:
            raise Failure(f"patch cell {cell['name']} is already in the old netlist")
        cells[cell["name"]] = {"type": cell["master"], "connections": {}}
    for cell in document["cells"]:
        cells[cell["name"]]["connections"] = {pin: [resolve(ref)] for pin, ref in cell["pins"].items()}
    for register in document["new_registers"]:
        clock = resolve({"port": register["clock"]})
        if register["clock_gate"]:
            clock = old.pin_bit(register["clock_gate"], "GCLK")
        cells[register["name"]]["connections"] = {"CLK": [clock], "D": [resolve(register["pins"]["D"])],
                                                  "QN": [resolve(register["pins"]["QN"])]}

    # Reconnect changed registers, outputs and macro pins
    for register in document["changed_registers"]:
        cells[register["name"]]["connections"]["D"] = [resolve(register["pins"]["D"])]
    for output in document["outputs"]:
        port, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", output["port"]).groups()
        old.ports[port]["bits"][int(index or 0)] = resolve(output["driver"])
    for macro_pin in document["macro_pins"]:
        pin, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", macro_pin["pin"]).groups()
        cells[macro_pin["macro"]]["connections"][pin][int(index or 0)] = resolve(macro_pin["driver"])
    old.index()

    # Remove logic that nothing reads any more
    patch_cells = {cell["name"] for cell in document["cells"]}
    removed = Counter()
    while True:
        read = {bit for info in old.ports.values() if info["direction"] == "output" for bit in info["bits"]}
        for cell in cells.values():
            read.update(b for pin, bits in cell["connections"].items() if old.direction(cell, pin) == "input"
                        for b in bits)
        dead = [name for name, cell in cells.items() if old.kind(name) in ("logic", "constant")
                and not any(b in read for pin, bits in cell["connections"].items()
                            if old.direction(cell, pin) != "input" for b in bits)]
        if not dead:
            break
        for name in dead:
            removed["patch" if name in patch_cells else "old"] += 1
            del cells[name]
    old.index()

    # Every net that is read must have a driver
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if old.direction(cell, pin) == "input":
                for bit in bits:
                    if isinstance(bit, int) and bit not in old.driver and bit not in old.input_of:
                        raise Failure(f"pin {pin} of {name} is undriven in the patched netlist")
    return removed


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_verilog(netlist, top, path):
    # Name each net by the port that carries it, else by a name of its own
    names = {}
    for port, info in netlist.ports.items():
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = identifier(port) + (f"[{index}]" if len(info["bits"]) > 1 else "")
    wires = []

    def name_of(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if not isinstance(bit, int):
            return "1'bx"
        if bit not in names:
            names[bit] = f"n{bit}"
            wires.append(names[bit])
        return names[bit]

    body = []
    for name, cell in netlist.cells.items():
        pins = []
        for pin, bits in cell["connections"].items():
            text = name_of(bits[0]) if len(bits) == 1 else "{" + ", ".join(name_of(b) for b in reversed(bits)) + "}"
            pins.append(f"    .{pin}({text})")
        body.append(f"  {cell['type']} {identifier(name)} (\n" + ",\n".join(pins) + "\n  );")
    assigns = []
    for port, info in netlist.ports.items():
        if info["direction"] != "output":
            continue
        for index, bit in enumerate(info["bits"]):
            target = identifier(port) + (f"[{index}]" if len(info["bits"]) > 1 else "")
            if name_of(bit) != target:
                assigns.append(f"  assign {target} = {name_of(bit)};")

    lines = [f"module {top}({', '.join(identifier(p) for p in netlist.ports)});"]
    for port, info in netlist.ports.items():
        if info.get("offset", 0) or info.get("upto", 0):
            raise Failure(f"port {port} is not numbered down to 0")
        width = f" [{len(info['bits']) - 1}:0]" if len(info["bits"]) > 1 else ""
        lines.append(f"  {info['direction']}{width} {identifier(port)};")
    lines += [f"  wire {wire};" for wire in wires]
    lines += body + assigns + ["endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def check_patch(args):
    out, top, macros = prepare(args)
    sequential = library_cells(args.sequential_libs)

    # Apply the patch to the old netlist
    document = json.loads(Path(args.patch).read_text())
    say(f"applying {args.patch} to {args.old}")
    old = read_cells(args, args.old, out / "old.json", top, macros, sequential, "patched netlist")
    before = len(old.cells)
    removed = apply_patch(old, document)
    say(f"{before} cells before, {len(old.cells)} after: {len(document['cells'])} patch cells and "
        f"{len(document['new_registers'])} new registers added, {len(document['registers']['removed'])} registers "
        f"and {removed['old']} cells that nothing reads removed")
    if removed["patch"]:
        raise Failure(f"{removed['patch']} patch cells are read by nothing")
    write_verilog(old, top, out / "patched.v")
    say(f"wrote {out / 'patched.v'}")

    # Compare the patched netlist with the new one
    status, results = run_comparison(args, args.new, str(out / "patched.v"), out / "compare", changes_allowed=False)
    verdict = "PASS" if status == 0 else "FAIL"
    lines = [f"Check of {args.patch}: {args.old} with the patch applied, compared with {args.new}",
             f"Register comparison in {out / 'compare' / 'report.txt'}", "",
             f"{'Cells':<36}{'Count':>8}",
             f"{'old netlist':<36}{before:>8}",
             f"{'  registers removed':<36}{len(document['registers']['removed']):>8}",
             f"{'  cells that nothing reads':<36}{removed['old']:>8}",
             f"{'patch cells added':<36}{len(document['cells']):>8}",
             f"{'new registers added':<36}{len(document['new_registers']):>8}",
             f"{'patched netlist':<36}{len(old.cells):>8}", ""]
    if results:
        lines += [f"{r['verdict']} register {r['name']}" for r in results["registers"] if r["verdict"] != "equal"]
        lines += [f"{p['verdict']} {p['kind']} {p['name']}" for p in results["points"] if p["verdict"] != "equal"]
        lines += [f"unpaired {r['side']} register {r['name']}" for r in results["unpaired"]]
    lines += ["", verdict]
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    say(f"{verdict} the patched netlist {'matches' if status == 0 else 'does not match'} {args.new}, {elapsed()}")
    return status


def swap_pins(args):
    document = json.loads(Path(args.patch).read_text())
    cells = [cell for cell in document["cells"] if cell["name"] == args.cell]
    if len(cells) != 1:
        raise Failure(f"{len(cells)} patch cells named {args.cell}")
    pins = cells[0]["pins"]
    first, second = args.pins
    if first not in pins or second not in pins or pins[first] == pins[second]:
        raise Failure(f"pins {first} and {second} of {args.cell} are missing or read the same net")
    pins[first], pins[second] = pins[second], pins[first]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(json.dumps(document, indent=1) + "\n")
    say(f"wrote {args.output} with pins {first} and {second} of {args.cell} ({cells[0]['master']}) swapped")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Find the functional ECO patch between two netlists, and check it")
    commands = parser.add_subparsers(dest="command", required=True)

    # Options of the patch and its check
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--old", required=True, help="netlist of the database")
    common.add_argument("--new", required=True, help="netlist of the new release")
    common.add_argument("--out", required=True)
    common.add_argument("--design", default="design.json")
    common.add_argument("--macro-lib", required=True)
    common.add_argument("--sequential-libs", nargs="+", required=True)
    common.add_argument("--combinational-libs", nargs="+", required=True)
    common.add_argument("--hold", nargs="*", default=[], help="input held at a value, as PORT=VALUE")
    common.add_argument("--ignore-output", nargs="*", default=[])
    common.add_argument("--jobs", type=int, default=2, help="processes at once")
    common.add_argument("--time-limit", type=int, default=600, help="seconds for each solver run")

    commands.add_parser("patch", parents=[common], help="compare the netlists and write the patch")
    check = commands.add_parser("check", parents=[common], help="apply a patch to the old netlist and compare "
                                                                 "the result with the new one")
    check.add_argument("--patch", required=True)

    swap = commands.add_parser("swap-pins", help="copy a patch with two pins of one cell swapped")
    swap.add_argument("--patch", required=True)
    swap.add_argument("--cell", required=True)
    swap.add_argument("--pins", nargs=2, required=True)
    swap.add_argument("--output", required=True)

    args = parser.parse_args()
    commands = {"patch": make_patch, "check": check_patch, "swap-pins": swap_pins}
    try:
        return commands[args.command](args)
    except Failure as failure:
        message, details = str(failure), failure.details
    except Exception as error:
        message, details = f"the run stopped: {type(error).__name__}: {error}", []
    for line in details:
        print(line)
    say(f"FAIL {message}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
