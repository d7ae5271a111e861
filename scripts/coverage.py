#!/usr/bin/env python3
# Testbench line coverage

import argparse
import concurrent.futures
import contextlib
import datetime
import json
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import rtl_sources  # noqa: E402
import run_tb  # noqa: E402
import stage  # noqa: E402

TOP = "top"
SUMMARY = "benches.json"
MERGED = "merged.dat"
AIM = 90.0

# Build every bench with this main, for two reasons. A $fatal in a failing
# bench would otherwise exit before the coverage is written, and a bench that
# starts copies of itself (the top bench runs each test in its own process)
# would have them all write one file. Each process writes <pid>.dat into the
# folder named by COVERAGE_FOLDER instead.
MAIN = """\
#include <cstdlib>
#include <memory>
#include <string>
#include <unistd.h>
#include "verilated.h"
#include "Vbench.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    context->fatalOnError(false);
    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), ""}};
    while (!context->gotFinish()) {
        bench->eval();
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    const char* folder = std::getenv("COVERAGE_FOLDER");
    if (folder) context->coveragep()->write(std::string(folder) + "/" + std::to_string(getpid()) + ".dat");
    else context->coveragep()->write();
    return context->gotError() ? 1 : 0;
}
"""

PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print(text, flush=True)


class Slots:
    """Job slots shared by every build and run."""

    def __init__(self, count):
        self.free = count
        self.condition = threading.Condition()

    @contextlib.contextmanager
    def hold(self, count=1):
        with self.condition:
            self.condition.wait_for(lambda: self.free >= count)
            self.free -= count
        try:
            yield
        finally:
            with self.condition:
                self.free += count
                self.condition.notify_all()


# Build and run

def build(unit, args, main_cpp, threads):
    """Build one bench with line coverage. Returns the binary, or None after a failure.

    The stage decides by content whether to build, so Verilator's own check of
    file dates is turned off. It would skip a tree whose files carry old dates.
    """
    work = pathlib.Path(args.build) / unit
    entries = run_tb.file_list(unit, args.tb)
    binary = work / "obj" / f"V{unit}"
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--coverage-line", "--no-skip-identical",
               "-j", str(threads), "-Wno-fatal", "--top-module", f"tb_{unit}", "--prefix", "Vbench",
               "--Mdir", str(work / "obj"), "-o", binary.name] + entries + [str(main_cpp)]
    code = stage.run_stage(f"coverage {unit} build", str(work / "build.stamp"),
                           run_tb.inputs_of(entries) + [str(main_cpp)], [str(binary)], command,
                           log=str(work / "build.log"), timeout=args.timeout)
    if code != 0:
        log = work / "build.log"
        tail = log.read_text(errors="replace").splitlines()[-20:] if log.is_file() else []
        say("\n".join(f"  {line}" for line in tail))
        return None
    return binary


def simulate(binary, plusargs, folder, log, timeout):
    """Run one simulation. Returns its exit code, its output and the coverage files it left."""
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.dat"):
        stale.unlink()
    environment = dict(os.environ, COVERAGE_FOLDER=str(folder.resolve()))
    try:
        with open(log, "w") as handle:
            code = subprocess.run([str(binary)] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, env=environment, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        with open(log, "a") as handle:
            handle.write(f"\ntimed out after {timeout} s\n")
        code = 124
    return code, log.read_text(errors="replace"), sorted(str(path) for path in folder.glob("*.dat"))


def run_bench(unit, args, main_cpp, slots, top_started):
    """Build one bench and run it as the testbench step does, with `share` job slots."""
    report = {"unit": unit, "built": False, "passed": 0, "failed": 0, "failing": [], "data": [], "note": ""}
    start = time.monotonic()
    share = max(1, args.jobs - 1) if unit == TOP else 1

    # Let the top bench take its build slots first, because its build is the longest
    if unit != TOP:
        top_started.wait()
    with slots.hold(share):
        if unit == TOP:
            top_started.set()
        try:
            binary = build(unit, args, main_cpp, share)
        except FileNotFoundError as error:
            report["note"] = str(error)
            return report
    if binary is None:
        report["note"] = "build failed"
        return report
    report["built"] = True

    # Give a bench that runs its tests as copies of itself as many jobs as it holds slots
    say(f"coverage {unit}: running")
    work = pathlib.Path(args.build) / unit
    with slots.hold(share):
        code, text, report["data"] = simulate(binary, [f"+jobs={share}"], work / "coverage", work / "run.log",
                                              args.timeout)
    counts = run_tb.result_line(unit, text)
    if counts is None:
        report["note"] = f"no 'TB {unit}: N passed, N failed' line (exit {code})"
    else:
        report["passed"], report["failed"] = counts
        report["failing"] = run_tb.failing_tests(text)
        report["note"] = f"exit {code}" if code else ""

    # Expect a coverage file from every test process and from the bench itself
    tests = re.findall(r"^tb_top: (\d+) tests, ", text, re.M)
    report["expected"] = int(tests[-1]) + 1 if tests else 1
    report["seconds"] = round(time.monotonic() - start, 1)
    return report


def command_run(args):
    os.environ.setdefault("YOSYS_DATDIR", str(rtl_sources.yosys_datdir()))
    build_dir = pathlib.Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    (build_dir / SUMMARY).unlink(missing_ok=True)
    main_cpp = build_dir / "main.cpp"
    if not main_cpp.is_file() or main_cpp.read_text() != MAIN:
        main_cpp.write_text(MAIN)

    found = run_tb.find_units(args.tb)
    units = args.units or found
    missing = [unit for unit in units if unit not in found]
    if not found or missing:
        print(f"coverage: no testbench for {', '.join(missing) or 'any unit'} under {args.tb}/")
        sys.exit(1)

    print(f"coverage: {' '.join(units)} ({args.jobs} jobs)", flush=True)
    start = time.monotonic()
    slots = Slots(args.jobs)
    top_started = threading.Event()
    if TOP not in units:
        top_started.set()
    reports = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs + 1) as pool:
        ordered = sorted(units, key=lambda unit: unit != TOP)
        futures = [pool.submit(run_bench, unit, args, main_cpp, slots, top_started) for unit in ordered]
        for future in concurrent.futures.as_completed(futures):
            report = future.result()
            reports.append(report)
            state = "built" if report["built"] else "NOT BUILT"
            say(f"coverage {report['unit']}: {state}, {report['passed']} passed, {report['failed']} failed"
                f"{', ' + report['note'] if report['note'] else ''}")

    reports.sort(key=lambda report: report["unit"])
    summary = {"units": units, "seconds": round(time.monotonic() - start, 1), "benches": reports}
    (build_dir / SUMMARY).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"coverage: {len(reports)} benches run in {summary['seconds']:.0f} s", flush=True)
    sys.exit(0 if all(report["built"] for report in reports) else 1)


# Merge and report

def read_points(path):
    """Statement points of a coverage file, summed over instances, as (file, lines, count).

    The arms of a conditional operator (cond_then, cond_else) are branch
    coverage inside one statement and are left out. A point without an S
    field, such as the implicit else of an if, spans no line.
    """
    totals = {}
    for row in pathlib.Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"^C '(.*)' (\d+)\s*$", row)
        if not match:
            continue
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        page = fields.get("page", "").split("/")[0]
        if page not in ("v_line", "v_branch") or fields.get("o", "").startswith("cond_"):
            continue
        span = fields.get("S", "")
        key = (fields.get("f", ""), fields.get("l"), fields.get("n"), fields.get("o"), span, page)
        totals[key] = totals.get(key, 0) + int(match.group(2))

    points = []
    for (name, _, _, _, span, _), count in totals.items():
        lines = set()
        for part in span.split(","):
            if "-" in part:
                low, high = part.split("-")
                lines.update(range(int(low), int(high) + 1))
            elif part.strip():
                lines.add(int(part))
        points.append((name, lines, count))
    return points


def line_table(points, rtl):
    """Per file, the coverable lines and the uncovered ones.

    A line counts as covered when every point that spans it was reached.
    """
    files = {}
    for name, lines, count in points:
        path = pathlib.Path(os.path.normpath(name))
        if path.is_absolute():
            try:
                path = path.relative_to(pathlib.Path.cwd())
            except ValueError:
                continue
        if path.parts[:1] != (rtl,):
            continue
        entry = files.setdefault(path.as_posix(), {"lines": set(), "missed": set()})
        entry["lines"] |= lines
        if count == 0:
            entry["missed"] |= lines
    return files


def ranges(numbers):
    numbers = sorted(numbers)
    groups = []
    for number in numbers:
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return [f"{low}" if low == high else f"{low}-{high}" for low, high in groups]


def percent(covered, total):
    return 100.0 * covered / total if total else 0.0


def commit_description():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    return head.stdout.strip() + (" with uncommitted changes" if status.stdout.strip() else "")


def markdown(files, benches, listed, args, seconds):
    covered_total = sum(len(e["lines"] - e["missed"]) for e in files.values())
    lines_total = sum(len(e["lines"]) for e in files.values())
    total = percent(covered_total, lines_total)
    verdict = "met" if total >= AIM else "not met"
    out = ["# Testbench line coverage", ""]
    out.append(f"Command: `{args.command}` on commit {args.commit or commit_description()}, "
               f"{stage.tool_version('verilator')}, {args.jobs} jobs, {seconds / 60:.0f} min wall time.")
    out.append("")
    out.append(f"Every testbench under tb/ was built with `--coverage-line` and run as the testbench step runs it, "
               f"and every process, including each test process of the top bench, wrote a coverage file. The files were merged with `verilator_coverage --write`. A line counts as "
               f"covered when every block, case and if/else point that spans it was reached in at least one "
               f"instance. The arms of a conditional operator are left out, and only files under {args.rtl}/ are "
               f"counted. The total is {total:.1f} % ({covered_total} of {lines_total} lines) against the "
               f"{AIM:.0f} % aim, which is {verdict}.")
    out += ["", "## Testbenches", "", "| Bench | Passed | Failed | Failing tests | Listed miss |", "|---|---|---|---|---|"]
    for bench in benches:
        miss = listed.get(bench["unit"])
        failing = ", ".join(bench["failing"]) or ("" if bench["note"].startswith("exit") else bench["note"])
        if not bench["failed"] and not bench["note"]:
            known = "no" if miss is None else "listed, but passes"
        elif miss is None:
            known = "no"
        else:
            same = bench["failed"] == miss[0] and (not miss[1] or bench["failing"] == miss[1])
            known = "yes, as listed" if same else "listed, but fails otherwise"
        out.append(f"| {bench['unit']} | {bench['passed']} | {bench['failed']} | {failing} | {known} |")

    directories = {}
    for name, entry in files.items():
        directory = directories.setdefault(str(pathlib.Path(name).parent), [0, 0])
        directory[0] += len(entry["lines"] - entry["missed"])
        directory[1] += len(entry["lines"])
    out += ["", "## Coverage by folder", "", "| Folder | Lines | Covered | % |", "|---|---|---|---|"]
    for name in sorted(directories):
        covered, count = directories[name]
        out.append(f"| {name} | {count} | {covered} | {percent(covered, count):.1f} |")
    out.append(f"| total | {lines_total} | {covered_total} | {total:.1f} |")

    out += ["", "## Coverage by file", "", "| File | Lines | Covered | % |", "|---|---|---|---|"]
    for name in sorted(files):
        entry = files[name]
        covered = len(entry["lines"] - entry["missed"])
        out.append(f"| {name} | {len(entry['lines'])} | {covered} | {percent(covered, len(entry['lines'])):.1f} |")

    out += ["", "## Uncovered lines", ""]
    for name in sorted(files):
        if files[name]["missed"]:
            out.append(f"- {name}: {', '.join(ranges(files[name]['missed']))}")
    return "\n".join(out) + "\n", total


def command_report(args):
    build_dir = pathlib.Path(args.build)
    errors = []
    try:
        summary = json.loads((build_dir / SUMMARY).read_text())
    except (OSError, ValueError) as error:
        print(f"coverage: FAIL, no bench summary ({error}); run the benches first")
        sys.exit(1)

    # Check that every bench built and left its coverage
    benches = summary["benches"]
    ran = {bench["unit"] for bench in benches}
    for unit in run_tb.find_units(args.tb):
        if unit not in ran:
            errors.append(f"{unit}: not run")
    data = []
    for bench in benches:
        if not bench["built"]:
            errors.append(f"{bench['unit']}: {bench['note'] or 'build failed'}")
            continue
        expected = bench.get("expected", 1)
        if len(bench["data"]) < expected:
            errors.append(f"{bench['unit']}: {len(bench['data'])} coverage files from {expected} processes")
        for path in bench["data"]:
            if not pathlib.Path(path).is_file() or pathlib.Path(path).stat().st_size == 0:
                errors.append(f"{bench['unit']}: coverage file {path} is missing or empty")
            else:
                data.append(path)
    if errors:
        print("\n".join(f"coverage: {error}" for error in errors))
        print(f"coverage: FAIL, {len(errors)} problem{'s' if len(errors) > 1 else ''}, no figure reported")
        sys.exit(1)

    # Merge
    merged = build_dir / MERGED
    merged.unlink(missing_ok=True)
    print(f"coverage: merging {len(data)} coverage files", flush=True)
    result = subprocess.run(["verilator_coverage", "--write", str(merged)] + data, capture_output=True, text=True)
    if result.returncode != 0 or not merged.is_file():
        print(result.stdout + result.stderr)
        print("coverage: FAIL, verilator_coverage could not merge the coverage files")
        sys.exit(1)

    files = line_table(read_points(merged), args.rtl)
    if not files:
        print(f"coverage: FAIL, the merged coverage holds no line of {args.rtl}/")
        sys.exit(1)
    text, total = markdown(files, benches, run_tb.known_misses(), args, summary.get("seconds", 0.0))
    (build_dir / "coverage.md").write_text(text)
    for bench in benches:
        if bench["failed"] or bench["note"]:
            print(f"coverage: {bench['unit']} had failing checks ({bench['failed']} failed"
                  f"{', ' + bench['note'] if bench['note'] else ''}), its coverage is counted")
    for name in sorted(files):
        entry = files[name]
        covered = len(entry["lines"] - entry["missed"])
        print(f"{name:44} {covered:5}/{len(entry['lines']):<5} {percent(covered, len(entry['lines'])):5.1f} %")

    if args.runs:
        record = pathlib.Path(args.runs) / f"{datetime.date.today().isoformat()}-coverage"
        record.mkdir(parents=True, exist_ok=True)
        (record / "README.md").write_text(text)
        print(f"coverage: record written to {record}/README.md")
    print(f"coverage: total {total:.1f} % of {args.rtl}/ lines, aim {AIM:.0f} % {'met' if total >= AIM else 'not met'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command_name", required=True)
    run = commands.add_parser("run", help="build and run every bench with line coverage")
    run.add_argument("units", nargs="*")
    run.add_argument("--jobs", type=int, default=3)
    run.add_argument("--timeout", type=float, default=3600)
    report = commands.add_parser("report", help="merge the coverage files and write the tables")
    report.add_argument("--jobs", type=int, default=3, help="shown in the record")
    report.add_argument("--rtl", default="rtl")
    report.add_argument("--runs", help="write a run record under this folder")
    report.add_argument("--command", default="make coverage", help="shown in the record")
    report.add_argument("--commit", help="commit shown in the record, for a tree outside git")
    for sub in (run, report):
        sub.add_argument("--build", default="build/coverage")
        sub.add_argument("--tb", default="tb")
    args = parser.parse_args()
    if args.command_name == "run":
        command_run(args)
    else:
        command_report(args)


if __name__ == "__main__":
    main()
