#!/usr/bin/env python3
"""Cell models and a broken copy for the scan shift simulation."""

import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)


def read_models(model_dir):
    models = {}
    for path in sorted(pathlib.Path(model_dir).glob("*.v")):
        if path.name == "dff.v":
            continue
        for match in MODULE.finditer(path.read_text()):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in ports.split(",")] if ports else []
            models[name] = (path.name, [(port, directions[port]) for port in order])
    return models


def write_cells(output, model_dir, netlists):
    """Modules for the L and SL cells of the netlists, each over the RVT model.

    The platform's models have no delay, so a flop or latch output would race
    the clock gates' outputs within one time step. Sequential outputs get 1 ps.
    """
    models = read_models(model_dir)
    used = set()
    for netlist in netlists:
        used.update(CELL.findall(pathlib.Path(netlist).read_text()))
    lines = ["// Cell modules over the platform's RVT models", "`timescale 1ps / 1ps", ""]
    missing = []
    for cell in sorted(used):
        base, flavor = re.match(r"(.*_ASAP7_75t_)(R|L|SL)$", cell).groups()
        model = base + "R"
        if model not in models:
            missing.append(cell)
            continue
        source, ports = models[model]
        sequential = "SEQ" in source and not cell.startswith("ICG")
        if flavor == "R":
            if sequential:
                missing.append(cell + " (RVT flop or latch, no delayed model)")
            continue
        names = ", ".join(port for port, _ in ports)
        lines.append(f"module {cell} ({names});" if ports else f"module {cell};")
        for port, kind in ports:
            lines.append(f"  {kind} {port};")
        connections = []
        for port, kind in ports:
            if sequential and kind == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #1 {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model} base ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        for cell in missing:
            print(f"scan: no model for {cell}", file=sys.stderr)
        return 1
    pathlib.Path(output).write_text("\n".join(lines))
    return 0


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains.append([])
        else:
            chains[-1].append((fields[0], fields[1].replace("\\", "")))
    return chains


def instance_span(text, name):
    start = text.find("\\" + name + " ")
    if start < 0:
        start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
        start = start.start() if start else -1
    if start < 0:
        return None
    return start, text.index(";", start)


def break_stitch(chain_file, netlist, output, chain_index):
    """Bypass one flop in the middle of a chain: its successor takes the SI of
    the flop itself, so the chain is one flop short."""
    chains = read_chains(chain_file)
    cells = chains[chain_index]
    text = pathlib.Path(netlist).read_text()
    for position in range(len(cells) // 2, len(cells) - 1):
        (kind, name), (next_kind, next_name) = cells[position], cells[position + 1]
        if kind != "flop" or next_kind != "flop":
            continue
        own = instance_span(text, name)
        successor = instance_span(text, next_name)
        if own is None or successor is None:
            continue
        own_si = re.search(r"\.SI\(([^()]*)\)", text[own[0]:own[1]])
        next_si = re.search(r"\.SI\(([^()]*)\)", text[successor[0]:successor[1]])
        if not own_si or not next_si:
            continue
        begin = successor[0] + next_si.start(1)
        end = successor[0] + next_si.end(1)
        pathlib.Path(output).write_text(text[:begin] + own_si.group(1) + text[end:])
        print(f"scan: chain {chain_index}: {next_name} now takes SI from {own_si.group(1).strip()}, bypassing {name}")
        return 0
    print(f"scan: found no flop pair to break in chain {chain_index} of {netlist}", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("output")
    cells.add_argument("model_dir")
    cells.add_argument("netlists", nargs="+")
    broken = commands.add_parser("break")
    broken.add_argument("chains")
    broken.add_argument("netlist")
    broken.add_argument("output")
    broken.add_argument("--chain", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.command == "cells":
        return write_cells(arguments.output, arguments.model_dir, arguments.netlists)
    return break_stitch(arguments.chains, arguments.netlist, arguments.output, arguments.chain)


if __name__ == "__main__":
    sys.exit(main())
