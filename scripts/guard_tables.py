#!/usr/bin/env python3
"""Guard band of the threshold swap: the flow's timer, sign-off and flat
timing on the same endpoints of release 1.3's layouts.

  guard_tables.py lists  --dir DIR --top-netlist dpc_top.v
  guard_tables.py tables --dir DIR

DIR/compare/LEVEL.MODE.tsv are the tables of scripts/compare_slack.tcl, one
for each level and mode, which hold sign-off's and the flow's slack of each
endpoint. 'lists' writes DIR/flat/MODE.CORNER.list, the endpoints for flat
timing: the top's as they are and the tile's under every tile instance of the
top. 'tables' reads those and DIR/flat/MODE.CORNER.endpoints.tsv, the dump of
scripts/flat_timing.tcl, and prints the comparison by level, mode, check and
corner, the tile's port paths, and the width of the swap's window above the
worst endpoint for each mode, corner and check.

Every line of every table must parse, and every listed endpoint must be found
in flat timing; otherwise the script stops with exit 1. An endpoint that
flat timing finds but that no path reaches (a tile pin that drives nothing at
the top) has no flat value, and the tables count it out by name.
"""
import argparse
import math
import os
import re
import sys

LEVELS = {"dpc_tile": ("func", "shift"), "dpc_top": ("func", "shift", "capture")}
CHECKS = ("setup", "hold")
CORNERS = ("SS", "FF")
# The tile has no capture mode: its shift constraints hold in the top's
# capture mode too, but the tile's own SDC for shift is what it was timed by.
FLAT_MODE_OF_TILE = {"func": "func", "shift": "shift"}


class TableError(Exception):
    pass


def fail(message):
    print(f"guard: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number")


def read_table(path, expected):
    """Each row of a tab-separated table whose header is EXPECTED, as
    (where, fields), where is the file and line for messages."""
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != expected:
            raise TableError(f"{path}: header {header} is not {expected}")
        for number_, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number_}"
            if len(fields) != len(expected):
                raise TableError(f"{where}: {len(fields)} fields, not {len(expected)}")
            yield where, fields


def read_compare(path):
    """Rows of one compare table: (check, corner, endpoint, signoff, flow)."""
    rows = []
    expected = ["check", "corner", "endpoint", "signoff_ps", "flow_ps", "flow_minus_signoff_ps",
                "signoff_startpoint", "flow_startpoint"]
    for where, fields in read_table(path, expected):
        check, corner, endpoint, signoff, flow, _, signoff_start, flow_start = fields
        if check not in CHECKS or corner not in CORNERS:
            raise TableError(f"{where}: check '{check}' or corner '{corner}' unknown")
        rows.append({"check": check, "corner": corner, "endpoint": endpoint,
                     "signoff": number(signoff, where), "flow": number(flow, where),
                     "signoff_start": signoff_start, "flow_start": flow_start})
    if not rows:
        raise TableError(f"{path}: no rows")
    for check in CHECKS:
        for corner in CORNERS:
            if not any(r["check"] == check and r["corner"] == corner for r in rows):
                raise TableError(f"{path}: no {check} rows at {corner}")
    return rows


def read_flat(path):
    """Flat slack by endpoint name: {name: (kind, setup, hold)}."""
    table = {}
    expected = ["endpoint", "kind", "setup_ps", "hold_ps", "setup_startpoint", "hold_startpoint"]
    for where, fields in read_table(path, expected):
        name, kind, setup, hold = fields[:4]
        if kind not in ("end", "through", "missing"):
            raise TableError(f"{where}: kind '{kind}' unknown")
        table[name] = (kind, number(setup, where), number(hold, where))
    if not table:
        raise TableError(f"{path}: no rows")
    return table


def tile_instances(netlist):
    names = []
    pattern = re.compile(r"^\s*dpc_tile\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.append(match.group(1).lstrip("\\"))
    if not names:
        raise TableError(f"{netlist}: no instance of dpc_tile")
    return names


def compare_path(directory, level, mode):
    return os.path.join(directory, "compare", f"{level}.{mode}.tsv")


def flat_modes():
    return LEVELS["dpc_top"]


def write_lists(directory, netlist):
    instances = tile_instances(netlist)
    with open(os.path.join(directory, "flat", "instances.txt"), "w") as handle:
        handle.write("\n".join(instances) + "\n")
    for mode in flat_modes():
        for corner in CORNERS:
            names = []
            for row in read_compare(compare_path(directory, "dpc_top", mode)):
                if row["corner"] == corner:
                    names.append(row["endpoint"])
            tile_mode = {v: k for k, v in FLAT_MODE_OF_TILE.items()}.get(mode)
            if tile_mode:
                for row in read_compare(compare_path(directory, "dpc_tile", tile_mode)):
                    if row["corner"] == corner:
                        names.extend(f"{instance}/{row['endpoint']}" for instance in instances)
            unique = list(dict.fromkeys(names))
            path = os.path.join(directory, "flat", f"{mode}.{corner}.list")
            with open(path, "w") as handle:
                handle.write("\n".join(unique) + "\n")
            print(f"guard: {path}: {len(unique)} endpoints")


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(len(ordered) * fraction))]


def statistics(values):
    if not values:
        return ("-", "-", "-")
    return tuple(f"{v:.1f}" for v in (percentile(values, 0.5), percentile(values, 0.99), max(values)))


def flat_value(flat, name, check):
    entry = flat.get(name)
    if entry is None:
        raise TableError(f"{name}: not in flat timing's endpoint table")
    kind, setup, hold = entry
    if kind == "missing":
        raise TableError(f"{name}: flat timing found no such pin or port")
    return setup if check == "setup" else hold


def is_port(name):
    return name != "-" and "/" not in name


def tables(directory):
    instances = open(os.path.join(directory, "flat", "instances.txt")).read().split()
    flat = {}
    for mode in flat_modes():
        for corner in CORNERS:
            flat[mode, corner] = read_flat(os.path.join(directory, "flat", f"{mode}.{corner}.endpoints.tsv"))

    comparison = []
    windows = []
    ports = []
    no_flat = []
    for level, modes in LEVELS.items():
        for mode in modes:
            rows = read_compare(compare_path(directory, level, mode))
            flat_mode = FLAT_MODE_OF_TILE[mode] if level == "dpc_tile" else mode
            for check in CHECKS:
                for corner in CORNERS:
                    chosen = [r for r in rows if r["check"] == check and r["corner"] == corner]
                    timed = [r for r in chosen if r["flow"] is not None]
                    if len(timed) != len(chosen):
                        missing = [r["endpoint"] for r in chosen if r["flow"] is None]
                        raise TableError(f"{level} {mode} {check} {corner}: no flow path at {', '.join(missing[:5])}")
                    over_signoff = [r["flow"] - r["signoff"] for r in timed]
                    over_flat = []
                    port_rows = []
                    for r in timed:
                        if level == "dpc_tile":
                            values = [flat_value(flat[flat_mode, corner], f"{i}/{r['endpoint']}", check)
                                      for i in instances]
                            values = [v for v in values if v is not None]
                            value = min(values) if values else None
                        else:
                            value = flat_value(flat[flat_mode, corner], r["endpoint"], check)
                        if value is None:
                            no_flat.append(f"{level} {mode} {check} {corner} {r['endpoint']}")
                            continue
                        over_flat.append(r["flow"] - value)
                        if level == "dpc_tile" and (is_port(r["endpoint"]) or is_port(r["flow_start"])):
                            port_rows.append(r["flow"] - value)
                    worst_flow = min(r["flow"] for r in timed)
                    worst_signoff = min(r["signoff"] for r in timed)
                    offset = worst_flow - worst_signoff
                    # The window: the largest excess of the flow over sign-off on any
                    # endpoint, less that on the worst endpoints, less the 1 ps that
                    # the worst may lose, rounded up.
                    width = math.ceil(round(max(over_signoff) - offset - 1.0, 1))
                    comparison.append((level, mode, check, corner, len(timed), *statistics(over_signoff),
                                       len(over_flat), *statistics(over_flat)))
                    windows.append((level, mode, check, corner, f"{worst_flow:.1f}", f"{worst_signoff:.1f}",
                                    f"{offset:.1f}", f"{max(over_signoff):.1f}", f"{width}"))
                    if level == "dpc_tile":
                        ports.append((mode, check, corner, len(port_rows),
                                      f"{percentile(port_rows, 0.5):+.1f}" if port_rows else "-",
                                      f"{max(port_rows):+.1f}" if port_rows else "-"))

    def show(title, header, rows):
        print(title)
        widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
        for row in [header] + rows:
            print("  " + "  ".join(str(x).rjust(w) for x, w in zip(row, widths)))
        print()

    show("Flow less sign-off and flow less flat timing (ps): median, 99th percentile, largest",
         ("level", "mode", "check", "corner", "endpoints", "median", "99th", "largest",
          "flat endpoints", "median", "99th", "largest"), comparison)
    show("Tile port paths, flow less flat timing (ps)",
         ("mode", "check", "corner", "port paths", "median", "largest"), ports)
    show("Window above the worst (ps): flow's worst, sign-off's worst, their difference, "
         "largest flow less sign-off, window",
         ("level", "mode", "check", "corner", "flow worst", "sign-off worst", "difference",
          "largest", "window"), windows)
    print(f"Endpoints with no flat value: {len(no_flat)}")
    for line in no_flat:
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=("lists", "tables"))
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top-netlist")
    args = parser.parse_args()
    try:
        if args.step == "lists":
            if not args.top_netlist:
                fail("lists needs --top-netlist")
            os.makedirs(os.path.join(args.dir, "flat"), exist_ok=True)
            write_lists(args.dir, args.top_netlist)
        else:
            tables(args.dir)
    except (OSError, TableError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
