#!/usr/bin/env python3

import argparse
import json
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class NetlistError(Exception):
    pass


def read_directions(lef_files):
    directions = {}
    for name in lef_files:
        master = pin = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
    return directions


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if not word.startswith("//") and not word.startswith("/*"):
            yield word[1:] if word.startswith("\\") else word


def read_netlist(file_name):
    with open(file_name) as netlist:
        words = list(tokens(netlist.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise NetlistError("the netlist ends early")
        word = words[position]
        if expected is not None and word != expected:
            raise NetlistError(f"expected '{expected}' and found '{word}' at token {position}")
        position += 1
        return word

    def net_name():
        name = take()
        if name in "{}(),;":
            raise NetlistError(f"unexpected '{name}' where a net was expected at token {position}")
        if position < len(words) and words[position] == "[":
            take("[")
            index = take()
            take("]")
            name = f"{name}[{index}]"
        return name

    ports = {}
    instances = {}
    modules = 0
    while position < len(words):
        word = take()
        if word == "module":
            modules += 1
            take()
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            low = high = None
            if words[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
            while True:
                name = take()
                if word != "wire":
                    if low is None:
                        ports[name] = word
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f"{name}[{bit}]"] = word
                if take() == ";":
                    break
        elif word == "endmodule":
            pass
        elif word == "assign":
            raise NetlistError("assign statements are not expected in a layout netlist")
        else:
            master = word
            name = take()
            take("(")
            pins = {}
            while words[position] != ")":
                take(".")
                pin = take()
                take("(")
                if words[position] == "{":
                    take("{")
                    bits = [net_name()]
                    while take() == ",":
                        bits.append(net_name())
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                elif words[position] != ")":
                    pins[pin] = net_name()
                take(")")
                if words[position] == ",":
                    take(",")
            take(")")
            take(";")
            instances[name] = (master, pins)
    if modules != 1:
        raise NetlistError(f"the netlist holds {modules} modules, not one flat module")
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="chains as JSON")
    parser.add_argument("--include", required=True, help="chain lengths for the testbench")
    options = parser.parse_args()

    failures = 0

    def result(ok, item, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {item:<14} {text}")
        if not ok:
            failures += 1

    try:
        directions = read_directions(options.lef)
        ports, instances = read_netlist(options.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL netlist       {error}")
        print("FAIL")
        return 1

    # drivers of every net
    drivers = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
    unknown = set()
    for name, (master, pins) in instances.items():
        if master not in directions:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                if net in drivers:
                    result(False, "drivers", f"net {net} has two drivers")
                drivers[net] = (name, pin)
    if unknown:
        result(False, "masters", f"no LEF for {', '.join(sorted(unknown))}")
        print("FAIL")
        return 1

    def single_input(master):
        inputs = [pin for pin, direction in directions[master].items() if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def inverts(master):
        return master.startswith("INV") or master.startswith("CKINV")

    def buffer_like(master):
        return single_input(master) and re.match(r"(BUF|HB|INV|CKINV)", master)

    # back through buffers and inverters to the first other driver
    def source(net):
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"net {net} lies on a loop of buffers")
            seen.add(net)
            if net not in drivers:
                raise NetlistError(f"net {net} has no driver")
            driver, pin = drivers[net]
            if driver == "port":
                return ("port", net, inversions)
            master = instances[driver][0]
            if not buffer_like(master):
                return (driver, pin, inversions)
            inversions += inverts(master)
            net = instances[driver][1][single_input(master)]

    scan_flops = {name for name, (master, pins) in instances.items() if "SI" in pins and "SE" in pins}
    chain_count = len([port for port in ports if re.fullmatch(r"scan_in\[\d+\]", port)])
    if chain_count == 0 or chain_count != len([port for port in ports if re.fullmatch(r"scan_out\[\d+\]", port)]):
        result(False, "ports", "the scan_in and scan_out ports do not pair up")
        print("FAIL")
        return 1

    # clock port of each flop
    clock_of_net = {}

    def clock_port(net):
        path = []
        while net not in clock_of_net:
            path.append(net)
            driver, pin, _ = source(net)
            if driver == "port":
                clock_of_net[net] = pin
                break
            master = instances[driver][0]
            if not master.startswith("ICG"):
                raise NetlistError(f"clock net {net} comes from {master} {driver}")
            net = instances[driver][1]["CLK"]
        for step in path:
            clock_of_net[step] = clock_of_net[net]
        return clock_of_net[net]

    # chains, from each scan output back to its scan input
    chains = []
    on_chain = {}
    for chain in range(chain_count):
        flops = []
        inversions = 0
        clocks = set()
        try:
            driver, pin, steps = source(f"scan_out[{chain}]")
            inversions += steps
            while driver != "port":
                if driver not in scan_flops:
                    raise NetlistError(f"the chain reaches {instances[driver][0]} {driver}, which is no scan flop")
                if driver in on_chain:
                    raise NetlistError(f"{driver} is also on chain {on_chain[driver]}")
                on_chain[driver] = chain
                flops.append(driver)
                inversions += pin == "QN"
                clocks.add(clock_port(instances[driver][1]["CLK"]))
                driver, pin, steps = source(instances[driver][1]["SI"])
                inversions += steps
            if pin != f"scan_in[{chain}]":
                raise NetlistError(f"scan_out[{chain}] traces back to {pin}")
            if len(clocks) != 1:
                raise NetlistError(f"the chain mixes the clocks {', '.join(sorted(clocks))}")
        except NetlistError as error:
            result(False, f"chain_{chain}", str(error))
            continue
        flops.reverse()
        chains.append({"chain": chain, "length": len(flops), "inverts": inversions % 2, "clock": clocks.pop(),
                       "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})
        result(len(flops) > 0, f"chain_{chain}",
               f"{len(flops)} flops on {chains[-1]['clock']}, {inversions} inversions, "
               f"from {chains[-1]['first']} to {chains[-1]['last']}")

    # every scan flop on exactly one chain
    left_out = sorted(scan_flops - set(on_chain))
    result(not left_out, "coverage", f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain"
           + (f", left out: {' '.join(left_out[:5])}" + (" ..." if len(left_out) > 5 else "") if left_out else ""))

    # scan enable of every scan flop and clock gate
    # A test enable that reaches scan_en through an odd number of inverters
    # or through logic would hold the flops in capture or the gates shut.
    wrong = {"flops": [], "gates": []}
    gates = 0
    for name, (master, pins) in instances.items():
        if name not in scan_flops and not master.startswith("ICG"):
            continue
        kind = "flops" if name in scan_flops else "gates"
        gates += kind == "gates"
        try:
            driver, port, steps = source(pins["SE"])
        except (KeyError, NetlistError):
            driver, port, steps = None, None, 0
        if driver != "port" or port != "scan_en" or steps % 2:
            wrong[kind].append(name)
    first = (wrong["flops"] + wrong["gates"])[:1]
    result(not first, "scan_enable",
           f"{len(scan_flops) - len(wrong['flops'])} of {len(scan_flops)} scan flops and "
           f"{gates - len(wrong['gates'])} of {gates} clock gates take scan_en"
           + (f", first wrong: {first[0]}" if first else ""))

    if failures:
        print("FAIL")
        return 1

    with open(options.table, "w") as table:
        json.dump(chains, table, indent=1)
    with open(options.include, "w") as include:
        include.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        include.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                      + ", ".join(str(chain["length"]) for chain in chains) + "};\n")
        include.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{"
                      + ", ".join(str(chain["inverts"]) for chain in chains) + "};\n")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
