#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stage_margins.py : setup margin of each stage at the slow corner
# -----------------------------------------------------------------------------

import argparse
import pathlib
import sys

STAGES = [("3_place", 85.0), ("4_cts", 40.0), ("6_final", 0.0)]


def read_summary(path):
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) != 2:
            raise ValueError(f"line {number} has no value: {line!r}")
        fields[words[0]] = words[1].strip()
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=pathlib.Path, help="the block's reports folder")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=MARGIN_PS",
                        help="replaces the stage list; repeat for each stage")
    args = parser.parse_args()

    stages = STAGES
    if args.stage:
        stages = []
        for item in args.stage:
            name, _, margin = item.partition("=")
            stages.append((name, float(margin)))

    failed = 0
    for stage, margin in stages:
        label = f"stage_margins {stage}"
        path = args.reports / f"{stage}_summary.rpt"
        try:
            fields = read_summary(path)
            wns = float(fields["setup_wns_ps"])
            corner = fields["corner"]
        except FileNotFoundError:
            print(f"FAIL  {label:<22} could not run: no {path}")
            failed += 1
            continue
        except (KeyError, ValueError) as error:
            print(f"FAIL  {label:<22} could not run: {path.name} unreadable ({error})")
            failed += 1
            continue
        if corner != "slow":
            print(f"FAIL  {label:<22} could not run: {path.name} is timed at {corner}, not slow")
            failed += 1
            continue

        # The routed stage counts only when timed with extracted parasitics
        source = fields.get("parasitics", "")
        note = ""
        if stage.startswith("6_") or stage.startswith("5_"):
            if not source.startswith("OpenRCX"):
                print(f"FAIL  {label:<22} could not run: {path.name} names no extracted "
                      f"parasitics ({source or 'none'})")
                failed += 1
                continue
            note = f", {source}"
        ok = wns >= margin
        failed += not ok
        verdict = "PASS" if ok else "FAIL"
        print(f"{verdict}  {label:<22} setup WNS {wns:+.1f} ps at SS, margin {margin:+.0f} ps{note}")

    print(f"{len(stages) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
