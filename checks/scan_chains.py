import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:#]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
SPARE = re.compile(r"u_spare_\d+_")


class Netlist:
    def __init__(self, path, module):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.sinks = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        starts = [i for i in range(len(self.tokens) - 1) if self.tokens[i:i + 2] == ["module", module]]
        if not starts:
            sys.exit(f"error: module {module} not found in {path}")
        self.position = self.tokens.index(";", starts[0]) + 1
        while self.peek() != "endmodule":
            self.statement()

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            sys.exit(f"error: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def statement(self):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            indices = self.range() if self.peek() == "[" else None
            while True:
                name = self.name(self.take())
                self.widths[name] = indices
                if keyword != "wire":
                    self.ports[name] = keyword
                if self.take() == ";":
                    return
        if keyword == "assign" or self.peek() == "#":
            sys.exit(f"error: {keyword} statements are not read")
        instance = self.name(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[instance] = (keyword, pins)
        for pin, bits in pins.items():
            for k, net in enumerate(bits):
                if net is not None:
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - k}]"
                    self.sinks.setdefault(net, []).append((instance, name))

    # bits of a connection, most significant first, with None for a constant
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        token = self.take()
        if token[0].isdigit() or token[0] == "'":
            width = token.split("'")[0]
            return [None] * (int(width) if width and "'" in token else 1)
        name = self.name(token)
        indices = self.range() if self.peek() == "[" else self.widths.get(name)
        if indices is None:
            return [name]
        return [f"{name}[{i}]" for i in indices]

    def pin_net(self, instance, pin):
        base, _, index = pin.rstrip("]").partition("[")
        bits = self.instances[instance][1].get(base, [])
        if not index:
            return bits[0] if len(bits) == 1 else None
        return bits[len(bits) - 1 - int(index)] if len(bits) > int(index) else None

    def scan_flops(self):
        return {name for name, (cell, pins) in self.instances.items() if "SCD" in pins and "SCE" in pins}


# scan inputs and scan_out pins that a net reaches through buffers and
# inverters, each with the polarity it arrives in
def endpoints(netlist, net, blocks):
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and netlist.ports.get("scan_out") == "output":
            found.append(("port", current, inverted))
        for instance, pin in netlist.sinks.get(current, []):
            cell = netlist.instances[instance][0]
            if pin == "SCD":
                found.append(("flop", instance, inverted))
            elif cell in blocks and pin.startswith("scan_in["):
                found.append(("block", f"{instance}.{pin}", inverted))
            elif pin == "A" and BUFFER.match(cell):
                stack.append((netlist.pin_net(instance, "X"), inverted))
            elif pin == "A" and INVERTER.match(cell):
                stack.append((netlist.pin_net(instance, "Y"), not inverted))
    return found


def trace(netlist, blocks):
    chains = []
    for index in sorted(netlist.widths.get("scan_in") or []):
        start = f"scan_in[{index}]"
        chain = {"start": start, "end": None, "length": 0, "inverted": False, "members": [], "error": None}
        net = start
        while chain["end"] is None and chain["error"] is None:
            found = endpoints(netlist, net, blocks)
            if len(found) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                chain["error"] = f"after {chain['length']} flops net {net} reaches {names}"
                break
            kind, where, inverted = found[0]
            chain["inverted"] ^= inverted
            if kind == "port":
                chain["end"] = where
            elif kind == "flop":
                if where in chain["members"]:
                    chain["error"] = f"loop at {where}"
                chain["members"].append(where)
                chain["length"] += 1
                net = netlist.pin_net(where, "Q")
            else:
                # a lane's chain continues at its scan_out of the same index
                instance, pin = where.split(".", 1)
                block = blocks[netlist.instances[instance][0]].get(pin)
                if block is None or block["error"]:
                    chain["error"] = f"{where} leads to no traced chain"
                    break
                chain["members"].append(f"{where} ({block['length']} flops)")
                chain["length"] += block["length"]
                chain["inverted"] ^= block["inverted"]
                net = netlist.pin_net(instance, pin.replace("scan_in", "scan_out"))
            if net is None:
                chain["error"] = f"{where} has no output net"
        if chain["end"] is not None and chain["end"] != start.replace("scan_in", "scan_out"):
            chain["error"] = f"ends at {chain['end']}"
        chains.append(chain)
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan chains of a routed netlist, traced from each scan_in pin")
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top", help="top netlist, whose chains run through the lane instances")
    parser.add_argument("--lane-module", default="plh_lane")
    parser.add_argument("--top-module", default="plh_top")
    parser.add_argument("--include", required=True, help="chain lengths for the testbench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lane = Netlist(args.lane, args.lane_module)
    chains = trace(lane, {})
    netlist = lane
    level = args.lane_module
    if args.top:
        blocks = {args.lane_module: {chain["start"]: chain for chain in chains}}
        netlist = Netlist(args.top, args.top_module)
        chains = trace(netlist, blocks)
        level = args.top_module

    # spare registers stay off the chains (specification, Spare cells)
    flops = netlist.scan_flops()
    spares = {flop for flop in flops if SPARE.match(flop)}
    flops -= spares
    stitched = {member for chain in chains for member in chain["members"]}
    loose = sorted(flops - stitched)
    lines = [f"{level}: {len(chains)} chains, {len(flops)} scan flops in this netlist, {len(spares)} spare registers"]
    for chain in chains:
        polarity = ", inverted" if chain["inverted"] else ""
        result = f"FAIL, {chain['error']}" if chain["error"] else f"to {chain['end']}"
        lines.append(f"  {chain['start']:<12} {chain['length']:>5} flops{polarity}  {result}")
        lines += [f"    through {member}" for member in chain["members"] if member not in flops]
    if loose:
        lines.append(f"  FAIL, {len(loose)} scan flops on no chain, for example {loose[0]}")
    chained = sorted(spares & stitched)
    if chained:
        lines.append(f"  FAIL, {len(chained)} spare registers on a chain, for example {chained[0]}")
    if not chains:
        lines.append("  FAIL, no scan_in pins")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if loose or chained or not chains or any(chain["error"] for chain in chains):
        return 1

    with open(args.include, "w") as include:
        include.write("// written by checks/scan_chains.py\n")
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};\n")
        include.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(c['inverted'])) for c in chains)}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
