#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cycle_model.py: core-cycle model of ingress and egress arbitration
# ----------------------------------------------------------------------------
import argparse
import random
import sys
import time
from collections import deque

from nr_reference import QUEUE_CAP, QUEUE_RESERVE, RELEASE_DELAY, DomainQueues, arrival_wait

# ----------------------------------------------------------------------------
# Sizes and clocks
# ----------------------------------------------------------------------------
PORTS = 8
DOMAINS = 8
IG_DEPTH = 6
FIFO_DEPTH = 16
FRAME_LENGTH = 256

CORE_PERIOD = 941.0
TX_PERIOD = 1280.0
RX_PERIOD = 1280.0
SYNC_STAGES = 3

# pipeline delays in core cycles
IG_ARRIVAL = 2          # rx FIFO read to top buffer write
IG_CREDIT_RETURN = 3    # pop to usable partition credit
EG_DELIVERY = 5         # read grant to transmit FIFO write
EG_CREDIT_RETURN = 3    # read seen at the partition to usable top credit

WORD_GBPS = 64 * 1.0625 * PORTS


# ----------------------------------------------------------------------------
# Elastic FIFO with pointer synchronizers
# ----------------------------------------------------------------------------
class ElasticFifo:

    def __init__(self, depth, write_period, read_period):
        self.depth = depth
        self.entries = deque()
        self.unseen_reads = deque()
        self.write_window = (SYNC_STAGES - 1) * write_period
        self.read_window = (SYNC_STAGES - 1) * read_period

    def writer_full(self, now):
        while self.unseen_reads and self.unseen_reads[0] < now - self.write_window:
            self.unseen_reads.popleft()
        return len(self.entries) + len(self.unseen_reads) >= self.depth

    def write(self, now, payload):
        self.entries.append((now, payload))

    def reader_ready(self, now):
        return bool(self.entries) and self.entries[0][0] < now - self.read_window

    def read(self, now):
        self.unseen_reads.append(now)
        return self.entries.popleft()[1]

    def take_seen_reads(self, now):
        count = 0
        while self.unseen_reads and self.unseen_reads[0] < now - self.write_window:
            self.unseen_reads.popleft()
            count += 1
        return count


# ----------------------------------------------------------------------------
# Traffic of the link partners
# ----------------------------------------------------------------------------
class Traffic:
    """Returns (domain, output port) or None for an idle slot, per line slot k."""

    def __init__(self, kind, link, ppm, rng, idle_interval=4096, margin=False, ports=tuple(range(PORTS))):
        self.kind = kind
        self.ports = ports
        self.link = link
        self.rng = rng
        self.fast = ppm > 0
        self.idle_interval = idle_interval
        self.margin = margin
        self.idle_due = 0
        self.idles = 0

    def slot(self, k):
        link = self.link
        if self.kind == "fast":
            return self.fast_slot(k)
        if self.fast and k % self.idle_interval == self.idle_interval - 1:
            return None
        if self.kind == "random":
            return self.rng.randrange(DOMAINS), self.rng.randrange(PORTS)
        domain = (k + link) % DOMAINS
        if self.kind == "burst":
            return domain, self.ports[(k // DOMAINS // 4) % len(self.ports)]
        return domain, (k // DOMAINS + link) % PORTS

    def fast_slot(self, k):
        domain = (k + self.link) % DOMAINS
        if self.link == 0:
            port = 0
        else:
            port = 1 + (k // DOMAINS + self.link) % (PORTS - 1)
        if self.fast and k % self.idle_interval == self.idle_interval - 1:
            self.idle_due += 1
        if self.idle_due:
            victim = self.idles % DOMAINS if self.margin else DOMAINS - 1
            if domain == victim:
                self.idle_due -= 1
                self.idles += 1
                return None
        return domain, port


class LimitTraffic:
    """Line word n of link p carries the k-th word for port q = (n + p) mod 8, in the domain of slot
    (8k + p) mod (SCHED_LEN + 1) of table q, so the links together offer each queue its slots. One word
    in 2,048 of each (link, queue) is an idle, which keeps the per-queue margin at +100 ppm."""

    def __init__(self, link, route):
        self.link = link
        self.route = route
        self.sent = {}

    def slot(self, n):
        port = (n + self.link) % PORTS
        table = self.route[port]
        enable, domain = table[(PORTS * (n // PORTS) + self.link) % len(table)]
        if not enable:
            return None
        count = self.sent.get((port, domain), 0) + 1
        self.sent[(port, domain)] = count
        if count % 2048 == 0:
            return None
        return domain, port


# ----------------------------------------------------------------------------
# Write grant of a domain
# ----------------------------------------------------------------------------
def write_winner(offers, reference, pointer, cycle):
    """offers: list of (port, stamp, arrival cycle). The oldest stamp wins, then the longest wait in the
    top's buffers, then the first port at or after the pointer."""
    return min(offers, key=lambda offer: (
        (offer[1] - reference) & 0xFFFF,
        -arrival_wait(cycle, offer[2]),
        (offer[0] - pointer) % PORTS))[0]


# ----------------------------------------------------------------------------
# Relay
# ----------------------------------------------------------------------------
class Relay:

    def __init__(self, traffic, route, ppms, rng, watch_queue=None, reserve=QUEUE_RESERVE, cap=QUEUE_CAP,
                 check_every=0, release_delay=None):
        self.traffic = traffic
        self.route = route
        self.rng = rng
        self.rx_period = [RX_PERIOD / (1 + ppm * 1e-6) for ppm in ppms]
        self.rx_next = [rng.uniform(0, period) for period in self.rx_period]
        self.rx_slot = [0] * PORTS
        self.tx_next = rng.uniform(0, TX_PERIOD)
        self.core_phase = rng.uniform(0, CORE_PERIOD)
        self.rx_fifo = [ElasticFifo(FIFO_DEPTH, self.rx_period[port], CORE_PERIOD) for port in range(PORTS)]
        self.tx_fifo = [ElasticFifo(FIFO_DEPTH, CORE_PERIOD, TX_PERIOD) for port in range(PORTS)]
        self.sequence = [0] * PORTS

        # ingress
        self.ig_credit = [IG_DEPTH] * PORTS
        self.ig_pipe = deque()
        self.credit_pipe = deque()
        self.buffer = [[] for _ in range(PORTS)]
        self.ig_owed = [0] * PORTS
        self.reference = [0x8000] * DOMAINS
        self.write_rr = [0] * DOMAINS
        if release_delay is None:
            release_delay = RELEASE_DELAY
        self.queues = [DomainQueues(reserve, cap, release_delay=release_delay) for _ in range(DOMAINS)]
        self.queue_drops = [[0] * PORTS for _ in range(DOMAINS)]
        self.check_every = check_every

        # egress
        self.eg_credit = [FIFO_DEPTH] * PORTS
        self.eg_pipe = deque()
        self.eg_credit_pipe = deque()
        self.owed = [0] * PORTS
        self.slot = [0] * PORTS
        self.waiting = [None] * PORTS
        self.read_rr = [0] * DOMAINS
        self.last_sent = {}
        self.watch_queue = watch_queue
        self.watch_peak = 0

        self.counters = dict.fromkeys(
            ("generated", "rx_drops", "ig_drops", "grants", "tx_data", "underruns", "reorders",
             "watch_in", "watch_out", "watch_drops", "tx_slots"), 0)

    # link partners
    def receive_edges(self, now):
        for port in range(PORTS):
            while self.rx_next[port] <= now:
                edge = self.rx_next[port]
                self.rx_next[port] += self.rx_period[port]
                slot = self.traffic[port].slot(self.rx_slot[port])
                stamp = int(edge / (DOMAINS * RX_PERIOD)) & 0xFFFF
                self.rx_slot[port] += 1
                if slot is None:
                    continue
                domain, target = slot
                self.counters["generated"] += 1
                fifo = self.rx_fifo[port]
                if fifo.writer_full(edge):
                    self.counters["rx_drops"] += 1
                    continue
                fifo.write(edge, (domain, target, stamp, port, self.sequence[port]))
                self.sequence[port] += 1

    # framers
    def transmit_edges(self, now):
        while self.tx_next <= now:
            edge = self.tx_next
            self.tx_next += TX_PERIOD
            for port in range(PORTS):
                fifo = self.tx_fifo[port]
                self.counters["tx_slots"] += 1
                if not fifo.reader_ready(edge):
                    self.counters["underruns"] += 1
                    continue
                slot = fifo.read(edge)
                if slot is None:
                    continue
                domain, target, stamp, link, sequence = slot
                self.counters["tx_data"] += 1
                key = (link, domain, port)
                if self.last_sent.get(key, -1) >= sequence:
                    self.counters["reorders"] += 1
                self.last_sent[key] = sequence

    def core_cycle(self, cycle, egress_on=True):
        now = self.core_phase + cycle * CORE_PERIOD
        self.receive_edges(now)
        self.transmit_edges(now)

        # returned credits
        while self.credit_pipe and self.credit_pipe[0][0] <= cycle:
            self.ig_credit[self.credit_pipe.popleft()[1]] += 1
        while self.eg_credit_pipe and self.eg_credit_pipe[0][0] <= cycle:
            self.eg_credit[self.eg_credit_pipe.popleft()[1]] += 1
        while self.eg_pipe and self.eg_pipe[0][0] <= cycle:
            _, port, slot = self.eg_pipe.popleft()
            self.tx_fifo[port].write(now, slot)
        while self.ig_pipe and self.ig_pipe[0][0] <= cycle:
            _, port, word = self.ig_pipe.popleft()
            self.buffer[port].append((word, cycle, None))
            assert len(self.buffer[port]) <= IG_DEPTH

        # egress credit from the transmit side
        for port in range(PORTS):
            fifo = self.tx_fifo[port]
            self.owed[port] += fifo.take_seen_reads(now)
            if self.owed[port]:
                self.owed[port] -= 1
                self.eg_credit_pipe.append((cycle + EG_CREDIT_RETURN, port))

        # egress requests and read grants
        requests = [[] for _ in range(DOMAINS)]
        if egress_on:
            for port in range(PORTS):
                if self.eg_credit[port] == 0:
                    continue
                if self.waiting[port] is None:
                    enable, domain = self.route[port][self.slot[port]]
                    self.slot[port] = (self.slot[port] + 1) % len(self.route[port])
                    if not enable or not self.queues[domain].visible(port):
                        self.eg_credit[port] -= 1
                        self.eg_pipe.append((cycle + EG_DELIVERY, port, None))
                        continue
                    self.waiting[port] = domain
                requests[self.waiting[port]].append(port)
        for domain in range(DOMAINS):
            if not requests[domain]:
                continue
            port = min(requests[domain], key=lambda p: (-self.eg_credit[p], (p - self.read_rr[domain]) % PORTS))
            self.read_rr[domain] = (port + 1) % PORTS
            word = self.queues[domain].read(port)
            if (domain, port) == self.watch_queue:
                self.counters["watch_out"] += 1
            self.eg_credit[port] -= 1
            self.waiting[port] = None
            self.eg_pipe.append((cycle + EG_DELIVERY, port, word))

        # ingress window: each port offers each domain its first word of that domain
        # among head and next, once the word has been compared in a window place
        writers = [[] for _ in range(DOMAINS)]
        leaving = [[] for _ in range(PORTS)]
        for port in range(PORTS):
            buffer = self.buffer[port]
            for index, entry in enumerate(buffer[:2]):
                if entry[2] is None:
                    buffer[index] = entry = (entry[0], entry[1], cycle)
            offered = set()
            for index, (word, _, compared) in enumerate(buffer[:2]):
                domain, target = word[0], word[1]
                if domain in offered:
                    continue
                offered.add(domain)
                if compared >= cycle:
                    continue
                if self.queues[domain].flags[target]:
                    writers[domain].append((port, index))
                elif index == 0:
                    leaving[port].append(index)
                    self.counters["ig_drops"] += 1
                    self.queue_drops[domain][target] += 1
                    if (domain, target) == self.watch_queue:
                        self.counters["watch_drops"] += 1
        for domain in range(DOMAINS):
            if not writers[domain]:
                continue
            offers = [(port, self.buffer[port][index][0][2], self.buffer[port][index][1])
                      for port, index in writers[domain]]
            port = write_winner(offers, self.reference[domain], self.write_rr[domain], cycle)
            index = dict(writers[domain])[port]
            self.write_rr[domain] = (port + 1) % PORTS
            word = self.buffer[port][index][0]
            leaving[port].append(index)
            self.reference[domain] = (word[2] - 0x8000) & 0xFFFF
            self.queues[domain].write(word[1], word)
            if (domain, word[1]) == self.watch_queue:
                self.counters["watch_in"] += 1
                self.watch_peak = max(self.watch_peak, self.queues[domain].length[word[1]])
            self.counters["grants"] += 1

        # one credit per word, at most one per cycle
        for port in range(PORTS):
            for index in sorted(leaving[port], reverse=True):
                del self.buffer[port][index]
            self.ig_owed[port] += len(leaving[port])
            if self.ig_owed[port]:
                self.ig_owed[port] -= 1
                self.credit_pipe.append((cycle + IG_CREDIT_RETURN, port))

        # partitions send words to the top under the ingress credit
        for port in range(PORTS):
            fifo = self.rx_fifo[port]
            if self.ig_credit[port] and fifo.reader_ready(now):
                self.ig_credit[port] -= 1
                self.ig_pipe.append((cycle + IG_ARRIVAL, port, fifo.read(now)))

        # queue state, admit flags and next-free registers at the edge
        for queues in self.queues:
            queues.edge()
        if self.check_every and cycle % self.check_every == 0:
            for queues in self.queues:
                queues.check()

    def queued(self):
        words = sum(sum(queues.length) for queues in self.queues)
        words += sum(1 for entry in self.eg_pipe if entry[2] is not None)
        words += sum(1 for fifo in self.tx_fifo for entry in fifo.entries if entry[1] is not None)
        return words


# ----------------------------------------------------------------------------
# Route tables
# ----------------------------------------------------------------------------
def rotated_tables():
    return [[(1, (slot + port) % DOMAINS) for slot in range(FRAME_LENGTH)] for port in range(PORTS)]


def block_tables():
    return [[(1, slot // 32) for slot in range(FRAME_LENGTH)] for _ in range(PORTS)]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run(relay, cycles, warm, drain=0):
    for cycle in range(warm):
        relay.core_cycle(cycle)
    start = dict(relay.counters)
    for cycle in range(warm, warm + cycles):
        relay.core_cycle(cycle)
    window = {key: relay.counters[key] - start[key] for key in start}
    if drain:
        for link in relay.traffic:
            link.slot = lambda k: None
        for cycle in range(warm + cycles, warm + cycles + drain):
            relay.core_cycle(cycle)
    return window


def report(name, figure, passed, details):
    verdict = "PASS" if passed else "FAIL"
    print(f"{name:<10} {figure:<48} {verdict}")
    for line in details:
        print(f"{'':<10} {line}")
    return passed


def scenario_scheduled(cycles, seed, reserve=QUEUE_RESERVE, cap=QUEUE_CAP):
    rng = random.Random(seed)
    ppms = [rng.uniform(-100, 100) for _ in range(PORTS)]
    traffic = [Traffic("scheduled", link, ppms[link], rng) for link in range(PORTS)]
    relay = Relay(traffic, rotated_tables(), ppms, rng, reserve=reserve, cap=cap)
    window = run(relay, cycles, warm=cycles // 10)
    grants = window["grants"] / PORTS / cycles
    drops = window["rx_drops"] + window["ig_drops"]
    passed = grants >= 0.735 and drops == 0 and window["reorders"] == 0
    return report("scheduled", f"{grants:.4f} grants per port per core cycle", passed, [
        f"bar: at least 0.735 and no drop; drops {drops}, underruns {window['underruns']}, "
        f"egress {window['tx_data'] * 64 / (cycles * CORE_PERIOD / 1000):.1f} Gb/s",
        "link offsets (ppm): " + " ".join(f"{ppm:+.0f}" for ppm in ppms)]), grants


def scenario_random(cycles, seed, reserve=QUEUE_RESERVE, cap=QUEUE_CAP):
    rng = random.Random(seed)
    ppms = [rng.uniform(-100, 100) for _ in range(PORTS)]
    traffic = [Traffic("random", link, ppms[link], rng) for link in range(PORTS)]
    relay = Relay(traffic, rotated_tables(), ppms, rng, reserve=reserve, cap=cap)
    window = run(relay, cycles, warm=cycles // 10)
    grants = window["grants"] / PORTS / cycles
    passed = 0.67 <= grants <= 0.71 and window["reorders"] == 0
    return report("random", f"{grants:.4f} words per port per core cycle ({grants * WORD_GBPS:.0f} Gb/s)", passed, [
        "bar: about 0.69 (0.67 to 0.71) with a window of two words per port, order kept; "
        f"rx drops {window['rx_drops']}, ingress drops {window['ig_drops']} of {window['generated']} words"]), grants


def scenario_blocks(cycles, seed, reserve=QUEUE_RESERVE, cap=QUEUE_CAP):
    rng = random.Random(seed)
    ppms = [rng.uniform(-100, 100) for _ in range(PORTS)]
    traffic = [Traffic("scheduled", link, ppms[link], rng) for link in range(PORTS)]
    relay = Relay(traffic, block_tables(), ppms, rng, reserve=reserve, cap=cap)
    window = run(relay, cycles, warm=100, drain=4000)
    lost = relay.counters["grants"] - relay.counters["tx_data"] - relay.queued()
    frames = window["tx_slots"] / PORTS / FRAME_LENGTH
    passed = lost == 0 and relay.counters["reorders"] == 0 and window["underruns"] > 0
    return report("blocks", f"{window['underruns'] / PORTS:.0f} underruns per port in {frames:.0f} frames", passed, [
        f"bar: underruns counted, no word lost or reordered after the write; lost {lost}, "
        f"reordered {relay.counters['reorders']}",
        "the queues of a domain fill outside its block, so most slots of the block need a read and collide; "
        f"ingress drops {window['ig_drops']} of {window['generated']} words, "
        f"egress {window['tx_data'] * 64 / (cycles * CORE_PERIOD / 1000):.1f} Gb/s"]), window["underruns"]


def peaks(relay):
    used = [queues.peak_used for queues in relay.queues]
    longest = max(max(queues.peak_length) for queues in relay.queues)
    return used, longest


def scenario_burst(cycles, seed, reserve=QUEUE_RESERVE, cap=QUEUE_CAP):
    rng = random.Random(seed)
    ppms = [rng.uniform(-100, 100) for _ in range(PORTS)]
    traffic = [Traffic("burst", link, ppms[link], rng) for link in range(PORTS)]
    relay = Relay(traffic, rotated_tables(), ppms, rng, reserve=reserve, cap=cap, check_every=101)
    window = run(relay, cycles, warm=cycles // 10, drain=4000)
    grants = window["grants"] / PORTS / cycles
    gbps = window["tx_data"] * 64 / (cycles * CORE_PERIOD / 1000)
    drops = relay.counters["rx_drops"] + relay.counters["ig_drops"]
    lost = relay.counters["generated"] - relay.counters["tx_data"] - drops - relay.queued()
    used, longest = peaks(relay)
    passed = grants >= 0.735 and drops == 0 and lost == 0 and relay.counters["reorders"] == 0
    return report("burst", f"egress {gbps:.1f} Gb/s, {drops} words dropped", passed, [
        f"bar: at least 0.735 grants per port per core cycle, no drop; {grants:.4f}, "
        f"ingress drops {relay.counters['ig_drops']}, rx drops {relay.counters['rx_drops']}, lost {lost}, "
        f"reordered {relay.counters['reorders']}",
        f"reserve {reserve}, cap {cap}: peak entries in use per domain " + " ".join(str(n) for n in used) +
        f", longest queue {longest}"]), (gbps, drops, used, longest)


def scenario_flood(cycles, seed, reserve=QUEUE_RESERVE, cap=QUEUE_CAP):
    # Link 0 runs fast with every idle on domain 7 and sends all its words to
    # port 0, so queue (d, 0) of each other domain grows. The offset is scaled
    # 128 times (12,800 ppm, one idle in 32) so that those queues reach the cap
    # early in the run. Links 1 to 7 send bursts of four words per output port
    # to ports 1 to 7, all at once.
    scale = 128
    rng = random.Random(seed)
    ppms = [100 * scale] + [rng.uniform(-100, 0) for _ in range(PORTS - 1)]
    traffic = [Traffic("fast", 0, ppms[0], rng, 4096 // scale)]
    traffic += [Traffic("burst", link, ppms[link], rng, ports=tuple(range(1, PORTS))) for link in range(1, PORTS)]
    relay = Relay(traffic, rotated_tables(), ppms, rng, reserve=reserve, cap=cap, check_every=101)
    run(relay, cycles, warm=cycles // 10, drain=4000)
    flooded = {(domain, 0) for domain in range(DOMAINS - 1)}
    flooded_drops = sum(relay.queue_drops[d][p] for d, p in flooded)
    other_drops = sum(relay.queue_drops[d][p] for d in range(DOMAINS) for p in range(PORTS)) - flooded_drops
    flooded_peak = [relay.queues[d].peak_length[p] for d, p in sorted(flooded)]
    other_peak = max(relay.queues[d].peak_length[p] for d in range(DOMAINS) for p in range(PORTS)
                     if (d, p) not in flooded)
    lost = (relay.counters["generated"] - relay.counters["tx_data"] - relay.counters["ig_drops"]
            - relay.counters["rx_drops"] - relay.queued())
    used, _ = peaks(relay)
    passed = (min(flooded_peak) >= cap - 1 and max(flooded_peak) <= cap and flooded_drops > 0 and other_drops == 0
              and relay.counters["rx_drops"] == 0 and lost == 0 and relay.counters["reorders"] == 0)
    return report("flood", f"flooded queues stop at {max(flooded_peak)}, {flooded_drops} words dropped", passed, [
        f"bar: flooded queues (d, 0) stop at the cap or one below, no other drop, every drop counted; other queues' drops "
        f"{other_drops}, rx drops {relay.counters['rx_drops']}, lost {lost}, reordered {relay.counters['reorders']}",
        f"reserve {reserve}, cap {cap}: flooded peaks " + " ".join(str(n) for n in flooded_peak) +
        f", longest other queue {other_peak}, peak entries in use per domain " + " ".join(str(n) for n in used)]), \
        (flooded_drops, other_drops, flooded_peak, used)


def fast_run(cycles, seed, ppm, idle_interval, margin, reserve, cap):
    rng = random.Random(seed)
    ppms = [ppm] + [rng.uniform(-100, 0) for _ in range(PORTS - 1)]
    traffic = [Traffic("fast", link, ppms[link], rng, idle_interval, margin) for link in range(PORTS)]
    relay = Relay(traffic, rotated_tables(), ppms, rng, watch_queue=(0, 0), reserve=reserve, cap=cap)
    window = run(relay, cycles, warm=cycles // 10)
    seconds = cycles * CORE_PERIOD * 1e-12
    growth = (window["watch_in"] + window["watch_drops"] - window["watch_out"]) / seconds
    return growth, window["ig_drops"] + window["rx_drops"], relay.watch_peak


def scenario_fast(cycles, seed, reserve=QUEUE_RESERVE, cap=QUEUE_CAP):
    # The offset is scaled 20 times (2000 ppm, one idle in 205) so that the growth
    # shows above the queue's own jitter within a short run.
    scale = 20
    growth, drops, _ = fast_run(cycles, seed, 100 * scale, 4096 // scale, False, reserve, cap)
    _, kept_drops, kept_peak = fast_run(cycles, seed, 100 * scale, 4096 // scale, True, reserve, cap)
    _, nominal_drops, _ = fast_run(cycles, seed, 100, 4096, True, reserve, cap)
    expected = 1e-4 / DOMAINS / (TX_PERIOD * 1e-12)
    passed = growth > 0 and kept_drops == 0 and nominal_drops == 0
    return report("fast", f"queue (0,0) grows {growth / scale:.0f} words/s at +100 ppm", passed, [
        f"idles always on domain 7: {growth:.0f} words/s at {100 * scale} ppm, scaled {growth / scale:.0f} "
        f"(expected {expected:.0f}), {cap} entries fill in {cap * scale / growth * 1e3:.1f} ms; drops {drops}",
        f"idles spread over domains (per-queue margin kept): queue (0,0) peaks at {kept_peak} words at "
        f"{100 * scale} ppm, drops {kept_drops}; at 100 ppm drops {nominal_drops}"]), growth


# Tables at the domain limit of the specification, section 9.2, one string per port
LIMIT_EGRESS_TABLES = [
    "4605..1403..64.0...5406..34.07.2", "0463.2.0715.603.24.105.67302..15",
    "02.465103...2047.13.05.24.01.3.7", ".12430571.6.021...04.1572061...0",
    "703...160.47.302.16.40753..016.4", "75234065..43025..4035.642053.410",
    "623.40513270..34620.735.0243..07", "130.42.3.04123.064253104723.04.2"]
LIMIT_INGRESS_TABLES = [
    "44.4.4244645414.4424.4640", "66.6766.6766.676626766167", "30232432.32532023423.23.2",
    "............6............", "303.303.3031303.33036303.", "36267604616.636.4606.6.64",
    "522422.224226224222.22422", "7.7727747077577477.771747"]


def parse_tables(rows):
    return [[(0, 0) if entry == "." else (1, int(entry)) for entry in row] for row in rows]


def prefill(relay, route):
    """Fill each queue with slots with 4 + 12 x its share of the table, before the egress starts."""
    for port in range(PORTS):
        table = route[port]
        for domain in range(DOMAINS):
            slots = sum(1 for enable, entry in table if enable and entry == domain)
            if not slots:
                continue
            for index in range(4 + -(-12 * slots // len(table))):
                queues = relay.queues[domain]
                while not (queues.flags[port] and queues.next_free is not None):
                    for each in relay.queues:
                        each.edge()
                queues.write(port, (domain, port, 0, PORTS, index))
                for each in relay.queues:
                    each.edge()


def limit_run(rows, seed, depth, window, warm_tx=500):
    """Egress and traffic start together after the prefill; counts over window tx_clk cycles."""
    global FIFO_DEPTH
    saved, FIFO_DEPTH = FIFO_DEPTH, depth
    rng = random.Random(seed)
    ppms = [rng.uniform(-100, 100) for _ in range(PORTS)]
    route = parse_tables(rows)
    relay = Relay([LimitTraffic(link, route) for link in range(PORTS)], route, ppms, rng)
    FIFO_DEPTH = saved
    prefill(relay, route)
    start_cycle = relay.queues[0].cycle
    shift = start_cycle * CORE_PERIOD
    relay.rx_next = [edge + shift for edge in relay.rx_next]
    relay.tx_next += shift
    warm = int(warm_tx * TX_PERIOD / CORE_PERIOD)
    cycles = int(window * TX_PERIOD / CORE_PERIOD)
    for cycle in range(start_cycle, start_cycle + warm):
        relay.core_cycle(cycle)
    start = dict(relay.counters)
    for cycle in range(start_cycle + warm, start_cycle + warm + cycles):
        relay.core_cycle(cycle)
    window_counts = {key: relay.counters[key] - start[key] for key in start}
    return window_counts["underruns"], relay.counters["rx_drops"], relay.counters["ig_drops"]


def limit_scenario(name, rows, cycles, seed):
    window = int(cycles * CORE_PERIOD / TX_PERIOD)
    results = {depth: [limit_run(rows, seed + set_index, depth, window) for set_index in range(4)]
               for depth in (16, 24)}
    worst = max(max(sum(counts) for counts in runs) for runs in results.values())
    lines = [f"FIFO_DEPTH {depth}: " + ", ".join(f"{u}/{r}/{i}" for u, r, i in runs) +
             " (underruns in the window / rx drops / ingress drops, four link phase sets)"
             for depth, runs in results.items()]
    return report(name, f"{worst} underruns and drops at most", worst == 0,
                  ["bar: no underrun after the first 500 tx_clk cycles and no drop"] + lines), results


def scenario_limit_egress(cycles, seed, reserve=QUEUE_RESERVE, cap=QUEUE_CAP):
    return limit_scenario("limit_egr", LIMIT_EGRESS_TABLES, cycles, seed)


def scenario_limit_ingress(cycles, seed, reserve=QUEUE_RESERVE, cap=QUEUE_CAP):
    return limit_scenario("limit_ing", LIMIT_INGRESS_TABLES, cycles, seed)


SCENARIOS = {
    "scheduled": (scenario_scheduled, 150000),
    "random": (scenario_random, 60000),
    "blocks": (scenario_blocks, 60000),
    "burst": (scenario_burst, 60000),
    "fast": (scenario_fast, 120000),
    "flood": (scenario_flood, 80000),
    "limit_egress": (scenario_limit_egress, 32000),
    "limit_ingress": (scenario_limit_ingress, 32000),
}


def main():
    global RELEASE_DELAY
    parser = argparse.ArgumentParser(description="Core-cycle model of the relay arbiters")
    parser.add_argument("--scenario", choices=list(SCENARIOS) + ["all"], default="all")
    parser.add_argument("--cycles", type=int, default=0, help="measured core cycles (0: scenario default)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reserve", type=int, default=QUEUE_RESERVE, help="entries reserved per queue")
    parser.add_argument("--cap", type=int, default=QUEUE_CAP, help="largest length of a queue")
    parser.add_argument("--release-delay", type=int, choices=(0, 1), default=RELEASE_DELAY,
                        help="cycles a read entry waits before it joins the free map")
    arguments = parser.parse_args()
    RELEASE_DELAY = arguments.release_delay
    names = list(SCENARIOS) if arguments.scenario == "all" else [arguments.scenario]
    passed = True
    for name in names:
        function, default_cycles = SCENARIOS[name]
        started = time.time()
        result, _ = function(arguments.cycles or default_cycles, arguments.seed, arguments.reserve, arguments.cap)
        print(f"{'':<10} {arguments.cycles or default_cycles} cycles, seed {arguments.seed}, "
              f"release delay {RELEASE_DELAY}, {time.time() - started:.0f} s")
        passed &= result
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
