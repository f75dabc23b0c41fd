"""core_clk tree and lane clocks at SS"""

import os
import sys

from clock_session import CONDITIONS, Failure, arguments, fail, lane_clocks, lane_spread, measure

NAME = "clock_tree"
LIMITS = [
    ("skew", 80.0, "core_clk skew over register and SRAM clock pins, ps"),
    ("insertion", 350.0, "core_clk insertion, ps"),
    ("lane-insertion", 420.0, "core_clk port to each lane clock pin, ps"),
    ("lane-spread", 150.0, "lane clocks against each other at the pins, ps"),
    ("link-lead-low", 40.0, "least lead of the link leaf on the mean register arrival, ps"),
    ("link-lead-high", 300.0, "most lead of the link leaf on the mean register arrival, ps"),
]
LINK = ("u_link.lnk_d", "u_link.lane_clock_q")
LINK_FLOPS = 21

options = arguments("Clock tree figures of the final database at SS", LIMITS)
os.makedirs(options.out, exist_ok=True)
report_path = os.path.join(options.out, NAME + ".rpt")
if os.path.exists(report_path):
    os.remove(report_path)
print(f"Clock tree of {options.odb} at {CONDITIONS['SS']}")
try:
    data = measure("SS", options)
    lanes = lane_clocks(data)
except Failure as error:
    fail(NAME, str(error), options.out)

# Sinks on core_clk
if data["unclocked"]:
    names = [fields[1] for fields in data["unclocked"]]
    fail(NAME, f"{len(names)} sink pins get no clock, so the tree can't be judged: {', '.join(names[:6])}", options.out)
sinks = {}
for entry in data["sinks"]:
    if entry["clock"] != "core_clk":
        continue
    early, late, kind = sinks.get(entry["name"], (entry["early"], entry["late"], entry["kind"]))
    sinks[entry["name"]] = (min(early, entry["early"]), max(late, entry["late"]), kind)
link = [name for name, times in sinks.items() if times[2] == "register" and name.startswith(LINK)]
registers = [name for name, times in sinks.items() if times[2] == "register" and not name.startswith(LINK)]
macros = [name for name, times in sinks.items() if times[2] == "macro"]
if not registers or not macros or len(link) != LINK_FLOPS:
    fail(NAME, f"core_clk reaches {len(registers)} register, {len(macros)} SRAM and {len(link)} link clock pins "
         f"({LINK_FLOPS} expected)", options.out)
print(f"  core_clk reaches {len(registers)} register, {len(macros)} SRAM and {len(link)} link clock pins")

# Skew and insertion
# Skew is taken within one side of the analysis (late against late, early against early), because the
# 5% derate between unrelated sinks is OCV, not tree imbalance; the spread across sides is reported too.
# The link leaf is tapped ahead of the tree on purpose, so it is judged by its lead instead.
early = {name: sinks[name][0] for name in registers + macros}
late = {name: sinks[name][1] for name in registers + macros}
link_late = [sinks[name][1] for name in link]
mean_register = sum(late[name] for name in registers) / len(registers)
lead = mean_register - sum(link_late) / len(link_late)
link_spread = max(link_late) - min(link_late)
skew_late = max(late.values()) - min(late.values())
skew_early = max(early.values()) - min(early.values())
skew = max(skew_late, skew_early)
insertion = max(late.values())
spread_ocv = max(late.values()) - min(early.values())
port = [entry["late"] for entry in data["port"] if entry["clock"] == "core_clk" and entry["edge"] == "rise"]
if not port:
    fail(NAME, "core_clk reaches no cell on its port net", options.out)
port_late = max(port)

# Lane clocks
lane_insertion = {lane: max(edges["rise"][1], edges["fall"][1]) for lane, edges in lanes.items()}
spread = lane_spread(lanes)

# Judge against the limits
misses = []
if skew > options.skew:
    misses.append(f"core_clk skew {skew:.1f} ps is over {options.skew:.0f} ps")
if insertion > options.insertion:
    misses.append(f"core_clk insertion {insertion:.1f} ps is over {options.insertion:.0f} ps")
for lane, value in sorted(lane_insertion.items()):
    if value > options.lane_insertion:
        misses.append(f"lnk_clk{lane} insertion {value:.1f} ps is over {options.lane_insertion:.0f} ps")
if spread > options.lane_spread:
    misses.append(f"lane clocks spread over {spread:.1f} ps, more than {options.lane_spread:.0f} ps")
if not options.link_lead_low <= lead <= options.link_lead_high:
    misses.append(f"link leaf leads the registers by {lead:.1f} ps, outside {options.link_lead_low:.0f} to "
                  f"{options.link_lead_high:.0f} ps")


def verdict(value, limit):
    return "pass" if value <= limit else "FAIL"


def row(label, value, limit):
    return f"{label:<44} {value:8.1f} {limit:8.0f}   {verdict(value, limit)}"


# Write the report
lines = [
    "Clock tree report, Helsingor-WRP",
    "",
    f"Database      {data['database']}",
    f"Corner        {CONDITIONS['SS']}, functional constraints, clocks propagated",
    f"Parasitics    {data['parasitics']}",
    "",
    "Latencies count from the core_clk edge at its port, so they include the BUFx4 driving cell that",
    f"the constraints put in front of the port ({port_late:.1f} ps late to the first cell). Each sink's",
    "rising-edge arrival is read early and late, with the constraints' 5% derates.",
]
if options.estimate:
    lines += ["", "NOTE: parasitics are estimated from placement, not extracted; these are not sign-off figures."]
lines += [
    "",
    f"{'figure':<44} {'ps':>8} {'limit':>8}",
    row("core_clk skew, late side", skew_late, options.skew),
    row("core_clk skew, early side", skew_early, options.skew),
    row("core_clk insertion (latest sink, late)", insertion, options.insertion),
]
for lane, value in sorted(lane_insertion.items()):
    lines.append(row(f"lnk_clk{lane} insertion (late, either edge)", value, options.lane_insertion))
lines.append(row("lane clocks against each other", spread, options.lane_spread))
lines.append(f"{'link leaf lead on the mean register arrival':<44} {lead:8.1f} "
             f"{options.link_lead_low:4.0f}-{options.link_lead_high:<3.0f}  "
             f"{'pass' if options.link_lead_low <= lead <= options.link_lead_high else 'FAIL'}")
lines += [
    "",
    f"Spread of core_clk arrivals from the earliest early to the latest late: {spread_ocv:.1f} ps (not judged).",
    "",
    "core_clk sinks",
    f"{'group':<16} {'pins':>6} {'early min':>10} {'early max':>10} {'late min':>10} {'late max':>10}",
]
for label, names in (("registers", registers), ("SRAM clocks", macros), ("link leaf", link)):
    lines.append(f"{label:<16} {len(names):6d} {min(sinks[n][0] for n in names):10.1f} "
                 f"{max(sinks[n][0] for n in names):10.1f} {min(sinks[n][1] for n in names):10.1f} "
                 f"{max(sinks[n][1] for n in names):10.1f}")
lines.append(f"Mean register arrival {mean_register:.1f} ps (late); link leaf spread {link_spread:.1f} ps.")
lines += ["", "Earliest and latest sinks (late arrival, ps)"]
ranked = sorted(late, key=late.get)
for name in ranked[:5] + ranked[-5:]:
    lines.append(f"  {late[name]:8.1f}  {name}")
lines += [
    "",
    "Lane clocks at their pins (ps)",
    f"{'pin':<10} {'rise early':>11} {'rise late':>11} {'fall early':>11} {'fall late':>11}",
]
for lane, edges in sorted(lanes.items()):
    lines.append(f"lnk_clk{lane:<3} {edges['rise'][0]:11.1f} {edges['rise'][1]:11.1f} {edges['fall'][0]:11.1f} {edges['fall'][1]:11.1f}")
other = sorted({entry["clock"] for entry in data["sinks"]} - {"core_clk"})
lines += ["", f"Sinks of other clocks, not judged here: {', '.join(other) or 'none'}."]

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"  report written to {report_path}")
for miss in misses:
    print(f"FAIL {miss}")
figures = (f"core_clk skew {skew:.1f} ps, insertion {insertion:.1f} ps, lanes {min(lane_insertion.values()):.1f} to "
           f"{max(lane_insertion.values()):.1f} ps, lane spread {spread:.1f} ps, link lead {lead:.1f} ps")
if options.estimate:
    figures += " (placement parasitics)"
print(f"{NAME}: {'FAIL' if misses else 'PASS'}, {figures}")
sys.exit(1 if misses else 0)
