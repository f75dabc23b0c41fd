"""Gate-level cell models and netlist reading"""

import gzip
import os
import re
import subprocess

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBERTY_DIR = os.path.join(PLATFORM, "lib", "NLDM")
LEF_DIR = os.path.join(PLATFORM, "lef")

# Typical-corner views: the models carry function only, so any corner gives the same cells
LIBERTY_GROUPS = (
    "AO_{vt}VT_TT_nldm_211120.lib.gz",
    "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
    "OA_{vt}VT_TT_nldm_211120.lib.gz",
    "SEQ_{vt}VT_TT_nldm_220123.lib",
    "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
)
FLAVORS = ("L", "R", "SL")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# Latch-based clock gate, as the statetable of the Liberty ICG cells gives it: the enable latch is open
# while CLK is low and holds ENA | SE, and GCLK is CLK & latch. read_liberty cannot model a statetable.
ICG_MODEL = """module {name} (ENA, SE, CLK, GCLK);
  input ENA;
  input SE;
  input CLK;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (CLK == 1'b0)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def liberty_files():
    files = []
    for vt in FLAVORS:
        for group in LIBERTY_GROUPS:
            files.append(os.path.join(LIBERTY_DIR, "asap7sc7p5t_" + group.format(vt=vt)))
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"FAIL missing Liberty file {missing[0]}")
    return files


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    with open(path) as stream:
        return stream.read()


# Liberty pins and functions

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
PIN_START = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
FF_START = re.compile(r"^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", re.M)
FUNCTION = re.compile(r"^\s*(?:state_)?function\s*:\s*\"([^\"]*)\"", re.M)
NEXT_STATE = re.compile(r"^\s*next_state\s*:\s*\"([^\"]*)\"", re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None

    @property
    def sequential(self):
        return self.state is not None or self.name.startswith("ICG")


def read_liberty_cells(files, wanted):
    cells = {}
    for path in files:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = Cell(name)
            ff = FF_START.search(body)
            if ff:
                cell.state = (ff.group(1), ff.group(2))
                next_state = NEXT_STATE.search(body, ff.end())
                cell.next_state = next_state.group(1) if next_state else None
            pins = [(match.start(), match.group(1)) for match in PIN_START.finditer(body)]
            for pin_index, (pin_start, pin) in enumerate(pins):
                pin_end = pins[pin_index + 1][0] if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin_start:pin_end]
                direction = DIRECTION.search(pin_body)
                direction = direction.group(1) if direction else "internal"
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    function = FUNCTION.search(pin_body)
                    cell.outputs[pin] = function.group(1) if function else None
            cells[name] = cell
    return cells


# Liberty boolean functions, as Python expressions over a dict of 0/1 values

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


class FunctionParser:
    """Liberty precedence, from high to low: ! and postfix ', then ^, then & * or juxtaposition, then | +"""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in FUNCTION_TOKEN.finditer(text):
            name, constant, symbol = match.groups()
            if name or constant:
                self.tokens.append(("operand", name or constant))
            elif symbol and symbol.strip():
                self.tokens.append(("symbol", symbol))
        self.position = 0
        self.names = set()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        expression = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unread text in Liberty function {self.text!r}")
        return expression

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek()[1] in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if value in ("*", "&"):
                self.take()
            elif not (kind == "operand" or value in ("!", "(")):
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        factors = [self.parse_unary()]
        while self.peek()[1] == "^":
            self.take()
            factors.append(self.parse_unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def parse_unary(self):
        if self.peek()[1] == "!":
            self.take()
            return "(1 ^ " + self.parse_unary() + ")"
        kind, value = self.take()
        if value == "(":
            operand = self.parse_or()
            if self.take()[1] != ")":
                raise ValueError(f"unbalanced Liberty function {self.text!r}")
        elif kind == "operand":
            if value in ("0", "1"):
                operand = value
            else:
                self.names.add(value)
                operand = f"v[{value!r}]"
        else:
            raise ValueError(f"unexpected {value!r} in Liberty function {self.text!r}")
        while self.peek()[1] == "'":
            self.take()
            operand = "(1 ^ " + operand + ")"
        return operand


def compile_function(text):
    parser = FunctionParser(text)
    expression = parser.parse()
    return eval("lambda v: " + expression), sorted(parser.names)


# Model library for the simulator

def write_models(masters, work):
    """Write Verilog models of every master in a netlist, from the kit's Liberty files"""
    os.makedirs(work, exist_ok=True)
    files = liberty_files()
    script = os.path.join(work, "cells.ys")
    models = os.path.join(work, "cells.v")
    with open(script, "w") as stream:
        for path in files:
            stream.write(f"read_liberty -ignore_miss_func {path}\n")
        stream.write(f"write_verilog -noattr {models}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-s", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL yosys could not read the Liberty files: {result.stderr.strip()}")

    with open(models) as stream:
        modelled = set(re.findall(r"^module\s+(\w+)", stream.read(), re.M))
    extra = []
    missing = []
    for master in sorted(masters):
        if master in modelled:
            continue
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif master.startswith(PHYSICAL_PREFIXES):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    with open(models, "a") as stream:
        stream.write("\n" + "\n".join(extra))
    return models, missing


def lef_pins(macro):
    """Pins of a macro by its LEF, as (name, direction, width)"""
    path = os.path.join(LEF_DIR, macro + ".lef")
    if not os.path.exists(path):
        raise SystemExit(f"FAIL missing LEF {path}")
    text = read_text(path)
    buses = {}
    order = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body).group(1).lower()
        base, _, bit = name.partition("[")
        bit = int(bit.rstrip("]")) if bit else None
        if base not in buses:
            buses[base] = [direction, -1]
            order.append(base)
        if bit is not None:
            buses[base][1] = max(buses[base][1], bit)
    return [(base, buses[base][0], buses[base][1] + 1) for base in order]


def write_macro_stubs(macros, path):
    """Empty macro modules with the LEF's ports, so that their outputs float"""
    with open(path, "w") as stream:
        for macro in sorted(macros):
            pins = lef_pins(macro)
            stream.write(f"module {macro} ({', '.join(pin for pin, _, _ in pins)});\n")
            for pin, direction, width in pins:
                span = f" [{width - 1}:0]" if width > 0 else ""
                stream.write(f"  {direction}{span} {pin};\n")
            stream.write("endmodule\n\n")
    return path


# Structural netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Netlist:
    """One flat module: ports, instances with their pin nets, and assign aliases"""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        tokens = []
        for match in NETLIST_TOKEN.finditer(text):
            escaped, word, number, comment, symbol = match.groups()
            if comment:
                continue
            if escaped:
                tokens.append(("id", escaped))
            elif word:
                tokens.append(("id", word))
            elif number:
                tokens.append(("num", number))
            else:
                tokens.append(("sym", symbol))
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, symbol):
        token = self.next()
        if token[1] != symbol:
            raise ValueError(f"{self.path}: expected {symbol!r}, found {token[1]!r}")

    def skip_statement(self):
        while self.next()[1] != ";":
            pass

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        msb = int(self.next()[1])
        self.expect(":")
        lsb = int(self.next()[1])
        self.expect("]")
        return msb, lsb

    def parse_net(self):
        kind, value = self.next()
        if value == "{":
            nets = []
            while True:
                if self.peek()[1] == "}":
                    self.next()
                    return nets
                item = self.parse_net()
                nets.extend(item if isinstance(item, list) else [item])
                if self.peek()[1] == ",":
                    self.next()
        if kind == "num":
            return value
        if self.peek()[1] == "[":
            self.next()
            bit = self.next()[1]
            self.expect("]")
            return f"{value}[{bit}]"
        return value

    def parse(self):
        while self.position < len(self.tokens):
            kind, value = self.next()
            if value == "module":
                self.name = self.next()[1]
                self.skip_statement()
            elif value in ("input", "output", "inout"):
                bits = self.parse_range()
                while True:
                    name = self.next()[1]
                    if bits:
                        msb, lsb = bits
                        step = -1 if msb >= lsb else 1
                        for bit in range(msb, lsb + step, step):
                            self.ports[f"{name}[{bit}]"] = value
                    else:
                        self.ports[name] = value
                    if self.next()[1] == ";":
                        break
            elif value in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif value == "assign":
                target = self.parse_net()
                self.expect("=")
                source = self.parse_net()
                self.expect(";")
                targets = target if isinstance(target, list) else [target]
                sources = source if isinstance(source, list) else [source]
                self.assigns.extend(zip(targets, sources))
            elif value == "endmodule":
                break
            elif kind == "id":
                self.parse_instance(value)

    def parse_instance(self, master):
        if self.peek()[1] == "#":
            raise ValueError(f"{self.path}: parameters on {master} are not supported")
        name = self.next()[1]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            if self.peek()[1] == ")":
                net = None
            else:
                net = self.parse_net()
            self.expect(")")
            pins[pin] = net
            if self.peek()[1] == ",":
                self.next()
        self.next()
        self.expect(";")
        self.instances[name] = (master, pins)

    def masters(self):
        return {master for master, _ in self.instances.values()}
