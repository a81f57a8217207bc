#!/usr/bin/env python3
# ===========================================================================
# scan_broken.py : netlist copy with one scan fault
# ===========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def statement_span(text, inst):
    match = re.search(r"\s\\?" + re.escape(inst) + r"\s*\(", text)
    if not match:
        sys.exit("instance %s not found" % inst)
    return match.start(), text.index(";", match.end())


def pin_text(text, inst, pin):
    start, end = statement_span(text, inst)
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", text[start:end])
    return match.group(1)


def set_pin(text, inst, pin, net):
    if net.startswith("\\"):
        net += " "
    start, end = statement_span(text, inst)
    statement = re.sub(r"(\." + pin + r"\s*\()\s*[^()]*?\s*(\))",
                       lambda match: match.group(1) + net + match.group(2), text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=("swap", "lockup", "enable"), default="swap")
    args = parser.parse_args()

    netlist = scan_chains.Netlist(args.netlist)
    chains = [scan_chains.trace_chain(netlist, chain) for chain in range(scan_chains.CHAINS)]
    text = open(args.netlist).read()

    if args.mode == "swap":
        position = len(chains[0]["flops"]) // 2
        first = chains[0]["flops"][position]
        second = chains[1]["flops"][position]
        first_net = pin_text(text, first, "SI")
        second_net = pin_text(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        print("swapped the scan inputs of flop %d of chains 0 and 1: %s and %s" % (position, first, second))
    elif args.mode == "lockup":
        for chain, result in enumerate(chains):
            crossing = [index for index, latches in enumerate(result["links"])
                        if latches and index < len(result["flops"])]
            if crossing:
                break
        else:
            sys.exit("no lockup latch in %s" % args.netlist)
        index = crossing[0]
        latch = result["links"][index][0]
        flop = result["flops"][index]
        text = set_pin(text, flop, "SI", pin_text(text, latch, "D"))
        print("chain %d: %s takes its scan input around the lockup latch %s" % (chain, flop, latch))
    else:
        flop = chains[3]["flops"][len(chains[3]["flops"]) // 3]
        text = set_pin(text, flop, "SE", "1'b0")
        print("chain 3: scan enable of %s tied low" % flop)

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
