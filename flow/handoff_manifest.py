"""Manifest of the hand-off folder: each view, its source and the sign-off check that judged it."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = {"func": "functional", "shift": "scan shift"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def verdict(report, check, pattern=None):
    """The status of a check's items in one sign-off run, of those whose names match where a pattern is given.

    Items named pending/* say that a row of signoff/pending no longer fails, which is no finding on the view.
    """
    entry = report["checks"].get(check)
    if entry is None:
        return f"{check} (not in the run)"
    items = [item for item in entry["items"]
             if not item["name"].startswith("pending/") and (pattern is None or re.fullmatch(pattern, item["name"]))]
    states = {"open" if item["status"] == "fail" and item.get("pending") else item["status"] for item in items}
    if not states:
        status = entry["status"] if pattern is None else "no item"
    else:
        status = "fail" if "fail" in states else "open" if "open" in states else "pass"
    label = check if pattern is None else f"{check} {pattern.replace('.*', '*')}"
    return f"{label} ({status})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-source", default="tsdf_top")
    parser.add_argument("--break", dest="broken", choices=["source"])
    args = parser.parse_args()

    # The top's views may come from an ECO of the released top, judged by a
    # sign-off run of its own
    runs = {"tsdf_slice": "tsdf_slice", "tsdf_top": args.top_source}
    release_steps = {"tsdf_slice": "signoff_slice",
                     "tsdf_top": "signoff_top" if args.top_source == "tsdf_top" else "signoff_corridor"}
    reports = {}
    for level in ("tsdf_slice", "tsdf_top"):
        path = os.path.join(args.signoff, runs[level], "report.json")
        try:
            with open(path) as file:
                reports[level] = json.load(file)
        except (OSError, ValueError) as error:
            sys.exit(f"HANDOFF MANIFEST FAILED: cannot read the sign-off run {path}: {error}")

    # The make signoff run that made these reports, and its commit
    results = os.path.join(args.release, "results.txt")
    try:
        with open(results) as file:
            steps = {fields[0]: fields[1] for fields in (line.split() for line in file) if len(fields) >= 2}
        with open(os.path.join(args.release, "checkout.log")) as file:
            commit = file.readline().strip()
    except OSError as error:
        sys.exit(f"HANDOFF MANIFEST FAILED: cannot read the make signoff run in {args.release}: {error}")
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        sys.exit(f"HANDOFF MANIFEST FAILED: {args.release}/checkout.log names no commit")

    failures = []
    hashes = {}
    for level, step in release_steps.items():
        if not reports[level].get("release"):
            failures.append(f"the {runs[level]} sign-off run was not a release run")
        if steps.get(step) is None:
            failures.append(f"{results} has no {step} step")

    def digest(path):
        if path not in hashes:
            hashes[path] = sha256(path)
        return hashes[path]

    def judged_source(source, level):
        """The source must be the very file that this level's sign-off run read."""
        read = reports[level]["inputs"].get(source)
        if read is None:
            failures.append(f"{source} is not among the inputs of the {runs[level]} sign-off run")
        elif digest(source) != read:
            failures.append(f"{source} differs from the file that the {runs[level]} sign-off run read")

    # Sources
    slice_dir = os.path.join(args.build, "tsdf_slice")
    top_dir = os.path.join(args.build, args.top_source)
    for level, directory in (("tsdf_slice", slice_dir), ("tsdf_top", top_dir)):
        judged_source(os.path.join(directory, "final.odb"), level)
        judged_source(os.path.join(directory, "final.gds"), level)
    for name in ["tsdf_slice.lef"] + [f"tsdf_slice_modes_{corner}.lib" for corner in CORNERS]:
        judged_source(os.path.join(slice_dir, name), "tsdf_top")
    if args.broken == "source":
        hashes[os.path.join(slice_dir, "final.gds")] = "0" * 64
        failures.clear()
        judged_source(os.path.join(slice_dir, "final.gds"), "tsdf_slice")

    # Views: name, source, how it was made, what judged it
    views = []
    slice_run = reports["tsdf_slice"]
    top_run = reports["tsdf_top"]
    for level, directory, run in (("tsdf_slice", slice_dir, slice_run), ("tsdf_top", top_dir, top_run)):
        judged = [f"{runs[level]} {verdict(run, 'drc')}", f"{runs[level]} {verdict(run, 'lvs')}"]
        if level == "tsdf_slice":
            judged.append(f"{runs['tsdf_top']} {verdict(top_run, 'levels')}")
        views.append((f"{level}.gds", os.path.join(directory, "final.gds"), "copy", judged))
    views.append(("tsdf_slice.lef", os.path.join(slice_dir, "tsdf_slice.lef"), "copy",
                  [f"{runs['tsdf_top']} {verdict(top_run, 'macros', '(lef|liberty|model)/tsdf_slice')}",
                   f"{runs['tsdf_top']} {verdict(top_run, 'routing')}, routed against it"]))
    cut = "keep-out" if args.top_source == "tsdf_top" else "keep-out, and the monitor's corridor on M7 and M9,"
    views.append(("tsdf_top.lef", os.path.join(top_dir, "final.odb"),
                  f"written by flow/handoff_abstract.tcl, {cut} cut out of the obstructions",
                  ["no sign-off check"]))
    shift_checks = {}
    for level in runs:
        path = os.path.join(args.checks, f"shift_{level}.txt")
        try:
            with open(path) as file:
                shift_checks[level] = f"flow/check_shift.tcl: {file.read().strip()}"
        except OSError:
            failures.append(f"{path} is missing: the shift check did not pass")
            shift_checks[level] = "flow/check_shift.tcl: missing"
    for corner, short in CORNERS.items():
        views.append((f"tsdf_slice_{corner}.lib", os.path.join(slice_dir, f"tsdf_slice_modes_{corner}.lib"),
                      "copy of the functional view with the shift view's arcs under the condition scan_en",
                      [f"{runs['tsdf_top']} {verdict(top_run, 'slack', f'.*/{short}')} reads it as the slice",
                       f"{runs['tsdf_top']} {verdict(top_run, 'macros', 'liberty/tsdf_slice')}",
                       "not judged against the slice's layout by sign-off; flat timing covers those paths",
                       f"scan arcs: {shift_checks['tsdf_slice']}"]))
        for mode, title in MODES.items():
            name = f"tsdf_top_{corner}.lib" if mode == "func" else f"tsdf_top_{mode}_{corner}.lib"
            judged = ["no sign-off check"] + ([f"scan arcs: {shift_checks['tsdf_top']}"] if mode == "shift" else [])
            views.append((name, os.path.join(top_dir, "final.odb"),
                          f"{title} mode written by flow/handoff_abstract.tcl at {corner} with tsdf_top_{corner}.spef",
                          judged))
    for level, directory, run in (("tsdf_slice", slice_dir, slice_run), ("tsdf_top", top_dir, top_run)):
        netlist = os.path.join(directory, "final.v")
        exported = os.path.join(args.signoff, runs[level], "layout", "final.v")
        if not os.path.exists(exported) or digest(netlist) != digest(exported):
            failures.append(f"{netlist} differs from the netlist that the {runs[level]} sign-off run wrote from final.odb")
        made = "copy, equal to the netlist that sign-off wrote from final.odb"
        if runs[level] != level:
            released = os.path.join(args.build, level, "final.v")
            if not os.path.exists(released) or digest(netlist) != digest(released):
                failures.append(f"{netlist} differs from the released netlist {released}, so the change is not metal-only")
            made += f" and to the released netlist {released}"
        views.append((f"{level}.v", netlist, made,
                      [f"{runs[level]} {verdict(run, 'equiv')}", f"{runs[level]} {verdict(run, 'rtl')}",
                       f"{runs[level]} {verdict(run, 'gatesim')}"]))
        for corner, short in CORNERS.items():
            read_back = os.path.join(args.checks, f"spef_{level}_{corner}.txt")
            try:
                with open(read_back) as file:
                    read_back = file.read().strip()
            except OSError:
                failures.append(f"{read_back} is missing: the SPEF was not read back")
            views.append((f"{level}_{corner}.spef", os.path.join(args.signoff, runs[level], "parasitics", f"{short}.spef"),
                          f"copy of sign-off's extraction of final.odb at {short}",
                          [f"{runs[level]} {verdict(run, 'parasitics', short)}",
                           f"{runs[level]} {verdict(run, 'slack', f'.*/{short}')}",
                           f"{runs[level]} {verdict(run, 'electrical', f'.*/{short}')}",
                           f"read plainly by flow/handoff_spef.tcl: {read_back}"]))
        for mode, title in MODES.items():
            source = os.path.join("constraints", f"{level}.{mode}.sdc")
            views.append((f"{level}.{mode}.sdc", source,
                          f"{title} mode written by OpenSTA (flow/handoff_sdc.tcl), read back with the same "
                          "timing checks in a fresh sta session",
                          [f"the source: {runs[level]} {verdict(run, 'sdc', f'.*/{mode}')}",
                           f"{runs[level]} {verdict(run, 'constrained')}", f"{runs[level]} {verdict(run, 'exceptions')}",
                           "the stand-alone file: no sign-off check"]
                          + ([f"the source in shift mode: {shift_checks[level]}"] if mode == "shift" else [])))

    # Each copy must equal its source
    lines = []
    for name, source, made, judged in views:
        path = os.path.join(args.handoff, name)
        if not os.path.exists(path):
            failures.append(f"{path} is missing")
            continue
        if made.startswith("copy") and digest(path) != digest(source):
            failures.append(f"{path} differs from its source {source}")
        lines += [name,
                  f"  bytes   {os.path.getsize(path)}",
                  f"  sha256  {digest(path)}",
                  f"  source  {source}",
                  f"  made    {made}",
                  f"  judged  {judged[0]}"]
        lines += [f"          {entry}" for entry in judged[1:]]
        lines.append("")

    if failures:
        for failure in failures:
            print(f"handoff manifest: {failure}")
        sys.exit(f"HANDOFF MANIFEST FAILED: {failures[0]}")

    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    header = [
        "Hand-off views of Mesarthim-TSDF",
        f"Written by flow/handoff_manifest.py (make handoff) at commit {head or 'unknown'}.",
        f"Sources are the final databases of tsdf_slice and {args.top_source} and the release sign-off runs",
        f"that read them, made by make signoff at commit {commit[:7]} ({results}):",
        f"  tsdf_slice  {os.path.join(args.signoff, 'tsdf_slice', 'report.json')}, "
        f"SIGNOFF {slice_run['verdict']}, step signoff_slice {steps['signoff_slice']}",
        f"  {args.top_source}  {os.path.join(args.signoff, args.top_source, 'report.json')}, "
        f"SIGNOFF {top_run['verdict']}, step {release_steps['tsdf_top']} {steps[release_steps['tsdf_top']]}",
        "A check's status is that of its items for the view: pass, fail, or open (failing and listed in",
        "signoff/pending).",
        "",
    ]
    with open(args.out, "w") as file:
        file.write("\n".join(header + lines))
    print(f"handoff manifest: {len(views)} views in {args.out}")


if __name__ == "__main__":
    main()
