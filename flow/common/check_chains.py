#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_chains.py: trace the scan chains of a layout netlist
# ----------------------------------------------------------------------------
"""Trace every scan chain of a netlist back from its scan_out port.

Usage: check_chains.py NETLIST CHAINS [ORDER]

Each chain must reach scan_in of its own number through scan flops,
buffers, inverters and lockup latches alone, every scan flop must lie on
exactly one chain, every lockup latch must be clocked from the leaf of the
flop that feeds it, and every chain must pass its data without inversion. ORDER gets each
chain's flops from scan_in on, with 1 where a flop holds the shifted bit
inverted. Exits 1 on any fault.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# Output pin and input pin of the cells a chain may pass through.
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
LATCH = re.compile(r"^DLL")


def read_netlist(path):
    """{instance: (master, {pin: net})} and the driver of each net."""
    text = open(path).read()
    instances, drivers = {}, {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (master, pins)
        for pin in ("Y", "QN", "Q", "GCLK", "L", "H"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return instances, drivers


def trace(chain, instances, drivers):
    """The flops of one chain from scan_in on, each with its polarity, the chain's inversions and latches."""
    net, stages, latches, latch_clock = f"scan_out[{chain}]", [], 0, None
    while not net.startswith("scan_in["):
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            if latch_clock is not None and pins.get("CLK") != latch_clock:
                raise ValueError(f"chain {chain}: the lockup latch after {name} is clocked from {latch_clock}, "
                                 f"the flop from {pins.get('CLK')}")
            latch_clock = None
            stages.append(name)
            net = pins["SI"]
        elif LATCH.match(master) and pin == "Q":
            if latch_clock is not None:
                raise ValueError(f"chain {chain}: two lockup latches in a row at {name}")
            latch_clock = pins.get("CLK")
            latches += 1
            net = pins["D"]
        elif BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            stages.append(None)
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain}: {name} ({master}) stands in the chain")
        if len(stages) > len(instances):
            raise ValueError(f"chain {chain}: loop at {name}")
    if net != f"scan_in[{chain}]":
        raise ValueError(f"chain {chain}: starts at {net}")
    if latch_clock is not None:
        raise ValueError(f"chain {chain}: a lockup latch follows scan_in[{chain}]")

    # A flop holds the bit as it arrives and passes on its complement.
    flops, inverted = [], 0
    for stage in reversed(stages):
        if stage is not None:
            flops.append((stage, inverted))
        inverted ^= 1
    return flops, len(stages), latches


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    instances, drivers = read_netlist(sys.argv[1])
    chains = int(sys.argv[2])

    faults = []
    seen = {}
    order = []
    print(f"{'chain':<6} {'flops':>6} {'inversions':>11} {'lockups':>8}  polarity")
    for chain in range(chains):
        try:
            flops, inversions, latches = trace(chain, instances, drivers)
        except ValueError as fault:
            faults.append(str(fault))
            continue
        polarity = "inverting" if inversions % 2 else "non-inverting"
        print(f"{chain:<6} {len(flops):>6} {inversions:>11} {latches:>8}  {polarity}")
        if inversions % 2:
            faults.append(f"chain {chain} inverts")
        order += [f"{chain} {position} {flop} {inverted}" for position, (flop, inverted) in enumerate(flops, 1)]
        for flop, _ in flops:
            if flop in seen:
                faults.append(f"{flop} lies on chains {seen[flop]} and {chain}")
            seen[flop] = chain

    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    if missing := scan_flops - seen.keys():
        faults.append(f"{len(missing)} scan flops lie on no chain, e.g. {sorted(missing)[0]}")

    print(f"scan flops {len(scan_flops)}, on chains {len(seen)}")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            handle.write("chain position flop inverted\n" + "\n".join(order) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
