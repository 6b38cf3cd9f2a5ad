#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("module", "endmodule") and not statement:
            continue
        else:
            statement.append(token)


def port_directions(model_files):
    """Pin directions of every cell model, from its Verilog declarations."""
    directions = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for body in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b(?:\s+logic|\s+wire|\s+reg)?(?:\s*\[[^\]]*\])?\s+([\w\s,]+?)\s*[;,)]", body.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        pins[name] = kind
            directions[body.group(1)] = pins
    return directions


def bit_name(parts):
    """Join a signal reference such as scan_in [ 0 ] into one name."""
    return "".join(parts)


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    alias = {}
    instances = {}
    ports = {}
    in_top = False
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == top and not in_top:
            in_top = True
            continue
        if head in ("input", "output", "inout"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = (msb, lsb)
                rest = rest[close + 1:]
            for name in [token for token in rest if token != ","]:
                if width:
                    step = 1 if width[0] >= width[1] else -1
                    for index in range(width[1], width[0] + step, step):
                        ports[f"{name}[{index}]"] = head
                else:
                    ports[name] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            equal = statement.index("=")
            alias[bit_name(statement[1:equal])] = bit_name(statement[equal + 1:])
            continue
        cell, name = statement[0], statement[1]
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                end = position + 2
                while True:
                    token = statement[end]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connection = statement[position + 3:end]
                if "{" not in connection and connection:
                    pins[pin] = bit_name(connection)
                position = end + 1
            else:
                position += 1
        instances[name] = (cell, pins)
    return instances, ports, alias


def unescape(name):
    return name.replace("\\", "")


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            chain, position, name = line.split(None, 2)
            chains.setdefault(int(chain), []).append((int(position), unescape(name)))
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="bergamot_rdo")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--plusargs", required=True, help="file for the simulator arguments")
    options = parser.parse_args()

    directions = port_directions(options.models)
    instances, ports, alias = read_netlist(options.netlist, options.top)

    # DRIVERS
    drivers = {}
    missing = set()
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            missing.add(cell)
            continue
        for pin, net in pins.items():
            if directions[cell].get(pin) == "output":
                drivers[net] = (name, pin)
    if missing:
        print(f"FAIL models: no model for {', '.join(sorted(missing))}")
        return 1

    def source(net):
        for _ in range(16):
            if net not in alias:
                break
            net = alias[net]
        return net

    expected = read_chain_list(options.chains)
    failures = 0
    plusargs = []
    for chain in range(options.count):
        problems = []
        flops = []
        inverters = 0
        seen = set()
        net = source(f"scan_out[{chain}]")
        start = None
        while True:
            if ports.get(net) == "input":
                start = net
                break
            if net not in drivers:
                problems.append(f"net {net} has no driver")
                break
            name, pin = drivers[net]
            if name in seen:
                problems.append(f"loop at {name}")
                break
            seen.add(name)
            cell, pins = instances[name]
            if cell.startswith("SDFH") and pin == "QN":
                flops.append(name)
                inverters += 1
                net = source(pins.get("SI", ""))
            elif re.match(r"(BUF|HB)", cell):
                net = source(pins.get("A", ""))
            elif cell.startswith("INV"):
                inverters += 1
                net = source(pins.get("A", ""))
            else:
                problems.append(f"{name} ({cell}) drives the chain")
                break
        flops.reverse()

        if start is not None and start != f"scan_in[{chain}]":
            problems.append(f"starts at {start}, not scan_in[{chain}]")
        listed = expected.get(chain, [])
        if not problems:
            if len(flops) != len(listed):
                problems.append(f"{len(flops)} flops in the netlist, {len(listed)} in the chain list")
            for position, (found, wanted) in enumerate(zip(flops, listed)):
                if found != wanted:
                    problems.append(f"position {position} is {found}, the chain list has {wanted}")
                    break

        inverting = inverters % 2
        plusargs.append(f"+length{chain}={len(listed)}")
        plusargs.append(f"+inverting{chain}={inverting}")
        if problems:
            failures += 1
            print(f"FAIL trace chain {chain}: {'; '.join(problems)}")
        else:
            print(f"PASS trace chain {chain}: {len(flops)} flops, {inverters} inversions, as listed")

    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
