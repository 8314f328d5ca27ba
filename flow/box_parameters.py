#!/usr/bin/env python3
"""Write a synthesized netlist with its hard blocks' instances bare.

Synthesis writes a black box that the RTL gives parameters with those values
on the instance, which the layout tools and timers may refuse. A hard block is
laid out once, with fixed values, so each instance's values must be the ones
it was laid out with: they are checked here and then dropped.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+#\((.*)\)\s+(\S+)\s+\($")
PARAMETER = re.compile(r"\.(\w+)\(([^()]*)\)")
LITERAL = re.compile(r"^(?:(\d+)?'(s?)([bodh]))?([0-9a-fA-F_]+)$")
RADIX = {"b": 2, "o": 8, "d": 10, "h": 16, None: 10}


def value_of(text):
    match = LITERAL.match(text.strip())
    if not match:
        return None
    return int(match.group(4).replace("_", ""), RADIX[match.group(3)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--box", action="append", default=[], metavar="MODULE:NAME=VALUE[,NAME=VALUE]",
                        help="a hard block and the values it was laid out with")
    args = parser.parse_args()

    expected = {}
    for item in args.box:
        module, _, values = item.partition(":")
        expected[module] = {}
        for pair in filter(None, values.split(",")):
            name, _, value = pair.partition("=")
            expected[module][name] = int(value)

    faults = []
    found = {module: 0 for module in expected}
    lines = []
    with open(args.netlist) as netlist:
        for number, line in enumerate(netlist, 1):
            match = INSTANCE.match(line.rstrip("\n"))
            if match:
                indent, module, parameters, instance = match.groups()
                if module not in expected:
                    faults.append(f"line {number}: {instance} of {module} has parameters and is no known hard block")
                else:
                    given = dict(PARAMETER.findall(parameters))
                    if not given:
                        faults.append(f"line {number}: unparsed parameters of {instance}: {parameters}")
                    for name, text in given.items():
                        value = value_of(text)
                        if value is None:
                            faults.append(f"line {number}: unparsed value {text} of {name} on {instance}")
                        elif name not in expected[module]:
                            faults.append(f"line {number}: {instance} sets {name}, which {module} was not laid out with")
                        elif value != expected[module][name]:
                            faults.append(f"line {number}: {instance} sets {name} = {value}, "
                                          f"{module} was laid out with {expected[module][name]}")
                    found[module] += 1
                    line = f"{indent}{module} {instance} (\n"
            else:
                words = line.split()
                if len(words) >= 2 and words[0] in found and words[-1] == "(":
                    found[words[0]] += 1
            lines.append(line)

    for module, count in found.items():
        if count == 0:
            faults.append(f"no instance of {module} in {args.netlist}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)

    with open(args.out, "w") as out:
        out.writelines(lines)
    for module, count in found.items():
        print(f"{module}: {count} instances, values {expected[module]} checked")


if __name__ == "__main__":
    main()
