#!/usr/bin/env python3
"""Parasitics comparison by net"""

import argparse
import re
import statistics
import sys
import time
from pathlib import Path

CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
PROGRESS_NETS = 25000


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "resistors")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = 0


def plain(name):
    return name.replace("\\", "")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{path}:{line_number}: not a number: {text}") from None


def read_spef(path, progress):
    header = {}
    names = {}
    nets = {}
    section = "header"
    net = None
    net_name = None
    cap_scale = res_scale = None
    started = time.time()

    with open(path, encoding="ascii", errors="replace") as file:
        for line_number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]

            # Header and name map
            if section in ("header", "names", "ports"):
                if keyword == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        raise SpefError(f"{path}: no C_UNIT or R_UNIT before the first net")
                    section = "net"
                elif keyword == "*NAME_MAP":
                    section = "names"
                    continue
                elif keyword == "*PORTS":
                    section = "ports"
                    continue
                elif section == "names" and keyword.startswith("*") and len(words) == 2:
                    names[keyword] = plain(words[1])
                    continue
                elif section == "ports":
                    continue
                else:
                    header[keyword] = words[1:]
                    if keyword == "*C_UNIT":
                        unit = words[2].upper() if len(words) > 2 else ""
                        if unit not in CAP_UNITS:
                            raise SpefError(f"{path}:{line_number}: unknown capacitance unit {' '.join(words[1:])}")
                        cap_scale = number(words[1], path, line_number) * CAP_UNITS[unit]
                    elif keyword == "*R_UNIT":
                        unit = words[2].upper() if len(words) > 2 else ""
                        if unit not in RES_UNITS:
                            raise SpefError(f"{path}:{line_number}: unknown resistance unit {' '.join(words[1:])}")
                        res_scale = number(words[1], path, line_number) * RES_UNITS[unit]
                    continue

            # Nets
            if keyword == "*D_NET":
                if net is not None:
                    raise SpefError(f"{path}:{line_number}: net {net_name} has no *END")
                if len(words) != 3:
                    raise SpefError(f"{path}:{line_number}: malformed *D_NET line")
                net_name = names.get(words[1], plain(words[1]))
                net = Net(number(words[2], path, line_number) * cap_scale)
                section = "conn"
            elif net is None:
                raise SpefError(f"{path}:{line_number}: {keyword} outside a net")
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword[1:].lower()
            elif keyword == "*END":
                nets[net_name] = net
                net = None
                if progress and len(nets) % PROGRESS_NETS == 0:
                    print(f"compare: {path.name}, {len(nets)} nets read, {time.time() - started:.0f} s", flush=True)
            elif section == "cap":
                if len(words) == 3:
                    net.ground += number(words[2], path, line_number) * cap_scale
                elif len(words) == 4:
                    net.coupling += number(words[3], path, line_number) * cap_scale
                else:
                    raise SpefError(f"{path}:{line_number}: malformed capacitance in net {net_name}")
            elif section == "res":
                if len(words) != 4:
                    raise SpefError(f"{path}:{line_number}: malformed resistance in net {net_name}")
                value = number(words[3], path, line_number) * res_scale
                net.resistance += value
                net.resistors += 1
            elif section != "conn":
                raise SpefError(f"{path}:{line_number}: unexpected line in net {net_name}")

    if net is not None:
        raise SpefError(f"{path}: file ends inside net {net_name}, the file is truncated")
    if not nets:
        raise SpefError(f"{path}: no nets")
    if progress:
        print(f"compare: {path.name}, {len(nets)} nets read, {time.time() - started:.0f} s", flush=True)
    return header, nets


def report_nets(path):
    # Take the nets of an OpenSTA path report written with '-fields net'
    found = []
    for line in Path(path).read_text().splitlines():
        match = re.search(r"\s(\S+) \(net\)\s*$", line)
        if match and plain(match.group(1)) not in found:
            found.append(plain(match.group(1)))
    if not found:
        raise SpefError(f"{path}: no '(net)' lines, write the report with -fields net")
    return found


def ratio(second, first):
    return second / first if first else float("inf")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--labels", nargs=2, default=["first", "second"])
    parser.add_argument("--nets", type=Path, help="file with one net name a line")
    parser.add_argument("--report", type=Path, action="append", default=[],
                        help="OpenSTA path report written with -fields net, once or more")
    parser.add_argument("--top", type=int, default=20, help="nets to list")
    parser.add_argument("--sort", choices=["capacitance", "resistance", "ratio"], default="capacitance",
                        help="order of the list: absolute difference in C or in R, or the larger ratio")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()

    try:
        files = []
        for path in (arguments.first, arguments.second):
            print(f"compare: reading {path}", flush=True)
            files.append(read_spef(path, not arguments.quiet))
        (first_header, first), (second_header, second) = files
        one, two = arguments.labels

        # Compare the headers
        print("compare: header")
        for keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*DESIGN_FLOW", "*PROGRAM"):
            left = " ".join(first_header.get(keyword, ["-"]))
            right = " ".join(second_header.get(keyword, ["-"]))
            mark = "" if left == right else "  differs"
            print(f"  {keyword:<15} {one}: {left:<32} {two}: {right}{mark}")
        if first_header.get("*DESIGN_FLOW") != second_header.get("*DESIGN_FLOW"):
            raise SpefError("the files differ in DESIGN_FLOW, so pin capacitance is not counted alike")

        # Compare every net both files hold
        common = sorted(set(first) & set(second))
        print(f"compare: {len(first)} nets in {one}, {len(second)} in {two}, {len(common)} in both")
        if not common:
            raise SpefError("no net in both files, check the names and the divider")
        for label, total in (("total", lambda net: net.total), ("ground", lambda net: net.ground),
                             ("coupling", lambda net: net.coupling), ("resistance", lambda net: net.resistance)):
            left = sum(total(first[name]) for name in common)
            right = sum(total(second[name]) for name in common)
            unit = "ohm" if label == "resistance" else "fF"
            print(f"  sum of {label:<10} {one} {left:14.1f} {unit:<3} {two} {right:14.1f} {unit:<3} ratio {ratio(right, left):.4f}")
        resistive = [name for name in common if first[name].resistance > 0 and second[name].resistance > 0]
        capacitive = [name for name in common if first[name].total > 0]
        print(f"  median ratio by net: capacitance {statistics.median(ratio(second[name].total, first[name].total) for name in capacitive):.4f},"
              f" resistance {statistics.median(ratio(second[name].resistance, first[name].resistance) for name in resistive):.4f}")
        print(f"  median resistor count: {one} {statistics.median(first[name].resistors for name in common):.0f},"
              f" {two} {statistics.median(second[name].resistors for name in common):.0f}")

        # List the selected nets
        selected = []
        if arguments.nets:
            selected += [plain(line.split()[0]) for line in arguments.nets.read_text().splitlines() if line.strip()]
        for report in arguments.report:
            selected += report_nets(report)
        if not selected:
            selected = common
        missing = [name for name in selected if name not in first or name not in second]
        for name in missing:
            print(f"compare: net {name} is missing from {one if name not in first else two}")
        if missing and len(missing) == len(selected):
            raise SpefError("none of the selected nets is in both files")

        rows = []
        for name in dict.fromkeys(selected):
            if name in missing:
                continue
            left, right = first[name], second[name]
            if arguments.sort == "capacitance":
                difference = abs(right.total - left.total)
            elif arguments.sort == "resistance":
                difference = abs(right.resistance - left.resistance)
            else:
                difference = max(abs(ratio(right.total, left.total) - 1) if left.total else 0,
                                 abs(ratio(right.resistance, left.resistance) - 1) if left.resistance else 0)
            rows.append((difference, name, left, right))
        rows.sort(key=lambda row: -row[0])
        print(f"compare: {len(rows)} nets, the {min(arguments.top, len(rows))} that differ most in {arguments.sort}"
              " (C in fF with coupling and as the files count pins, R in ohm)")
        print(f"  {'net':<44} {'C ' + one:>10} {'C ' + two:>10} {'ratio':>6}  {'R ' + one:>10} {'R ' + two:>10} {'ratio':>6}"
              f"  {'coupling':>9}  {'resistors':>9}")
        for difference, name, left, right in rows[:arguments.top]:
            shares = "/".join(f"{net.coupling / net.total:.0%}" if net.total else "-" for net in (left, right))
            print(f"  {name:<44} {left.total:10.2f} {right.total:10.2f} {ratio(right.total, left.total):6.3f}"
                  f"  {left.resistance:10.1f} {right.resistance:10.1f} {ratio(right.resistance, left.resistance):6.3f}"
                  f"  {shares:>9}  {left.resistors:>4}/{right.resistors:<4}")
    except (SpefError, OSError, statistics.StatisticsError) as error:
        print(f"compare: FAIL {error}")
        return 1
    print("compare: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
