#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py : gate-level shift of every scan chain
# ----------------------------------------------------------------------------
"""Shift a pattern through all scan chains of a stitched netlist.

Cell models come from the kit's Liberty files through Yosys read_liberty;
the clock gates, which Yosys cannot model, take the project's model in
tb/models, renamed for each ICG master used. Every chain gets its own
pseudo-random sequence and each scan_out bit is compared, with the polarity
of the chain order view, from the cycle in which the first shifted bit
arrives until the end of the run.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

from check_cells import PHYSICAL, read_verilog
from check_scan import read_chains

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FAMILIES = ("SEQ", "AO", "OA", "INVBUF", "SIMPLE")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SHIFT_HALF_NS = 2.5


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


def liberty_files(flavours):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    found = []
    for flavour in sorted(flavours):
        for family in FAMILIES:
            pattern = re.compile(rf"^asap7sc7p5t_{family}_{FLAVOUR_NAMES[flavour]}_SS_nldm_\d+\.lib(\.gz)?$")
            names = sorted(name for name in os.listdir(lib_dir) if pattern.match(name))
            if not names:
                raise FileNotFoundError(f"no {family} {FLAVOUR_NAMES[flavour]} SS Liberty in {lib_dir}")
            found.append(os.path.join(lib_dir, names[-1]))
    return found


def write_cell_models(masters, build):
    """Write cells.v with a model of every standard cell master in masters."""
    flavours = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            flavours.add(match.group(1))
    script = os.path.join(build, "cells.ys")
    liberty_models = os.path.join(build, "liberty_cells.v")
    with open(script, "w") as handle:
        for path in liberty_files(flavours):
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {liberty_models}\n")
    code, text = run(["yosys", "-q", "-s", script], os.path.join(build, "cells.log"))
    if code != 0:
        raise RuntimeError("Yosys read_liberty failed:\n" + text[-2000:])
    with open(liberty_models) as handle:
        models = handle.read()
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", models, flags=re.M))

    with open(os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_R.sv")) as handle:
        gate_model = handle.read()
    extra = []
    missing = []
    for master in sorted(masters):
        if master.startswith("ICG"):
            if master != "ICGx1_ASAP7_75t_R":
                extra.append(re.sub(r"\bmodule\s+ICGx1_ASAP7_75t_R\b", f"module {master}", gate_model))
        elif PHYSICAL.match(master):
            extra.append(f"module {master};\nendmodule\n")
        elif master not in defined and not master.startswith("fake"):
            missing.append(master)
    if missing:
        raise RuntimeError("no simulation model for " + ", ".join(missing))
    extra_path = os.path.join(build, "extra_cells.sv")
    with open(extra_path, "w") as handle:
        handle.write("\n".join(extra))
    return [liberty_models, extra_path, os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_R.sv")]


def port_widths(netlist):
    """Port name to (direction, top bit or None); buses are [top:0]."""
    widths = {}
    for bit, (direction, _net) in netlist.ports.items():
        match = re.match(r"^(.*)\[(\d+)\]$", bit)
        if match:
            name, index = match.group(1), int(match.group(2))
            top = max(index, widths.get(name, (direction, 0))[1])
            widths[name] = (direction, top)
        else:
            widths[bit] = (direction, None)
    return widths


def write_bench(netlist, chains, headers, build, margin, seed):
    count = len(chains)
    lengths = [len(chains[chain]) for chain in range(count)]
    polarity = [headers[chain][1] for chain in range(count)]
    cycles = 2 * max(lengths) + margin

    # Patterns
    sequences = []
    for chain in range(count):
        generator = random.Random(seed * 1000 + chain)
        sequences.append([generator.getrandbits(1) for _ in range(cycles + 1)])
    pattern_lines, expected_lines, mask_lines = [], [], []
    checked = 0
    for step in range(cycles):
        pattern = expected = mask = 0
        sample = step + 1
        for chain in range(count):
            pattern |= sequences[chain][step] << chain
            source = sample - lengths[chain]
            if source >= 0:
                expected |= (sequences[chain][source] ^ polarity[chain]) << chain
                mask |= 1 << chain
                checked += 1
        pattern_lines.append(format(pattern, f"0{count}b"))
        expected_lines.append(format(expected, f"0{count}b"))
        mask_lines.append(format(mask, f"0{count}b"))
    for name, lines in (("pattern", pattern_lines), ("expected", expected_lines), ("mask", mask_lines)):
        with open(os.path.join(build, f"{name}.mem"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # Ports held in shift mode
    held = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "reg_rst_n": 1}
    widths = port_widths(netlist)
    declarations, connections, settings = [], [], []
    for name, (direction, top) in sorted(widths.items()):
        vector = f"[{top}:0] " if top is not None else ""
        kind = "reg" if direction == "input" else "wire"
        declarations.append(f"  {kind} {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in ("clk", "scan_in"):
            settings.append(f"    {name} = {held.get(name, 0)};")
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CYCLES = {cycles};
  localparam integer CHAINS = {count};
{chr(10).join(declarations)}
  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  reg [CHAINS-1:0] expected [0:CYCLES-1];
  reg [CHAINS-1:0] mask [0:CYCLES-1];
  reg [CHAINS-1:0] reported;
  reg [CHAINS-1:0] difference;
  integer step;
  integer chain;
  integer errors;
  integer compared;

  lre_top dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{os.path.join(build, 'pattern.mem')}", pattern);
    $readmemb("{os.path.join(build, 'expected.mem')}", expected);
    $readmemb("{os.path.join(build, 'mask.mem')}", mask);
    clk = 1'b0;
{chr(10).join(settings)}
    scan_in = pattern[0];
    errors = 0;
    compared = 0;
    reported = 0;
    #({SHIFT_HALF_NS});
    for (step = 0; step < CYCLES; step = step + 1) begin
      clk = 1'b1;
      #({SHIFT_HALF_NS});
      clk = 1'b0;
      difference = (scan_out ^ expected[step]) & mask[step];
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (mask[step][chain]) begin
          compared = compared + 1;
          if (difference[chain] !== 1'b0) begin
            errors = errors + 1;
            if (!reported[chain]) begin
              reported[chain] = 1'b1;
              $display("SCAN: chain %0d first mismatch after %0d clocks: scan_out %b, expected %b",
                       chain, step + 1, scan_out[chain], expected[step][chain]);
            end
          end
        end
      end
      if (step + 1 < CYCLES) begin
        scan_in = pattern[step + 1];
      end
      #({SHIFT_HALF_NS});
    end
    $display("SCAN RESULT: %0d of %0d scan_out bits wrong, %0d clocks", errors, compared, CYCLES);
    $finish;
  end
endmodule
"""
    path = os.path.join(build, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write(bench)
    return path, cycles, checked


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist after stitching")
    parser.add_argument("--chains", required=True, help="chain order view")
    parser.add_argument("--build", help="work folder (default: scan_sim beside the netlist)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--margin", type=int, default=64, help="extra shift clocks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    build = os.path.abspath(args.build or os.path.join(os.path.dirname(args.netlist), "scan_sim"))
    os.makedirs(build, exist_ok=True)

    chains, headers, problems = read_chains(args.chains)
    count = len(chains)
    if problems or count == 0 or sorted(chains) != list(range(count)) \
            or any(chain not in headers for chain in chains):
        for line in problems[:10]:
            print(f"SCAN: {line}")
        print("FAIL: chain order view unreadable or incomplete")
        return 1

    netlist = read_verilog(args.netlist)
    for port in [f"scan_in[{chain}]" for chain in range(count)] + \
            [f"scan_out[{chain}]" for chain in range(count)] + ["clk", "scan_en", "test_mode"]:
        if port not in netlist.ports:
            print(f"FAIL: netlist has no port {port}")
            return 1

    try:
        models = write_cell_models(set(netlist.master.values()), build)
    except (RuntimeError, FileNotFoundError) as error:
        print(f"FAIL: {error}")
        return 1
    macros = sorted(os.path.join(ROOT, "macros", name) for name in os.listdir(os.path.join(ROOT, "macros"))
                    if name.endswith(".sv"))
    bench, cycles, checked = write_bench(netlist, chains, headers, build, args.margin, args.seed)
    sources = [bench, os.path.abspath(args.netlist)] + models + macros
    print(f"SCAN: {count} chains, lengths {min(len(c) for c in chains.values())} to "
          f"{max(len(c) for c in chains.values())}, {cycles} shift clocks, {checked} bits to compare")

    if args.simulator == "verilator":
        objects = os.path.join(build, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        code, text = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                          "-Wno-MULTITOP", "--top-module", "scan_shift_tb", "-j", str(args.jobs),
                          "--Mdir", objects, "-o", "scan_shift_sim",
                          "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources,
                         os.path.join(build, "compile.log"))
        # The macros see random enables while the chains shift, and their
        # models report the collisions as errors, which must not stop the run.
        command = [os.path.join(objects, "scan_shift_sim"), "+verilator+rand+reset+2",
                   "+verilator+error+limit+1000000000"]
    else:
        image = os.path.join(build, "scan_shift.vvp")
        code, text = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources,
                         os.path.join(build, "compile.log"))
        command = ["vvp", "-n", image]
    if code != 0:
        print(text[-3000:])
        print(f"FAIL: {args.simulator} could not build the simulation")
        return 1

    code, text = run(command, os.path.join(build, "run.log"))
    lines = [line for line in text.splitlines() if line.startswith("SCAN")]
    collisions = text.count("read and write of word")
    if collisions:
        lines.insert(0, f"SCAN: {collisions} macro collision reports during the shift (expected, ignored)")
    for line in lines[:40]:
        print(line)
    result = [line for line in lines if line.startswith("SCAN RESULT")]
    match = re.match(r"SCAN RESULT: (\d+) of (\d+) ", result[0]) if result else None
    passed = match is not None and int(match.group(1)) == 0 \
        and int(match.group(2)) == checked and checked > 0
    if match and int(match.group(2)) != checked:
        print(f"SCAN: the bench compared {match.group(2)} bits, expected {checked}")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
