#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"cannot read '{line}' in {path}")
        pin, kind, _corner, value = fields
        try:
            figures[(pin, kind)] = float(value)
        except ValueError:
            fail(f"no value in '{line}' in {path}")
    if not figures:
        fail(f"no figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--view-figures", required=True)
    parser.add_argument("--layout-figures", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--derate-pct", type=float, required=True)
    arguments = parser.parse_args()

    view = read_figures(arguments.view_figures)
    layout = read_figures(arguments.layout_figures)
    try:
        lines = open(arguments.liberty).read().split("\n")
    except OSError as error:
        fail(f"cannot read {arguments.liberty}: {error}")

    # ARCS
    # Setup and hold constraints take the difference as it is. The level
    # above derates clock-to-output again, so those take it over the late
    # derate. A view already more pessimistic than the layout is kept.
    kind_of = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
    groups = {"setup": "constraint", "hold": "constraint", "clock_to_output": "cell"}
    late = 1 + arguments.derate_pct / 100
    pin = None
    kind = None
    related = None
    group = None
    padded = {}
    skipped = set()
    output = []
    for number, line in enumerate(lines, 1):
        match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if match:
            pin = match.group(1)
            kind = None
        match = re.match(r'\s*related_pin : "(\w+)";', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            kind = kind_of.get(match.group(1))
        match = re.match(r"\s*(rise|fall)_(constraint|transition)\(|\s*cell_(rise|fall)\(", line)
        if match:
            group = "cell" if match.group(3) else match.group(2)
        if group and "values(" in line:
            this_group = group
            group = None
            if kind is None or groups[kind] != this_group:
                output.append(line)
                continue
            clock = "ring_clk" if pin.startswith("ring_") else "clk"
            if related != clock:
                skipped.add(f"{pin} {kind} from {related}")
                output.append(line)
                continue
            match = re.fullmatch(r'(\s*values\(")([-0-9.eE+, ]+)("\);)', line)
            if not match:
                fail(f"line {number}: only one-line tables are handled: {line.strip()}")
            key = (pin, kind)
            if key not in view or key not in layout:
                fail(f"{pin} has a {kind} arc but no figure on both sides")
            difference = max(layout[key] - view[key], 0.0)
            padded[key] = difference
            if kind == "clock_to_output":
                difference /= late
            numbers = [float(value) + difference for value in match.group(2).split(",")]
            line = match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)
        output.append(line)

    if not padded:
        fail(f"no setup or hold arc in {arguments.liberty}")
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(output))
    for kind in ("setup", "hold", "clock_to_output"):
        values = [value for (_, each), value in padded.items() if each == kind]
        if values:
            print(f"{kind}: {len(values)} pins, raised by {min(values):.1f} to {max(values):.1f} ps")
    for arc in sorted(skipped):
        print(f"as written: {arc}, timed from the other clock")


if __name__ == "__main__":
    main()
