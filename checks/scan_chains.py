#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("chains", type=pathlib.Path)
parser.add_argument("package", type=pathlib.Path)
parser.add_argument("probes", type=pathlib.Path)
parser.add_argument("--inversions", type=pathlib.Path)
parser.add_argument("--limit", type=int, default=400)
arguments = parser.parse_args()

# spare cells, which the spare report checks
SPARE_PREFIX = "spare_"

findings = []


def finding(text):
    findings.append(text)
    print(f"scan chains: {text}")


# netlist
token_pattern = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.=:]"
)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    statement = []
    for token in token_pattern.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            statement = []
        else:
            statement.append(token)


def bit_name(tokens):
    # one bit, as name or name[index], and None for a bus or a constant
    if not tokens or tokens[0][0] in "{0123456789'":
        return None
    name = tokens[0].lstrip("\\")
    if len(tokens) == 1:
        return name
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return f"{name}[{tokens[2]}]"
    return None


instances = {}
aliases = {}
ports = {}
module_seen = False
for statement in statements(arguments.netlist.read_text()):
    if not statement:
        continue
    head = statement[0]
    if head == "module":
        if module_seen:
            sys.exit(f"scan chains: {arguments.netlist} holds more than one module")
        module_seen = True
        continue
    if head in ("input", "output"):
        width = None
        position = 1
        if statement[position] == "[":
            width = (int(statement[position + 1]), int(statement[position + 3]))
            position += 5
        for token in statement[position:]:
            if token != ",":
                ports[token.lstrip("\\")] = (head, width)
        continue
    if head in ("wire", "supply0", "supply1", "tri"):
        continue
    if head == "assign":
        equals = statement.index("=")
        left = bit_name(statement[1:equals])
        right = bit_name(statement[equals + 1:])
        if left and right:
            aliases[left] = right
        continue
    master = head
    name = statement[1].lstrip("\\")
    pins = {}
    position = statement.index("(") + 1
    while position < len(statement):
        if statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                token = statement[end]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = bit_name(statement[start:end])
            position = end + 1
        else:
            position += 1
    instances[name] = (master, pins)


def canonical(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


loads = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if net is not None:
            loads.setdefault(canonical(net), []).append((name, pin))

port_of_net = {}
for name, (direction, width) in ports.items():
    if direction != "output":
        continue
    bits = [name] if width is None else [f"{name}[{index}]" for index in range(min(width), max(width) + 1)]
    for bit in bits:
        port_of_net.setdefault(canonical(bit), []).append(bit)


def kind(master):
    if master.startswith("SDF"):
        return "flop"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


# trace
# from a net, follow buffers and inverters to every scan input or scan port
# it reaches, counting inversions on the way
def endpoints(net, inverted, visited):
    found = []
    net = canonical(net)
    if net in visited:
        return found
    visited.add(net)
    for port in port_of_net.get(net, []):
        if port.startswith("scan_out"):
            found.append(("port", port, inverted))
    for name, pin in loads.get(net, []):
        master, pins = instances[name]
        role = kind(master)
        if role == "flop" and pin == "SI":
            found.append(("flop", name, inverted))
        elif role in ("buffer", "inverter") and pin == "A" and pins.get("Y"):
            found.extend(endpoints(pins["Y"], inverted ^ (role == "inverter"), visited))
    return found


def trace(index):
    members = []
    inversions = []
    inverted = False
    net = f"scan_in[{index}]"
    on_chain = set()
    while True:
        reached = endpoints(net, inverted, set())
        if len(reached) != 1:
            described = ", ".join(f"{what} {name}" for what, name, _ in reached) or "nothing"
            return members, inversions, inverted, f"after {len(members)} flops the chain reaches {described}"
        what, name, inverted = reached[0]
        if what == "port":
            return members, inversions, inverted, None if name == f"scan_out[{index}]" else f"ends at {name}"
        if name in on_chain:
            return members, inversions, inverted, f"loops back to {name}"
        on_chain.add(name)
        members.append(name)
        inversions.append(int(inverted))
        master, pins = instances[name]
        if "QN" in pins:
            inverted = not inverted
            net = pins["QN"]
        else:
            net = pins.get("Q")
        if net is None:
            return members, inversions, inverted, f"{name} drives no scan net"
        if len(members) > len(instances):
            return members, inversions, inverted, "does not end"


# chain files
# the flow's order lists one instance a line; the views' file lists position,
# instance and inversion, and closes each chain with its output's inversion
def read_chains(path):
    chains = {}
    if not path.is_file():
        sys.exit(f"scan chains: no chain file {path}")
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 10:
            fields = dict(zip(words[0::2], words[1::2]))
            current = int(fields["chain"])
            chains[current] = {
                "clock": fields["clock"],
                "length": int(fields["length"]),
                "in": fields["in"],
                "out": fields["out"],
                "members": [],
                "inversions": [],
                "positions": [],
                "inverted": None,
            }
            continue
        listed = chains.get(current)
        indented = line.startswith((" ", "\t"))
        if listed is not None and indented and len(words) == 1:
            listed["members"].append(words[0].replace("\\", ""))
        elif listed is not None and indented and len(words) == 3 and words[0] == "out" \
                and words[2] in ("0", "1"):
            listed["inverted"] = int(words[2])
        elif listed is not None and indented and len(words) == 3 and words[0].isdigit() \
                and words[2] in ("0", "1"):
            listed["positions"].append(int(words[0]))
            listed["members"].append(words[1].replace("\\", ""))
            listed["inversions"].append(int(words[2]))
        else:
            sys.exit(f"scan chains: cannot read '{line}' in {path}")
    return chains


chains = read_chains(arguments.chains)
inversion_file = read_chains(arguments.inversions) if arguments.inversions else None

if "scan_in" not in ports or ports["scan_in"][1] is None:
    sys.exit("scan chains: the netlist has no scan_in bus")
width = max(ports["scan_in"][1]) - min(ports["scan_in"][1]) + 1
if sorted(chains) != list(range(width)):
    finding(f"the chain file lists chains {sorted(chains)}, the netlist has {width} scan inputs")
if inversion_file is not None and sorted(inversion_file) != sorted(chains):
    finding(f"{arguments.inversions} lists chains {sorted(inversion_file)}, {arguments.chains} {sorted(chains)}")

# checks
lengths = []
polarities = []
chained = set()
probed = []
for index in range(width):
    listed = chains.get(index, {"length": 0, "members": [], "in": "", "out": ""})
    members, inversions, inverted, problem = trace(index)
    chained.update(members)
    lengths.append(listed["length"])
    polarities.append(int(inverted))
    if problem:
        finding(f"chain {index}: {problem}")
    if listed["in"] != f"scan_in[{index}]" or listed["out"] != f"scan_out[{index}]":
        finding(f"chain {index}: listed from {listed['in']} to {listed['out']}")
    if listed["length"] != len(listed["members"]):
        finding(f"chain {index}: length {listed['length']} but {len(listed['members'])} members listed")
    if not members and not problem:
        finding(f"chain {index}: holds no flop")
    if listed["length"] > arguments.limit:
        finding(f"chain {index}: {listed['length']} flops, over the limit of {arguments.limit}")
    if not problem and members != listed["members"]:
        first = next((position for position, pair in enumerate(zip(members, listed["members"]), start=1)
                      if pair[0] != pair[1]), min(len(members), len(listed["members"])) + 1)
        finding(f"chain {index}: the netlist holds {len(members)} flops, the chain file "
                f"{len(listed['members'])}, first difference at position {first}")

    # each flop's inversion, from the views' file where one is given and
    # else from the trace; a flop that the netlist lacks is left out of the
    # bench, since the trace has reported it
    traced_inversion = dict(zip(members, inversions))
    if inversion_file is not None:
        given = inversion_file.get(index)
        if given is None:
            finding(f"chain {index}: missing from {arguments.inversions}")
        else:
            if [given[key] for key in ("clock", "length", "in", "out")] != \
                    [listed.get(key) for key in ("clock", "length", "in", "out")]:
                finding(f"chain {index}: the chain line of {arguments.inversions} differs from {arguments.chains}")
            if given["positions"] != list(range(1, len(given["members"]) + 1)):
                finding(f"chain {index}: positions in {arguments.inversions} do not count up from 1")
            if given["members"] != members:
                finding(f"chain {index}: the flops of {arguments.inversions} differ from the netlist's")
            differing = [(position, name, inversion) for position, (name, inversion)
                         in enumerate(zip(given["members"], given["inversions"]), start=1)
                         if name in traced_inversion and traced_inversion[name] != inversion]
            if differing:
                position, name, inversion = differing[0]
                finding(f"chain {index}: {len(differing)} flops with another inversion in {arguments.inversions} "
                        f"than in the netlist, first flop {position} {name} with {inversion} against "
                        f"{traced_inversion[name]}")
            if given["inverted"] != int(inverted):
                finding(f"chain {index}: scan_out inversion {given['inverted']} in {arguments.inversions}, "
                        f"{int(inverted)} in the netlist")
            probed.extend((index, position, name, inversion)
                          for position, (name, inversion) in enumerate(zip(given["members"], given["inversions"]), start=1)
                          if name in instances and kind(instances[name][0]) == "flop")
    else:
        probed.extend((index, position, name, traced_inversion[name])
                      for position, name in enumerate(listed["members"], start=1)
                      if name in traced_inversion)
    print(f"scan chains: chain {index:2d} {listed.get('clock', '?'):8s} length {listed['length']:3d} "
          f"traced {len(members):3d} {'inverting' if inverted else 'in phase'}")

# spare flops belong on no chain
spares = [name for name, (master, _) in instances.items()
          if kind(master) == "flop" and name.startswith(SPARE_PREFIX)]
chained_spares = [name for name in spares if name in chained]
if chained_spares:
    finding(f"{len(chained_spares)} spare flops are on a chain, {chained_spares[0]} among them")
flops = [name for name, (master, _) in instances.items()
         if kind(master) == "flop" and not name.startswith(SPARE_PREFIX)]
unchained = [name for name in flops if name not in chained]
if unchained:
    finding(f"{len(unchained)} scan flops are on no chain, {unchained[0]} among them")

# bench parameters
# lengths come from the chain file and polarities from the netlist, so the
# shift simulation holds the netlist to the chain file. every probed flop
# has its chain, position and inversion in the package, and its stored value
# in a probe module at the same index
def array(values):
    values = [str(value) for value in values]
    rows = [", ".join(values[start:start + 32]) for start in range(0, len(values), 32)]
    return "'{\n    " + ",\n    ".join(rows) + "\n  }"


if probed:
    arguments.package.parent.mkdir(parents=True, exist_ok=True)
    arguments.package.write_text(
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {width};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, polarities))}}};\n"
        f"  localparam int FLOPS = {len(probed)};\n"
        f"  localparam int FLOP_CHAIN [FLOPS] = {array(entry[0] for entry in probed)};\n"
        f"  localparam int FLOP_POSITION [FLOPS] = {array(entry[1] for entry in probed)};\n"
        f"  localparam bit FLOP_INVERTED [FLOPS] = {array(entry[3] for entry in probed)};\n"
        "endpackage\n"
    )
    probes = []
    for number, (_, _, name, _) in enumerate(probed):
        path = f"scan_shift_tb.dut.\\{name} "
        reading = f"~{path}.QN" if "QN" in instances[name][1] else f"{path}.Q"
        probes.append(f"  assign stored[{number}] = {reading};")
    arguments.probes.write_text(
        "module scan_flop_probe (\n"
        "  output wire [scan_chains_pkg::FLOPS-1:0] stored\n"
        ");\n"
        + "\n".join(probes)
        + "\nendmodule\n"
    )
else:
    finding("no scan flop to probe, so no bench parameters were written")

spare_note = f" ({len(spares)} spare flops apart)" if spares else ""
print(f"scan chains: {len(flops)} scan flops{spare_note} on {width} chains, longest {max(lengths, default=0)}, "
      f"{len(probed)} probed with inversions from {arguments.inversions or 'the trace'}, {len(findings)} findings")
sys.exit(1 if findings else 0)
