#!/usr/bin/env python3
"""Power of one sign-off run, split by group of cells."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ["clock network", "registers", "combinational", "hold cells", "SRAMs", "partitions", "spare", "physical", "filler"]
CLASSES = {"logic", "scan link", "SRAM input hold", "other hold", "tree", "lockup", "spare", "physical", "filler", "macro"}
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


class Failure(Exception):
    pass


def tcl_words(line):
    words, at = [], 0
    while at < len(line):
        if line[at].isspace():
            at += 1
            continue
        if line[at] == "{":
            depth, start = 1, at + 1
            at += 1
            while at < len(line) and depth:
                if line[at] == "\\":
                    at += 1
                elif line[at] == "{":
                    depth += 1
                elif line[at] == "}":
                    depth -= 1
                at += 1
            if depth or (at < len(line) and not line[at].isspace()):
                raise ValueError("unbalanced braces")
            words.append(line[start:at - 1])
            continue
        if line[at] == '"':
            raise ValueError("quoted word")
        word = []
        while at < len(line) and not line[at].isspace():
            if line[at] in "{}\"":
                raise ValueError(f"'{line[at]}' inside a bare word")
            if line[at] == "\\":
                at += 1
                if at == len(line):
                    raise ValueError("trailing backslash")
            word.append(line[at])
            at += 1
        words.append("".join(word))
    return words


def read_classes(path):
    classes = {}
    with open(path) as cells:
        for number, line in enumerate(cells, 1):
            try:
                words = tcl_words(line.rstrip("\n"))
            except ValueError as error:
                raise Failure(f"{path} line {number}: {error}")
            if len(words) != 3 or words[1] not in CLASSES:
                raise Failure(f"{path} line {number}: not {{name class master}}: {line.strip()}")

            # OpenDB escapes brackets and slashes in hierarchical names, the timer's names carry none
            name = words[0].replace("\\", "")
            if name in classes:
                raise Failure(f"{path} line {number}: {name} is listed twice")
            classes[name] = (words[1], words[2])
    if not classes:
        raise Failure(f"{path} lists no instance")
    return classes


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", *COLUMNS]:
            raise Failure(f"{path}: header is not instance, cell, {', '.join(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                watts = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in watts):
                    raise ValueError("a power that is not finite")
            except ValueError as error:
                raise Failure(f"{path} line {number}: {error}: {line.strip()}")

            # the timer sums in single precision
            if abs(sum(watts[:3]) - watts[3]) > 1e-15 + 1e-6 * watts[3]:
                raise Failure(f"{path} line {number}: total is not internal + switching + leakage: {line.strip()}")
            if fields[0] in instances:
                raise Failure(f"{path} line {number}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], watts)
    return instances


def macro_figures(path):
    """power.macro_mw of a sign-off configuration and of the files it includes."""
    figures, pending, seen = {}, [Path(path)], set()
    root = Path(path).resolve().parent.parent
    while pending:
        config_path = pending.pop()
        if config_path.resolve() in seen:
            continue
        seen.add(config_path.resolve())
        try:
            config = tomllib.loads(config_path.read_text())
        except (OSError, ValueError) as error:
            raise Failure(f"{config_path}: {error}")
        for master, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
            if figures.get(master, milliwatts) != milliwatts:
                raise Failure(f"{config_path}: power.macro_mw.{master} is set twice")
            figures[master] = milliwatts
        included = config.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            pending.append(Path(name) if Path(name).exists() else root / name)
    return figures


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
        return report, float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power_mw figure ({error})")


def group_of(kind, master):
    if kind == "tree" or (kind == "logic" and master.startswith("ICG")):
        return "clock network"
    if kind == "lockup" or (kind in ("logic", "scan link") and REGISTER.match(master)):
        return "registers"
    if kind == "logic":
        return "combinational"
    if kind in ("scan link", "SRAM input hold", "other hold"):
        return "hold cells"
    return kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--classes", required=True, help="the .cells file of cell_classes.tcl on the same database")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--config", required=True, help="the run's sign-off configuration, for power.macro_mw")
    parser.add_argument("--level", action="append", default=[], help="report.json of a hardened level placed here")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    instances = read_instances(args.instances)
    classes = read_classes(args.classes)
    report, signed_off = read_report(args.report)
    name = report.get("name", "?")

    unclassed = sorted(instances.keys() - classes.keys())
    if unclassed:
        raise Failure(f"{len(unclassed)} instances of {args.instances} have no class, such as {', '.join(unclassed[:3])}")
    missing = sorted(classes.keys() - instances.keys())
    if missing:
        raise Failure(f"{len(missing)} instances of {args.classes} are not in {args.instances}, such as {', '.join(missing[:3])}")
    differ = sorted(instance for instance, (cell, _) in instances.items() if cell != classes[instance][1])
    if differ:
        raise Failure(f"{len(differ)} instances have another master in {args.classes}, such as {differ[0]}")

    # fixed figures: SRAMs from the configuration, hardened levels from their own run
    figures = {master: ("SRAMs", milliwatts) for master, milliwatts in macro_figures(args.config).items()}
    placed_digests = set(report.get("inputs", {}).values())
    for path in args.level:
        level, milliwatts = read_report(path)
        gds = {digest for file, digest in level.get("inputs", {}).items() if file.endswith(".gds")}
        if not gds & placed_digests:
            raise Failure(f"{path}: its GDS is not the one that {name} placed")
        master = level.get("top")
        if master in figures:
            raise Failure(f"{path}: {master} is in power.macro_mw, which sign-off takes instead of a level's run")
        figures[master] = ("partitions", milliwatts)
    macros = {master for kind, master in classes.values() if kind == "macro"}
    for master, (_, milliwatts) in figures.items():
        if master not in macros or not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise Failure(f"{master} has a figure of {milliwatts} mW but is no macro of {name}")
    if unknown := sorted(macros - figures.keys()):
        raise Failure(f"macros {', '.join(unknown)} have no figure; give power.macro_mw or --level")

    # sums in mW
    cells = {group: 0 for group in GROUPS}
    parts = {group: [[] for _ in range(5)] for group in GROUPS}
    for instance, (cell, watts) in instances.items():
        kind, master = classes[instance]
        group = figures[master][0] if kind == "macro" else group_of(kind, master)
        cells[group] += 1
        for column, value in enumerate(watts):
            parts[group][column if column < 3 else 4].append(value * 1e3)
        if kind == "macro":
            parts[group][3].append(figures[master][1])
            parts[group][4].append(figures[master][1])
    sums = {group: [math.fsum(values) for values in parts[group]] for group in GROUPS}
    total = [math.fsum(sums[group][column] for group in GROUPS) for column in range(5)]

    lines = [f"Power by group: {name} ({args.report})",
             f"{'group':<16}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'fixed':>11}{'total':>11}"]

    def row(label, count, values):
        lines.append(f"{label:<16}{count:>8}" + "".join(f"{value:>11.3f}" for value in values))

    for group in GROUPS:
        if group != "partitions" or cells[group]:
            row(group, cells[group], sums[group])
    row("total", len(instances), total)
    if cells["partitions"]:
        row("top less parts", len(instances) - cells["partitions"],
            [total[column] - sums["partitions"][column] for column in range(5)])
    lines.append("mW; fixed is what sign-off adds for each macro, from power.macro_mw or the level's own run")
    lines.append(f"sign-off total {signed_off:.3f} mW, groups {total[4]:.3f} mW, difference {total[4] - signed_off:+.4f} mW")
    passed = abs(total[4] - signed_off) <= 0.01
    lines.append(f"{'PASS' if passed else 'FAIL'} power groups {name}: groups add up to the sign-off total within 0.01 mW")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"FAIL power groups: {error}")
        sys.exit(1)
