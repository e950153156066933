import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"POWER TABLE FAIL: {message}")
    sys.exit(1)


arguments = sys.argv[1:]
map_path = None
if len(arguments) == 3 and arguments[1] == "--units":
    map_path = Path(arguments[2])
    arguments = arguments[:1]
if len(arguments) != 1:
    fail("usage: python3 scripts/power_table.py SIGNOFF_LEVEL_DIR [--units MAP]")
level = Path(arguments[0])
root = Path(__file__).resolve().parent.parent
tolerance_mw = 0.01

# SIGN-OFF FIGURES
figure_names = {
    "registers": "sequential_power_mw",
    "clock network": "clock_power_mw",
    "logic": "combinational_power_mw",
    "macros": "macro_power_mw",
    "total": "power_mw",
}
try:
    figures = json.loads((level / "report.json").read_text())["figures"]
except (OSError, ValueError, KeyError) as error:
    fail(f"no figures in {level / 'report.json'} ({error})")
missing = [name for name in figure_names.values() if not isinstance(figures.get(name), (int, float))]
if missing:
    fail(f"report.json has no {', '.join(missing)}")

# GROUPS
# Every line that starts with GROUP must parse, and the run must have finished.
clocks_log = level / "power" / "clocks.log"
try:
    log_lines = clocks_log.read_text().splitlines()
except OSError as error:
    fail(f"cannot read {clocks_log} ({error})")
group_names = {"sequential": "registers", "clock": "clock network"}
listed = defaultdict(set)
for number, line in enumerate(log_lines, 1):
    if not line.startswith("GROUP"):
        continue
    fields = line.split()
    if len(fields) != 3 or fields[1] not in group_names:
        fail(f"{clocks_log}:{number} cannot be parsed: {line}")
    listed[fields[2]].add(group_names[fields[1]])
if "SCRIPT FINISHED" not in log_lines:
    fail(f"{clocks_log} does not end with SCRIPT FINISHED")
if not listed:
    fail(f"{clocks_log} has no GROUP lines")

# MACRO ESTIMATES
# Sign-off adds power.macro_mw of the configuration to each macro instance on top of its Liberty power.
config = root / "signoff" / "lichen_eq.toml"
try:
    settings = tomllib.loads(config.read_text())
    includes = settings.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = tomllib.loads((root / include).read_text())
        for key, value in included.items():
            if isinstance(value, dict) and isinstance(settings.get(key), dict):
                settings[key] = {**value, **settings[key]}
            else:
                settings.setdefault(key, value)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read the sign-off configuration {config} ({error})")
macro_mw = settings.get("power", {}).get("macro_mw", {})

# UNIT MAP
# Release 1.0.1 and older netlists name synthesized cells without their unit (_123_). The map
# gives the unit of each such cell, from scripts/unit_map.py.
unit_map = {}
if map_path:
    try:
        map_lines = map_path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {map_path} ({error})")
    for number, line in enumerate(map_lines, 1):
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"u_[^.]+|top", fields[1]):
            fail(f"{map_path}:{number} cannot be parsed: {line}")
        if fields[0] in unit_map:
            fail(f"{map_path}:{number} lists {fields[0]} a second time")
        unit_map[fields[0]] = fields[1]
    if not unit_map:
        fail(f"{map_path} is empty")

# INSTANCE POWER
table = level / "power" / "instances.tsv"
columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
try:
    rows = table.read_text().splitlines()
except OSError as error:
    fail(f"cannot read {table} ({error})")
if not rows:
    fail(f"{table} is empty")
header = rows[0].split("\t")
absent = [name for name in columns if name not in header]
if absent:
    fail(f"{table} has no column {', '.join(absent)}")
index = {name: header.index(name) for name in columns}

units = set()
named = {
    "synthesis": r"_\d+_",
    "placement": r"place\d+",
    "repair": r"(rebuffer|split|wire|load_slew|clone)\d+",
    "ports": r"(input|output)\d+",
    "clock tree": r"(clkbuf|clkload|clock_delay|clock_far|clock_split|delaybuf).*",
    "hold": r"hold\d+",
    "taps": r"(TAP_|PHY_EDGE_ROW_).*",
    "fillers, decaps": r"FILLER_.*",
    "other names": r".*",
}
power = defaultdict(float)
components = defaultdict(float)
seen = set()
liberty_macro_mw = 0.0
added_macro_mw = 0.0
mapped = 0
for number, line in enumerate(rows[1:], 2):
    fields = line.split("\t")
    if len(fields) != len(header):
        fail(f"{table}:{number} has {len(fields)} fields, not {len(header)}")
    instance = fields[index["instance"]]
    cell = fields[index["cell"]]
    try:
        values = {name: float(fields[index[name]]) for name in columns[2:]}
    except ValueError:
        fail(f"{table}:{number} cannot be parsed: {line}")
    if not instance or not cell or not all(math.isfinite(value) for value in values.values()):
        fail(f"{table}:{number} cannot be parsed: {line}")
    parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
    if not math.isclose(parts, values["total_w"], rel_tol=1e-6, abs_tol=1e-15):
        fail(f"{table}:{number} total_w is not the sum of its parts: {line}")
    if instance in seen:
        fail(f"{table}:{number} lists {instance} a second time")
    seen.add(instance)

    classes = listed.get(instance, set())
    milliwatts = 1e3 * values["total_w"]
    if "_ASAP7_75t_" not in cell:
        # The timer lists the SRAMs among the registers, but sign-off counts them as macros.
        group = "macros"
        liberty_macro_mw += milliwatts
        added_macro_mw += macro_mw.get(cell, 0.0)
        milliwatts += macro_mw.get(cell, 0.0)
    elif len(classes) > 1:
        fail(f"{instance} is in more than one group ({', '.join(sorted(classes))})")
    elif classes:
        group = next(iter(classes))
    elif re.match(r"(SDFH|DFF|ICG)", cell):
        fail(f"{instance} ({cell}) has no group in {clocks_log}")
    else:
        group = "logic"

    match = re.match(r"(u_[^.]+)\.", instance)
    if match:
        unit = match.group(1)
        units.add(unit)
    else:
        unit = next(label for label, pattern in named.items() if re.fullmatch(pattern, instance))
        # Cells that the flow added after synthesis keep their rows even if a name recurs.
        if unit in ("synthesis", "other names") and unit_map.get(instance, "top") != "top":
            unit = unit_map[instance]
            units.add(unit)
            mapped += 1
    power[unit, group] += milliwatts
    for name in columns[2:5]:
        components[name] += 1e3 * values[name]

unknown = sorted(set(listed) - seen)
if unknown:
    fail(f"{len(unknown)} instances of {clocks_log} have no power in {table}, first {unknown[0]}")

# TABLE
groups = ["registers", "clock network", "logic", "macros"]
flow_rows = [label for label in named if any(unit == label for unit, group in power)]
print(f"Power in mW of {level}, generated by scripts/power_table.py")
print()
print(f"{'unit':<18}" + "".join(f"{name:>15}" for name in groups + ["total"]))
sums = defaultdict(float)
for unit in sorted(units) + flow_rows:
    if unit == flow_rows[0]:
        print("no unit prefix")
    values = [power[unit, group] for group in groups]
    for group, value in zip(groups, values):
        sums[group] += value
    label = unit if unit in units else f"  {unit}"
    print(f"{label:<18}" + "".join(f"{value:>15.3f}" for value in values + [sum(values)]))
sums["total"] = sum(sums[group] for group in groups)
print(f"{'total':<18}" + "".join(f"{sums[name]:>15.3f}" for name in groups + ["total"]))
print(f"{'share':<18}" + "".join(f"{100 * sums[name] / sums['total']:>14.1f}%" for name in groups))
print(f"{'sign-off':<18}" + "".join(f"{figures[figure_names[name]]:>15.3f}" for name in groups + ["total"]))
print()
print(f"macros hold {liberty_macro_mw:.3f} mW from Liberty and {added_macro_mw:.3f} mW from power.macro_mw in the sign-off configuration")
print(f"internal {components['internal_w']:.3f}, switching {components['switching_w']:.3f}, leakage {components['leakage_w']:.3f} mW in instances.tsv")
if unit_map:
    # Placement's repair removes synthesized buffers (4,490 in release 1.0.1), so up to a tenth
    # of the map may have no instance.
    missing = sum(name not in seen for name in unit_map)
    print(f"{map_path} puts {mapped} instances without a unit prefix under a unit, and {missing} of its {len(unit_map)} entries ({100 * missing / len(unit_map):.2f}%) are not in instances.tsv")

# CHECK
errors = [
    f"{name} {sums[name]:.3f} mW against {figure_names[name]} {figures[figure_names[name]]:.3f} mW"
    for name in groups + ["total"]
    if abs(sums[name] - figures[figure_names[name]]) > tolerance_mw
]
if errors:
    fail("group sums differ from report.json by more than 0.01 mW: " + "; ".join(errors))
if unit_map and missing > 0.1 * len(unit_map):
    fail(f"{missing} of {len(unit_map)} entries of {map_path} are not in instances.tsv, more than 10%")
print(f"POWER TABLE PASS: every group sum within {tolerance_mw} mW of report.json")
