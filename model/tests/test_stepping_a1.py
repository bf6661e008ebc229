import pytest

from driver import Driver, tag_of
from rri_model import (REG_CREDIT, REG_STATUS, REG_UNCORR_COUNT, STATUS_CREDIT_OVF, STATUS_PROTO,
                       STATUS_UNCORR)

PORT = 1
BANK = 2
SLOT = 5


def held_port(credits=0, a1=True):
    driver = Driver(credits=0, a1=a1)
    driver.refund[PORT] = False
    driver.run(10)
    for _ in range(credits):
        driver.step(**{f"req{PORT}_credit": 1})
    return driver


def credit_count(driver):
    return driver.model.read_reg(REG_CREDIT[PORT])


def beat_edges(driver):
    return [beat.edge for beat in driver.beats if beat.port == PORT]


def staged_line(driver, slot=SLOT):
    driver.line(tag_of(BANK, slot))
    driver.run(30)


# a line with a double error in one beat, returning the edge that samples its last sector
def uncorrectable_line(driver, beat=1, slot=SLOT):
    tag = tag_of(BANK, slot)
    for sector in range(3):
        driver.sector(tag, sector)
    driver.drain()
    driver.run(5)
    driver.model.inject(BANK, beat >> 1, slot << 1 | beat & 1, 1, 0b11 << 7)
    driver.sector(tag, 3)
    driver.step()
    return driver.edge


def status_edges(driver, cycles=30, **inputs):
    found = {}
    for _ in range(cycles):
        driver.step(**inputs)
        status = driver.model.read_reg(REG_STATUS)
        if status & STATUS_UNCORR:
            found.setdefault("status", driver.edge)
        if driver.model.read_reg(REG_UNCORR_COUNT):
            found.setdefault("count", driver.edge)
    return found


# change a, four credits before a start

@pytest.mark.parametrize("credits", [3, 4])
def test_a1_start_needs_credits_for_four_beats(credits):
    driver = held_port(credits)
    staged_line(driver)
    edges = beat_edges(driver)
    if credits == 3:
        assert edges == []
        assert credit_count(driver) == 3
    else:
        assert edges == list(range(edges[0], edges[0] + 4))
        assert credit_count(driver) == 0


def test_a1_fourth_credit_pays_for_beat_0_at_the_third_edge():
    driver = held_port(3)
    staged_line(driver)
    driver.step(**{f"req{PORT}_credit": 1})
    pulse_edge = driver.edge
    driver.step()
    assert credit_count(driver) == 4
    driver.run(10)
    edges = beat_edges(driver)
    assert edges[0] - pulse_edge == 3
    assert edges == list(range(edges[0], edges[0] + 4))


def test_a0_starts_with_one_credit():
    driver = held_port(1, a1=False)
    staged_line(driver)
    assert len(beat_edges(driver)) == 1
    assert credit_count(driver) == 0


def start_edge_of_line(credits):
    probe = held_port(credits)
    probe.line(tag_of(BANK, SLOT))
    probe.run(30)
    return beat_edges(probe)[0] - 1


@pytest.mark.parametrize("pulsed", [(0,), (0, 1, 2, 3)], ids=["start", "start_and_beats"])
def test_a1_credit_counted_at_start_and_decrement_edges(pulsed):
    start_edge = start_edge_of_line(4)
    driver = held_port(4)
    driver.line(tag_of(BANK, SLOT))
    counts = {}
    while driver.edge < start_edge + 6:
        pulse = (driver.edge + 1 - (start_edge - 1)) in pulsed
        driver.step(**{f"req{PORT}_credit": int(pulse)})
        counts[driver.edge] = credit_count(driver)
    edges = beat_edges(driver)
    assert edges == list(range(start_edge + 1, start_edge + 5))
    expected = [4, 3, 2, 1] if pulsed == (0,) else [4, 4, 4, 4]
    assert [counts[start_edge + k] for k in range(4)] == expected


def test_a1_second_line_waits_for_four_credits_again():
    driver = held_port(5)
    driver.line(tag_of(BANK, SLOT))
    driver.line(tag_of(BANK - 1, SLOT))
    driver.run(40)
    assert len(beat_edges(driver)) == 4
    assert credit_count(driver) == 1
    for _ in range(2):
        driver.step(**{f"req{PORT}_credit": 1})
    driver.run(10)
    assert len(beat_edges(driver)) == 4
    driver.step(**{f"req{PORT}_credit": 1})
    driver.run(10)
    edges = beat_edges(driver)
    assert len(edges) == 8
    assert edges[4:] == list(range(edges[4], edges[4] + 4))


# change b, sticky uncorrectable flag

@pytest.mark.parametrize("beat", [0, 1, 2])
def test_a1_uncorrectable_flag_one_edge_before_the_counter(beat):
    driver = Driver(a1=True)
    driver.run(20)
    last_sector_edge = uncorrectable_line(driver, beat)
    found = status_edges(driver)
    assert found["status"] - last_sector_edge + 1 == 10 + beat
    assert found["count"] - last_sector_edge + 1 == 11 + beat
    assert driver.model.read_reg(REG_STATUS) == STATUS_UNCORR


def test_a0_uncorrectable_flag_reads_zero():
    driver = Driver(a1=False)
    driver.run(20)
    uncorrectable_line(driver)
    found = status_edges(driver)
    assert "status" not in found
    assert "count" in found
    driver.model.write_reg(REG_STATUS, STATUS_UNCORR)
    driver.step()
    assert driver.model.read_reg(REG_STATUS) == 0


def test_a1_uncorrectable_flag_reset_value_and_read():
    driver = Driver(a1=True)
    assert driver.model.read_reg(REG_STATUS) == 0
    driver.run(20)
    assert driver.model.read_reg(REG_STATUS) == 0
    uncorrectable_line(driver)
    driver.run(30)
    assert driver.model.read_reg(REG_STATUS) == STATUS_UNCORR


def test_a1_uncorrectable_flag_write_one_to_clear_set_wins():
    probe = Driver(a1=True)
    probe.run(20)
    start = probe.edge
    uncorrectable_line(probe)
    set_edge = status_edges(probe)["status"] - start

    for write_edge in range(set_edge - 2, set_edge + 3):
        driver = Driver(a1=True)
        driver.run(20)
        uncorrectable_line(driver)
        while driver.edge - start < set_edge + 3:
            if driver.edge - start + 1 == write_edge:
                driver.model.write_reg(REG_STATUS, STATUS_UNCORR)
            driver.step()
        expected = STATUS_UNCORR if write_edge <= set_edge else 0
        assert driver.model.read_reg(REG_STATUS) == expected, f"write at edge {write_edge}"


def test_a1_uncorrectable_flag_cleared_by_one_only():
    driver = Driver(a1=True, credits=33)
    driver.run(20)
    driver.sector(tag_of(0, 0), 2, pc=0)
    uncorrectable_line(driver)
    driver.run(30)
    assert driver.model.read_reg(REG_STATUS) == STATUS_PROTO | STATUS_CREDIT_OVF | STATUS_UNCORR

    for value, left in ((0, 0x7), (STATUS_PROTO | STATUS_CREDIT_OVF, STATUS_UNCORR), (0xFFFF_FFFB, STATUS_UNCORR),
                        (STATUS_UNCORR, 0)):
        driver.model.write_reg(REG_STATUS, value)
        driver.step()
        assert driver.model.read_reg(REG_STATUS) == left, f"write of {value:#x}"


def test_a1_uncorrectable_flag_cleared_by_ctrl_reset():
    driver = Driver(a1=True)
    driver.run(20)
    uncorrectable_line(driver)
    driver.run(30)
    assert driver.model.read_reg(REG_STATUS) == STATUS_UNCORR
    for edge in range(1, 17):
        driver.step(ctrl_rst_n=0)
        assert driver.model.read_reg(REG_STATUS) == (STATUS_UNCORR if edge < 5 else 0)
    for _ in range(4):
        driver.step()
        assert driver.model.read_reg(REG_STATUS) == 0


@pytest.mark.parametrize("offset", range(-2, 4))
def test_a1_uncorrectable_event_around_ctrl_reset_entry(offset):
    probe = Driver(a1=True)
    probe.run(20)
    start = probe.edge
    uncorrectable_line(probe)
    set_edge = status_edges(probe)["status"] - start

    # the reset is first sampled at edge A1 and takes effect at A5, so the set edge lands at A5 + offset
    first_low = set_edge - offset - 4
    driver = Driver(a1=True)
    driver.run(20)
    uncorrectable_line(driver)
    history = {}
    while driver.edge - start < first_low + 30:
        low = first_low <= driver.edge - start + 1 < first_low + 16
        driver.step(ctrl_rst_n=int(not low))
        history[driver.edge - start] = driver.model.read_reg(REG_STATUS)
    assert history[set_edge] == (STATUS_UNCORR if offset < 0 else 0)
    assert all(history[edge] == 0 for edge in history if edge >= first_low + 4)


def after_ctrl_reset(high_edges=4):
    driver = Driver(a1=True)
    driver.run(20)
    for _ in range(16):
        driver.step(ctrl_rst_n=0)
    for _ in range(high_edges):
        driver.step()
    return driver


@pytest.mark.parametrize("edge, taken", [("E4", False), ("E5", True)])
def test_a1_bank_event_at_the_end_of_ctrl_reset(edge, taken):
    # the bank's event register is set directly, as by an uncorrectable beat read at the last reset
    # edge, which the reset clears, or at the first edge after it
    driver = after_ctrl_reset(3 if edge == "E4" else 4)
    driver.model.banks[BANK].ev_uncorr = True
    driver.run(5)
    assert driver.model.read_reg(REG_STATUS) == (STATUS_UNCORR if taken else 0)


def test_a1_first_line_after_ctrl_reset_sets_the_flag():
    driver = after_ctrl_reset()
    assert driver.model.read_reg(REG_STATUS) == 0
    edge = uncorrectable_line(driver, 0)
    assert status_edges(driver)["status"] - edge + 1 == 10


def test_a1_uncorrectable_flag_kept_and_set_through_fab_reset():
    driver = Driver(a1=True)
    driver.run(20)
    uncorrectable_line(driver, slot=SLOT)
    found = status_edges(driver, fab_rst_n=0)
    assert "status" in found
    driver.step(fab_rst_n=1)
    assert driver.model.read_reg(REG_STATUS) == STATUS_UNCORR

    # the set edge is the first edge after the fab reset
    driver.model.write_reg(REG_STATUS, STATUS_UNCORR)
    driver.step()
    assert driver.model.read_reg(REG_STATUS) == 0
    uncorrectable_line(driver, beat=1, slot=SLOT + 4)
    assert "status" not in status_edges(driver, cycles=9, fab_rst_n=0)
    driver.step(fab_rst_n=1)
    assert driver.model.read_reg(REG_STATUS) == STATUS_UNCORR
