# ----------------------------------------------------------------------------
# nr_reference.py: slot-level reference model of the net relay
# ----------------------------------------------------------------------------
from collections import deque

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
DOMAINS = 8
PORTS = 8
QUEUE_ENTRIES = 128
QUEUE_RESERVE = 4
QUEUE_CAP = 32
RELEASE_DELAY = 1
FRAME_LENGTH = 256
LANE_BITS = 40
PAYLOAD_BITS = 38
FIELD_BITS = 71
STAMP_MODULUS = 1 << 16
STAMP_HALF = 1 << 15
ARRIVAL_W = 8
ARRIVAL_MODULUS = 1 << ARRIVAL_W

HEADER_DATA = 0b01
HEADER_IDLE = 0b10

CRC_POLYNOMIAL = 0x04C11DB7
CRC_INITIAL = 0xFFFFFFFF

SCRAMBLER_LENGTH = 58
SCRAMBLER_TAP = 39

HEADER_LOCK_COUNT = 64
HEADER_WINDOW = 64
HEADER_WINDOW_LIMIT = 16
SLIP_BLANKING = 2
DESKEW_LIMIT = 3
FRAME_LOCK_COUNT = 3
FRAME_UNLOCK_COUNT = 2


# ----------------------------------------------------------------------------
# CRC-32
# ----------------------------------------------------------------------------
def _crc_byte_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ CRC_POLYNOMIAL) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_byte_table()


def crc_update(crc, value, width):
    """Feed the low width bits of value, most significant bit first."""
    leading = width % 8
    for bit in range(width - 1, width - 1 - leading, -1):
        feedback = ((crc >> 31) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    for shift in range(width - leading - 8, -1, -8):
        byte = (value >> shift) & 0xFF
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def line_fields(data_flag, port, domain, word):
    """The 71 bits a line word feeds into the frame CRC."""
    if not data_flag:
        return 0
    return (1 << 70) | ((port & 7) << 67) | ((domain & 7) << 64) | (word & ((1 << 64) - 1))


# ----------------------------------------------------------------------------
# Lane payloads
# ----------------------------------------------------------------------------
def pack_payloads(data_flag, domain, port, word, frame_start, crc_nibble):
    """Return the unscrambled 38-bit payloads of lane 0 and lane 1."""
    if not data_flag:
        domain, port, word = 0, 0, 0
    lane0 = (word & 0xFFFFFFFF) | ((domain & 7) << 32) | ((frame_start & 1) << 35) | ((crc_nibble & 3) << 36)
    lane1 = ((word >> 32) & 0xFFFFFFFF) | ((port & 7) << 32) | ((frame_start & 1) << 35) | (((crc_nibble >> 2) & 3) << 36)
    return lane0, lane1


def unpack_payloads(lane0, lane1):
    """Return (word, domain, port, frame start lane 0, frame start lane 1, crc nibble)."""
    word = (lane0 & 0xFFFFFFFF) | ((lane1 & 0xFFFFFFFF) << 32)
    domain = (lane0 >> 32) & 7
    port = (lane1 >> 32) & 7
    crc_nibble = ((lane0 >> 36) & 3) | (((lane1 >> 36) & 3) << 2)
    return word, domain, port, (lane0 >> 35) & 1, (lane1 >> 35) & 1, crc_nibble


def lane_word(header, scrambled):
    return (header & 3) | ((scrambled & ((1 << PAYLOAD_BITS) - 1)) << 2)


def split_lane_word(value):
    return value & 3, (value >> 2) & ((1 << PAYLOAD_BITS) - 1)


# ----------------------------------------------------------------------------
# Scrambler and descrambler
# ----------------------------------------------------------------------------
class Scrambler:
    """x^58 + x^39 + 1 over the payload bits of one lane, lane bit 2 first."""

    def __init__(self):
        # bit i of history is the scrambled bit sent i+1 bits ago
        self.history = (1 << SCRAMBLER_LENGTH) - 1

    def _shift(self, bit):
        self.history = ((self.history << 1) | bit) & ((1 << SCRAMBLER_LENGTH) - 1)

    def _taps(self):
        return ((self.history >> (SCRAMBLER_TAP - 1)) ^ (self.history >> (SCRAMBLER_LENGTH - 1))) & 1

    def scramble(self, payload):
        result = 0
        for n in range(PAYLOAD_BITS):
            bit = ((payload >> n) & 1) ^ self._taps()
            result |= bit << n
            self._shift(bit)
        return result


class Descrambler(Scrambler):

    def descramble(self, scrambled):
        result = 0
        for n in range(PAYLOAD_BITS):
            bit = (scrambled >> n) & 1
            result |= (bit ^ self._taps()) << n
            self._shift(bit)
        return result


# ----------------------------------------------------------------------------
# Transmit framer
# ----------------------------------------------------------------------------
class Framer:
    """One line word per call. A slot is (data_flag, domain, word) or None for an underrun."""

    def __init__(self):
        self.counter = 0
        self.crc = CRC_INITIAL
        self.sent_crc = 0
        self.underruns = 0
        self.scramblers = (Scrambler(), Scrambler())

    def fields(self, slot):
        if slot is None:
            self.underruns += 1
            return 0, 0, 0
        data_flag, domain, word = slot
        if not data_flag:
            return 0, 0, 0
        return 1, domain, word

    def send(self, slot):
        data_flag, domain, word = self.fields(slot)
        position = self.counter

        # frame CRC
        if position == 0:
            self.crc = CRC_INITIAL
        self.crc = crc_update(self.crc, line_fields(data_flag, 0, domain, word), FIELD_BITS)
        crc_nibble = 0
        if 1 <= position <= 8:
            crc_nibble = (self.sent_crc >> (4 * (position - 1))) & 0xF

        # lanes
        payloads = pack_payloads(data_flag, domain, 0, word, int(position == 0), crc_nibble)
        header = HEADER_DATA if data_flag else HEADER_IDLE
        lanes = tuple(lane_word(header, scrambler.scramble(payload))
                      for scrambler, payload in zip(self.scramblers, payloads))

        if position == FRAME_LENGTH - 1:
            self.sent_crc = self.crc
        self.counter = (position + 1) % FRAME_LENGTH
        return lanes


# ----------------------------------------------------------------------------
# Receive path
# ----------------------------------------------------------------------------
class HeaderLock:
    """Bit alignment of one lane over {current, previous} 40-bit words."""

    def __init__(self, offset=0):
        self.offset = offset
        self.previous = 0
        self.locked = False
        self.good_count = 0
        self.blanking = 0
        self.window_count = 0
        self.window_bad = 0
        self.header_errors = 0

    def align(self, current):
        stream = (current << LANE_BITS) | self.previous
        self.previous = current
        aligned = (stream >> self.offset) & ((1 << LANE_BITS) - 1)
        header, _ = split_lane_word(aligned)
        good = header in (HEADER_DATA, HEADER_IDLE)
        self._track(good)
        return aligned

    def _track(self, good):
        if not self.locked:
            if self.blanking:
                self.blanking -= 1
                return
            if good:
                self.good_count += 1
                if self.good_count == HEADER_LOCK_COUNT:
                    self.locked = True
                    self.window_count = 0
                    self.window_bad = 0
            else:
                self.offset = (self.offset + 1) % LANE_BITS
                self.good_count = 0
                self.blanking = SLIP_BLANKING
            return
        if not good:
            self.header_errors += 1
            self.window_bad += 1
        self.window_count += 1
        if self.window_bad >= HEADER_WINDOW_LIMIT:
            self.locked = False
            self.good_count = 0
        elif self.window_count == HEADER_WINDOW:
            self.window_count = 0
            self.window_bad = 0


class Receiver:
    """Header lock, descrambler, deskew, frame lock, CRC check and slot parser."""

    def __init__(self, offsets=(0, 0), fifo_depth=None):
        self.aligners = (HeaderLock(offsets[0]), HeaderLock(offsets[1]))
        self.descramblers = (Descrambler(), Descrambler())
        self.lines = (deque(maxlen=DESKEW_LIMIT + 1), deque(maxlen=DESKEW_LIMIT + 1))
        self.delay = [0, 0]
        self.frame_locked = False
        self.lock_count = 0
        self.miss_count = 0
        self.since_start = None
        self.frame_crc = CRC_INITIAL
        self.checked_crc = None
        self.received_crc = 0
        self.frame_clean = False
        self.crc_errors = 0
        self.crc_checks = 0
        self.header_errors = 0
        self.slots = []
        self.fifo_depth = fifo_depth
        self.rx_drops = 0

    def receive(self, raw_lane0, raw_lane1):
        lines = []
        for lane, raw in enumerate((raw_lane0, raw_lane1)):
            aligned = self.aligners[lane].align(raw)
            header, scrambled = split_lane_word(aligned)
            payload = self.descramblers[lane].descramble(scrambled)
            line = (header, payload, self.aligners[lane].locked)
            self.lines[lane].appendleft(line)
            lines.append(line)
        if not self.frame_locked:
            self._deskew()
        delayed = [self.lines[lane][self.delay[lane]] if len(self.lines[lane]) > self.delay[lane] else (0, 0, False)
                   for lane in range(2)]
        self._frame(delayed)

    def _deskew(self):
        for lane in range(2):
            other = 1 - lane
            if not self.lines[lane] or not (self.lines[lane][0][1] >> 35) & 1:
                continue
            for distance in range(len(self.lines[other])):
                if (self.lines[other][distance][1] >> 35) & 1:
                    self.delay[lane] = 0
                    self.delay[other] = distance
                    break

    def _frame(self, delayed):
        (header0, payload0, locked0), (header1, payload1, locked1) = delayed
        word, domain, port, start0, start1, crc_nibble = unpack_payloads(payload0, payload1)
        both_start = start0 and start1
        any_start = start0 or start1
        if self.since_start is not None:
            self.since_start += 1

        # frame lock
        if not self.frame_locked:
            if both_start:
                if self.since_start == FRAME_LENGTH:
                    self.lock_count += 1
                else:
                    self.lock_count = 1
                self.since_start = 0
                if self.lock_count == FRAME_LOCK_COUNT:
                    self.frame_locked = True
                    self.miss_count = 0
                    self.frame_clean = False
                    self.checked_crc = None
        else:
            expected = self.since_start == FRAME_LENGTH
            error = (expected and not both_start) or (not expected and any_start)
            if expected:
                self.since_start = 0
            if error:
                self.miss_count += 1
                if self.miss_count >= FRAME_UNLOCK_COUNT:
                    self.frame_locked = False
                    self.lock_count = 0
                    self.checked_crc = None
            elif expected:
                self.miss_count = 0
        position = self.since_start if self.since_start is not None else 0

        # frame CRC
        data_flag = header0 == HEADER_DATA and header1 == HEADER_DATA
        if position == 0:
            if self.frame_locked and self.frame_clean:
                self.checked_crc = self.frame_crc
            else:
                self.checked_crc = None
            self.frame_clean = self.frame_locked
            self.frame_crc = CRC_INITIAL
            self.received_crc = 0
        if not self.frame_locked:
            self.frame_clean = False
            self.checked_crc = None
        self.frame_crc = crc_update(self.frame_crc, line_fields(data_flag, port, domain, word), FIELD_BITS)
        if 1 <= position <= 8:
            self.received_crc |= crc_nibble << (4 * (position - 1))
            if position == 8 and self.checked_crc is not None:
                self.crc_checks += 1
                if self.received_crc != self.checked_crc:
                    self.crc_errors += 1
                self.checked_crc = None

        # slot parser
        if not self.frame_locked:
            return
        if header0 != header1:
            self.header_errors += 1
            return
        if data_flag:
            if self.fifo_depth is not None and len(self.slots) >= self.fifo_depth:
                self.rx_drops += 1
                return
            self.slots.append((port, domain, word))

    def header_error_count(self):
        return self.header_errors + sum(aligner.header_errors for aligner in self.aligners)


# ----------------------------------------------------------------------------
# Ingress ordering
# ----------------------------------------------------------------------------
def timestamp(word):
    return (word >> 48) & 0xFFFF


def age_distance(stamp, reference):
    return (stamp - reference) % STAMP_MODULUS


def arrival_wait(now, tag):
    """Core cycles since the word entered the input register, modulo the arrival counter."""
    return (now - tag) % ARRIVAL_MODULUS


class DomainArbiter:
    """Oldest head first against one reference per domain, then the longest wait, round robin on a full tie."""

    def __init__(self, ports=PORTS, modulus=STAMP_MODULUS):
        self.ports = ports
        self.modulus = modulus
        self.reference = modulus // 2
        self.pointer = 0

    def written(self, stamp):
        self.reference = (stamp - self.modulus // 2) % self.modulus

    def age(self, stamp, wait):
        return (stamp - self.reference) % self.modulus, -wait

    def winner(self, requests, waits=None):
        """requests: dict port -> timestamp, waits: dict port -> wait in core cycles (0 if absent).
        Returns the winning port or None."""
        if not requests:
            return None
        waits = waits or {}
        ages = {port: self.age(stamp, waits.get(port, 0)) for port, stamp in requests.items()}
        best = min(ages.values())
        tied = [port for port, age in ages.items() if age == best]
        chosen = min(tied, key=lambda port: (port - self.pointer) % self.ports)
        self.pointer = (chosen + 1) % self.ports
        return chosen


# ----------------------------------------------------------------------------
# Shared queues of a domain buffer
# ----------------------------------------------------------------------------
def admit_rule(length, shared_free, next_free_valid, reserve=QUEUE_RESERVE, cap=QUEUE_CAP):
    """Admit flag of one queue, computed from the state at the start of a cycle and used in the next."""
    if length <= reserve - 2:
        return True
    return length <= cap - 2 and shared_free >= 2 and next_free_valid


class DomainQueues:
    """Eight linked-list queues over the entries of one domain buffer.

    Writes and reads made between two calls of edge() belong to one core cycle.
    With release_delay 1 an entry read in a cycle waits in the release register
    for one cycle, counted in its queue for admission, joins the free map at the
    next edge and reaches the next-free register one edge later. With 0 it joins
    the map at the read-grant edge and may load the next-free register there.
    """

    def __init__(self, reserve=QUEUE_RESERVE, cap=QUEUE_CAP, entries=QUEUE_ENTRIES, queues=PORTS,
                 release_delay=RELEASE_DELAY):
        self.reserve = reserve
        self.cap = cap
        self.entries = entries
        self.queues = queues
        self.release_delay = release_delay
        self.reset()

    def reset(self):
        self.next_entry = [0] * self.entries
        self.data = [None] * self.entries
        self.written_cycle = [0] * self.entries
        self.head = [0] * self.queues
        self.tail = [0] * self.queues
        self.length = [0] * self.queues
        self.free_map = (1 << self.entries) - 1
        self.next_free = None
        self.freed = []
        self.releasing = []
        self.wrote = False
        self.cycle = 0
        self.flags = [False] * self.queues
        self.pending_flags = self.rule()
        self.peak_used = 0
        self.peak_length = [0] * self.queues

        # first edge after rst_n loads the next-free register and the admit flags
        self.edge()

    # pool
    def free_count(self):
        return bin(self.free_map).count("1") + (self.next_free is not None)

    def admit_lengths(self):
        lengths = list(self.length)
        for queue, _ in self.releasing:
            lengths[queue] += 1
        return lengths

    def shared_free(self):
        reserved = sum(max(0, self.reserve - length) for length in self.admit_lengths())
        return self.free_count() - reserved

    def rule(self):
        shared = self.shared_free()
        valid = self.next_free is not None
        return [admit_rule(length, shared, valid, self.reserve, self.cap) for length in self.admit_lengths()]

    # one write per cycle, into an admitted queue
    def write(self, queue, word):
        assert self.flags[queue], f"write into queue {queue}, which is not admitted"
        assert not self.wrote, "second write in one cycle"
        assert self.next_free is not None, "write with no valid next-free entry"
        entry = self.next_free
        self.next_free = None
        self.wrote = True
        self.data[entry] = word
        self.written_cycle[entry] = self.cycle
        if self.length[queue]:
            self.next_entry[self.tail[queue]] = entry
        else:
            self.head[queue] = entry
        self.tail[queue] = entry
        self.length[queue] += 1
        return entry

    def read(self, queue):
        assert self.length[queue], f"read of empty queue {queue}"
        entry = self.head[queue]
        word = self.data[entry]
        self.data[entry] = None
        self.head[queue] = self.next_entry[entry]
        self.length[queue] -= 1
        self.freed.append((queue, entry))
        return word

    def visible(self, queue):
        """Non-empty as the egress sees it: the head word was granted two or more cycles ago."""
        return self.length[queue] > 0 and self.written_cycle[self.head[queue]] <= self.cycle - 2

    def edge(self):
        self.flags = self.pending_flags
        if self.release_delay:
            joining = self.releasing
            self.releasing = self.freed
        else:
            joining = []
            for _, entry in self.freed:
                self.free_map |= 1 << entry
        self.freed = []
        if self.next_free is None and self.free_map:
            lowest = self.free_map & -self.free_map
            self.next_free = lowest.bit_length() - 1
            self.free_map ^= lowest
        for _, entry in joining:
            self.free_map |= 1 << entry
        self.wrote = False
        self.cycle += 1
        self.pending_flags = self.rule()
        used = self.entries - self.free_count()
        self.peak_used = max(self.peak_used, used)
        for queue, length in enumerate(self.length):
            if length > self.peak_length[queue]:
                self.peak_length[queue] = length

    def check(self):
        """Every entry in exactly one place, and the lengths and free count add up."""
        places = [0] * self.entries
        for entry in range(self.entries):
            places[entry] += (self.free_map >> entry) & 1
        if self.next_free is not None:
            places[self.next_free] += 1
        for _, entry in self.freed + self.releasing:
            places[entry] += 1
        for queue in range(self.queues):
            entry = self.head[queue]
            for position in range(self.length[queue]):
                places[entry] += 1
                if position < self.length[queue] - 1:
                    entry = self.next_entry[entry]
            if self.length[queue]:
                assert entry == self.tail[queue], f"queue {queue} does not end at its tail"
        assert places == [1] * self.entries, "an entry is in no place or in two"
        assert sum(self.length) + self.free_count() + len(self.freed) + len(self.releasing) == self.entries
        assert self.shared_free() + len(self.freed) >= 0
        assert max(self.length) <= self.cap


class QueueView:
    """One (domain, output port) queue of a DomainQueues."""

    def __init__(self, domain_queues, index):
        self.domain_queues = domain_queues
        self.index = index

    def count(self):
        return self.domain_queues.length[self.index]

    def empty(self):
        return self.count() == 0

    def full(self):
        """Not admitted in the current cycle."""
        return not self.domain_queues.flags[self.index]

    def push(self, word):
        return self.domain_queues.write(self.index, word)

    def pop(self):
        return self.domain_queues.read(self.index)


# ----------------------------------------------------------------------------
# Relay top at slot level
# ----------------------------------------------------------------------------
class RelayReference:
    """Ingress write order, shared domain queues and egress schedule.

    Each call of ingress() is one core cycle and ends with its edge. Reads made
    by egress() since the previous call belong to that cycle. The arrival
    counter advances at each call, and a head may carry the counter's value
    from the cycle in which it entered the input register.
    """

    def __init__(self, sched_length=FRAME_LENGTH - 1, reserve=QUEUE_RESERVE, cap=QUEUE_CAP):
        self.arbiters = [DomainArbiter() for _ in range(DOMAINS)]
        self.domain_queues = [DomainQueues(reserve, cap) for _ in range(DOMAINS)]
        self.queues = [[QueueView(queues, port) for port in range(PORTS)] for queues in self.domain_queues]
        self.ingress_drops = [0] * PORTS
        self.queue_drops = [[0] * PORTS for _ in range(DOMAINS)]
        self.route = [[0] * FRAME_LENGTH for _ in range(PORTS)]
        self.sched_length = sched_length
        self.slot = [0] * PORTS
        self.arrival = 0

    # register writes
    def write_route(self, port, slot, value):
        self.route[port][slot] = value

    def write_route_all(self, slot, value):
        for port in range(PORTS):
            self.route[port][slot] = value

    def write_route_rotated(self, slot, value):
        for port in range(PORTS):
            self.route[port][slot] = (value & ~7) | ((value + port) & 7)

    # ingress
    def admitted(self, domain, out_port):
        return self.domain_queues[domain].flags[out_port]

    def ingress(self, heads):
        """heads: dict input port -> (domain, output port, word) or (domain, output port, word, arrival tag).
        A head without a tag has waited 0 cycles. Returns the set of popped ports."""
        popped = set()
        requests = [dict() for _ in range(DOMAINS)]
        waits = [dict() for _ in range(DOMAINS)]
        for in_port, head in heads.items():
            domain, out_port, word = head[:3]
            tag = head[3] if len(head) > 3 else self.arrival
            if not self.admitted(domain, out_port):
                self.ingress_drops[in_port] = (self.ingress_drops[in_port] + 1) & 0xFFFF
                self.queue_drops[domain][out_port] += 1
                popped.add(in_port)
            else:
                requests[domain][in_port] = timestamp(word)
                waits[domain][in_port] = arrival_wait(self.arrival, tag)
        for domain in range(DOMAINS):
            winner = self.arbiters[domain].winner(requests[domain], waits[domain])
            if winner is None:
                continue
            out_port, word = heads[winner][1:3]
            self.domain_queues[domain].write(out_port, word)
            self.arbiters[domain].written(timestamp(word))
            popped.add(winner)
        for queues in self.domain_queues:
            queues.edge()
        self.arrival = (self.arrival + 1) % ARRIVAL_MODULUS
        return popped

    # egress
    def egress(self, port):
        """Next slot of an output port: (1, domain, word) or (0, 0, 0) for a scheduled idle."""
        entry = self.route[port][self.slot[port]]
        self.slot[port] = 0 if self.slot[port] >= self.sched_length else self.slot[port] + 1
        domain = entry & 7
        if not (entry >> 3) & 1 or self.queues[domain][port].empty():
            return 0, 0, 0
        return 1, domain, self.queues[domain][port].pop()
