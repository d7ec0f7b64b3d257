#!/usr/bin/env python3
import argparse
import os
import re
import sys

SIDES = ("setup", "hold")
KINDS = ("register", "port_register", "macro")

# electrical limits of the Liberty and the constraints, and the unit of each
LIMITS = {
    "slew": "ns",
    "capacitance": "pF",
    "fanout": "",
}

# clock arrival with the constraints' OCV derates, and without them as the insertion cap is judged
CLOCK_SECTIONS = {
    "clock": "with the constraints' late derate",
    "clock_without_derate": "without derate, the basis of the insertion cap",
}
JUDGED = "clock_without_derate"

# the layout without fill, then each way of drawing the fill into the extraction
VARIANTS = {
    "nofill": "no fill",
    "grounded": "ground net",
    "shapes": "FILL shapes",
}


class Unreadable(Exception):
    pass


def read_report(path):
    if not os.path.exists(path):
        raise Unreadable("no report %s" % path)
    sections = {}
    order = []
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                raise Unreadable("%s:%d: empty line" % (path, number))
            if words[0] == "section" and len(words) == 2:
                current = words[1]
                order.append(current)
                sections[current] = []
                continue
            if current is None:
                continue
            try:
                if current in SIDES and len(words) == 3:
                    sections[current].append((float(words[0]), words[1], words[2]))
                elif current == "limits" and len(words) == 3 and words[0] == "count" and words[1] in LIMITS:
                    sections[current].append((words[1], int(words[2])))
                elif current == "limits" and len(words) == 6 and words[0] == "pin" and words[1] in LIMITS:
                    sections[current].append((words[1], float(words[2]), float(words[3]), float(words[4]), words[5]))
                elif current in CLOCK_SECTIONS and len(words) == 4 and words[0] in KINDS:
                    sections[current].append((words[0], words[1], float(words[2]), words[3]))
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    expected = list(SIDES) + ["limits"] + list(CLOCK_SECTIONS) + ["end"]
    if order != expected:
        raise Unreadable("%s: sections %s, where %s are expected" % (path, " ".join(order) or "none", " ".join(expected)))
    for name in expected[:-1]:
        if not sections[name]:
            raise Unreadable("%s: section %s is empty" % (path, name))
    sections["limits"] = read_limits(path, sections["limits"])
    return sections


def read_limits(path, rows):
    counts = {}
    pins = {kind: [] for kind in LIMITS}
    for row in rows:
        if len(row) == 2:
            if row[0] in counts:
                raise Unreadable("%s: two counts of pins over the %s limit" % (path, row[0]))
            counts[row[0]] = row[1]
        else:
            pins[row[0]].append(row[1:])
    for kind in LIMITS:
        if kind not in counts:
            raise Unreadable("%s: no count of pins over the %s limit" % (path, kind))
        if not pins[kind]:
            raise Unreadable("%s: no pin checked against the %s limit" % (path, kind))
        if sum(1 for _, _, slack, _ in pins[kind] if slack < 0) != min(counts[kind], len(pins[kind])):
            raise Unreadable("%s: %d pins over the %s limit, but the pins listed disagree" % (path, counts[kind], kind))
    return {kind: (counts[kind], sorted(pins[kind], key=lambda pin: pin[2])) for kind in LIMITS}


def insertion_limit(settings):
    with open(settings) as text:
        found = re.search(r"^set insertion_limit\s+([0-9.]+)", text.read(), re.M)
    if not found:
        raise Unreadable("%s sets no insertion_limit" % settings)
    return float(found.group(1))


def fill_counts(log):
    if not os.path.exists(log):
        raise Unreadable("no extraction log %s" % log)
    counts = []
    with open(log) as text:
        for line in text:
            found = re.match(r"fill_extract: (\d+) fill boxes on (\S+)", line)
            if found:
                counts.append("%s %s" % (found.group(2), found.group(1)))
    if not counts:
        raise Unreadable("%s names no fill box" % log)
    return counts


def wire_capacitance(folder):
    spef = os.path.join(folder, "wires.spef")
    listing = os.path.join(folder, "wires.clock_nets")
    for path in (spef, listing):
        if not os.path.exists(path):
            raise Unreadable("no %s" % path)
    with open(listing) as text:
        clocks = {line.strip().replace("\\", "") for line in text if line.strip()}
    names = {}
    total = clock = 0.0
    count = 0
    with open(spef) as text:
        for line in text:
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise Unreadable("%s: unparsed line: %s" % (spef, line.rstrip()))
                value = float(words[2])
                total += value
                if names.get(words[1], words[1]) in clocks:
                    clock += value
                count += 1
            elif not count and line[:1] == "*" and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
    if not count:
        raise Unreadable("%s holds no net" % spef)
    return count, total, clock


def worst(rows):
    return min(slack for slack, _, _ in rows)


def clock_figures(rows, clock):
    rows = [row for row in rows if row[1] == clock]
    ports = [arrival for kind, _, arrival, _ in rows if kind == "port_register"]
    macros = [arrival for kind, _, arrival, _ in rows if kind == "macro"]
    latest = max(rows, key=lambda row: row[2])
    return {
        "ports": len(ports),
        "port mean": sum(ports) / len(ports) if ports else 0.0,
        "port latest": max(ports, default=0.0),
        "macros": len(macros),
        "macro latest": max(macros, default=0.0),
        "latest": latest[2],
        "latest pin": latest[3],
        "sinks": {(kind, pin): arrival for kind, _, arrival, pin in rows},
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limit", type=float, help="insertion limit in ns in place of the settings' one")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    fills = [variant for variant in VARIANTS if variant != "nofill"]

    try:
        limit = arguments.limit if arguments.limit is not None else insertion_limit(arguments.settings)
        counts = {variant: fill_counts(os.path.join(arguments.folder, variant, "extract.log")) for variant in fills}
        capacitance = {variant: wire_capacitance(os.path.join(arguments.folder, variant)) for variant in VARIANTS}
        reports = {}
        for mode in arguments.modes:
            for corner in arguments.corners:
                for variant in VARIANTS:
                    path = os.path.join(arguments.folder, variant, "%s_%s.txt" % (mode, corner))
                    reports[mode, corner, variant] = read_report(path)
    except Unreadable as error:
        with open(arguments.out, "w") as text:
            text.write("FAIL report: %s\n" % error)
        print("FAIL report: %s" % error)
        return 1

    lines = ["fill timing of %s" % arguments.run,
             "fill boxes: %s" % ", ".join(counts[fills[0]]),
             "each variant on the same extraction and constraints; slack and arrival in ns",
             ""]
    failures = []

    # extracted capacitance, at the rules' nominal corner
    lines.append("%-12s %7s %12s %8s %12s %8s" % ("wires", "nets", "all (pF)", "change", "clocks (pF)", "change"))
    base_count, base_total, base_clock = capacitance["nofill"]
    for variant, (count, total, clock) in capacitance.items():
        lines.append("%-12s %7d %12.1f %+7.1f%% %12.2f %+7.1f%%" % (VARIANTS[variant], count, total, 100 * (total / base_total - 1),
                                                                  clock, 100 * (clock / base_clock - 1)))
        if count != base_count:
            failures.append("nets")
            lines.append("FAIL nets: %d nets extracted with %s, %d without fill" % (count, VARIANTS[variant], base_count))
    lines.append("")

    def verdict(name, ok, detail):
        lines.append("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            failures.append(name)

    # worst slack and the endpoint that has it
    lines.append("%-6s %-6s %-6s %-12s %9s %9s  %s" % ("mode", "corner", "check", "wires", "worst", "change", "worst endpoint"))
    moves = {}
    checks = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            for side in SIDES:
                base = {end: slack for slack, _, end in reports[mode, corner, "nofill"][side]}
                base_worst = worst(reports[mode, corner, "nofill"][side])
                for variant in VARIANTS:
                    rows = reports[mode, corner, variant][side]
                    slack, start, end = min(rows)
                    checks.append((slack, mode, corner, side, variant))
                    lines.append("%-6s %-6s %-6s %-12s %+9.3f %+9.3f  %s" % (mode, corner, side, VARIANTS[variant], slack,
                                                                         slack - base_worst, end))
                    if variant == "nofill":
                        continue
                    if {end for _, _, end in rows} != set(base):
                        verdict("endpoints", False, "%s %s %s: %s times other endpoints than no fill"
                                % (mode, corner, side, VARIANTS[variant]))
                        continue
                    moves[mode, corner, side, variant] = sorted((slack - base[end], base[end], slack, start, end)
                                                                for slack, start, end in rows)
    lines.append("")

    # paths that move most, with the fill as a ground net
    bound = fills[0]
    lines.append("endpoints whose slack falls most, %s" % VARIANTS[bound])
    lines.append("%-6s %-6s %-6s %9s %9s %9s  %s" % ("mode", "corner", "check", "change", "no fill", "fill", "start -> end"))
    for mode in arguments.modes:
        for corner in arguments.corners:
            for side in SIDES:
                for change, before, after, start, end in moves.get((mode, corner, side, bound), [])[:5]:
                    lines.append("%-6s %-6s %-6s %+9.4f %+9.3f %+9.3f  %s -> %s" % (mode, corner, side, change, before, after,
                                                                                start, end))
    lines.append("")

    # clock arrival, the cap judged without derate
    worst_sink = (0.0, 0.0, "", "", "", "nofill")
    lines.append("clock arrival (change from no fill): mean and latest at the port registers, latest at the")
    lines.append("macro clock pins and at any register or macro, and the largest change at one sink")
    for section, title in CLOCK_SECTIONS.items():
        lines.append("")
        lines.append("clock arrival %s" % title)
        lines.append("%-6s %-6s %-8s %-9s %5s %16s %16s %6s %16s %16s %8s" % (
            "mode", "corner", "fill", "clock", "ports", "port mean", "port latest", "macros", "macro latest", "latest sink",
            "largest"))
        for mode in arguments.modes:
            for corner in arguments.corners:
                clocks = sorted({row[1] for row in reports[mode, corner, "nofill"][section]})
                figures = {(variant, clock): clock_figures(reports[mode, corner, variant][section], clock)
                           for variant in VARIANTS for clock in clocks}
                if section == JUDGED:
                    for (variant, clock), figure in figures.items():
                        derated = clock_figures(reports[mode, corner, variant]["clock"], clock)["latest"]
                        worst_sink = max(worst_sink, (figure["latest"], derated, mode, corner, clock, variant))
                        if derated <= figure["latest"]:
                            verdict("derate", False, "%s %s %s, %s: latest sink %.3f ns without derate, not below the "
                                    "derated %.3f ns" % (mode, corner, clock, VARIANTS[variant], figure["latest"], derated))
                        if figure["latest"] > limit:
                            verdict("insertion", False, "%s %s %s, %s: latest sink %.3f ns without derate (%.3f ns derated) "
                                    "over %.1f ns at %s" % (mode, corner, clock, VARIANTS[variant], figure["latest"], derated,
                                                            limit, figure["latest pin"]))
                for variant in VARIANTS:
                    for clock in clocks:
                        before, after = figures["nofill", clock], figures[variant, clock]
                        if set(before["sinks"]) != set(after["sinks"]):
                            verdict("sinks", False, "%s %s %s: %s has other clock sinks than no fill"
                                    % (mode, corner, clock, VARIANTS[variant]))
                            continue
                        largest = max(after["sinks"][key] - before["sinks"][key] for key in after["sinks"])

                        def pair(name):
                            return "%6.3f (%+.3f)" % (after[name], after[name] - before[name])
                        lines.append("%-6s %-6s %-8s %-9s %5d %16s %16s %6d %16s %16s %+8.4f" % (
                            mode, corner, variant, clock, after["ports"], pair("port mean"), pair("port latest"),
                            after["macros"], pair("macro latest"), pair("latest"), largest))
    for section in CLOCK_SECTIONS:
        macro_counts = {sum(1 for row in report[section] if row[0] == "macro") for report in reports.values()}
        if 0 in macro_counts or len(macro_counts) != 1:
            verdict("sinks", False, "macro clock pins in the %s reports: %s"
                    % (section, " ".join(str(count) for count in sorted(macro_counts))))
    lines.append("")

    # pins over the electrical limits, and the worst pins of each kind
    lines.append("pins over the slew, capacitance and fanout limits, and the pin nearest each limit")
    lines.append("%-6s %-6s %-12s %5s %5s %5s  %s" % ("mode", "corner", "wires", "slew", "cap", "fan", "least slack: slew (ns), "
                                                        "capacitance (pF), fanout"))
    over = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            for variant in VARIANTS:
                limits = reports[mode, corner, variant]["limits"]
                nearest = ", ".join("%+.3f %s" % (limits[kind][1][0][2], limits[kind][1][0][3]) for kind in LIMITS)
                lines.append("%-6s %-6s %-12s %5d %5d %5d  %s" % ((mode, corner, VARIANTS[variant])
                                                                  + tuple(limits[kind][0] for kind in LIMITS) + (nearest,)))
                for kind in LIMITS:
                    if limits[kind][0]:
                        over.append((mode, corner, variant, kind))
    for mode, corner, variant, kind in over:
        count, pins = reports[mode, corner, variant]["limits"][kind]
        lines.append("")
        lines.append("worst pins over the %s limit, %s %s %s (%d pins)" % (kind, mode, corner, VARIANTS[variant], count))
        lines.append("%10s %10s %10s  %s" % ("limit", kind, "slack", "pin"))
        for limit_value, value, slack, pin in pins:
            if slack < 0:
                lines.append("%10.4f %10.4f %+10.4f  %s" % (limit_value, value, slack, pin))
    lines.append("")

    for mode, corner, variant, kind in over:
        count, pins = reports[mode, corner, variant]["limits"][kind]
        limit_value, value, slack, pin = pins[0]
        unit = LIMITS[kind] and " " + LIMITS[kind]
        verdict("limits", False, "%s %s %s: %d pins over the %s limit, worst %s at %.3f%s against %.3f%s"
                % (mode, corner, VARIANTS[variant], count, kind, pin, value, unit, limit_value, unit))
    for slack, mode, corner, side, variant in checks:
        if slack < 0:
            verdict("margin", False, "%s %s %s slack %+.3f ns, %s" % (mode, corner, side, slack, VARIANTS[variant]))
    if not failures:
        verdict("fill_timing", True, "setup and hold slack at least 0, no pin over a slew, capacitance or fanout limit and "
                "every clock sink within %.1f ns without derate, in modes %s at corners %s, without fill and with each "
                "variant; latest sink %.3f ns without derate (%.3f ns derated) in %s %s %s, %s"
                % ((limit, " ".join(arguments.modes), " ".join(arguments.corners)) + worst_sink[:5]
                   + (VARIANTS[worst_sink[5]],)))
    with open(arguments.out, "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
