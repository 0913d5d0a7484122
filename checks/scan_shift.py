#!/usr/bin/env python3
"""Scan shift through every chain of a tse gate netlist."""

import argparse
import os
import re
import sys

import netlist_sim

CHECK = "scan_shift"


def read_chains(path):
    if not os.path.isfile(path):
        netlist_sim.fail(CHECK, f"chain file {path} does not exist")
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                index, clock, scan_in, scan_out, length = fields[1:6]
                current = {"clock": clock, "scan_in": scan_in, "scan_out": scan_out, "length": int(length),
                           "flops": []}
                chains[int(index)] = current
            elif current is None:
                netlist_sim.fail(CHECK, f"{path} has a flop before its first chain line")
            else:
                current["flops"].append(fields[0])
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            netlist_sim.fail(CHECK, f"chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    if sorted(chains) != list(range(9)):
        netlist_sim.fail(CHECK, f"{path} holds chains {sorted(chains)}, not 0 to 8")
    return chains


def verilog_name(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def instance_names(text):
    return set(match.group(1) for match in
               re.finditer(r"^\s*[A-Za-z]\w*\s+(\\\S+ |[A-Za-z_]\w*)\s*\(", text, re.MULTILINE))


def break_link(chain_index, flop):
    """An edit that ties the scan input of one flop low."""
    def edit(text):
        pattern = re.compile(r"(^\s*\w+\s+" + re.escape(verilog_name(flop)) + r"\s*\([^;]*?\.SI\()([^;]*?)(\))",
                             re.MULTILINE)
        text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
        if count != 1:
            netlist_sim.fail(CHECK, f"no scan input of {flop} in the netlist")
        print(f"scan_shift: chain {chain_index} broken at the scan input of {flop}")
        return text
    return edit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order file of the scan stage")
    parser.add_argument("--work", required=True, help="folder for the netlist copy, build and logs")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie low the scan input of the middle flop of CHAIN in the copy, to see the check fail")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    edit = None
    if args.break_chain is not None:
        flops = chains[args.break_chain]["flops"]
        edit = break_link(args.break_chain, flops[len(flops) // 2])
    netlist = netlist_sim.prepare_netlist(CHECK, args.netlist, args.work, edit)

    # The chain file must describe this netlist
    with open(netlist) as handle:
        names = instance_names(handle.read())
    missing = [flop for chain in chains.values() for flop in chain["flops"] if verilog_name(flop) not in names]
    if missing:
        netlist_sim.fail(CHECK, f"{len(missing)} flops of the chain file are not in the netlist, such as {missing[0]}")

    plusargs = [f"+length{index}={chain['length']}" for index, chain in sorted(chains.items())]
    testbench = os.path.join(netlist_sim.ROOT, "checks", "scan_shift_tb.v")
    if args.simulator == "verilator":
        lines, seconds = netlist_sim.verilator(CHECK, "scan_shift_tb", testbench, netlist, args.work, plusargs,
                                           args.threads)
    else:
        lines, seconds = netlist_sim.icarus(CHECK, "scan_shift_tb", testbench, netlist, args.work, plusargs)

    for line in lines:
        if line.startswith("chain "):
            print(line)
    passed = netlist_sim.verdict(CHECK, lines)
    print(f"{'PASS' if passed else 'FAIL'} {CHECK}: {len(chains)} chains of "
          f"{sum(chain['length'] for chain in chains.values())} flops, {args.simulator}, {seconds:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
