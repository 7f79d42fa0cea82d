import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SLICE_TOML = "signoff/mrg_slice.toml"
SLICE_SDC = "constraints/mrg_slice_func.sdc"
INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SLACK_COLUMNS = ["func_SS_setup_ps", "func_SS_hold_ps", "func_FF_hold_ps"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_file(revision, path):
    if revision is None:
        return Path(path).read_text()
    result = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True, text=True)
    if result.returncode:
        fail(f"git show {revision}:{path}: {result.stderr.strip()}")
    return result.stdout


# BUDGETS FROM THE SIGN-OFF CONFIGURATION
# The "*" entry gives each key, and the first later entry whose name and
# modes match a port overrides it, as sign-off reads [[timing.port]].
def name_pattern(name):
    return re.compile("^" + re.escape(name).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def port_entries(text):
    entries = tomllib.loads(text).get("timing", {}).get("port", [])
    if not entries:
        fail("no [[timing.port]] entries")
    return entries


def budget(entries, port, key, mode="func"):
    value = None
    for entry in entries:
        if mode not in entry.get("modes", [mode]) or key not in entry:
            continue
        if entry["name"] == "*":
            if value is None:
                value = entry[key]
            continue
        if name_pattern(entry["name"]).match(port):
            return entry[key]
    if value is None:
        fail(f"no {key} budget for {port}")
    return value


# RESET BOUNDS FROM THE SDC
# A port bounded by set_max_delay -from the port is shown by that bound,
# from the pin or from the mean register arrival as its input delay says.
def reset_bounds(text):
    bounds = {}
    for value, port in re.findall(r"^set_max_delay\s+(\d+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+(\w+)\]",
                                  text, re.M):
        delays = re.findall(rf"^set_input_delay\s+(.*)\[get_ports\s+{port}\]", text, re.M)
        if len(delays) != 1:
            fail(f"{len(delays)} input delays on {port} in the SDC")
        reference = "mean" if "{*}$" in delays[0] else "pin"
        bounds[port] = f"{value} from {reference}"
    return bounds


def format_budget(pair):
    return " / ".join(f"{round(value * 1000):d}" for value in pair)


# FLAT SLACK
def read_slack(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    comments = [line.lstrip("# ").strip() for line in lines if line.startswith("#")]
    rows = [line.split("\t") for line in lines if not line.startswith("#")]
    if not rows:
        fail(f"{path} has no rows")
    header = rows[0]
    for column in ["port", "instance", "direction"] + SLACK_COLUMNS:
        if column not in header:
            fail(f"{path} has no column {column}")
    table = {}
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"cannot read '{chr(9).join(row)}' in {path}")
        fields = dict(zip(header, row))
        table[(fields["port"], fields["instance"])] = fields
    return comments, table


def number(text):
    try:
        return float(text)
    except ValueError:
        if text in ("none", "clock"):
            return None
        fail(f"slack '{text}' is not a number")


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def split_port(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def group_label(name, bits):
    bits = sorted(bit for bit in bits if bit is not None)
    if not bits:
        return name
    if len(bits) == 1:
        return f"{name}[{bits[0]}]"
    if bits != list(range(bits[0], bits[-1] + 1)):
        fail(f"{name} bits {bits} are not one range")
    return f"{name}[{bits[-1]}:{bits[0]}]"


def rst_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="git revision of the budgets before the rebudget")
    parser.add_argument("--output", required=True)
    parser.add_argument("ports", nargs="+", help="flat timing tables of slice ports")
    arguments = parser.parse_args()

    budgets = {
        "before": (port_entries(read_file(arguments.before, SLICE_TOML)),
                   reset_bounds(read_file(arguments.before, SLICE_SDC))),
        "after": (port_entries(read_file(None, SLICE_TOML)), reset_bounds(read_file(None, SLICE_SDC))),
    }

    lines = [
        f".. Generated by scripts/budget_table.py. Budgets before: {SLICE_TOML} and {SLICE_SDC}",
        f"   at {arguments.before}. After: the same files in the working tree. Slack from",
        "   " + ", ".join(arguments.ports) + ".",
        "",
    ]
    for path in arguments.ports:
        comments, table = read_slack(path)

        # PORT GROUPS
        # Bits of one bus share a group while their budgets agree.
        groups = {}
        order = []
        for (port, instance), fields in table.items():
            if fields["func_SS_setup_ps"] == "clock":
                continue
            name, bit = split_port(port)
            key = "input_ns" if fields["direction"] == "input" else "output_ns"
            cells = []
            for side in ("before", "after"):
                entries, bounds = budgets[side]
                cells.append(bounds[port] if port in bounds else format_budget(budget(entries, port, key)))
            group = (name, *cells)
            if group not in groups:
                groups[group] = {"bits": set(), "slack": {}}
                order.append(group)
            groups[group]["bits"].add(bit)
            setup = number(fields["func_SS_setup_ps"])
            hold = worst([number(fields["func_SS_hold_ps"]), number(fields["func_FF_hold_ps"])])
            groups[group]["slack"].setdefault(instance, []).append((setup, hold))

        rows = []
        for group in order:
            name, before, after = group
            cells = [f"``{group_label(name, groups[group]['bits'])}``", before, after]
            for instance in INSTANCES:
                if instance not in groups[group]["slack"]:
                    fail(f"{path} has no {instance} row for {name}")
                pairs = groups[group]["slack"][instance]
                setup = worst([pair[0] for pair in pairs])
                hold = worst([pair[1] for pair in pairs])
                if setup is None and hold is None:
                    cells.append("untimed")
                else:
                    cells.append(" / ".join("untimed" if value is None else f"{value:.1f}" for value in (setup, hold)))
            rows.append(cells)
        rows.sort(key=lambda row: order_key(row[0]))

        lines.append(f".. From {path}: {comments[0]}" if comments else f".. From {path}.")
        lines.append("")
        header = ["ports", "before min/max", "after min/max"] + [f"``{instance}``" for instance in INSTANCES]
        lines += rst_table(header, rows)
        lines.append("")

    Path(arguments.output).write_text("\n".join(lines))
    print("\n".join(lines))


# Lanes, link, ring, scan and resets, as the constraints note lists them.
def order_key(label):
    name = label.strip("`").split("[")[0]
    ranking = ["lane_event", "lane_valid", "lane_credit", "out_valid", "out_event", "out_credit", "ring_in", "ring_out",
               "scan_in", "scan_out", "scan_en", "rst_n", "ring_rst_n"]
    return (ranking.index(name) if name in ranking else len(ranking), label)


if __name__ == "__main__":
    main()
