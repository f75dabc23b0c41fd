"""Four-state reset run on the synthesized netlist"""

import argparse
import os
import re
import subprocess
import sys
import time

import gate_cells

root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
started = time.time()
RESETS = ("core_rst_n", "fab_rst_n", "reg_rst_n")
CORE_PERIOD_PS = 842


def progress(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def masters_of(text):
    names = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return set(names) - {"module", "input", "output", "inout", "wire", "reg", "assign"}


def ignore_reset(text, port):
    """Tie every load of a reset port to 1, so the block never sees that reset"""
    pattern = re.compile(r"(\.\w+\s*\()\s*" + re.escape(port) + r"\s*\)")
    changed, count = pattern.subn(r"\g<1>1'b1)", text)
    return changed, count


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("netlist", help="synthesized netlist (yosys)")
    parser.add_argument("--work", default=os.path.join(root, "build", "xcheck"), help="build folder")
    parser.add_argument("--cycles", type=int, default=500, help="core cycles after the resets end")
    parser.add_argument("--settle", type=int, default=0,
                        help="core cycles after the resets end from which control outputs must be known")
    parser.add_argument("--reset-ns", type=int, default=100, help="length of the resets")
    parser.add_argument("--no-reset", action="store_true", help="bad run: never assert the resets")
    parser.add_argument("--ignore-reset", choices=RESETS, metavar="PORT",
                        help="bad netlist: tie the loads of one reset port to 1 in a copy")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Read the netlist and find the cells and macros it uses
    netlist_path = os.path.abspath(args.netlist)
    progress(f"Four-state run of {netlist_path}")
    if not os.path.exists(netlist_path):
        print(f"FAIL no netlist at {netlist_path}")
        print("XCHECK FAIL: no netlist")
        sys.exit(1)
    with open(netlist_path) as stream:
        text = stream.read()
    if args.ignore_reset:
        text, count = ignore_reset(text, args.ignore_reset)
        if count == 0:
            print(f"XCHECK FAIL: {args.ignore_reset} has no load in the netlist")
            sys.exit(1)
        netlist_path = os.path.join(work, "broken.v")
        with open(netlist_path, "w") as stream:
            stream.write(text)
        progress(f"{count} loads of {args.ignore_reset} tied to 1 in {netlist_path}")
    masters = masters_of(text)
    del text
    macros = {master for master in masters if master.startswith("fake")}
    if "wrp" in masters:
        masters.discard("wrp")

    # Write the kit cells' models from Liberty, and take the project's own macro models
    progress("writing the cell models")
    models, missing = gate_cells.write_models(masters - macros, work)
    if missing:
        print(f"FAIL no model for {', '.join(missing)}")
        print("XCHECK FAIL: cells without a model")
        sys.exit(1)
    macro_models = []
    for macro in sorted(macros):
        path = os.path.join(root, "rtl", "macro_models", macro + ".sv")
        if not os.path.exists(path):
            print(f"XCHECK FAIL: no model of {macro} at {path}")
            sys.exit(1)
        macro_models.append(path)
    progress(f"{len(masters - macros)} cell types, macros {', '.join(sorted(macros))}")

    # Compile the netlist and the testbench
    bench = [os.path.join(root, "tb", "xcheck", name) for name in ("wrp_xcheck_probe.sv", "wrp_xcheck_tb.sv")]
    program = os.path.join(work, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", "wrp_xcheck_tb", models, *macro_models, netlist_path, *bench]
    progress("compiling with iverilog")
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as stream:
        stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        print("XCHECK FAIL: the netlist does not compile")
        sys.exit(1)

    # Run with the resets, then idle
    plusargs = [f"+reset_ns={args.reset_ns}", f"+cycles={args.cycles}", f"+settle={args.settle}"]
    if args.no_reset:
        plusargs.append("+no_reset")
    progress(f"running: resets {'never asserted' if args.no_reset else f'held {args.reset_ns} ns'}, "
             f"{args.cycles} core cycles idle after")
    probes = []
    marks = {}
    with open(os.path.join(work, "sim.log"), "w") as log:
        simulation = subprocess.Popen(["vvp", "-n", program, *plusargs], cwd=work,
                                      stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in simulation.stdout:
            log.write(line)
            words = line.split()
            if words and words[0] == "PROBE":
                probes.append((words[1], words[2], int(words[3]), int(words[4]), words[5]))
            elif words and words[0] in ("RELEASE", "CHECK_START", "END"):
                marks[words[0]] = int(words[1])
            elif line.startswith("  "):
                progress(line.strip())
        simulation.wait()
    if simulation.returncode != 0 or "END" not in marks or not probes:
        print("XCHECK FAIL: the simulation did not finish")
        sys.exit(1)

    # Judge the control outputs, and report the data outputs
    release = marks["RELEASE"]
    check_start = marks["CHECK_START"]
    outputs = {}
    for kind, name, bit, known_since, value in probes:
        entry = outputs.setdefault(name, {"kind": kind, "bits": 0, "unknown": 0, "late": 0, "known": None, "values": ""})
        entry["bits"] += 1
        entry["values"] = value + entry["values"]
        if known_since < 0:
            entry["unknown"] += 1
        else:
            if known_since > check_start:
                entry["late"] += 1
            entry["known"] = known_since if entry["known"] is None else max(entry["known"], known_since)

    def cycles_after_release(time_ps):
        return (time_ps - release) / CORE_PERIOD_PS

    print(f"Resets released at {release / 1000:.1f} ns; control outputs must be 0 or 1 from "
          f"{args.settle} core cycles after that ({check_start / 1000:.1f} ns) to {marks['END'] / 1000:.1f} ns")
    print(f"{'output':<12} {'kind':<8} {'bits':>4} {'known from':>22} {'unknown':>7}  value at end  result")
    failed = []
    data_unknown = []
    for name, entry in outputs.items():
        if entry["unknown"]:
            known = "never"
        else:
            known = f"{entry['known'] / 1000:.1f} ns ({cycles_after_release(entry['known']):+.0f} cyc)"
        bad = entry["unknown"] + entry["late"]
        if entry["kind"] == "control":
            verdict = "FAIL" if bad else "pass"
            if bad:
                failed.append(name)
        else:
            verdict = "reported"
            if bad:
                data_unknown.append(f"{name} {bad} of {entry['bits']}")
        print(f"{name:<12} {entry['kind']:<8} {entry['bits']:4d} {known:>22} {entry['unknown']:7d}  "
              f"{entry['values']:>12}  {verdict}")

    elapsed = time.time() - started
    control_bits = sum(entry["bits"] for entry in outputs.values() if entry["kind"] == "control")
    bad_bits = sum(entry["unknown"] + entry["late"] for entry in outputs.values() if entry["kind"] == "control")
    if data_unknown:
        print(f"Data outputs unknown after the check start: {', '.join(data_unknown)}")
    verdict = "FAIL" if failed else "PASS"
    print(f"XCHECK {verdict}: {control_bits - bad_bits} of {control_bits} control bits known from "
          f"{args.settle} core cycles after reset to the end of {args.cycles}, "
          f"{len(data_unknown)} data outputs with unknown bits, {elapsed:.0f} s"
          + (f"; unknown: {', '.join(failed)}" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
