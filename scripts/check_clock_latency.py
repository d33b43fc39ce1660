#!/usr/bin/env python3
"""Clock latency of revision B against revision A"""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_clock_tree as tree  # noqa: E402

# A rerouted data wire beside a clock leaf net for 100 um couples about 5 fF onto it, which moves that leaf by 2 to
# 3 ps at the slow corner. A larger change means that the tree itself changed.
TOLERANCE_NS = 0.005

# Extraction files of the flow, by sign-off's corner names
FLOW_CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}


def link_parasitics(spef, folder):
    """A folder of CORNER.spef links to the flow's SPEF.corner files."""
    os.makedirs(folder, exist_ok=True)
    for corner, suffix in FLOW_CORNERS.items():
        source = os.path.abspath(f"{spef}.{suffix}")
        if not os.path.exists(source):
            raise tree.CheckError(f"{source} is missing")
        link = os.path.join(folder, f"{corner}.spef")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(source, link)
    return folder


def sinks(records):
    """Early and late arrival at every register and SRAM clock pin, by clock and pin."""
    return {(clock, pin): (early, late)
            for kind in ("register", "macro") for clock, pin, early, late in records[kind]}


def compare(label, reference, revised, failures):
    """Each sink of revision A at the same early and late arrival in revision B."""
    old, new = sinks(reference), sinks(revised)
    missing = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    worst, worst_sink = 0.0, None
    for sink in sorted(set(old) & set(new)):
        change = max(abs(a - b) for a, b in zip(old[sink], new[sink]))
        if change > worst:
            worst, worst_sink = change, sink
    verdict = "PASS" if not missing and not added and worst <= TOLERANCE_NS else "FAIL"
    print(f"check_clock_latency: {verdict} {label}: {len(old)} sinks, largest change {worst * 1000:.1f} ps "
          f"(tolerance {TOLERANCE_NS * 1000:.0f} ps){f' at {worst_sink[1]}' if worst_sink else ''}")
    for clock, pin in missing[:10]:
        print(f"check_clock_latency:   {pin} ({clock}) is gone in revision B")
    for clock, pin in added[:10]:
        print(f"check_clock_latency:   {pin} ({clock}) is new in revision B")
    if missing or added:
        failures.append(f"{label}: {len(missing)} sinks gone, {len(added)} new")
    if worst > TOLERANCE_NS:
        failures.append(f"{label}: {worst_sink[1]} moved by {worst * 1000:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference-odb")
    parser.add_argument("--reference-spef", help="revision A's SPEF, without the .CORNER suffix")
    parser.add_argument("--odb")
    parser.add_argument("--spef", help="revision B's SPEF, without the .CORNER suffix")
    parser.add_argument("--sdc", action="append", help="the constraints of each revision, A first")
    parser.add_argument("--work")
    parser.add_argument("--records", nargs=2, help="judge two earlier measurements instead, A first")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    failures = []
    try:
        if args.records:
            compare("records", *(tree.read_records(path) for path in args.records), failures)
        elif not all([args.reference_odb, args.reference_spef, args.odb, args.spef, args.work]) \
                or len(args.sdc or []) != 2:
            raise tree.CheckError("give both databases and SPEFs, two --sdc and --work, or --records")
        else:
            sessions = []
            for name, odb, spef, sdc in (("a", args.reference_odb, args.reference_spef, args.sdc[0]),
                                         ("b", args.odb, args.spef, args.sdc[1])):
                folder = link_parasitics(spef, os.path.join(args.work, name, "parasitics"))
                sessions.append((name, argparse.Namespace(odb=odb, parasitics=folder, openroad=args.openroad,
                                                          threads=args.threads), sdc))

            # Measure both revisions at every corner in functional mode
            for corner in FLOW_CORNERS:
                measured = [tree.measure(session, "func", [sdc], corner,
                                         os.path.join(args.work, name, f"func_{corner}.txt"))
                            for name, session, sdc in sessions]
                compare(corner, *measured, failures)
    except (tree.CheckError, OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"can't run: {error}")

    for failure in failures:
        print(f"check_clock_latency: FAIL {failure}")
    print(f"check_clock_latency: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
