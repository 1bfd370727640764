#!/usr/bin/env python3
import argparse
import re
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING_FILES = ("signoff/pending",)
VERDICT_WORDS = ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR")

# Steps that end on a verdict line, by the line's first words. The others are judged by exit status.
VERDICT_LINES = {
    "signoff": "SIGNOFF",
    "four_state": "FOUR-STATE",
    "four_state_netlist": "FOUR-STATE",
    "scan_shift": "SCAN SHIFT",
    "clock_tree": "CLOCK TREE",
    "clock_pairs": "CLOCK PAIRS",
    "cell_mix": "CELL MIX",
    "views_abstract": "VIEWS ABSTRACT",
    "views_liberty": "VIEWS LIBERTY",
}
OWN_CHECKS = set(VERDICT_LINES) - {"signoff"}


def own_pending_rows():
    """Pending rows of the project's own checks: a key without a colon, then the reason."""
    rows = {}
    for place in PENDING_FILES:
        path = ROOT / place
        if not path.is_file():
            continue
        for line in path.read_text().splitlines():
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if ":" not in key:
                rows[key] = (reason.strip(), place)
    return rows


def read_step(folder, name):
    """The step's verdict word, exit status and verdict line, as the step left them."""
    status_file, log = folder / f"{name}.status", folder / f"{name}.log"
    if not status_file.exists() or not log.exists():
        return "NOT RUN", None, "no exit status was recorded"
    text = status_file.read_text().strip()
    if not text.isdigit():
        return "ERROR", None, f"unreadable exit status '{text}'"
    status = int(text)
    prefix = VERDICT_LINES.get(name)
    if prefix is None:
        return ("PASS" if status == 0 else "FAIL"), status, ""
    pattern = re.compile(re.escape(prefix) + r" (" + "|".join(VERDICT_WORDS) + r")\b.*")
    lines = [pattern.fullmatch(line.strip()) for line in log.read_text(errors="replace").splitlines()]
    lines = [match for match in lines if match]
    if not lines:
        return "NO VERDICT", status, f"no {prefix} line in the log"
    return lines[-1].group(1), status, lines[-1].group(0)


def main():
    parser = argparse.ArgumentParser(description="table of the steps of make signoff and their verdicts")
    parser.add_argument("steps", type=Path, help="folder with NAME.log and NAME.status of each step")
    parser.add_argument("summary", type=Path, help="where the table is written")
    parser.add_argument("names", nargs="+", help="the steps, in the order they ran")
    arguments = parser.parse_args()

    pending = own_pending_rows()
    rows = []
    for name in arguments.names:
        verdict, status, detail = read_step(arguments.steps, name)
        passed = verdict == "PASS" and status == 0
        if verdict == "PASS" and not passed:
            detail += f", but exit status {status}"
        if name in pending and name in OWN_CHECKS:
            reason, place = pending[name]
            if passed:
                verdict, passed, detail = "FAIL", False, f"{detail}; passes, so its row in {place} must go"
            elif verdict == "FAIL" and status == 1:
                verdict, detail = "OPEN", f"{detail}; {place}: {reason}"
        rows.append((name, verdict, "" if status is None else str(status), detail, passed))
    for key in sorted(set(pending) - OWN_CHECKS):
        rows.append((key, "FAIL", "", f"row in {pending[key][1]} names no check of make signoff", False))

    # OVERALL
    # As with signoff, OPEN exits with 0, because every miss then stands on a pending list.
    missed = [name for name, verdict, _, _, passed in rows if not passed]
    if not missed:
        overall = "PASS"
    elif all(verdict == "OPEN" for _, verdict, _, _, passed in rows if not passed):
        overall = "OPEN"
    else:
        overall = "FAIL"

    lines = [f"{'step':20} {'verdict':10} {'exit':4}  detail"]
    lines += [f"{name:20} {verdict:10} {status:4}  {detail}".rstrip() for name, verdict, status, detail, _ in rows]
    lines.append(f"logs: {arguments.steps}/STEP.log")
    lines.append(f"SIGN-OFF SUMMARY {overall}" + (f", not passed: {' '.join(missed)}" if missed else ""))
    arguments.summary.parent.mkdir(parents=True, exist_ok=True)
    arguments.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if overall == "FAIL" else 0


if __name__ == "__main__":
    # A crash is a summary that could not be made, never a pass
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
