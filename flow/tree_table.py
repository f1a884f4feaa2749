#!/usr/bin/env python3
import sys

STATS = ["count", "min", "p1", "mean", "p99", "max"]
CORNERS = ["SS", "TT", "FF"]
ROWS = [
    ("clk", "registers_mid"), ("clk", "registers_late"), ("clk", "registers_early"),
    ("clk", "srams_mid"), ("clk", "srams_late"), ("clk", "srams_early"),
    ("ring_clk", "registers_mid"),
]
SPREADS = [("clk", "spread_mid"), ("clk", "spread_late"), ("clk", "spread_early"),
           ("ring_clk", "spread_mid")]
BLOCK = ["clock_buffers", "clock_gates", "hold_buffers", "clock_wire_um", "unclocked_sinks"]


class Bad(Exception):
    pass


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Bad(f"{path}: {error.strerror}")
    figures = {"units": {}}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        key = words[0]
        try:
            if key in ("corner",):
                figures["corner"] = words[1]
            elif key in ("database", "parasitics"):
                figures[key] = " ".join(words[1:])
            elif key in ("clk", "ring_clk") and words[1] == "unit":
                figures["units"][(key, words[2])] = (int(words[3]), float(words[4]))
            elif key in ("clk", "ring_clk") and words[1].startswith("spread_"):
                figures[(key, words[1])] = float(words[2])
            elif key in ("clk", "ring_clk"):
                values = words[2:]
                if len(values) != len(STATS):
                    raise ValueError
                figures[(key, words[1])] = dict(zip(STATS, [int(values[0])] + [float(v) for v in values[1:]]))
            elif key == "clock_nets":
                figures[key] = (int(words[1]), int(words[3]))
            elif key == "clock_wire_um":
                figures[key] = (float(words[1]), words[2])
            elif key in BLOCK:
                figures[key] = int(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Bad(f"{path}:{number}: unread line: {line}")
    needed = ["corner", "database", "parasitics", "clock_nets"] + ROWS + SPREADS + BLOCK
    for key in needed:
        if key not in figures:
            raise Bad(f"{path}: figure {key} is missing")
    if not figures["units"]:
        raise Bad(f"{path}: no unit means")
    return figures


def main(paths):
    if len(paths) != 3:
        raise Bad("three files are needed, SS, TT and FF")
    corners = {}
    for path in paths:
        figures = read(path)
        corners[figures["corner"]] = figures
    if sorted(corners) != sorted(CORNERS):
        raise Bad(f"corners read: {sorted(corners)}, needed SS, TT and FF")
    databases = {corners[c]["database"] for c in CORNERS}
    if len(databases) != 1:
        raise Bad("the corners were measured on different databases")
    out = []
    first = corners["SS"]
    out.append(f"database {first['database']}")
    for c in CORNERS:
        out.append(f"parasitics {c}: {corners[c]['parasitics']}")
    out.append("")
    out.append("arrivals in ps: count, min, 1st percentile, mean, 99th percentile, max")
    out.append(f"{'clock':9s} {'sinks':16s} {'corner':6s} " + " ".join(f"{s:>7s}" for s in STATS))
    for row in ROWS:
        for c in CORNERS:
            s = corners[c][row]
            out.append(f"{row[0]:9s} {row[1]:16s} {c:6s} {s['count']:7d} "
                       + " ".join(f"{s[k]:7.1f}" for k in STATS[1:]))
    out.append("")
    out.append("spread in ps (max less min over registers and SRAM clock pins)")
    for row in SPREADS:
        out.append(f"{row[0]:9s} {row[1]:16s} " + " ".join(f"{c} {corners[c][row]:6.1f}" for c in CORNERS))
    out.append("")
    out.append("mean mid arrival by unit in ps")
    units = sorted(set().union(*[corners[c]["units"].keys() for c in CORNERS]))
    for unit in units:
        cells = []
        for c in CORNERS:
            if unit not in corners[c]["units"]:
                raise Bad(f"unit {unit} missing at {c}")
            count, mean = corners[c]["units"][unit]
            cells.append(f"{c} {mean:6.1f}")
        out.append(f"{unit[0]:9s} {unit[1]:16s} {count:6d}  " + " ".join(cells))
    out.append("")
    for key in BLOCK:
        values = {c: corners[c][key] for c in CORNERS}
        if key == "clock_wire_um":
            out.append(f"{key} {values['SS'][0]:.1f} ({values['SS'][1]})")
        else:
            out.append(f"{key} {values['SS']}")
    nets, routed = first["clock_nets"]
    out.append(f"clock_nets {nets} (routed {routed})")
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Bad as error:
        print(f"tree_table: {error}", file=sys.stderr)
        sys.exit(1)
