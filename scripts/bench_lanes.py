#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bench_lanes.py : testbench runs at another LANES setting
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = "rtl/imber_ecr_pkg.sv"
MODELS = ["sim/fakeram7_256x32.sv", "sim/fakeregfile_64x64.sv", "tb/ICGx1_ASAP7_75t_R.sv"]

# The bad run takes the 32-lane throttle out of the ingress, so that beats
# reach a partition faster than it takes them
THROTTLE = "assign throttle      = (LANES < 64) && broadcast_busy;"


class CannotRun(Exception):
    pass


def run(command, log_path, cwd, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            return None
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} not found")
    return result.returncode


def replace_once(path, old, new):
    with open(path) as source:
        text = source.read()
    if text.count(old) != 1:
        raise CannotRun(f"{os.path.relpath(path, ROOT)}: expected one '{old}'")
    with open(path, "w") as target:
        target.write(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--no-throttle", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    verdict = f"BENCH-LANES-{args.lanes}" + ("-BAD" if args.no_throttle else "")
    start = time.time()
    try:
        if shutil.which("verilator") is None:
            raise CannotRun("missing tool verilator")
        with open(os.path.join(ROOT, "design.json")) as source:
            design = json.load(source)
        bench = design["bench"]

        # Copy of the sources with the lane count set in the package
        tree = os.path.join(args.out, "tree")
        shutil.rmtree(tree, ignore_errors=True)
        for folder in ("rtl", "sim", "tb"):
            shutil.copytree(os.path.join(ROOT, folder), os.path.join(tree, folder))
        package = os.path.join(tree, PACKAGE)
        with open(package) as source:
            text = source.read()
        text, count = re.subn(r"(localparam int LANES\s*=\s*)\d+;", rf"\g<1>{args.lanes};", text)
        if count != 1:
            raise CannotRun(f"{PACKAGE}: LANES not found")
        with open(package, "w") as target:
            target.write(text)
        if args.no_throttle:
            replace_once(os.path.join(tree, "rtl/ingress.sv"), THROTTLE, "assign throttle      = 1'b0;")

        # Build as the sign-off bench is built
        sources = MODELS + design["files"] + bench["files"]
        command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-j", str(args.threads), "--timescale", bench.get("timescale", "1ns/1ps"),
                   "--top-module", bench["top"], "-Mdir", os.path.join(args.out, "obj"), "-o", "bench"] + sources
        if run(command, os.path.join(args.out, "build.log"), tree, 1800) != 0:
            raise CannotRun(f"verilator build failed (log {os.path.join(args.out, 'build.log')})")

        period = design["clocks"][0]["period_ns"]
        passed = 0
        failed = 0
        print(f"LANES {args.lanes}" + (", ingress throttle removed" if args.no_throttle else ""))
        for number, plusargs in enumerate(bench["plusargs"], 1):
            log_path = os.path.join(args.out, f"run{number}.log")
            code = run([os.path.join(args.out, "obj", "bench")] + plusargs.split() + [f"+period_ns={period}"],
                       log_path, ROOT, 300)
            with open(log_path) as log:
                lines = [line.rstrip() for line in log if line.strip()]
            reason = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line), "")
            ok = code == 0 and "BENCH PASS" in lines and not reason
            passed += ok
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'}  {plusargs:<48} {reason[:100]}")
    except CannotRun as error:
        print(f"{verdict}: FAIL (could not run: {error})")
        return 1

    print(f"{passed} passed, {failed} failed in {time.time() - start:.0f} s")
    if args.no_throttle:
        ok = failed > 0
        print(f"{verdict}: {'PASS' if ok else 'FAIL'} (the runs {'fail' if ok else 'pass'} without the throttle)")
    else:
        ok = failed == 0 and passed > 0
        print(f"{verdict}: {'PASS' if ok else 'FAIL'} ({passed} of {passed + failed} runs pass)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
