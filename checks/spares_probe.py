#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"spares probe: no {name} section")
    return start, end


def recount(body, name):
    count = len(re.findall(r"^\s*- ", body, re.M))
    return re.sub(rf"^{name} \d+ ;", f"{name} {count} ;", body, count=1, flags=re.M)


def without_group(text, group):
    prefix = f"u_spare_{group}_"
    start, end = section(text, "COMPONENTS")
    components = re.sub(rf"^\s*- {prefix}\S+ [^;]*;\n", "", text[start:end], flags=re.M)
    if components == text[start:end]:
        sys.exit(f"spares probe: no group {group}")
    text = text[:start] + recount(components, "COMPONENTS") + text[end:]

    # the tie nets go whole, and the register leaves the clock net
    start, end = section(text, "NETS")
    nets = re.sub(rf"^\s*- {prefix}(hi|lo\d) .*?;[ \t]*\n", "", text[start:end], flags=re.M | re.S)
    nets = re.sub(rf"\( {prefix}\S+ \S+ \) ?", "", nets)
    return text[:start] + recount(nets, "NETS") + text[end:]


def floating_input(text, group):
    start, end = section(text, "NETS")
    net = re.compile(rf"^(\s*- u_spare_{group}_hi )\( (\S+) (?!L_HI )(\S+) \) ?", re.M)
    match = net.search(text, start, end)
    if not match:
        sys.exit(f"spares probe: no tie net u_spare_{group}_hi")
    print(f"spares probe: {match[2]} {match[3]} taken off u_spare_{group}_hi")
    return text[:match.start()] + match[1] + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="damaged copies of a final layout for the spare-cell check")
    parser.add_argument("final", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--group", type=int, default=0)
    args = parser.parse_args()

    text = args.final.read_text()
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "group_removed.def").write_text(without_group(text, args.group))
    (args.out / "floating_input.def").write_text(floating_input(text, args.group))
    print(f"spares probe: group {args.group} removed and one input floating, in {args.out}")


if __name__ == "__main__":
    main()
