#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shlex
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# name: file, a line that the changed line follows (or ""), the changed line, the expression, the mutant
MUTANTS = {
    "events_dropped_not_cleared": ("rtl/plh_config.v", "always @(posedge events_dropped_clk)",
                                   "else if (status_read)", "status_read", "1'b0"),
    "malformed_not_cleared": ("rtl/plh_config.v", "always @(posedge malformed_clk)",
                              "else if (status_read)", "status_read", "1'b0"),
    "beats_dropped_not_cleared": ("rtl/plh_config.v", "always @(posedge count_clk)",
                                  "end else if (status_read) begin", "status_read", "1'b0"),
    "events_dropped_capture_lost": ("rtl/plh_config.v", "", "events_dropped_count <= {13'd0, events_dropped};",
                                    "{13'd0, events_dropped}", "16'd0"),
    "beats_dropped_capture_lost": ("rtl/plh_config.v", "", "count <= {13'd0, sum};", "{13'd0, sum}", "16'd0"),
    "events_dropped_gate_without_read": ("rtl/plh_config.v", "", ".enable      ((events_dropped != 3'd0) | status_read",
                                         "(events_dropped != 3'd0) | status_read | ~reset_n",
                                         "(events_dropped != 3'd0) | ~reset_n"),
    "malformed_gate_without_read": ("rtl/plh_config.v", "", ".enable      (malformed | status_read | ~reset_n)",
                                    "malformed | status_read | ~reset_n", "malformed | ~reset_n"),
    "beats_dropped_gate_without_read": ("rtl/plh_config.v", "", ".enable      ((beats_dropped != 4'd0) | status_read",
                                        "(beats_dropped != 4'd0) | status_read | ~reset_n",
                                        "(beats_dropped != 4'd0) | ~reset_n"),
    "identifier_revision_1": ("rtl/plh_config.v", "", "16'h0000: top_rdata =", "DESIGN_ID",
                              "32'h504c4801"),
    "identifier_bit_31": ("rtl/plh_config.v", "", "16'h0000: top_rdata =", "DESIGN_ID",
                          "{~DESIGN_ID[31], DESIGN_ID[30:0]}"),
    "status_read_without_free_slot": ("rtl/plh_host_parser.v", "", "assign status_read =",
                                      "issue_read & is_status", "executing & is_status"),
    "status_read_never": ("rtl/plh_host_parser.v", "", "assign status_read =", "issue_read & is_status", "1'b0"),
    "drops_read_decode": ("rtl/plh_lane_config.v", "", "wire read_drops", "read & (access_addr == ADDR_DROPS)",
                          "read & (access_addr == ADDR_LOCKED)"),
    "events_read_decode": ("rtl/plh_lane_config.v", "", "wire read_events", "read & (access_addr == ADDR_EVENTS)",
                           "read & (access_addr == ADDR_DROPS)"),
    "drops_cleared_by_write": ("rtl/plh_lane_config.v", "", "wire read_drops", "read & (access_addr == ADDR_DROPS)",
                               "access_valid & (access_addr == ADDR_DROPS)"),
    "events_cleared_by_write": ("rtl/plh_lane_config.v", "", "wire read_events",
                                "read & (access_addr == ADDR_EVENTS)", "access_valid & (access_addr == ADDR_EVENTS)"),
    "drops_not_cleared": ("rtl/plh_lane_config.v", "always @(posedge drops_clk)", "else if (read_drops)",
                          "read_drops", "1'b0"),
    "events_not_cleared": ("rtl/plh_lane_config.v", "always @(posedge events_clk)", "else if (read_events)",
                           "read_events", "1'b0"),
    "drops_capture_lost": ("rtl/plh_lane_config.v", "", "drops <= {14'd0, drop_count_increment};",
                           "{14'd0, drop_count_increment}", "16'd0"),
    "events_capture_lost": ("rtl/plh_lane_config.v", "", "events <= {15'd0, event_pulse};",
                            "{15'd0, event_pulse}", "16'd0"),
    "drops_gate_without_read": ("rtl/plh_lane_config.v", "", "| read_drops | ~rst_n)",
                                "((drop_count_increment != 2'd0) & (drops != 16'hFFFF)) | read_drops | ~rst_n",
                                "((drop_count_increment != 2'd0) & (drops != 16'hFFFF)) | ~rst_n"),
    "events_gate_without_read": ("rtl/plh_lane_config.v", "", "| read_events | ~rst_n)",
                                 "(event_pulse & (events != 16'hFFFF)) | read_events | ~rst_n",
                                 "(event_pulse & (events != 16'hFFFF)) | ~rst_n"),
}

# The malformed counter's capture value is left out: the parser executes one request at a time, so
# a malformed packet is never counted at a status read's capture, and the mutant changes nothing.
# The probe below changes nothing either, and the check must report it as surviving.
PROBE = {
    "no_change": ("rtl/plh_lane_config.v", "", "wire read_drops", "read & (access_addr == ADDR_DROPS)",
                  "(access_addr == ADDR_DROPS) & read"),
}

SELECT = ["    integer plh_mutant;",
          "    initial if (!$value$plusargs(\"mutant=%d\", plh_mutant)) plh_mutant = 0;"]


def fail(message):
    sys.exit(f"clear mutants: {message}")


def design(level):
    return json.loads(Path("designs/plh_lane.json" if level == "lane" else "design.json").read_text())


def schemata(path, mutants):
    """The file with every mutant of it behind its number, and the number's plusarg."""
    lines = path.read_text().split("\n")
    for number, (name, (_file, after, line, expression, mutant)) in mutants:
        start = 0
        if after:
            found = [i for i, text in enumerate(lines) if after in text]
            if len(found) != 1:
                fail(f"{name}: {len(found)} lines of {path} hold '{after}'")
            start = found[0]
        found = [i for i in range(start, len(lines)) if line in lines[i]]
        if not found:
            fail(f"{name}: no line of {path} holds '{line}'")
        index = found[0]
        if lines[index].count(expression) != 1:
            fail(f"{name}: line {index + 1} of {path} does not hold '{expression}' once")
        lines[index] = lines[index].replace(expression, f"((plh_mutant == {number}) ? ({mutant}) : ({expression}))")
    header = next(i for i, text in enumerate(lines) if re.match(r"\s*\);", text))
    lines[header + 1:header + 1] = SELECT
    return "\n".join(lines)


def build(level, mutants, models, out, threads):
    spec = design(level)
    bench = spec["bench"]
    folder = out / level
    sources = []
    (folder / "rtl").mkdir(parents=True, exist_ok=True)
    for file in spec["files"]:
        own = [(number, item) for number, item in mutants if item[1][0] == file]
        if own:
            copy = folder / "rtl" / Path(file).name
            copy.write_text(schemata(Path(file), own))
            sources.append(str(copy))
        else:
            sources.append(file)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", str(folder / "obj"),
               "--top-module", bench["top"], "-o", "bench"]
    command += [f"-I{include}" for include in bench.get("inc", [])] + models + sources + bench["files"]

    # the long initial process of a testbench takes minutes to compile, so a build is kept while
    # nothing that goes into it changes
    digest = hashlib.sha256(" ".join(command).encode())
    for file in models + sources + bench["files"] + [str(path) for item in bench.get("inc", [])
                                                     for path in sorted(Path(item).glob("*"))]:
        digest.update(Path(file).read_bytes())
    stamp = folder / "build.sha256"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest() and (folder / "obj" / "bench").is_file():
        print(f"{level}: build kept")
        return folder / "obj" / "bench"
    print(f"{level}: building {len(mutants)} mutants", flush=True)
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"{level}: the build failed, see {folder / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return folder / "obj" / "bench"


def runs(level):
    spec = design(level)
    period = spec["clocks"][0]["period_ns"]
    plusargs = sorted(spec["bench"]["plusargs"], key=lambda args: "counters" not in args)
    return [args + f" +period_ns={period}" for args in plusargs]


def run(binary, args, number, log, timeout):
    command = [str(binary)] + shlex.split(args) + [f"+mutant={number}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        passed = result.returncode == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text \
            and "%Error" not in text
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") + "\ntime-out\n"
        passed = False
    log.write_text(text)
    reason = next((line for line in text.splitlines() if line.startswith("BENCH FAIL")), "no BENCH PASS")
    return passed, reason


def main():
    parser = argparse.ArgumentParser(description="hand-written mutants of the counters cleared by their read")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--probe", action="store_true", help="run the mutant that changes nothing instead")
    args = parser.parse_args()

    lane_files = set(design("lane")["files"])
    every = list(enumerate(list(MUTANTS.items()) + list(PROBE.items()), 1))
    chosen = [(number, item) for number, item in every if (item[0] in PROBE) == args.probe]
    # a mutant of a lane file runs on the lane's testbench, any other on the top's; each build holds
    # every mutant of its files, the probe's too, so that a run of the probe reuses it
    binaries = {}
    needed = {"lane" if item[1][0] in lane_files else "top" for _, item in chosen}
    for level in sorted(needed):
        own = [(number, item) for number, item in every if level == "top" or item[1][0] in lane_files]
        binaries[level] = build(level, own, args.models, args.out, args.threads)

    baseline = {}
    lock = threading.Lock()

    def passes_unmutated(level, plusargs):
        with lock:
            if (level, plusargs) not in baseline:
                log = args.out / level / f"unmutated_{len(baseline)}.log"
                baseline[(level, plusargs)] = run(binaries[level], plusargs, 0, log, args.timeout)
            return baseline[(level, plusargs)][0]

    def judge(entry):
        number, (name, (file, *_)) = entry
        level = "lane" if file in lane_files else "top"
        (args.out / "runs").mkdir(parents=True, exist_ok=True)
        for index, plusargs in enumerate(runs(level)):
            passed, reason = run(binaries[level], plusargs, number, args.out / "runs" / f"{name}_{index}.log",
                                 args.timeout)
            if not passed:
                if not passes_unmutated(level, plusargs):
                    return name, level, "unmutated run fails", plusargs
                return name, level, "caught", f"{plusargs.split(' +period_ns')[0]}: {reason}"
        return name, level, "SURVIVED", "every run passes"

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(judge, chosen))

    lines = [f"{verdict:<9} {level:<5} {name:<34} {detail}" for name, level, verdict, detail in results]
    caught = sum(1 for result in results if result[2] == "caught")
    lines.append(f"{caught} of {len(results)} mutants caught")
    (args.out / ("probe.txt" if args.probe else "report.txt")).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if caught != len(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
