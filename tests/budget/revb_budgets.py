"""Revision B's port budgets as the functional SDC states them: revb_budgets.py SDC.

The sign-off command holds the ce_ and rpt_ ports to the locked revision A
budgets even where revision B's tighter entries are given, so this check
holds the SDC's maximum port delays to revision B's budgets."""

import re
import sys

# Specification, I/O delay of revision B (ps)
BUDGETS = {
    ("set_input_delay", "$ce_inputs"): 490,
    ("set_output_delay", "[get_ports ce_ready]"): 490,
    ("set_input_delay", "[get_ports rpt_ready]"): 453,
    ("set_output_delay", "$rpt_outputs"): 453,
}

LINE = re.compile(r"^\s*(set_input_delay|set_output_delay)\s.*-max\s+([\d.]+)\s+(\S.*?)\s*$")


def main(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line)
            if match:
                key = (match.group(1), match.group(3))
                found.setdefault(key, []).append(float(match.group(2)))

    misses = []
    for (command, target), budget in BUDGETS.items():
        values = found.get((command, target), [])
        if len(values) != 1:
            misses.append(f"{command} -max on {target}: found {len(values)} times, expected once")
        elif values[0] < budget:
            misses.append(f"{command} -max on {target}: {values[0]:g} ps, below the budget of {budget} ps")
        else:
            print(f"{command} -max on {target}: {values[0]:g} ps (budget {budget} ps)")
    for line in misses:
        print(line)
    print(f"revb_budgets {'FAIL' if misses else 'PASS'}: {path}, {len(BUDGETS)} budgets, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
