"""Clock and link arrivals from one OpenROAD session a corner"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MEASURE = os.path.join(ROOT, "scripts/clock_arrivals.tcl")
CONDITIONS = {"SS": "SS, 0.63 V, 100 C", "FF": "FF, 0.77 V, 0 C"}


class Failure(Exception):
    pass


def arguments(description, limits):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--odb", required=True, help="routed or clock-tree database")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--spef", help="extracted parasitics of the database")
    source.add_argument("--estimate", action="store_true", help="estimate parasitics from placement instead")
    parser.add_argument("--out", required=True, help="folder for the report and the session logs")
    parser.add_argument("--threads", type=int, default=3)
    for name, default, text in limits:
        parser.add_argument("--" + name, type=float, default=default, help=f"{text} (default {default})")
    return parser.parse_args()


def measure(corner, options):
    """Run the measurement session at one corner and return its rows"""
    os.makedirs(options.out, exist_ok=True)
    table = os.path.abspath(os.path.join(options.out, f"arrivals_{corner.lower()}.tsv"))
    log = os.path.join(options.out, f"arrivals_{corner.lower()}.log")
    for path in (options.odb, options.spef):
        if path and not os.path.exists(path):
            raise Failure(f"no file {path}")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, WRP_CORNER=corner, WRP_ODB=os.path.abspath(options.odb),
                       WRP_SPEF=os.path.abspath(options.spef) if options.spef else "", WRP_ARRIVALS=table)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(options.threads), MEASURE]
    print(f"  {corner}: {' '.join(command)} > {log}", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        errors = [line.strip() for line in output if line.startswith(("ERROR", "[ERROR", "Error"))]
    if result.returncode != 0 or errors or not os.path.exists(table):
        raise Failure(f"{corner} session failed (exit {result.returncode}): {'; '.join(errors) or 'see ' + log}")
    return read_table(table)


def read_table(path):
    data = {"sinks": [], "lanes": [], "port": [], "link": [], "unclocked": [], "unchecked": []}
    with open(path) as rows:
        for row in rows:
            fields = row.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("corner", "database", "parasitics"):
                data[kind] = fields[1]
            elif kind in ("register", "macro", "lane", "port"):
                name, clock, transition, edge = fields[1:5]
                entry = {"kind": kind, "name": name, "clock": clock, "transition": transition, "edge": edge,
                         "early": float(fields[5]), "late": float(fields[6])}
                data["lanes" if kind == "lane" else "port" if kind == "port" else "sinks"].append(entry)
            elif kind == "link":
                name, lane, role, data_edge, clock_edge, offset = fields[1:7]
                data["link"].append({"name": name, "lane": int(lane), "role": role, "data": data_edge,
                                     "clock": clock_edge, "offset": float(offset)})
            elif kind == "unclocked":
                data["unclocked"].append(fields[1:])
            elif kind == "unchecked":
                data["unchecked"].append(fields[1:])
            else:
                raise Failure(f"unknown row '{kind}' in {path}")
    return data


def lane_clocks(data):
    """{lane: {edge: (early, late)}} of the lane clocks at their pins"""
    lanes = {}
    for entry in data["lanes"]:
        if entry["name"] != entry["clock"]:
            raise Failure(f"{entry['name']} carries {entry['clock']}")
        lane = int(entry["name"][-1])
        lanes.setdefault(lane, {})[entry["edge"]] = (entry["early"], entry["late"])
    for lane in range(3):
        if sorted(lanes.get(lane, {})) != ["fall", "rise"]:
            raise Failure(f"lnk_clk{lane} has no propagated rise and fall arrival at its pin")
    return lanes


def lane_spread(lanes):
    """Largest difference between lane clock pins, for the same edge and the same side"""
    spread = 0.0
    for edge in ("rise", "fall"):
        for side in (0, 1):
            times = [lanes[lane][edge][side] for lane in lanes]
            spread = max(spread, max(times) - min(times))
    return spread


def fail(name, message, folder):
    """Write the reason as the report, so a stale report can't stand in for this run"""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name + ".rpt"), "w") as report:
        report.write(f"{name}: no figures\n\nFAIL {message}\n")
    print(f"FAIL {message}")
    print(f"{name}: FAIL, {message}")
    sys.exit(1)
