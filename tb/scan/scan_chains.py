# ---------------------------------------------------------------------------
# scan_chains.py : scan chains traced from a gate-level netlist
# ---------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 16
MAX_SPREAD = 1

# Exit status for a netlist whose chains fail; a crash of Python gives 1
TRACE_FAILED = 3

INSTANCE = re.compile(r"^ (\w+) +(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"\b(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_link(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def inverts(master):
    return re.match(r"(INV|CKINV)", master) is not None


# ===========================================================================
# Reading
# ===========================================================================

def read_models(paths):
    """Pin directions and sequential flag of every model."""
    models = {}
    for path in paths:
        text = open(path).read()
        for match in MODULE.finditer(text):
            name, body = match.group(1), match.group(2)
            pins = {}
            for direction, pin in DIRECTION.findall(body):
                pins[pin] = direction
            sequential = re.search(r"always\s*@\s*\(\s*posedge|always_ff|always_latch", body) is not None
            models[name] = (pins, sequential)
    return models


def connection_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


class Netlist:
    def __init__(self, path, models):
        self.text = open(path).read()
        self.models = models
        self.instances = {}
        self.spans = {}
        self.drivers = {}
        self.sinks = {}
        self.alias = {}
        self.missing = set()

        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, connection in PIN.findall(body):
                pins[pin] = connection_nets(connection)
            self.instances[name] = (master, pins)
            self.spans[name] = match.span()
            if master not in models:
                self.missing.add(master)

        # Assignments join two names of one net
        self.assigns = ASSIGN.findall(self.text)
        for left, right in self.assigns:
            self.alias[left.strip()] = right.strip()

        for name, (master, pins) in self.instances.items():
            directions = self.models.get(master, ({}, False))[0]
            for pin, nets in pins.items():
                for net in nets:
                    net = self.resolve(net)
                    if directions.get(pin) == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return self.resolve(nets[0]) if nets else None


# ===========================================================================
# Chains
# ===========================================================================

def successors(netlist, net, parity, outputs):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    found = []
    waiting = [(net, parity)]
    seen = set()
    while waiting:
        net, parity = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], parity))
        for name, pin in netlist.sinks.get(net, []):
            master = netlist.instances[name][0]
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", name, parity))
            elif is_link(master) and pin == "A":
                out = netlist.pin_net(name, "Y")
                if out is not None:
                    waiting.append((out, parity ^ inverts(master)))
    return found


def walk_forward(netlist, chain, outputs):
    """From scan_in[chain] to a port: flip-flops, parity, end, problem."""
    net = netlist.resolve(f"scan_in[{chain}]")
    flops = []
    parity = 0
    visited = set()
    while True:
        found = successors(netlist, net, parity, outputs)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            problem = "ends without a scan input or port" if not found else f"forks to {len(found)} loads"
            return flops, parity, None, f"{problem} after {where}"
        kind, target, parity = found[0]
        if kind == "port":
            return flops, parity, target, None
        if target in visited:
            return flops, parity, None, f"loops back to {target}"
        visited.add(target)
        flops.append(target)
        parity ^= 1
        net = netlist.pin_net(target, "QN")
        if net is None:
            return flops, parity, None, f"{target} drives no net"


def walk_backward(netlist, chain):
    """From scan_out[chain] back to a scan input port or to a break."""
    net = netlist.resolve(f"scan_out[{chain}]")
    length = 0
    parity = 0
    visited = set()
    while True:
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            return length, parity, int(match.group(1))
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] in visited:
            return length, parity, None
        name, pin = driver
        visited.add(name)
        master = netlist.instances[name][0]
        if is_scan_flop(master) and pin == "QN":
            length += 1
            parity ^= 1
            net = netlist.pin_net(name, "SI")
        elif is_link(master):
            parity ^= inverts(master)
            net = netlist.pin_net(name, "A")
        else:
            return length, parity, None
        if net is None:
            return length, parity, None


# ===========================================================================
# Cells that shift mode uses
# ===========================================================================

def shift_cells(netlist, chains):
    """Fan-in of the given scan outputs through the scan flip-flops' CLK, SE
    and SI and the clock gates' CLK and SE. D and clock gate enables are left
    out, because a raised scan enable passes neither."""
    keep = set()
    waiting = [netlist.resolve(f"scan_out[{chain}]") for chain in chains]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        if name in keep:
            continue
        keep.add(name)
        master, pins = netlist.instances[name]
        directions = netlist.models[master][0]
        if is_scan_flop(master):
            inputs = ["CLK", "SE", "SI"]
        elif master.startswith("ICG"):
            inputs = ["CLK", "SE"]
        else:
            inputs = [pin for pin in pins if directions.get(pin) != "output"]
        for pin in inputs:
            waiting += [netlist.resolve(net) for net in pins.get(pin, [])]
    return keep


def write_shift_netlist(netlist, keep, path, broken, swapped):
    """The netlist with only the kept cells; the fault options edit it."""
    spans = sorted(netlist.spans.items(), key=lambda item: item[1][0])
    first = spans[0][1][0]
    body_end = netlist.text.rindex("endmodule")
    pieces = [netlist.text[:first]]
    for name, (start, end) in spans:
        if name not in keep:
            continue
        statement = netlist.text[start:end]
        if name == broken:
            statement = re.sub(r"\.SI\([^)]*\)", ".SI()", statement)
        elif name in swapped:
            statement = re.sub(r"\.SI\([^)]*\)", lambda match: f".SI({swapped[name]} )", statement)
        pieces.append(statement + "\n")
    for left, right in netlist.assigns:
        pieces.append(f" assign {left.strip()} = {right.strip()} ;\n")
    pieces.append(netlist.text[body_end:])
    with open(path, "w") as out:
        out.write("".join(pieces))


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--parts", type=int, default=2,
                        help="shift netlists, each for every PARTS-th chain")
    parser.add_argument("--break-chain", type=int, default=None,
                        help="open the scan input of the middle flip-flop of this chain")
    parser.add_argument("--swap-chains", type=int, nargs=2, default=None,
                        help="exchange the scan inputs of the middle flip-flops of two chains")
    args = parser.parse_args()

    models = read_models(args.models)
    netlist = Netlist(args.netlist, models)
    failures = []
    if netlist.missing:
        failures.append("no model for " + ", ".join(sorted(netlist.missing)))
        print("FAIL: " + failures[-1])
        return TRACE_FAILED

    outputs = {netlist.resolve(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}

    # Faults go into the netlist before it is traced, so that the trace and
    # the simulation see the same connections
    broken = None
    swapped = {}
    if args.break_chain is not None or args.swap_chains is not None:
        picks = [args.break_chain] if args.break_chain is not None else list(args.swap_chains)
        middles = []
        for chain in picks:
            flops, _, _, _ = walk_forward(netlist, chain, outputs)
            middles.append(flops[len(flops) // 2])
        if args.break_chain is not None:
            broken = middles[0]
            net = netlist.pin_net(broken, "SI")
            netlist.sinks[net].remove((broken, "SI"))
            netlist.instances[broken][1]["SI"] = []
            print(f"fault: scan input of {broken} (chain {args.break_chain}) left open")
        else:
            first, second = middles
            first_net = netlist.pin_net(first, "SI")
            second_net = netlist.pin_net(second, "SI")
            netlist.sinks[first_net].remove((first, "SI"))
            netlist.sinks[second_net].remove((second, "SI"))
            netlist.sinks[first_net].append((second, "SI"))
            netlist.sinks[second_net].append((first, "SI"))
            netlist.instances[first][1]["SI"] = [second_net]
            netlist.instances[second][1]["SI"] = [first_net]
            swapped = {first: second_net, second: first_net}
            print(f"fault: scan inputs of {first} and {second} exchanged")

    # Trace every chain
    scan_flops = {name for name, (master, _) in netlist.instances.items() if is_scan_flop(master)}
    plain_flops = sorted(name for name, (master, _) in netlist.instances.items()
                         if models[master][1] and not is_scan_flop(master)
                         and not master.startswith("ICG") and not master.startswith("fakeram"))
    chained = {}
    words = []
    lengths = []
    for chain in range(CHAINS):
        flops, parity, end, problem = walk_forward(netlist, chain, outputs)
        back_length, back_parity, source = walk_backward(netlist, chain)
        for flop in flops:
            chained.setdefault(flop, []).append(chain)
        if problem is None and end != chain:
            problem = f"ends at scan_out[{end}]"
        if problem is None:
            length = len(flops)
            words.append((chain, length, parity))
            lengths.append(length)
            kind = "inverting" if parity else "not inverting"
            print(f"chain {chain:2d}: {length} flip-flops, {kind}")
        else:
            # The simulation follows the path that drives the port, or at a
            # break expects the chain as if it were whole
            if source is not None:
                words.append((source, back_length, back_parity))
            else:
                words.append((chain, len(flops) + back_length, parity ^ back_parity))
            failures.append(f"chain {chain} {problem}")
            print(f"chain {chain:2d}: FAIL, {problem} ({len(flops)} flip-flops from scan_in, "
                  f"{back_length} to scan_out)")

    # Every flip-flop on exactly one chain
    unchained = scan_flops - set(chained)
    shared = [name for name, chains in chained.items() if len(chains) > 1]
    if unchained:
        failures.append(f"{len(unchained)} scan flip-flops on no chain, e.g. {sorted(unchained)[0]}")
    if shared:
        failures.append(f"{len(shared)} scan flip-flops on two chains, e.g. {shared[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flip-flops without scan, e.g. {plain_flops[0]}")
    if lengths and max(lengths) - min(lengths) > MAX_SPREAD:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {MAX_SPREAD}")
    print(f"scan flip-flops: {len(scan_flops)}, on chains: {len(chained)}, "
          f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")

    # One netlist for each part of the chains, so that the parts can be
    # simulated side by side
    for part in range(args.parts):
        keep = shift_cells(netlist, range(part, CHAINS, args.parts))
        write_shift_netlist(netlist, keep, f"{args.out_dir}/shift_{part}.v", broken, swapped)
        print(f"shift netlist {part}: {len(keep)} of {len(netlist.instances)} cells")

    # Word per chain: source port in 31:28, parity in 20, length in 19:0
    with open(f"{args.out_dir}/chains.hex", "w") as out:
        for source, length, parity in words:
            out.write(f"{(source << 28) | (parity << 20) | length:08x}\n")

    for failure in failures:
        print("FAIL: " + failure)
    return TRACE_FAILED if failures else 0


if __name__ == "__main__":
    sys.exit(main())
