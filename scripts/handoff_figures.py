#!/usr/bin/env python3
"""Writes the integration notes' tables, in the notes' own form, from what
sign-off, the own checks, the final stage and the hand-off wrote of one final
database. A missing source or an unparsed line fails it, and no file is
written.

usage: scripts/handoff_figures.py HANDOFF_DIR WORK_DIR RUN COMMIT
with FLOW_DIR, SIGNOFF_REPORT, OWN_CHECK_DIR and SHIFT_SDC in the environment.
"""

import hashlib
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_compare

CORNERS = ["slow", "fast"]
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
MEASURE_CORNERS = {"slow": "ss", "fast": "ff"}
CLOCKS = ["clk", "axi_clk"]
SRAM_MASTER = "fakeram7_256x34"
INSTANCES = 3
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"


class Unreadable(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Unreadable(text)


def read_text(path):
    need(os.path.isfile(path), "missing %s" % path)
    with open(path) as handle:
        return handle.read()


def sha256(path):
    need(os.path.isfile(path), "missing %s" % path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def one_match(pattern, text, where):
    found = re.findall(pattern, text, flags=re.M)
    need(len(found) == 1, "%s: %d lines match '%s', one expected" % (where, len(found), pattern))
    return found[0]


def read_rows(path):
    """Tab-separated rows of a read-back or figures file, which ends in 'end'."""
    rows = [line.split("\t") for line in read_text(path).splitlines() if line.strip()]
    need(rows and rows[-1] == ["end"], "%s ends early" % path)
    return rows[:-1]


def show(value):
    return "%.1f" % value


# sign-off's report of the final database
def signoff_report(path, database, database_hash):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unreadable("%s: %s" % (path, error))
    need(report.get("inputs", {}).get(database) == database_hash,
         "%s judged another database than %s" % (path, database))
    return report


def signoff_figure(report, path, name):
    value = report.get("figures", {}).get(name)
    need(isinstance(value, (int, float)) and not isinstance(value, bool), "%s has no figure %s" % (path, name))
    return value


def signoff_item(report, path, check, name, pattern):
    items = [entry for entry in report.get("checks", {}).get(check, {}).get("items", []) if entry.get("name") == name]
    need(len(items) == 1, "%s: %d items %s in check %s, one expected" % (path, len(items), name, check))
    match = re.match(pattern, items[0].get("text", ""))
    need(match, "%s: item %s of check %s does not read '%s': %s" % (path, name, check, pattern, items[0].get("text")))
    return match.groups()


# output of an own check, headed by the database it judged
def own_check_output(path, database_hash):
    text = read_text(path)
    lines = text.splitlines()
    header = re.match(r"database (\S+) ([0-9a-f]{64})$", lines[0]) if lines else None
    need(header, "%s does not name its database" % path)
    need(header.group(2) == database_hash, "%s judged another database (%s) than the final one" % (path, header.group(1)))
    need(lines[-1] == "exit 0", "%s does not end in 'exit 0': %s" % (path, lines[-1]))
    return text


def liberty_views(handoff_dir, corner, supply_pins):
    """Clock tree paths and input capacitances of a corner's two models."""
    found = {}
    for view in ("early", "late"):
        name = "txc_%s_%s" % (corner, view)
        path = os.path.join(handoff_dir, name + ".lib")
        del handoff_compare.failures[:]
        arcs, _ = handoff_compare.liberty_arcs(path, name)
        need(arcs is not None and not handoff_compare.failures, "; ".join(handoff_compare.failures))
        library = handoff_compare.block_groups(read_text(path))
        units = top_level(library[0][2])
        need(re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", units)
             and re.search(r"time_unit\s*:\s*\"1ps\"", units), "%s: not in ps and fF" % path)
        cell = [group for group in handoff_compare.block_groups(library[0][2]) if group[0] == "cell"][0]
        capacitance = {}
        for kind, pin_name, body in handoff_compare.block_groups(cell[2]) or []:
            members = [(pin_name, body)] if kind == "pin" else []
            if kind == "bus":
                members = [(member, member_body) for member_kind, member, member_body
                           in handoff_compare.block_groups(body) or [] if member_kind == "pin"]
            for pin, pin_body in members:
                attributes = top_level(pin_body)
                direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", attributes)
                need(direction, "%s: pin %s has no direction" % (path, pin))
                if direction.group(1) != "input" or pin in supply_pins:
                    continue
                value = re.search(r"\bcapacitance\s*:\s*(%s)\s*;" % NUMBER, attributes)
                need(value, "%s: input %s has no capacitance" % (path, pin))
                capacitance[pin] = float(value.group(1))
        trees = {}
        for clock in CLOCKS:
            for side in ("min", "max"):
                key = (clock, "insertion_%s" % side, "rise", "-")
                need(arcs.get(key) is not None, "%s: %s has no rising %s clock tree path" % (path, clock, side))
                trees[(clock, side)] = arcs[key]
        need("clk" in capacitance and len(capacitance) > 1, "%s: no clk pin or no other input" % path)
        found[view] = (trees, capacitance)
    need(found["early"] == found["late"],
         "txc_%s_early.lib and txc_%s_late.lib differ in clock tree paths or capacitance" % (corner, corner))
    return found["late"]


def top_level(body):
    """The text of a Liberty group outside its nested groups."""
    depth = 0
    kept = []
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


def earliest_sram_tap(path):
    """Least rising clk latency at slow and fast in the final stage's report,
    which must be an SRAM clock pin."""
    lines = read_text(path).splitlines()
    taps = []
    for index, line in enumerate(lines):
        if line != "Clock clk" or index + 1 >= len(lines) or lines[index + 1] != "rise -> rise":
            continue
        block = lines[index + 2:index + 12]
        summary = [re.match(r"^\s*(%s)\s+(%s) latency$" % (NUMBER, NUMBER), text) for text in block]
        summary = [match for match in summary if match]
        need(summary, "%s: the clk latency at line %d has no latency line" % (path, index + 1))
        least = summary[0].group(1)
        pins = [re.match(r"^\s*%s\s+network latency (\S+)$" % re.escape(least), text) for text in block]
        pins = [match.group(1) for match in pins if match]
        need(pins, "%s: no clk sink has the least latency %s ps (line %d)" % (path, least, index + 1))
        need(pins[0].endswith(".u_macro/clk"),
             "%s: the earliest clk sink, %s, is not an SRAM clock pin (line %d)" % (path, pins[0], index + 1))
        taps.append((float(least), pins[0]))
    # final.tcl reports the latency at slow, then at fast
    need(len(taps) == 2, "%s: %d rising clk latency reports, two expected (slow, fast)" % (path, len(taps)))
    return dict(zip(CORNERS, taps))


def session_figures(path):
    paths = {}
    chains = {"chain_first": {}, "chain_last": {}}
    for row in read_rows(path):
        if row[0] == "path":
            need(len(row) == 5, "%s: path row %s" % (path, row))
            try:
                paths[row[1]] = (float(row[2]), row[3], row[4])
            except ValueError:
                raise Unreadable("%s: slack %s of %s" % (path, row[2], row[1]))
        elif row[0] in chains:
            need(len(row) == 3, "%s: %s has clocks %s, one expected" % (path, row[1], row[2:]))
            chains[row[0]][row[1]] = row[2]
    for name in ("hold_clk_to_axi_clk", "hold_axi_clk_to_clk", "setup_clk_to_axi_clk", "setup_axi_clk_to_clk",
                 "setup_into_sram", "setup_out_of_sram", "hold_out_of_sram"):
        need(name in paths, "%s has no %s" % (path, name))
    return paths, chains


def write_table(header, rows, last_width=None):
    """A simple reStructuredText table. A last column wider than last_width
    is wrapped onto continuation lines."""
    lines = []
    for row in [header] + rows:
        parts = textwrap.wrap(row[-1], last_width) if last_width and len(row[-1]) > last_width else [row[-1]]
        lines.append(row[:-1] + [parts[0]])
        lines.extend([""] * (len(row) - 1) + [part] for part in parts[1:])
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(lines[0], widths)).rstrip(), rule]
    for line in lines[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def path_table(sessions, figures):
    """The worst path behind each figure of the timing sessions."""
    rows = []
    for name, label in figures:
        for corner in CORNERS:
            slack, start, end = sessions[corner][0][name]
            rows.append([label, SIGNOFF_CORNERS[corner], show(slack), "``%s``" % start, "``%s``" % end])
    return write_table(["path", "corner", "slack", "from", "to"], rows)


def where(instance):
    match = re.fullmatch(r"u_port(\d+)\.g_column\[(\d+)\]\.u_sram\.u_macro", instance)
    if match:
        return "at the SRAM of port %s, column %s" % match.groups()
    return "at ``%s``" % instance


def microns(row, path):
    try:
        return [float(value) for value in row]
    except ValueError:
        raise Unreadable("%s: %s" % (path, "\t".join(row)))


def power_pin_table(sources, run, commit):
    """The supply pins of the final database as straps of one layer at one
    pitch, each pin the whole of its strap."""
    rows, path = sources["layout"]
    supply_nets = sorted({row[1] for row in rows if row[0] == "supply"})
    need(supply_nets, "%s names no supply" % path)
    pins = {}
    shapes = {}
    for row in rows:
        if row[0] == "supply_pin":
            need(len(row) == 7, "%s: %s" % (path, "\t".join(row)))
            pins.setdefault(row[1], []).append((row[2], *microns(row[3:7], path)))
        elif row[0] == "supply_shape":
            need(len(row) == 8, "%s: %s" % (path, "\t".join(row)))
            shapes.setdefault(row[1], []).append((row[2], *microns(row[4:8], path)))

    straps = {}
    for net in supply_nets:
        net_pins = sorted(pins.get(net, []), key=lambda pin: pin[1])
        need(net_pins, "%s: %s has no pin" % (path, net))
        for pin in net_pins:
            need(pin in shapes.get(net, []), "%s: pin of %s on %s at x %.3f to %.3f, y %.3f to %.3f is no shape of the net"
                 % (path, net, pin[0], pin[1], pin[3], pin[2], pin[4]))
        layers = {shape[0] for shape in net_pins}
        need(len(layers) == 1, "%s: %s has pins on %s" % (path, net, " and ".join(sorted(layers))))
        for shape in shapes.get(net, []):
            need(shape in net_pins, "%s: shape of %s on %s at x %.3f to %.3f, y %.3f to %.3f is not a pin"
                 % (path, net, shape[0], shape[1], shape[3], shape[2], shape[4]))
        widths = {round(pin[3] - pin[1], 3) for pin in net_pins}
        spans = {(pin[2], pin[4]) for pin in net_pins}
        need(len(widths) == 1, "%s: %s straps of widths %s um" % (path, net, sorted(widths)))
        need(len(spans) == 1, "%s: %s straps span %s" % (path, net, sorted(spans)))
        need(all(pin[4] - pin[2] > pin[3] - pin[1] for pin in net_pins), "%s: %s straps are not vertical" % (path, net))
        edges = [pin[1] for pin in net_pins]
        pitches = {round(right - left, 3) for left, right in zip(edges, edges[1:])}
        need(len(pitches) == 1, "%s: %s straps at x %s, not at one pitch"
             % (path, net, ", ".join("%.3f" % edge for edge in edges)))
        straps[net] = (layers.pop(), len(edges), widths.pop(), edges[0], pitches.pop(), spans.pop())
    counts = {straps[net][1] for net in straps}
    pitches = {straps[net][4] for net in straps}
    need(len(counts) == 1 and len(pitches) == 1, "%s: %s" % (path, "; ".join(
        "%s %d straps every %.3f um" % (net, straps[net][1], straps[net][4]) for net in supply_nets)))

    nets = sorted(supply_nets, key=lambda net: straps[net][3])
    table = []
    for net in nets:
        layer, count, width, first, pitch, span = straps[net]
        table.append([net, layer, "%d" % count, "%.3f" % width, "%.3f + %.2f n" % (first, pitch),
                      "%.3f to %.3f" % span])
    first, second = nets[0], nets[1]
    gap = straps[second][3] - straps[first][3] - straps[first][2]
    text = "Power pins of run %s (commit %s), as they stand in the final database:\n\n" % (run, commit)
    text += write_table(["net", "layer", "straps", "width (um)", "west edges x (um)", "span y (um)"], table)
    text += ("\nHere n runs from 0 to %d. The %s and %s straps of a pair are %.3f um apart.\n"
             % (counts.pop() - 1, first, second, gap))
    text += "\nSource: ``%s``, the pins and the supply nets' shapes on their layer.\n" % path
    return text


def edge_table(sources, run, commit):
    """Least distance from the die edge of the cells, rows and supply shapes."""
    rows, path = sources["layout"]
    kinds = [("cells", "cells (fill and taps included)"), ("rows", "rows"),
             ("supply", "supply shapes (vias included)")]
    found = {}
    for row in rows:
        if row[0] == "edge_distance":
            need(len(row) == 5, "%s: %s" % (path, "\t".join(row)))
            found[row[1]] = (microns(row[2:3], path)[0], row[3], row[4])
    need(all(kind in found for kind, _ in kinds), "%s: no edge distance for %s"
         % (path, " and ".join(kind for kind, _ in kinds if kind not in found)))
    table = [[label, "%.3f" % found[kind][0], found[kind][1], "``%s``" % found[kind][2]] for kind, label in kinds]
    least = min(found[kind][0] for kind, _ in kinds)
    text = "Distance from the die edge, run %s (commit %s):\n\n" % (run, commit)
    text += write_table(["objects", "least (um)", "edge", "nearest"], table)
    text += ("\nCells, rows and supply shapes stand at least %.2f um from the die edge. Source: ``%s``.\n"
             % (least, path))
    return text


def clock_table(sources, run, commit):
    report, report_path = sources["signoff"]
    measure, measure_path = sources["measure"]
    rows = []

    for clock in CLOCKS:
        rows.append(["``%s`` mean arrival at the port registers" % clock]
                    + [show(1000 * signoff_figure(report, report_path, "clock_arrival_%s_func_%s_ns"
                                                  % (clock, SIGNOFF_CORNERS[corner]))) for corner in CORNERS])
    for clock in CLOCKS:
        rows.append(["``%s`` port registers, largest distance from the mean" % clock]
                    + [show(1000 * float(signoff_item(report, report_path, "clocks",
                                                      "port_skew/func/%s/%s" % (SIGNOFF_CORNERS[corner], clock),
                                                      r"(%s) ns \(at most" % NUMBER)[0])) for corner in CORNERS])

    for clock in CLOCKS:
        cells = []
        for corner in CORNERS:
            least, most, mean = one_match(
                r"^INFO clock %s %s: \d+ registers, arrival min (%s) max (%s) mean (%s) ps"
                % (clock, MEASURE_CORNERS[corner], NUMBER, NUMBER, NUMBER), measure, measure_path)
            cells.append(", ".join(show(float(value)) for value in (least, mean, most)))
        rows.append(["``%s`` all registers, least, mean and most" % clock] + cells)

    taps = sources["taps"]
    rows.append(["``clk`` at the SRAM clock pins (early tap), least"] + [show(taps[corner][0]) for corner in CORNERS])

    views = sources["views"]
    for clock in CLOCKS:
        rows.append(["Liberty clock tree path of ``%s``, min and max (rise)" % clock]
                    + ["%s, %s" % (show(views[corner][0][(clock, "min")]), show(views[corner][0][(clock, "max")]))
                       for corner in CORNERS])

    drivers = sources["drivers"]
    for clock in CLOCKS:
        rows.append(["BUFx4 driver into the ``%s`` pin" % clock] + [show(drivers[corner][clock]) for corner in CORNERS])

    sessions = sources["sessions"]
    rows.append(["``axi_clk`` later than ``clk``, at most"]
                + [show(sessions[corner][0]["hold_clk_to_axi_clk"][0]) for corner in CORNERS])
    rows.append(["``axi_clk`` earlier than ``clk``, at most"]
                + [show(sessions[corner][0]["hold_axi_clk_to_clk"][0]) for corner in CORNERS])
    rows.append(["setup slack between the domains, worst"]
                + [show(min(sessions[corner][0]["setup_clk_to_axi_clk"][0],
                            sessions[corner][0]["setup_axi_clk_to_clk"][0])) for corner in CORNERS])

    rows.append(["``clk`` pin capacitance (fF)"] + [show(views[corner][1]["clk"]) for corner in CORNERS])
    rows.append(["largest other input capacitance (fF)"]
                + [show(max(value for pin, value in views[corner][1].items() if pin != "clk")) for corner in CORNERS])

    text = "Clock figures of run %s (commit %s), in ps unless marked:\n\n" % (run, commit)
    text += write_table(["figure", "SS", "FF"], rows)
    largest = [max((value, pin) for pin, value in views[corner][1].items() if pin != "clk")[1] for corner in CORNERS]
    text += ("\nSources: mean arrivals and distances from the mean, ``%s`` (sign-off, functional mode). "
             "All registers, ``%s`` (own layout measurement). SRAM clock pins, ``%s``, whose earliest ``clk`` "
             "sink is ``%s`` at SS and ``%s`` at FF. Liberty and capacitance rows, the hand-off models "
             "``txc_slow_*.lib`` and ``txc_fast_*.lib`` (largest other input ``%s`` at SS, ``%s`` at FF). "
             "Driver rows, the read-back's ``views_slow.tsv`` and ``views_fast.tsv``. Skew and setup rows, "
             "the hand-off's timing sessions ``figures_slow.tsv`` and ``figures_fast.tsv``.\n"
             % (report_path, measure_path, sources["final_report"], taps["slow"][1], taps["fast"][1], *largest))
    text += "\nWorst paths between the clocks, from the timing sessions:\n\n"
    text += path_table(sessions, [("hold_clk_to_axi_clk", "hold, clk to axi_clk"),
                                  ("hold_axi_clk_to_clk", "hold, axi_clk to clk"),
                                  ("setup_clk_to_axi_clk", "setup, clk to axi_clk"),
                                  ("setup_axi_clk_to_clk", "setup, axi_clk to clk")])
    return text


def power_table(sources, run, commit):
    report, report_path = sources["signoff"]
    _, run_name, mode, corner = signoff_item(report, report_path, "power", "total",
                                             r"(%s) mW on the run (\S+), mode (\w+), corner (\w+)$" % NUMBER)
    need(corner == "TT" and mode == "func" and "workload" in run_name,
         "%s: power was taken on run %s, mode %s, corner %s, not the functional workload at TT"
         % (report_path, run_name, mode, corner))
    power = signoff_figure(report, report_path, "power_mw")
    sram_power = signoff_figure(report, report_path, "macro_power_mw")

    instances_path = os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
    lines = read_text(instances_path).splitlines()
    need(lines and lines[0].split("\t")[:2] == ["instance", "cell"] and lines[0].split("\t")[-1] == "total_w",
         "%s has no instance, cell and total_w columns" % instances_path)
    srams = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) > 2 and fields[1] == SRAM_MASTER:
            try:
                srams.append(1000 * float(fields[-1]))
            except ValueError:
                raise Unreadable("%s: %s" % (instances_path, line))
    need(srams, "%s holds no %s" % (instances_path, SRAM_MASTER))
    need(abs(sum(srams) - sram_power) < 0.01,
         "%s: the SRAMs sum to %.3f mW, %s gives %.3f mW" % (instances_path, sum(srams), report_path, sram_power))

    supply_path = os.path.join(os.path.dirname(report_path), "ir", "VDD.log")
    volts = float(one_match(r"^Supply voltage\s*:\s*(%s) V$" % NUMBER, read_text(supply_path), supply_path))

    rails = {}
    for net in ("VDD", "VSS"):
        rails[net] = signoff_item(report, report_path, "ir", "drop/%s" % net,
                                  r"(%s) %% \(at most (%s)\), (%s) mV at (\S+) " % (NUMBER, NUMBER, NUMBER))
    rows = [
        ["power at TT, functional workload", "%.1f mW" % power],
        ["of which the %d SRAMs" % len(srams), "%.1f mW (%.2f to %.2f mW each)" % (sram_power, min(srams), max(srams))],
        ["current at %g V" % volts, "%.0f mA" % (power / volts)],
    ]
    for net, label in (("VDD", "``VDD`` drop in the block"), ("VSS", "``VSS`` rise in the block")):
        percent, _, millivolts, instance = rails[net]
        rows.append([label, "%.2f%% (%.1f mV), %s" % (float(percent), float(millivolts), where(instance))])
    for net in ("VDD", "VSS"):
        percent, limit, millivolts, _ = rails[net]
        rows.append(["left to the chip's grid on ``%s``" % net,
                     "%.2f%% (%.1f mV)" % (float(limit) - float(percent),
                                           float(limit) / 100 * volts * 1000 - float(millivolts))])

    text = "Power and IR drop of one instance, run %s (commit %s):\n\n" % (run, commit)
    text += write_table(["figure", "value"], rows, last_width=40)
    text += ("\nSources: power, SRAM share and drops, ``%s`` (sign-off, run %s at TT); each SRAM, ``%s``; "
             "supply voltage, ``%s``. The share left to the chip is the limit that sign-off states, %s%%, "
             "less the drop.\n" % (report_path, run_name, instances_path, supply_path, rails["VDD"][1]))
    return text


def scan_table(sources, run, commit):
    shift, shift_path = sources["shift"]
    passed = re.findall(r"^PASS chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops, (inverting|not inverting),",
                        shift, flags=re.M)
    failed = re.findall(r"^FAIL .*$", shift, flags=re.M)
    need(not failed, "%s: %s" % (shift_path, "; ".join(failed)))
    count = int(one_match(r"^scan shift: all (\d+) chains passed$", shift, shift_path))
    chains = {}
    for index, scan_in, scan_out, flops, inverting in passed:
        need(index == scan_in == scan_out, "%s: chain %s runs from scan_in[%s] to scan_out[%s]"
             % (shift_path, index, scan_in, scan_out))
        chains[int(index)] = [int(flops), inverting == "inverting"]
    need(sorted(chains) == list(range(count)), "%s: chains %s, not 0 to %d" % (shift_path, sorted(chains), count - 1))

    for index in chains:
        clocks = set()
        for corner in CORNERS:
            chain_clocks = sources["sessions"][corner][1]
            for kind, port in (("chain_first", "scan_in[%d]" % index), ("chain_last", "scan_out[%d]" % index)):
                need(port in chain_clocks[kind], "figures_%s.tsv: no clock for %s" % (corner, port))
                clocks.add(chain_clocks[kind][port])
        need(len(clocks) == 1, "chain %d starts and ends on different clocks: %s" % (index, " ".join(sorted(clocks))))
        chains[index].append(clocks.pop())

    rows = []
    start = 0
    for index in range(1, count + 1):
        if index < count and chains[index] == chains[start]:
            continue
        flops, inverting, clock = chains[start]
        span = "%d" % start if index - 1 == start else "%d to %d" % (start, index - 1)
        rows.append([span, "``%s``" % clock, "%d" % flops, "yes" if inverting else "no"])
        start = index

    shift_sdc = sources["shift_sdc"]
    periods = dict(re.findall(r"^create_clock -name (\S+) -period (%s) " % NUMBER, read_text(shift_sdc), flags=re.M))
    need(sorted(periods) == sorted(CLOCKS) and len(set(periods.values())) == 1,
         "%s: no single shift period for %s" % (shift_sdc, " and ".join(CLOCKS)))
    # constraint times are in ps, the kit's Liberty unit
    period_ps = float(periods["clk"])
    total = sum(chain[0] for chain in chains.values())
    cycles = max(chain[0] for chain in chains.values())

    text = "Chains of run %s (commit %s), as traced and shifted on the final database:\n\n" % (run, commit)
    text += write_table(["chains", "clock", "flops each", "inverting"], rows)
    text += ("\nChain i runs from ``scan_in[i]`` to ``scan_out[i]``. The {:,} flops take {} shift cycles per load, "
             "{:.2f} us at {:g} MHz, and the three instances give the chip {} chains.\n"
             .format(total, cycles, cycles * period_ps / 1e6, 1e6 / period_ps, INSTANCES * count))
    text += ("\nSources: chains, flops and inversion, ``%s`` (own scan shift simulation); clock of each chain's "
             "first and last flop, the hand-off's timing sessions; shift period, ``%s``.\n" % (shift_path, shift_sdc))
    return text


def sram_table(sources, run, commit):
    sessions = sources["sessions"]
    final_report = read_text(sources["final_report"])
    hold_into = {}
    for corner in CORNERS:
        slack, pin = one_match(r"^%s\s+SRAM input hold\s+(%s) ps at (\S+) " % (corner, NUMBER), final_report,
                               sources["final_report"])
        hold_into[corner] = float(slack)
    rows = [
        ["setup into an SRAM"] + [show(sessions[corner][0]["setup_into_sram"][0]) for corner in CORNERS],
        ["hold into an SRAM"] + [show(hold_into[corner]) for corner in CORNERS],
        ["setup out of an SRAM"] + [show(sessions[corner][0]["setup_out_of_sram"][0]) for corner in CORNERS],
        ["hold out of an SRAM"] + [show(sessions[corner][0]["hold_out_of_sram"][0]) for corner in CORNERS],
    ]
    text = ("Slack on the SRAM paths of run %s (commit %s), in ps, timed on the final database and its SPEF with "
            "the functional constraints. The hold slack into an SRAM is counted against the view alone, so the "
            "25 ps margin is part of it.\n\n" % (run, commit))
    text += write_table(["path", "SS", "FF"], rows)
    text += ("\nSources: hold into an SRAM, ``%s``; the other rows, the hand-off's timing sessions "
             "``figures_slow.tsv`` and ``figures_fast.tsv``, whose worst paths are these:\n\n" % sources["final_report"])
    text += path_table(sessions, [("setup_into_sram", "setup into an SRAM"),
                                  ("setup_out_of_sram", "setup out of an SRAM"),
                                  ("hold_out_of_sram", "hold out of an SRAM")])
    return text


def margin_table(handoff_dir, run, commit):
    path = os.path.join(handoff_dir, "margins.rst")
    lines = read_text(path).splitlines()
    need(lines and lines[0].startswith("Margins of run %s (commit %s)" % (run, commit)),
         "%s is not of run %s, commit %s" % (path, run, commit))
    rules = [index for index, line in enumerate(lines) if line.startswith("=")]
    need(len(rules) == 3, "%s holds no table" % path)
    return "%s\n\n%s\n" % (lines[0], "\n".join(lines[rules[0]:rules[2] + 1]))


def supplies(work_dir):
    return {row[1] for row in read_rows(os.path.join(work_dir, "database.tsv")) if row[0] == "supply"}


def drivers(work_dir, corner):
    """Rising delay of the constraints' driving cell into each clock pin, as
    the read-back times it without derates."""
    path = os.path.join(work_dir, "views_%s.tsv" % corner)
    found = {}
    for row in read_rows(path):
        if row[0] == "pin_delay" and row[1:3] == ["max", "rise"]:
            try:
                found[row[3]] = float(row[4])
            except (IndexError, ValueError):
                raise Unreadable("%s: %s" % (path, row))
    need(all(clock in found for clock in CLOCKS), "%s: no rising driver delay into %s" % (path, " and ".join(CLOCKS)))
    return found


def main():
    handoff_dir, work_dir, run, commit = sys.argv[1:5]
    environment = os.environ
    output = os.path.join(handoff_dir, "integration_figures.rst")
    if os.path.exists(output):
        os.remove(output)

    failures = []
    sources = {"final_report": environment["FLOW_DIR"] + "/final/final.rpt", "shift_sdc": environment["SHIFT_SDC"]}
    database = environment["FLOW_DIR"] + "/final/txc.odb"
    try:
        database_hash = sha256(database)
    except Unreadable as error:
        failures.append(str(error))
        database_hash = None
    report_path = environment["SIGNOFF_REPORT"]
    measure_path = os.path.join(environment["OWN_CHECK_DIR"], "measure_layout.txt")
    shift_path = os.path.join(environment["OWN_CHECK_DIR"], "scan_shift.txt")
    readers = [
        ("signoff", lambda: (signoff_report(report_path, database, database_hash), report_path)),
        ("measure", lambda: (own_check_output(measure_path, database_hash), measure_path)),
        ("shift", lambda: (own_check_output(shift_path, database_hash), shift_path)),
        ("taps", lambda: earliest_sram_tap(sources["final_report"])),
        ("views", lambda: {corner: liberty_views(handoff_dir, corner, supplies(work_dir)) for corner in CORNERS}),
        ("drivers", lambda: {corner: drivers(work_dir, corner) for corner in CORNERS}),
        ("layout", lambda: (read_rows(os.path.join(work_dir, "database.tsv")), os.path.join(work_dir, "database.tsv"))),
        ("sessions", lambda: {corner: session_figures(os.path.join(work_dir, "figures_%s.tsv" % corner))
                              for corner in CORNERS}),
    ]
    for name, reader in readers:
        try:
            sources[name] = reader()
        except Unreadable as error:
            failures.append(str(error))

    sections = []
    for writer in (power_pin_table, edge_table, clock_table, power_table, scan_table, sram_table):
        try:
            sections.append(writer(sources, run, commit))
        except Unreadable as error:
            failures.append(str(error))
        except KeyError as error:
            failures.append("%s: not written, its source %s failed" % (writer.__name__, error))
    try:
        sections.append(margin_table(handoff_dir, run, commit))
    except Unreadable as error:
        failures.append(str(error))

    if failures:
        for line in failures:
            print("FAIL figures: %s" % line)
        print("figures: fail, %s not written" % output)
        return 1
    title = "Figures of the integration notes, run %s" % run
    with open(output, "w") as handle:
        handle.write("%s\n%s\n\n" % (title, "=" * len(title)))
        handle.write("Written by ``scripts/handoff_figures.py`` in ``make handoff`` at commit %s, from the files "
                     "named under each table, for *Bastidon-TXC integration notes*. Generated, never committed.\n\n"
                     % commit)
        handle.write("\n".join(sections))
    print("figures: pass (%s)" % output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
