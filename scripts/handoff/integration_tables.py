#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_buffers  # noqa: E402

LEVELS = ("siu_member", "siu_top")
SHARES = {"siu_member": (1.0, 8.0), "siu_top": (2.0, 10.0)}


class TableError(Exception):
    pass


def read_tsv(path, keys):
    if not path.is_file():
        raise TableError(f"missing input {path}")
    rows = defaultdict(list)
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "END":
        raise TableError(f"{path}: no END line, so the session stopped early")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] not in keys or len(fields) != keys[fields[0]]:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
        rows[fields[0]].append(fields[1:])
    return rows


def read_pins(path):
    rows = read_tsv(path, {"LEVEL": 2, "DIE": 5, "CORE": 5, "MACRO": 8, "PIN": 9})
    for key in ("LEVEL", "DIE", "CORE", "PIN"):
        if key not in rows:
            raise TableError(f"{path}: no {key} line")
    return rows


def read_schedule_file(path):
    if not path.is_file():
        raise TableError(f"missing input {path}")
    groups, reference = {}, {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "END":
        raise TableError(f"{path}: no END line, so the session stopped early")
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "GROUP" and len(fields) == 10:
            groups[fields[1]] = [float(value) for value in fields[2:6]]
        elif fields[0] == "REFERENCE" and len(fields) == 6:
            reference[fields[1]] = [float(value) for value in fields[2:]]
        elif not re.match(r"^(LEVEL|CORNER|INPUT) ", line):
            raise TableError(f"{path}: cannot read '{line}'")
    if not groups:
        raise TableError(f"{path}: no groups")
    return groups, reference


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def um(value):
    return f"{float(value):,.3f}"


def outline(pins, runs):
    rows = []
    for level in LEVELS:
        die = [float(value) for value in pins[level]["DIE"][0]]
        core = [float(value) for value in pins[level]["CORE"][0]]
        width, height = die[2] - die[0], die[3] - die[1]
        rows.append([f"``{level}``", f"{width:.3f} x {height:.3f}", f"{width * height:,.1f}",
                     f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}", runs[level]])
    lines = ["Die and core outlines, in um, as the final databases hold them:", ""]
    lines += table(["level", "die", "die area (um2)", "core", "run"], rows)
    partitions = [row for row in pins["siu_top"].get("MACRO", []) if row[1] == "siu_member"]
    if len(partitions) != 8:
        raise TableError(f"the top holds {len(partitions)} partitions, not 8")
    by_row = defaultdict(list)
    for name, _, orient, x0, y0, x1, y1 in partitions:
        by_row[float(y0)].append((float(x0), float(x1), name, orient))
    gaps = []
    rows = []
    for y0 in sorted(by_row, reverse=True):
        placed = sorted(by_row[y0])
        gaps += [right[0] - left[1] for left, right in zip(placed, placed[1:])]
        rows.append([", ".join(f"``{name}``" for _, _, name, _ in placed), placed[0][3], f"{y0:.3f}",
                     ", ".join(f"{x0:.3f}" for x0, _, _, _ in placed)])
    lines += ["", f"Partitions in the top ({runs['siu_top']}), with their lower left corners in um:", ""]
    lines += table(["partitions", "orientation", "y", "x"], rows)
    width = f"{min(gaps):.3f} um" if max(gaps) - min(gaps) < 0.001 else f"{min(gaps):.3f} to {max(gaps):.3f} um"
    lines += ["", f"The channels between neighbouring partitions are {width} wide."]
    return lines


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_map(pins, level, run):
    groups = defaultdict(list)
    for name, direction, use, edge, where, layer, x, y in pins[level]["PIN"]:
        if use in ("POWER", "GROUND"):
            continue
        if where != "edge":
            raise TableError(f"{level} pin {name} does not touch the die edge")
        position = float(x) if edge in "NS" else float(y)
        groups[(edge, bus(name))].append((position, layer, direction, name))
    rows = []
    order = {"W": 0, "N": 1, "E": 2, "S": 3}
    for (edge, name), entries in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(e[0] for e in item[1]))):
        positions = [entry[0] for entry in entries]
        layers = "/".join(sorted({entry[1] for entry in entries}))
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[entries[0][2]]
        span = f"{min(positions):.3f}" if len(entries) == 1 else f"{min(positions):.3f} to {max(positions):.3f}"
        rows.append([edge, f"``{name}``", direction, str(len(entries)), layers, span])
    axis = "x for the north and south edges, y for the west and east edges"
    lines = [f"Signal pins of ``{level}`` by edge, from its final database ({run}). Positions are pin "
             f"centres in um ({axis}), from the lower left corner of the die.", ""]
    lines += table(["edge", "pins", "dir", "bits", "layer", "position"], rows)
    return lines


def clocks(schedule, runs):
    rows = []
    levels = {"siu_member": "siu_member", "flat": "siu_top"}
    for view, level in levels.items():
        slow_groups, slow_reference = schedule[view]["slow"]
        fast_groups, fast_reference = schedule[view]["fast"]
        for clock in sorted(slow_reference, key=lambda name: (not name.startswith("core"), name)):
            latest = []
            for groups in (slow_groups, fast_groups):
                values = [values[2] for group, values in groups.items() if group.split("/")[1] == clock]
                latest.append(max(values))
            limit = "595" if clock == "core_clk" else "350"
            rows.append([f"``{level}``", f"``{clock}``", "0", limit, f"{latest[0]:.1f}", f"{latest[1]:.1f}",
                         runs[level] if view != "flat" else runs["flat"]])
    lines = ["Clock pins, with the arrival that each level expects at its pin (the tester's clock "
             "source), the insertion limit and the latest arrival at any sink, registers, clock gates "
             "and SRAMs included, in ps. The top's figures are taken with every partition expanded.", ""]
    lines += table(["level", "pin", "arrival", "limit", "latest SS", "latest FF", "run"], rows)
    return lines


def port_entries(schedule, runs, targets):
    slow_groups, _ = schedule["flat"]["slow"]
    fast_groups, _ = schedule["flat"]["fast"]
    rows = []
    for group in sorted(slow_groups):
        if not group.startswith("ports/"):
            continue
        _, clock, name = group.split("/")
        target = next((text for pattern, text in targets.items() if fnmatch.fnmatchcase(group, pattern)), None)
        if target is None:
            raise TableError(f"no outside arrival in the targets for {group}")
        slow, fast = slow_groups[group], fast_groups[group]
        rows.append([f"``{name}``", f"``{clock}``", str(int(slow[0])), target, f"{slow[3]:.1f}",
                     f"{slow[2] - slow[1]:.1f}", f"{fast[3]:.1f}"])
    lines = [f"Port registers of the skew schedule across the hierarchy ({runs['flat']}), mean latency "
             "and spread in ps:", ""]
    lines += table(["ports", "clock", "registers", "target", "SS mean", "SS spread", "FF mean"], rows)
    return lines


def hold_table(hold, runs):
    rows = []
    for level in LEVELS:
        raw = hold[level]
        cell_area = raw["cells"][1]
        shares = [100 * raw["classes"][name][1] / cell_area for name in hold_buffers.CLASSES]
        total = 100 * raw["hold"][1] / cell_area
        rows.append([f"``{level}``"] + [f"{share:.2f}" for share in shares] +
                    [f"{total:.2f}", f"under {SHARES[level][1]:g}", runs[level]])
    lines = ["Hold buffers by the paths they serve, as shares of the level's standard-cell area in %:", ""]
    lines += table(["level"] + list(hold_buffers.CLASSES) + ["all", "limit", "run"], rows)
    return lines


def power(signoff, pins, runs):
    rows = []
    for level in LEVELS:
        figures = signoff[level]["figures"]
        for key in ("power_mw", "ir_drop_pct", "ir_drop_mv"):
            if key not in figures:
                raise TableError(f"the {level} sign-off report has no figure {key}")
        supplies = defaultdict(lambda: [0, set()])
        for name, _, use, _, _, layer, _, _ in pins[level]["PIN"]:
            if use in ("POWER", "GROUND"):
                supplies[name][0] += 1
                supplies[name][1].add(layer)
        if not supplies:
            raise TableError(f"{level} has no supply pins")
        text = ", ".join(f"``{name}`` {count} on {'/'.join(sorted(layers))}"
                         for name, (count, layers) in sorted(supplies.items(), reverse=True))
        rows.append([f"``{level}``", text, f"{figures['power_mw']:.1f}",
                     f"{figures['ir_drop_pct']:.2f} ({figures['ir_drop_mv']:.1f} mV)",
                     f"{SHARES[level][0]:g}", runs[level]])
    lines = ["Supply pins (shapes), power of the bench's workload run at TT and the worst static drop "
             "from sign-off, with each level's share of the 3% for the rail:", ""]
    lines += table(["level", "supply pins", "power (mW)", "IR drop (%)", "share (%)", "run"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", type=Path, required=True, help="folder of LEVEL.tsv pin maps")
    parser.add_argument("--schedule", type=Path, required=True, help="the skew schedule's build folder")
    parser.add_argument("--hold", type=Path, required=True, help="the hold buffers' build folder")
    parser.add_argument("--member-signoff", type=Path, required=True)
    parser.add_argument("--top-signoff", type=Path, required=True)
    parser.add_argument("--targets", type=Path, default=Path(__file__).resolve().parents[1] / "schedule/targets.tsv")
    parser.add_argument("--member-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    runs = {"siu_member": args.member_run, "siu_top": args.top_run,
            "flat": f"{args.top_run} with the partition of {args.member_run}"}
    pins = {level: read_pins(args.pins / f"{level}.tsv") for level in LEVELS}
    for level in LEVELS:
        if pins[level]["LEVEL"][0][0] != level:
            raise TableError(f"{args.pins / (level + '.tsv')} holds {pins[level]['LEVEL'][0][0]}")
    schedule = {view: {corner: read_schedule_file(args.schedule / view / "raw" / f"{corner}.tsv")
                       for corner in ("slow", "fast")} for view in ("siu_member", "flat")}
    hold = {level: hold_buffers.read_raw(args.hold / f"{level}_raw.tsv", level) for level in LEVELS}
    signoff = {}
    for level, folder in (("siu_member", args.member_signoff), ("siu_top", args.top_signoff)):
        path = folder / "report.json"
        if not path.is_file():
            raise TableError(f"missing input {path}")
        report = json.loads(path.read_text())
        signoff[level] = {"figures": report.get("figures", {})}
    targets = {}
    for line in args.targets.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) == 8 and "flat" in fields[0].split(","):
            # An outside group is scheduled at the neighbours' arrival; a reference group by an
            # offset before the reference at SS and FF.
            if fields[2] == "outside":
                targets[fields[1]] = f"{fields[3]} ± {fields[5]}"
            elif fields[2] == "reference" and fields[1].startswith("ports/"):
                targets[fields[1]] = f"{fields[3]} / {fields[4]} early ± {fields[5]}"

    fragments = {
        "outline.rst": outline(pins, runs),
        "pins_siu_top.rst": pin_map(pins, "siu_top", runs["siu_top"]),
        "pins_siu_member.rst": pin_map(pins, "siu_member", runs["siu_member"]),
        "clocks.rst": clocks(schedule, runs),
        "port_schedule.rst": port_entries(schedule, runs, targets),
        "hold_buffers.rst": hold_table(hold, runs),
        "power.rst": power(signoff, pins, runs),
    }
    args.out.mkdir(parents=True, exist_ok=True)
    for name, lines in fragments.items():
        note = f".. Generated by scripts/handoff/integration_tables.py from the final databases of {runs['flat']}."
        (args.out / name).write_text("\n".join([note, ""] + lines) + "\n")
    print(f"integration tables: {len(fragments)} written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (TableError, hold_buffers.HoldError, ValueError, KeyError) as error:
        print(f"INTEGRATION TABLES ERROR: {error}", file=sys.stderr)
        sys.exit(1)
