#!/usr/bin/env python3
"""Four-state reset of a tse gate netlist under Icarus: no control output may be unknown after reset."""

import argparse
import os
import re
import sys

import netlist_sim

CHECK = "reset_x"


def cut_reset(port):
    """An edit that leaves one load pin of a reset port unconnected, a synchronizer's first stage if it has one."""
    def edit(text):
        statements = text.split(";")
        candidates = []
        for number, statement in enumerate(statements):
            connection = re.search(r"\.(\w+)\(\s*" + re.escape(port) + r"\s*\)", statement)
            if connection:
                header = re.match(r"\s*\w+\s+(\\\S+|\w+)", statement)
                candidates.append((number, header.group(1) if header else "?", connection))
        if not candidates:
            netlist_sim.fail(CHECK, f"no pin of the netlist is on {port}")
        number, instance, connection = next(
            (candidate for candidate in candidates if "reset_stage1" in candidate[1]), candidates[0])
        statement = statements[number]
        statements[number] = statement[:connection.start()] + f".{connection.group(1)}()" + \
            statement[connection.end():]
        print(f"reset_x: {port} cut at {instance.lstrip(chr(92))}.{connection.group(1)}")
        return ";".join(statements)
    return edit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the netlist copy, build and logs")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after reset")
    parser.add_argument("--cut", metavar="PORT", choices=("rst_n", "tsf_rst_n"),
                        help="leave one load of PORT unconnected in the copy, to see the check fail")
    args = parser.parse_args()

    edit = cut_reset(args.cut) if args.cut else None
    netlist = netlist_sim.prepare_netlist(CHECK, args.netlist, args.work, edit)
    testbench = os.path.join(netlist_sim.ROOT, "checks", "reset_x_tb.v")
    lines, seconds = netlist_sim.icarus(CHECK, "reset_x_tb", testbench, netlist, args.work, [f"+cycles={args.cycles}"])

    for line in lines:
        if line.startswith(("cycle ", "resets ", "host_tready ")) or "unknown control samples" in line:
            print(line)
    passed = netlist_sim.verdict(CHECK, lines)
    print(f"{'PASS' if passed else 'FAIL'} {CHECK}: {os.path.basename(args.netlist)}, {args.cycles} cycles, "
          f"{seconds:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
