import argparse
import re
import sys
from pathlib import Path

from budget_table import group_label, rst_table, split_port, worst

INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SETUP = "func_SS_setup_ps"
HOLD = "func_FF_hold_ps"
UNTIMED = ("none", "untimed")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# PORT TABLES
# One row for each port of each instance. A slack is a number, "clock" or
# untimed ("none" in the flat table, "untimed" in a view table).
def read_table(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    for column in ["port", "instance", "direction"]:
        if column not in header:
            fail(f"{path} has no column {column}")
    table = {}
    for line in lines[1:]:
        row = line.split("\t")
        if len(row) != len(header):
            fail(f"cannot read '{line}' in {path}")
        fields = dict(zip(header, row))
        key = (fields["port"], fields["instance"])
        if key in table:
            fail(f"{path} lists {key[1]}/{key[0]} twice")
        table[key] = fields
    return header, table


def value(text, where):
    if text == "clock":
        return "clock"
    if text in UNTIMED:
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"slack '{text}' of {where} is not a number")


# The view tables of one run are merged, each column taken from exactly one
# of them.
def merge_views(paths):
    merged = {}
    owner = {}
    pins = None
    for path in paths:
        header, table = read_table(path)
        if pins is not None and set(table) != pins:
            fail(f"{path} and {paths[0]} do not list the same pins")
        pins = set(table)
        for column in header[3:]:
            if column in owner:
                fail(f"column {column} is in both {owner[column]} and {path}")
            owner[column] = path
        for key, fields in table.items():
            merged.setdefault(key, {}).update(fields)
    for column in [SETUP, HOLD]:
        if column not in owner:
            fail(f"no view table has the column {column}")
    return merged


def text(number):
    return "untimed" if number is None else f"{number:.1f}"


def difference(view, flat):
    if view is None and flat is None:
        return "none"
    if view is None or flat is None:
        return "timed on one side"
    return f"{view - flat:+.1f}"


# Lanes, link, ring, scan and resets, as the constraints note lists them.
def order_key(name):
    ranking = ["lane_event", "lane_valid", "lane_credit", "out_valid", "out_event", "out_credit", "ring_in", "ring_out",
               "scan_in", "scan_out", "scan_en", "rst_n", "ring_rst_n"]
    return (ranking.index(name) if name in ranking else len(ranking), name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="flat timing table of slice ports")
    parser.add_argument("--largest", type=int, default=10, help="pins listed for each check")
    parser.add_argument("views", nargs="+", help="view tables of one run, SS and FF")
    arguments = parser.parse_args()

    flat_header, flat = read_table(arguments.flat)
    for column in [SETUP, HOLD]:
        if column not in flat_header:
            fail(f"{arguments.flat} has no column {column}")
    view = merge_views(arguments.views)
    for key in sorted(set(flat) ^ set(view)):
        side = arguments.flat if key in flat else " and ".join(arguments.views)
        fail(f"{key[1]}/{key[0]} is only in {side}")

    # PINS
    pins = []
    for key in sorted(flat):
        port, instance = key
        if instance not in INSTANCES:
            fail(f"unknown instance {instance}")
        if flat[key]["direction"] != view[key]["direction"]:
            fail(f"{instance}/{port} is an {flat[key]['direction']} in the flat table, not in the view's")
        values = {}
        for column in [SETUP, HOLD]:
            values[column] = (value(flat[key][column], f"{instance}/{port} in {arguments.flat}"),
                              value(view[key][column], f"{instance}/{port} in the view table"))
        clocks = [side == "clock" for pair in values.values() for side in pair]
        if any(clocks) and not all(clocks):
            fail(f"{instance}/{port} is a clock on one side only")
        if all(clocks):
            continue
        pins.append((port, instance, values))

    # GROUPS
    groups = {}
    for port, instance, values in pins:
        name, bit = split_port(port)
        group = groups.setdefault(name, {"bits": set(), "slack": {}})
        group["bits"].add(bit)
        group["slack"].setdefault(instance, []).append(values)

    rows = []
    for name in sorted(groups, key=order_key):
        group = groups[name]
        label = f"``{group_label(name, group['bits'])}``"
        for instance in INSTANCES:
            if instance not in group["slack"]:
                fail(f"no {instance} row for {name}")
            cells = [label, f"``{instance}``"]
            for column in [SETUP, HOLD]:
                flat_worst = worst([values[column][0] for values in group["slack"][instance]])
                view_worst = worst([values[column][1] for values in group["slack"][instance]])
                cells += [text(flat_worst), text(view_worst), difference(view_worst, flat_worst)]
            rows.append(cells)
            label = ""
    header = ["ports", "instance", "flat setup SS", "view setup SS", "difference", "flat hold FF", "view hold FF",
              "difference"]
    lines = [f".. Flat: {arguments.flat}. Views: {', '.join(arguments.views)}. Slack in ps, difference view - flat.", ""]
    lines += rst_table(header, rows)

    # LARGEST DIFFERENCES
    for column, check in [(SETUP, "setup at SS"), (HOLD, "hold at FF")]:
        found = []
        for port, instance, values in pins:
            flat_value, view_value = values[column]
            if flat_value is None or view_value is None:
                continue
            found.append((view_value - flat_value, port, instance, flat_value, view_value))
        found.sort(key=lambda entry: -abs(entry[0]))
        lines += ["", f"Largest differences, {check}:", ""]
        rows = [[f"``{instance}/{port}``", f"{flat_value:.1f}", f"{view_value:.1f}", f"{delta:+.1f}"]
                for delta, port, instance, flat_value, view_value in found[:arguments.largest]]
        lines += rst_table(["pin", "flat", "view", "difference"], rows)
        one_sided = [f"{instance}/{port}" for port, instance, values in pins
                     if (values[column][0] is None) != (values[column][1] is None)]
        if one_sided:
            lines += ["", f"Timed on one side only, {check}: {', '.join(one_sided)}"]

    print("\n".join(lines))


if __name__ == "__main__":
    main()
