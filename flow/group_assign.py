# Scan group assignment by connectivity

import collections
import re
import sys
import time

start = time.time()
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE", "GATE_N"}
SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dll|sg13g2_s?lgcp|RM_IHPSG13_)")
BOUNDARY = re.compile(r"^(sg13g2_IOPad|sg13g2_tie)")


def step(message):
    print(f"group assign: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"group assign: FAILED, {message}", flush=True)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: group_assign.py NETLIST SINKS MOVES")
netlist_file, sinks_file, moves_file = sys.argv[1:]

# read the flat netlist
text = open(netlist_file).read()
cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
cells = {}
driver = {}
for match in cell_pattern.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    name = name.lstrip("\\")
    pins = {}
    for pin in pin_pattern.finditer(body):
        net = pin.group(2).lstrip("\\").strip()
        if net:
            pins[pin.group(1)] = net
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
            driver[net] = (name, pin)
if not cells:
    fail(f"no cells read from {netlist_file}")
step(f"{len(cells)} cells, {len(driver)} driven nets")

# group of every clocked pin, and the movable flip-flops
group_of_pin = {}
movable = set()
for line in open(sinks_file):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 4:
        fail(f"unparsed line in {sinks_file}: {line.strip()}")
    name, pin, group, can_move = fields
    group_of_pin[(name, pin)] = int(group)
    if can_move == "1":
        movable.add(name)
if not group_of_pin:
    fail(f"no clocked pins in {sinks_file}")
group_count = max(group_of_pin.values()) + 1


def port_side(pin):
    # SRAM pins take the group of their own port's clock
    if pin.startswith("A_"):
        return "A_CLK"
    if pin.startswith("B_"):
        return "B_CLK"
    return None


def clock_pin(name, pin):
    master = cells[name][0]
    if master.startswith("RM_IHPSG13_"):
        side = port_side(pin)
        if side and (name, side) in group_of_pin:
            return (name, side)
        for candidate in ("A_CLK", "CLK"):
            if (name, candidate) in group_of_pin:
                return (name, candidate)
        return None
    for candidate in ("CLK", "GATE_N", "GATE"):
        if (name, candidate) in group_of_pin:
            return (name, candidate)
    return None


# Trace each data input of a clocked cell back through the logic to the
# clocked cells that launch it.
sys.setrecursionlimit(200000)
launch_memo = {}


def launchers(net):
    if net in launch_memo:
        return launch_memo[net]
    launch_memo[net] = frozenset()
    found = set()
    source = driver.get(net)
    if source is not None:
        name, pin = source
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            clock = clock_pin(name, pin)
            if clock is not None:
                found.add(clock)
        elif not BOUNDARY.match(master):
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUT_PINS:
                    found |= launchers(input_net)
    launch_memo[net] = frozenset(found)
    return launch_memo[net]


# Each endpoint is a clocked cell's data pin, keyed by the clock pin that
# captures it.
fanin = collections.defaultdict(set)
for name, (master, pins) in cells.items():
    if not SEQUENTIAL.match(master):
        continue
    for pin, net in pins.items():
        if pin in OUTPUT_PINS or pin in CLOCK_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
            continue
        if pin in ("RESET_B", "SCE", "SCD", "A_BM", "B_BM"):
            continue
        capture = clock_pin(name, pin)
        if capture is None:
            continue
        for launch in launchers(net):
            if launch[0] != name or launch != capture:
                fanin[capture].add(launch)
fanout = collections.defaultdict(set)
for capture, launches in fanin.items():
    for launch in launches:
        fanout[launch[0]].add(capture)
step(f"{len(fanin)} endpoints, {sum(len(v) for v in fanin.values())} links")


# A link runs backward when its capturing group clocks after its launching
# group, and then needs hold delay for every step between them. The cost
# grows with the square of the steps, so a climb split over flip-flops costs
# less than one hop. Three steps need about 6.4 ns of path at slow for hold,
# against at most 6.5 ns that a single-cycle func path allows, so they cost
# so much that only flip-flops that cannot move are left with them.
def group(key):
    return group_of_pin[key]


def endpoint_steps(capture):
    target = group(capture)
    worst = 0
    for launch in fanin.get(capture, ()):
        worst = max(worst, target - group(launch))
    return worst


STEP_COST = (0, 1, 4, 1000)


def endpoint_cost(capture):
    return STEP_COST[endpoint_steps(capture)]


def steps_histogram():
    counts = collections.Counter(endpoint_steps(capture) for capture in fanin)
    return ", ".join(f"{counts[steps]} at {steps}" for steps in range(1, group_count) if counts[steps])


def total_cost():
    return sum(endpoint_cost(capture) for capture in fanin)


def backward_endpoints():
    return sum(1 for capture in fanin if endpoint_cost(capture) > 0)


def move_delta(name, new_group):
    keys = [key for key in ((name, "CLK"),) if key in group_of_pin]
    affected = set(keys)
    for key in keys:
        affected |= fanout.get(key[0], set())
    before = sum(endpoint_cost(capture) for capture in affected)
    old_group = group_of_pin[(name, "CLK")]
    group_of_pin[(name, "CLK")] = new_group
    after = sum(endpoint_cost(capture) for capture in affected)
    group_of_pin[(name, "CLK")] = old_group
    return after - before


flops = sorted(name for (name, pin) in group_of_pin if pin == "CLK" and cells.get(name, ("",))[0].startswith("sg13g2_sdf"))
movable = sorted(name for name in movable if (name, "CLK") in group_of_pin)
sizes = collections.Counter(group_of_pin[(name, "CLK")] for name in flops)
total = len(flops)
targets = [round(total * (g + 1) / group_count) - round(total * g / group_count) for g in range(group_count)]
start_cost = total_cost()
start_endpoints = backward_endpoints()
step(f"{total} scan flip-flops, {len(movable)} movable, groups {[sizes[g] for g in range(group_count)]}, targets {targets}")
step(f"before: {start_endpoints} endpoints behind a later group ({steps_histogram()} steps), cost {start_cost}")

# Move single flip-flops while that lowers the cost and keeps each group
# within 3% of the scan flip-flops of its target.
slack = round(0.03 * total)
moves = {}
for sweep in range(6):
    moved = 0
    for name in movable:
        current = group_of_pin[(name, "CLK")]
        best_delta, best_group = 0, current
        for new_group in range(group_count):
            if new_group == current:
                continue
            if sizes[new_group] + 1 > targets[new_group] + slack or sizes[current] - 1 < targets[current] - slack:
                continue
            delta = move_delta(name, new_group)
            if delta < best_delta:
                best_delta, best_group = delta, new_group
        if best_group != current:
            group_of_pin[(name, "CLK")] = best_group
            sizes[current] -= 1
            sizes[best_group] += 1
            moved += 1
    step(f"sweep {sweep}: {moved} moved, {backward_endpoints()} endpoints behind, cost {total_cost()}, groups {[sizes[g] for g in range(group_count)]}")
    if moved == 0:
        break

# Level the groups exactly, each time moving the flip-flop that costs least
# from a group over its target to one under it.
while any(sizes[g] != targets[g] for g in range(group_count)):
    over = [g for g in range(group_count) if sizes[g] > targets[g]]
    under = [g for g in range(group_count) if sizes[g] < targets[g]]
    candidates = []
    for name in movable:
        current = group_of_pin[(name, "CLK")]
        if current not in over:
            continue
        for new_group in under:
            candidates.append((move_delta(name, new_group), abs(new_group - current), name, new_group))
    if not candidates:
        fail(f"no movable flip-flop can level groups {[sizes[g] for g in range(group_count)]}")
    candidates.sort()
    # Take few moves between new estimates, since each changes its
    # neighbours' costs.
    budget = min(25, min(sizes[g] - targets[g] for g in over), min(targets[g] - sizes[g] for g in under))
    taken = set()
    for delta, distance, name, new_group in candidates:
        if budget == 0:
            break
        if name in taken:
            continue
        current = group_of_pin[(name, "CLK")]
        if sizes[current] <= targets[current] or sizes[new_group] >= targets[new_group]:
            continue
        group_of_pin[(name, "CLK")] = new_group
        sizes[current] -= 1
        sizes[new_group] += 1
        taken.add(name)
        budget -= 1
step(f"levelled: groups {[sizes[g] for g in range(group_count)]}, {backward_endpoints()} endpoints behind, cost {total_cost()}")

# Swap pairs between two groups while a pair lowers the sum, which keeps
# the groups level.
for sweep in range(4):
    swapped = 0
    for first in range(group_count):
        for second in range(first + 1, group_count):
            outgoing = sorted((move_delta(name, second), name) for name in movable if group_of_pin[(name, "CLK")] == first)
            incoming = sorted((move_delta(name, first), name) for name in movable if group_of_pin[(name, "CLK")] == second)
            for (gain_out, name_out), (gain_in, name_in) in zip(outgoing, incoming):
                if gain_out + gain_in >= 0:
                    break
                delta = move_delta(name_out, second)
                group_of_pin[(name_out, "CLK")] = second
                delta += move_delta(name_in, first)
                if delta < 0:
                    group_of_pin[(name_in, "CLK")] = first
                    swapped += 1
                else:
                    group_of_pin[(name_out, "CLK")] = first
    step(f"swap sweep {sweep}: {swapped} pairs, {backward_endpoints()} endpoints behind, cost {total_cost()}")
    if swapped == 0:
        break

end_cost = total_cost()
end_endpoints = backward_endpoints()
step(f"after: {end_endpoints} endpoints behind a later group ({steps_histogram()} steps), cost {end_cost}")

# write the flip-flops whose group changed
original = {}
for line in open(sinks_file):
    fields = line.split()
    if len(fields) == 4 and fields[1] == "CLK":
        original[fields[0]] = int(fields[2])
changed = [(name, original[name], group_of_pin[(name, "CLK")]) for name in movable if group_of_pin[(name, "CLK")] != original[name]]
with open(moves_file, "w") as out:
    out.write(f"# {len(changed)} moves, backward endpoints {start_endpoints} to {end_endpoints} ({steps_histogram()} steps), cost {start_cost} to {end_cost}\n")
    for name, old, new in changed:
        out.write(f"{name} {old} {new}\n")
step(f"{len(changed)} flip-flops change group")
