#!/usr/bin/env python3
# Unit testbench runner

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys
import threading
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import rtl_sources  # noqa: E402
import stage  # noqa: E402

ABSENT = 77
PRINT_LOCK = threading.Lock()
KNOWN_MISSES = pathlib.Path("tests/known_misses.tsv")


def known_misses(path=KNOWN_MISSES):
    """Benches listed as known misses: bench -> (failed count, failing tests, reason)."""
    listed = {}
    if not path.is_file():
        return listed
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1].isdigit():
            raise ValueError(f"{path}:{number}: expected bench, failed count, tests, reason")
        bench, count, tests, reason = fields
        listed[bench] = (int(count), sorted(t for t in tests.split(",") if t.strip()), reason)
    return listed


def failing_tests(text):
    return sorted(set(re.findall(r"^TEST (\S+): FAIL", text, re.M)))


def say(text):
    with PRINT_LOCK:
        print(text, flush=True)


def find_units(tb_dir):
    units = []
    for folder in sorted(pathlib.Path(tb_dir).iterdir()) if pathlib.Path(tb_dir).is_dir() else []:
        if (folder / f"tb_{folder.name}.sv").is_file():
            units.append(folder.name)
    return units


def read_list(listing):
    """Entries of a file list, with every list that it names after -f read in its place."""
    if not listing.is_file():
        raise FileNotFoundError(f"{listing} is missing")
    words = []
    for line in listing.read_text().splitlines():
        line = re.sub(r"//.*|#.*", "", line).strip()
        if line:
            words += [os.path.expandvars(e) for e in shlex.split(line)]
    entries = []
    while words:
        word = words.pop(0)
        if word == "-f" and words:
            entries += read_list(pathlib.Path(words.pop(0)))
        else:
            entries.append(word)
    return entries


def file_list(unit, tb_dir):
    """Sources and options from files.f, with the testbench itself appended when it is not listed."""
    entries = read_list(pathlib.Path(tb_dir) / unit / "files.f")
    testbench = str(pathlib.Path(tb_dir) / unit / f"tb_{unit}.sv")
    sources = [e for e in entries if not e.startswith(("-", "+"))]
    if testbench not in sources:
        entries.append(testbench)
    return entries


def inputs_of(entries):
    files = []
    for entry in entries:
        expanded = entry
        if entry.startswith("+incdir+"):
            files += [p for p in expanded[len("+incdir+"):].split("+") if p]
        elif entry.startswith("-I"):
            files.append(expanded[2:])
        elif not entry.startswith(("-", "+")):
            files.append(expanded)
    return [f for f in files if pathlib.Path(f).exists()]


def result_line(unit, text):
    matches = re.findall(rf"^TB {re.escape(unit)}: (\d+) passed, (\d+) failed\s*$", text, re.M)
    return tuple(int(v) for v in matches[-1]) if matches else None


def run_unit(unit, tb_dir, build, timeout, threads):
    work = pathlib.Path(build) / unit
    work.mkdir(parents=True, exist_ok=True)
    report = {"unit": unit, "passed": 0, "failed": 0, "ok": False, "note": ""}
    start = time.monotonic()
    try:
        entries = file_list(unit, tb_dir)
    except FileNotFoundError as error:
        report["note"] = str(error)
        return report

    binary = work / "obj" / f"V{unit}"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
               "--top-module", f"tb_{unit}", "--Mdir", str(work / "obj"), "-o", binary.name] + entries
    code = stage.run_stage(f"TB {unit} build", str(work / "build.stamp"), inputs_of(entries), [str(binary)],
                           command, log=str(work / "build.log"), timeout=timeout)
    if code != 0:
        tail = (work / "build.log").read_text(errors="replace").splitlines()[-20:] if (work / "build.log").is_file() else []
        report["note"] = f"build failed (exit {code})"
        say("\n".join(f"  {line}" for line in tail))
        return report

    say(f"TB {unit}: running")
    log = work / "run.log"
    try:
        with open(log, "w") as handle:
            code = subprocess.run([str(binary)], stdout=handle, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        report["note"] = f"timed out after {timeout} s"
        return report
    text = log.read_text(errors="replace")
    counts = result_line(unit, text)
    elapsed = time.monotonic() - start
    if counts is None:
        report["note"] = f"no 'TB {unit}: N passed, N failed' line (exit {code})"
        say("\n".join(f"  {line}" for line in text.splitlines()[-20:]))
        return report
    report["passed"], report["failed"] = counts
    report["failing"] = failing_tests(text)
    if code != 0:
        report["note"] = f"exit code {code}"
    elif report["failed"]:
        report["note"] = "checks failed"
    elif not report["passed"]:
        report["note"] = "no check passed"
    else:
        report["ok"] = True
    report["note"] = report["note"] or f"{elapsed:.1f} s"
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*", help="units to run; all found when omitted")
    parser.add_argument("--tb", default="tb")
    parser.add_argument("--build", default="build/tb")
    parser.add_argument("--exclude", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2, help="C++ compile jobs of each build")
    parser.add_argument("--timeout", type=float, default=float(os.environ.get("TB_TIMEOUT", 1200)))
    args = parser.parse_args()

    os.environ.setdefault("YOSYS_DATDIR", str(rtl_sources.yosys_datdir()))
    found = find_units(args.tb)
    units = args.units or [u for u in found if u not in args.exclude]
    missing = [u for u in units if u not in found]
    if not units:
        print(f"testbenches: none found under {args.tb}/ (absent, not run)")
        sys.exit(ABSENT)
    if missing and len(missing) == len(units) and args.units:
        print(f"testbenches: {', '.join(f'{args.tb}/{u}/tb_{u}.sv' for u in missing)} absent, not run")
        sys.exit(ABSENT)

    threads = max(1, args.threads)
    print(f"testbenches: {' '.join(units)} ({args.jobs} at a time)", flush=True)
    reports = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_unit, u, args.tb, args.build, args.timeout, threads): u for u in units if u in found}
        for future in concurrent.futures.as_completed(futures):
            report = future.result()
            reports.append(report)
            verdict = "PASS" if report["ok"] else "FAIL"
            say(f"TB {report['unit']}: {verdict}, {report['passed']} passed, {report['failed']} failed, {report['note']}")
    for unit in missing:
        reports.append({"unit": unit, "ok": False, "passed": 0, "failed": 0, "note": "testbench missing"})
        say(f"TB {unit}: FAIL, testbench missing")

    # Hold failures against the known-miss list
    # A listed bench must fail exactly as listed; one that fails otherwise, or
    # passes, fails this step so that the list stays true.
    try:
        listed = known_misses()
    except ValueError as error:
        print(f"testbenches: {error}")
        sys.exit(1)
    misses = 0
    for report in reports:
        entry = listed.get(report["unit"])
        if entry is None:
            continue
        count, tests, reason = entry
        parsed = "failing" in report
        if report["ok"]:
            report["note"] = f"listed as a known miss but passes; remove it from {KNOWN_MISSES}"
            report["ok"] = False
        elif parsed and report["failed"] == count and (not tests or report["failing"] == tests):
            report["ok"] = True
            report["miss"] = True
            misses += 1
            say(f"TB {report['unit']}: listed miss, {count} failed as listed ({reason})")
        else:
            report["note"] += f"; differs from the listed miss ({count} failed, tests {','.join(tests) or 'any'})"
        say(f"TB {report['unit']}: {'MISS' if report.get('miss') else ('PASS' if report['ok'] else 'FAIL')}, {report['note']}")

    good = sum(r["ok"] and not r.get("miss") for r in reports)
    checks_passed = sum(r["passed"] for r in reports)
    checks_failed = sum(r["failed"] for r in reports)
    print(f"checks: {checks_passed} passed, {checks_failed} failed")
    bad = sum(not r["ok"] for r in reports)
    print(f"testbenches: {good} passed, {bad} failed, {misses} listed misses")
    sys.exit(0 if bad == 0 else 1)


if __name__ == "__main__":
    main()
