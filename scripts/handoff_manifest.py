#!/usr/bin/env python3
"""Writes the manifest of a hand-off folder: every file with its corner,
mode, size, hash and origin, the commit and run that made the folder, and
whether sign-off judged the database that it was taken from.

usage: scripts/handoff_manifest.py HANDOFF_DIR RUN COMMIT
with FLOW_DIR, VIEWS_DIR, FUNC_SDC, SHIFT_SDC, SIGNOFF_CONFIG and
SIGNOFF_REPORT in the environment.
"""

import hashlib
import json
import os
import re
import sys
import tomllib

SLOW = "slow (SS)"
FAST = "fast (FF)"
BOTH = "slow, fast"


def fail(text):
    print("FAIL manifest: %s" % text)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def catalogue(environment):
    """(pattern, corner, mode, contents, origin) for every file a hand-off holds."""
    flow = environment["FLOW_DIR"]
    views = environment["VIEWS_DIR"]
    final = flow + "/final"
    timing_contents = {"slow": "slack, clock insertion and skew, worst paths of each group, setup and hold",
                       "fast": "slack, clock insertion and skew, worst paths of each group, hold"}
    entries = [
        ("txc.gds", "-", "-", "layout", final + "/txc.gds"),
        ("txc.lef", "-", "-", "abstract", views + "/txc.lef"),
        ("txc.v", "-", "-", "netlist without fill and taps", final + "/txc.v"),
        ("txc_physical.v", "-", "-", "netlist with fill, taps and supplies", "written from " + final + "/txc.odb"),
        ("txc.spef", BOTH, "-", "parasitics of the routed database, one rule set for both corners",
         final + "/txc.spef"),
        ("txc_slow_early.lib", SLOW, "func", "early timing model, read with -min",
         "%s/txc_slow_late.lib with its clock-to-output tables timed on %s/txc.odb with txc.spef" % (views, final)),
        ("txc_slow_late.lib", SLOW, "func", "late timing model, read with -max",
         "%s/txc_slow_late.lib with its clock-to-output tables timed on %s/txc.odb with txc.spef" % (views, final)),
        ("txc_fast_early.lib", FAST, "func", "early timing model, read with -min",
         "%s/txc_fast_late.lib with its clock-to-output tables timed on %s/txc.odb with txc.spef" % (views, final)),
        ("txc_fast_late.lib", FAST, "func", "late timing model, read with -max",
         "%s/txc_fast_late.lib with its clock-to-output tables timed on %s/txc.odb with txc.spef" % (views, final)),
        ("txc_func.sdc", "-", "func", "constraints as sign-off reads them", environment["FUNC_SDC"]),
        ("txc_shift.sdc", "-", "shift", "constraints as sign-off reads them", environment["SHIFT_SDC"]),
        ("bus_plan.rst", "-", "-", "bus plan", "doc/bus_plan.rst"),
        ("bus_plan.csv", "-", "-", "bus plan, segments", "doc/bus_plan.csv"),
        ("bus_plan_bits.csv", "-", "-", "bus plan, bits", "doc/bus_plan_bits.csv"),
        ("bus_plan_stations.csv", "-", "-", "bus plan, station positions", "doc/bus_plan_stations.csv"),
        ("bus_plan_logic.csv", "-", "-", "bus plan, chain logic positions", "doc/bus_plan_logic.csv"),
        ("bus_plan_misses.csv", "-", "-", "bus plan, listed misses", "doc/bus_plan_misses.csv"),
        ("rtl-freeze-pins.csv", "-", "-", "pin order and die outline of the RTL freeze", "runs/rtl-freeze-pins.csv"),
        ("readback.txt", BOTH, "func", "read-back of the views against the database and its timing", "this run"),
        ("margins.rst", BOTH, "func", "margins that the chip adds to the models, from the read-back", "this run"),
        ("integration_figures.rst", BOTH, "func", "figures of the integration notes' tables, power at TT",
         "this run, from sign-off's report, the own checks' output, the final report and this hand-off"),
        ("manifest.txt", "-", "-", "this list", "this run"),
    ]
    timed = "timed on %s/txc.odb with txc.spef" % final
    for mode in ("func", "shift"):
        for corner, label in (("slow", SLOW), ("fast", FAST)):
            entries.append(("timing/%s_%s.rpt" % (mode, corner), label, mode, timing_contents[corner], timed))
            entries.append(("timing/%s_%s_ports.rpt" % (mode, corner), label, mode,
                            "worst path of every port with its budget", timed))
    patterns = [
        (r"readback/block_(slow|fast)\.tsv", "func", "the block's own timing at each port, read-back data"),
        (r"readback/views_(slow|fast)\.tsv", "func", "model arcs as the timer took them, read-back data"),
        (r"readback/wrapper_(slow|fast)\.v", "-", "wrapper of the model, read-back data"),
        (r"readback/(?:view|wrapper|model)_constraints_(slow|fast)\.sdc", "func",
         "functional constraints without driving cells"),
        (r"readback/database\.tsv", "-", "counts, ports, supply pins and shapes, distances from the die edge"),
        (r"readback/(?:netlist|netlist_physical)\.tsv", "-", "counts and ports, read-back data"),
        (r"readback/figures_(slow|fast)\.tsv", "func", "paths between the clocks, SRAM paths and chain clocks"),
        (r"logs/.*\.log", "-", "session log"),
    ]
    return entries, patterns


def signoff_modes(config_path, environment):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    modes = {mode["name"]: mode.get("sdc", []) for mode in config.get("mode", [])}
    expected = {"func": [environment["FUNC_SDC"]], "shift": [environment["SHIFT_SDC"]]}
    if modes != expected:
        fail("sign-off reads %s, the hand-off copies %s" % (modes, expected))


def signoff_judgement(report_path, environment):
    if not os.path.exists(report_path):
        return "no sign-off report at %s" % report_path
    with open(report_path) as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    final = environment["FLOW_DIR"] + "/final"
    judged = [final + "/txc.odb", final + "/txc.gds", environment["FUNC_SDC"], environment["SHIFT_SDC"]]
    differing = [path for path in judged if inputs.get(path) != sha256(path)]
    if differing:
        return "%s (%s) judged other files than these: %s" % (report_path, report.get("verdict"), " ".join(differing))
    return "%s judged this database and these constraints: %s" % (report_path, report.get("verdict"))


def main():
    handoff_dir, run, commit = sys.argv[1:4]
    environment = os.environ
    signoff_modes(environment["SIGNOFF_CONFIG"], environment)
    entries, patterns = catalogue(environment)

    found = []
    for folder, _, names in os.walk(handoff_dir):
        for name in names:
            found.append(os.path.relpath(os.path.join(folder, name), handoff_dir))
    rows = []
    listed = set()
    for name, corner, mode, contents, origin in entries:
        path = os.path.join(handoff_dir, name)
        if name == "manifest.txt":
            rows.append((name, corner, mode, "-", "-", contents, origin))
            continue
        if not os.path.exists(path):
            fail("%s is missing" % path)
        rows.append((name, corner, mode, str(os.path.getsize(path)), sha256(path), contents, origin))
        listed.add(name)
    for name in sorted(found):
        if name in listed or name == "manifest.txt":
            continue
        for pattern, mode, contents in patterns:
            match = re.fullmatch(pattern, name)
            if match:
                corner = {"slow": SLOW, "fast": FAST}.get(match.group(1) if match.groups() else "", "-")
                path = os.path.join(handoff_dir, name)
                rows.append((name, corner, mode, str(os.path.getsize(path)), sha256(path), contents, "this run"))
                break
        else:
            fail("%s is not a file of the hand-off" % os.path.join(handoff_dir, name))

    with open(os.path.join(handoff_dir, "manifest.txt"), "w") as manifest:
        manifest.write("txc hand-off, run %s, commit %s\n" % (run, commit))
        manifest.write("Every file below was collected or written by this run, from %s/final and %s.\n"
                       % (environment["FLOW_DIR"], environment["VIEWS_DIR"]))
        manifest.write("Sign-off: %s\n" % signoff_judgement(environment["SIGNOFF_REPORT"], environment))
        manifest.write("The files are generated and never committed.\n\n")
        manifest.write("file\tcorner\tmode\tbytes\tsha256\tcontents\tfrom\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    print("manifest: %d files, run %s, commit %s" % (len(rows), run, commit))


if __name__ == "__main__":
    main()
