#!/usr/bin/env python3
"""Counter saturation tests in RTL simulation: the PM slice's counts and PM_CUT, and the partition's count of lost records.

usage: saturation.py --simulator CMD [--out DIR] [--damage PATCH] [--only NAME ...]

--damage runs the tests on a copy of the RTL with the patch applied, which
must then fail.
"""
import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SLICE_FILES = ["rtl/pm_slice.v", "rtl/pm_bank_ram.v", "tb/models/fakeram7_256x256.v", "rtl/cdc_sync.v", "rtl/clk_gate.v"]
QUEUE_FILES = ["rtl/pm_queue.v", "rtl/cdc_sync.v", "rtl/clk_gate.v"]

# name, testbench top, its file, design files, plusargs
TESTS = [
    ("records lost", "pm_queue_tb", "tb/unit/pm_queue_tb.sv", QUEUE_FILES, []),
    ("main counts", "pm_slice_tb", "tb/unit/pm_slice_tb.sv", SLICE_FILES, ["+test=main"]),
    ("short counts", "pm_slice_tb", "tb/unit/pm_slice_tb.sv", SLICE_FILES, ["+test=short"]),
    ("PM_CUT", "pm_slice_tb", "tb/unit/pm_slice_tb.sv", SLICE_FILES, ["+test=cut"]),
]

ITEM_PREFIXES = ("pass  ", "FAIL  ", "PASS ", "FAIL ")


def kit_cells():
    """The kit's sequential cell models, which hold the clock-gating cell of clk_gate."""
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell",
                        "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.exists(path):
        raise FileNotFoundError(f"no cell models at {path}")
    return path


def damaged_copy(patch, folder):
    """Copies the RTL into folder and applies the patch; returns the patched files."""
    target = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl"), target)
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", folder, "-i", os.path.abspath(patch)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"the patch does not apply: {result.stdout.strip()}")
    patched = [line.split()[-1] for line in result.stdout.splitlines() if line.startswith("patching file")]
    return patched


def run_test(simulator, name, top, bench, design, plusargs, rtl_folder, folder):
    os.makedirs(folder)
    files = [os.path.join(ROOT, bench)]
    for path in design:
        if path.startswith("rtl/") and rtl_folder:
            files.append(os.path.join(rtl_folder, os.path.basename(path)))
        else:
            files.append(os.path.join(ROOT, path))
    files.append(kit_cells())
    file_list = os.path.abspath(os.path.join(folder, "files.f"))
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")

    command = simulator.split()
    if os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    started = time.monotonic()
    result = subprocess.run(command + [top, file_list] + plusargs, cwd=folder, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - started
    with open(os.path.join(folder, "simulation.log"), "w") as out:
        out.write(result.stdout)

    lines = [line for line in result.stdout.splitlines() if line.startswith(ITEM_PREFIXES)]
    verdicts = [line for line in lines if not line.startswith(("pass  ", "FAIL  "))]
    for line in lines:
        print(f"{line}, {seconds:.1f} s" if line in verdicts else line)
    passed = result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("PASS ")
    passed = passed and not any(line.startswith("FAIL") for line in lines)
    if not verdicts:
        print(result.stdout[-3000:])
        print(f"FAIL {name}: not run: the simulation ended with {result.returncode} and printed no verdict, {seconds:.1f} s")
    if not passed and verdicts and verdicts[0].startswith("PASS "):
        print(f"FAIL {name}: the simulation ended with {result.returncode}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", default=os.environ.get("RTL_SIM"))
    parser.add_argument("--out", default="build/checks/saturation")
    parser.add_argument("--damage")
    parser.add_argument("--only", nargs="+", choices=[test[0] for test in TESTS])
    args = parser.parse_args()

    label = "saturation"
    if not args.simulator:
        print(f"FAIL {label}: not run: no simulator command (--simulator or RTL_SIM)")
        return 1
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    rtl_folder = None
    if args.damage:
        try:
            patched = damaged_copy(args.damage, os.path.join(args.out, "damaged"))
        except (OSError, RuntimeError) as error:
            print(f"FAIL {label}: not run: {error}")
            return 1
        rtl_folder = os.path.abspath(os.path.join(args.out, "damaged", "rtl"))
        print(f"damaged copy: {os.path.basename(args.damage)} applied to {', '.join(patched)}")

    tests = [test for test in TESTS if not args.only or test[0] in args.only]
    failed = []
    for name, top, bench, design, plusargs in tests:
        folder = os.path.join(args.out, name.replace(" ", "_").lower())
        try:
            passed = run_test(args.simulator, name, top, bench, design, plusargs, rtl_folder, folder)
        except OSError as error:
            print(f"FAIL {name}: not run: {error}")
            passed = False
        if not passed:
            failed.append(name)

    if failed:
        print(f"FAIL {label}: {len(failed)} of {len(tests)} tests failed ({', '.join(failed)})")
        return 1
    print(f"PASS {label}: {len(tests)} of {len(tests)} tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
