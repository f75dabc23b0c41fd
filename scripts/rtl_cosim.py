"""RTL and final netlist in lockstep"""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
import tomllib

import gate_cells

FUNC_SDC = "constraints/wrp_func.sdc"
SHIFT_SDC = "constraints/wrp_shift.sdc"
INTERFACE = "doc/interface.rst"
FUNCTIONAL = {"scan_mode": 0, "scan_en": 0}
SKIPPED_OUTPUTS = ("scan_out",)
SHOWN = 20

# Inputs that the register, AXI and pose agents drive. Every other input is random on its own clock.
AGENT_INPUTS = ("reg_req", "reg_wr", "reg_addr", "reg_wdata", "axi_arready", "axi_rvalid", "axi_rid", "axi_rdata",
                "axi_rresp", "axi_rlast", "pose_valid", "pose_data")

# RTL nets that show how far the stimulus reached
PROBES = {"bands": "u_sched.pix_start", "walks": "u_sched.walk_start", "abandoned": "u_sched.abandon_valid"}
LATE_PROBE = "u_sched.late_count"

# Macro pins, by the clock pin that samples them, and the enable that makes each one matter.
# A pin that is not listed fails the run, so a new macro type cannot pass unchecked.
MACRO_RULES = {
    "fakeram_256x64": {"clk": [("ce_in", None), ("we_in", "ce_in"), ("addr_in", "ce_in"), ("wd_in", "ce_in & we_in")]},
    "fakeram7_64x256": {"clk": [("ce_in", None), ("we_in", "ce_in"), ("addr_in", "ce_in"), ("wd_in", "ce_in & we_in")]},
    "fakeregfile_128x64": {
        "wclk": [("wen_in", None), ("waddr_in", "wen_in"), ("wmask_in", "wen_in"), ("wdata_in", "wen_in", "wmask_in")],
        "rclk": [("ren_in", None), ("raddr_in", "ren_in")],
    },
}

root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
started = time.time()


def progress(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def fail(reason):
    print(f"RTL COSIM FAIL: {reason}", flush=True)
    sys.exit(1)


def read_project(path):
    full = os.path.join(root, path)
    if not os.path.exists(full):
        fail(f"missing {path}")
    with open(full) as stream:
        return stream.read()


# SDC reading

def expand_loops(text):
    """Unroll each foreach over a literal list, substituting its variable"""
    while True:
        match = re.search(r"^\s*foreach\s+(\w+)\s+\{([^}]*)\}\s+\{", text, re.M)
        if not match:
            return text
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index - 1]
        variable = match.group(1)
        copies = [re.sub(r"\$\{?" + variable + r"\}?", item, body) for item in match.group(2).split()]
        text = text[:match.start()] + "\n".join(copies) + text[index:]


PORTS = r"(\{[^}]*\}|\"[^\"]*\"|[^\s\]]+)"


def port_patterns(text):
    return [item for item in re.sub(r"[{}\"]", " ", text).split()]


def read_sdc(text):
    """Clocks, generated clocks and the clock of every port that has a delay"""
    text = expand_loops(re.sub(r"#[^\n]*", "", text))
    clocks = {}
    for name, period, port in re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", text):
        clocks[name] = {"port": port, "period": float(period)}
    generated = {}
    for name, source, port in re.findall(
            r"create_generated_clock\s+-name\s+(\w+)\s+-source\s+\[get_ports\s+(\w+)\].*?\[get_ports\s+(\w+)\]", text):
        master = next((clock for clock, entry in clocks.items() if entry["port"] == source), None)
        generated[name] = {"port": port, "master": master}
    references = {}
    groups = {}
    delays = []
    for line in text.splitlines():
        reference = re.match(r"\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", line)
        if reference:
            references[reference.group(1)] = reference.group(2)
        group = re.match(r"\s*set\s+(\w+)\s+\[get_ports\s+" + PORTS + r"\]", line)
        if group:
            groups[group.group(1)] = port_patterns(group.group(2))
        match = re.match(r"\s*set_(input|output)_delay\s+(.*)", line)
        if not match:
            continue
        words = match.group(2)
        clock = re.search(r"-clock\s+(\w+)", words)
        reference = re.search(r"\{\*\}\$(\w+)", words)
        if clock:
            clock = clock.group(1)
        elif reference and reference.group(1) in references:
            clock = references[reference.group(1)]
        else:
            fail(f"can't tell the clock of: {line.strip()}")
        target = re.search(r"\$(\w+)\s*$", words)
        inline = re.search(r"\[get_ports\s+" + PORTS + r"\]\s*$", words)
        if target and target.group(1) in groups:
            patterns = groups[target.group(1)]
        elif inline:
            patterns = port_patterns(inline.group(1))
        else:
            fail(f"can't tell the ports of: {line.strip()}")
        delays.append((match.group(1), clock, patterns))
    cases = {port: int(value) for value, port in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", text)}
    return clocks, generated, delays, cases


def matches(pattern, bit):
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, bit) is not None


# Port plan

def group_ports(netlist):
    """Ports as (name, direction, width), in the netlist's order"""
    ports = {}
    for bit, direction in netlist.ports.items():
        base, _, index = bit.partition("[")
        entry = ports.setdefault(base, [direction, 0])
        if index:
            entry[1] = max(entry[1], int(index.rstrip("]")) + 1)
    return [(name, direction, width) for name, (direction, width) in ports.items()]


def plan_ports(ports, clocks, generated, delays, cases, shift_clocks, resets):
    """The clock of every port bit, which must be the same for the whole port"""
    clock_ports = {entry["port"]: name for name, entry in clocks.items()}
    root_of = dict((name, name) for name in clocks)
    root_of.update((name, entry["master"]) for name, entry in generated.items())
    generated_ports = {entry["port"]: root_of[name] for name, entry in generated.items()}
    held = {port for port in shift_clocks if port not in clock_ports}
    plan = {}
    for name, direction, width in ports:
        bits = [f"{name}[{index}]" for index in range(width)] if width else [name]
        if name in clock_ports or name in cases or name in resets or name in held:
            continue
        if name.startswith(SKIPPED_OUTPUTS) and direction == "output":
            continue
        if name in generated_ports:
            plan[name] = (direction, width, generated_ports[name])
            continue
        found = set()
        for bit in bits:
            owners = {clock for way, clock, patterns in delays
                      if way == direction and any(matches(pattern, bit) for pattern in patterns)}
            if not owners:
                fail(f"{direction} {bit} has no clock in {FUNC_SDC}")
            found |= {root_of.get(clock) for clock in owners}
        if None in found or len(found) != 1:
            fail(f"{direction} {name} is timed on {', '.join(sorted(str(clock) for clock in found))}")
        plan[name] = (direction, width, found.pop())
    return plan, held


def reset_length_ns():
    text = read_project(INTERFACE)
    match = re.search(r"held low for at\s+least\s+(\d+)\s+ns", text)
    if not match:
        fail(f"no minimum reset length in {INTERFACE}")
    return int(match.group(1))


def register_map():
    """Address and access of every register, by name"""
    text = read_project(INTERFACE)
    section = re.search(r"^Register map\n~+\n(.*?)(?=^\S[^\n]*\n[~=-]+\n)", text, re.M | re.S)
    rows = re.findall(r"^\s*\* - 0x([0-9A-Fa-f]+)\s*\n\s*- (\w+)\s*\n\s*- (\w+)", section.group(1), re.M) if section else []
    if not rows:
        fail(f"no register map in {INTERFACE}")
    return {name: (int(address, 16), access) for address, name, access in rows}


# Stimulus

# One 72-pixel cell a line keeps the run short. A mesh blend takes about 2,800 core cycles whatever the width,
# because it always blends 31 vertices, so a line must last 108 pixels (3,456 core cycles a band) and the blank
# before the first band must hold the enable and that band's blend.
H_ACTIVE = 72
H_TOTAL = 108
LEAD = 1200
SETUP_CYCLES = 1000
BLEND_CYCLES = 3200
FRAME_BANDS = 6
RESET_TAIL = 800
CONFIGURATION = ("H_TIMING", "V_TIMING", "H_SYNC", "V_SYNC", "LEAD", "EYE_BASE", "EYE_PITCH", "MESH_BASE",
                 "MESH_PITCH", "MESH_GRID", "LENS_CENTER", "POSE_TICK", "CTRL")


def plan_stimulus(registers, bands, generator):
    """Configuration writes and calibrated meshes of one run, inside the interface's configuration limits"""
    missing = [name for name in CONFIGURATION if name not in registers]
    if missing:
        fail(f"no register {', '.join(missing)} in {INTERFACE}")

    # Panel timing
    frame_bands = min(bands + 2, FRAME_BANDS)
    blank_lines = -(-(BLEND_CYCLES + LEAD) // (2 * H_TOTAL))
    v_active = 16 * frame_bands
    v_total = v_active + blank_lines
    values = {
        "H_TIMING": H_TOTAL << 16 | H_ACTIVE,
        "V_TIMING": v_total << 16 | v_active,
        "H_SYNC": (H_ACTIVE + 8) << 16 | (H_ACTIVE + 2),
        "V_SYNC": (v_active + 4) << 16 | (v_active + 2),
        "LEAD": LEAD,
    }

    # Place the buffers at random, the meshes' high address bits the inverse of the eye buffer's
    grid = (generator.randint(2, 3), generator.randint(2, 3))
    eye_base = generator.randrange(0, 0xFF000000)
    mesh_base = (~eye_base >> 1) & 0x7FE00000 | generator.randrange(0, 0x100000)
    mesh_pitch = generator.randrange(frame_bands + 1, 1024)
    values.update(EYE_BASE=eye_base, EYE_PITCH=generator.randrange(512, 1024), MESH_BASE=mesh_base,
                  MESH_PITCH=mesh_pitch, MESH_GRID=grid[1] << 4 | grid[0])

    # Draw affine meshes inside the mesh limits
    u_origin = generator.uniform(100, 3700)
    v_origin = generator.uniform(100, 3700)
    scale = generator.uniform(0.8, 1.2)
    line_step = generator.uniform(0.8, 1.2)
    slope = generator.uniform(-0.2, 0.2)
    shear = generator.uniform(-0.2, 0.2)
    color_u = generator.uniform(-3, 3)
    color_v = generator.uniform(-3, 3)
    swim = generator.uniform(0, 2)
    mesh = []
    for color in range(3):
        mesh.append((u_origin + color * color_u, 72 * scale, 16 * shear, swim))
        mesh.append((v_origin + color * color_v, 72 * slope, 16 * line_step, -swim / 2))
    mesh = [tuple(round(16 * term) for term in entry) for entry in mesh]

    center_u = round(16 * (u_origin + 36 + generator.uniform(-100, 100)))
    center_v = round(16 * (v_origin + 48 + generator.uniform(-100, 100)))
    values.update(LENS_CENTER=center_v << 16 | center_u, POSE_TICK=generator.randrange(500, 2001), CTRL=1)
    return {
        "writes": [(registers[name][0], values[name]) for name in CONFIGURATION],
        "mesh": mesh,
        "mesh_base": mesh_base,
        "mesh_pitch": mesh_pitch,
        "grid": grid,
        "frame_bands": frame_bands,
        "blank_lines": blank_lines,
        "v_total": v_total,
        "ctrl": registers["CTRL"][0],
    }


def band_end(stimulus, bands):
    """Core cycle, from time 0, by which the link has sent the given number of bands"""
    frame = 2 * H_TOTAL * stimulus["v_total"]
    band = 32 * H_TOTAL
    last = bands - 1
    start = SETUP_CYCLES + 2 * H_TOTAL * stimulus["blank_lines"]
    return start + (last // stimulus["frame_bands"]) * frame + (last % stimulus["frame_bands"]) * band + band


# Models and sources

def elaborate_rtl(work, design):
    """Elaborate the RTL with the synthesis frontend into plain Verilog that Icarus reads, macros and kit cells left as instances"""
    macros = [entry["name"] for entry in design["macros"]]
    files = [os.path.join(root, path) for path in design["rtl"]]
    for path in files:
        if not os.path.exists(path):
            fail(f"missing {path}")
    output = os.path.join(work, "rtl_elaborated.v")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in macros)
    models = " ".join(path for entry in design["macros"] for path in entry["model"])
    liberty = " ".join(gate_cells.liberty_files())
    script = os.path.join(work, "rtl.ys")
    with open(script, "w") as stream:
        stream.write(f"read_liberty -lib {liberty}\n")
        stream.write(f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top {design['top']} {blackboxes} "
                     f"{models} {' '.join(files)}\n")
        stream.write("setattr -unset init\n")
        stream.write("proc\n")
        stream.write("bwmuxmap\n")
        stream.write("flatten\n")
        stream.write(f"write_verilog -noattr {output}\n")
    result = subprocess.run(["yosys", "-m", "slang", "-q", "-l", os.path.join(work, "rtl.log"), "-s", script],
                            cwd=root, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        print(result.stderr[-3000:])
        fail("the RTL does not elaborate")
    with open(output) as stream:
        cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", stream.read(), re.M))
    return output, cells


def swap_master(text, instance, master, cells):
    """Give one instance another kit cell with the same pins"""
    escaped = "\\" + instance + " " if re.search(r"[^\w$]", instance) else instance + " "
    pattern = re.compile(r"^(\s*)(\w+)(\s+)" + re.escape(escaped) + r"\s*\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"instance {instance} found {len(found)} times in the netlist")
    old = found[0].group(2)
    if old not in cells or master not in cells:
        fail(f"no Liberty cell for {old if old not in cells else master}")
    if sorted(cells[old].inputs) != sorted(cells[master].inputs) or sorted(cells[old].outputs) != sorted(cells[master].outputs):
        fail(f"{master} has other pins than {old}")
    start, end = found[0].span(2)
    return text[:start] + master + text[end:], old


# Testbench

def width_of(width):
    return f" [{width - 1}:0]" if width else ""


def random_value(width, seed):
    if width <= 32:
        return f"$random({seed})"
    words = (width + 31) // 32
    return "{" + ", ".join(f"$random({seed})" for _ in range(words)) + "}"


def draw(seed, span):
    """Expression for a random value from 0 to span - 1"""
    return f"({{$random({seed})}} % {span})"


def signed_draw(seed, low, high):
    return f"(int'({draw(seed, high - low + 1)}) + ({low}))"


def register_agent(stimulus, addresses, main_clock):
    """Configuration writes, then random reads and writes, each a four-phase handshake"""
    writes = stimulus["writes"]
    lines = [
        "  // Register agent",
        f"  localparam int CONFIG_WRITES = {len(writes)};",
        "  int register_state = 0;",
        "  int config_step = 0;",
        "  int register_wait = 0;",
        "  logic [15:0] register_pick;",
        "  longint register_accesses = 0;",
        "",
        "  function automatic logic [15:0] config_address(input int step);",
        "    case (step)",
    ]
    lines += [f"      {step}: return 16'h{address:04X};" for step, (address, _) in enumerate(writes)]
    lines += ["      default: return 16'h0000;", "    endcase", "  endfunction", "",
              "  function automatic logic [31:0] config_data(input int step);", "    case (step)"]
    lines += [f"      {step}: return 32'h{value:08X};" for step, (_, value) in enumerate(writes)]
    lines += ["      default: return 32'h0000_0000;", "    endcase", "  endfunction", ""]
    lines += ["  function automatic logic [15:0] register_address(input int pick);",
              f"    case ({{pick}} % {len(addresses)})"]
    lines += [f"      {index}: return 16'h{address:04X};" for index, address in enumerate(addresses)]
    lines += ["      default: return 16'h0000;", "    endcase", "  endfunction", ""]

    # Random writes to CTRL set enable alone, so that the block never stops. The other registers ignore writes while
    # it is enabled.
    seed = "seed_reg_clk"
    lines += [
        "  always @(negedge reg_clk) begin",
        "    if (running) begin",
        "      if (reg_rst_n !== 1'b1) begin",
        "        register_state = 0;",
        "        config_step = 0;",
        "        register_wait = 0;",
        "        reg_req <= 1'b0;",
        f"        reg_wr <= $random({seed});",
        f"        reg_addr <= $random({seed});",
        f"        reg_wdata <= $random({seed});",
        "      end else if (register_state == 0 && register_wait > 0) begin",
        "        register_wait--;",
        f"        reg_wr <= $random({seed});",
        f"        reg_addr <= $random({seed});",
        f"        reg_wdata <= $random({seed});",
        "      end else if (register_state == 0) begin",
        "        if (config_step < CONFIG_WRITES) begin",
        "          reg_wr <= 1'b1;",
        "          reg_addr <= config_address(config_step);",
        "          reg_wdata <= config_data(config_step);",
        f"        end else if ({draw(seed, 8)} < 5) begin",
        "          reg_wr <= 1'b0;",
        f"          reg_addr <= {draw(seed, 8)} != 0 ? register_address($random({seed})) : 16'($random({seed}));",
        f"          reg_wdata <= $random({seed});",
        "        end else begin",
        f"          register_pick = register_address($random({seed}));",
        "          reg_wr <= 1'b1;",
        "          reg_addr <= register_pick;",
        f"          reg_wdata <= register_pick == 16'h{stimulus['ctrl']:04X} ? 32'h1 : $random({seed});",
        "        end",
        "        reg_req <= 1'b1;",
        "        register_state = 1;",
        "      end else if (register_state == 1) begin",
        "        if (rtl_reg_ack === 1'b1) begin",
        "          reg_req <= 1'b0;",
        "          register_state = 2;",
        "        end",
        "      end else if (rtl_reg_ack === 1'b0) begin",
        "        register_accesses++;",
        "        if (config_step < CONFIG_WRITES) begin",
        "          config_step++;",
        f"          if (config_step == CONFIG_WRITES) $display(\"CONFIGURED %0d\", edges_{main_clock});",
        "        end",
        "        register_state = 0;",
        f"        register_wait = config_step < CONFIG_WRITES ? {draw(seed, 2)} : {draw(seed, 16)};",
        "      end",
        "    end",
        "  end",
        "",
    ]
    return lines


def memory_functions(stimulus):
    """Tile data as a hash of the address, and calibrated mesh records from the planned affine meshes"""
    lines = [
        "  // Memory contents",
        "  function automatic logic [31:0] mix(input logic [31:0] value);",
        "    value = value ^ (value >> 16);",
        "    value = value * 32'h7FEB352D;",
        "    value = value ^ (value >> 15);",
        "    value = value * 32'h846CA68B;",
        "    return value ^ (value >> 16);",
        "  endfunction",
        "",
        "  function automatic logic [255:0] memory_word(input logic [39:0] address);",
        "    logic [255:0] word;",
        "    for (int index = 0; index < 8; index++)",
        "      word[32 * index +: 32] = mix(address[39:5] * 8 + index + memory_salt);",
        "    return word;",
        "  endfunction",
        "",
        "  function automatic int vertex_value(input int mesh, input int row, input int vertex, input int value);",
        "    int result;",
        "    case (value)",
    ]
    for index, (base, per_vertex, per_row, per_mesh) in enumerate(stimulus["mesh"]):
        lines.append(f"      {index}: result = {base} + ({per_vertex}) * vertex + ({per_row}) * row + ({per_mesh}) * mesh;")
    nx, ny = stimulus["grid"]
    lines += [
        "      default: result = 0;",
        "    endcase",
        "    result += int'(mix({mesh[7:0], row[11:0], vertex[7:0], value[3:0]}) % 17) - 8;",
        "    return result < 0 ? 0 : result > 65535 ? 65535 : result;",
        "  endfunction",
        "",
        "  function automatic logic [255:0] mesh_word(input logic [39:0] address);",
        "    logic [39:0] offset;",
        "    logic [255:0] word;",
        "    int record;",
        "    int place;",
        "    int value;",
        f"    offset = address - 40'h{stimulus['mesh_base'] * 512:010X};",
        f"    if (offset[39:9] >= {nx * ny * stimulus['mesh_pitch']}) return memory_word(address);",
        "    record = int'(offset[39:9]);",
        "    word = memory_word(address);",
        "    for (int index = 0; index < 32; index++) begin",
        "      place = 32 * int'(offset[8:5]) + index;",
        "      if (place < 372) begin",
        f"        value = vertex_value(record / {stimulus['mesh_pitch']}, record % {stimulus['mesh_pitch']}, place / 12, "
        "(place % 12) / 2);",
        "        word[8 * index +: 8] = place % 2 ? value[15:8] : value[7:0];",
        "      end",
        "    end",
        "    return word;",
        "  endfunction",
        "",
    ]
    return lines


def fabric_agent(options):
    """AXI read slave: random arready, in-order replies per ID after a random latency, random gaps"""
    seed = "seed_fab_clk"
    low, high = options.latency
    return [
        "  // AXI agent",
        "  logic [39:0] tile_address [$];",
        "  longint tile_due [$];",
        "  logic [39:0] mesh_address [$];",
        "  int mesh_length [$];",
        "  longint mesh_due [$];",
        "  int mesh_beat = 0;",
        "  longint fab_time = 0;",
        "  longint due = 0;",
        "  bit address_seen = 0;",
        "  logic [39:0] address_value;",
        "  logic address_id;",
        "  logic [7:0] address_length;",
        "  bit ready_seen = 0;",
        "  bit hold_beat;",
        "  bit tile_waiting;",
        "  bit mesh_waiting;",
        "  longint tile_reads = 0;",
        "  longint mesh_bursts = 0;",
        "  longint tile_beats = 0;",
        "  longint mesh_beats = 0;",
        "",
        "  always @(negedge fab_clk) begin",
        "    fab_time++;",
        "    if (running && fab_rst_n !== 1'b1) begin",
        "      tile_address.delete();",
        "      tile_due.delete();",
        "      mesh_address.delete();",
        "      mesh_length.delete();",
        "      mesh_due.delete();",
        "      mesh_beat = 0;",
        "      address_seen = 0;",
        "      ready_seen = 0;",
        "      axi_rvalid <= 1'b0;",
        f"      axi_arready <= $random({seed});",
        "    end else if (running) begin",
        "",
        "      // Retire the beat taken at the last rising edge",
        "      hold_beat = axi_rvalid && !ready_seen;",
        "      if (axi_rvalid && ready_seen && axi_rid) begin",
        "        mesh_beats++;",
        "        mesh_beat++;",
        "        if (mesh_beat == mesh_length[0]) begin",
        "          mesh_beat = 0;",
        "          void'(mesh_address.pop_front());",
        "          void'(mesh_length.pop_front());",
        "          void'(mesh_due.pop_front());",
        "        end",
        "      end else if (axi_rvalid && ready_seen) begin",
        "        tile_beats++;",
        "        void'(tile_address.pop_front());",
        "        void'(tile_due.pop_front());",
        "      end",
        "",
        "      // Queue the read accepted at the last rising edge",
        "      if (address_seen && axi_arready) begin",
        f"        due = fab_time + {low} + {draw(seed, high - low + 1)};",
        "        if (address_id) begin",
        "          if (mesh_due.size() > 0 && due < mesh_due[$]) due = mesh_due[$];",
        "          mesh_address.push_back(address_value);",
        "          mesh_length.push_back(int'(address_length) + 1);",
        "          mesh_due.push_back(due);",
        "          mesh_bursts++;",
        "        end else begin",
        "          if (tile_due.size() > 0 && due < tile_due[$]) due = tile_due[$];",
        "          tile_address.push_back(address_value);",
        "          tile_due.push_back(due);",
        "          tile_reads++;",
        "        end",
        "      end",
        "      address_seen = rtl_axi_arvalid === 1'b1;",
        "      address_value = rtl_axi_araddr;",
        "      address_id = rtl_axi_arid;",
        "      address_length = rtl_axi_arlen;",
        f"      axi_arready <= {draw(seed, 4)} != 0;",
        "",
        "      // Present the next beat after a random gap, choosing either ID when both are due",
        "      tile_waiting = tile_address.size() > 0 && tile_due[0] <= fab_time;",
        "      mesh_waiting = mesh_address.size() > 0 && mesh_due[0] <= fab_time;",
        f"      if (!hold_beat && (tile_waiting || mesh_waiting) && {draw(seed, 4)} != 0) begin",
        f"        if (mesh_waiting && (!tile_waiting || {draw(seed, 2)} != 0)) begin",
        "          axi_rid <= 1'b1;",
        "          axi_rdata <= mesh_word(mesh_address[0] + 40'(32 * mesh_beat));",
        "          axi_rlast <= mesh_beat == mesh_length[0] - 1;",
        "        end else begin",
        "          axi_rid <= 1'b0;",
        "          axi_rdata <= memory_word(tile_address[0]);",
        "          axi_rlast <= 1'b1;",
        "        end",
        f"        axi_rresp <= {draw(seed, 256)} == 0 ? 2'($random({seed})) : 2'b00;",
        "        axi_rvalid <= 1'b1;",
        "      end else if (!hold_beat) begin",
        "        axi_rvalid <= 1'b0;",
        f"        axi_rid <= $random({seed});",
        f"        axi_rlast <= $random({seed});",
        f"        axi_rresp <= $random({seed});",
        f"        axi_rdata <= {random_value(256, seed)};",
        "      end",
        "      ready_seen = rtl_axi_rready === 1'b1;",
        "    end",
        "  end",
        "",
    ]


def pose_agent(stimulus):
    """Pose samples of small offsets and rates, offered after random gaps and held until taken"""
    seed = "seed_pose"
    nx, ny = stimulus["grid"]
    fields = [
        (0, 16, draw(seed, 8)),
        (16, 16, signed_draw(seed, -64, 63)),
        (32, 16, signed_draw(seed, -64, 63)),
        (48, 16, signed_draw(seed, -256, 255)),
        (64, 12, signed_draw(seed, -2048, 2047)),
        (76, 12, signed_draw(seed, -2048, 2047)),
        (88, 12, signed_draw(seed, -2048, 2047)),
        (100, 8, draw(seed, 32 * nx)),
        (108, 8, draw(seed, 32 * ny)),
        (116, 6, draw(seed, 64)),
        (122, 6, draw(seed, 64)),
    ]
    lines = [
        "  // Pose agent",
        "  bit pose_ready_seen = 0;",
        "  int pose_gap = 0;",
        "  longint poses_taken = 0;",
        "",
        "  function automatic logic [127:0] pose_sample();",
        "    logic [127:0] sample;",
    ]
    lines += [f"    sample[{low + width - 1}:{low}] = {width}'({value});" for low, width, value in fields]
    lines += [
        "    return sample;",
        "  endfunction",
        "",
        "  always @(negedge fab_clk) begin",
        "    if (running) begin",
        "      if (pose_valid && pose_ready_seen) begin",
        "        poses_taken++;",
        f"        pose_gap = {draw(seed, 4)} == 0 ? 0 : {draw(seed, 300)};",
        "      end",
        "      if (!pose_valid || pose_ready_seen) begin",
        "        if (pose_gap > 0) begin",
        "          pose_gap--;",
        "          pose_valid <= 1'b0;",
        f"          pose_data <= {random_value(128, seed)};",
        "        end else begin",
        "          pose_valid <= 1'b1;",
        "          pose_data <= pose_sample();",
        "        end",
        "      end",
        "      pose_ready_seen = rtl_pose_ready === 1'b1;",
        "    end",
        "  end",
        "",
    ]
    return lines


def probes():
    """Band starts and lateness inside the RTL, and the pixels that the RTL link sends"""
    lines = ["  // Reach of the stimulus"]
    for name in PROBES:
        lines += [f"  longint {name} = 0;", f"  logic last_{name} = 1'b0;"]
    lines += [
        "  longint link_pixels = 0;",
        "  longint lit_pixels = 0;",
        "  logic [17:0] first_interval;",
        "",
        "  always @(negedge core_clk) begin",
        "    if (running) begin",
    ]
    for name, net in PROBES.items():
        lines += [f"      if (u_rtl.\\{net} === 1'b1 && !last_{name}) {name}++;",
                  f"      last_{name} = u_rtl.\\{net} === 1'b1;"]

    # Decode a pixel from its two unit intervals: lane clock high in the first, de in lane 2's bit 4
    lines += [
        "      if (rtl_lnk_clk0 === 1'b1) begin",
        "        first_interval = {rtl_lnk_d2, rtl_lnk_d1, rtl_lnk_d0};",
        "      end else if (first_interval[16] === 1'b1) begin",
        "        link_pixels++;",
        "        if ({first_interval[15:12], first_interval[9:6], first_interval[3:0], rtl_lnk_d2, rtl_lnk_d1, rtl_lnk_d0} != 0)",
        "          lit_pixels++;",
        "        first_interval = '0;",
        "      end",
        "    end",
        "  end",
        "",
    ]
    return lines


def write_bench(path, ports, plan, clocks, held, cases, resets, schedule, macros, addresses, stimulus, design, options):
    lines = ["// RTL and final netlist lockstep testbench", "", "`timescale 1ps / 10fs", "", "module wrp_cosim_tb;", ""]
    top = design["top"]

    # Declare the ports
    for name, direction, width in ports:
        if direction == "input":
            lines.append(f"  logic{width_of(width)} {name} = '0;")
        else:
            lines.append(f"  wire{width_of(width)} rtl_{name};")
            lines.append(f"  wire{width_of(width)} final_{name};")
    output_index = {port: index for index, port in enumerate(port for port, entry in plan.items() if entry[0] == "output")}
    macro_index = {}
    for instance, master in macros:
        for rules in MACRO_RULES[master].values():
            for rule in rules:
                macro_index[(instance, rule[0])] = len(macro_index)
    lines += ["", "  bit running = 1'b1;", "  longint mismatches = 0;", "  longint macro_mismatches = 0;",
              f"  longint port_misses [{len(output_index)}];", f"  longint macro_misses [{max(len(macro_index), 1)}];",
              f"  int seed_pose = {options.seed * 6151 + 11};", f"  logic [31:0] memory_salt = 32'h{options.seed * 2654435761 & 0xFFFFFFFF:08X};",
              ""]
    for name in clocks:
        lines.append(f"  int seed_{name} = {options.seed * 7919 + len(name) * 104729 + sum(map(ord, name))};")
        lines.append(f"  longint edges_{name} = 0;")
    lines.append("")

    # Connect both designs
    for instance, module, prefix in (("u_rtl", top, "rtl_"), ("u_final", top + "_final", "final_")):
        connections = [f"    .{name}({name if direction == 'input' else prefix + name})" for name, direction, _ in ports]
        lines += [f"  {module} {instance} (", ",\n".join(connections), "  );", ""]

    # Run the clocks from the first half period
    for name, entry in clocks.items():
        half = entry["period"] / 2
        lines.append(f"  always #{half:g} {entry['port']} = ~{entry['port']};")
    lines.append("")

    # Hold the mode pins and the scan-only clock
    lines.append("  initial begin")
    for port, value in cases.items():
        lines.append(f"    {port} = 1'b{value};")
    for port in held:
        lines.append(f"    {port} = 1'b0;")
    for port in resets:
        lines.append(f"    {port} = 1'b0;")
    lines += ["  end", ""]

    # Compare each clock's outputs at its falling edge, and drive the inputs that no agent owns
    for name, entry in clocks.items():
        inputs = [(port, width) for port, (direction, width, clock) in plan.items()
                  if direction == "input" and clock == name and port not in AGENT_INPUTS]
        outputs = [(port, width) for port, (direction, width, clock) in plan.items() if direction == "output" and clock == name]
        if not inputs and not outputs:
            continue
        lines.append(f"  always @(negedge {entry['port']}) begin")
        lines.append("    if (running) begin")
        lines.append(f"      edges_{name}++;")
        for port, width in outputs:
            lines.append(f"      compare({output_index[port]}, \"{port}\", rtl_{port}, final_{port});")
        for port, width in inputs:
            lines.append(f"      {port} <= {random_value(max(width, 1), 'seed_' + name)};")
        lines += ["    end", "  end", ""]

    # Assert and release the resets on the schedule
    for port in resets:
        steps = [(when, value) for when, name, value in schedule if name == port]
        lines.append("  initial begin")
        now = 0
        for when, value in steps:
            lines.append(f"    #{when - now} {port} <= 1'b{value};")
            now = when
        lines += ["  end", ""]

    # Compare the macro pins at the edges that sample them
    for instance, master in macros:
        rtl_macro = f"u_rtl.\\{instance} "
        final_macro = f"u_final.\\{instance} "
        for clock_pin, rules in MACRO_RULES[master].items():
            lines.append(f"  always @(posedge {rtl_macro}.{clock_pin}) begin")
            lines.append("    if (running) begin")
            for rule in rules:
                pin, enable = rule[0], rule[1]
                condition = "1'b1" if enable is None else " & ".join(f"{rtl_macro}.{part.strip()}" for part in enable.split("&"))
                expected = f"{rtl_macro}.{pin}" + (f" & {rtl_macro}.{rule[2]}" if len(rule) > 2 else "")
                actual = f"{final_macro}.{pin}" + (f" & {final_macro}.{rule[2]}" if len(rule) > 2 else "")
                lines.append(f"      if (({condition}) === 1'b1)")
                lines.append(f"        compare_macro({macro_index[(instance, pin)]}, \"{instance}\", \"{pin}\", {expected}, {actual});")
            lines += ["    end", "  end", ""]

    # Drive the ports as a register master, an AXI memory and a pose source would
    lines += register_agent(stimulus, addresses, options.main_clock)
    lines += memory_functions(stimulus)
    lines += fabric_agent(options)
    lines += pose_agent(stimulus)
    lines += probes()

    lines += [
        "  // Count every known RTL bit that the netlist does not match",
        "  function automatic int differences(input logic [255:0] expected, input logic [255:0] actual);",
        "    int count = 0;",
        "    if (expected === actual) return 0;",
        "    for (int index = 0; index < 256; index++) begin",
        "      if ((expected[index] === 1'b0 || expected[index] === 1'b1) && actual[index] !== expected[index]) begin",
        "        count++;",
        "      end",
        "    end",
        "    return count;",
        "  endfunction",
        "",
        "  task automatic compare(input int index, input string port, input logic [255:0] expected, input logic [255:0] actual);",
        "    if (differences(expected, actual) != 0) begin",
        "      mismatches++;",
        "      port_misses[index]++;",
        f"      if (mismatches <= {SHOWN}) begin",
        "        $display(\"MISMATCH %0t %s rtl %h final %h\", $time, port, expected, actual);",
        "      end",
        "    end",
        "  endtask",
        "",
        "  task automatic compare_macro(input int index, input string macro, input string pin, input logic [255:0] expected,",
        "                               input logic [255:0] actual);",
        "    if (differences(expected, actual) != 0) begin",
        "      macro_mismatches++;",
        "      macro_misses[index]++;",
        f"      if (macro_mismatches <= {SHOWN}) begin",
        "        $display(\"MACRO_MISMATCH %0t %s.%s rtl %h final %h\", $time, macro, pin, expected, actual);",
        "      end",
        "    end",
        "  endtask",
        "",
    ]

    # Count the 0-1 changes of every RTL output bit
    for port, (direction, width, clock) in plan.items():
        if direction == "output":
            lines += [f"  longint toggles_{port} [{max(width, 1)}];", f"  logic{width_of(width)} last_{port};",
                      f"  always @(rtl_{port}) begin"]
            if width:
                lines += [f"    for (int index = 0; index < {width}; index++)",
                          f"      if ((rtl_{port}[index] ^ last_{port}[index]) === 1'b1) toggles_{port}[index]++;"]
            else:
                lines.append(f"    if ((rtl_{port} ^ last_{port}) === 1'b1) toggles_{port}[0]++;")
            lines += [f"    last_{port} = rtl_{port};", "  end", ""]

    # Report progress and the totals
    core = options.main_clock
    lines += [
        "  initial begin",
        f"    for (int step = 1; step <= {options.reports}; step++) begin",
        f"      #{clocks[core]['period'] * options.cycles / options.reports:.3f};",
        f"      $display(\"PROGRESS %0d of %0d {core} cycles, %0d bands started, %0d lit link pixels, %0d tile reads, "
        f"%0d output and %0d macro mismatches\", edges_{core}, {options.cycles}, bands, lit_pixels, tile_reads, "
        "mismatches, macro_mismatches);",
        "      $fflush();",
        "    end",
        "    running = 1'b0;",
    ]
    for name in clocks:
        lines.append(f"    $display(\"EDGES {name} %0d\", edges_{name});")
    counters = list(PROBES) + ["link_pixels", "lit_pixels", "tile_reads", "tile_beats", "mesh_bursts", "mesh_beats",
                               "poses_taken", "register_accesses"]
    for name in counters:
        lines.append(f"    $display(\"STIMULUS {name} %0d\", {name});")
    lines.append(f"    $display(\"STIMULUS late_count %0d\", u_rtl.\\{LATE_PROBE} );")
    for port, (direction, width, clock) in plan.items():
        if direction == "output":
            lines += [f"    $write(\"TOGGLES {port}\");",
                      f"    for (int index = {max(width, 1) - 1}; index >= 0; index--) $write(\" %0d\", toggles_{port}[index]);",
                      "    $display(\"\");"]
    for port, index in output_index.items():
        lines.append(f"    $display(\"PORT_MISS {port} %0d\", port_misses[{index}]);")
    for (instance, pin), index in macro_index.items():
        lines.append(f"    if (macro_misses[{index}] != 0) $display(\"MACRO_MISS {instance}.{pin} %0d\", macro_misses[{index}]);")
    lines += [
        "    $display(\"TOTAL %0d %0d\", mismatches, macro_mismatches);",
        "    $display(\"END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def reset_schedule(resets, length_ps, window, again, generator):
    """Release each reset at a random time after its minimum, and assert it again at random inside the window"""
    schedule = []
    for port in resets:
        now = length_ps + generator.randrange(0, length_ps)
        schedule.append((now, port, 1))
        earliest = max(window[0], now + 2 * length_ps)
        if again and window[1] > earliest:
            slots = sorted(generator.randrange(earliest, window[1]) for _ in range(again))
            for start in slots:
                if start <= now + length_ps:
                    continue
                now = start + length_ps + generator.randrange(0, length_ps)
                schedule.append((start, port, 0))
                schedule.append((now, port, 1))
    return sorted(schedule)


def main():
    parser = argparse.ArgumentParser(description="Simulate the RTL and a final netlist side by side, with the block "
                                                 "configured and answered so that bands run")
    parser.add_argument("netlist", help="final netlist (OpenROAD write_verilog)")
    parser.add_argument("--work", default=os.path.join(root, "build", "rtl_cosim"), help="build folder")
    parser.add_argument("--config", default="signoff/wrp.toml",
                        help="sign-off configuration whose design file and macro models give the RTL "
                             "(signoff/wrp_parity.toml: the patched RTL of the odd-parity ECO)")
    parser.add_argument("--bands", type=int, default=3, help="bands that must start and leave on the link")
    parser.add_argument("--cycles", type=int, help="cycles of the main clock (default: the bands and a reset tail)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--resets", type=int, default=1, help="assertions of each reset after the bands")
    parser.add_argument("--latency", type=int, nargs=2, default=(4, 40), metavar=("LOW", "HIGH"),
                        help="AXI read latency, fab_clk cycles")
    parser.add_argument("--timeout", type=int, help="seconds the whole run may take (default: scaled to the cycles)")
    parser.add_argument("--swap", metavar="INSTANCE=MASTER",
                        help="bad netlist: give one instance another cell with the same pins in a copy")
    options = parser.parse_args()
    options.reports = 20
    if options.bands < 1:
        fail("--bands must be at least 1")

    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    for stale in ("cosim.vvp", "sim.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # Read the project's design, macro and clock settings
    signoff = tomllib.loads(read_project(options.config))
    if "design" not in signoff:
        fail(f"{options.config} names no design file")
    design = json.loads(read_project(signoff["design"]))
    progress(f"configuration {options.config}, design {signoff['design']}")
    macro_entries = signoff.get("macro", [])
    if not macro_entries:
        fail(f"no [[macro]] in {options.config}")
    for entry in macro_entries:
        entry["model"] = [os.path.join(root, path) for path in entry["model"]]
        for path in entry["model"]:
            if not os.path.exists(path):
                fail(f"missing macro model {path}")
    project = {"top": design["top"], "rtl": design["files"], "macros": macro_entries}
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    clocks, generated, delays, cases = read_sdc(read_project(FUNC_SDC))
    shift_clocks = [port for _, _, port in re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]",
                                                     read_project(SHIFT_SDC))]
    if not clocks:
        fail(f"no clock in {FUNC_SDC}")
    if cases != FUNCTIONAL:
        fail(f"{FUNC_SDC} holds {cases}, expected {FUNCTIONAL}")
    options.main_clock = min(clocks, key=lambda name: clocks[name]["period"])
    length_ns = reset_length_ns()
    progress("clocks " + ", ".join(f"{name} {entry['period']:g} ps" for name, entry in clocks.items())
             + f"; resets {', '.join(resets)} held at least {length_ns} ns")

    # Plan the configuration and the run length
    generator = random.Random(options.seed)
    registers = register_map()
    stimulus = plan_stimulus(registers, options.bands, generator)
    bands_done = band_end(stimulus, options.bands)
    if options.cycles is None:
        options.cycles = bands_done + (RESET_TAIL if options.resets else 200)
    if options.timeout is None:
        options.timeout = 300 + options.cycles // 12
    progress(f"panel {H_ACTIVE} x {16 * stimulus['frame_bands']} of {H_TOTAL} x {stimulus['v_total']}, LEAD {LEAD}, "
             f"grid {stimulus['grid'][0]} x {stimulus['grid'][1]}; {options.bands} bands expected on the link by "
             f"{options.main_clock} cycle {bands_done}, run of {options.cycles} cycles")

    # Read the netlist
    netlist_path = os.path.abspath(options.netlist)
    progress(f"RTL against {netlist_path}")
    if not os.path.exists(netlist_path):
        fail(f"no netlist at {netlist_path}")
    netlist = gate_cells.Netlist(netlist_path)
    if netlist.name != design["top"]:
        fail(f"the netlist's module is {netlist.name}, not {design['top']}")
    ports = group_ports(netlist)
    plan, held = plan_ports(ports, clocks, generated, delays, cases, shift_clocks, resets)
    missing_resets = [port for port in resets if port not in netlist.ports]
    if missing_resets:
        fail(f"no port {', '.join(missing_resets)} in the netlist")
    missing_agents = [port for port in AGENT_INPUTS if plan.get(port, ("",))[0] != "input"]
    if missing_agents:
        fail(f"no timed input {', '.join(missing_agents)} in the netlist")
    macro_masters = {entry["name"] for entry in macro_entries}
    macros = sorted((name, master) for name, (master, _) in netlist.instances.items() if master in macro_masters)
    unknown_macros = {master for master in netlist.masters() if master.startswith("fake")} - macro_masters
    if unknown_macros:
        fail(f"macros without a model: {', '.join(sorted(unknown_macros))}")
    for instance, master in macros:
        listed = {rule[0] for rules in MACRO_RULES.get(master, {}).values() for rule in rules} | set(MACRO_RULES.get(master, {}))
        pins = {pin for pin, direction, _ in gate_cells.lef_pins(master) if direction == "input"}
        if pins - listed:
            fail(f"{master} pins {', '.join(sorted(pins - listed))} have no compare rule")
    progress(f"{len(netlist.instances)} instances, {len(macros)} macros; "
             + ", ".join(f"{sum(1 for _, (way, _, clock) in plan.items() if way == 'output' and clock == name)} outputs "
                         f"and {sum(1 for _, (way, _, clock) in plan.items() if way == 'input' and clock == name)} inputs on {name}"
                         for name in clocks))

    # Copy the netlist under its own module name
    with open(netlist_path) as stream:
        text = stream.read()
    text, count = re.subn(r"^module\s+" + design["top"] + r"\b", f"module {design['top']}_final", text, count=1, flags=re.M)
    if count != 1:
        fail("can't rename the netlist's module")
    masters = netlist.masters() - macro_masters
    cells = gate_cells.read_liberty_cells(gate_cells.liberty_files(), masters | {options.swap.split("=")[1]} if options.swap else masters)
    if options.swap:
        instance, master = options.swap.split("=")
        text, old = swap_master(text, instance, master, cells)
        masters.add(master)
        progress(f"bad netlist: {instance} changed from {old} to {master}")
    final_copy = os.path.join(work, "final.v")
    with open(final_copy, "w") as stream:
        stream.write(text)
    del text

    # Elaborate the RTL and write the cell models
    progress("elaborating the RTL (yosys, slang frontend)")
    rtl, rtl_cells = elaborate_rtl(work, project)
    progress("writing the cell models")
    models, missing = gate_cells.write_models(masters | rtl_cells, work)
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # Write and compile the testbench
    period = clocks[options.main_clock]["period"]
    total_ps = period * options.cycles
    window_start = bands_done if bands_done < options.cycles else 0.8 * options.cycles
    window = (int(period * window_start), int(total_ps - 2 * length_ns * 1000))
    schedule = reset_schedule(resets, length_ns * 1000, window, options.resets, generator)
    for when, port, value in schedule:
        progress(f"  {port} {'released' if value else 'asserted'} at {when / 1000:.1f} ns")
    bench = os.path.join(work, "wrp_cosim_tb.sv")
    addresses = sorted(address for address, _ in registers.values())
    write_bench(bench, ports, plan, clocks, held, cases, resets, schedule, macros, addresses, stimulus, project, options)
    program = os.path.join(work, "cosim.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", "wrp_cosim_tb", models,
               *[path for entry in macro_entries for path in entry["model"]], rtl, final_copy, bench]
    progress("compiling with iverilog")
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as stream:
        stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail("the testbench does not compile")

    # Run both designs
    progress(f"running {options.cycles} {options.main_clock} cycles, seed {options.seed}")
    port_misses = {}
    macro_misses = {}
    edges = {}
    toggles = {}
    reach = {}
    totals = None
    finished = False
    with open(os.path.join(work, "sim.log"), "w") as log:
        simulation = subprocess.Popen(["vvp", "-n", program], cwd=work, stdout=subprocess.PIPE,
                                      stderr=subprocess.STDOUT, text=True)
        deadline = started + options.timeout
        for line in simulation.stdout:
            log.write(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "PROGRESS":
                progress(line.strip()[9:])
            elif words[0] in ("MISMATCH", "MACRO_MISMATCH"):
                progress(line.strip())
            elif words[0] == "CONFIGURED":
                progress(f"configuration written and the block enabled by {options.main_clock} cycle {words[1]}")
            elif words[0] == "PORT_MISS":
                port_misses[words[1]] = int(words[2])
            elif words[0] == "MACRO_MISS":
                macro_misses[words[1]] = int(words[2])
            elif words[0] == "EDGES":
                edges[words[1]] = int(words[2])
            elif words[0] == "STIMULUS":
                reach[words[1]] = int(words[2])
            elif words[0] == "TOGGLES":
                toggles[words[1]] = [int(word) for word in words[2:]]
            elif words[0] == "TOTAL":
                totals = (int(words[1]), int(words[2]))
            elif words[0] == "END":
                finished = True
            if time.time() > deadline:
                simulation.kill()
                simulation.wait()
                fail(f"time-out after {options.timeout} s")
        simulation.wait()
    if simulation.returncode != 0 or not finished or totals is None:
        fail(f"the simulation did not finish (exit {simulation.returncode})")

    # Report the outputs, their bits' toggles and the macros
    print(f"{'output':<12} {'clock':<8} {'bits':>4} {'bits moved':>10} {'fewest':>7} {'most':>7} {'mismatched samples':>18}")
    for port, (direction, width, clock) in plan.items():
        if direction == "output":
            counts = toggles.get(port, [0])
            moved = sum(1 for count in counts if count)
            print(f"{port:<12} {clock:<8} {len(counts):4d} {moved:10d} {min(counts):7d} {max(counts):7d} "
                  f"{port_misses.get(port, 0):18d}")
    print("Toggles of each output bit in the RTL, highest bit first:")
    for port, (direction, width, clock) in plan.items():
        if direction == "output":
            print(f"  {port}: {' '.join(str(count) for count in toggles.get(port, []))}")
    quiet = [port for port, (direction, _, _) in plan.items() if direction == "output" and not any(toggles.get(port, []))]
    if quiet:
        print(f"Outputs that never moved in the RTL: {', '.join(quiet)}")
    macro_checks = sum(len(rules) for _, master in macros for rules in MACRO_RULES[master].values())
    for pin, count in sorted(macro_misses.items()):
        print(f"macro pin {pin}: {count} mismatched edges")
    print("Stimulus reach: " + ", ".join(f"{name.replace('_', ' ')} {value}" for name, value in reach.items()))

    # Judge the run
    elapsed = time.time() - started
    outputs = sum(1 for direction, _, _ in plan.values() if direction == "output")
    output_bits = sum(max(width, 1) for direction, width, _ in plan.values() if direction == "output")
    cycles = ", ".join(f"{edges.get(name, 0)} {name}" for name in clocks)
    short = reach.get("bands", 0) < options.bands
    if short:
        print(f"Only {reach.get('bands', 0)} of {options.bands} bands started in the RTL, so the datapath was not compared")
    verdict = "PASS" if totals == (0, 0) and not short else "FAIL"
    print(f"RTL COSIM {verdict}: {outputs} outputs ({output_bits} bits) compared at {cycles} cycles, "
          f"{totals[0]} mismatched output samples; {len(macros)} macros, {macro_checks} pin groups, "
          f"{totals[1]} mismatched macro edges; {reach.get('bands', 0)} bands started, "
          f"{reach.get('lit_pixels', 0)} lit link pixels, {reach.get('tile_reads', 0)} tile reads; "
          f"seed {options.seed}, {elapsed:.0f} s")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
