#!/usr/bin/env python3
"""Four-state reset simulation of coquille_rtr in Icarus Verilog."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/fourstate/fourstate_tb.sv"
MODELS = ["sim/fakeregfile_64x64.sv", "sim/fakeram_256x64.sv", "sim/fakeram_256x128.sv",
          "sim/ICGx1_ASAP7_75t_R.sv"]


def fail(text):
    print(f"fourstate: FAIL: {text}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} timed out after {timeout} s")
    with open(log, "w") as channel:
        channel.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the design file RTL")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--timeout", type=int, default=300, help="seconds per tool")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as channel:
        design = json.load(channel)
    files = list(design["files"])
    for item in args.replace:
        original, _, substitute = item.partition("=")
        if original not in files or not os.path.isfile(substitute):
            fail(f"cannot replace {original} with {substitute}")
        files[files.index(original)] = os.path.abspath(substitute)
    for name in files + MODELS + [BENCH]:
        if not os.path.isfile(os.path.join(ROOT, name)):
            fail(f"{name} is missing")

    os.makedirs(args.out, exist_ok=True)
    image = os.path.join(os.path.abspath(args.out), "fourstate.vvp")
    if os.path.exists(image):
        os.remove(image)

    # Compile. Icarus warns that it makes processes with constant selects sensitive to the whole
    # vector, which costs run time only, so those lines are counted and left out of the log.
    compile_log = os.path.join(args.out, "fourstate_compile.log")
    result = run([args.iverilog, "-g2012", "-s", "fourstate_tb", "-o", image] + files + MODELS + [BENCH],
                 compile_log, args.timeout)
    messages = (result.stdout + result.stderr).splitlines()
    sensitivity = [line for line in messages if "constant selects in always_" in line]
    others = [line for line in messages if line not in sensitivity]
    if others:
        print("\n".join(others))
    print(f"fourstate: {len(sensitivity)} notes on constant selects in always processes")
    if result.returncode != 0 or not os.path.isfile(image):
        fail(f"iverilog exited with {result.returncode}, see {compile_log}")

    # Simulate
    run_log = os.path.join(args.out, "fourstate_run.log")
    result = run([args.vvp, "-n", image], run_log, args.timeout)
    output = result.stdout + result.stderr
    print(output, end="")
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {run_log}")
    summary = re.search(r"^fourstate: (\d+) samples \((\d+) in reset\) of (\d+) control outputs, (\d+) unknown$",
                        output, re.M)
    verdicts = re.findall(r"^FOURSTATE (PASS|FAIL)$", output, re.M)
    if summary is None or len(verdicts) != 1:
        fail(f"the testbench gave no summary, see {run_log}")
    samples, in_reset, groups, unknown = (int(value) for value in summary.groups())
    if verdicts[0] != "PASS" or unknown or in_reset == 0 or samples <= in_reset or groups == 0:
        fail(f"{unknown} unknown control outputs in {samples} samples")
    print(f"fourstate: PASS, {groups} control outputs known in {samples} samples ({in_reset} in reset)")


if __name__ == "__main__":
    main()
