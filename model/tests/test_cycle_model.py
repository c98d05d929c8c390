# ----------------------------------------------------------------------------
# test_cycle_model.py: short runs of the arbitration cycle model
# ----------------------------------------------------------------------------
import cycle_model


def test_scheduled_traffic_reaches_full_rate():
    passed, grants = cycle_model.scenario_scheduled(60000, seed=2)
    assert grants >= 0.735
    assert passed


def test_random_domains_saturate_near_062():
    passed, grants = cycle_model.scenario_random(20000, seed=3)
    assert 0.58 <= grants <= 0.66
    assert passed


def test_elastic_fifo_sees_writes_after_three_edges():
    fifo = cycle_model.ElasticFifo(4, write_period=1280.0, read_period=941.0)
    fifo.write(0.0, "word")
    assert not fifo.reader_ready(2 * 941.0)
    assert fifo.reader_ready(2 * 941.0 + 1)
    fifo.read(2000.0)
    assert fifo.take_seen_reads(2000.0 + 2 * 1280.0) == 0
    assert fifo.take_seen_reads(2000.0 + 2 * 1280.0 + 1) == 1
