#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fourstate_sim.py : four-state reset check of the RTL in Icarus
# ----------------------------------------------------------------------------
"""Run tb/fourstate_tb.sv on the RTL in Icarus and fail on an unknown output.

Icarus does not parse all of the RTL's SystemVerilog (packed array
parameters, assignment patterns with member names), so Yosys elaborates the
design.json files with read_slang first and writes them as plain Verilog
processes. The macro models and the clock gate model are read as they are.
"""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    return result.returncode, text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design.json; its files are read relative to its folder")
    parser.add_argument("--bench", default=os.path.join(ROOT, "tb", "fourstate_tb.sv"))
    parser.add_argument("--build", default=os.path.join(ROOT, os.environ.get("BUILD_DIR", "build/lre"), "fourstate"),
                        help="work folder for the elaborated RTL, the bench build and logs")
    args = parser.parse_args()

    design_path = os.path.abspath(args.design)
    source_root = os.path.dirname(design_path)
    with open(design_path) as handle:
        design = json.load(handle)
    rtl_files = [os.path.join(source_root, name) for name in design["files"]]
    macro_files = [os.path.join(source_root, "macros", name + ".sv") for name in design["macros"]]
    model_files = [os.path.join(source_root, "tb", "models", "ICGx1_ASAP7_75t_R.sv")]
    for path in rtl_files + macro_files + model_files + [args.bench]:
        if not os.path.isfile(path):
            print(f"FAIL: missing source {path}")
            return 1

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

    # Elaboration
    # Macros and the clock gate stay black boxes here and take their own
    # simulation models below.
    elaborated = os.path.join(build, "lre_rtl.v")
    script = os.path.join(build, "elaborate.ys")
    with open(script, "w") as handle:
        for name in design["macros"]:
            handle.write(f"read_liberty -lib {os.path.join(lib_dir, name + '.lib')}\n")
        handle.write(f"read_liberty -lib {os.path.join(lib_dir, 'asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib')}\n")
        handle.write(f"read_slang --ignore-assertions --top {design['top']} {' '.join(rtl_files)}\n")
        handle.write(f"hierarchy -top {design['top']}\n")
        handle.write("proc\n")
        handle.write("bwmuxmap\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {elaborated}\n")
    code, text = run(["yosys", "-q", "-l", os.path.join(build, "elaborate.log"), "-s", script],
                     os.path.join(build, "elaborate.out"))
    if code != 0:
        print(text[-3000:])
        print("FAIL: Yosys elaboration")
        return 1

    # Bench
    image = os.path.join(build, "fourstate.vvp")
    code, text = run(["iverilog", "-g2012", "-s", "fourstate_tb", "-o", image,
                      args.bench, elaborated] + macro_files + model_files,
                     os.path.join(build, "iverilog.log"))
    if code != 0:
        print(text[-3000:])
        print("FAIL: Icarus compile")
        return 1

    code, text = run(["vvp", "-n", image], os.path.join(build, "vvp.log"))
    lines = [line for line in text.splitlines() if line.startswith("FOURSTATE")]
    for line in lines:
        print(line)
    passed = code == 0 and any(line.startswith("FOURSTATE PASS") for line in lines) \
        and not any(line.startswith("FOURSTATE FAIL") for line in lines)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
