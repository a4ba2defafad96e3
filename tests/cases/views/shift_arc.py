#!/usr/bin/env python3
"""Copy a Liberty timing model with the values of one pin's arc of one timing type shifted."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ps")
    parser.add_argument("model")
    parser.add_argument("output")
    arguments = parser.parse_args()

    lines = open(arguments.model).read().split("\n")
    pin_header = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(arguments.pin) + r'"?\s*\)\s*\{')
    in_pin = False
    in_arc = False
    depth = 0
    shifted = 0
    for number, line in enumerate(lines):
        if pin_header.match(line):
            in_pin = True
            depth = 0
        if in_pin:
            depth += line.count("{") - line.count("}")
            if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
                in_arc = False
            if re.match(r"^\s*timing_type\s*:\s*" + re.escape(arguments.timing_type) + r"\s*;", line):
                in_arc = True
            values = re.match(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;.*)$', line)
            if in_arc and values:
                shifted_values = [f"{float(value) + arguments.shift:.5f}" for value in values.group(2).split(",")]
                lines[number] = values.group(1) + ",".join(shifted_values) + values.group(3)
                shifted += 1
            if depth <= 0:
                in_pin = False
                in_arc = False
    if shifted == 0:
        sys.exit(f"shift_arc: no {arguments.timing_type} arc of {arguments.pin} in {arguments.model}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"shift_arc: {shifted} tables of {arguments.pin} {arguments.timing_type} shifted by {arguments.shift} ps")


if __name__ == "__main__":
    main()
