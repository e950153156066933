#!/usr/bin/env python3
"""Usage: timing_models.py RAW_LIBERTY BLOCK_PORTS BLOCK_SDC CORNER MODE OUTPUT_FOLDER"""
import os
import re
import sys

CORNERS = {"slow": "SS (0.63 V, 100 C)", "fast": "FF (0.77 V, 0 C)"}
TABLE = re.compile(r'(cell_(rise|fall)\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\(")([^"]*)("\);)')


def fail(message):
    print(f"TIMING MODELS FAIL: {message}")
    sys.exit(1)


def read_block(path):
    arrivals = {}
    resets = []
    estimates = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "arrival" and len(words) == 6:
                latest = dict(zip(("rise", "fall"), map(float, words[2:4])))
                earliest = dict(zip(("rise", "fall"), map(float, words[4:6])))
                arrivals[words[1]] = {"late": latest, "early": earliest}
            elif words and words[0] == "reset" and len(words) == 5:
                resets.append((words[1], float(words[2]), float(words[3]), words[4]))
            elif words and words[0] == "estimate" and len(words) == 4:
                estimates.append(f"{words[1]} ({words[2]}, {words[3]})")
    return arrivals, resets, estimates


def port_loads(sdc_text):
    loads = {}
    for value, braced, bare in re.findall(r"set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", sdc_text):
        for name in (braced or bare).split():
            loads[name] = float(value)
    return loads


def interpolate(axis, values, load):
    if load <= axis[0]:
        low = 0
    elif load >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= load)
    fraction = (load - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def pin_blocks(text):
    starts = [match for match in re.finditer(r'\n    pin\("([^"]+)"\) \{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), match.start(), end


# FITTING
# The writer builds every clock-to-output table from the latest arrival at the port. Each table
# is moved so that at the port's own load it gives the block's latest arrival (late model) or
# earliest arrival (early model) for that output edge.
def fit(text, arrivals, loads, side):
    shifts = {}
    pieces = []
    position = 0
    for pin, start, end in pin_blocks(text):
        block = text[start:end]
        if "timing_type : rising_edge;" not in block:
            continue
        if pin not in arrivals:
            raise ValueError(f"no block arrival for the output {pin}")
        if pin not in loads:
            raise ValueError(f"no load for the output {pin} in the block constraints")

        # A reader adds the pin's own capacitance (its net inside the block) to the port load.
        capacitance = re.search(r"capacitance : ([\d.]+);", block)
        if not capacitance:
            raise ValueError(f"no capacitance for the output {pin}")
        load = loads[pin] + float(capacitance.group(1))

        def move(match):
            edge = match.group(2)
            axis = [float(value) for value in match.group(3).split(",")]
            values = [float(value) for value in match.group(4).split(",")]
            shift = arrivals[pin][side][edge] - interpolate(axis, values, load)
            shifts[(pin, edge)] = shift
            moved = ",".join(f"{value + shift:.5f}" for value in values)
            return f"{match.group(1)}{moved}{match.group(5)}"

        moved, count = TABLE.subn(move, block)
        if count != 2:
            raise ValueError(f"{pin}: {count} clock-to-output tables, expected 2")
        pieces.append(text[position:start])
        pieces.append(moved)
        position = end
    pieces.append(text[position:])
    if not shifts:
        raise ValueError("no clock-to-output arcs in the model")
    return "".join(pieces), shifts


def main():
    if len(sys.argv) != 7:
        fail(__doc__)
    raw, ports, sdc, corner, mode, folder = sys.argv[1:]
    try:
        with open(raw) as handle:
            text = handle.read()
        with open(sdc) as handle:
            loads = port_loads(handle.read())
        arrivals, resets, estimates = read_block(ports)
        if not arrivals or len(resets) != 2:
            raise ValueError(f"{ports} holds no output arrivals or not both resets")
        library = f"lichen_eq_{corner}_{mode}"
        for side, check in (("late", "setup"), ("early", "hold")):
            fitted, shifts = fit(text, arrivals, loads, side)
            fitted = fitted.replace(f"library ({library})", f"library ({library}_{side})", 1)
            if f"library ({library}_{side})" not in fitted:
                raise ValueError(f"library name {library} not found in {raw}")
            header = [
                f"/* lichen_eq at the {corner} corner, {CORNERS[corner]}, in mode {mode}: {side} model, read for {check} checks.",
                "   Generated by scripts/views/timing_models.py from write_timing_model and the block's own timing",
                "   of final.odb with its SPEF, in sessions with only this corner loaded.",
                "   Nominal delays: the block's 5% derate (10% on the macros) is not in the arcs.",
                f"   Clock-to-output arcs give the block's {'latest' if side == 'late' else 'earliest'} arrival at each port's own load;",
                f"   fitting moved them by {min(shifts.values()):.1f} to {max(shifts.values()):.1f} ps.",
                "   Resets: no arc. The block bounds each reset pin to its synchronizer at 1800 ps, ignoring clock latency:",
            ]
            for port, arrival, slack, endpoint in resets:
                header.append(f"     {port}: {arrival:.1f} ps inside the block, to {endpoint}, {slack:.1f} ps left")
            header.append("   Estimate: the register files and SRAMs have only a typical timing view, used at every corner.")
            header.append("   Ports whose worst path meets one of them:")
            header.extend(f"     {entry}" for entry in estimates or ["none, every port's worst path runs through standard cells only."])
            header.append("   Port drivers are left out. The clock insertion delay is inside the arcs. */")
            target = os.path.join(folder, f"{library}_{side}.lib")
            with open(target, "w") as handle:
                handle.write("\n".join(header) + "\n" + fitted)
            print(f"{os.path.basename(target)}: {len(shifts) // 2} outputs, arcs moved by "
                  f"{min(shifts.values()):.1f} to {max(shifts.values()):.1f} ps")
    except (OSError, ValueError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
