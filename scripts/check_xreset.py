#!/usr/bin/env python3
# ============================================================================
# check_xreset.py  Control outputs known after reset, four-state netlist run
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "scripts", "xreset", "xreset_tb.v")

CONTROLS = ("irq", "rpt_valid", "bist_done", "bist_fail", "spi_miso")
CLOCKS = ("core_clk", "pix_clk", "rpt_clk", "spi_sclk")

UNKNOWN = re.compile(r"xreset: unknown (\w+) (\S+) at ([0-9.]+) ns (during reset|after release)$")
COUNT = re.compile(r"xreset: (\w+) unknown in (\d+) of (\d+) samples during reset, "
                   r"(\d+) of (\d+) after release$")
KNOWN = re.compile(r"xreset: (\d+) of (\d+) control outputs known during reset$")
RESET = re.compile(r"xreset: rst_n low from ([0-9.]+) to ([0-9.]+) ns$")
CLOCK_LINE = re.compile(r"xreset: (clocks( \w+ [0-9.]+)+ ns)$")
DONE = re.compile(r"xreset: done at ([0-9.]+) ns$")


class CheckError(Exception):
    pass


def kit_models(work):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    pads = os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")
    models = [os.path.join(sram, name) for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
        "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
        "RM_IHPSG13_1P_64x64_c2_bm_bist.v")]
    models += [pads, os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    for path in models:
        if not os.path.isfile(path):
            raise CheckError(f"kit model {path} missing")

    # The kit's pads declare pad as inout, so the netlist's output pins could
    # be driven back from the bench. The copy gives pad its real direction.
    copy = os.path.join(work, "sg13g2_io.v")
    kind = ""
    with open(pads) as source, open(copy, "w") as target:
        for line in source:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                name = match.group(1)
                kind = ("input" if name.startswith("sg13g2_IOPadIn") else
                        "output" if name.startswith("sg13g2_IOPadOut") else "")
            if kind and re.match(r"\s*inout\s+pad\s*;", line):
                line = line.replace("inout", kind, 1)
            target.write(line)
    models[models.index(pads)] = copy
    return models


def clock_periods():
    with open(os.path.join(ROOT, "design.json")) as handle:
        clocks = {clock["port"]: float(clock["period_ns"]) for clock in json.load(handle)["clocks"]}
    missing = [name for name in CLOCKS if name not in clocks]
    if missing:
        raise CheckError(f"design.json gives no period for {' '.join(missing)}")
    return [f"+{name}={clocks[name]}" for name in CLOCKS]


def compile_bench(work, netlist, models):
    image = os.path.join(work, "xreset.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "xreset_tb", BENCH, netlist] + models
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=600)
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(result.stdout)

    # The cell library's specify blocks give one harmless "sorry" per ifnone
    # path. An Icarus without timing checks (version 12 and older) leaves the
    # cells' delayed clock and data undriven and every flop unknown, which is
    # an error. Other warnings are shown, and any other line is an error.
    errors, warnings = [], []
    for line in result.stdout.splitlines():
        if not line.strip() or "sorry: ifnone" in line:
            continue
        if ": warning:" in line and "will not be driven" not in line:
            warnings.append(line)
        else:
            errors.append(line)
    for line in warnings[:20]:
        print(f"NOTE  iverilog {line}")
    if result.returncode != 0 or errors:
        for line in errors[:20]:
            print(f"FAIL  iverilog {line}")
        raise CheckError(f"iverilog exited {result.returncode} with {len(errors)} error lines")
    return image


def simulate(work, image, plusargs, timeout):
    command = ["vvp", "-n", image] + plusargs
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp did not finish in {timeout} s")
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"vvp exited {result.returncode}: {result.stdout[-500:]}")
    return result.stdout.splitlines()


def judge(lines):
    counts = {}
    unknowns = []
    known = None
    reset = None
    clocks = None
    done = False
    for line in lines:
        if not line.strip():
            continue
        if match := CLOCK_LINE.match(line):
            clocks = match.group(1)
        elif match := UNKNOWN.match(line):
            unknowns.append(match.groups())
        elif match := COUNT.match(line):
            counts[match.group(1)] = [int(value) for value in match.groups()[1:]]
        elif match := KNOWN.match(line):
            known = (int(match.group(1)), int(match.group(2)))
        elif match := RESET.match(line):
            reset = (float(match.group(1)), float(match.group(2)))
        elif DONE.match(line):
            done = True
        else:
            raise CheckError(f"unparsed simulation line: {line}")
    if not done or known is None or reset is None or clocks is None:
        raise CheckError("simulation ended before its summary")
    if sorted(counts) != sorted(CONTROLS):
        raise CheckError(f"summary covers {sorted(counts)}, not {sorted(CONTROLS)}")

    failures = []
    report = [f"INFO  {clocks}", f"INFO  rst_n low from {reset[0]:.3f} to {reset[1]:.3f} ns"]
    for name in CONTROLS:
        in_reset, reset_samples, after, run_samples = counts[name]
        if reset_samples == 0 or run_samples == 0:
            raise CheckError(f"{name} was not sampled in both windows")
        state = "PASS" if in_reset == 0 and after == 0 else "FAIL"
        if state == "FAIL":
            failures.append(name)
        report.append(f"{state}  {name:<10} unknown in {in_reset} of {reset_samples} samples "
                      f"during reset, {after} of {run_samples} after release")
        for signal, value, time, window in unknowns:
            if signal == name:
                report.append(f"      {name} = {value} at {time} ns {window}")
    report.append(f"INFO  {known[0]} of {known[1]} control outputs known during reset")
    report.append("INFO  rpt_data is data and is not checked")
    return report, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "xreset"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        if not os.path.isfile(args.netlist):
            raise CheckError(f"netlist {args.netlist} missing")
        os.makedirs(args.work, exist_ok=True)

        # A copy, so that a flow stage writing the netlist does not change the run
        netlist = os.path.join(args.work, "netlist.v")
        shutil.copyfile(args.netlist, netlist)

        models = kit_models(args.work)
        plusargs = clock_periods()
        image = compile_bench(args.work, netlist, models)
        lines = simulate(args.work, image, plusargs, args.timeout)
        report, failures = judge(lines)
    except (CheckError, OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"FAIL  check could not run: {error}")
        print("XRESET CHECK FAIL")
        return 1
    print(f"INFO  netlist {args.netlist}")
    print("\n".join(report))
    if failures:
        print(f"XRESET CHECK FAIL: {' '.join(failures)}")
        return 1
    print("XRESET CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
