# ----------------------------------------------------------------------------
# test_cycle_model.py: short runs of the arbitration cycle model
# ----------------------------------------------------------------------------
import pytest

import cycle_model


def test_scheduled_traffic_reaches_full_rate():
    passed, grants = cycle_model.scenario_scheduled(60000, seed=2)
    assert grants >= 0.735
    assert passed


def test_random_domains_saturate_near_069():
    passed, grants = cycle_model.scenario_random(20000, seed=3)
    assert 0.67 <= grants <= 0.71
    assert passed


def test_elastic_fifo_sees_writes_after_three_edges():
    fifo = cycle_model.ElasticFifo(4, write_period=1280.0, read_period=941.0)
    fifo.write(0.0, "word")
    assert not fifo.reader_ready(2 * 941.0)
    assert fifo.reader_ready(2 * 941.0 + 1)
    fifo.read(2000.0)
    assert fifo.take_seen_reads(2000.0 + 2 * 1280.0) == 0
    assert fifo.take_seen_reads(2000.0 + 2 * 1280.0 + 1) == 1


def test_port_bursts_carry_full_rate_without_drop():
    passed, (gbps, drops, used, longest) = cycle_model.scenario_burst(20000, seed=2)
    assert drops == 0
    assert gbps >= 399.5
    assert longest <= cycle_model.QUEUE_CAP
    assert passed


def test_port_bursts_drop_below_the_smallest_cap():
    passed, (gbps, drops, used, longest) = cycle_model.scenario_burst(20000, seed=2, cap=29)
    assert drops > 0
    assert not passed


def test_flooded_queue_stops_at_its_cap():
    passed, (flooded_drops, other_drops, flooded_peak, used) = cycle_model.scenario_flood(45000, seed=2)
    assert flooded_drops > 0
    assert other_drops == 0
    assert min(flooded_peak) >= cycle_model.QUEUE_CAP - 1
    assert passed


@pytest.mark.parametrize("reserve, cap", [(4, 128), (8, 32)])
def test_flood_takes_other_queues_share(reserve, cap):
    passed, (flooded_drops, other_drops, flooded_peak, used) = cycle_model.scenario_flood(45000, seed=2,
                                                                                          reserve=reserve, cap=cap)
    assert other_drops > 0
    assert not passed


@pytest.mark.parametrize("rows", [cycle_model.LIMIT_EGRESS_TABLES, cycle_model.LIMIT_INGRESS_TABLES],
                         ids=["egress", "ingress"])
def test_domain_limit_tables_run_without_underrun_or_drop(rows):
    underruns, rx_drops, ingress_drops = cycle_model.limit_run(rows, seed=1, depth=16, window=6000)
    assert underruns == 0
    assert rx_drops == 0
    assert ingress_drops == 0


def test_write_grant_takes_the_longer_wait_on_equal_stamps():
    assert cycle_model.write_winner([(0, 100, 40), (3, 100, 37)], reference=0, pointer=0, cycle=41) == 3
    assert cycle_model.write_winner([(0, 100, 40), (3, 100, 40), (5, 100, 38)], reference=0, pointer=0, cycle=41) == 5


def test_write_grant_takes_turns_on_equal_stamps_and_waits():
    offers = [(0, 100, 40), (3, 100, 40), (5, 100, 44)]
    assert cycle_model.write_winner(offers, reference=0, pointer=1, cycle=45) == 3
    assert cycle_model.write_winner(offers, reference=0, pointer=4, cycle=45) == 0


def test_write_grant_orders_stamps_before_waits():
    assert cycle_model.write_winner([(0, 99, 44), (3, 100, 0)], reference=0, pointer=3, cycle=45) == 0
    assert cycle_model.write_winner([(0, 100, 45 - 256), (3, 100, 40)], reference=0, pointer=0, cycle=45) == 3
