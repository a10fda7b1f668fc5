#!/usr/bin/env python3
# Register comparison of two netlists of the same design, for the ECO's patch

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

YOSYS_STEPS = Path(__file__).with_suffix(".tcl")
STARTED = time.monotonic()

# Findings printed at the end of a run; the report holds all of them
PRINTED = 20

# Clock gate cells are taken as enables: GCLK = CLK & (ENA | SE), the enable latched while CLK is low
GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}
GATE_ENABLES = ("ENA", "SE")

# State cells: clock pin, data pin
STATE_CELLS = {
    "$_DFF_P_": ("C", "D"),
    "$_DFF_N_": ("C", "D"),
    "$_DLATCH_P_": ("E", "D"),
    "$_DLATCH_N_": ("E", "D"),
}
FLIP_FLOPS = ("$_DFF_P_", "$_DFF_N_")
INVERTED_CLOCK = ("$_DFF_N_", "$_DLATCH_N_")

# Gates that Liberty functions are built from
GATE_FUNCTIONS = {
    "$_BUF_": lambda pins: pins["A"],
    "$_NOT_": lambda pins: 1 - pins["A"],
    "$_AND_": lambda pins: pins["A"] & pins["B"],
    "$_NAND_": lambda pins: 1 - (pins["A"] & pins["B"]),
    "$_OR_": lambda pins: pins["A"] | pins["B"],
    "$_NOR_": lambda pins: 1 - (pins["A"] | pins["B"]),
    "$_XOR_": lambda pins: pins["A"] ^ pins["B"],
    "$_XNOR_": lambda pins: 1 - (pins["A"] ^ pins["B"]),
    "$_ANDNOT_": lambda pins: pins["A"] & (1 - pins["B"]),
    "$_ORNOT_": lambda pins: pins["A"] | (1 - pins["B"]),
    "$_MUX_": lambda pins: pins["B"] if pins["S"] else pins["A"],
}

# Suffix that synthesis adds to a flip-flop's name, the kind of cell it came from ($_DFFE_PP_, say)
CELL_KIND = re.compile(r"\$_[A-Z0-9_]+$")

# Files that a run writes, removed first so that none is left from an earlier run
OUTPUTS = ("report.txt", "results.json", "netlist.json", "netlist.json.cells", "reference.json", "reference.json.cells",
           "miter.json", "miter.aig", "miter.aig.map", "swept.aig", "abc_sweep.log", "abc_solve.log")


class Failure(Exception):
    def __init__(self, message, details=()):
        super().__init__(message)
        self.details = list(details)


def say(message):
    print(f"register-equivalence: {message}", flush=True)


def elapsed():
    return f"{time.monotonic() - STARTED:.0f} s"


def bit_name(name, width, index):
    return name if width == 1 else f"{name}[{index}]"


# Tools

def run_yosys(step, output, environment, log, stdout=None):
    env = dict(os.environ, REGEQ_STEP=step, REGEQ_OUTPUT=str(output), **environment)
    quiet = ["-q", "-q"] if stdout else ["-q"]
    with open(stdout or os.devnull, "w") as sink:
        status = subprocess.run(["yosys", *quiet, "-l", str(log), "-c", str(YOSYS_STEPS)], env=env, stdout=sink,
                                stderr=None if stdout else subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-12:] if Path(log).exists() else []
        raise Failure(f"Yosys step {step} exited with {status}, see {log}", tail)


def read_module(path, top):
    modules = json.loads(Path(path).read_text())["modules"]
    if top not in modules:
        raise Failure(f"{path} has no module {top}")
    return modules[top]


def run_abc(script, log, time_limit):
    try:
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        Path(log).write_text(f"stopped after {time_limit} s\n")
        return None
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"ABC exited with {result.returncode}, see {log}")
    return result.stdout


def aiger_outputs(path):
    with open(path, "rb") as aiger:
        header = aiger.readline().split()
        if not header or header[0] != b"aig":
            raise Failure(f"{path} is not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            aiger.readline()
        return [int(aiger.readline()) for _ in range(outputs)]


# Designs

class Design:
    def __init__(self, label, module, macros):
        self.label = label
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.macros = macros
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None or set(directions) != set(cell["connections"]):
                raise Failure(f"{label}: cell {name} of type {cell['type']} has pins without a direction")
            for pin, direction in directions.items():
                if direction != "input":
                    for bit in cell["connections"][pin]:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)
        self.input_of = {}
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.input_of[bit] = (port, index)

    def kind(self, cell):
        kind = cell["type"]
        if kind in STATE_CELLS:
            return "state"
        if kind in GATE_FUNCTIONS or kind.startswith("$_") and not re.search(r"DFF|DLATCH|SR_|FF_", kind):
            return "logic"
        if kind in self.macros:
            return "macro"
        if not kind.startswith("$") and set(cell["connections"]) == GATE_PINS:
            return "clock gate"
        raise Failure(f"{self.label}: cell type {kind} is not handled")

    def inputs(self, cell):
        return [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"
                for bit in bits]

    def clock_root(self, bit, what):
        # Follow a clock through buffers, inverters and clock gates to its port
        inverted = False
        gates = []
        for _ in range(10000):
            if bit in self.input_of:
                port, index = self.input_of[bit]
                return bit_name(port, len(self.ports[port]["bits"]), index), inverted, gates
            if bit not in self.driver:
                raise Failure(f"{self.label}: the clock of {what} is not driven")
            name, pin = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] in ("$_BUF_", "$_NOT_"):
                inverted ^= cell["type"] == "$_NOT_"
                bit = cell["connections"]["A"][0]
            elif self.kind(cell) == "clock gate" and pin == "GCLK":
                gates.append(name)
                bit = cell["connections"]["CLK"][0]
            else:
                raise Failure(f"{self.label}: the clock of {what} passes through {cell['type']} {name}")
        raise Failure(f"{self.label}: the clock of {what} runs in a loop")


class Register:
    def __init__(self, design, name, cells, data, clock, flop=True, instance=None):
        self.design = design
        self.name = name
        self.instance = instance
        self.aliases = [name]
        self.cells = cells
        self.data = data
        self.clock, inverted, self.gates = clock
        self.edge = "falling" if inverted else "rising"
        self.enables = [[design.cells[gate]["connections"][pin][0] for pin in GATE_ENABLES] for gate in self.gates]
        self.flop = flop
        self.partner = None

    def outputs(self):
        return [bit for _, bit, _ in self.cells]

    def described(self):
        others = [alias for alias in self.aliases if alias != self.name]
        return f"{self.name} (also {', '.join(others)})" if others else self.name


def cell_models(library):
    # Tabulate the next state of each Liberty flip-flop and latch over the cell's pins
    models = {}
    for cell_type, module in library["modules"].items():
        cells = module["cells"]
        driver = {}
        for name, cell in cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    driver[cell["connections"][pin][0]] = name
        pin_of = {info["bits"][0]: pin for pin, info in module["ports"].items() if info["direction"] == "input"}

        for name, cell in cells.items():
            if cell["type"] not in STATE_CELLS:
                continue
            clock_pin, data_pin = STATE_CELLS[cell["type"]]

            # Find the clock pin, through inverters
            bit = cell["connections"][clock_pin][0]
            inverted = cell["type"] in INVERTED_CLOCK
            while bit in driver and cells[driver[bit]]["type"] == "$_NOT_":
                inverted = not inverted
                bit = cells[driver[bit]]["connections"]["A"][0]
            if bit not in pin_of:
                raise Failure(f"Liberty model of {cell_type}: the clock of {name} is not a pin")
            clock = pin_of[bit]

            # Order the gates of the next state
            order, leaves, seen = [], set(), set()
            stack = [(cell["connections"][data_pin][0], False)]
            while stack:
                bit, done = stack.pop()
                if done:
                    order.append(cells[driver[bit]])
                    continue
                if bit in seen or not isinstance(bit, int):
                    continue
                seen.add(bit)
                if bit in pin_of:
                    leaves.add(bit)
                    continue
                if bit not in driver or cells[driver[bit]]["type"] not in GATE_FUNCTIONS:
                    raise Failure(f"Liberty model of {cell_type}: the next state of {name} is not a function of pins")
                gate = cells[driver[bit]]
                stack.append((bit, True))
                stack += [(b, False) for b in gate_inputs(gate)]

            # Evaluate it for every value of its pins
            pins = sorted(pin_of[b] for b in leaves)
            table = []
            for row in range(1 << len(pins)):
                values = {"0": 0, "1": 1}
                values.update({b: (row >> pins.index(pin_of[b])) & 1 for b in leaves})
                for gate in order:
                    inputs = {p: values[bits[0]] for p, bits in gate["connections"].items()
                              if gate["port_directions"][p] == "input"}
                    values[gate["connections"]["Y"][0]] = GATE_FUNCTIONS[gate["type"]](inputs)
                table.append(values[cell["connections"][data_pin][0]])
            models[name] = dict(cell_type=cell_type, flop=cell["type"] in FLIP_FLOPS, clock_pin=clock,
                                clock_inverted=inverted, pins=pins, table=table)
    return models


def gate_inputs(gate):
    return [b for p, bits in gate["connections"].items() if gate["port_directions"][p] == "input" for b in bits]


def data_pin(model, held):
    # With the held pins applied, the next state must be one pin or its complement
    pins = model["pins"]
    rows = [row for row in range(len(model["table"]))
            if all((row >> pins.index(pin)) & 1 == value for pin, value in held.items())]
    for candidate in pins:
        if candidate in held:
            continue
        for polarity in (0, 1):
            if all(model["table"][row] == ((row >> pins.index(candidate)) & 1) ^ polarity for row in rows):
                return candidate, polarity
    return None, None


def netlist_registers(design, models, held_bits):
    # Group the state cells by the library cell they sit in
    by_instance = defaultdict(list)
    for name, cell in design.cells.items():
        if design.kind(cell) != "state":
            continue
        split = next((p for p in range(len(name) - 1, 0, -1) if name[p] == "." and name[p + 1:] in models), None)
        if split is None or not name.startswith("$flatten\\"):
            raise Failure(f"{design.label}: state cell {name} is not part of a library cell")
        by_instance[name[len("$flatten\\"):split]].append((name, models[name[split + 1:]]))

    registers = []
    for instance, cells in sorted(by_instance.items()):
        def pin_bit(pin):
            netname = f"{instance}.{pin}"
            if netname not in design.netnames:
                raise Failure(f"{design.label}: pin {pin} of {instance} not found")
            return design.netnames[netname]["bits"][0]

        # Find the pin that each state cell loads, with the held inputs applied
        members, data, clocks = [], set(), set()
        for name, model in cells:
            held = {pin: held_bits[pin_bit(pin)] for pin in model["pins"] if pin_bit(pin) in held_bits}
            pin, polarity = data_pin(model, held)
            if pin is None:
                raise Failure(f"{design.label}: {instance} ({model['cell_type']}) does not load a single pin "
                              f"with {', '.join(sorted(held)) or 'no pin'} held")
            members.append((name, design.cells[name]["connections"]["Q"][0], polarity))
            data.add(pin_bit(pin))
            port, inverted, gates = design.clock_root(pin_bit(model["clock_pin"]), instance)
            clocks.add((port, inverted ^ model["clock_inverted"], tuple(gates), model["flop"]))
        if len(data) != 1 or len(clocks) != 1:
            raise Failure(f"{design.label}: the state cells of {instance} do not share one data pin and clock")
        port, inverted, gates, flop = clocks.pop()
        registers.append(Register(design, CELL_KIND.sub("", instance), members, data.pop(),
                                  (port, inverted, list(gates)), flop, instance))
    return registers


# Pairing

# Registers are paired by name. Synthesis names each flip-flop after the RTL bit that it holds, indexed as
# SystemVerilog indexes it (u_cmp_match.decide_group_full[2][1] is element [2][1] of an unpacked array),
# with the kind of cell appended, which is left out of the name. Both netlists come from the same
# synthesis script, so a register that both hold has the same name in each.

def pair(reference, netlist):
    by_alias = defaultdict(list)
    for register in reference:
        for alias in register.aliases:
            by_alias[alias].append(register)
    problems = []
    for register in netlist:
        partners = by_alias.get(register.name, [])
        if not register.flop or not partners:
            continue
        if len(partners) > 1:
            problems.append(f"netlist register {register.name} matches {len(partners)} reference bits")
        elif partners[0].partner:
            problems.append(f"netlist registers {register.name} and {partners[0].partner.name} "
                            f"both match reference bit {partners[0].name}")
        else:
            register.partner, partners[0].partner = partners[0], register
    return problems


def read_bits(design, starts, unpaired):
    # Collect the bits that reach a compare point through logic, or through state without a partner
    next_inputs = {}
    for register in unpaired:
        for bit in register.outputs():
            next_inputs[bit] = [register.data] + [b for group in register.enables for b in group]
    seen = set()
    stack = [b for b in starts if isinstance(b, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in next_inputs:
            stack += next_inputs[bit]
        elif bit in design.driver:
            cell = design.cells[design.driver[bit][0]]
            if design.kind(cell) == "logic":
                stack += design.inputs(cell)
    return seen


# Miter

class Miter:
    def __init__(self):
        self.last_bit = 1
        self.cells = {}
        self.ports = {}
        self.unknown = defaultdict(int)

    def bit(self):
        self.last_bit += 1
        return self.last_bit

    def port(self, name, direction, bits):
        if bits:
            self.ports[name] = dict(direction=direction, bits=bits)

    def gate(self, kind, **pins):
        output = self.bit()
        directions = dict.fromkeys(pins, "input")
        directions["Y"] = "output"
        connections = {pin: [bit] for pin, bit in pins.items()}
        connections["Y"] = [output]
        self.cells[f"$miter{len(self.cells)}"] = dict(type=kind, port_directions=directions, connections=connections)
        return output

    def copy(self, design, mapping, cells):
        def map_bit(bit):
            if isinstance(bit, int):
                if bit not in mapping:
                    mapping[bit] = self.bit()
                return mapping[bit]
            if bit not in ("0", "1"):
                # An unknown value is taken as 0; where synthesis chose otherwise, a difference is reported
                self.unknown[design.label] += 1
                return "0"
            return bit

        for name in cells:
            cell = design.cells[name]
            connections = {pin: [map_bit(b) for b in bits] for pin, bits in cell["connections"].items()}
            self.cells[f"${design.label}{len(self.cells)}"] = dict(type=cell["type"],
                                                                   port_directions=cell["port_directions"],
                                                                   connections=connections)
        return map_bit

    def next_state(self, map_bit, register, state):
        data = map_bit(register.data)
        if not register.enables:
            return data
        enable = None
        for group in register.enables:
            gate_enable = self.gate("$_OR_", A=map_bit(group[0]), B=map_bit(group[1]))
            enable = gate_enable if enable is None else self.gate("$_AND_", A=enable, B=gate_enable)
        return self.gate("$_MUX_", A=state, B=data, S=enable)

    def write(self, path):
        module = dict(ports=self.ports, cells=self.cells,
                      netnames={name: dict(bits=port["bits"]) for name, port in self.ports.items()})
        Path(path).write_text(json.dumps({"modules": {"miter": module}}))


def solve(out, count, conflicts, time_limit):
    verdicts = ["undecided"] * count

    # Sweep the miter, which leaves each proved compare point constant 0
    say(f"sweeping {count} compare points, {elapsed()}")
    swept = out / "swept.aig"
    if run_abc(f"&r {out / 'miter.aig'}; &fraig; &w {swept}", out / "abc_sweep.log", time_limit) is None:
        say(f"the sweep ran out of its {time_limit} s")
        return verdicts
    literals = aiger_outputs(swept)
    if len(literals) != count:
        raise Failure(f"{swept} has {len(literals)} outputs, the miter {count}")
    left = []
    for index, literal in enumerate(literals):
        if literal == 0:
            verdicts[index] = "equal"
        elif literal == 1:
            verdicts[index] = "different"
        else:
            left.append(index)
    if not left:
        return verdicts

    # Solve the rest one at a time; dsat prints one answer for each
    say(f"solving {len(left)} compare points one at a time, {elapsed()}")
    script = "; ".join(f"&r {swept}; &cone -O {index}; &put; dsat -C {conflicts}" for index in left)
    output = run_abc(script, out / "abc_solve.log", time_limit)
    if output is None:
        say(f"the solver ran out of its {time_limit} s")
        return verdicts
    answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", output, re.M)
    if len(answers) != len(left):
        raise Failure(f"ABC gave {len(answers)} answers for {len(left)} compare points, see {out / 'abc_solve.log'}")
    for index, answer in zip(left, answers):
        verdicts[index] = {"SATISFIABLE": "different", "UNSATISFIABLE": "equal"}.get(answer, "undecided")
    return verdicts


# Comparison

class Comparison:
    def __init__(self, reference, netlist):
        self.reference = reference
        self.netlist = netlist
        self.problems = []
        self.pairs = []
        self.points = []
        self.names = []
        self.verdicts = []
        self.unread, self.constant, self.read = [], [], []
        self.unknown = {}


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        (out / name).unlink(missing_ok=True)
    held = dict(item.split("=") for item in args.hold)

    # Check the inputs
    if not Path(args.design).is_file():
        raise Failure(f"missing input {args.design}")
    description = json.loads(Path(args.design).read_text())
    return out, held, description


def check_inputs(paths):
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")


def yosys_environment(args, top, netlist):
    return dict(REGEQ_TOP=top, REGEQ_MACRO_LIB=args.macro_lib,
                REGEQ_SEQUENTIAL_LIBS=" ".join(args.sequential_libs),
                REGEQ_COMBINATIONAL_LIBS=" ".join(args.combinational_libs), REGEQ_NETLIST=netlist)


def held_bits(held, design, other):
    bits = {}
    for port, value in held.items():
        if port not in design.ports or port not in other.ports:
            raise Failure(f"held input {port} is missing in a design")
        bits.update(dict.fromkeys(design.ports[port]["bits"], int(value)))
    return bits


def read_netlist(label, path, top, macros, held, other):
    design = Design(label, read_module(path, top), macros)
    models = cell_models(json.loads(Path(f"{path}.cells").read_text()))
    registers = netlist_registers(design, models, held_bits(held, design, other or design))
    say(f"{label} has {sum(r.flop for r in registers)} flip-flops and {sum(not r.flop for r in registers)} latches")
    return design, registers


def prove(reference, reference_regs, netlist, net_regs, held, args, out, environment, changes_allowed=False):
    result = Comparison(reference, netlist)
    problems = result.problems
    macros = reference.macros

    # Pair by name, then check that each pair shares a clock
    problems += pair(reference_regs, net_regs)
    pairs = result.pairs = [(r.partner, r) for r in net_regs if r.partner]
    for reference_reg, net_reg in pairs:
        if (reference_reg.clock, reference_reg.edge) != (net_reg.clock, net_reg.edge):
            problems.append(f"{net_reg.name} is clocked by the {net_reg.edge} edge of {net_reg.clock}, "
                            f"its {reference.label} bit by the {reference_reg.edge} edge of {reference_reg.clock}")
    say(f"paired {len(pairs)} register bits by name")

    # Compare ports and macros
    if {p: (i["direction"], len(i["bits"])) for p, i in reference.ports.items()} != \
            {p: (i["direction"], len(i["bits"])) for p, i in netlist.ports.items()}:
        raise Failure(f"the {reference.label} and the {netlist.label} have different ports")
    reference_macros = sorted(n for n, c in reference.cells.items() if c["type"] in macros)
    if reference_macros != sorted(n for n, c in netlist.cells.items() if c["type"] in macros):
        raise Failure(f"the {reference.label} and the {netlist.label} have different macros")
    points = result.points
    for port, info in reference.ports.items():
        if info["direction"] == "output" and port not in args.ignore_output:
            for index, bit in enumerate(info["bits"]):
                points.append(("output", bit_name(port, len(info["bits"]), index), bit,
                               netlist.ports[port]["bits"][index]))

    # Compare macro inputs, except clocks, which must come from the same port
    clock_ports = {r.clock for r in reference_regs + net_regs}
    for name in reference_macros:
        for pin, direction in reference.cells[name]["port_directions"].items():
            if direction != "input":
                continue
            bits = [side.cells[name]["connections"][pin] for side in (reference, netlist)]
            roots = []
            for side, side_bits in zip((reference, netlist), bits):
                try:
                    roots.append(side.clock_root(side_bits[0], f"{name}.{pin}"))
                except Failure:
                    roots.append(None)
            if roots[0] and roots[0][0] in clock_ports:
                if roots[0] != roots[1] or roots[0][2]:
                    problems.append(f"macro pin {name}.{pin} is clocked from {roots[0]} in the {reference.label} "
                                    f"and {roots[1]} in the {netlist.label}")
                continue
            for index in range(len(bits[0])):
                points.append(("macro", f"{name}.{bit_name(pin, len(bits[0]), index)}", bits[0][index], bits[1][index]))

    # Sort unpaired state into unread, constant and read
    unread, constant, read = result.unread, result.constant, result.read
    for side, registers in ((reference, reference_regs), (netlist, net_regs)):
        unpaired = [r for r in registers if not r.partner]
        starts = [point[2 if side is reference else 3] for point in points]
        for register in registers:
            if register.partner:
                starts += [register.data] + [b for group in register.enables for b in group]
        observed = read_bits(side, starts, unpaired)
        for register in unpaired:
            if not any(bit in observed for bit in register.outputs()):
                unread.append(register)
            elif register.data in ("0", "1"):
                constant.append(register)
            else:
                read.append(register)
                if not changes_allowed:
                    problems.append(f"{side.label} register {register.name} has no partner and is read")
    say(f"{len(unread)} unpaired state elements are unread, {len(constant)} constant, {len(read)} read")
    for problem in problems[:PRINTED]:
        say(f"problem: {problem}")

    # Build the miter: shared inputs, state and macro read data, one output for each compare point
    miter = Miter()
    mappings = {reference.label: {}, netlist.label: {}}
    for port, info in reference.ports.items():
        if info["direction"] != "input":
            continue
        bits = [held[port]] * len(info["bits"]) if port in held else [miter.bit() for _ in info["bits"]]
        if port not in held:
            miter.port(port, "input", bits)
        for side in (reference, netlist):
            mappings[side.label].update(zip(side.ports[port]["bits"], bits))

    # Share each pair's state, complemented where a netlist's cell holds the complement
    state = [miter.bit() for _ in pairs]
    miter.port("state", "input", state)
    for pair_regs, bit in zip(pairs, state):
        for register in pair_regs:
            inverted = None
            for _, output, polarity in register.cells:
                if polarity and inverted is None:
                    inverted = miter.gate("$_NOT_", A=bit)
                mappings[register.design.label][output] = inverted if polarity else bit

    # Share the macros' read data
    macro_data = []
    for name in reference_macros:
        for pin, direction in reference.cells[name]["port_directions"].items():
            if direction == "input":
                continue
            for reference_bit, net_bit in zip(reference.cells[name]["connections"][pin],
                                              netlist.cells[name]["connections"][pin]):
                macro_data.append(miter.bit())
                mappings[reference.label][reference_bit] = mappings[netlist.label][net_bit] = macro_data[-1]
    miter.port("macro_data", "input", macro_data)

    # Free the gated clocks, which only a latch's own clock inverter reads, and unpaired state
    gated = {}
    for side in (reference, netlist):
        for name, cell in side.cells.items():
            if side.kind(cell) == "clock gate":
                gated.setdefault(name, miter.bit())
                mappings[side.label][cell["connections"]["GCLK"][0]] = gated[name]
    miter.port("gated_clocks", "input", list(gated.values()))
    free = []
    for register in unread + read:
        for output in register.outputs():
            free.append(miter.bit())
            mappings[register.design.label][output] = free[-1]
    miter.port("unpaired", "input", free)
    for register in constant:
        for _, output, polarity in register.cells:
            mappings[register.design.label][output] = str(int(register.data) ^ polarity)

    # Copy the logic of both sides and compare
    maps = {side.label: miter.copy(side, mappings[side.label], [n for n, c in side.cells.items()
                                                                if side.kind(c) == "logic"])
            for side in (reference, netlist)}
    names, differs = result.names, []
    for (reference_reg, net_reg), bit in zip(pairs, state):
        names.append(("register", net_reg.name))
        differs.append(miter.gate("$_XOR_", A=miter.next_state(maps[reference.label], reference_reg, bit),
                                  B=miter.next_state(maps[netlist.label], net_reg, bit)))
    for kind, name, reference_bit, net_bit in points:
        names.append((kind, name))
        differs.append(miter.gate("$_XOR_", A=maps[reference.label](reference_bit), B=maps[netlist.label](net_bit)))
    miter.port("differs", "output", differs)
    miter.write(out / "miter.json")
    result.unknown = miter.unknown
    for label, count in miter.unknown.items():
        say(f"{count} unknown values of the {label} taken as 0")
    say(f"built the miter of {len(pairs)} register bits and {len(points)} outputs and macro pins, "
        f"{len(miter.cells)} cells, {elapsed()}")

    # Map it to an AIG and find each compare point's output
    run_yosys("miter", out / "miter.aig", dict(REGEQ_MITER=str(out / "miter.json"), **environment), out / "miter.log")
    order = {}
    for line in (out / "miter.aig.map").read_text().splitlines():
        fields = line.split()
        if fields[0] == "output" and fields[3] == "differs":
            order[int(fields[1])] = int(fields[2])
    if sorted(order.values()) != list(range(len(differs))):
        raise Failure("the AIG does not keep every compare point")

    # Prove
    found = solve(out, len(order), args.conflicts, args.time_limit)
    result.verdicts = [None] * len(differs)
    for position, index in order.items():
        result.verdicts[index] = found[position]
    return result


def conditions(held, args):
    held_text = ", ".join(f"{k} held at {v}" for k, v in held.items())
    return (f"{held_text}, {', '.join(args.ignore_output) or 'no output'} not compared, "
            f"macro read data shared, clock gates taken as enables")


def write_report(out, title, result, changes_allowed=False):
    reference, netlist = result.reference, result.netlist
    registers = result.verdicts[:len(result.pairs)]
    others = result.verdicts[len(result.pairs):]
    unread, constant, read, problems = result.unread, result.constant, result.read, result.problems
    if changes_allowed:
        passed = "undecided" not in result.verdicts and not problems
    else:
        passed = registers.count("equal") == len(result.pairs) and others.count("equal") == len(result.points) \
            and not problems
    lines = [
        *title,
        "",
        f"{'Register bits':<30}{'Count':>8}",
        f"{'compared':<30}{len(result.pairs):>8}",
        f"{'  proved equal':<30}{registers.count('equal'):>8}",
        f"{'  different':<30}{registers.count('different'):>8}",
        f"{'  undecided':<30}{registers.count('undecided'):>8}",
        f"{'unpaired':<30}{len(unread) + len(constant) + len(read):>8}",
        f"{'  unread':<30}{len(unread):>8}",
        f"{'  constant':<30}{len(constant):>8}",
        f"{'  read':<30}{len(read):>8}",
        "",
        f"{'Outputs and macro pins':<30}{'Count':>8}",
        f"{'compared':<30}{len(result.points):>8}",
        f"{'  proved equal':<30}{others.count('equal'):>8}",
        f"{'  different':<30}{others.count('different'):>8}",
        f"{'  undecided':<30}{others.count('undecided'):>8}",
        "",
    ]
    lines += [f"unknown {reference.label} values taken as 0: {result.unknown[reference.label]}",
              f"unknown {netlist.label} values taken as 0: {result.unknown[netlist.label]}", ""]
    findings = [f"{verdict} {kind} {name}" for verdict in ("different", "undecided")
                for (kind, name), verdict_found in zip(result.names, result.verdicts) if verdict_found == verdict]
    findings += [f"problem: {problem}" for problem in problems]
    lines += findings
    if changes_allowed:
        lines += [f"read {r.design.label} {r.described()}: no partner" for r in read]
    lines += [f"unread {r.design.label} {r.described()}: no path to a compared register, output or macro pin"
              for r in unread]
    lines += [f"constant {r.design.label} {r.described()}: its next state is {r.data}, so it is taken as {r.data}"
              for r in constant]
    lines += ["", "PASS" if passed else "FAIL"]
    (out / "report.txt").write_text("\n".join(lines) + "\n")

    for finding in findings[:PRINTED]:
        say(finding)
    if len(findings) > PRINTED:
        say(f"{len(findings) - PRINTED} more in the report")
    say(f"report in {out / 'report.txt'}")
    summary = (f"{registers.count('equal')} of {len(result.pairs)} register bits proved equal, "
               f"{registers.count('different')} different, {registers.count('undecided')} undecided, "
               f"{len(unread) + len(constant)} unpaired and unread or constant, {len(read)} unpaired and read, "
               f"{others.count('equal')} of {len(result.points)} outputs and macro pins equal, {elapsed()}")
    print(f"register-equivalence: {'PASS' if passed else 'FAIL'} {summary}", flush=True)
    return passed


def register_record(register):
    return dict(name=register.name, instance=register.instance, clock=register.clock, edge=register.edge,
                gates=register.gates)


def compare_netlists(args):
    out, held, description = prepare(args)
    top, macros = description["top"], set(description.get("macros", []))
    check_inputs([args.reference, args.netlist, args.macro_lib, *args.sequential_libs, *args.combinational_libs])
    say(f"comparing {args.netlist} with {args.reference}, {', '.join(f'{k} held at {v}' for k, v in held.items())}")

    # Read both netlists side by side
    environment = yosys_environment(args, top, args.netlist)
    say("reading both netlists")
    with ThreadPoolExecutor(max_workers=min(2, args.jobs)) as pool:
        jobs = [pool.submit(run_yosys, "netlist", out / "reference.json",
                            dict(environment, REGEQ_NETLIST=args.reference), out / "reference.log"),
                pool.submit(run_yosys, "netlist", out / "netlist.json", environment, out / "netlist.log")]
        for job in jobs:
            job.result()
    say(f"read both netlists, {elapsed()}")
    reference, reference_regs = read_netlist("reference", out / "reference.json", top, macros, held, None)
    netlist, net_regs = read_netlist("netlist", out / "netlist.json", top, macros, held, reference)

    result = prove(reference, reference_regs, netlist, net_regs, held, args, out, environment, args.changes_allowed)
    title = [f"Register comparison of {args.netlist} with {args.reference}",
             conditions(held, args) + (", differences listed as changes" if args.changes_allowed else "")]
    passed = write_report(out, title, result, args.changes_allowed)

    # Write the verdicts for scripts that act on them
    registers = result.verdicts[:len(result.pairs)]
    others = zip(result.names[len(result.pairs):], result.verdicts[len(result.pairs):])
    unpaired = [(r, "unread") for r in result.unread] + [(r, "constant") for r in result.constant] + \
        [(r, "read") for r in result.read]
    results = dict(
        reference=args.reference, netlist=args.netlist, passed=passed,
        registers=[dict(name=net_reg.name, verdict=verdict, reference=register_record(reference_reg),
                        netlist=register_record(net_reg))
                   for (reference_reg, net_reg), verdict in zip(result.pairs, registers)],
        unpaired=[dict(side=r.design.label, use=use, flop=r.flop, **register_record(r)) for r, use in unpaired],
        points=[dict(kind=kind, name=name, verdict=verdict) for (kind, name), verdict in others],
        problems=result.problems)
    (out / "results.json").write_text(json.dumps(results, indent=1) + "\n")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Compare a netlist with another netlist of the same design, "
                                                 "register by register")
    commands = parser.add_subparsers(dest="command", required=True)

    # Options of the comparison
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--netlist", required=True)
    common.add_argument("--design", default="design.json")
    common.add_argument("--out", required=True)
    common.add_argument("--macro-lib", required=True)
    common.add_argument("--sequential-libs", nargs="+", required=True)
    common.add_argument("--combinational-libs", nargs="+", required=True)
    common.add_argument("--hold", nargs="*", default=[], help="input held at a value, as PORT=VALUE")
    common.add_argument("--ignore-output", nargs="*", default=[])
    common.add_argument("--jobs", type=int, default=2, help="processes at once")
    common.add_argument("--conflicts", type=int, default=1000000, help="conflict limit of each remaining compare point")
    common.add_argument("--time-limit", type=int, default=600, help="seconds for each solver run")

    netlists = commands.add_parser("compare-netlists", parents=[common],
                                   help="compare a netlist with a reference netlist of the same design")
    netlists.add_argument("--reference", required=True)
    netlists.add_argument("--changes-allowed", action="store_true",
                          help="list different and unpaired registers as changes, and fail only on undecided points")

    args = parser.parse_args()
    commands = {"compare-netlists": compare_netlists}
    try:
        return commands[args.command](args)
    except Failure as failure:
        message, details = str(failure), failure.details
    except Exception as error:
        message, details = f"the comparison stopped: {type(error).__name__}: {error}", []
    for line in details:
        print(line)
    Path(args.out).mkdir(parents=True, exist_ok=True)
    (Path(args.out) / "report.txt").write_text(f"Register comparison of {args.netlist} with {args.reference}\n\n"
                                               f"FAIL {message}\n")
    print(f"register-equivalence: FAIL {message}", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
