#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("chains", type=pathlib.Path)
parser.add_argument("package", type=pathlib.Path)
parser.add_argument("--limit", type=int, default=400)
arguments = parser.parse_args()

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
    inverted = False
    net = f"scan_in[{index}]"
    on_chain = set()
    while True:
        reached = endpoints(net, inverted, set())
        if len(reached) != 1:
            described = ", ".join(f"{what} {name}" for what, name, _ in reached) or "nothing"
            return members, inverted, f"after {len(members)} flops the chain reaches {described}"
        what, name, inverted = reached[0]
        if what == "port":
            return members, inverted, None if name == f"scan_out[{index}]" else f"ends at {name}"
        if name in on_chain:
            return members, inverted, f"loops back to {name}"
        on_chain.add(name)
        members.append(name)
        master, pins = instances[name]
        if "QN" in pins:
            inverted = not inverted
            net = pins["QN"]
        else:
            net = pins.get("Q")
        if net is None:
            return members, inverted, f"{name} drives no scan net"
        if len(members) > len(instances):
            return members, inverted, "does not end"


# chain file
chains = {}
if not arguments.chains.is_file():
    sys.exit(f"scan chains: no chain file {arguments.chains}")
current = None
for line in arguments.chains.read_text().splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "chain":
        fields = dict(zip(words[0::2], words[1::2]))
        current = int(fields["chain"])
        chains[current] = {
            "clock": fields["clock"],
            "length": int(fields["length"]),
            "in": fields["in"],
            "out": fields["out"],
            "members": [],
        }
    elif current is not None and line.startswith((" ", "\t")):
        chains[current]["members"].append(words[0].replace("\\", ""))
    else:
        sys.exit(f"scan chains: cannot read '{line}' in {arguments.chains}")

if "scan_in" not in ports or ports["scan_in"][1] is None:
    sys.exit("scan chains: the netlist has no scan_in bus")
width = max(ports["scan_in"][1]) - min(ports["scan_in"][1]) + 1
if sorted(chains) != list(range(width)):
    finding(f"the chain file lists chains {sorted(chains)}, the netlist has {width} scan inputs")

# checks
lengths = []
polarities = []
chained = set()
for index in range(width):
    listed = chains.get(index, {"length": 0, "members": [], "in": "", "out": ""})
    members, inverted, problem = trace(index)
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
        first = next((position for position, pair in enumerate(zip(members, listed["members"]))
                      if pair[0] != pair[1]), min(len(members), len(listed["members"])))
        finding(f"chain {index}: the netlist holds {len(members)} flops, the chain file "
                f"{len(listed['members'])}, first difference at position {first}")
    print(f"scan chains: chain {index:2d} {listed.get('clock', '?'):8s} length {listed['length']:3d} "
          f"traced {len(members):3d} {'inverting' if inverted else 'in phase'}")

flops = [name for name, (master, _) in instances.items() if kind(master) == "flop"]
unchained = [name for name in flops if name not in chained]
if unchained:
    finding(f"{len(unchained)} scan flops are on no chain, {unchained[0]} among them")

# bench parameters
# lengths come from the chain file and polarities from the netlist, so the
# shift simulation holds the netlist to the chain file
arguments.package.parent.mkdir(parents=True, exist_ok=True)
arguments.package.write_text(
    "package scan_chains_pkg;\n"
    f"  localparam int CHAINS = {width};\n"
    f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
    f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, polarities))}}};\n"
    "endpackage\n"
)

print(f"scan chains: {len(flops)} scan flops on {width} chains, longest {max(lengths, default=0)}, "
      f"{len(findings)} findings")
sys.exit(1 if findings else 0)
