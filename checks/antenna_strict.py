"""Antenna check of a merged GDS with a stricter copy of the kit's deck.

The abstract of a hardened lane gives the top no diffusion or gate below its
pins, so the layout tool's antenna check and sign-off's see the top's nets
without the gates and drivers inside the lane. The kit's deck counts a net
as protected wherever a driver's diffusion joins it, on any layer, so it
passes most such nets too. This check writes a copy of the kit's deck, at
run time and outside the repository, in which only a diode of more than
0.16 um2 joined below the layer judged protects a gate, and runs it on the
GDS with the lanes merged in. Any marker fails, and so do a missing or
incomplete report and a deck whose text no longer matches the edits.
"""

import argparse
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--kit-deck", required=True, help="the kit's antenna.drc")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True, help="folder for the deck copy, log and report")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--expect-fail", action="store_true",
                    help="for a layout built to break the rule: pass only if markers are found")
args = parser.parse_args()


def fail(message):
    sys.exit(f"antenna check FAIL: {message}")


# the deck opens its input and writes its report relative to its own folder,
# so every path it gets is absolute
deck_path = pathlib.Path(args.kit_deck).resolve()
if not deck_path.is_file():
    fail(f"no deck at {deck_path}")
gds = pathlib.Path(args.gds).resolve()
if not gds.is_file():
    fail(f"no layout at {gds}")
text = deck_path.read_text()

# Each edit must match exactly once in the kit's deck.
#  1. no net counts as protected because a diode is somewhere on it
#  2. and 3. a layer's ratio is taken as zero only where a diode of more
#     than 0.16 um2 is joined at or below that layer
#  4. the deck's own folder, for the files it loads beside itself
edits = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        fail(f"the kit's deck holds {old!r} {count} times, not once: its text has changed")
    text = text.replace(old, new)
lines = text.split("\n")
folder = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
if len(folder) != 1:
    fail(f"the kit's deck sets script_dir {len(folder)} times, not once")
lines[folder[0]] = f"  script_dir = '{deck_path.parent}'"
text = "\n".join(lines)

work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
deck = work / "antenna_strict.drc"
report = work / "antenna.lyrdb"
log = work / "antenna.log"
deck.write_text(text)
report.unlink(missing_ok=True)

command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
           "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
with open(log, "w") as file:
    result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
if result.returncode != 0:
    fail(f"klayout ended with {result.returncode}, see {log}")
if not report.is_file():
    fail(f"klayout wrote no report, see {log}")

try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"{report} is not a report database: {error}")
if root.findtext("top-cell") != args.top:
    fail(f"{report} judged {root.findtext('top-cell')!r}, not {args.top}")
rules = [category.findtext("name") for category in root.iter("category")]
rules = [name for name in rules if name and name.startswith("Ant.")]
# Ant.a, Ant.c, b and e for seven metals, d and f for six vias, g, h and i
expected = 2 + 2 * 7 + 2 * 6 + 3
if len(set(rules)) != expected:
    fail(f"{report} lists {len(set(rules))} antenna rules, not the deck's {expected}: the run did not finish")

items = root.find("items")
counts = {}
for item in (items if items is not None else []):
    name = (item.findtext("category") or "").strip("'")
    counts[name] = counts.get(name, 0) + 1
total = sum(counts.values())
print(f"antenna check of {args.top} in {gds}: {expected} rules run, {total} markers")
for name in sorted(counts):
    print(f"  {name}: {counts[name]}")

if args.expect_fail:
    if total == 0:
        fail("the layout built to break the rule passed")
    print("antenna check: the layout built to break the rule fails, as it should")
elif total:
    fail(f"{total} antenna markers, see {report}")
else:
    print("antenna check PASS")
