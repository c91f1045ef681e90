# ----------------------------------------------------------------------------
# scan_stitch.py    Scan chains stitched in placement order
# ----------------------------------------------------------------------------

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 16

# Each domain is named after its functional clock port, which its mux takes on A0
DOMAINS = [
    ("clk_core", "u_clock_ctrl.u_mux_core.u_cell"),
    ("clk_adc",  "u_clock_ctrl.u_mux_adc.u_cell"),
    ("hclk",     "u_clock_ctrl.u_mux_hclk.u_cell"),
    ("clk_ref",  "u_clock_ctrl.u_mux_ref.u_cell"),
]

BUFFER = re.compile(r"^(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)$")
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$")
CLOCK_GATE = re.compile(r"^s?dlclkp$")

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/3_2_global_place.odb")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def fail(message):
    sys.exit(f"scan_stitch: {message}")


def family(inst):
    name = inst.getMaster().getName()
    return re.sub(r"_\d+$", "", name.replace("sky130_fd_sc_hd__", ""))


def driver(net):
    """The output pin on a net, or None when a port drives it."""
    outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(outputs) > 1:
        fail(f"net {net.getName()} has {len(outputs)} drivers")
    return outputs[0] if outputs else None


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet() if iterm is not None else None
    if net is None:
        fail(f"{inst.getName()}/{pin} is open")
    return net


def source(net, inverters=False):
    """Walk back through buffers; return (port name or instance, inversions)."""
    inversions = 0
    for _ in range(200):
        output = driver(net)
        if output is None:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if len(ports) != 1:
                fail(f"net {net.getName()} has no driver")
            return ports[0].getName(), inversions
        inst = output.getInst()
        kind = family(inst)
        if BUFFER.match(kind):
            net = input_net(inst, "A")
        elif inverters and INVERTER.match(kind):
            inversions += 1
            net = input_net(inst, "A")
        else:
            return inst, inversions
    fail(f"net {net.getName()} sits behind a buffer loop")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ----------------------------------------------------------------------------
# Clock muxes and domains
# ----------------------------------------------------------------------------

domain_of_mux = {}
for domain, mux_name in DOMAINS:
    mux = block.findInst(mux_name)
    if mux is None or family(mux) != "mux2":
        fail(f"clock mux {mux_name} of {domain} is missing or not a mux2")
    functional, _ = source(input_net(mux, "A0"))
    test, _ = source(input_net(mux, "A1"))
    if functional != domain or test != "scan_clk":
        fail(f"{mux_name} selects {functional} and {test}, expected {domain} and scan_clk")
    domain_of_mux[mux_name] = domain

domain_of_net = {}


def clock_domain(inst):
    net = input_net(inst, "CLK")
    path = []
    inversions = 0
    domain = None
    for _ in range(200):
        if net.getId() in domain_of_net:
            domain, before = domain_of_net[net.getId()]
            inversions += before
            break
        path.append((net.getId(), inversions))
        output = driver(net)
        if output is None:
            fail(f"{inst.getName()} is clocked straight from port {net.getName()}, not through a clock mux")
        cell = output.getInst()
        kind = family(cell)
        if cell.getName() in domain_of_mux:
            domain = domain_of_mux[cell.getName()]
            break
        if CLOCK_GATE.match(kind):
            net = input_net(cell, "CLK")
        elif BUFFER.match(kind):
            net = input_net(cell, "A")
        elif INVERTER.match(kind):
            inversions += 1
            net = input_net(cell, "A")
        else:
            fail(f"clock of {inst.getName()} passes {cell.getName()} ({kind}), which is no buffer, gate or mux")
    if domain is None:
        fail(f"clock of {inst.getName()} cannot be traced to a clock mux")
    for net_id, before in path:
        domain_of_net[net_id] = (domain, inversions - before)
    return domain, inversions


# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

flops = {domain: [] for domain, _ in DOMAINS}
location = {}
for inst in block.getInsts():
    kind = family(inst)
    if re.match(r"^dl[xr]", kind):
        fail(f"{inst.getName()} is a latch ({kind}), which no chain can hold")
    if not re.match(r"^s?df", kind):
        continue
    if not kind.startswith("sdf") or inst.findITerm("SCD") is None:
        fail(f"{inst.getName()} ({kind}) is not a scan flop")
    q_iterm = inst.findITerm("Q")
    if q_iterm is None or q_iterm.getNet() is None:
        fail(f"{inst.getName()} has no net on Q")

    enable, _ = source(input_net(inst, "SCE"))
    if enable != "scan_en":
        fail(f"{inst.getName()} shift enable comes from {enable}, not scan_en")
    # A second stitch would find chains here; the stage expects the loops
    # that scan replacement left.
    data, _ = source(input_net(inst, "SCD"))
    if isinstance(data, str) or data.getId() != inst.getId():
        fail(f"{inst.getName()} scan input is not looped to its own Q")

    domain, inversions = clock_domain(inst)
    if inversions % 2:
        fail(f"{inst.getName()} takes an inverted {domain}, which would need a lockup latch")
    flops[domain].append(inst)
    location[inst.getName()] = centre(inst)

for domain, members in flops.items():
    if not members:
        fail(f"no scan flop in {domain}")
    members.sort(key=lambda inst: inst.getName())

# ----------------------------------------------------------------------------
# Chain counts
# ----------------------------------------------------------------------------

# One chain per domain, then each further chain to the domain with the
# longest chains, so the longest chain is as short as it can be
counts = {domain: 1 for domain, _ in DOMAINS}


def longest(domain):
    return -(-len(flops[domain]) // counts[domain])


for _ in range(CHAINS - len(DOMAINS)):
    widest = max((domain for domain, _ in DOMAINS), key=lambda domain: (longest(domain), len(flops[domain])))
    counts[widest] += 1

# ----------------------------------------------------------------------------
# Scan ports and output gates
# ----------------------------------------------------------------------------


def scan_input(index):
    """Net after the input buffer of scan_in[index], and where it starts."""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        fail(f"scan_in[{index}] is missing or open")
    net = port.getNet()
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(sinks) == 1 and BUFFER.match(family(sinks[0].getInst())):
        buffer = sinks[0].getInst()
        net = buffer.findITerm("X").getNet()
        return net, centre(buffer)
    box = port.getBBox()
    return net, ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def output_gate(index):
    """The AND behind scan_out[index] and its input pin on scan_in[index]."""
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        fail(f"scan_out[{index}] is missing or open")
    gate, inversions = source(port.getNet(), inverters=True)
    if isinstance(gate, str):
        fail(f"scan_out[{index}] is driven from port {gate}, not through an AND")
    kind = family(gate)
    if kind not in ("and2", "nand2"):
        fail(f"scan_out[{index}] comes from {gate.getName()} ({kind}), not an AND")
    if (kind == "nand2") != (inversions % 2 == 1):
        fail(f"scan_out[{index}] comes from {kind} {gate.getName()} through {inversions} inversions")
    pins = {}
    for pin in ("A", "B"):
        origin, _ = source(input_net(gate, pin))
        pins[origin if isinstance(origin, str) else origin.getName()] = pin
    if set(pins) != {f"scan_in[{index}]", "scan_mode"}:
        fail(f"{gate.getName()} behind scan_out[{index}] takes {sorted(pins)}, not scan_in[{index}] and scan_mode")
    return gate, pins[f"scan_in[{index}]"]


# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

die = block.getDieArea()
span = max(die.dx(), die.dy(), 1)


def hilbert(point):
    """Position along a Hilbert curve over the die, 2^16 steps a side."""
    side = 1 << 16
    x = (point[0] - die.xMin()) * (side - 1) // span
    y = (point[1] - die.yMin()) * (side - 1) // span
    position = 0
    step = side >> 1
    while step:
        right = 1 if x & step else 0
        up = 1 if y & step else 0
        position += step * step * ((3 * right) ^ up)
        if not up:
            if right:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        step >>= 1
    return position


def untangle(path):
    """2-opt on an open path whose two ends stay put."""
    points = [location[name] if isinstance(name, str) else name for name in path]
    improved = True
    while improved:
        improved = False
        for first in range(1, len(points) - 2):
            before = points[first - 1]
            for last in range(first + 1, len(points) - 1):
                after = points[last + 1]
                gain = (distance(before, points[first]) + distance(points[last], after)
                        - distance(before, points[last]) - distance(points[first], after))
                if gain > 0:
                    points[first:last + 1] = points[first:last + 1][::-1]
                    path[first:last + 1] = path[first:last + 1][::-1]
                    improved = True
    return path


chains = []
index = 0
for domain, _ in DOMAINS:
    members = sorted(flops[domain], key=lambda inst: (hilbert(location[inst.getName()]), inst.getName()))
    size, extra = divmod(len(members), counts[domain])
    start = 0
    for part in range(counts[domain]):
        length = size + (1 if part < extra else 0)
        names = [inst.getName() for inst in members[start:start + length]]
        start += length

        scan_net, entry = scan_input(index)
        gate, gate_pin = output_gate(index)
        exit_point = centre(gate)
        if distance(entry, location[names[-1]]) < distance(entry, location[names[0]]):
            names.reverse()
        names = untangle([entry] + names + [exit_point])[1:-1]

        # The chain must not end on a synchronizer's first stage: the tail
        # after the last other flop is turned round.
        tail = len(names) - 1
        while tail >= 0 and re.search(r"\.stage1(\$|$)", names[tail]):
            tail -= 1
        if tail < 0:
            fail(f"chain {index} holds only synchronizer first stages")
        names[tail:] = names[tail:][::-1]

        chains.append({
            "index": index,
            "domain": domain,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": len(names),
            "flops": names,
            "scan_net": scan_net,
            "gate": gate,
            "gate_pin": gate_pin,
            "entry": entry,
            "exit": exit_point,
        })
        index += 1

# The shift mode's SDC budgets each chain's ports from the clock of its
# domain, for this assignment of chains to domains.
SHIFT_SDC_DOMAINS = ["clk_core"] * 11 + ["clk_adc"] * 2 + ["hclk"] * 2 + ["clk_ref"]
if [chain["domain"] for chain in chains] != SHIFT_SDC_DOMAINS:
    fail("chains fall to domains as " + " ".join(chain["domain"] for chain in chains)
         + ", which the shift mode's SDC does not budget")

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

released = []
for chain in chains:
    previous = chain["scan_net"]
    for name in chain["flops"]:
        inst = block.findInst(name)
        scan_data = inst.findITerm("SCD")
        released.append(scan_data.getNet().getName())
        scan_data.disconnect()
        scan_data.connect(previous)
        previous = inst.findITerm("Q").getNet()
    gate_input = chain["gate"].findITerm(chain["gate_pin"])
    released.append(gate_input.getNet().getName())
    gate_input.disconnect()
    gate_input.connect(previous)


# Loop nets and the repair buffers that only served a loop lose every load;
# they are removed back to the first net that still has one.
def prune(net, removed):
    for _ in range(200):
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            return
        output = driver(net)
        if output is not None and not BUFFER.match(family(output.getInst())):
            return
        upstream = None
        if output is not None:
            buffer = output.getInst()
            upstream = input_net(buffer, "A")
            odb.dbInst_destroy(buffer)
            removed["buffers"] += 1
        odb.dbNet_destroy(net)
        removed["nets"] += 1
        if upstream is None:
            return
        net = upstream


removed = {"nets": 0, "buffers": 0}
for name in sorted(set(released)):
    net = block.findNet(name)
    if net is not None:
        prune(net, removed)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Each chain is walked back from its output gate to its scan input.
for chain in chains:
    net = chain["gate"].findITerm(chain["gate_pin"]).getNet()
    walked = []
    while net.getId() != chain["scan_net"].getId():
        output = driver(net)
        if output is None or output.getMTerm().getName() != "Q" or len(walked) > len(chain["flops"]):
            fail(f"chain {chain['index']} breaks at net {net.getName()}")
        walked.append(output.getInst().getName())
        net = input_net(output.getInst(), "SCD")
    if walked[::-1] != chain["flops"]:
        fail(f"chain {chain['index']} does not read back in its own order")

stitched = sum(chain["length"] for chain in chains)
total = sum(len(members) for members in flops.values())
if stitched != total or len({name for chain in chains for name in chain["flops"]}) != total:
    fail(f"{stitched} flops in chains, {total} scan flops in the design")

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------


def wire(chain):
    points = [chain["entry"]] + [location[name] for name in chain["flops"]] + [chain["exit"]]
    return sum(distance(a, b) for a, b in zip(points, points[1:])) / micron


os.makedirs(f"{out}/reports", exist_ok=True)
width = max(len(chain["flops"][0]) for chain in chains)
lines = [f"{'chain':<6} {'domain':<9} {'length':>6} {'wire um':>9}  {'first flop':<{width}}  last flop"]
for chain in chains:
    lines.append(f"{chain['index']:<6} {chain['domain']:<9} {chain['length']:>6} {wire(chain):>9.0f}  "
                 f"{chain['flops'][0]:<{width}}  {chain['flops'][-1]}")
lines.append("")
lines.append(f"{'domain':<9} {'flops':>6} {'chains':>6} {'length':>9}")
for domain, _ in DOMAINS:
    lengths = [chain["length"] for chain in chains if chain["domain"] == domain]
    lines.append(f"{domain:<9} {len(flops[domain]):>6} {counts[domain]:>6} {min(lengths):>4}-{max(lengths):<4}")
lines.append(f"{'total':<9} {total:>6} {len(chains):>6} {'':>9}  "
             f"wire {sum(wire(chain) for chain in chains):.0f} um")
lines.append("")
lines.append(f"removed {removed['nets']} loop nets and {removed['buffers']} loop buffers")
with open(f"{out}/reports/scan_chains.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

listing = {
    "design": block.getName(),
    "chains": [{key: chain[key] for key in ("index", "domain", "scan_in", "scan_out", "length", "flops")}
               for chain in chains],
}
with open(f"{out}/reports/scan_chains.json", "w") as report:
    json.dump(listing, report, indent=1)
    report.write("\n")

design.writeDb(f"{out}/3_3_stitch.odb")
print(f"wrote {out}/3_3_stitch.odb")
