#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
MARGIN = 256                                        # shift cycles beyond the longest chain
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^(){},\s]+) *\)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")


def finish(passed):
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


def net_name(text):
    return text.strip().lstrip("\\")


# NETLIST

def read_netlist(path):
    text = path.read_text()
    flops = {}
    buffers = {}
    gates = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), net_name(match.group(2))
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        record = {"cell": cell, "pins": pins, "span": match.span()}
        if "SCD" in pins and "Q" in pins:
            flops[name] = record
        elif BUFFER.match(cell):
            buffers[name] = record
        elif cell.startswith("sg13g2_slgcp"):
            gates[name] = record
    width = re.search(r"^ *input +\[(\d+):0\] +scan_in;", text, re.M)
    return text, flops, buffers, gates, int(width.group(1)) + 1 if width else 0


def trace_chains(flops, buffers, count):
    scan_users = collections.defaultdict(list)
    buffer_users = collections.defaultdict(list)
    for name, flop in flops.items():
        scan_users[flop["pins"]["SCD"]].append(name)
    for buffer in buffers.values():
        buffer_users[buffer["pins"].get("A")].append(buffer["pins"].get("X"))

    chains = []
    errors = []
    for chain in range(count):
        members = []
        net = f"scan_in[{chain}]"
        while True:
            # Nets joined to this one through buffers carry the same bit.
            reached = {net}
            pending = [net]
            while pending:
                for output in buffer_users[pending.pop()]:
                    if output not in reached:
                        reached.add(output)
                        pending.append(output)
            following = [name for item in reached for name in scan_users[item]]
            ports = sorted(item for item in reached if item.startswith("scan_out["))

            if len(following) > 1:
                errors.append(f"chain {chain}: {net} feeds the scan input of {len(following)} flops "
                              f"({', '.join(sorted(following)[:3])})")
                break
            if following and ports:
                errors.append(f"chain {chain}: {net} feeds both {ports[0]} and flop {following[0]}")
                break
            if ports:
                if ports != [f"scan_out[{chain}]"]:
                    errors.append(f"chain {chain}: ends on {', '.join(ports)}")
                break
            if not following:
                errors.append(f"chain {chain}: broken after {len(members)} flops, "
                              f"{net} reaches no scan input and no scan_out")
                break
            if following[0] in members:
                errors.append(f"chain {chain}: loops back to {following[0]}")
                break
            members.append(following[0])
            net = flops[following[0]]["pins"]["Q"]
        chains.append(members)
    return chains, errors


# DEFECTS FOR THE SELF-TEST

def break_netlist(text, flops, gates, chains, kind):
    # A flop with its scan enable tied low, a clock gate with its test enable tied low,
    # or two neighbours on chain 3 that exchange their scan inputs.
    chain = chains[3]
    middle = len(chain) // 2
    edits = []
    if kind == "flop":
        target = flops[chain[middle]]
        edits.append((target, r"\.SCE\([^)]*\)", ".SCE(1'b0)"))
        description = f"flop {chain[middle]} on chain 3 has SCE tied low"
    elif kind == "gate":
        name = sorted(gates)[0]
        edits.append((gates[name], r"\.SCE\([^)]*\)", ".SCE(1'b0)"))
        description = f"clock gate {name} has SCE tied low"
    else:
        first, second = flops[chain[middle]], flops[chain[middle + 1]]
        first_input = text[slice(*first["span"])]
        second_input = text[slice(*second["span"])]
        first_scd = re.search(r"\.SCD\(([^)]*)\)", first_input).group(1)
        second_scd = re.search(r"\.SCD\(([^)]*)\)", second_input).group(1)
        edits.append((first, r"\.SCD\([^)]*\)", f".SCD({second_scd})"))
        edits.append((second, r"\.SCD\([^)]*\)", f".SCD({first_scd})"))
        description = f"flops {chain[middle]} and {chain[middle + 1]} on chain 3 exchange SCD"

    for record, pattern, replacement in sorted(edits, key=lambda edit: -edit[0]["span"][0]):
        start, end = record["span"]
        block, changes = re.subn(pattern, lambda _: replacement, text[start:end], count=1)
        if changes != 1:
            raise RuntimeError(kind)
        text = text[:start] + block + text[end:]
    return text, description


# SIMULATION

def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"ERROR: {command[0]} stopped after {timeout} s")
            return -1


def measure(samples, chain):
    inputs = [line[0][CHAINS - 1 - chain] for line in samples]
    outputs = [line[1][CHAINS - 1 - chain] for line in samples]
    for delay in range(1, len(samples) - MARGIN // 2):
        if all(outputs[k] == inputs[k - delay] and outputs[k] in "01" for k in range(delay, len(samples))):
            return delay, inputs, outputs
    return None, inputs, outputs


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/deflicker/deflicker_scan.v")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan_shift")
    parser.add_argument("--break", dest="defect", choices=["flop", "gate", "swap"],
                        help="check a copy of the netlist with one defect, which must fail")
    arguments = parser.parse_args()
    started = time.time()

    # Tools and inputs
    missing = [tool for tool in ("yosys", "iverilog", "vvp") if shutil.which(tool) is None]
    if missing:
        print(f"ERROR: missing tools: {' '.join(missing)}")
        finish(False)
    liberty = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / LIBERTY
    if not liberty.is_file():
        print(f"ERROR: no Liberty at {liberty} (is PDK_ROOT set?)")
        finish(False)
    if not arguments.netlist.is_file():
        print(f"ERROR: no scan netlist at {arguments.netlist} (run make scan)")
        finish(False)
    if arguments.defect:
        arguments.work = arguments.work / f"broken_{arguments.defect}"
    arguments.work.mkdir(parents=True, exist_ok=True)

    # Chains in the netlist
    text, flops, buffers, gates, scan_inputs = read_netlist(arguments.netlist)
    chains, errors = trace_chains(flops, buffers, scan_inputs)
    netlist = arguments.netlist
    if arguments.defect:
        try:
            text, description = break_netlist(text, flops, gates, chains, arguments.defect)
        except (RuntimeError, IndexError, AttributeError):
            print(f"ERROR: cannot apply the defect '{arguments.defect}' to this netlist")
            finish(False)
        netlist = arguments.work / "deflicker_scan.v"
        netlist.write_text(text)
        print(f"Defect: {description}, written to {netlist}")
        text, flops, buffers, gates, scan_inputs = read_netlist(netlist)
        chains, errors = trace_chains(flops, buffers, scan_inputs)

    print(f"Netlist {netlist}: {len(flops)} scan flops, {len(gates)} clock gates, {scan_inputs} scan inputs")
    cells = collections.Counter(flop["cell"] for flop in flops.values())
    print("Flop cells: " + ", ".join(f"{cell} {number}" for cell, number in sorted(cells.items())))
    if scan_inputs != CHAINS:
        errors.append(f"{scan_inputs} scan inputs, expected {CHAINS}")
    on_chains = collections.Counter(name for chain in chains for name in chain)
    off_chains = len(flops) - len(on_chains)
    if off_chains:
        errors.append(f"{off_chains} scan flops are on no chain")
    for chain, members in enumerate(chains):
        print(f"Chain {chain}: {len(members)} flops in the netlist")
    for error in errors:
        print(f"ERROR: {error}")
    if errors or not chains:
        finish(False)

    # Cell models from the Liberty functions
    # These flops update through nonblocking assignments, so a flop behind a clock gate still
    # samples its neighbour's old value. The kit's UDP models update Q at once and race the gate.
    models = arguments.work / "cells.v"
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
           arguments.work / "yosys.log", 300) != 0:
        print(f"ERROR: yosys could not write the cell models (see {arguments.work / 'yosys.log'})")
        finish(False)

    # Compile and shift
    cycles = max(len(members) for members in chains) + MARGIN
    simulation = arguments.work / "scan_shift.vvp"
    trace = arguments.work / "scan_shift.trace"
    trace.unlink(missing_ok=True)
    sources = [ROOT / "scripts/scan_shift.sv", netlist, models,
               ROOT / "tests/models/sg13g2_slgcp_1.v", ROOT / "tests/models/sram_macros.v"]
    if run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(simulation)] + [str(s) for s in sources],
           arguments.work / "compile.log", 600) != 0:
        print((arguments.work / "compile.log").read_text()[-2000:])
        print("ERROR: iverilog failed")
        finish(False)
    status = run(["vvp", "-n", str(simulation), f"+cycles={cycles}", f"+trace={trace}", "+expect_sram_idle"],
                 arguments.work / "simulation.log", 900)
    log = (arguments.work / "simulation.log").read_text().splitlines()
    for line in log:
        if not line.startswith("ERROR"):
            print(line)
    sram_errors = [line for line in log if line.startswith("ERROR")]
    for line in sram_errors[:5]:
        print(line)
    print(f"SRAM clock edges with A_MEN not low: {len(sram_errors)}")
    if sram_errors:
        errors.append(f"{len(sram_errors)} SRAM clock edges with A_MEN not low")
    if status != 0 or not trace.is_file():
        print(f"ERROR: vvp exit status {status}, see {arguments.work / 'simulation.log'}")
        finish(False)

    # Chain lengths from the trace
    samples = [line.split() for line in trace.read_text().splitlines()]
    if len(samples) != cycles:
        errors.append(f"trace holds {len(samples)} samples, expected {cycles}")
    print(f"{'chain':>5} {'flops':>6} {'measured':>8} {'compared':>8}  result")
    for chain, members in enumerate(chains):
        delay, inputs, outputs = measure(samples, chain)
        expected = len(members)
        unknown = sum(1 for k in range(expected, len(samples)) if outputs[k] not in "01")
        wrong = sum(1 for k in range(expected, len(samples))
                    if outputs[k] in "01" and outputs[k] != inputs[k - expected])
        if delay == expected:
            result = "ok"
        else:
            result = f"{wrong} wrong and {unknown} unknown bits after {expected} cycles"
            errors.append(f"chain {chain}: {result}")
        measured = "none" if delay is None else str(delay)
        print(f"{chain:>5} {expected:>6} {measured:>8} {len(samples) - expected:>8}  {result}")

    print(f"Shifted {cycles} cycles ({MARGIN} past the longest chain) in {time.time() - started:.0f} s")
    for error in errors:
        print(f"ERROR: {error}")
    finish(not errors)


if __name__ == "__main__":
    main()
