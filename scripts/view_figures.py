"""Clock figures of the hand-off views"""

import argparse
import json
import os
import sys

CORNERS = (("slow", "slow, 1.08 V, 125 C"), ("typical", "typical, 1.2 V, 25 C"), ("fast", "fast, 1.32 V, -40 C"))
GROUPS = {
    "sample_input": "Sample input (``smp_*``)",
    "dac_output": "DAC output (``dac_*``)",
    "ahb_input": "AHB-Lite inputs, with ``hresetn``",
    "ahb_output": "AHB-Lite outputs",
}


def read_arrival(path):
    """{(kind, name): (clock, registers, earliest, mean, latest)} from one corner's report."""
    records = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7 or fields[0] not in ("clock", "ports"):
                raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
            kind, name, clock, count, *times = fields
            records[(kind, name)] = (clock, int(count), *(float(time) for time in times))
    return records


def read_entries(path):
    """Each clock port's edge and centre from the pin order file."""
    entries = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 7 and fields[2] in ("clk_smp", "hclk"):
                entries[fields[2]] = f"{fields[0]}, ({float(fields[4]):,.3f}, {float(fields[5]):,.3f}) um, {fields[6]}"
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the views' arrival_CORNER.txt")
    parser.add_argument("--pins", required=True, help="the pin order file")
    parser.add_argument("--chains", required=True, help="the scan chains as the stitcher reported them")
    parser.add_argument("--label", required=True, help="where the figures come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        records = {corner: read_arrival(os.path.join(args.reports, f"arrival_{corner}.txt")) for corner, _ in CORNERS}
        entries = read_entries(args.pins)
        with open(args.chains) as handle:
            chains = {int(index): entry for index, entry in json.load(handle).items()}
        if not chains:
            raise ValueError(f"{args.chains} lists no chains")
        for clock in ("clk_smp", "hclk"):
            if clock not in entries:
                raise ValueError(f"{args.pins} has no pin {clock}")
            for corner, _ in CORNERS:
                if ("clock", clock) not in records[corner]:
                    raise ValueError(f"no {clock} line at {corner}")
            for group in GROUPS:
                if any(("ports", group) not in records[corner] for corner, _ in CORNERS):
                    raise ValueError(f"no {group} line at every corner")
    except (OSError, ValueError) as error:
        sys.exit(f"view_figures: FAIL {error}")

    # Clock entry and latency at each corner
    lines = [f"The figures below are measured by ``flow/views.tcl`` in the sessions that write the timing views, on "
             f"{args.label}, and tabulated by ``scripts/view_figures.py``.", "",
             f".. csv-table:: Clock entry and latency at the registers ({args.label})",
             '   :header: "Clock", "Entry pin", "Corner", "Registers", "Earliest (ns)", "Mean (ns)", "Latest (ns)"',
             "", ]
    for clock in ("clk_smp", "hclk"):
        for corner, corner_label in CORNERS:
            _, count, earliest, mean, latest = records[corner][("clock", clock)]
            lines.append(f'   ``{clock}``, "{entries[clock]}", "{corner_label}", {count}, {earliest:.3f}, {mean:.3f},'
                         f" {latest:.3f}")
    lines.append("")

    # Port registers against their clock's mean
    lines += [f".. csv-table:: Clock latency at the port registers ({args.label})",
              '   :header: "Ports", "Clock", "Corner", "Registers", "Earliest (ns)", "Latest (ns)", '
              '"Offset from the clock\'s mean (ns)"', ""]
    for group, group_label in GROUPS.items():
        for corner, corner_label in CORNERS:
            clock, count, earliest, _, latest = records[corner][("ports", group)]
            mean = records[corner][("clock", clock)][3]
            lines.append(f'   "{group_label}", ``{clock}``, "{corner_label}", {count}, {earliest:.3f}, {latest:.3f},'
                         f' "{earliest - mean:+.3f} to {latest - mean:+.3f}"')
    lines.append("")

    # Scan chains
    lines += [f".. csv-table:: Scan chains ({args.label})",
              '   :header: "Chain", "Input", "Output", "Clock", "Flip-flops"', ""]
    for index, entry in sorted(chains.items()):
        lines.append(f"   {index}, ``scan_in[{index}]``, ``scan_out[{index}]``, ``{entry['clock']}``, {entry['length']}")
    lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"view_figures: wrote {args.out}")


if __name__ == "__main__":
    main()
