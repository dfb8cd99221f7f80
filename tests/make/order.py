#!/usr/bin/env python3
"""Order of the hand-off under make signoff.

scripts/handoff.sh reads the stamps of the final, GDS, view and scan stages of both levels, so
each of those stages has to be built before it runs. This check prints the commands of
`make -n signoff-mpe` (the top's sign-off and all that it needs) with the prerequisites taken
in their written order and in reverse order (GNU make's --shuffle=reverse), and fails unless
every one of those stages comes before the hand-off in both. A stage that is missing from the
commands, a hand-off that is missing or comes twice, or a make that fails, fails the check.

usage: tests/make/order.py [MAKEFILE_DIR]
"""
import re
import subprocess
import sys

LEVELS = ("mpe_tile", "mpe")
STAGES = ("final", "gds", "views_final_ss", "views_final_tt", "views_final_ff", "scan", "scan_sim")
HANDOFF = "bash scripts/handoff.sh"
STAGE_CALL = re.compile(r"scripts/stage\.sh (\S+) (\S+) ")


def order(directory, shuffle):
    """Return the failures in one dry run."""
    command = ["make", "-C", directory, "-n", "--no-print-directory", f"--shuffle={shuffle}", "signoff-mpe"]
    run = subprocess.run(command, capture_output=True, text=True, check=False)
    if run.returncode != 0:
        return [f"{' '.join(command)} exited with {run.returncode}: {run.stderr.strip()[-400:]}"]
    first = {}
    handoff = []
    for number, line in enumerate(run.stdout.splitlines()):
        if HANDOFF in line:
            handoff.append(number)
        for level, stage in STAGE_CALL.findall(line):
            names = [stage.replace("${corner,,}", corner) for corner in ("ss", "tt", "ff")]
            for name in set(names):
                first.setdefault((level, name), number)
    if len(handoff) != 1:
        return [f"--shuffle={shuffle}: the hand-off comes {len(handoff)} times, not once"]
    failures = []
    for level in LEVELS:
        for stage in STAGES:
            where = first.get((level, stage))
            if where is None:
                failures.append(f"--shuffle={shuffle}: no stage {stage} of {level}")
            elif where > handoff[0]:
                failures.append(f"--shuffle={shuffle}: stage {stage} of {level} comes after the hand-off")
    return failures


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else "."
    failures = order(directory, "none") + order(directory, "reverse")
    for failure in failures:
        print(f"order: {failure}")
    if failures:
        print("order FAIL")
        return 1
    print(f"order PASS: {len(LEVELS) * len(STAGES)} stages come before the hand-off in both prerequisite orders")
    return 0


if __name__ == "__main__":
    sys.exit(main())
