#!/usr/bin/env python3
"""Usage: damage.py FAULT INPUT OUTPUT [CHAINS]"""
import re
import sys


def pin_block(text, pin):
    start = text.index(f'pin("{pin}")')
    end = text.find("    pin(", start + 1)
    return start, end if end > 0 else len(text)


def shift_values(block, timing_type, amount):
    group = block.index(f"timing_type : {timing_type};")
    close = block.index("\n      }", group)
    shifted = re.sub(r'values\("([^"]*)"\)',
                     lambda match: 'values("' + ",".join(f"{float(value) + amount:.5f}" for value in match.group(1).split(",")) + '")',
                     block[group:close])
    return block[:group] + shifted + block[close:]


def main():
    fault, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()

    # ABSTRACT
    if fault == "lef_pin_missing":
        text = re.sub(r"  PIN smp_data\[3\]\n.*?  END smp_data\[3\]\n", "", text, flags=re.S)
    elif fault == "lef_pin_moved":
        start = text.index("  PIN llr_valid\n")
        match = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, start)
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        text = text[:match.start()] + f"RECT  {x0} {y0 - 1:.3f} {x1} {y1 - 1:.3f} ;" + text[match.end():]
    elif fault == "lef_size":
        text = re.sub(r"SIZE (\S+) BY", lambda match: f"SIZE {float(match.group(1)) + 0.432:.3f} BY", text)
    elif fault == "lef_keepout_covered":
        text = re.sub(r"(    LAYER M3 ;\n)(     RECT .*\n)+", lambda match: match.group(1) + "     RECT  0 0 199.152 153.36 ;\n", text)

    # CHAINS
    elif fault == "chains_length":
        text = re.sub(r"^(7 .*? )(\d+)(  )", lambda match: match.group(1) + str(int(match.group(2)) + 1) + match.group(3), text, flags=re.M)
    elif fault == "chains_clock":
        text = re.sub(r"^(15 +\S+ +\S+ +)ring_clk", r"\1clk     ", text, flags=re.M)
    elif fault == "netlist_cut":
        # The scan input of the last cell of chain 5 is tied low, so the chain ends one cell early.
        with open(sys.argv[4]) as handle:
            last = [line.split()[6] for line in handle if line.split()[0] == "5"][0]
        # an instance name is escaped in the netlist only when it holds special characters
        name = "\\" + last + " " if re.search(r"[^A-Za-z0-9_]", last) else " " + last + " ("
        start = text.index(name)
        end = text.index(";", start)
        statement = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
        text = text[:start] + statement + text[end:]

    # SPARE CELLS
    elif fault == "spares_view_moved":
        # The list puts spare_30_xor one site to the right of where the database has it.
        text = re.sub(r"^(spare_30_xor\t\S+\t)(\S+)", lambda match: match.group(1) + f"{float(match.group(2)) + 0.054:.3f}", text, flags=re.M)
    elif fault == "spares_view_dropped":
        text = re.sub(r"^spare_41_flop\t.*\n", "", text, flags=re.M)

    # TIMING MODEL
    elif fault == "liberty_setup":
        start, end = pin_block(text, "smp_data[3]")
        text = text[:start] + shift_values(text[start:end], "setup_rising", 50.0) + text[end:]
    elif fault == "liberty_output":
        start, end = pin_block(text, "llr_data[7]")
        text = text[:start] + shift_values(text[start:end], "rising_edge", 100.0) + text[end:]
    elif fault == "liberty_setup_optimistic":
        start, end = pin_block(text, "smp_data[3]")
        text = text[:start] + shift_values(text[start:end], "setup_rising", -3.0) + text[end:]
    elif fault == "liberty_hold_optimistic":
        start, end = pin_block(text, "llr_data[7]")
        text = text[:start] + shift_values(text[start:end], "rising_edge", 3.0) + text[end:]
    elif fault == "liberty_pin_missing":
        start, end = pin_block(text, "ring_sdi")
        text = text[:start] + text[end:]

    # CONSTRAINTS
    elif fault == "sdc_common_from_cwd":
        text, count = re.subn(r"^source .*lichen_eq_common\.sdc.*$", "source lichen_eq_common.sdc", text, flags=re.M)
        if count != 1:
            sys.exit("no source of the common part")
    else:
        sys.exit(f"unknown fault {fault}")

    with open(target, "w") as handle:
        handle.write(text)
    print(f"DAMAGED {fault}")


if __name__ == "__main__":
    main()
