#!/usr/bin/env python3
"""One Liberty view of a block for both modes, from its functional and shift views."""

import argparse
import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
TIMING = "      timing() {"
TIMING_END = "      }"
PIN_END = "    }"


def fail(message):
    print(f"MERGE VIEWS FAILED: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def templates(lines):
    """The table templates of a view, as written by write_timing_model and the abstract."""
    found, inside = [], False
    for line in lines:
        if line.startswith("  lu_table_template("):
            inside = True
        if inside:
            found.append(line)
            if line == "  }":
                inside = False
    return found


def timing_groups(lines, path):
    """{pin: [lines of its timing groups]} of a view."""
    groups, pin, index = {}, None, 0
    while index < len(lines):
        line = lines[index]
        if match := PIN.match(line):
            pin = match[1]
            groups.setdefault(pin, [])
        elif line == PIN_END:
            pin = None
        elif line == TIMING:
            if pin is None:
                fail(f"{path} line {index + 1}: a timing group outside a pin")
            end = lines.index(TIMING_END, index)
            groups[pin].extend(lines[index:end + 1])
            index = end
        index += 1
    return groups


def conditioned(group, condition, path):
    """A pin's timing groups, each with the condition after its timing type."""
    written, types = [], 0
    for line in group:
        if line.strip().startswith("when :"):
            fail(f"{path} already has a condition: {line.strip()}")
        written.append(line)
        if line.strip().startswith("timing_type :"):
            written.append(f'        when : "{condition}";')
            types += 1
    if types != group.count(TIMING):
        fail(f"{path}: a timing group without timing_type")
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    func, shift = read(arguments.func), read(arguments.shift)
    if templates(func) != templates(shift):
        fail(f"{arguments.func} and {arguments.shift} have different table templates")
    shift_groups = timing_groups(shift, arguments.shift)
    func_pins = [match[1] for line in func if (match := PIN.match(line))]
    if sorted(func_pins) != sorted(shift_groups):
        fail(f"{arguments.func} and {arguments.shift} have different pins")
    if arguments.enable not in func_pins:
        fail(f"{arguments.func} has no pin {arguments.enable}")

    # Shift arcs go into each pin after its functional ones
    merged, pin, added = [], None, 0
    for line in func:
        if match := PIN.match(line):
            pin = match[1]
        elif line == PIN_END and pin is not None:
            group = shift_groups[pin]
            merged.extend(conditioned(group, arguments.enable, arguments.shift))
            added += group.count(TIMING)
            pin = None
        merged.append(line)

    with open(arguments.out, "w") as file:
        file.write("\n".join(merged))
    print(f"merged view {arguments.out}: {added} shift arcs under {arguments.enable} added to {arguments.func}")


if __name__ == "__main__":
    main()
