#!/usr/bin/env python3
"""Four-state reset check of vbe_top and vbe_part in Icarus Verilog."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = {
    "vbe_top": ("design.json", "xcheck_top_tb"),
    "vbe_part": ("designs/vbe_part.json", "xcheck_part_tb"),
}


def source_list(level, rtl, replacements):
    design = json.loads((ROOT / LEVELS[level][0]).read_text())
    files = []
    for name in design["files"]:
        path = Path(name)
        files.append(rtl / path.relative_to("rtl") if path.parts[0] == "rtl" else ROOT / path)
    for replacement in replacements:
        for i, path in enumerate(files):
            if path.name == replacement.name:
                files[i] = replacement
    # Hard macros built from the RTL (vbe_part in vbe_top) have no model file.
    macros = [ROOT / "macros" / f"{name}.v" for name in design["macros"]]
    return files + [path for path in macros if path.is_file()]


def run_level(level, rtl, replacements, work, cell_model):
    work.mkdir(parents=True, exist_ok=True)
    bench = LEVELS[level][1]
    image = work / f"{level}.vvp"
    sources = source_list(level, rtl, replacements)
    missing = [path for path in sources if not path.is_file()]
    if missing:
        for path in missing[:10]:
            print(f"  no RTL file {path}")
        return False
    compile_log = work / f"{level}_compile.log"
    sim_log = work / f"{level}_sim.log"

    # compile
    command = ["iverilog", "-g2012", "-o", str(image), "-s", bench]
    command += [str(path) for path in sources]
    command += [str(cell_model), str(ROOT / "tests" / "xcheck_tb.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        for line in errors[:10]:
            print(f"  {line}")
        print(f"  Icarus could not read the {level} RTL (see {compile_log})")
        return False

    # simulate
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print(f"  simulation of {level} ran past 600 s")
        return False
    sim_log.write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("xcheck: "):
            print(f"  {line[8:]}")
    closing = re.search(rf"^xcheck {level}: (\d+) unknown samples", result.stdout, re.MULTILINE)
    if result.returncode != 0 or closing is None:
        print(f"  simulation of {level} ended without its closing line (see {sim_log})")
        return False
    return int(closing.group(1)) == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help="vbe_top, vbe_part (default both)")
    parser.add_argument("--replace", action="append", default=[], type=Path,
                        help="simulate this file in place of the RTL file of the same name")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl",
                        help="folder read in place of rtl/ for the design files' RTL")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "xcheck")
    args = parser.parse_args()
    levels = args.levels or list(LEVELS)
    for level in levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")
    rtl = args.rtl.resolve()
    if not rtl.is_dir():
        parser.error(f"no RTL folder {args.rtl}")
    for replacement in args.replace:
        if not (rtl / replacement.name).is_file():
            parser.error(f"{replacement.name} replaces no RTL file")

    # The ICG wrapper instantiates the kit cell, whose model is read in place.
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    cell_model = flow_home / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

    passed = 0
    failed = 0
    for level in levels:
        start = time.monotonic()
        if not cell_model.is_file():
            print(f"  no ASAP7 sequential cell model at {cell_model}")
            ok = False
        else:
            ok = run_level(level, rtl, [path.resolve() for path in args.replace], args.work, cell_model)
        print(f"xcheck {level}: {'PASS' if ok else 'FAIL'} ({time.monotonic() - start:.1f} s)")
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
