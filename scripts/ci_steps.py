#!/usr/bin/env python3
# ============================================================================
# ci_steps.py
# Timed CI steps and their summary table
# ============================================================================

import argparse
import fcntl
import os
import re
import subprocess
import sys
import time
import traceback

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def clock(seconds):
    return time.strftime("%H:%M:%S", time.localtime(seconds))


# Steps end side by side, so each block is written whole under a lock.
def say(folder, text):
    with open(os.path.join(folder, "output.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        sys.stdout.write(text if text.endswith("\n") else text + "\n")
        sys.stdout.flush()


# ----------------------------------------------------------------------------
# Verdict of one step
# ----------------------------------------------------------------------------

def listed(step, pending):
    key = re.compile(re.escape(step) + r"\s")
    with open(pending) as items:
        return any(key.match(line) for line in items)


def verdict(step, status, pending):
    if status == 0:
        return "passed", ""
    try:
        if listed(step, pending):
            return "open", f" (listed in {pending})"
    except OSError as error:
        return "FAILED", f" ({pending} cannot be read: {error.strerror})"
    return "FAILED", ""


# The step's make runs its own prerequisites one at a time, as it would
# alone, so the job slots of the CI make are taken out of its flags.
def serial_flags(flags):
    flags = re.sub(r"(^|\s)-j\d*(?=\s|$)", " ", flags)
    flags = re.sub(r"(^|\s)--jobserver-(auth|fds)=\S+", " ", flags)
    return flags.strip()


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def run(args):
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise SystemExit("ci_steps.py: no command for step " + args.step)
    log_path = os.path.join(args.dir, args.step + ".log")
    status_path = os.path.join(args.dir, args.step + ".status")
    environment = dict(os.environ, MAKEFLAGS=serial_flags(os.environ.get("MAKEFLAGS", "")))

    start = time.time()
    say(args.dir, f"{clock(start)} start {args.step}")
    with open(log_path, "w") as log:
        try:
            status = subprocess.call(command, stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
                                     env=environment)
        except OSError as error:
            log.write(f"{args.step}: cannot start {command[0]}: {error.strerror}\n")
            status = 127
    end = time.time()

    result, reason = verdict(args.step, status, args.pending)
    with open(status_path, "w") as record:
        record.write(f"{result}\t{status}\t{start:.1f}\t{end:.1f}\n")

    with open(log_path, errors="replace") as log:
        output = log.read()
    if output and not output.endswith("\n"):
        output += "\n"
    say(args.dir, f"==== {args.step}, {clock(start)} to {clock(end)}, {end - start:.0f} s\n{output}"
                  f"step {result}: {args.step}, exit {status} after {end - start:.0f} s{reason}")


def table(args):
    rows = []
    for step in args.steps:
        try:
            with open(os.path.join(args.dir, step + ".status")) as record:
                result, status, start, end = record.read().split()
            rows.append((step, result, float(start), float(end)))
        except (OSError, ValueError):
            rows.append((step, "not run", None, None))

    timed = [row for row in rows if row[2] is not None]
    first = min((row[2] for row in timed), default=0)
    last = max((row[3] for row in timed), default=0)

    print()
    print(f"{'step':<24}{'result':<9}{'start':>10}{'end':>10}{'from':>7}{'to':>7}{'seconds':>9}")
    for step, result, start, end in sorted(rows, key=lambda row: (row[2] is None, row[2] or 0, row[0])):
        if start is None:
            print(f"{step:<24}{result}")
        else:
            print(f"{step:<24}{result:<9}{clock(start):>10}{clock(end):>10}"
                  f"{start - first:>7.0f}{end - first:>7.0f}{end - start:>9.0f}")
    if timed:
        print(f"wall time {last - first:.0f} s, {clock(first)} to {clock(last)}; "
              f"the steps add up to {sum(row[3] - row[2] for row in timed):.0f} s")
    print()

    opened = [row[0] for row in rows if row[1] == "open"]
    failed = [row[0] for row in rows if row[1] not in ("passed", "open")]
    if opened:
        print(f"open steps, listed in {args.pending}:")
        print("\n".join(opened))
    if failed:
        print("failed steps:")
        print("\n".join(failed))
        return 1
    print("CI passed")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run a CI step with its times, or print the table of all steps.")
    commands = parser.add_subparsers(dest="what", required=True)

    step = commands.add_parser("run", help="run one step into DIR/STEP.log and print it when it ends")
    step.add_argument("--dir", required=True)
    step.add_argument("--pending", required=True)
    step.add_argument("step")
    step.add_argument("command", nargs=argparse.REMAINDER)

    summary = commands.add_parser("table", help="print the times and results of the steps")
    summary.add_argument("--dir", required=True)
    summary.add_argument("--pending", required=True)
    summary.add_argument("steps", nargs="+")

    args = parser.parse_args()
    os.makedirs(args.dir, exist_ok=True)
    if args.what == "table":
        return table(args)

    # A step that the runner could not finish is recorded as failed, and the
    # runner exits 0 so that the CI make goes on with the other steps.
    try:
        run(args)
    except Exception:
        with open(os.path.join(args.dir, args.step + ".status"), "w") as record:
            now = time.time()
            record.write(f"FAILED\t-1\t{now:.1f}\t{now:.1f}\n")
        say(args.dir, f"step FAILED: {args.step}, the runner stopped\n{traceback.format_exc()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
