#!/usr/bin/env python3
# Rate run record

import argparse
import datetime
import pathlib
import re
import subprocess
import sys


def commit_description():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"], capture_output=True).returncode != 0
    untracked = subprocess.run(["git", "ls-files", "--others", "--exclude-standard", "rtl", "tb"],
                               capture_output=True, text=True).stdout.strip()
    if changed or untracked:
        return f"{head.stdout.strip()} with uncommitted changes"
    return head.stdout.strip()


def shown(value, unit, stated):
    """A figure in the unit its stated value is usually given in."""
    if unit == "b/s":
        return f"{value / 1e9:.5f} Gb/s" if stated >= 1e9 else f"{value / 1e6:.3f} Mb/s"
    if unit == "1/s":
        return f"{value / 1e6:.4f} M/s" if stated >= 1e6 else f"{value:,.1f} /s"
    if unit == "s":
        return f"{value * 1e3:.4f} ms"
    if unit == "count":
        return f"{value:,.0f}"
    return f"{value:,.0f} {unit}".strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--describe", action="store_true", help="print the commit of the tree and stop")
    parser.add_argument("--commit", help="commit shown in the record, taken when the bench was built")
    parser.add_argument("--log")
    parser.add_argument("--runs", default="runs")
    parser.add_argument("--command", default="make rates")
    parser.add_argument("--wall", type=float, default=0.0, help="seconds")
    parser.add_argument("--exit", type=int, default=1, help="exit code of the bench")
    args = parser.parse_args()
    if args.describe:
        print(commit_description())
        return
    if not args.log:
        parser.error("--log is required")

    log = pathlib.Path(args.log)
    text = log.read_text(errors="replace") if log.is_file() else ""
    rates = [line[5:].split("|") for line in text.splitlines() if line.startswith("RATE ")]
    result = re.findall(r"^TB rates: (\d+) passed, (\d+) failed$", text, re.M)
    simulated = re.findall(r"^simulated ([\d.]+) ms$", text, re.M)
    settings = re.findall(r"^tb_rates: (\d+) frame periods of stream, a capture of (\d+) periods, "
                          r"tolerance scale (\S+)$", text, re.M)
    replaced = re.findall(r"^tb_rates: stated (\S+) replaced by (\S+)$", text, re.M)
    problems = []
    if not result:
        problems.append("the bench printed no `TB rates` line")
    if not rates:
        problems.append("the bench printed no rate")
    if args.exit != 0:
        problems.append(f"the bench exited with code {args.exit}")

    # Record
    passed, failed = (int(v) for v in result[-1]) if result else (0, 0)
    verdict = "passed" if not problems and failed == 0 else "failed"
    frames, periods, scale = settings[-1] if settings else ("0", "0", "?")
    frames, periods = f"{int(frames):,}", f"{int(periods):,}"
    out = ["# Full-length rate run", ""]
    out.append(f"Command: `{args.command}` on commit {args.commit or commit_description()}, "
               f"{subprocess.run(['verilator', '--version'], capture_output=True, text=True).stdout.strip()}. "
               f"Simulated time {simulated[-1] if simulated else '?'} ms, wall time {args.wall / 60:.1f} min.")
    out.append("")
    out.append(f"The bench (tb/rates) runs rrh_top with both transceiver models and both PHY models and streams all "
               f"four channels both ways. The first millisecond replays the stream_all_channels scenario with its "
               f"own checks, and the downlink then goes on at one frame per port and frame period. The stream is "
               f"measured over {frames} frame periods. A capture of {periods} periods of the four receive streams "
               f"is taken during the stream and read out over port 0 from about 0.2 ms after the arm, so a long "
               f"capture is read while it is still being written. Frames, "
               f"bytes and gaps are counted at the RGMII pins, port samples at the transceiver's FB_CLK sampling "
               f"point and WRITE commands at the SDRAM pins. The tolerance scale was {scale}.")
    if replaced:
        out.append("")
        out.append("Stated figures replaced for this run: "
                   + ", ".join(f"{key} by {value}" for key, value in replaced) + ".")
    out += ["", "## Tolerances", ""]
    out.append("A count of periodic events over a window is at most one event off, because an event on either "
               "edge can fall inside or outside it. Each rate therefore carries one event per window (one frame, "
               "one frame's payload or wire bytes, one port sample or one snapshot frame) and 10 ppm for the "
               "clocks. ACCEPTED is read in two requests whose reads take a few microseconds each, so it carries "
               "two frames. WRITE commands can wait in the capture FIFO, whose fill the specification bounds at "
               "about 35 words, and a period adds 3 words, so the write rate carries 38 words. The read-out time "
               "carries two frame periods, because the request lands anywhere in a period and its own response "
               "takes the first gap. Counts, register values and fault tallies are exact. The stated figures are the "
               "documents' derivations taken exactly, for example 769.024 Mb/s for the 769.0 Mb/s line rate and "
               "1.47456 Gb/s for the 1.47 Gb/s of I/Q.")
    out += ["", "## Rates", "", "| Figure | Measured | Stated | Tolerance | Result |", "|---|---|---|---|---|"]
    for fields in rates:
        if len(fields) != 7:
            problems.append(f"rate line not understood: {'|'.join(fields)}")
            continue
        key, title, measured, stated, tolerance, unit, outcome = fields
        measured, stated, tolerance = float(measured), float(stated), float(tolerance)
        limit = "exact" if tolerance == 0.0 else "± " + shown(tolerance, unit, stated)
        title = re.sub(r"\d{5,}", lambda number: f"{int(number.group()):,}", title)
        out.append(f"| {title} | {shown(measured, unit, stated)} | {shown(stated, unit, stated)} | {limit} "
                   f"| {outcome} |")
    out += ["", "## Result", ""]
    out.append(f"The run {verdict} with {passed} figures within their tolerance and {failed} outside it.")
    if problems:
        out.append("")
        out += [f"- {problem}" for problem in problems]
    failing = [line for line in text.splitlines() if "FAIL" in line and not line.startswith("RATE ")][:12]
    progress = [line for line in text.splitlines() if re.match(r"^tb_rates: \d+\.\d ms,", line)]
    excerpt = progress[-3:] + failing + [line for line in text.splitlines() if line.startswith("TB rates:")]
    if excerpt:
        out += ["", "Lines from the log:", "", "```"] + excerpt + ["```"]

    record = pathlib.Path(args.runs) / f"{datetime.date.today().isoformat()}-rates"
    record.mkdir(parents=True, exist_ok=True)
    (record / "README.md").write_text("\n".join(out) + "\n")
    print(f"rates: record written to {record}/README.md")
    print(f"rates: {'PASS' if verdict == 'passed' else 'FAIL'}, {passed} passed, {failed} failed"
          + (f" ({'; '.join(problems)})" if problems else ""))
    sys.exit(0 if verdict == "passed" else 1)


if __name__ == "__main__":
    main()
