#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("chains", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
arguments = parser.parse_args()

# spare cells, which the spare report checks
SPARE_PREFIX = "spare_"

faults = []


def fault(text):
    faults.append(text)
    print(f"chain file: {text}")


# chain order of the flow
header_pattern = re.compile(r"^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$")
listed = []
for line in arguments.chains.read_text().splitlines():
    if not line.strip():
        continue
    match = header_pattern.match(line)
    if match:
        listed.append({"header": line, "index": int(match[1]), "length": int(match[3]),
                       "in": match[4], "out": match[5], "members": []})
    elif listed and line[0] in " \t" and len(line.split()) == 1:
        listed[-1]["members"].append(line.strip())
    else:
        sys.exit(f"chain file: cannot read '{line}' in {arguments.chains}")
if not listed:
    sys.exit(f"chain file: {arguments.chains} lists no chain")

# netlist
# instances by name with their pin nets, and the loads of every net. names
# are kept without the escape, so that a\[3\] of the chain order and \a[3] of
# the netlist compare equal
text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", arguments.netlist.read_text(), flags=re.S)
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[\w$]+(?:\s*\[\d+\])?)?\s*\)")
keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def plain(name):
    name = re.sub(r"\s+", "", name)
    return name[1:] if name.startswith("\\") else name


masters = {}
pins_of = {}
loads = {}
aliases = {}
for statement in text.split(";"):
    words = statement.split()
    if words and words[0] == "assign":
        left, _, right = statement.partition("=")
        aliases[plain(left.split(None, 1)[1])] = plain(right)
        continue
    if not words or words[0] in keywords:
        continue
    match = instance_pattern.match(statement)
    if not match:
        sys.exit(f"chain file: cannot read '{' '.join(words)[:120]}' in {arguments.netlist}")
    name = plain(match[2])
    masters[name] = match[1]
    pins_of[name] = {pin: plain(net) for pin, net in pin_pattern.findall(match[3]) if net}
    for pin, net in pins_of[name].items():
        loads.setdefault(net, []).append((name, pin))
if not masters:
    sys.exit(f"chain file: no instances read from {arguments.netlist}")

# an output port assigned from a net is reached from that net
port_loads = {}
for port, net in aliases.items():
    port_loads.setdefault(net, []).append(port)


def stage(master):
    if master.startswith("SDF"):
        return "flop"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    return None


# trace
# from a scan input, through buffers and inverters, to the single scan pin or
# scan output it feeds, counting the inverting stages on the way
def next_scan_pin(net, inverted):
    reached = []
    pending = [(net, inverted)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net.startswith("scan_out["):
            reached.append(("port", net, inverted))
        for port in port_loads.get(net, []):
            pending.append((port, inverted))
        for name, pin in loads.get(net, []):
            role = stage(masters[name])
            if role == "flop" and pin == "SI":
                reached.append(("flop", name, inverted))
            elif role in ("buffer", "inverter") and pin == "A" and "Y" in pins_of[name]:
                pending.append((pins_of[name]["Y"], inverted ^ (role == "inverter")))
    return reached


chained = set()
written = []
for chain in listed:
    index = chain["index"]
    members = []
    net = chain["in"]
    inverted = 0
    while True:
        reached = next_scan_pin(net, inverted)
        if len(reached) != 1:
            names = ", ".join(name for _, name, _ in reached) or "nothing"
            fault(f"chain {index}: after {len(members)} flops the scan path reaches {names}")
            break
        what, name, inverted = reached[0]
        if what == "port":
            if name != chain["out"]:
                fault(f"chain {index}: ends at {name}, listed to end at {chain['out']}")
            break
        if name in chained:
            fault(f"chain {index}: reaches {name} a second time")
            break
        chained.add(name)
        members.append((name, inverted))
        if "QN" not in pins_of[name]:
            fault(f"chain {index}: {name} has no inverted output")
            break
        net = pins_of[name]["QN"]
        inverted ^= 1

    traced = [name for name, _ in members]
    expected = [name.replace("\\", "") for name in chain["members"]]
    if traced != expected or chain["length"] != len(expected):
        first = next((position for position, (a, b) in enumerate(zip(traced, expected)) if a != b),
                     min(len(traced), len(expected)))
        fault(f"chain {index}: the netlist holds {len(traced)} flops, the chain order "
              f"{len(expected)} of length {chain['length']}, first difference at position {first + 1}")
    written.append((chain, members, inverted))

# spare flops belong on no chain
spares = sorted(name for name, master in masters.items()
                if stage(master) == "flop" and name.startswith(SPARE_PREFIX))
chained_spares = sorted(name for name in spares if name in chained)
if chained_spares:
    fault(f"{len(chained_spares)} spare flops are on a chain, {chained_spares[0]} among them")
unchained = sorted(name for name, master in masters.items()
                   if stage(master) == "flop" and name not in chained and not name.startswith(SPARE_PREFIX))
if unchained:
    fault(f"{len(unchained)} scan flops are on no chain, {unchained[0]} among them")
if faults:
    sys.exit(f"chain file: {len(faults)} faults, {arguments.output} not written")

# chain file of the views
lines = [
    f"# scan chains of the netlist from scan_in to scan_out, written by flow/{pathlib.Path(__file__).name}",
    "# below each chain line: position from scan_in (1 first), instance name and inversion, where",
    "# inversion 1 means that after the shift the flop holds the complement of the bit that entered",
    "# at scan_in. the last line of a chain gives the scan output port and its inversion",
]
for chain, members, inverted in written:
    lines.append(chain["header"])
    for position, ((_, flop_inverted), name) in enumerate(zip(members, chain["members"]), start=1):
        lines.append(f"  {position} {name} {flop_inverted}")
    lines.append(f"  out {chain['out']} {inverted}")
arguments.output.write_text("\n".join(lines) + "\n")

inverting = sum(inverted for _, _, inverted in written)
spare_note = f", {len(spares)} spare flops apart" if spares else ""
print(f"chain file: {len(written)} chains, {len(chained)} flops, {inverting} chains inverting at scan_out{spare_note}")
