#!/usr/bin/env python3
# Hold check of a nextpnr log

import argparse
import collections
import heapq
import json
import pathlib
import re
import sys

# nextpnr-ecp5 0.11.1 prints the count line and one ERROR or Warning line per
# path only when it finds a violation, so a clean log holds none of them.
VIOLATION = re.compile(r"Hold/min time violation")
COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (clock '[^']*'|path '[^']*' -> '[^']*')")
SEGMENT = re.compile(r"^Info:\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:Source|Net)\s+(\S+)")
ROUTED = "Info: Routing complete."
TIMING = ("Info: Critical path report", "Info: Max frequency for", "Info: No Fmax available")


def timing_section(lines):
    """Lines from the last routing pass on, or None when the log has no post-route timing analysis."""
    starts = [n for n, line in enumerate(lines) if line.startswith(ROUTED)]
    if not starts:
        return None
    section = lines[starts[-1]:]
    if not any(line.startswith(TIMING) for line in section):
        return None
    return section


def violations(lines):
    """Each reported violation with its clocks, endpoint and slack (ns)."""
    found = []
    for number, line in enumerate(lines):
        match = PATH.match(line)
        if not match:
            continue
        entry = {"line": number + 1, "what": match.group(1), "endpoint": "?", "slack": None}
        for following in lines[number + 1:number + 200]:
            segment = SEGMENT.match(following)
            if segment and segment.group(1) == "hold":
                entry["slack"] = float(segment.group(3))
                entry["endpoint"] = segment.group(4)
                break
            if PATH.match(following) or not following.startswith("Info:"):
                break
        found.append(entry)
    return found


# SDF lines as nextpnr writes them
SDF_CELL = re.compile(r"^\s*\(CELL\b")
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
SDF_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([^)]*)\)")
SDF_IOPATH = re.compile(r"^\s*\(IOPATH\s+(\((?:posedge|negedge) \S+\)|\S+)\s+(\S+)\s+\(([^)]*)\)")
SDF_SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD\s+\((?:posedge|negedge) (\S+)\)\s+\((posedge|negedge) (\S+)\)"
                           r"\s+\(([^)]*)\)\s+\(([^)]*)\)")


def triple(text):
    """Least and greatest value of an SDF triple, in ps."""
    values = [float(v) for v in text.split(":") if v.strip()]
    return min(values), max(values)


def pin(text):
    """Instance and port of an SDF pin reference, unescaped."""
    split = max(i for i, c in enumerate(text) if c == "/" and (i == 0 or text[i - 1] != "\\"))
    return text[:split].replace("\\", ""), text[split + 1:].replace("\\", "")


def read_sdf(path):
    """Delay arcs, register launch arcs and hold checks of an SDF file."""
    wires = collections.defaultdict(list)
    launches = []
    checks = {}
    instance = None
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        if SDF_CELL.match(line):
            instance = None
            continue
        match = SDF_INSTANCE.match(line)
        if match:
            instance = match.group(1).replace("\\", "")
            continue
        match = SDF_INTERCONNECT.match(line)
        if match:
            low, high = triple(match.group(3))
            wires[pin(match.group(1))].append((pin(match.group(2)), low, high))
            continue
        match = SDF_IOPATH.match(line)
        if match and instance is not None:
            source = match.group(1).strip("()").split()[-1]
            low, high = triple(match.group(3))
            launches.append(((instance, source), (instance, match.group(2)), low, high))
            continue
        match = SDF_SETUPHOLD.match(line)
        if match and instance is not None:
            key = ((instance, match.group(1)), match.group(2), (instance, match.group(3)))
            checks[key] = max(checks.get(key, float("-inf")), triple(match.group(5))[1])
    checks = [{"data": data, "edge": edge, "clock": clock, "hold": hold} for (data, edge, clock), hold in checks.items()]
    return wires, launches, checks


def sdf_hold(path, worst=10):
    """Hold slacks from an SDF file, with clock arrival traced back to each clock's source.

    Clock arrival takes the greatest delays on both sides, as nextpnr's own
    analysis does, and data paths the least. Paths are compared only between
    registers whose clocks share a source and an edge.
    """
    wires, arcs, checks = read_sdf(path)
    clock_pins = {check["clock"] for check in checks}
    edge_of = {check["clock"][0]: check["edge"] for check in checks}
    if not checks:
        return None, ["the SDF file has no setup and hold checks"]

    # Split cell arcs into register launches and combinational arcs
    edges = collections.defaultdict(list)
    for source, target, low, high in (
            (s, t, lo, hi) for s, targets in wires.items() for t, lo, hi in targets):
        edges[source].append((target, low, high))
    launches = []
    for source, target, low, high in arcs:
        if source in clock_pins:
            launches.append((source, target, low))
        else:
            edges[source].append((target, low, high))
    register_outputs = {target for _, target, _ in launches}

    # Trace each clock pin back to its sources
    incoming = collections.defaultdict(list)
    for source, targets in edges.items():
        for target, _, high in targets:
            incoming[target].append((source, high))
    arrival = {}

    def clock_arrival(node, trail=()):
        """Source -> greatest delay from it to node, through anything but register outputs."""
        if node in arrival:
            return arrival[node]
        if not incoming[node]:
            result = {node: 0.0}
        else:
            result = {}
            for source, high in incoming[node]:
                if source in register_outputs or source in trail:
                    continue
                for root, delay in clock_arrival(source, trail + (node,)).items():
                    result[root] = max(result.get(root, float("-inf")), delay + high)
        arrival[node] = result
        return result

    sys.setrecursionlimit(100000)
    clocks = {clock: clock_arrival(clock) for clock in clock_pins}

    # Propagate the earliest data arrival from every launch, per clock source and edge
    earliest = {}
    for root in {r for sources in clocks.values() for r in sources}:
        for edge in ("posedge", "negedge"):
            queue = []
            for clock, output, clock_to_out in launches:
                if root in clocks.get(clock, {}) and edge_of.get(clock[0], "posedge") == edge:
                    heapq.heappush(queue, (clocks[clock][root] + clock_to_out, output))
            settled = {}
            while queue:
                time, node = heapq.heappop(queue)
                if node in settled:
                    continue
                settled[node] = time
                for target, low, _ in edges.get(node, ()):
                    if target not in settled:
                        heapq.heappush(queue, (time + low, target))
            earliest[root, edge] = settled

    # Check every endpoint against each clock source it shares with a launch
    slacks = []
    unrelated = 0
    for check in checks:
        compared = False
        for root, capture in clocks[check["clock"]].items():
            data = earliest.get((root, check["edge"]), {}).get(check["data"])
            if data is None:
                continue
            compared = True
            slacks.append((data - capture - check["hold"], check["data"], root))
        unrelated += not compared
    slacks.sort()
    return {"checks": len(checks), "compared": len(checks) - unrelated, "slacks": slacks[:worst],
            "violations": sum(1 for slack, _, _ in slacks if slack < 0)}, []


def check_report(path):
    """Problems with the JSON report, which must hold the fmax of at least one clock."""
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        return [f"cannot read the report {path}: {error}"]
    if not report.get("fmax"):
        return [f"the report {path} has no fmax figures, so no timing analysis ran"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr log (-l)")
    parser.add_argument("--report", help="nextpnr JSON report (--report) of the same run")
    parser.add_argument("--sdf", help="nextpnr SDF file (--sdf) of the same run, checked with clock paths traced")
    args = parser.parse_args()

    print(f"check_hold: reading {args.log}", flush=True)
    try:
        lines = pathlib.Path(args.log).read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"check_hold: FAIL, cannot read the log: {error}")
        return 1

    problems = []
    if timing_section(lines) is None:
        problems.append("no timing analysis after routing (no 'Routing complete.' followed by a timing report)")
    if args.report:
        problems += check_report(args.report)

    counted = sum(int(m.group(1)) for m in map(COUNT.match, lines) if m)
    listed = violations(lines)
    mentions = sum(1 for line in lines if VIOLATION.search(line))
    for entry in listed:
        slack = "?" if entry["slack"] is None else f"{entry['slack']:.2f} ns"
        print(f"check_hold: line {entry['line']}: {entry['what']}, endpoint {entry['endpoint']}, slack {slack}")
    if counted or mentions:
        problems.append(f"{counted} hold violations reported, {len(listed)} of them listed")

    # Recheck from the SDF file with the fabric part of every clock path
    if args.sdf:
        print(f"check_hold: reading {args.sdf}", flush=True)
        try:
            result, errors = sdf_hold(args.sdf)
        except (OSError, ValueError) as error:
            result, errors = None, [f"cannot read the SDF file: {error}"]
        problems += errors
        if result:
            print(f"check_hold: SDF: {result['compared']} of {result['checks']} hold checks have a launch "
                  f"on a clock of the same source and edge")
            for slack, (cell, port), (root_cell, root_port) in result["slacks"]:
                print(f"check_hold: SDF: slack {slack / 1000.0:.3f} ns at {cell}.{port}, clock from "
                      f"{root_cell}.{root_port}")
            if not result["compared"]:
                problems.append("the SDF check found no launch and capture on one clock")
            if result["violations"]:
                problems.append(f"{result['violations']} hold violations in the SDF check")

    for problem in problems:
        print(f"check_hold: {problem}")
    if problems:
        print(f"check_hold: FAIL, {args.log}")
        return 1
    print(f"check_hold: PASS, {args.log}: timing analysed after routing, no hold violation reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
