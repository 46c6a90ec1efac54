# Gate-level netlist reader and Icarus runner shared by the netlist simulations

import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "netsim"

CELL_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_LIBERTY = "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
CELL_MODELS = [
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
]
# The kit's SRAM model reads its array before declaring it, which Icarus
# rejects, so the simulations use a model of the same ports and timing.
SRAM_MODEL = ROOT / "tb" / "models" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"


class SimError(Exception):
    pass


def pdk_file(relative):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise SimError("PDK_ROOT is not set")
    path = Path(pdk_root) / relative
    if not path.is_file():
        raise SimError(f"missing PDK file {path}")
    return path


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.repeater = None

    def classify(self):
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                self.repeater = (inputs[0], outputs[0], 0)
            elif function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
                self.repeater = (inputs[0], outputs[0], 1)

    def is_scan_flop(self):
        return {"SCD", "SCE", "CLK", "Q"} <= set(self.pins)

    def is_clock_gate(self):
        return {"CLK", "GCLK"} <= set(self.pins)


LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
LIBERTY_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIBERTY_DIRECTION.match(line)
                if match and pin is not None:
                    cell.pins.setdefault(pin, match.group(1))
                    continue
                match = LIBERTY_FUNCTION.match(line)
                if match and pin is not None:
                    cell.functions.setdefault(pin, match.group(1))
    for cell in cells.values():
        cell.classify()
    return cells


def default_cells():
    return read_liberty([pdk_file(CELL_LIBERTY), pdk_file(SRAM_LIBERTY)])


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*\Z")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            bits += digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b")
    size = int(size) if size else max(len(bits), 1)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in bits]


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.parse(self.path.read_text())

    # Parsing

    def parse(self, text):
        tokens = []
        for escaped, name, sized, number, other in TOKEN.findall(COMMENTS.sub(" ", text)):
            if escaped:
                tokens.append(("name", escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped))
            elif name:
                tokens.append(("name", name))
            elif sized:
                tokens.append(("const", sized))
            elif number:
                tokens.append(("number", number))
            else:
                tokens.append(("punct", other))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            if self.next_value() != "module":
                raise SimError(f"{self.path}: expected a module")
            modules += 1
            if modules > 1:
                raise SimError(f"{self.path}: more than one module; a flat netlist is expected")
            self.module_name = self.next_value()
            while self.next_value() != ";":
                pass
            self.parse_body()
        del self.tokens

    def next_value(self):
        if self.position >= len(self.tokens):
            raise SimError(f"{self.path}: unexpected end of file")
        value = self.tokens[self.position][1]
        self.position += 1
        return value

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def expect(self, value):
        found = self.next_value()
        if found != value:
            raise SimError(f"{self.path}: expected '{value}', found '{found}' near token {self.position}")

    def parse_body(self):
        while True:
            keyword = self.next_value()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.parse_declaration(keyword)
            elif keyword == "assign":
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.expect(";")
                if len(left) != len(right):
                    raise SimError(f"{self.path}: assign of unequal widths to {left[0]}")
                self.assigns.extend(zip(left, right))
            else:
                self.parse_instance(keyword)

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.expect("[")
        msb = int(self.next_value())
        self.expect(":")
        lsb = int(self.next_value())
        self.expect("]")
        return msb, lsb

    def parse_declaration(self, keyword):
        bounds = self.parse_range()
        while True:
            name = self.next_value()
            if bounds is not None:
                self.vectors[name] = bounds
            if keyword in ("input", "output", "inout"):
                self.ports[name] = keyword
            separator = self.next_value()
            if separator == ";":
                return
            if separator != ",":
                raise SimError(f"{self.path}: bad declaration of {name}")

    def bits_of(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        kind, value = self.tokens[self.position]
        self.position += 1
        if value == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                separator = self.next_value()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise SimError(f"{self.path}: bad concatenation near token {self.position}")
        if kind == "const":
            return constant_bits(value)
        if kind != "name":
            raise SimError(f"{self.path}: unexpected '{value}' in an expression")
        if self.peek() != "[":
            return self.bits_of(value)
        self.expect("[")
        high = int(self.next_value())
        if self.peek() == ":":
            self.expect(":")
            low = int(self.next_value())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.expect("]")
        return [f"{value}[{high}]"]

    def parse_instance(self, cell):
        name = self.next_value()
        if name == "#":
            raise SimError(f"{self.path}: parameterised instance of {cell} is not expected")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next_value()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.parse_expression()
            self.expect(")")
            if self.peek() == ",":
                self.expect(",")
        self.expect(")")
        self.expect(";")
        self.instances.append(Instance(name, cell, pins))

    # Connectivity

    def connect(self, cells):
        # Tap, fill and decap cells have no Liberty view and no pins.
        self.instances = [inst for inst in self.instances if inst.pins or inst.cell in cells]
        unknown = sorted({inst.cell for inst in self.instances if inst.cell not in cells})
        if unknown:
            raise SimError(f"{self.path}: cells without a Liberty view: {', '.join(unknown[:8])}")
        self.cells = cells
        self.loads = {}
        self.driver = {}

        def drive(net, source):
            if net.startswith("1'b"):
                return
            if net in self.driver:
                raise SimError(f"{self.path}: net {net} has two drivers")
            self.driver[net] = source

        for name, direction in self.ports.items():
            for bit in self.bits_of(name):
                if direction == "input":
                    drive(bit, ("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in self.assigns:
            drive(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))
        for inst in self.instances:
            cell = cells[inst.cell]
            for pin, bits in inst.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise SimError(f"{self.path}: {inst.cell} has no pin {pin} (instance {inst.name})")
                for bit in bits:
                    if direction == "output":
                        drive(bit, (inst, pin))
                    else:
                        self.loads.setdefault(bit, []).append((inst, pin))

    def net(self, inst, pin):
        bits = inst.pins.get(pin, [])
        if len(bits) != 1:
            raise SimError(f"{inst.name}: pin {pin} is not connected to one net")
        return bits[0]


def escape(name):
    if name.startswith("\\"):
        return name + " "
    return name


def rewrite_pin(source, target, inst, pin, net):
    # Reconnects one pin of one instance in a copy of the netlist, for the runs
    # that show that a check fails on a bad input.
    text = Path(source).read_text()
    start = text.find(" " + escape(inst.name) + " (")
    if start < 0:
        start = text.find(" " + escape(inst.name) + "(")
    if start < 0:
        raise SimError(f"instance {inst.name} not found in {source}")
    end = text.index(";", start)
    statement = text[start:end]
    replacement = f".{pin}({escape(net)})"
    changed, count = re.subn(r"\.%s\s*\([^)]*\)" % re.escape(pin), lambda match: replacement, statement)
    if count != 1:
        raise SimError(f"pin {pin} of {inst.name} not found in {source}")
    Path(target).write_text(text[:start] + changed + text[end:])


# Icarus

def run(command, log, timeout, what):
    # The tool runs in a session of its own, so a time-out also ends the
    # compiler stages that iverilog starts.
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise SimError(f"{what}: {command[0]} is not installed")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SimError(f"{what}: timed out after {timeout} s, see {log}")
    seconds = time.monotonic() - started
    if returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise SimError(f"{what}: exit code {returncode}, see {log}\n" + "\n".join(tail))
    return seconds


def compile_netlist(folder, netlist, bench, top, timeout, parameters=None):
    # Flops get a unit clock-to-Q delay and gates none, so data launched on an
    # edge never races the clock tree's zero-delay buffers.
    sources = [str(pdk_file(path)) for path in CELL_MODELS]
    sources += [str(SRAM_MODEL), str(netlist), str(bench)]
    image = Path(folder) / f"{top}.vvp"
    overrides = [f"-P{top}.{name}={value}" for name, value in (parameters or {}).items()]
    command = (["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top, "-o", str(image)]
               + overrides + sources)
    seconds = run(command, Path(folder) / "compile.log", timeout, "iverilog")
    return image, seconds


def start(args):
    # Output folder and netlist of a run; a missing netlist fails it
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    source = Path(args.netlist)
    if not source.is_file():
        raise SimError(f"netlist {source} not found")
    return folder, source


def simulate(folder, image, arguments, timeout):
    log = Path(folder) / "simulate.log"
    seconds = run(["vvp", "-n", str(image)] + arguments, log, timeout, "vvp")
    return log, seconds


def verdict(main, label, banner):
    # main returns its misses, one line each. A run that cannot be made is a
    # failed check, never a skip.
    try:
        misses = main()
    except SimError as error:
        misses = [f"{label}: {error}"]
    for miss in misses:
        print(miss)
    print(f"{banner} {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)
