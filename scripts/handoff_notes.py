#!/usr/bin/env python3
"""README.txt and signoff.txt of one hand-off set.

handoff_notes.py SET LEVEL REVISION RUN LAYOUT SOURCE..., where RUN is a
report.json that need not exist and each SOURCE is compared with the files
that the run judged.
"""

import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {
    "SS": "0.63 V, 100 C",
    "TT": "0.70 V, 25 C",
    "FF": "0.77 V, 0 C",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit (no git checkout)"
    return head + (" with uncommitted changes" if changed else "")


def clock_periods(sdc):
    periods = []
    with open(sdc) as handle:
        for line in handle:
            found = re.match(r"create_clock -name (\S+) -period (\S+)", line)
            if found:
                periods.append("%s %.1f ps" % (found.group(1), float(found.group(2))))
    return periods


def verdict(level, revision, run, sources):
    title = "Sign-off of %s, %s revision" % (level, revision)
    if not os.path.exists(run):
        return [title, "", "No sign-off run was found at %s." % run,
                "This set has no verdict until that run is made."]
    report = json.load(open(run))
    lines = [title, "", "SIGNOFF %s" % report["verdict"],
             "run: %s (signoff %s, configuration %s)" % (run, report.get("version", "?"), report.get("name", "?"))]
    lines.append("release bars: %s" % ("applied (a run with --release)" if report.get("release")
                                        else "not applied (a run without --release)"))
    not_run = report.get("not_run") or []
    lines.append("checks not run: %s" % (", ".join(not_run) if not_run else "none"))
    missed = ["%s (%s)" % (name, check["status"]) for name, check in report["checks"].items()
              if check["status"] not in ("pass", "n/a")]
    lines.append("checks not passed: %s" % (", ".join(missed) if missed else "none"))

    lines += ["", "files of this set against the files that the run judged:"]
    judged = report.get("inputs", {})
    for source in sources:
        if source not in judged:
            state = "not among the run's inputs"
        elif judged[source] == sha256(source):
            state = "same"
        else:
            state = "differs"
        lines.append("  %-40s %s" % (source, state))
    if any(source.endswith(".gds") for source in sources):
        lines += ["A GDS holds the date it was written, so a GDS streamed again from the same",
                  "layout differs from the judged one. The DEF shows whether the layout is the same."]

    lines += ["", "figures:"]
    for name, value in report.get("figures", {}).items():
        lines.append("  %-40s %s" % (name, value))
    return lines


def readme(level, revision, layout, folder):
    lines = ["%s hand-off set, %s revision" % (level, revision), "",
             "Assembled at commit %s, from %s." % (commit(), layout)]
    func = os.path.join(folder, level + "_func.sdc")
    if os.path.exists(func):
        lines.append("Clocks in func mode: %s." % ", ".join(clock_periods(func)))
    lines += ["", "Files:"]
    names = {
        level + ".gds": "layout (GDS)",
        level + ".lef": "abstract",
        level + ".v": "routed netlist, without fill, taps and end caps",
        level + ".def": "routed DEF",
        level + ".spef": "extracted parasitics, for all three corners (below)",
        level + ".sdc": "constraints of both modes: SIGNOFF_MODE selects func or shift, CORE_PERIOD_PS the core clock",
        level + "_func.sdc": "func mode as read at this revision's period on the routed level, by OpenROAD's write_sdc",
        level + "_shift.sdc": "shift mode, written in the same way",
        level + "_scan.txt": "scan chains (clock, length, polarity and order), followed through SI in the routed DEF",
        "signoff.txt": "verdict and figures of the revision's sign-off run",
        "eco": "ECO round records and the scripts that made the rounds",
    }
    for corner, conditions in CORNERS.items():
        names["%s_%s.lib" % (level, corner)] = "timing view at %s (%s)" % (corner, conditions)
    for name in sorted(os.listdir(folder)):
        if name in names:
            lines.append("  %-22s %s" % (name, names.pop(name)))
    lines.append("  %-22s %s" % ("SHA256SUMS", "sha256sum of every file above"))
    lines += ["",
              "Times in the SDC files are in ps and loads in fF, as in the kit's Liberty.",
              "The written SDC files give port budgets from a register clock pin (-reference_pin)",
              "chosen nearest the mean clock arrival at SS, TT and FF together.",
              "",
              "The kit's extraction rules hold one set of resistance and capacitance, with no",
              "corner of their own, so one extraction serves SS, TT and FF. The corners differ",
              "only in the cells' Liberty."]
    return lines


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: handoff_notes.py SET LEVEL REVISION RUN LAYOUT SOURCE...")
    folder, level, revision, run, layout = sys.argv[1:6]
    sources = sys.argv[6:]
    with open(os.path.join(folder, "signoff.txt"), "w") as handle:
        handle.write("\n".join(verdict(level, revision, run, sources)) + "\n")
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("\n".join(readme(level, revision, layout, folder)) + "\n")


if __name__ == "__main__":
    main()
