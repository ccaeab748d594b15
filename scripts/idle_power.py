#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 0.15                                        # the specification's idle limit, over full load
THREADS = 4
SCOPE = "idle_power_top/bench/dut"
FLOP_DELAY_NS = 0.01
KIT_MODELS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SIMULATION_SECONDS = 3600
POWER_SECONDS = 1200
MINIMUM_ANNOTATED = 0.95                            # share of pins with activity from the dump

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
STANDARD_CELLS = ("Sequential", "Combinational", "Clock")
POWER_ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%$")
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)(?: of (\d+))?$")
GATE = re.compile(r"^\s*sg13g2_slgcp_\w+\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)


def finish(passed):
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


def absolute(path):
    return path if path.is_absolute() else Path.cwd() / path


def shown(path):
    try:
        return str(Path(path).relative_to(ROOT))
    except ValueError:
        return str(path)


def fail(message):
    print(f"ERROR: {message}")
    finish(False)


def run(command, log, timeout, environment=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=environment).returncode
        except subprocess.TimeoutExpired:
            print(f"ERROR: {command[0]} stopped after {timeout} s")
            return -1


def openroad(stage, log, timeout, **settings):
    environment = dict(os.environ, STAGE=stage, **{key.upper(): str(value) for key, value in settings.items()})
    return run(["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/idle_power.tcl")],
               log, timeout, environment)


def digest(paths, *extra):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(Path(path).read_bytes())
    for item in extra:
        hasher.update(repr(item).encode())
    return hasher.hexdigest()


# CELL MODELS

def cell_models(kit, target):
    text = (kit / "sg13g2_stdcell.v").read_text()
    counts = {"gate": 0, "specify": 0, "flop": 0}

    def edit(match):
        module = match.group(0)
        if re.match(r"module sg13g2_slgcp_1\b", module):
            counts["gate"] += 1
            return ""

        # The timing checks drive the delayed_ nets, and Verilator ignores specify blocks.
        names = sorted(set(re.findall(r"\bdelayed_(\w+)\b", module)))
        module, found = re.subn(r"\n\s*specify\b.*?\bendspecify",
                                "\n" + "".join(f"\tassign delayed_{name} = {name};\n" for name in names),
                                module, flags=re.S)
        counts["specify"] += found

        # The kit's flop primitives update their output at once, so a flop deeper in a zero-delay
        # clock tree would capture its neighbour's new value. A short delay on every flop output
        # keeps each capture on the old value, as the real clock-to-output delay does.
        def delay(flop):
            indent, primitive, output, rest = flop.groups()
            counts["flop"] += 1
            return (f"{indent}wire {output}_next;\n{indent}{primitive} ({output}_next,{rest}\n"
                    f"{indent}assign #{FLOP_DELAY_NS} {output} = {output}_next;")
        module = re.sub(r"^(\s*)(ihp_dff\w*) \((\w+),(.*)$", delay, module, flags=re.M)

        # Only the ports are dumped, which is all the power analysis reads.
        module = re.sub(r"^(\s*(?:reg|wire)\b)", r"/*verilator tracing_off*/\n\1", module, count=1, flags=re.M)
        return re.sub(r"^endmodule", "/*verilator tracing_on*/\nendmodule", module, flags=re.M)

    text = re.sub(r"^module\b.*?^endmodule", edit, text, flags=re.M | re.S)
    target.write_text(text)
    return counts


# DUMP FILES

# Every clock net is pointed at the clock copy, and changes are counted on the way.
def read_dump(raw, fixed, gate_nets):
    path = []
    codes = {}
    header = []
    with open(raw) as source:
        for line in source:
            header.append(line)
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
            elif words[:1] == ["$upscope"]:
                path.pop()
            elif words[:1] == ["$var"]:
                codes.setdefault((".".join(path), words[4]), words[3])
            elif words[:1] == ["$enddefinitions"]:
                break

        dut = SCOPE.replace("/", ".")
        clock = codes.get((dut, "clk"))
        copy = codes.get((SCOPE.split("/")[0], "clock_copy"))
        if clock is None or copy is None:
            return None
        watched = {copy: ["clock"]}
        for instance, net in gate_nets.items():
            code = codes.get((dut, net))
            if code is not None:
                watched.setdefault(code, []).append(instance)
        names = [name for group in watched.values() for name in group]

        stats = {"changes": 0, "first_ps": None, "last_ps": None, "rises": dict.fromkeys(names, 0),
                 "toggles": dict.fromkeys(names, 0), "found": set(names)}
        values = {}
        with open(fixed, "w") as target:
            for line in header:
                words = line.split()
                if words[:1] == ["$var"] and words[3] == clock:
                    words[3] = copy
                    line = " ".join(words) + "\n"
                target.write(line)
            for line in source:
                if line.startswith("#"):
                    time_ps = int(line[1:])
                    if stats["first_ps"] is None:
                        stats["first_ps"] = time_ps
                    stats["last_ps"] = time_ps
                    target.write(line)
                    continue
                if line[0] in "01xz":
                    value, code = line[0], line[1:].rstrip("\n")
                    if code == clock:
                        continue
                    if code in watched:
                        if code in values and values[code] != value:
                            for name in watched[code]:
                                stats["toggles"][name] += 1
                                stats["rises"][name] += value == "1"
                        values[code] = value
                if line.strip() and not line.startswith("$"):
                    stats["changes"] += 1
                target.write(line)
    return stats


# POWER REPORT

def read_power(log):
    text = log.read_text()
    rows = {}
    for line in text.splitlines():
        match = POWER_ROW.match(line.strip())
        if match and match.group(1) in GROUPS:
            try:
                rows[match.group(1)] = [float(match.group(index)) for index in range(2, 6)]
            except ValueError:
                return None, f"unparsed power row: {line.strip()}"
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        return None, f"no power row for {', '.join(missing)}"

    annotation = {}
    block = re.search(r"^activity annotation:\n(.*?)^power:$", text, re.M | re.S)
    for line in block.group(1).splitlines() if block else []:
        match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if match:
            annotation[match.group(1)] = int(match.group(2))
        elif line.strip():
            return None, f"unparsed annotation line: {line.strip()}"
    if "vcd" not in annotation or "unannotated" not in annotation:
        return None, "no activity annotation report"

    result = {
        "rows": rows,
        "annotation": annotation,
        "macros": re.findall(r"^macro liberty: (\S+)", text, re.M),
        "parasitics": (re.findall(r"^parasitics: (.*)$", text, re.M) or ["unknown"])[0],
        "warnings": [line for line in text.splitlines()
                     if line.startswith(("[WARNING STA-1453]", "[ERROR"))],
    }
    return result, None


def main():
    parser = argparse.ArgumentParser(description="Idle and full-load power of a routed database")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--spef", type=Path, help="parasitics, else placement estimates")
    parser.add_argument("--work", type=Path, default=ROOT / "build/idle_power")
    parser.add_argument("--sustained-cycles", type=int, default=2000)
    parser.add_argument("--settle-cycles", type=int, default=1024,
                        help="cycles of full load before the sustained window opens")
    parser.add_argument("--idle-window", choices=["idle", "sustained"], default="idle",
                        help="window whose dump stands for idle (sustained must fail)")
    arguments = parser.parse_args()
    started = time.time()
    work = absolute(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # TOOLS AND INPUTS
    missing = [tool for tool in ("openroad", "verilator") if shutil.which(tool) is None]
    if missing:
        fail(f"missing tools: {' '.join(missing)}")
    if "FLOW_HOME" not in os.environ or "PDK_ROOT" not in os.environ:
        fail("FLOW_HOME and PDK_ROOT must be set")
    kit = Path(os.environ["PDK_ROOT"]) / KIT_MODELS
    sources = [ROOT / "scripts/idle_power.sv", ROOT / "tb/deflicker_tb.sv",
               ROOT / "tests/models/sg13g2_slgcp_1.v", ROOT / "tests/models/sram_macros.v"]
    inputs = [arguments.odb, kit / "sg13g2_stdcell.v", kit / "sg13g2_udp.v",
              ROOT / "constraints/func.sdc", ROOT / "tests/cases/workload/ana.hex"] + sources
    if arguments.spef:
        inputs.append(arguments.spef)
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        fail(f"missing files: {' '.join(absent)}")
    odb = absolute(arguments.odb)
    spef = absolute(arguments.spef) if arguments.spef else None
    print(f"Database {shown(odb)}")
    print(f"Parasitics {shown(spef) if spef else 'placement estimates (no SPEF given)'}")

    # NETLIST
    netlist = work / "deflicker.v"
    netlist.unlink(missing_ok=True)
    if openroad("netlist", work / "netlist.log", 600, odb=odb, netlist=netlist) != 0 or not netlist.is_file():
        fail(f"openroad could not write the netlist (see {shown(work / 'netlist.log')})")
    text = netlist.read_text()
    instances = len(re.findall(r"^ *(?:sg13g2|RM_IHPSG13)_\w+ ", text, re.M))
    physical = re.findall(r"^ *(sg13g2_(?:fill|decap|antenna)\w*) ", text, re.M)
    if physical:
        fail(f"physical-only cells left in the netlist: {', '.join(sorted(set(physical)))}")
    gate_nets = {}
    for match in GATE.finditer(text):
        output = re.search(r"\.GCLK\((\\\S+ |[^()\s]+) *\)", match.group(2))
        if output:
            gate_nets[match.group(1).strip().lstrip("\\")] = output.group(1).strip().lstrip("\\")
    print(f"Netlist {shown(netlist)}: {instances} cells, {len(gate_nets)} clock gates")

    # CELL MODELS
    models = work / "cells.v"
    counts = cell_models(kit, models)
    if counts["gate"] != 1 or counts["specify"] == 0 or counts["flop"] == 0:
        fail(f"unexpected kit models in {shown(kit)}: {counts}")
    print(f"Kit cell models: {counts['specify']} timing blocks tied through, {counts['flop']} flop "
          f"primitives with {FLOP_DELAY_NS * 1000:.0f} ps output delay, clock gate from tests/models")

    # BUILD
    build = work / "obj"
    files = sources[:2] + [netlist, models, kit / "sg13g2_udp.v"] + sources[2:]
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--no-sched-zero-delay",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(THREADS), "--top-module", "idle_power_top",
               "-Mdir", str(build)] + [str(path) for path in files]
    build_stamp = digest(files, command, subprocess.run(["verilator", "--version"], capture_output=True,
                                                        text=True).stdout)
    binary = build / "Vidle_power_top"
    stamp = work / "build.stamp"
    step = time.time()
    if binary.is_file() and stamp.is_file() and stamp.read_text() == build_stamp:
        print(f"Build reused from {shown(build)} (inputs unchanged)")
    else:
        stamp.unlink(missing_ok=True)
        shutil.rmtree(build, ignore_errors=True)
        if run(command, work / "build.log", SIMULATION_SECONDS) != 0 or not binary.is_file():
            print((work / "build.log").read_text()[-3000:])
            fail(f"verilator failed (see {shown(work / 'build.log')})")
        stamp.write_text(build_stamp)
        print(f"Built {shown(binary)} in {time.time() - step:.0f} s")

    # SIMULATION
    raw = {"sustained": work / "sustained.raw.vcd", "idle": work / "idle.raw.vcd"}
    plusargs = ["+test=workload", f"+sustained_cycles={arguments.sustained_cycles}",
                f"+settle_cycles={arguments.settle_cycles}",
                f"+sustained_file={raw['sustained']}", f"+idle_file={raw['idle']}"]
    simulation_stamp = build_stamp + digest(sorted((ROOT / "tests/cases/workload").iterdir()), plusargs)
    stamp = work / "simulation.stamp"
    log = work / "simulation.log"
    step = time.time()
    if stamp.is_file() and stamp.read_text() == simulation_stamp and log.is_file() and \
            all(path.is_file() for path in raw.values()):
        print(f"Simulation reused from {shown(log)} (inputs unchanged)")
    else:
        stamp.unlink(missing_ok=True)
        for path in raw.values():
            path.unlink(missing_ok=True)
        status = run([str(binary)] + plusargs, log, SIMULATION_SECONDS)
        if status != 0:
            print("\n".join(log.read_text().splitlines()[-20:]))
            fail(f"simulation exit status {status} (see {shown(log)})")
        stamp.write_text(simulation_stamp)
        print(f"Simulated the workload at gate level in {time.time() - step:.0f} s")

    lines = log.read_text().splitlines()
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = [int(value) for value in match.groups()[1:] if value is not None]
    period = re.search(r"period ([\d.]+) ns", log.read_text())
    errors = [line for line in lines if line.startswith("BENCH FAIL")]
    for line in errors[:10]:
        print(line)
    if "BENCH PASS" not in lines or errors:
        fail("the testbench did not pass on the netlist")
    needed = ["cycles", "idle_start_ns", "idle_end_ns", "sustained_start_ns", "sustained_end_ns",
              "sustained_full_load_cycles"]
    absent = [name for name in needed if name not in figures]
    if absent or not period:
        fail(f"missing figures in {shown(log)}: {', '.join(absent) or 'period'}")
    period = float(period.group(1))
    full, window = figures["sustained_full_load_cycles"]
    print(f"BENCH PASS, {figures['cycles'][0]} cycles, both streams moving in {full} of {window} "
          f"cycles of the sustained window")
    if full != window or window != arguments.sustained_cycles:
        fail("the sustained window is not at full load throughout")

    # ACTIVITY
    dumps = {}
    bounds = {"sustained": (figures["sustained_start_ns"][0], figures["sustained_end_ns"][0]),
              "idle": (figures["idle_start_ns"][0], figures["idle_end_ns"][0])}
    problems = []
    for name, path in raw.items():
        if not path.is_file():
            fail(f"no dump file {shown(path)}")
        fixed = work / f"{name}.vcd"
        stats = read_dump(path, fixed, gate_nets)
        if stats is None or stats["first_ps"] is None:
            fail(f"{shown(path)} holds no clock, clock copy or time steps")
        span = (stats["last_ps"] - stats["first_ps"]) / 1000.0
        rate = stats["toggles"]["clock"] * period / span if span > 0 else 0.0
        stats["cycles"] = span / period
        dumps[name] = stats
        start, end = bounds[name]
        if abs(stats["first_ps"] / 1000.0 - start) > period:
            problems.append(f"{name} dump starts at {stats['first_ps'] / 1000.0:.1f} ns, window at {start} ns")
        if abs(stats["last_ps"] / 1000.0 - end) > period:
            problems.append(f"{name} dump ends at {stats['last_ps'] / 1000.0:.1f} ns, window at {end} ns")
        if abs(rate - 2.0) > 0.02:
            problems.append(f"{name} dump has {rate:.3f} clock transitions a cycle, not 2")
        if stats["changes"] <= stats["toggles"]["clock"]:
            problems.append(f"{name} dump has no activity beside the clock")
        if set(gate_nets) - stats["found"]:
            problems.append(f"{name} dump lacks the output of {len(set(gate_nets) - stats['found'])} clock gates")
    for problem in problems:
        print(f"ERROR: {problem}")
    if problems:
        finish(False)

    # POWER
    chosen = {"sustained": "sustained", "idle": arguments.idle_window}
    if arguments.idle_window != "idle":
        print(f"Idle power taken from the {arguments.idle_window} window, which must fail")
    step = time.time()
    logs = {name: work / f"power_{name}.log" for name in chosen}
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {name: pool.submit(openroad, "power", logs[name], POWER_SECONDS, odb=odb, spef=spef or "",
                                  vcd=work / f"{chosen[name]}.vcd", scope=SCOPE)
                for name in chosen}
        statuses = {name: job.result() for name, job in jobs.items()}
    print(f"Power analysis took {time.time() - step:.0f} s")

    reports = {}
    for name in chosen:
        if statuses[name] != 0:
            fail(f"openroad power run for the {name} window failed (see {shown(logs[name])})")
        report, problem = read_power(logs[name])
        if problem:
            fail(f"{problem} in {shown(logs[name])}")
        for warning in report["warnings"]:
            problems.append(f"{name}: {warning}")
        annotation = report["annotation"]
        share = annotation["vcd"] / max(1, sum(annotation.values()))
        report["share"] = share
        if share < MINIMUM_ANNOTATED:
            problems.append(f"{name}: only {share:.1%} of pins have activity from the dump "
                            f"({annotation['unannotated']} unannotated)")
        rows = report["rows"]
        report["cells"] = sum(rows[group][3] for group in STANDARD_CELLS)
        report["dynamic"] = sum(rows[group][0] + rows[group][1] for group in STANDARD_CELLS)
        if report["dynamic"] <= 0.0:
            problems.append(f"{name}: no dynamic standard-cell power")
        reports[name] = report

    # RESULTS
    first = reports["sustained"]
    print(f"Liberty: sg13g2_stdcell_typ_1p20V_25C, macros {', '.join(first['macros']) or 'none'}")
    print(f"Parasitics in the analysis: {first['parasitics']}")
    print(f"{'window':<10} {'start ns':>9} {'cycles':>7} {'annotated':>9} {'sequential':>10} "
          f"{'combinat.':>10} {'clock':>10} {'std cells':>10} {'macros':>10}  (mW)")
    for name, report in reports.items():
        rows = report["rows"]
        stats = dumps[chosen[name]]
        print(f"{name:<10} {stats['first_ps'] / 1000.0:>9.0f} {stats['cycles']:>7.0f} {report['share']:>9.1%} "
              + " ".join(f"{rows[group][3] * 1000:>10.3f}" for group in STANDARD_CELLS)
              + f" {report['cells'] * 1000:>10.3f} {rows['Macro'][3] * 1000:>10.3f}")

    print("Clock gates, share of cycles open:")
    for instance in sorted(gate_nets):
        shares = "  ".join(f"{name} {dumps[chosen[name]]['rises'][instance] / dumps[chosen[name]]['cycles']:6.1%}"
                           for name in chosen)
        print(f"  {instance:<40} {shares}")

    for problem in problems:
        print(f"ERROR: {problem}")
    ratio = reports["idle"]["cells"] / reports["sustained"]["cells"]
    print(f"Idle over full-load standard-cell power: {ratio:.1%} (limit {LIMIT:.0%})")
    print(f"Took {time.time() - started:.0f} s")
    finish(not problems and ratio <= LIMIT)


if __name__ == "__main__":
    main()
