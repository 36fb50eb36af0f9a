"""Runs sby tasks and checks each against the outcome it must have."""

import argparse
import re
import shutil
import subprocess
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def run_task(job, task, prefix, timeout):
    start = time.monotonic()
    command = ["sby", "-f", "--prefix", str(prefix), f"{job}.sby", task]
    try:
        result = subprocess.run(command, cwd=HERE, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"no answer within {timeout} s", None
    seconds = time.monotonic() - start

    status = "ERROR"
    match = re.search(r"DONE \((\w+), rc=\d+\)", output)
    if code is None:
        status = "TIMEOUT"
    elif match:
        status = match.group(1)
    details = [line.split("summary: ", 1)[1].strip() for line in output.splitlines()
               if "summary: " in line and re.search(r"failed assertion|counterexample|reached cover|successful proof", line)]
    if status == "ERROR":
        details += [line for line in output.splitlines() if "ERROR" in line or "rror:" in line][:5]
    return status, seconds, details


def run_tasks(job, expected, work, timeout, only=None):
    """expected maps each task to PASS, or to FAIL and the assertion that must fail (a bad input)."""
    work.mkdir(parents=True, exist_ok=True)
    failed = False
    for task, outcome in expected.items():
        if only and task not in only:
            continue
        status, seconds, details = run_task(job, task, work / job, timeout)
        wanted, _, assertion = outcome.partition(" ")
        met = status == wanted
        if met and assertion:
            met = any(f"failed assertion {job}.{assertion} " in line for line in details)
        verdict = "as expected" if met else f"expected {outcome}"
        print(f"{task:<14} {status:<8} {seconds:6.0f} s  {verdict}")
        for line in details:
            print("    " + line)
        if not met:
            failed = True
    return not failed


def main(job, expected, description, claim, prepare=None):
    """Command line of one proof: runs its tasks (or some of them) and says whether it holds."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "formal", help="folder of the solver runs")
    parser.add_argument("--task", action="append", choices=list(expected), help="run only these tasks")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each task")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        raise SystemExit(f"{job}: sby is not installed")
    if prepare:
        prepare()
    if not run_tasks(job, expected, args.work, args.timeout, args.task):
        print(f"FAIL: {job} is not proved")
        return 1
    if args.task:
        print(f"{job}: the chosen tasks ended as expected, which alone proves nothing")
    else:
        print(f"PASS: {claim}")
    return 0
