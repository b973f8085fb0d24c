#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CLASSES = ("receive", "scan", "reset", "functional")
HOLD_TABLE = re.compile(r"^Iteration \| Resized \| Buffers \| Cloned Gates \|")
# A printed row comes every ten iterations, and an iteration has added at most two buffers in
# our logs, so a pass that restarts its count can hide up to 20 buffers behind its last row.
HIDDEN_PER_RESTART = 20
# The top's ECO counts its hold buffers in the database (flow/scripts/eco_route_slew.tcl), since its
# table counts fewer than it inserts; that count replaces the tables of its log.
DATABASE_COUNT = re.compile(r"^Hold buffers inserted: (\d+) \(new instances named hold and a number, counted in the database\)$")


class HoldError(Exception):
    pass


def read_raw(path, level):
    if not path.is_file():
        raise HoldError(f"the measurement is missing: {path}")
    raw = {"inputs": [], "classes": {}, "examples": {}, "ends": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        fields = line.split("\t")
        try:
            if ended:
                raise HoldError(f"{where}: text after END")
            if line == "END":
                ended = True
            elif fields[0] == "LEVEL" and len(fields) == 2:
                if fields[1] != level:
                    raise HoldError(f"{where}: the database holds {fields[1]}, not {level}")
            elif fields[0] == "INPUT" and len(fields) == 2:
                raw["inputs"].append(fields[1])
            elif fields[0] in ("CELLS", "HOLD") and len(fields) == 3:
                raw[fields[0].lower()] = (int(fields[1]), float(fields[2]))
            elif fields[0] == "CLASS" and len(fields) == 4 and fields[1] in CLASSES:
                raw["classes"][fields[1]] = (int(fields[2]), float(fields[3]))
            elif fields[0] in ("MIXED", "RECEIVE_REGISTERS") and len(fields) == 2:
                raw[fields[0].lower()] = int(fields[1])
            elif fields[0] == "END_PIN" and len(fields) == 4 and fields[1] in CLASSES:
                raw["ends"].setdefault(fields[1], []).append((int(fields[3]), fields[2]))
            elif fields[0] == "EXAMPLE" and len(fields) == 3:
                raw["examples"].setdefault(fields[1], []).append(fields[2])
            else:
                raise HoldError(f"{where}: cannot read '{line}'")
        except ValueError:
            raise HoldError(f"{where}: cannot read '{line}'") from None
    if not ended:
        raise HoldError(f"{path}: no END line, so the session stopped early")
    for key in ("cells", "hold", "mixed", "receive_registers"):
        if key not in raw:
            raise HoldError(f"{path}: no {key.upper()} line")
    if set(raw["classes"]) != set(CLASSES):
        raise HoldError(f"{path}: classes {sorted(raw['classes'])}, expected {sorted(CLASSES)}")
    if raw["cells"][0] == 0 or raw["cells"][1] <= 0:
        raise HoldError(f"{path}: no standard cells")
    if sum(count for count, _ in raw["classes"].values()) != raw["hold"][0]:
        raise HoldError(f"{path}: the classes do not add up to the hold buffers")
    return raw


def log_count(folder):
    """Hold buffers that the resizer's tables count, and how often a pass restarted its count."""
    if not folder.is_dir():
        raise HoldError(f"the flow's logs are missing: {folder}")
    total = restarts = tables = reported = 0
    sources = []
    for log in sorted(folder.glob("*.log")):
        inside = False
        previous = last = None
        found = 0
        for line in log.read_text(errors="replace").splitlines():
            match = re.match(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers", line)
            if match:
                reported += int(match.group(1))
            if HOLD_TABLE.match(line):
                inside, previous, last = True, None, None
                tables += 1
                continue
            if not inside or set(line.strip()) <= {"-"}:
                continue
            cells = [cell.strip() for cell in line.split("|")]
            if len(cells) < 3:
                raise HoldError(f"{log}: cannot read the hold table row '{line}'")
            try:
                buffers = int(cells[2])
            except ValueError:
                raise HoldError(f"{log}: cannot read the hold table row '{line}'") from None
            if previous is not None and buffers < previous:
                total += previous
                found += previous
                restarts += 1
            previous = buffers
            if cells[0] == "final":
                total += buffers
                found += buffers
                inside = False
                last = buffers
        if inside:
            raise HoldError(f"{log}: a hold table without its final row")
        counted = [int(match.group(1)) for match in map(DATABASE_COUNT.match, log.read_text(errors="replace").splitlines()) if match]
        if counted:
            total += sum(counted) - found
            found = sum(counted)
        if found:
            sources.append(f"{log.name} {found:,}" + (" counted in the database" if counted else ""))
    if tables == 0:
        raise HoldError(f"{folder}: no hold repair table in the logs")
    return total, restarts, reported, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["siu_member", "siu_top"])
    parser.add_argument("--raw", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--limit", type=float, required=True, help="share of cell area, in percent")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    raw = read_raw(args.raw, args.level)
    logged, restarts, reported, sources = log_count(args.logs)
    cells, cell_area = raw["cells"]
    count, hold_area = raw["hold"]
    share = 100.0 * hold_area / cell_area

    lines = [f"Hold buffers of {args.level} ({args.run})", ""]
    lines += [f"input  {text}" for text in raw["inputs"]]
    lines.append(f"logs  {args.logs}")
    lines.append("")
    lines.append(f"{'class':<12}{'buffers':>9}{'area_um2':>11}{'of_cells_pct':>14}{'of_hold_pct':>13}")
    for name in CLASSES:
        number, area = raw["classes"][name]
        lines.append(f"{name:<12}{number:>9}{area:>11.2f}{100 * area / cell_area:>14.2f}"
                     f"{(100 * area / hold_area if hold_area else 0):>13.1f}")
    lines.append(f"{'all':<12}{count:>9}{hold_area:>11.2f}{share:>14.2f}{100.0:>13.1f}")
    lines.append("")
    lines.append(f"standard cells  {cells} cells, {cell_area:.2f} um2, fillers, taps, tie cells and macros left out")
    lines.append(f"buffers in more than one class  {raw['mixed']}, counted in the first of scan, reset, receive")
    lines.append(f"receive registers  {raw['receive_registers']}")
    for name in CLASSES:
        ends = sorted(raw["ends"].get(name, []), reverse=True)[:5]
        if ends:
            lines.append(f"ends of {name}  " + ", ".join(f"{kind} {number}" for number, kind in ends))
    for name in CLASSES:
        if name in raw["examples"]:
            lines.append(f"example {name}  {' '.join(raw['examples'][name])}")
    lines.append(f"flow logs  {logged} hold buffers in the resizer's tables ({', '.join(sources)}), "
                 f"{restarts} restarted counts; RSZ-0032 lines add up to {reported}")

    failures = []
    if not logged <= count <= logged + HIDDEN_PER_RESTART * restarts:
        failures.append(f"the database holds {count} hold buffers, the logs {logged} "
                        f"(at most {HIDDEN_PER_RESTART * restarts} more allowed for restarted counts)")
    if share >= args.limit:
        failures.append(f"hold buffers take {share:.2f}% of cell area, limit under {args.limit:g}%")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"HOLD BUFFERS {verdict} {args.level}: {share:.2f}% of cell area (under {args.limit:g}%), "
                 f"{count} buffers")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except HoldError as error:
        print(f"HOLD BUFFERS ERROR: {error}", file=sys.stderr)
        sys.exit(1)
