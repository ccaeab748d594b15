#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ERROR_LINES = 10


def finish(passed):
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL in Icarus")
    parser.add_argument("--reset-cycles", type=int, default=2, help="cycles with rst_n low")
    parser.add_argument("--source-root", type=Path, default=ROOT,
                        help="folder that holds the design.json file list (rtl/ of a modified copy)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/four_state")
    arguments = parser.parse_args()
    started = time.time()

    # Tools and sources
    missing = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
    if missing:
        print(f"ERROR: missing tools: {' '.join(missing)}")
        finish(False)

    # Icarus 12 leaves the delayed nets of the kit's $setuphold checks undriven, so every clock gate
    # gives X and the check would fail for the simulator's sake. Require 13 or later.
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    major = re.search(r"version (\d+)", version)
    if not major or int(major.group(1)) < 13:
        print(f"ERROR: Icarus 13 or later is needed, found: {version.splitlines()[0] if version else 'nothing'}")
        finish(False)

    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [arguments.source_root / name for name in design["files"]]

    # Kit models for the macros that the RTL instantiates, and the clock gate
    macros = sorted({name for path in rtl if path.is_file()
                     for name in re.findall(r"\b(RM_IHPSG13_\w+)\s", path.read_text())})
    models = [kit / f"sg13g2_sram/verilog/{name}.v" for name in macros]
    models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    models.append(kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    models.append(kit / "sg13g2_stdcell/verilog/sg13g2_udp.v")
    absent = [str(path) for path in rtl + models if not path.is_file()]
    if absent:
        print(f"ERROR: missing files: {' '.join(absent)}")
        finish(False)
    print(f"RTL: {len(rtl)} files from {arguments.source_root}, kit models for {', '.join(macros)} "
          "and sg13g2_slgcp_1")

    # Compile
    arguments.work.mkdir(parents=True, exist_ok=True)
    simulation = arguments.work / "four_state_reset.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_reset_tb", "-o", str(simulation),
               str(ROOT / "scripts/four_state_reset.sv")] + [str(path) for path in rtl + models]
    with open(arguments.work / "compile.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print((arguments.work / "compile.log").read_text()[-2000:])
        print("ERROR: iverilog failed")
        finish(False)

    # Simulate
    try:
        result = subprocess.run(["vvp", "-n", str(simulation), f"+reset_cycles={arguments.reset_cycles}"],
                                capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print("ERROR: vvp stopped after 300 s")
        finish(False)
    (arguments.work / "simulation.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()

    # The RTL's own assertions also print ERROR, so every such line counts.
    errors = [line for line in lines + result.stderr.splitlines() if line.startswith("ERROR")]
    for line in lines:
        if not line.startswith(("ERROR", " ")) and line not in ("PASS", "FAIL"):
            print(line)
    for line in errors[:ERROR_LINES]:
        print(line)
    if len(errors) > ERROR_LINES:
        print(f"... {len(errors) - ERROR_LINES} more errors in {arguments.work / 'simulation.log'}")

    verdict = lines[-1] if lines else ""
    print(f"Simulation took {time.time() - started:.1f} s")
    if result.returncode != 0:
        print(f"ERROR: vvp exit status {result.returncode}")
    finish(result.returncode == 0 and verdict == "PASS" and not errors)


if __name__ == "__main__":
    main()
