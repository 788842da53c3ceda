#!/usr/bin/env python3
"""Clock report document of the routed layout."""

import argparse
import sys

GATE_LABELS = {
    "g_lane[0].u_lane_gate.u_cell": "Correlator lane 0",
    "g_lane[1].u_lane_gate.u_cell": "Correlator lane 1",
    "g_lane[2].u_lane_gate.u_cell": "Correlator lane 2",
    "u_memory_gate.u_cell": "Strip memory",
    "u_fit_gate.u_cell": "Fit and demodulator",
}
CLOCK_LABELS = {
    "core_clk ungated": "Ungated rest of core_clk",
    "core_clk": "core_clk, every sink",
    "core_clk registers": "core_clk, registers only",
    "pix_clk": "pix_clk",
    "lens_clk": "lens_clk",
    "scan_clk": "All clock pins",
}
REGION_ORDER = list(GATE_LABELS) + ["core_clk ungated", "core_clk", "core_clk registers", "pix_clk", "lens_clk"]


def read_figures(path):
    """Read the tab-separated figures of one clock report run."""
    figures = {"func": {}, "shift": {}, "lead": {}, "entry": {}, "gated": None, "window": None, "verdict": {},
               "sink": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind in ("func", "shift") and len(fields) == 7:
                    figures[kind][fields[1]] = [int(fields[2])] + [float(value) for value in fields[3:]]
                elif kind == "lead" and len(fields) == 6:
                    figures["lead"][fields[1]] = [int(fields[2])] + [float(value) for value in fields[3:]]
                elif kind == "entry" and len(fields) == 8:
                    figures["entry"][fields[1]] = [int(fields[2]), int(fields[3])] + [float(value) for value in fields[4:]]
                elif kind == "gated" and len(fields) == 4:
                    figures["gated"] = (int(fields[2]), int(fields[3]))
                elif kind == "window" and len(fields) == 4:
                    figures["window"] = (float(fields[2]), float(fields[3]))
                elif kind == "sink" and len(fields) == 4 and fields[1] in ("earliest", "latest"):
                    figures["sink"][fields[1]] = (fields[2], float(fields[3]))
                elif kind == "verdict" and len(fields) == 4:
                    figures["verdict"][fields[1]] = (fields[2], fields[3])
                else:
                    raise ValueError(kind)
            except ValueError:
                sys.exit(f"clock_document: {path}:{number}: cannot read '{line.strip()}'")
    for region in REGION_ORDER:
        for kind in ("func", "shift"):
            if region not in figures[kind]:
                sys.exit(f"clock_document: {path} has no {kind} figures for {region}")
    if "scan_clk" not in figures["shift"] or figures["gated"] is None or figures["window"] is None \
            or len(figures["lead"]) != 10 or len(figures["sink"]) != 2:
        sys.exit(f"clock_document: {path} lacks the scan clock, the gated share, the lead window, "
                 "the ten memory leads or the earliest and latest core sinks")
    return figures


def table(header, rows):
    """Simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def region_rows(nominal, max_rc, kind, regions):
    rows = []
    for region in regions:
        pins, low, mean, high, skew = nominal[kind][region]
        other = max_rc[kind][region]
        if other[0] != pins:
            sys.exit(f"clock_document: {region} has {pins} pins at nominal RC and {other[0]} at maximum RC")
        label = GATE_LABELS.get(region) or CLOCK_LABELS[region]
        rows.append([label, f"{pins:,}", f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}", f"{skew:.3f}",
                     f"{other[2]:.3f}", f"{other[4]:.3f}"])
    return rows


def entry_row(label, figures, max_rc):
    gates, registers, low, mean, high, skew = figures
    if max_rc is None or max_rc[0] != gates:
        sys.exit(f"clock_document: the entry gates of {label} differ between nominal and maximum RC")
    if gates == 0:
        return [label, "0", "0", "", "", "", "", ""]
    return [label, f"{gates:,}", f"{registers:,}", f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}", f"{skew:.3f}",
            f"{max_rc[5]:.3f}"]


def main():
    parser = argparse.ArgumentParser(description="Write the clock report document")
    parser.add_argument("--nominal", required=True, help="figures at nominal RC")
    parser.add_argument("--max-rc", required=True, help="figures at maximum RC")
    parser.add_argument("--layout", required=True, help="start of the routed DEF's SHA-256 sum")
    args = parser.parse_args()
    nominal = read_figures(args.nominal)
    max_rc = read_figures(args.max_rc)

    header = ["Region", "Pins", "Min (ns)", "Mean", "Max", "Skew", "Mean, max RC", "Skew, max RC"]
    gated, total = nominal["gated"]
    text = [
        "Wobble detector clock report",
        "============================",
        "",
        '.. Generated by "make clock-document" from the routed layout. Do not edit.',
        "",
        "This report gives the clock arrivals inside ``wobble_detector`` as routed, so",
        "that you can balance the chip's clock trees against them. Each figure is the",
        "late arrival of the rising clock edge at the clock pins of the registers and",
        "memories of a region, measured from the clock port at the slow corner, with the",
        "constraints of the mode as signed off (5% late derate included). The first",
        "columns use the wires extracted at nominal RC, where the plan's clock targets",
        "are judged, and the last two the maximum RC of the sign-off's slow corner.",
        f"The layout is the routed DEF whose SHA-256 sum begins with ``{args.layout}``.",
        "",
        "Functional mode",
        "---------------",
        "",
        "``core_clk`` enters at the south centre and feeds five regional clock gates",
        "and the ungated rest of the domain. Each gate's branch is one region.",
        "``pix_clk`` and ``lens_clk`` have one tree each.",
        "",
    ]
    text += table(header, region_rows(nominal, max_rc, "func", REGION_ORDER))
    earliest_pin, earliest = nominal["sink"]["earliest"]
    latest_pin, latest = nominal["sink"]["latest"]
    everything = nominal["func"]["core_clk"]
    registers = nominal["func"]["core_clk registers"]
    text += [
        "",
        "The skew target of ``core_clk`` spans every sink of the domain, the memory clock",
        f"pins included. Its earliest sink is ``{earliest_pin}``",
        f"at {earliest:.3f} ns and its latest ``{latest_pin}``",
        f"at {latest:.3f} ns, so the domain's skew is {everything[4]:.3f} ns, against {registers[4]:.3f} ns",
        "over its registers alone.",
        "",
        f"Of the {total:,} registers on ``core_clk``, {gated:,} ({100.0 * gated / total:.1f}%) are",
        "behind a regional gate or an entry gate.",
        "",
    ]
    entry_rows = []
    for region in GATE_LABELS:
        if region not in nominal["entry"]:
            continue
        entry_rows.append(entry_row(GATE_LABELS[region], nominal["entry"][region], max_rc["entry"].get(region)))
    for region, label in (("core_clk ungated", "Ungated rest of core_clk"), ("pix_clk", "pix_clk")):
        if region in nominal["entry"]:
            entry_rows.append(entry_row(label, nominal["entry"][region], max_rc["entry"].get(region)))
    if any(row[1] != "0" for row in entry_rows):
        text += [
            "An entry gate clocks one table entry, or a group of registers that load",
            "together, and sits below its region's gate or tree beside its registers. The",
            "table gives the registers behind the entry gates of each region.",
            "",
        ]
        text += table(["Region", "Entry gates", "Registers", "Min (ns)", "Mean", "Max", "Skew",
                       "Skew, max RC"], [row for row in entry_rows if row[1] != "0"])
        text.append("")
    text += [
        "Shift mode",
        "----------",
        "",
        "In shift mode ``scan_clk`` drives every tree through the clock multiplexers.",
        "The regions hold the same clock pins as in functional mode.",
        "",
    ]
    text += table(header, region_rows(nominal, max_rc, "shift", REGION_ORDER + ["scan_clk"]))
    low, high = nominal["window"]
    text += [
        "",
        "Memory clock leads",
        "------------------",
        "",
        f"Each memory is clocked {low:.2f} to {high:.2f} ns ahead of the registers at its pins, so",
        "that its read data reaches them in time. The lead is the registers' mean",
        "arrival less the arrival at the memory's clock pin, in functional mode.",
        "",
    ]
    rows = []
    for memory in sorted(nominal["lead"]):
        registers, clock_pin, mean, lead = nominal["lead"][memory]
        if memory not in max_rc["lead"]:
            sys.exit(f"clock_document: no lead of {memory} at maximum RC")
        rows.append([f"``{memory}``", registers, f"{clock_pin:.3f}", f"{mean:.3f}", f"{lead:.3f}",
                     f"{max_rc['lead'][memory][3]:.3f}"])
    text += table(["Memory", "Registers", "Clock pin (ns)", "Registers", "Lead", "Lead, max RC"], rows)

    # Figures outside the plan's targets
    misses = [(name, detail) for name, (verdict, detail) in max_rc["verdict"].items() if verdict != "ok"]
    nominal_misses = [(name, detail) for name, (verdict, detail) in nominal["verdict"].items() if verdict != "ok"]
    text += ["", "Targets", "-------", ""]
    if nominal_misses:
        text += ["At nominal RC, where the plan's clock targets are judged, these figures miss them:", ""]
        text += [f"- ``{name}``: {detail}" for name, detail in nominal_misses]
        text.append("")
    else:
        text.append("At nominal RC, where the plan's clock targets are judged, every figure meets them.")
    if misses:
        text += ["At maximum RC the figures below lie outside them. The sign-off times the",
                 "paths that they serve at every corner with the clock arrivals as built.", ""]
        text += [f"- ``{name}``: {detail}" for name, detail in misses]
    else:
        text.append("At maximum RC every figure lies within them too.")
    print("\n".join(text))


if __name__ == "__main__":
    main()
