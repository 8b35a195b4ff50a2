#!/usr/bin/env python3
# ============================================================================
# scan_flush.py  Flush simulation of every scan chain on a netlist
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def kit_libraries():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    pads = os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")
    srams = sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_*_typ_1p20V_25C.lib")))
    return cells, pads, srams


def write_models(work, netlist):
    cells, pads, srams = kit_libraries()
    models = os.path.join(work, "cells.v")
    memories = os.path.join(work, "memories.v")
    script = "read_liberty -ignore_miss_func -ignore_miss_dir %s; " % cells
    script += "read_liberty -ignore_miss_func -ignore_miss_dir %s; " % pads
    script += "write_verilog -noattr %s; design -reset; " % models
    script += " ".join("read_liberty -lib %s;" % path for path in srams)
    script += " write_verilog -noattr -blackboxes %s" % memories
    subprocess.run(["yosys", "-q", "-p", script], check=True)

    # Physical cells without a model (fill, decap, bond pads) become empty
    defined = set()
    for path in (models, memories, os.path.join(HERE, "scan", "sg13g2_slgcp_1.v")):
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    empty = os.path.join(work, "physical.v")
    with open(empty, "w") as handle:
        for cell in sorted(set(netlist.cells.values()) - defined):
            used = {pin for instance, pins in netlist.pins.items()
                    if netlist.cells[instance] == cell for pin in pins}
            if used:
                raise SystemExit("scan_flush: no model for %s, which has connected pins %s"
                                 % (cell, sorted(used)))
            handle.write("module %s ();\nendmodule\n" % cell)
    return [models, memories, empty, os.path.join(HERE, "scan", "sg13g2_slgcp_1.v")]


# The netlist's ports can be single bits: the testbench sees buses
def write_wrapper(work, path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+pipestone\b(.*?)endmodule", text, flags=re.S).group(1)
    ports = []
    for direction, width, name in re.findall(
            r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", header, flags=re.M):
        ports.append((direction, width.strip(), name))
    buses = {}
    connections = []
    for direction, width, name in ports:
        plain = name.lstrip("\\")
        match = re.match(r"(\w+)\[(\d+)\]$", plain)
        if match:
            base, bit = match.group(1), int(match.group(2))
            buses.setdefault(base, [direction, 0])[1] = max(buses.get(base, [direction, 0])[1], bit)
            connections.append(".%s (%s[%d])" % (name + " " if name.startswith("\\") else name, base, bit))
        else:
            if width:
                high = int(width[1:].split(":")[0])
                buses[plain] = [direction, high]
            else:
                buses[plain] = [direction, None]
            connections.append(".%s (%s)" % (plain, plain))
    wrapper = os.path.join(work, "scan_flush_dut.sv")
    with open(wrapper, "w") as handle:
        handle.write("module scan_flush_dut (\n")
        declarations = []
        for base, (direction, high) in buses.items():
            kind = "input  wire" if direction == "input" else "output wire"
            declarations.append("    %s %s%s" % (kind, "" if high is None else "[%d:0] " % high, base))
        handle.write(",\n".join(declarations) + "\n);\n")
        handle.write("    pipestone chip (\n        " + ",\n        ".join(connections) + "\n    );\n")
        handle.write("endmodule\n")
    return wrapper


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cells, pads, _ = kit_libraries()
    netlist = check_scan.Netlist(args.netlist)
    netlist.finish(check_scan.read_directions([cells, pads]))
    chains, errors = check_scan.trace(netlist)
    for error in errors:
        print("scan_flush: trace: " + error)
    lengths = [len(record["flops"]) for record in chains]

    sources = write_models(args.work, netlist) + [write_wrapper(args.work, args.netlist)]
    objects = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "scan_flush_tb",
               "-j", str(args.threads), "--build-jobs", str(args.threads), "--threads", "1",
               "-Mdir", objects, os.path.join(HERE, "scan", "scan_flush_tb.sv")]
    command += sources + [args.netlist]
    build = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, "verilator.log"), "w") as handle:
        handle.write(build.stdout)
    if build.returncode != 0:
        print(build.stdout[-3000:])
        print("scan_flush: FAIL, Verilator exited %d" % build.returncode)
        return 1

    plusargs = ["+seed=%d" % args.seed] + ["+length%d=%d" % (i, n) for i, n in enumerate(lengths)]
    run = subprocess.run([os.path.join(objects, "Vscan_flush_tb")] + plusargs,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    print(run.stdout)
    passed = run.returncode == 0 and "scan_flush: PASS" in run.stdout
    print("scan_flush: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
