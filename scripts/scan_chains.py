#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py : trace the stch scan chains through a netlist
# ===========================================================================

import argparse
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SYNC_FIRST_STAGE = re.compile(r"(^|/)stage1(_n)?(\[\d+\])?(\$|$)")
MAX_DEPTH = 256

# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", master)
    for prefix, kind in (("SDFH", "scan"), ("SDFL", "scan"), ("DLL", "latch"), ("DHL", "latch"),
                         ("ICG", "gate"), ("CKINV", "inverter"), ("INV", "inverter"),
                         ("BUF", "buffer"), ("HB", "buffer")):
        if base.startswith(prefix):
            return kind
    return "other"


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.alias = {}
        self.inputs = set()
        text = open(path).read()
        start = text.find("module stch ")
        if start < 0:
            start = text.find("module stch(")
        if start < 0:
            raise ValueError("no module stch in %s" % path)
        end = text.find("endmodule", start)
        for statement in text[start:end].split(";")[1:]:
            self.read_statement(statement)

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        if words[0] == "input":
            body = words[1].strip()
            bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", body)
            if bus:
                high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.add("%s[%d]" % (name, bit))
            else:
                self.inputs.add(body)
            return
        if words[0] in ("output", "wire"):
            return
        assign = ASSIGN.match(statement)
        if assign:
            self.alias[self.net(assign.group(1))] = self.net(assign.group(2))
            return
        instance = INSTANCE.match(statement)
        if not instance:
            return
        master, name, body = instance.groups()
        name = self.net(name)
        self.masters[name] = master
        connections = {}
        for pin, net in PIN.findall(body):
            if not net or net.startswith("{"):
                continue
            net = self.net(net)
            connections[pin] = net
            if pin in OUTPUT_PINS and not master.startswith("fakeram"):
                self.drivers[net] = (name, pin)
        self.pins[name] = connections

    @staticmethod
    def net(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    def resolve(self, net):
        for _ in range(MAX_DEPTH):
            if net not in self.alias:
                return net
            net = self.alias[net]
        return net

    def kind(self, inst):
        return cell_kind(self.masters[inst])


# ---------------------------------------------------------------------------
# Backward trace of one scan connection
# ---------------------------------------------------------------------------
# Returns what drives the net through buffers, inverters and latches:
# ("port", name), ("flop", instance), ("cell", instance) or ("none", net),
# together with the inverter count and the latches passed.
def trace_back(netlist, net):
    inverters = 0
    latches = []
    for _ in range(MAX_DEPTH):
        net = netlist.resolve(net)
        if net in netlist.inputs:
            return ("port", net), inverters, latches
        if net not in netlist.drivers:
            return ("none", net), inverters, latches
        inst, _ = netlist.drivers[net]
        kind = netlist.kind(inst)
        pins = netlist.pins[inst]
        if kind == "scan":
            return ("flop", inst), inverters, latches
        if kind == "buffer" and "A" in pins:
            net = pins["A"]
        elif kind == "inverter" and "A" in pins:
            inverters += 1
            net = pins["A"]
        elif kind == "latch" and "D" in pins:
            latches.append(inst)
            net = pins["D"]
        else:
            return ("cell", inst), inverters, latches
    return ("none", net), inverters, latches


# Clock port of a flop or latch, through the clock tree and clock gates,
# with "~" when an odd count of inverters lies on the way.
def clock_domain(netlist, inst, cache):
    net = netlist.pins[inst].get("CLK")
    inverted = 0
    seen = []
    domain = "?"
    for _ in range(MAX_DEPTH):
        if net is None:
            break
        net = netlist.resolve(net)
        if net in cache:
            cached, parity = cache[net]
            domain, inverted = cached, inverted ^ parity
            break
        seen.append((net, inverted))
        if net in netlist.inputs:
            domain = net
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        source, _ = driver
        kind = netlist.kind(source)
        pins = netlist.pins[source]
        if kind == "gate":
            net = pins.get("CLK")
        elif kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = pins.get("A")
        else:
            break
    for seen_net, parity in seen:
        cache[seen_net] = (domain, inverted ^ parity)
    return domain + ("~" if inverted else "")


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
def trace_chain(netlist, chain):
    """Flops from scan_in to scan_out, with the stages between them."""
    result = {"flops": [], "links": [], "inverters": 0, "latches": 0,
              "source": None, "broken": None}
    net = "scan_out[%d]" % chain
    visited = set()
    while True:
        (what, name), inverters, latches = trace_back(netlist, net)
        result["inverters"] += inverters
        result["latches"] += len(latches)
        result["links"].append(latches)
        if what == "port":
            result["source"] = name
            break
        if what != "flop":
            into = "scan_out[%d]" % chain if not result["flops"] else "SI of " + result["flops"][-1]
            driver = "%s (%s)" % (name, netlist.masters[name]) if what == "cell" else "nothing"
            result["broken"] = "%s is driven by %s" % (into, driver)
            break
        if name in visited:
            result["broken"] = "loop at " + name
            break
        visited.add(name)
        result["flops"].append(name)
        net = netlist.pins[name].get("SI")
        if net is None:
            result["broken"] = "SI of %s is unconnected" % name
            break
    result["flops"].reverse()
    result["links"].reverse()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    scan_flops = [inst for inst in netlist.masters if netlist.kind(inst) == "scan"]
    failures = []
    clock_cache = {}
    chains = [trace_chain(netlist, chain) for chain in range(CHAINS)]

    # per chain
    on_chain = {}
    print("%-5s  %-6s  %-8s  %-9s  %-8s  %-9s  %s" %
          ("chain", "flops", "polarity", "inverters", "latches", "crossings", "last flop"))
    for chain, result in enumerate(chains):
        flops = result["flops"]
        for flop in flops:
            on_chain.setdefault(flop, []).append(chain)
        stages = len(flops) + result["inverters"]
        polarity = "inverted" if stages % 2 else "true"
        domains = [clock_domain(netlist, flop, clock_cache) for flop in flops]
        crossings = 0
        for index in range(1, len(flops)):
            if domains[index] == domains[index - 1]:
                continue
            crossings += 1
            latches = result["links"][index]
            launching = [latch for latch in latches
                         if netlist.masters[latch].startswith("DLL")
                         and clock_domain(netlist, latch, clock_cache) == domains[index - 1]]
            if not launching:
                failures.append("chain %d crosses from %s to %s at %s without a lockup latch"
                                % (chain, domains[index - 1], domains[index], flops[index]))
        for domain in set(domains):
            if domain not in ("core_clk", "cfg_clk"):
                failures.append("chain %d has flops clocked from %s" % (chain, domain))
        last = flops[-1] if flops else "-"
        print("%-5d  %-6d  %-8s  %-9d  %-8d  %-9d  %s" %
              (chain, len(flops), polarity, result["inverters"], result["latches"], crossings, last))
        if result["broken"]:
            failures.append("chain %d is broken: %s" % (chain, result["broken"]))
        elif result["source"] != "scan_in[%d]" % chain:
            failures.append("scan_out[%d] is reached from %s" % (chain, result["source"]))
        if flops and SYNC_FIRST_STAGE.search(last):
            failures.append("chain %d ends on the synchronizer first stage %s" % (chain, last))
        result["invert"] = stages % 2

    # balance and coverage
    complete = [result for result in chains if not result["broken"]]
    lengths = [len(result["flops"]) for result in complete]
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append("chain lengths %d to %d differ by more than one flop" % (min(lengths), max(lengths)))
    shared = [flop for flop, members in on_chain.items() if len(members) > 1]
    if shared:
        failures.append("%d flops lie on more than one chain, such as %s" % (len(shared), shared[0]))
    left_out = [flop for flop in scan_flops if flop not in on_chain]
    total = sum(len(result["flops"]) for result in chains)
    print("scan flops in the netlist %d, on chains %d, left out %d" % (len(scan_flops), total, len(left_out)))
    others = {}
    for inst, master in netlist.masters.items():
        if netlist.kind(inst) in ("scan", "latch", "gate"):
            continue
        if re.match(r"(DFF|ASYNC_DFF|SDFL)", master):
            others[master] = others.get(master, 0) + 1
    for master, count in sorted(others.items()):
        print("flops without scan: %d %s" % (count, master))
    if left_out:
        failures.append("%d scan flops are on no chain, such as %s" % (len(left_out), left_out[0]))
    if total != len(scan_flops):
        failures.append("chains hold %d flops, the netlist %d scan flops" % (total, len(scan_flops)))

    # bench settings
    with open(args.plusargs, "w") as plusargs:
        for chain, result in enumerate(chains):
            length = 0 if result["broken"] else len(result["flops"])
            plusargs.write("+length%d=%d\n+invert%d=%d\n" % (chain, length, chain, result["invert"]))

    for failure in failures:
        print("FAIL " + failure)
    print("TRACE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
