#!/usr/bin/env python3
"""Holds the hand-off views, as read back, to the final database and to the
block's own timing at each port, and writes the read-back record and the
margins that the models leave to the chip.

usage: scripts/handoff_compare.py HANDOFF_DIR WORK_DIR SIGNOFF_CONFIG RUN COMMIT
"""

import os
import re
import sys
import tomllib

TOLERANCE_PS = 1.0
CORNERS = ["slow", "fast"]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
VIEWS = ["early", "late"]
GROUPS = [
    ("client", re.compile(r"c[01]_")),
    ("mapper", re.compile(r"m[01]_")),
    ("AXI", re.compile(r"s_axi_")),
    ("reset", re.compile(r"(axi_)?rst_n$")),
    ("scan", re.compile(r"scan_(in|out)\[")),
]
CHECK_TYPES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock_to_output",
    "setup_falling": "setup_falling",
    "hold_falling": "hold_falling",
    "falling_edge": "clock_to_output_falling",
}
INSERTION_TYPES = {"min_clock_tree_path": "insertion_min", "max_clock_tree_path": "insertion_max"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}

failures = []


def fail(text):
    failures.append(text)


def read_rows(path):
    """Tab-separated rows; None if the file is missing or was cut short."""
    if not os.path.exists(path):
        fail("missing %s" % path)
        return None
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[-1] != ["end"]:
        fail("%s ends early" % path)
        return None
    return rows


def group_of(pin):
    for name, pattern in GROUPS:
        if pattern.match(pin):
            return name
    return None


def block_groups(text):
    """Outermost groups of a Liberty text as (kind, name, body), where body is
    the text between the braces; None if the braces do not balance."""
    found = []
    position = 0
    for match in re.finditer(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            return None
        found.append((match.group(1), match.group(2), text[match.end():index - 1]))
        position = index
    return found


def liberty_arcs(path, library_name):
    """{(pin, check, transition, related): value or None} from the text of a
    model, with every timing group accounted for."""
    if not os.path.exists(path):
        fail("missing %s" % path)
        return None, set()
    with open(path) as handle:
        text = handle.read()
    library = block_groups(text)
    if not library or library[0][:2] != ("library", library_name):
        fail("%s: no library %s" % (path, library_name))
        return None, set()
    cells = [group for group in block_groups(library[0][2]) or [] if group[0] == "cell"]
    if [cell[1] for cell in cells] != ["txc"]:
        fail("%s: no single cell txc" % path)
        return None, set()
    arcs = {}
    pins = set()
    for kind, name, body in block_groups(cells[0][2]) or []:
        members = [(name, body)] if kind == "pin" else []
        if kind == "bus":
            members = [(member_name, member_body) for member_kind, member_name, member_body
                       in block_groups(body) or [] if member_kind == "pin"]
        for pin, pin_body in members:
            pins.add(pin)
            for timing_kind, _, timing in block_groups(pin_body) or []:
                if timing_kind != "timing":
                    continue
                kind_match = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
                timing_type = kind_match.group(1) if kind_match else "combinational"
                related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing)
                tables = [(table_kind, table_body) for table_kind, _, table_body
                          in block_groups(timing) or [] if table_kind in TABLES]
                if timing_type in CHECK_TYPES and related and tables:
                    for table_kind, _ in tables:
                        arcs[(pin, CHECK_TYPES[timing_type], TABLES[table_kind], related.group(1))] = None
                elif timing_type in INSERTION_TYPES and tables:
                    for table_kind, table_body in tables:
                        values = re.search(r"values\s*\(\s*\"([^\"]+)\"", table_body)
                        try:
                            value = float(values.group(1))
                        except (AttributeError, ValueError):
                            fail("%s: %s %s has no single value" % (path, pin, timing_type))
                            continue
                        arcs[(pin, INSERTION_TYPES[timing_type], TABLES[table_kind], "-")] = value
                else:
                    fail("%s: pin %s has a %s arc that the read-back does not take" % (path, pin, timing_type))
    return arcs, pins


def number(text):
    return None if text == "-" else float(text)


def signoff_allowed(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    allowed = {}
    for entry in config.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            for name in entry.get("names", []):
                allowed[name] = {"unread_input": "an unread input", "constant_output": "a constant output"}[entry["what"]]
    return allowed


def worst(values):
    """The value of largest magnitude, or None."""
    values = [value for value in values if value is not None]
    return max(values, key=abs) if values else None


def show(value):
    return "-" if value is None else "%+.1f" % value


def block_key(key):
    """The block's timing that an arc of a model stands for."""
    view, pin, check, transition, related = key
    if view == "early" and check == "clock_to_output":
        check = "clock_to_output_early"
    return (pin, check, transition, related)


# what each model serves, and the direction in which the block can be worse
SERVED = {
    "early": [("hold", 1), ("clock_to_output", -1), ("insertion_min", -1)],
    "late": [("setup", 1), ("clock_to_output", 1), ("insertion_max", 1)],
}


def compare_corner(corner, handoff_dir, work_dir, allowed, supplies, lines, notes, effects, spans, output_lines):
    models = {}
    liberty_pins = {}
    for view in VIEWS:
        name = "txc_%s_%s" % (corner, view)
        models[view], liberty_pins[view] = liberty_arcs(os.path.join(handoff_dir, name + ".lib"), name)
    dump = read_rows(os.path.join(work_dir, "views_%s.tsv" % corner))
    block = read_rows(os.path.join(work_dir, "block_%s.tsv" % corner))
    if None in models.values() or dump is None or block is None:
        return None
    if liberty_pins["early"] != liberty_pins["late"]:
        fail("%s: the early and the late model declare different pins" % corner)

    # the timer's min analysis takes the early model, its max analysis the late one
    read_back = {}
    pin_delay = {}
    for row in dump:
        if row[0] == "arc":
            for view, value in zip(VIEWS, row[5:7]):
                read_back[(view, *row[1:5])] = float(value)
        elif row[0] == "pin_delay":
            pin_delay[(row[1], row[3], row[2])] = float(row[4])
    model = {(view, *key): value for view in VIEWS for key, value in models[view].items()}
    for key in model:
        if model[key] is None and key not in read_back:
            fail("%s %s: %s %s %s against %s is in the file but not in the timer" % (corner, *key))
    for key in read_back:
        if key not in model:
            fail("%s %s: %s %s %s against %s is in the timer but not in the file" % (corner, *key))
        model[key] = read_back[key]

    timing = {}
    for row in block[1:-1]:
        timing[tuple(row[0:4])] = [number(value) for value in row[4:8]]

    # arcs of the models against the block without derates
    judged = {}
    for key, value in model.items():
        view, pin, check, transition, related = key
        if check.endswith("_falling"):
            fail("%s %s: %s has an arc on a falling clock edge, which the block does not launch or capture on"
                 % (corner, view, pin))
            continue
        if block_key(key) not in timing:
            fail("%s %s: %s %s %s against %s has no counterpart in the block's timing" % (corner, *key))
            continue
        judged[key] = value - timing[block_key(key)][0]
    for pin, check, transition, related in timing:
        for view in VIEWS:
            if check == "clock_to_output_early" and view == "early":
                check_of_view = "clock_to_output"
            elif check in ("setup", "hold", "clock_to_output", "insertion_min", "insertion_max"):
                check_of_view = check
            else:
                continue
            if (view, pin, check_of_view, transition, related) not in model:
                fail("%s: the block has %s %s %s against %s, the %s model has no arc"
                     % (corner, pin, check, transition, related, view))

    clock_pins = {key[0] for key in timing if key[1].startswith("insertion")}
    pins_by_group = {}
    if liberty_pins["late"] & supplies:
        notes.append("txc_%s_early.lib and txc_%s_late.lib declare the supplies %s as signal inputs"
                     % (corner, corner, " ".join(sorted(liberty_pins["late"] & supplies))))
    for pin in sorted(liberty_pins["late"] - supplies):
        pins_by_group.setdefault("clock" if pin in clock_pins else group_of(pin), []).append(pin)
    ungrouped = pins_by_group.pop(None, [])
    timed_pins = {key[0] for key in timing}

    beyond = []
    for view in VIEWS:
        model_pins = {key[1] for key in model if key[0] == view}
        judged_by_pin = {}
        for key in judged:
            if key[0] == view:
                judged_by_pin.setdefault(key[1], []).append(key)
        for group in [name for name, _ in GROUPS] + ["clock"]:
            pins = pins_by_group.get(group, [])
            if not pins:
                fail("%s: no %s pins in the models" % (corner, group))
                continue
            arcs = 0
            group_worst = None
            over = 0
            for pin in pins:
                if pin not in model_pins:
                    reason = allowed.get(pin, allowed.get(pin.split("[")[0]))
                    if reason and pin not in timed_pins:
                        if view == "late":
                            notes.append("%s %s: no arc and no path, as expected of %s" % (corner, pin, reason))
                    else:
                        fail("%s %s: pin %s has no arc" % (corner, view, pin))
                    continue
                keys = judged_by_pin.get(pin, [])
                if not keys:
                    continue
                arcs += len(keys)
                pin_key = max(keys, key=lambda key: abs(judged[key]))
                if group_worst is None or abs(judged[pin_key]) > abs(judged[group_worst]):
                    group_worst = pin_key
                if abs(judged[pin_key]) > TOLERANCE_PS:
                    over += 1
                    beyond.append("%s %s %s %s %s against %s: model %.2f, block %.2f, difference %+.2f"
                                  % (corner, *pin_key, model[pin_key], timing[block_key(pin_key)][0],
                                     judged[pin_key]))
            where = "-" if group_worst is None else "%s %s %s" % group_worst[1:4]
            lines.append("  %-6s %-5s %-7s %5d %6d %12s   %-36s %4d"
                         % (corner, view, group, len(pins), arcs,
                            "-" if group_worst is None else "%+.4f" % judged[group_worst], where, over))

            # differences that the comparison leaves to the reader
            for check, direction in SERVED[view]:
                keys = [key for pin in pins for key in judged_by_pin.get(pin, []) if key[2] == check]
                if not keys:
                    continue
                derated = [timing[block_key(key)][1] - model[key] for key in keys
                           if timing[block_key(key)][1] is not None]
                driven = []
                for key in keys:
                    _, pin, _, transition, related = key
                    clock_pin, transition = (pin, transition) if related == "-" else (related, "rise")
                    side = "min" if view == "early" else "max"
                    if timing[block_key(key)][2] is None or (side, clock_pin, transition) not in pin_delay:
                        continue
                    sign = 1 if check == "setup" else -1
                    driven.append(timing[block_key(key)][2] + sign * pin_delay[(side, clock_pin, transition)]
                                  - model[key])
                effects.append((corner, view, group, check, direction, derated, driven))
                if check == "clock_to_output":
                    spans.append((corner, view, group, {key[1:]: model[key] for key in keys}))
    if ungrouped:
        notes.append("%s: not compared, in no group: %s" % (corner, " ".join(ungrouped)))
    for line in beyond:
        fail(line)
    compare_outputs(corner, dump, timing, output_lines)
    return dump


# load of each comparison and the block's column at it
OUTPUT_LOADS = {"constraints": 0, "small": 3}


def compare_outputs(corner, dump, timing, output_lines):
    """Delay and transition of every clock-to-output arc of both models, as
    the timer takes them at each load, against the block at the same load."""
    loads = {row[1]: row[2] for row in dump if row[0] == "load"}
    if sorted(loads) != sorted(OUTPUT_LOADS):
        fail("%s: the read-back gives the loads %s" % (corner, " ".join(sorted(loads)) or "none"))
        return
    found = {}
    seen = set()
    for row in dump:
        if row[0] != "output":
            continue
        load, pin, check, transition, related = row[1:6]
        if load not in OUTPUT_LOADS:
            fail("%s: output row at an unknown load %s" % (corner, load))
            continue
        try:
            delays = {"early": float(row[6]), "late": float(row[7])}
            slews = {"early": float(row[8]), "late": float(row[9])}
        except (IndexError, ValueError):
            fail("%s: output row %s" % (corner, " ".join(row)))
            continue
        seen.add((load, pin, check, transition, related))
        for view in VIEWS:
            suffix = "_early" if view == "early" else ""
            for quantity, model_value, block_check in (
                    ("delay", delays[view], check + suffix),
                    ("transition", slews[view], check + suffix + "_transition")):
                key = (pin, block_check, transition, related)
                value = timing.get(key, [None] * 4)[OUTPUT_LOADS[load]]
                if value is None:
                    fail("%s %s %s at the %s load: %s %s against %s has no counterpart in the block's timing"
                         % (corner, view, quantity, load, pin, transition, related))
                    continue
                found.setdefault((view, load, quantity), []).append(
                    ((pin, transition, related), model_value, value, model_value - value))
    for pin, check, transition, related in timing:
        if check == "clock_to_output":
            for load in OUTPUT_LOADS:
                if (load, pin, check, transition, related) not in seen:
                    fail("%s: no output row at the %s load for %s %s against %s" % (corner, load, pin, transition, related))
    for view in VIEWS:
        for load in OUTPUT_LOADS:
            for quantity in ("delay", "transition"):
                entries = found.get((view, load, quantity), [])
                if not entries:
                    fail("%s %s: no %s compared at the %s load" % (corner, view, quantity, load))
                    continue
                worst = max(entries, key=lambda entry: abs(entry[3]))
                over = [entry for entry in entries if abs(entry[3]) > TOLERANCE_PS]
                output_lines.append("  %-6s %-5s %-11s %5s %-10s %5d %10.4f   %-28s %4d"
                                    % (corner, view, load, loads[load], quantity, len(entries), worst[3],
                                       "%s %s %s" % worst[0], len(over)))
                for (pin, transition, related), model_value, value, difference in over:
                    fail("%s %s %s at %s fF, %s %s against %s: model %.2f, block %.2f, difference %+.2f"
                         % (corner, view, quantity, loads[load], pin, transition, related, model_value, value,
                            difference))


def pin_set(rows, kind, supplies):
    return {(row[1], row[2]) for row in rows if row[0] == kind and row[1] not in supplies}


def value_of(rows, kind):
    for row in rows:
        if row[0] == kind:
            return row[1:]
    fail("no %s in the read-back" % kind)
    return None


# rows of the margin table: group, ports, and the check of each model
MARGIN_ROWS = [
    ("client", "client inputs ``c0_ c1_``", "setup", "hold"),
    ("mapper", "mapper requests ``m0_req m1_req``", "setup", "hold"),
    ("AXI", "AXI inputs ``s_axi_``", "setup", "hold"),
    ("reset", "``rst_n`` and ``axi_rst_n``", "setup", "hold"),
    ("scan", "``scan_in``", "setup", "hold"),
    ("mapper", "mapper outputs", "clock_to_output", "clock_to_output"),
    ("AXI", "AXI outputs", "clock_to_output", "clock_to_output"),
    ("scan", "``scan_out``", "clock_to_output", "clock_to_output"),
    ("clock", "clock tree paths of ``clk`` and ``axi_clk``", "insertion_max", "insertion_min"),
]


def write_margins(path, run, commit, effects):
    """The table of margins that the chip adds to the models, as the
    integration notes give it."""
    found = {}
    for corner, view, group, check, direction, derated, _ in effects:
        if derated:
            found[(corner, view, group, check)] = max(direction * value for value in derated)
    rows = []
    for group, ports, late_check, early_check in MARGIN_ROWS:
        row = [ports]
        for view, check in (("late", late_check), ("early", early_check)):
            for corner in CORNERS:
                key = (corner, view, group, check)
                if key not in found:
                    fail("no %s margin for %s at %s" % (view, ports, corner))
                    row.append("-")
                else:
                    row.append("%.1f" % found[key])
        rows.append(row)
    header = ["ports"] + ["%s %s" % (view, CORNER_NAMES[corner]) for view in ("late", "early") for corner in CORNERS]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as handle:
        handle.write("Margins of run %s (commit %s), in ps, from the read-back of ``make handoff``.\n\n" % (run, commit))
        handle.write(rule + "\n")
        handle.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in rows:
            handle.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        handle.write(rule + "\n")


def main():
    handoff_dir, work_dir, signoff_config, run, commit = sys.argv[1:6]
    record_path = os.path.join(handoff_dir, "readback.txt")
    allowed = signoff_allowed(signoff_config)
    lines = []
    notes = []
    effects = []
    spans = []
    output_lines = []
    views = []

    # netlists, abstract and parasitics against the database
    database = read_rows(os.path.join(work_dir, "database.tsv"))
    netlist = read_rows(os.path.join(work_dir, "netlist.tsv"))
    physical = read_rows(os.path.join(work_dir, "netlist_physical.tsv"))
    supplies = {row[1] for row in database or [] if row[0] == "supply"}
    dumps = {}
    for corner in CORNERS:
        dumps[corner] = compare_corner(corner, handoff_dir, work_dir, allowed, supplies, lines, notes, effects, spans,
                                       output_lines)
    if database:
        ports = pin_set(database, "port", supplies)
        instances = int(value_of(database, "instances")[0])
        fill = int(value_of(database, "physical")[0])
        die = value_of(database, "die")
        for corner, dump in dumps.items():
            if not dump:
                continue
            if pin_set(dump, "liberty_pin", supplies) != ports:
                fail("txc_%s_late.lib: its pins differ from the database's ports" % corner)
            if corner == "slow":
                if pin_set(dump, "lef_pin", supplies) != ports:
                    fail("txc.lef: its pins differ from the database's ports")
                size = value_of(dump, "lef_size")
                if size != die:
                    fail("txc.lef: macro %s x %s um, die %s x %s um" % (*size, *die))
                views.append("  txc.lef          macro %s x %s um with %d signal pins, as the die and ports of the database"
                             % (*size, len(ports)))
        for name, rows, expected in (("txc.v", netlist, instances - fill), ("txc_physical.v", physical, instances)):
            if not rows:
                continue
            count = int(value_of(rows, "instances")[0])
            if count != expected:
                fail("%s: %d instances, %d expected" % (name, count, expected))
            if pin_set(rows, "port", supplies) != ports:
                fail("%s: its ports differ from the database's" % name)
            views.append("  %-16s linked, %d instances (database %d, of which %d fill and taps), ports as the database"
                         % (name, count, instances, fill))
        if netlist:
            loaded = value_of(netlist, "unannotated_loaded")
            drivers = value_of(netlist, "unannotated_drivers")
            if loaded is None or int(loaded[0]):
                fail("txc.spef: %s loaded drivers of txc.v without parasitics" % (loaded[0] if loaded else "unknown"))
            else:
                views.append("  txc.spef         read onto txc.v, every loaded driver annotated (%s drivers without loads)"
                             % drivers[0])

    write_margins(os.path.join(handoff_dir, "margins.rst"), run, commit, effects)

    with open(record_path, "w") as record:
        record.write("Read-back of the hand-off views of txc, run %s, commit %s\n\n" % (run, commit))
        record.write("Views read back, each in a fresh OpenROAD session:\n")
        record.write("\n".join(views) + "\n")
        for corner in CORNERS:
            record.write("  %-16s %s\n" % ("txc_%s_*.lib" % corner,
                                             "read -min (early) and -max (late), instantiated under a wrapper "
                                             "with the kit at %s" % corner if dumps.get(corner) else "not read"))
        record.write("\nModel arcs against the block's own timing (ps). The block is timed on the final database\n"
                     "with its SPEF and the functional constraints without driving cells, and without their\n"
                     "derates, since write_timing_model sets the derates aside. The early model is held to the\n"
                     "block's earliest clock to output, the late model to its latest, and both to its setup,\n"
                     "hold and clock insertion. Output arcs are taken at the constraints' load. Limit %.1f ps.\n\n"
                     % TOLERANCE_PS)
        record.write("  corner model group    pins   arcs    worst diff   at                                 over\n")
        record.write("\n".join(lines) + "\n")

        record.write("\nClock to output of each model against the block at two loads (ps): the delay and the\n"
                     "output's transition, the early model's against the block's earliest path and the pin's\n"
                     "least transition, the late model's against its latest path and the pin's greatest\n"
                     "transition. The block is timed with the same load on every output, as above. Limit %.1f ps.\n\n"
                     % TOLERANCE_PS)
        record.write("  corner model load        fF    quantity    arcs worst diff   at                           over\n")
        record.write("\n".join(output_lines) + "\n")

        record.write("\nClock to output of the models at the constraints' load (ps): the earliest arc of the early\n"
                     "model, the latest of the late model, and the largest difference between the two at one pin.\n\n")
        record.write("  corner group    earliest    latest   largest difference at\n")
        by_group = {}
        for corner, view, group, values in spans:
            by_group.setdefault((corner, group), {})[view] = values
        for (corner, group), values in by_group.items():
            if set(values) != set(VIEWS) or set(values["early"]) != set(values["late"]):
                fail("%s %s: the early and the late model have different clock-to-output arcs" % (corner, group))
                continue
            spread = max(values["late"], key=lambda key: values["late"][key] - values["early"][key])
            record.write("  %-6s %-7s %9.1f %9.1f %10.1f   %s %s\n"
                         % (corner, group, min(values["early"].values()), max(values["late"].values()),
                            values["late"][spread] - values["early"][spread], spread[0], spread[2]))

        record.write("\nDifferences not judged (ps), block less model, the worst of each group. Derated: the\n"
                     "block with the constraints' 5% derates (10% on the SRAMs). Driven: without derates, with\n"
                     "the constraints' driving cells, less their own delay into the clock pin, which the top\n"
                     "adds itself. The derated column gives the margins of margins.rst.\n\n")
        record.write("  corner model group   check                derated   driven\n")
        for corner, view, group, check, _, derated, driven in effects:
            record.write("  %-6s %-5s %-7s %-19s %8s %8s\n"
                         % (corner, view, group, check.replace("_", " "), show(worst(derated)), show(worst(driven))))
        if notes:
            record.write("\nNotes:\n")
            for line in notes:
                record.write("  %s\n" % line)
        record.write("\n")
        for line in failures:
            record.write("FAIL %s\n" % line)
        record.write("readback: %s\n" % ("fail" if failures else "pass"))
    print("readback: %s (%s)" % ("fail" if failures else "pass", record_path))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
