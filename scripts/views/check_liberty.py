#!/usr/bin/env python3
"""Usage: check_liberty.py LATE_LIBERTY EARLY_LIBERTY BLOCK_SDC BLOCK_PORTS WORK"""
import math
import os
import re
import subprocess
import sys

# The late model is read for setup and the early one for hold. Neither may show more slack than
# the block does. Their input checks are the block's own margins and their output arcs are
# fitted to the block's arrivals at its own port loads, so only print rounding (below 0.01 ps)
# should make them less optimistic than the block, and 0.5 ps bounds that. The resets are
# bounded by a maximum delay that ignores clock latency, which a model cannot carry, and are
# not compared.
OPTIMISM_PS = 1.0
PESSIMISM_PS = 0.5
SKIPPED = {"clk", "ring_clk", "rst_n", "ring_rst_n"}


def fail(message):
    print(f"LIBERTY CHECK FAIL: {message}")
    sys.exit(1)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return math.inf
    return math.inf if abs(value) > 1e20 else value


def read_ports(lines):
    slacks = {}
    references = {}
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "port":
            slacks[words[1]] = (number(words[2]), number(words[3]))
        elif len(words) == 4 and words[0] == "reference":
            references[words[1]] = (float(words[2]), float(words[3]))
    return slacks, references


# WRAPPER
# One instance of the model under a top whose ports carry the block's names, so that the
# block's own constraints apply to it unchanged.
def wrapper(liberty_text):
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", liberty_text)
    if not cell:
        raise ValueError("no cell in the Liberty file")
    buses = {}
    directions = {}
    pins = {}
    for name, direction in re.findall(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", liberty_text):
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        directions[base] = direction
        pins[name] = direction
        if match:
            buses.setdefault(base, set()).add(int(match.group(2)))
    if not directions:
        raise ValueError("no pins in the Liberty file")
    lines = [f"module lichen_eq_top ({', '.join(sorted(directions))});"]
    for base in sorted(directions):
        width = f"[{max(buses[base])}:{min(buses[base])}] " if base in buses else ""
        lines.append(f"  {directions[base]} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(directions))
    lines.append(f"  {cell.group(1)} block ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", cell.group(1), pins


# BUDGETS
# The block's constraints as its own session resolved them. A budget that counts from a
# reference register's clock pin is moved onto the ideal clock by that pin's arrival, because
# the model's arcs start at the clock port. Derates, clock propagation and anything naming
# the block's inner cells or pins stay behind.
def budgets(sdc_text, references):
    kept = []
    for command in re.sub(r"\\\n\s*", " ", sdc_text).splitlines():
        command = command.strip()
        if not command or command.startswith("#") or command.startswith("current_design"):
            continue
        verb = command.split()[0]
        if verb in ("set_timing_derate", "set_driving_cell"):
            continue
        reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", command)
        if reference:
            pin = reference.group(1)
            if pin not in references:
                raise ValueError(f"no arrival for the reference pin {pin}")
            late, early = references[pin]
            words = command.split()
            value = float(words[1])
            if verb == "set_input_delay":
                value += late if "-max" in words else early
            elif verb == "set_output_delay":
                value -= late if "-max" in words else early
            else:
                raise ValueError(f"reference pin on {verb}")
            command = f"{verb} {value:.4f} " + " ".join(words[2:])
            command = command.replace(reference.group(0), "")
        if re.search(r"get_(cells|pins|nets|lib_cells)", command):
            continue
        kept.append(command)
    return "\n".join(kept) + "\n"


def model_slacks(liberty, late, early, constraints, work, name):
    verilog, cell, pins = wrapper(liberty)
    paths = {kind: os.path.join(work, f"{name}.{kind}") for kind in ("v", "sdc", "log")}
    with open(paths["v"], "w") as handle:
        handle.write(verilog)
    with open(paths["sdc"], "w") as handle:
        handle.write(constraints)
    environment = dict(os.environ, CHECK_LATE=late, CHECK_EARLY=early, CHECK_WRAPPER=paths["v"], CHECK_BUDGETS=paths["sdc"])
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_ports.tcl")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"sta did not run: {error}")
    with open(paths["log"], "w") as handle:
        handle.write(run.stdout + run.stderr)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("Error")]
    slacks, _ = read_ports(run.stdout.splitlines())
    if run.returncode != 0 or errors or not slacks:
        fail(f"sta on the models failed (exit {run.returncode}): {' '.join(errors[:3])}, see {paths['log']}")
    return cell, pins, slacks


def main():
    if len(sys.argv) != 6:
        fail(__doc__)
    late, early, block_sdc, block_ports, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    try:
        texts = {}
        for side, path in (("late", late), ("early", early)):
            with open(path) as handle:
                texts[side] = handle.read()
        with open(block_ports) as handle:
            block_slacks, references = read_ports(handle)
        with open(block_sdc) as handle:
            constraints = budgets(handle.read(), references)
    except (OSError, ValueError) as error:
        fail(str(error))
    if not block_slacks or not references:
        fail(f"{block_ports} holds no port slacks or no reference arrivals")

    # MODEL TIMING
    # The pair is read as the chip reads it, the late model for max and the early one for min.
    try:
        cell, pins, slacks = model_slacks(texts["late"], late, early, constraints, work, "pair")
        if wrapper(texts["early"])[1:] != (cell, pins):
            raise ValueError("the early and late models differ in cell or pins")
    except ValueError as error:
        fail(str(error))

    # COMPARISON
    differences = []
    compared = 0
    worst = {"setup": [0.0, 0.0], "hold": [0.0, 0.0]}
    for port in sorted(block_slacks):
        if port in SKIPPED:
            continue
        if port not in slacks or pins.get(port) not in ("input", "output"):
            differences.append(f"{port}: not a signal pin of the models")
            continue
        for index, check in enumerate(("setup", "hold")):
            block = block_slacks[port][index]
            model = slacks[port][index]
            if math.isinf(block) and math.isinf(model):
                continue
            if math.isinf(block) or math.isinf(model):
                differences.append(f"{port} {check}: slack {block} in the block, {model} from the models")
                continue
            compared += 1
            difference = model - block
            worst[check][0] = max(worst[check][0], difference)
            worst[check][1] = min(worst[check][1], difference)
            if difference > OPTIMISM_PS:
                differences.append(f"{port} {check}: slack {block:.1f} ps in the block, {model:.1f} ps from the "
                                   f"{'late' if check == 'setup' else 'early'} model, optimistic by {difference:.1f} ps")
            elif difference < -PESSIMISM_PS:
                differences.append(f"{port} {check}: slack {block:.1f} ps in the block, {model:.1f} ps from the "
                                   f"{'late' if check == 'setup' else 'early'} model, pessimistic by {-difference:.1f} ps")
    for line in differences[:20]:
        print(line)
    name = os.path.basename(late).replace("_late.lib", "")
    if differences or compared == 0:
        fail(f"{len(differences)} of {compared} port slacks out of bounds, {name}")
    print(f"LIBERTY CHECK PASS: {name}, cell {cell}, {compared} port slacks within +{OPTIMISM_PS:.1f}/-{PESSIMISM_PS:.1f} ps, "
          f"setup {worst['setup'][1]:+.2f} to {worst['setup'][0]:+.2f} ps, hold {worst['hold'][1]:+.2f} to {worst['hold'][0]:+.2f} ps")


if __name__ == "__main__":
    main()
