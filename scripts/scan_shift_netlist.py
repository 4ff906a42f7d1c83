# ==============================================================================
# scan_shift_netlist.py    Gate netlist reader and ASAP7 simulation models
# ==============================================================================
import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODEL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_FLAVOURS = ("R", "L", "SL")

# Flop outputs are delayed in the simulation copy of the kit models. With zero
# delay, a flop behind a shallower branch of the clock tree changes its output
# in an earlier delta cycle than a deeper neighbour samples, so shifts skip bits.
FLOP_OUTPUT_DELAY_NS = 0.05


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIGNOFF_CONFIG = "signoff/msd.toml"
FLOW_BUILD = "build/flow"
FLOW_OUTPUTS = {"synth": "1_synth.v", "odb": "8_finish.odb"}


class CheckError(Exception):
    pass


def flow_output(kind, signoff_config=SIGNOFF_CONFIG, flow_build=FLOW_BUILD):
    """Default input: the file that the sign-off configuration names, else the flow's."""
    config_path = os.path.join(ROOT, signoff_config)
    if os.path.isfile(config_path):
        with open(config_path, "rb") as file:
            config = tomllib.load(file)
        path = config.get("files", {}).get(kind)
        if path:
            for name, value in config.get("vars", {}).items():
                path = path.replace(f"${name}", str(value))
            return path
    return os.path.join(flow_build, FLOW_OUTPUTS[kind])


def existing_config(path):
    if not os.path.isfile(os.path.join(ROOT, path)):
        raise argparse.ArgumentTypeError(f"no sign-off configuration {path}")
    return path


def add_input_options(parser):
    parser.add_argument("--signoff-config", default=SIGNOFF_CONFIG, type=existing_config,
                        help="sign-off configuration whose [files] name the default inputs")
    parser.add_argument("--flow-build", default=FLOW_BUILD,
                        help="flow build folder, for an input that the configuration does not name")


def netlist_from_database(database, work):
    verilog = os.path.join(work, "netlist_from_odb.v")
    script = os.path.join(work, "write_netlist.tcl")
    if os.path.exists(verilog):
        os.remove(verilog)
    with open(script, "w") as out:
        out.write(f"read_db {{{os.path.abspath(database)}}}\n")
        out.write(f"write_verilog {{{os.path.abspath(verilog)}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(verilog):
        raise CheckError(f"openroad could not write the netlist of {database}:\n{result.stdout}{result.stderr}")
    return verilog


SIMULATION_TIMEOUT_S = 3600


def run_with_limit(command, log):
    """Runs a simulator into a log; a time-out is a failure, never a pass."""
    try:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran longer than {SIMULATION_TIMEOUT_S} s")


def require_files(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.widths = {}
        self.kind = "logic"

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def split_modules(text):
    return re.findall(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.M | re.S)


def classify_kit_cell(cell, body):
    function = body.split("// Timing")[0]
    gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\s*\(([^)]*)\)", function, re.M)
    if "SI" in cell.pins and "SE" in cell.pins and "altos_dff" in function:
        cell.kind = "scan_flop"
    elif "altos_dff" in function:
        cell.kind = "flop"
    elif "GCLK" in cell.pins:
        cell.kind = "clock_gate"
    elif "altos_latch" in function:
        cell.kind = "latch"
    elif len(cell.inputs()) == 1 and len(cell.outputs()) == 1 and len(gates) == 1:
        kind, args = gates[0]
        output, source = [arg.strip() for arg in args.split(",")]
        if (output, source) == (cell.outputs()[0], cell.inputs()[0]):
            cell.kind = {"buf": "buffer", "not": "inverter"}.get(kind, "logic")


def read_kit_ports(body, cell):
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
        for name in names.split(","):
            cell.pins[name.strip()] = direction
            cell.widths[name.strip()] = 1


def read_sv_ports(header, cell):
    pattern = (r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?"
               r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")
    for direction, msb, lsb, name in re.findall(pattern, header):
        cell.pins[name] = direction
        cell.widths[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1


class Library:
    """Kit cell models in every flavour, plus the macro models."""

    def __init__(self, work_dir, macro_models):
        self.cells = {}
        self.files = []
        kit_files = sorted(glob.glob(os.path.join(KIT_MODEL_DIR, "asap7sc7p5t_*_RVT_*.v")))
        kit_files.append(os.path.join(KIT_MODEL_DIR, "empty.v"))
        if len(kit_files) < 6:
            raise CheckError(f"ASAP7 Verilog models not found in {KIT_MODEL_DIR}")
        require_files(kit_files + list(macro_models))

        # Kit models, renamed for every flavour
        text = "\n".join(open(path).read() for path in kit_files)
        text = self.delay_flop_outputs(text)
        text = self.drop_timing_gates(text)
        flavoured = []
        for flavour in KIT_FLAVOURS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            flavoured.append(f"// ---- flavour {flavour}\n{copy}")
            for name, body in split_modules(copy):
                cell = Cell(name)
                read_kit_ports(body, cell)
                classify_kit_cell(cell, body)
                self.cells[name] = cell
        os.makedirs(work_dir, exist_ok=True)
        model_path = os.path.join(work_dir, "asap7_cells.v")
        with open(model_path, "w") as out:
            out.write("// Generated by scripts/scan_shift_netlist.py from the ASAP7 kit models\n")
            out.write("\n".join(flavoured))
        self.files.append(model_path)

        # Macro models
        for path in macro_models:
            for name, body in split_modules(open(path).read()):
                cell = Cell(name)
                read_sv_ports(body.split(";")[0], cell)
                cell.kind = "macro"
                self.cells[name] = cell
            self.files.append(os.path.abspath(path))

    def add_empty_cells(self, names):
        """Empty modules for fill, tap and decap cells that the kit models lack."""
        if not names:
            return
        path = os.path.join(os.path.dirname(self.files[0]), "empty_cells.v")
        with open(path, "w") as out:
            out.write("// Generated by scripts/scan_shift_netlist.py: cells without pins\n")
            for name in names:
                out.write(f"module {name};\nendmodule\n")
                self.cells[name] = Cell(name)
        self.files.insert(1, path)

    @staticmethod
    def drop_timing_gates(text):
        """Gates that only feed specify conditions; without -gspecify they cost time and do nothing."""
        return re.sub(r"^\s*// Additional timing gates.*?(?=^\s*specify)", "", text, flags=re.M | re.S)

    @staticmethod
    def delay_flop_outputs(text):
        def patch(match):
            module = match.group(0)
            if "altos_dff" not in module:
                return module
            return re.sub(r"^(\s*)buf\s*\((Q|QN)\s*,", rf"\1buf #({FLOP_OUTPUT_DELAY_NS}) (\2,",
                          module, flags=re.M)
        return re.sub(r"^\s*module\s.*?^\s*endmodule", patch, text, flags=re.M | re.S)


# ------------------------------------------------------------------------------
# Structural netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X | re.S)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    if "'" in literal:
        size, rest = literal.split("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "").lower()
        width = int(size) if size else 32
    else:
        base, digits, width = 10, literal, 32
    if base == 10:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width)][::-1]
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x"] * per_digit)
            else:
                bits.extend(format(int(digit, base), f"0{per_digit}b"))
        bits = ["0"] * max(0, width - len(bits)) + bits
    return [f"const_{bit}" for bit in bits[-width:]]


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """A flat structural netlist: ports, instances and connected bits."""

    def __init__(self, path, top=None):
        require_files([path])
        self.path = path
        tokens = tokenize(open(path).read())
        modules = self.module_spans(tokens)
        if top is None:
            if len(modules) != 1:
                raise CheckError(f"{path}: {len(modules)} modules and no top given")
            top = next(iter(modules))
        if top not in modules:
            raise CheckError(f"{path}: no module {top}")
        if len(modules) > 1:
            raise CheckError(f"{path}: hierarchical netlist ({', '.join(sorted(modules))}), expected one flat module")
        self.top = top
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        start, end = modules[top]
        self.tokens = tokens
        self.parse_module(start, end)
        del self.tokens

    @staticmethod
    def module_spans(tokens):
        spans = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ("name", "module"):
                name = tokens[index + 1][1]
                finish = index
                while tokens[finish] != ("name", "endmodule"):
                    finish += 1
                spans[name] = (index + 2, finish)
                index = finish
            index += 1
        return spans

    # ---- expressions
    def bits_of(self, name, msb=None, lsb=None):
        if msb is None:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        if lsb is None:
            return [f"{name}[{msb}]"]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, index):
        kind, value = self.tokens[index]
        if value == "{":
            bits = []
            index += 1
            while self.tokens[index][1] != "}":
                if self.tokens[index][1] == ",":
                    index += 1
                    continue
                part, index = self.expression(index)
                bits.extend(part)
            return bits, index + 1
        if kind == "number":
            return constant_bits(value), index + 1
        if kind != "name":
            raise CheckError(f"{self.path}: unexpected {value!r} in an expression")
        index += 1
        if index < len(self.tokens) and self.tokens[index][1] == "[":
            msb = int(self.tokens[index + 1][1])
            if self.tokens[index + 2][1] == ":":
                lsb = int(self.tokens[index + 3][1])
                return self.bits_of(value, msb, lsb), index + 5
            return self.bits_of(value, msb), index + 3
        return self.bits_of(value), index

    def range_at(self, index):
        if self.tokens[index][1] != "[":
            return None, index
        msb = int(self.tokens[index + 1][1])
        lsb = int(self.tokens[index + 3][1])
        return (msb, lsb), index + 5

    # ---- module body
    def parse_module(self, index, end):
        tokens = self.tokens
        while tokens[index][1] != ";":
            index += 1
        index += 1
        while index < end:
            kind, value = tokens[index]
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                index = self.parse_declaration(index, end)
            elif value == "assign":
                lhs, index = self.expression(index + 1)
                rhs, index = self.expression(index + 1)
                if len(lhs) != len(rhs):
                    rhs = (["const_0"] * len(lhs) + rhs)[-len(lhs):]
                self.aliases.extend(zip(lhs, rhs))
                index += 1
            elif kind == "name":
                index = self.parse_instance(index)
            else:
                raise CheckError(f"{self.path}: unexpected {value!r} in module {self.top}")

    def parse_declaration(self, index, end):
        tokens = self.tokens
        direction = tokens[index][1]
        index += 1
        while tokens[index][1] in ("wire", "reg", "logic", "signed"):
            index += 1
        bus, index = self.range_at(index)
        while tokens[index][1] != ";":
            if tokens[index][0] == "name":
                name = tokens[index][1]
                if bus:
                    self.ranges[name] = bus
                if direction in ("input", "output", "inout"):
                    self.ports[name] = direction
            index += 1
        return index + 1

    def parse_instance(self, index):
        tokens = self.tokens
        master = tokens[index][1]
        index += 1
        if tokens[index][1] == "#":
            depth = 0
            index += 1
            while True:
                if tokens[index][1] == "(":
                    depth += 1
                elif tokens[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        name = tokens[index][1]
        instance = Instance(name, master)
        index += 1
        if tokens[index][1] != "(":
            raise CheckError(f"{self.path}: instance {name} of {master} has no pin list")
        index += 1
        while tokens[index][1] != ")":
            if tokens[index][1] == ",":
                index += 1
                continue
            if tokens[index][1] != ".":
                raise CheckError(f"{self.path}: instance {name} connects pins by order")
            pin = tokens[index + 1][1]
            index += 3
            if tokens[index][1] == ")":
                bits = []
            else:
                bits, index = self.expression(index)
            instance.pins[pin] = bits
            index += 1
        if name in self.instances:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = instance
        return index + 2

    def port_bits(self, name):
        return self.bits_of(name)

    def port_width(self, name):
        return len(self.bits_of(name))


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Graph:
    """Drivers and loads of every net, with aliases merged."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of = defaultdict(list)
        self.pin_net = {}

        missing = {inst.master for inst in netlist.instances.values() if inst.master not in library.cells}
        wired = {inst.master for inst in netlist.instances.values() if inst.master in missing and inst.pins}
        library.add_empty_cells(sorted(missing - wired))
        missing = sorted(wired)
        if missing:
            raise CheckError("no simulation model for: " + ", ".join(missing))

        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                net = self.find(bit)
                self.port_of[net].append((bit, direction))
                if direction == "input":
                    self.add_driver(net, ("port", bit))
                else:
                    self.loads[net].append(("port", bit))

        for instance in netlist.instances.values():
            cell = library.cells[instance.master]
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise CheckError(f"{instance.name}: {instance.master} has no pin {pin}")
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    key = (instance.name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]")
                    self.pin_net[key] = net
                    if direction == "output":
                        self.add_driver(net, key)
                    else:
                        self.loads[net].append(key)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # Constants stay roots, so a tied net is seen as tied.
        if left.startswith("const_"):
            left, right = right, left
        self.parent[left] = right

    def add_driver(self, net, key):
        if net in self.driver and self.driver[net] != key:
            raise CheckError(f"net {net} has two drivers: {self.driver[net]} and {key}")
        self.driver[net] = key

    def cell_of(self, instance_name):
        return self.library.cells[self.netlist.instances[instance_name].master]

    def net_of(self, instance_name, pin):
        return self.pin_net.get((instance_name, pin))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Print the default input of the own checks.")
    parser.add_argument("kind", choices=sorted(FLOW_OUTPUTS))
    add_input_options(parser)
    args = parser.parse_args()
    print(flow_output(args.kind, args.signoff_config, args.flow_build))
