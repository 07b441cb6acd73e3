#!/usr/bin/env python3
# Reference model of hornshark-fca. The bench's expected results are made with
#   python3 model/fca_ref.py --write tests/cases
# and the model checks itself with
#   python3 model/fca_ref.py --selftest

import argparse
import os
import random
import re
import sys

SITES = 16
BANKS = 8
RING_SLOTS = 2048
DRAIN_LOW_MARK = 32
COUNT_MAX = 0xFFFF
BLOCK_ID = 0x46430001
GENERATOR = "python3 model/fca_ref.py --write tests/cases"


# record format

def pack_record(time, vector, site, mask):
    return ((time & 0xFFFFFFFF) << 32) | ((vector & 0xFFFFFF) << 8) | ((site & 0xF) << 4) | (mask & 0xF)


def unpack_record(record):
    return (record >> 32) & 0xFFFFFFFF, (record >> 8) & 0xFFFFFF, (record >> 4) & 0xF, record & 0xF


def to_gray(value):
    return (value ^ (value >> 1)) & 0xFFFFFFFF


def from_gray(gray):
    value = 0
    while gray:
        value ^= gray
        gray >>= 1
    return value & 0xFFFFFFFF


# register map

ADDR_ID = 0x00
ADDR_STOP = 0x01
ADDR_CLEAR = 0x02
ADDR_LEVEL = 0x03
ADDR_QUOTA = 0x10
ADDR_COUNT = 0x20
ADDR_LOST = 0x30


def register_reset_value(address):
    return BLOCK_ID if address == ADDR_ID else 0


def register_write_mask(address):
    """Bits that a write stores and a later read returns."""
    if ADDR_QUOTA <= address < ADDR_QUOTA + SITES:
        return 0xFFFF
    return 0


class Site:
    """Ingress FIFO as capture cycles, oldest first; grants take the head entries in order."""

    def __init__(self, number, depth):
        self.number = number
        self.depth = depth
        self.fifo = []
        self.granted = 0
        self.quota = 0
        self.count = 0
        self.lost = 0
        self.stop = False

    def ungranted(self):
        return len(self.fifo) - self.granted


class Capture:
    """Ingress, epoch queue and grant, one clk_cap edge per step.

    step(e) models edge e: register writes first, then the pops of the grants
    made in cycle e-2, then the fails sampled at edge e-1, then the grant of
    cycle e. level_high(e) says whether the drain FIFO holds DRAIN_LOW_MARK
    records or more in cycle e, which the specification leaves to the drain.
    """

    def __init__(self, depth, level_high=None, two_epochs=True, drained=None, pointer=0):
        self.depth = depth
        self.sites = [Site(s, depth) for s in range(SITES)]
        self.epochs = []
        self.pointer = pointer
        self.two_epochs = two_epochs
        self.level_high = level_high or (lambda edge: False)
        self.drained = drained or (lambda edge, written: 0)
        self.write_count = 0
        self.pops = {}
        self.sequence = []
        self.grants_per_cycle = []
        self.edge = 0

    # registers

    def write_register(self, address, data):
        if ADDR_QUOTA <= address < ADDR_QUOTA + SITES:
            self.sites[address - ADDR_QUOTA].quota = data & 0xFFFF
        elif address == ADDR_CLEAR:
            for site in self.sites:
                if (data >> site.number) & 1:
                    site.count = 0
                    site.lost = 0
                    site.stop = False

    def read_register(self, address):
        if address == ADDR_ID:
            return BLOCK_ID
        if address == ADDR_STOP:
            return sum(1 << s.number for s in self.sites if s.stop)
        if address == ADDR_LEVEL:
            return (self.write_count - self.drained(self.edge, self.write_count)) & 0xFFF
        if ADDR_QUOTA <= address < ADDR_QUOTA + SITES:
            return self.sites[address - ADDR_QUOTA].quota
        if ADDR_COUNT <= address < ADDR_COUNT + SITES:
            return self.sites[address - ADDR_COUNT].count
        if ADDR_LOST <= address < ADDR_LOST + SITES:
            return self.sites[address - ADDR_LOST].lost
        return 0

    # one edge

    def step(self, sampled, next_sampled, writes=()):
        self.edge += 1
        edge = self.edge

        for address, data in writes:
            self.write_register(address, data)

        for s in self.pops.pop(edge, ()):
            site = self.sites[s]
            assert site.granted > 0, "pop of an ungranted record"
            site.fifo.pop(0)
            site.granted -= 1

        written = 0
        for site in self.sites:
            if not (sampled >> site.number) & 1 or site.stop:
                continue
            site.count = min(site.count + 1, COUNT_MAX)
            if len(site.fifo) < self.depth:
                site.fifo.append(edge - 1)
                written |= 1 << site.number
            else:
                site.lost = min(site.lost + 1, COUNT_MAX)
            if site.quota and site.count >= site.quota:
                site.stop = True
        if written:
            self.epochs.append({"cycle": edge - 1, "remaining": written})
        assert len(self.epochs) <= SITES * self.depth, "epoch queue overflow"

        self.grant(edge, next_sampled)
        return written

    def at_risk(self, next_sampled):
        risk = 0
        for site in self.sites:
            arriving = 1 if ((next_sampled >> site.number) & 1 and not site.stop) else 0
            if site.ungranted() + arriving >= self.depth:
                risk |= 1 << site.number
        return risk

    def grant(self, cycle, next_sampled):
        risk = self.at_risk(next_sampled)
        cap = 8 if (risk or self.level_high(cycle)) else 7
        free = RING_SLOTS - (self.write_count - self.drained(cycle, self.write_count))
        budget = min(8, free, cap)
        granted = 0
        order = []
        served = self.epochs[:2] if self.two_epochs else self.epochs[:1]

        # The pointer is a register: both epochs are scanned from its value at the
        # start of the cycle, and only grants from the oldest epoch move it.
        start = self.pointer
        for index, epoch in enumerate(served):
            if index == 1 and epoch_open(served[0]):
                break
            last = None
            for offset in range(SITES):
                if budget == 0:
                    break
                s = (start + offset) % SITES
                if not (epoch["remaining"] >> s) & 1 or (granted >> s) & 1:
                    continue
                epoch["remaining"] &= ~(1 << s)
                granted |= 1 << s
                budget -= 1
                last = s
                order.append((epoch["cycle"], s))
            if last is not None and index == 0:
                self.pointer = (last + 1) % SITES
        while self.epochs and not self.epochs[0]["remaining"]:
            self.epochs.pop(0)

        for capture_cycle, s in order:
            site = self.sites[s]
            assert site.fifo[site.granted] == capture_cycle, "grant out of capture order"
            site.granted += 1
        if order:
            self.pops.setdefault(cycle + 2, []).extend(s for _, s in order)
        self.sequence.extend(order)
        self.write_count += len(order)
        self.grants_per_cycle.append((len(order), cap, risk))

    def idle(self):
        return not self.epochs and not self.pops and all(not s.fifo for s in self.sites)


def epoch_open(epoch):
    return epoch["remaining"] != 0


def run_pattern(pattern, depth, level_high=None, two_epochs=True, limit_ring=True, pointer=0):
    """Offer pattern[i] as the fails decided at edge i+1 and run until idle."""
    model = Capture(depth, level_high, two_epochs, pointer=pointer)
    padded = list(pattern) + [0, 0]
    index = 0
    while index < len(pattern) + 2 or not model.idle():
        sampled = padded[index] if index < len(padded) else 0
        following = padded[index + 1] if index + 1 < len(padded) else 0
        model.step(sampled, following)
        index += 1
        if limit_ring:
            assert model.write_count <= RING_SLOTS - BANKS, "pattern reaches a full ring"
        assert index < len(pattern) + 64 * depth + 200, "model does not go idle"
    return model


# Variants for what the specification leaves open: the drain FIFO level that sets the
# cap, and the round-robin pointer that earlier traffic left when a burst starts.

def switch_at(edge):
    return lambda c: c >= edge


def toggles_at(edges):
    return lambda c: sum(1 for x in edges if x <= c) % 2 == 1


def variants(cycles, seed):
    found = []
    for pointer in range(SITES):
        found.append((False, pointer, None))
        found.append((True, pointer, None))
    step = max(1, cycles // 150)
    generator = random.Random(seed)
    for switch in range(0, cycles + 8, step):
        found.append(("switch", generator.randrange(SITES), switch))
    for _ in range(24):
        edges = sorted(generator.sample(range(cycles + 16), 6))
        found.append(("toggle", generator.randrange(SITES), edges))
    return found


def run_variant(arguments):
    pattern, depth, (kind, pointer, detail) = arguments
    if kind == "switch":
        schedule = switch_at(detail)
    elif kind == "toggle":
        schedule = toggles_at(detail)
    else:
        schedule = (lambda c: True) if kind else (lambda c: False)
    model = run_pattern(pattern, depth, schedule, pointer=pointer)
    return [s.lost for s in model.sites]


def loss_bounds(pattern, depth, seed=1, workers=4):
    jobs = [(pattern, depth, v) for v in variants(len(pattern), seed)]
    if workers > 1:
        import multiprocessing
        with multiprocessing.Pool(workers) as pool:
            results = pool.map(run_variant, jobs)
    else:
        results = [run_variant(job) for job in jobs]
    per_site = [[min(r[s] for r in results), max(r[s] for r in results)] for s in range(SITES)]
    totals = [sum(r) for r in results]
    return per_site, [min(totals), max(totals)]


# burst patterns

def sites_mask(sites):
    mask = 0
    for s in sites:
        mask |= 1 << s
    return mask


SPREAD = [3, 12, 7, 0, 9, 15, 5, 10, 1, 14, 6, 11, 2, 13, 4, 8]


def every_vector(sites, cycles):
    return [sites_mask(sites)] * cycles


def periodic(sites, on, period, repeats):
    mask = sites_mask(sites)
    return [mask if (i % period) < on else 0 for i in range(period * repeats)]


# A lone grant to site 15 sets the pointer to 0 whatever traffic came before, and
# the idle vectors after it must leave the pointer there, so the losses of the
# burst that follows are exact per site.
def pointer_then(sites, idle, cycles):
    return [1 << 15] + [0] * idle + every_vector(sites, cycles)


# Short sequences that queue four epochs and then finish two of them in one
# cycle, for every pointer start and cap. They were found by a random search of
# this model and are kept as they were found.
BACKLOG_SEQUENCES = [
    "ffff da81 ffff 30bd 0840 ffff ffff 2e75 4cd4 36fc",
    "4008 ffff 82b7 ffff 0040 ffff ffff ffff ff61 0820 8100 00a0",
    "0010 0001 fca4 ffff 8001 ffff ffff ffff d70c 43a5 1002 2002",
    "0100 ffff ffff 4d5f 0208 ffff ffff 0afe b1b4 ffff",
    "8000 ffff 8bab 1800 ffff ed5c 0280 0361 ffff 0420",
    "0100 ffff 4040 ffff 72a7 0808 ffff ffff ffff ffff ffff 2200",
]


def backlog_sequences(idle):
    pattern = []
    for sequence in BACKLOG_SEQUENCES:
        pattern += [int(word, 16) for word in sequence.split()] + [0] * idle
    return pattern


FLAG_NO_IDLE = 1


def case_sets():
    small = []
    for k in (5, 6, 7, 8):
        flags = FLAG_NO_IDLE if k < 8 else 0
        small.append((f"k{k}: {k} sites on every vector", every_vector(SPREAD[:k], 150), flags))

    large = [
        ("sites 0 to 8 on two of every three vectors", periodic(range(9), 2, 3, 40), 0),
        ("12 sites on two of every three vectors", periodic(SPREAD[:12], 2, 3, 30), 0),
        ("15 sites on two of every three vectors", periodic(SPREAD[:15], 2, 3, 30), 0),
        ("16 sites on two consecutive vectors", periodic(range(16), 2, 2, 1), 0),
        ("16 sites on two of every three vectors", periodic(range(16), 2, 3, 20), 0),
        ("12 sites on three of every four vectors", periodic(SPREAD[:12], 3, 4, 25), 0),
        ("9 sites on every vector", every_vector(SPREAD[:9], 100), 0),
        ("16 sites on every vector", every_vector(range(16), 50), 0),
        ("site 15 alone, six idle vectors, then 9 sites on every vector", pointer_then(SPREAD[:9], 6, 100), 0),
        ("four epochs queued, then two finished in one cycle", backlog_sequences(5), 0),
    ]

    single = [("site 5 on every vector for 1000 cycles", every_vector([5], 1000), 0)]

    # At most four sites a cycle and fewer records than the ring holds, so no
    # drain timing can lose one.
    generator = random.Random(11)
    light = []
    for _ in range(3000):
        if generator.random() < 0.75:
            light.append(0)
        else:
            light.append(sites_mask(generator.sample(range(SITES), generator.randint(1, 4))))
    ready = [("up to four sites on a quarter of the vectors", light, 0)]
    return {"bursts_small": small, "bursts_large": large, "single_site": single, "ready_random": ready}


def write_cases(folder, depth):
    os.makedirs(folder, exist_ok=True)
    for name, cases in case_sets().items():
        lines = [f"// generated by {GENERATOR}; do not edit",
                 f"// expected ingress losses at INGRESS_DEPTH {depth}, bounded over cap schedules and pointer starts",
                 f"{depth:08x}",
                 f"{len(cases):08x}"]
        for title, pattern, flags in cases:
            per_site, total = loss_bounds(pattern, depth)
            offered = [sum((m >> s) & 1 for m in pattern) for s in range(SITES)]
            lines.append(f"// {title}: offered {sum(offered)}, lost {total[0]} to {total[1]}")
            lines.append(f"{len(pattern):08x} {flags:08x}")
            lines.extend(f"{m:04x}" for m in pattern)
            lines.append(" ".join(f"{low:04x}" for low, _ in per_site))
            lines.append(" ".join(f"{high:04x}" for _, high in per_site))
            lines.append(f"{total[0]:04x} {total[1]:04x}")
        with open(os.path.join(folder, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    lines = [f"// generated by {GENERATOR}; do not edit",
             "// per address: value after reset, bits that a write stores"]
    for address in range(256):
        lines.append(f"{register_reset_value(address):08x} {register_write_mask(address):08x}")
    with open(os.path.join(folder, "registers.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report(depth):
    for name, cases in case_sets().items():
        print(name)
        for title, pattern, _ in cases:
            per_site, total = loss_bounds(pattern, depth)
            exact = all(low == high for low, high in per_site)
            offered = sum(bin(m).count("1") for m in pattern)
            print(f"  {title:48s} offered {offered:5d}  lost {total[0]:4d} to {total[1]:4d}"
                  f"  per site {'exact' if exact else 'bounded'}")


# self-test

def selftest():
    checks = []

    def expect(name, value, wanted):
        checks.append((name, value == wanted, value, wanted))

    def lost_total(model):
        return sum(s.lost for s in model.sites)

    expect("one site, depth 2, 1000 vectors", lost_total(run_pattern(every_vector([5], 1000), 2)), 0)
    expect("one site, depth 1, 100 vectors", lost_total(run_pattern(every_vector([5], 100), 1)), 50)
    expect("16 sites twice, depth 2", lost_total(run_pattern(periodic(range(16), 2, 2, 1), 2)), 0)
    expect("16 sites twice, depth 1", lost_total(run_pattern(periodic(range(16), 2, 2, 1), 1)), 16)
    expect("sites 0-8 two of three, depth 2", lost_total(run_pattern(periodic(range(9), 2, 3, 40), 2)), 0)
    oldest_only = lost_total(run_pattern(periodic(range(9), 2, 3, 40), 2, two_epochs=False))
    expect("sites 0-8 two of three, oldest epoch only, loses", oldest_only > 0, True)
    for k in (5, 6, 7, 8):
        expect(f"{k} sites every vector, depth 2", lost_total(run_pattern(every_vector(range(k), 150), 2)), 0)

    generator = random.Random(7)
    pattern = [generator.getrandbits(16) & generator.getrandbits(16) for _ in range(400)]
    model = run_pattern(pattern, 2, lambda c: c % 50 > 20)
    cycles = [c for c, _ in model.sequence]
    expect("records leave in capture order", cycles == sorted(cycles), True)
    expect("at most eight grants a cycle", max(g for g, _, _ in model.grants_per_cycle), 8)
    expect("seven unless at risk or above the mark",
           all(g <= 7 or cap == 8 for g, cap, _ in model.grants_per_cycle), True)
    offered = [sum((m >> s) & 1 for m in pattern) for s in range(SITES)]
    delivered = [sum(1 for _, x in model.sequence if x == s) for s in range(SITES)]
    expect("offered = granted + lost", [d + s.lost for d, s in zip(delivered, model.sites)], offered)

    quota = Capture(2)
    quota.write_register(ADDR_QUOTA + 2, 3)
    for _ in range(6):
        quota.step(0b100, 0b100)
    expect("quota 3 stops after three fails", (quota.sites[2].count, quota.sites[2].stop), (3, True))
    quota.step(0b100, 0b100, writes=[(ADDR_CLEAR, 0b100)])
    expect("clear meeting a fail counts that fail", quota.sites[2].count, 1)
    quota.step(0b100, 0b100, writes=[(ADDR_QUOTA + 2, 1)])
    expect("quota below the count stops at once", (quota.sites[2].count, quota.sites[2].stop), (2, True))

    expect("record round trip", unpack_record(pack_record(0x89ABCDEF, 0x123456, 9, 0xA)),
           (0x89ABCDEF, 0x123456, 9, 0xA))
    expect("Gray round trip", all(from_gray(to_gray(v)) == v for v in (0, 1, 2, 0x7FFFFFFF, 0xFFFFFFFF)), True)
    expect("ID after reset", register_reset_value(ADDR_ID), BLOCK_ID)

    # A wrong expectation must be reported, or the checks above prove nothing.
    planted = run_pattern(every_vector([5], 100), 2)
    planted_check = ("planted: one site, depth 2, loses one", lost_total(planted) == 1, lost_total(planted), 1)

    failures = 0
    for name, passed, value, wanted in checks:
        print(f"{'ok  ' if passed else 'FAIL'} {name}: got {value}, expected {wanted}")
        failures += 0 if passed else 1
    name, passed, value, wanted = planted_check
    print(f"{'caught' if not passed else 'MISSED'} {name}: got {value}, expected {wanted}")
    if passed:
        failures += 1
    print("SELFTEST PASS" if failures == 0 else f"SELFTEST FAIL ({failures})")
    return 0 if failures == 0 else 1


def package_depth():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "fca_pkg.sv")
    try:
        with open(path) as handle:
            found = re.search(r"INGRESS_DEPTH\s*=\s*(\d+)", handle.read())
            if found:
                return int(found.group(1))
    except OSError:
        pass
    return 2


def main():
    parser = argparse.ArgumentParser(description="hornshark-fca reference model")
    parser.add_argument("--write", metavar="FOLDER", help="write the bench's expected results")
    parser.add_argument("--depth", type=int, default=None, help="INGRESS_DEPTH, default from rtl/fca_pkg.sv")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--report", action="store_true", help="print the burst losses")
    args = parser.parse_args()
    depth = args.depth or package_depth()
    if args.selftest:
        return selftest()
    if args.write:
        write_cases(args.write, depth)
    if args.report or not args.write:
        report(depth)
    return 0


if __name__ == "__main__":
    sys.exit(main())
