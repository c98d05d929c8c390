# ----------------------------------------------------------------------------
# test_reference.py: line format and ordering rules of the reference
# ----------------------------------------------------------------------------
import random
from collections import deque

import pytest

import nr_reference as ref


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def bitwise_crc(crc, value, width):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 31) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc


def deserialize(lane_words, offset):
    """Cut a lane's bit stream into 40-bit words, starting offset bits early."""
    stream = 0
    for index, value in enumerate(lane_words):
        stream |= value << (40 * index)
    stream <<= offset
    return [(stream >> (40 * index)) & ((1 << 40) - 1) for index in range(len(lane_words))]


def random_slot(rng, data_share=0.9):
    if rng.random() < data_share:
        return (1, rng.randrange(8), rng.getrandbits(64))
    return (0, 0, 0)


def run_link(slots, offsets=(0, 0), skew=(0, 0), corrupt=None):
    framer = ref.Framer()
    lanes = [[], []]
    for slot in slots:
        lane0, lane1 = framer.send(slot)
        lanes[0].append(lane0)
        lanes[1].append(lane1)
    if corrupt is not None:
        index, bit = corrupt
        lanes[0][index] ^= 1 << bit
    for lane in range(2):
        lanes[lane] = [0] * skew[lane] + lanes[lane]
        lanes[lane] = lanes[lane][:len(slots)]
        lanes[lane] = deserialize(lanes[lane], offsets[lane])
    receiver = ref.Receiver()
    for lane0, lane1 in zip(*lanes):
        receiver.receive(lane0, lane1)
    return receiver


# ----------------------------------------------------------------------------
# CRC
# ----------------------------------------------------------------------------
def test_crc_check_value():
    crc = ref.CRC_INITIAL
    for byte in b"123456789":
        crc = ref.crc_update(crc, byte, 8)
    assert crc == 0x0376E6E7


def test_crc_matches_bitwise_reference():
    rng = random.Random(1)
    crc_model = crc_bits = ref.CRC_INITIAL
    for _ in range(2000):
        fields = rng.getrandbits(71)
        crc_model = ref.crc_update(crc_model, fields, 71)
        crc_bits = bitwise_crc(crc_bits, fields, 71)
        assert crc_model == crc_bits


def test_idle_fields_are_zero():
    assert ref.line_fields(0, 5, 3, 0x1234) == 0
    assert ref.line_fields(1, 5, 3, 0x1234) >> 70 == 1
    assert (ref.line_fields(1, 5, 3, 0x1234) >> 67) & 7 == 5


# ----------------------------------------------------------------------------
# Lane payloads and scrambler
# ----------------------------------------------------------------------------
def test_payload_round_trip():
    rng = random.Random(2)
    for _ in range(500):
        word = rng.getrandbits(64)
        domain = rng.randrange(8)
        port = rng.randrange(8)
        start = rng.randrange(2)
        nibble = rng.randrange(16)
        lane0, lane1 = ref.pack_payloads(1, domain, port, word, start, nibble)
        assert lane0 < 1 << 38 and lane1 < 1 << 38
        assert ref.unpack_payloads(lane0, lane1) == (word, domain, port, start, start, nibble)


def test_scrambler_round_trip():
    rng = random.Random(3)
    scrambler = ref.Scrambler()
    descrambler = ref.Descrambler()
    for _ in range(1000):
        payload = rng.getrandbits(38)
        assert descrambler.descramble(scrambler.scramble(payload)) == payload


def test_descrambler_synchronizes_itself():
    rng = random.Random(4)
    scrambler = ref.Scrambler()
    descrambler = ref.Descrambler()
    descrambler.history = 0x123456789ABCD
    payloads = [rng.getrandbits(38) for _ in range(20)]
    received = [descrambler.descramble(scrambler.scramble(payload)) for payload in payloads]
    assert received[2:] == payloads[2:]


def test_no_bit_depends_on_its_own_word():
    rng = random.Random(5)
    for _ in range(50):
        state = rng.getrandbits(58)
        payload = rng.getrandbits(38)
        bit = rng.randrange(38)
        first = ref.Scrambler()
        second = ref.Scrambler()
        first.history = second.history = state
        difference = first.scramble(payload) ^ second.scramble(payload ^ (1 << bit))
        assert difference == 1 << bit


def test_scrambler_reset_state_is_all_ones():
    scrambler = ref.Scrambler()
    assert scrambler.history == (1 << 58) - 1


# ----------------------------------------------------------------------------
# Framer
# ----------------------------------------------------------------------------
def test_frame_start_and_crc_positions():
    rng = random.Random(6)
    framer = ref.Framer()
    descramblers = (ref.Descrambler(), ref.Descrambler())
    frame_crc = ref.CRC_INITIAL
    expected_crc = 0
    for index in range(3 * 256):
        slot = random_slot(rng)
        position = index % 256
        if position == 0:
            expected_crc = frame_crc if index else 0
            frame_crc = ref.CRC_INITIAL
        frame_crc = ref.crc_update(frame_crc, ref.line_fields(slot[0], 0, slot[1], slot[2]), 71)
        lanes = framer.send(slot)
        headers = [ref.split_lane_word(lane)[0] for lane in lanes]
        payloads = [descramblers[lane].descramble(ref.split_lane_word(lanes[lane])[1]) for lane in range(2)]
        word, domain, port, start0, start1, nibble = ref.unpack_payloads(*payloads)
        assert headers == [ref.HEADER_DATA if slot[0] else ref.HEADER_IDLE] * 2
        assert start0 == start1 == int(position == 0)
        assert port == 0
        if slot[0]:
            assert (word, domain) == (slot[2], slot[1])
        else:
            assert (word, domain) == (0, 0)
        if 1 <= position <= 8:
            assert nibble == (expected_crc >> (4 * (position - 1))) & 0xF
        else:
            assert nibble == 0


def test_underrun_is_counted_idle():
    framer = ref.Framer()
    framer.send(None)
    framer.send((0, 0, 0))
    assert framer.underruns == 1


# ----------------------------------------------------------------------------
# Receive path
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("offsets, skew", [((0, 0), (0, 0)), ((0, 17), (0, 0)), ((39, 5), (3, 0)), ((21, 1), (0, 2))])
def test_link_round_trip(offsets, skew):
    rng = random.Random(sum(offsets) + 7)
    slots = [random_slot(rng) for _ in range(6 * 256)]
    receiver = run_link(slots, offsets, skew)
    assert receiver.aligners[0].locked and receiver.aligners[1].locked
    assert receiver.frame_locked
    assert receiver.crc_errors == 0
    assert receiver.crc_checks >= 1
    assert receiver.header_error_count() == 0
    sent = [(0, domain, word) for data_flag, domain, word in slots if data_flag]
    received = receiver.slots
    assert len(received) > len(sent) // 3
    first = sent.index(received[0])
    assert received == sent[first:first + len(received)]
    assert first + len(received) >= len(sent) - 4


def test_corrupted_word_fails_crc():
    rng = random.Random(8)
    slots = [random_slot(rng, 1.0) for _ in range(7 * 256)]
    receiver = run_link(slots, corrupt=(5 * 256 + 40, 30))
    assert receiver.frame_locked
    assert receiver.crc_errors == 1


def test_rx_fifo_full_drops():
    receiver = ref.Receiver(fifo_depth=4)
    rng = random.Random(9)
    framer = ref.Framer()
    for _ in range(5 * 256):
        receiver.receive(*framer.send(random_slot(rng, 1.0)))
    assert len(receiver.slots) == 4
    assert receiver.rx_drops > 0


# ----------------------------------------------------------------------------
# Ingress ordering
# ----------------------------------------------------------------------------
def stamped(stamp, net=0):
    return (stamp << 48) | net


def test_corrupted_bit_still_gives_winner():
    arbiter = ref.DomainArbiter()
    requests = {0: 1000, 1: 1010, 2: 33773}
    winner = arbiter.winner(requests)
    assert winner == 2
    arbiter.written(1000)
    assert arbiter.winner(requests) is not None


def test_every_triple_is_ordered():
    rng = random.Random(10)
    for _ in range(2000):
        reference = rng.randrange(1 << 16)
        stamps = [rng.randrange(1 << 16) for _ in range(3)]
        distances = [ref.age_distance(stamp, reference) for stamp in stamps]
        order = sorted(range(3), key=lambda index: distances[index])
        for first, second in zip(order, order[1:]):
            assert distances[first] <= distances[second]


def test_heads_half_range_apart_give_winner():
    for reference_stamp in (0, 0x1234, 0xFFFF):
        arbiter = ref.DomainArbiter()
        arbiter.written(reference_stamp)
        requests = {3: 0x0100, 5: 0x8100}
        assert arbiter.winner(requests) in (3, 5)


def test_late_word_beats_next():
    arbiter = ref.DomainArbiter()
    arbiter.written(100)
    assert arbiter.winner({0: 101, 1: 99}) == 1


def test_reset_reference():
    arbiter = ref.DomainArbiter()
    assert arbiter.reference == 0x8000
    assert arbiter.winner({0: 0xFFFF, 1: 0x0000}) == 0
    assert arbiter.winner({0: 0x8001, 1: 0x8000}) == 1


def test_equal_stamps_round_robin():
    arbiter = ref.DomainArbiter()
    winners = [arbiter.winner({1: 50, 4: 50, 6: 50}) for _ in range(6)]
    assert winners == [1, 4, 6, 1, 4, 6]


def test_longer_wait_wins_over_the_pointer():
    arbiter = ref.DomainArbiter()
    assert arbiter.winner({0: 50, 1: 50}) == 0
    assert arbiter.pointer == 1
    assert arbiter.winner({1: 50, 4: 50}, {1: 2, 4: 7}) == 4
    assert arbiter.winner({1: 50, 4: 50}, {1: 9, 4: 7}) == 1
    assert arbiter.winner({1: 51, 4: 50}, {1: 255, 4: 0}) == 4


def test_equal_waits_take_turns_above_a_shorter_wait():
    arbiter = ref.DomainArbiter()
    waits = {1: 3, 4: 9, 6: 9}
    winners = [arbiter.winner({1: 50, 4: 50, 6: 50}, waits) for _ in range(4)]
    assert winners == [4, 6, 4, 6]


def test_winner_is_oldest_then_longest_wait():
    rng = random.Random(11)
    arbiter = ref.DomainArbiter()
    for _ in range(3000):
        arbiter.written(rng.randrange(1 << 16))
        base = rng.randrange(1 << 16)
        ports = rng.sample(range(8), rng.randint(2, 8))
        requests = {port: (base + rng.randrange(3)) % (1 << 16) for port in ports}
        waits = {port: rng.randrange(4) for port in ports}
        pointer = arbiter.pointer
        keys = {port: (ref.age_distance(requests[port], arbiter.reference), -waits[port], (port - pointer) % 8)
                for port in ports}
        assert arbiter.winner(requests, waits) == min(ports, key=keys.get)


# ----------------------------------------------------------------------------
# Queues and relay top
# ----------------------------------------------------------------------------
def fill_domain(queues, lengths):
    """Write lengths[q] words into queue q, one write per cycle."""
    for queue, length in enumerate(lengths):
        for index in range(length):
            queues.write(queue, (queue, index))
            queues.edge()


def test_reset_state():
    queues = ref.DomainQueues()
    assert queues.length == [0] * 8
    assert queues.free_count() == 128
    assert queues.next_free is not None
    assert queues.flags == [True] * 8
    queues.check()


def test_entries_reused_in_order():
    rng = random.Random(11)
    queues = ref.DomainQueues()
    expected = [deque() for _ in range(8)]
    for cycle in range(20000):
        queue = rng.randrange(8)
        if queues.flags[queue] and rng.random() < 0.6:
            queues.write(queue, cycle)
            expected[queue].append(cycle)
        for reader in rng.sample(range(8), 2):
            if expected[reader] and rng.random() < 0.5:
                assert queues.read(reader) == expected[reader].popleft()
        queues.edge()
        queues.check()
    assert max(queues.peak_length) <= ref.QUEUE_CAP


def test_check_finds_entry_in_two_places():
    queues = ref.DomainQueues()
    fill_domain(queues, [2, 1, 0, 0, 0, 0, 0, 0])
    queues.free_map |= 1 << queues.head[0]
    with pytest.raises(AssertionError):
        queues.check()


@pytest.mark.parametrize("spacing, stop", [(1, ref.QUEUE_CAP), (2, ref.QUEUE_CAP - 1)])
def test_cap_with_one_entry_of_slack(spacing, stop):
    queues = ref.DomainQueues()
    offered = 0
    while offered < 100:
        if queues.flags[3]:
            queues.write(3, offered)
        offered += 1
        for _ in range(spacing):
            queues.edge()
    assert queues.length[3] == stop
    queues.check()


@pytest.mark.parametrize("spacing, stop", [(1, ref.QUEUE_RESERVE), (2, ref.QUEUE_RESERVE - 1)])
def test_reserve_with_one_entry_of_slack(spacing, stop):
    # Queues 0 to 3 take the shared entries, queues 4 to 6 keep their reserve
    queues = ref.DomainQueues()
    fill_domain(queues, [28, 28, 28, 28, 0, 0, 0, 0])
    assert queues.shared_free() == 128 - 4 * 28 - 4 * ref.QUEUE_RESERVE
    fill_domain(queues, [0, 0, 0, 0, 4, 4, 4, 0])
    assert queues.shared_free() == 0
    for _ in range(20):
        if queues.flags[7]:
            queues.write(7, "reserve")
        for _ in range(spacing):
            queues.edge()
    assert queues.length[7] == stop
    assert not any(queues.flags[:7])
    queues.check()


@pytest.mark.parametrize("release_delay, edges", [(0, 1), (1, 3)])
def test_freed_entry_reaches_the_next_free_register(release_delay, edges):
    queues = ref.DomainQueues(release_delay=release_delay)
    fill_domain(queues, [16] * 8)
    assert queues.free_count() == 0 and queues.next_free is None
    assert not queues.flags[5]
    head = queues.head[5]
    queues.read(5)
    with pytest.raises(AssertionError):
        queues.write(6, "early")
    for _ in range(edges - 1):
        queues.edge()
        assert queues.next_free is None
        queues.check()
    queues.edge()
    assert queues.next_free == head
    queues.check()


@pytest.mark.parametrize("release_delay", [0, 1])
def test_admission_counts_only_allocatable_entries(release_delay):
    # Pool exhausted, then one read per cycle: the shared count rises only
    # after the freed entries reach the pool, and every write finds an entry.
    queues = ref.DomainQueues(release_delay=release_delay)
    fill_domain(queues, [16] * 8)
    written = 0
    for cycle in range(64):
        queues.read(cycle % 8)
        if queues.flags[6]:
            queues.write(6, cycle)
            written += 1
        queues.edge()
        queues.check()
    assert written > 0
    assert queues.length[6] <= ref.QUEUE_CAP


def test_read_entry_counts_in_its_queue_until_released():
    queues = ref.DomainQueues()
    fill_domain(queues, [0, 0, 0, ref.QUEUE_CAP - 1, 0, 0, 0, 0])
    queues.edge()
    assert not queues.flags[3]
    queues.read(3)
    flags = []
    for _ in range(3):
        queues.edge()
        flags.append(queues.flags[3])
    assert flags == [False, False, True]
    queues.check()


def test_full_queue_drops_head():
    relay = ref.RelayReference()
    for stamp in range(ref.QUEUE_CAP):
        assert relay.ingress({2: (1, 4, stamped(stamp))}) == {2}
    assert relay.queues[1][4].count() == ref.QUEUE_CAP
    assert relay.queues[1][4].full()
    assert relay.ingress({2: (1, 4, stamped(40)), 3: (0, 4, stamped(40))}) == {2, 3}
    assert relay.ingress_drops[2] == 1
    assert relay.queue_drops[1][4] == 1
    assert relay.queues[0][4].count() == 1


def test_flooded_queue_leaves_other_queues_their_share():
    relay = ref.RelayReference()
    for stamp in range(60):
        relay.ingress({0: (2, 0, stamped(stamp))})
    assert relay.queues[2][0].count() == ref.QUEUE_CAP
    assert relay.queue_drops[2][0] == 60 - ref.QUEUE_CAP
    for port in range(1, 8):
        for stamp in range(28):
            relay.ingress({1: (2, port, stamped(stamp))})
    assert [relay.queues[2][port].count() for port in range(8)] == [32, 28, 28, 24, 4, 4, 4, 4]
    assert relay.queue_drops[2][1:] == [0, 0, 4, 24, 24, 24, 24]
    assert relay.domain_queues[2].free_count() == 0


def test_oldest_head_written_first():
    relay = ref.RelayReference()
    heads = {0: (2, 6, stamped(101, 1)), 3: (2, 6, stamped(100, 2))}
    assert relay.ingress(heads) == {3}
    del heads[3]
    relay.ingress(heads)
    queue = relay.queues[2][6]
    assert [queue.pop() & 0xFF for _ in range(2)] == [2, 1]


def test_word_that_entered_first_is_written_first():
    relay = ref.RelayReference()
    early = relay.arrival
    relay.ingress({})
    relay.ingress({})
    heads = {0: (2, 6, stamped(100, 1), relay.arrival), 3: (2, 6, stamped(100, 2), early)}
    assert relay.ingress(heads) == {3}
    del heads[3]
    relay.ingress(heads)
    queue = relay.queues[2][6]
    assert [queue.pop() & 0xFF for _ in range(2)] == [2, 1]


def test_wait_of_256_cycles_ranks_as_short():
    relay = ref.RelayReference()
    wrapped = relay.arrival
    for _ in range(ref.ARRIVAL_MODULUS - 5):
        relay.ingress({})
    recent = relay.arrival
    for _ in range(5):
        relay.ingress({})
    assert ref.arrival_wait(relay.arrival, wrapped) == 0
    assert ref.arrival_wait(relay.arrival, recent) == 5
    heads = {0: (2, 6, stamped(100, 1), wrapped), 3: (2, 6, stamped(100, 2), recent)}
    assert relay.ingress(heads) == {3}


def test_egress_schedule():
    relay = ref.RelayReference(sched_length=3)
    for slot in range(4):
        relay.write_route_rotated(slot, 0x8 | slot)
    relay.write_route(1, 2, 0x0)
    for stamp in range(3):
        for domain in range(8):
            relay.ingress({0: (domain, 1, stamped(stamp, domain))})
    sent = [relay.egress(1) for _ in range(8)]
    assert [slot[1] for slot in sent if slot[0]] == [1, 2, 4, 1, 2, 4]
    assert [slot[0] for slot in sent] == [1, 1, 0, 1, 1, 1, 0, 1]
    assert relay.egress(1) == (1, 1, stamped(2, 1))
