#!/usr/bin/env python3
"""Output transitions of two timing models at the base model's largest load."""

import argparse
import re
import sys


def templates(text):
    """Load index of each one-dimensional output template, by name"""
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
        indexes = re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body)
        for number, variable in variables:
            if variable == "total_output_net_capacitance":
                values = dict(indexes).get(number)
                if values is None:
                    sys.exit(f"output_transitions: template {name} has no index_{number}")
                found[name] = (len(variables), int(number), [float(v) for v in values.split(",")])
    return found


def transitions(path):
    """{(pin, related pin, arc number, rise or fall): (loads, values)} of every output pin"""
    text = open(path).read()
    tables = templates(text)
    result = {}
    for pin, body in re.findall(r'pin\("?([^")]+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for number, arc in enumerate(re.split(r"\btiming\(\)", body)[1:]):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            for edge, template, values in re.findall(r"(rise|fall)_transition\((\w+)\)\s*\{\s*values\(([^;]*)\);", arc):
                if template not in tables:
                    sys.exit(f"output_transitions: {path}: pin {pin} uses template {template}, which has no load index")
                dimensions, axis, loads = tables[template]
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                if dimensions != 1:
                    # Take the slowest input transition's row or column
                    rows = [rows[-1]] if axis == 2 else [[row[-1] for row in rows]]
                result[(pin, related.group(1) if related else "-", number, edge)] = (loads, rows[0])
    if not result:
        sys.exit(f"output_transitions: {path}: no output transition table read")
    return result


def at(loads, values, load):
    """Value of a table at a load, linear between points and beyond the last two"""
    if len(loads) != len(values):
        sys.exit("output_transitions: a table's values do not match its index")
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            low, high = loads[index - 1], loads[index]
            return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)
    return values[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the earlier release's model")
    parser.add_argument("new", help="the model under check")
    parser.add_argument("--tolerance", type=float, default=2.1, help="ps a transition may be slower")
    arguments = parser.parse_args()

    base = transitions(arguments.base)
    new = transitions(arguments.new)
    missing = sorted(set(base) - set(new))
    if missing:
        sys.exit(f"output_transitions: {len(missing)} arcs of the base model are not in the new one, first {missing[0]}")
    worst = None
    slower = 0
    for key in sorted(base):
        loads, values = base[key]
        load = loads[-1]
        difference = at(*new[key], load) - values[-1]
        if worst is None or difference > worst[0]:
            worst = (difference, key, load)
        if difference > arguments.tolerance:
            slower += 1
    difference, (pin, related, number, edge), load = worst
    print(f"output_transitions: {len(base)} output transitions at the base model's largest load, {load:.1f} fF")
    print(f"output_transitions: largest change {difference:+.2f} ps ({pin} from {related}, arc {number}, {edge})")
    if slower:
        print(f"output_transitions: FAIL, {slower} transitions slower than the base by over {arguments.tolerance} ps")
        return 1
    print(f"output_transitions: PASS, none slower than the base by over {arguments.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
