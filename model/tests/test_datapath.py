import pytest

from driver import Driver, data_for, tag_of
from rri_model import REG_CREDIT, REG_PROTO_COUNT, REG_STATUS, STATUS_PROTO


def started():
    driver = Driver()
    driver.run(20)
    return driver


def test_idle_latency_is_11_edges():
    driver = started()
    driver.line(tag_of(1, 1))
    driver.drain()
    last_sector_edge = driver.edge
    driver.run(30)
    assert driver.beats[0].edge - last_sector_edge + 1 == 11


@pytest.mark.parametrize("bank", range(4))
def test_line_leaves_as_four_beats_sector_0_first(bank):
    driver = started()
    tag = tag_of(bank, 6)
    driver.line(tag)
    driver.run(40)
    [group] = driver.lines()
    assert [beat.edge for beat in group] == list(range(group[0].edge, group[0].edge + 4))
    assert group[0].port == 2
    assert group[0].tag == tag
    driver.check_data()
    assert driver.releases == [(group[3].edge + 5, tag)]


@pytest.mark.parametrize("second_slot", [8, 5], ids=["same_requester", "other_requester"])
def test_two_lines_complete_in_one_cycle(second_slot):
    driver = started()
    first = tag_of(0, 4)
    second = tag_of(0, second_slot)
    for tag, sector in ((first, 0), (second, 0), (second, 1)):
        driver.sector(tag, sector, pc=0)
    for tag, sector in ((first, 2), (first, 3), (second, 2)):
        driver.sector(tag, sector, pc=1)
    driver.sector(first, 1)
    driver.sector(second, 3)

    ready_together = False
    for _ in range(60):
        driver.step()
        ready_together |= driver.model.banks[0].ready[4] and driver.model.banks[0].ready[second_slot]
    assert ready_together

    assert sorted(group[0].tag for group in driver.lines()) == sorted([first, second])
    driver.check_data()
    assert sorted(released for _, released in driver.releases) == sorted([first, second])
    assert driver.model.read_reg(REG_PROTO_COUNT) == 0


def test_duplicate_and_wrong_pseudo_channel_dropped():
    driver = Driver()
    driver.refund[3] = False
    driver.pulses[3] = 0
    driver.run(20)
    tag = tag_of(2, 3)

    driver.sector(tag, 0, pc=1)
    driver.sector(tag, 2, pc=0)
    driver.align()
    driver.sector(tag, 0)
    driver.sector(tag, 0, data=0xDEAD)
    driver.sector(tag, 1)
    driver.sector(tag, 2)
    driver.sector(tag, 3)
    driver.run(40)
    assert driver.model.read_reg(REG_PROTO_COUNT) == 3
    assert driver.model.read_reg(REG_STATUS) & STATUS_PROTO

    # the line is picked but held in staging, so its slot is not released yet
    assert driver.beats == []
    driver.sector(tag, 3, data=0xBEEF)
    driver.run(20)
    assert driver.model.read_reg(REG_PROTO_COUNT) == 4

    driver.refund[3] = True
    driver.pulses[3] = 4
    driver.run(40)
    [group] = driver.lines()
    assert group[0].tag == tag
    driver.check_data()
    assert driver.releases and [released for _, released in driver.releases] == [tag]


def test_slot_beyond_slots_dropped():
    driver = Driver(slots=24)
    driver.run(20)
    driver.sector(tag_of(1, 24), 0)
    driver.sector(tag_of(1, 31), 2, pc=0)
    driver.line(tag_of(1, 23))
    driver.run(40)
    assert driver.model.read_reg(REG_PROTO_COUNT) == 2
    [group] = driver.lines()
    assert group[0].tag == tag_of(1, 23)
    assert group[0].port == 3


def test_credit_rule_a0():
    driver = Driver(credits=0)
    driver.refund[1] = False
    first = tag_of(1, 1)
    second = tag_of(2, 1)
    driver.line(first)
    driver.line(second)
    driver.run(40)
    assert driver.beats == []

    # one credit per beat, the started line holds the port
    for count in range(1, 9):
        driver.pulses[1] = 1
        driver.run(6)
        assert len(driver.beats) == count
    first_line, second_line = driver.lines(1)
    assert first_line[0].tag == first
    assert second_line[0].tag == second
    assert first_line[3].edge < second_line[0].edge
    assert driver.model.read_reg(REG_CREDIT[1]) == 0


def test_credit_rule_a0_three_credits_send_three_beats():
    driver = Driver(credits=0)
    driver.refund[1] = False
    driver.line(tag_of(1, 1))
    driver.run(30)
    driver.pulses[1] = 3
    driver.run(30)
    assert [beat.sector for beat in driver.beats] == [0, 1, 2]


def test_credit_rule_a1():
    driver = Driver(credits=0, a1=True)
    driver.refund[1] = False
    driver.line(tag_of(1, 1))
    driver.run(30)
    driver.pulses[1] = 3
    driver.run(30)
    assert driver.beats == []
    assert driver.model.read_reg(REG_CREDIT[1]) == 3

    driver.pulses[1] = 1
    driver.run(30)
    [group] = driver.lines()
    assert [beat.edge for beat in group] == list(range(group[0].edge, group[0].edge + 4))
    assert driver.model.read_reg(REG_CREDIT[1]) == 0


@pytest.mark.parametrize("a1, stalled_credits", [(False, 0), (False, 1), (True, 0), (True, 3)])
def test_requesters_without_credits_do_not_block_others(a1, stalled_credits):
    driver = Driver(a1=a1)
    for port in (0, 1):
        driver.pulses[port] = stalled_credits
        driver.refund[port] = False
    tags = [tag_of(bank, slot) for slot in range(8) for bank in range(4)]
    for tag in tags:
        driver.line(tag)
    driver.run(300)

    for port in (2, 3):
        lines = driver.lines(port)
        assert sorted(group[0].tag for group in lines) == sorted(t for t in tags if t >> 2 & 3 == port)
    for port in (0, 1):
        assert sum(beat.port == port for beat in driver.beats) == (0 if a1 else stalled_credits)

    for port in (0, 1):
        driver.refund[port] = True
        driver.pulses[port] = 16
    driver.run(300)
    assert sorted(group[0].tag for group in driver.lines()) == sorted(tags)
    driver.check_data()
    assert sorted(released for _, released in driver.releases) == sorted(tags)


def test_tag_released_only_after_fourth_beat():
    driver = Driver(credits=0)
    driver.refund[0] = False
    tag = tag_of(0, 4)
    driver.pulses[0] = 1
    driver.line(tag)
    driver.run(60)
    assert len(driver.beats) == 1
    assert driver.releases == []

    driver.pulses[0] = 3
    driver.run(40)
    [group] = driver.lines(0)
    [(release_edge, released)] = driver.releases
    assert released == tag
    assert release_edge > group[3].edge

    # reuse of the tag after its release carries the new line
    driver.pulses[0] = 4
    driver.line(tag, salt=1)
    driver.run(40)
    second = driver.lines(0)[1]
    assert [beat.data for beat in second] == [data_for(tag, sector, 1) for sector in range(4)]


def test_release_merge_of_four_banks_in_one_cycle():
    driver = Driver(credits=0)
    tags = [tag_of(bank, bank) for bank in range(4)]
    for tag in tags:
        driver.line(tag)
    driver.run(40)

    driver.pulses = [4] * 4
    driver.refund = [False] * 4
    driver.run(40)
    groups = driver.lines()
    assert len({group[3].edge for group in groups}) == 1

    edges = [edge for edge, _ in driver.releases]
    assert edges == list(range(edges[0], edges[0] + 4))
    assert [released for _, released in driver.releases] == tags


def run_scheduler(driver, tags, cycles):
    free = list(tags)
    issued = 0
    for _ in range(cycles):
        if not any(driver.queue) and free:
            driver.line(free.pop(0))
            issued += 1
        seen = len(driver.releases)
        driver.step()
        free.extend(released for _, released in driver.releases[seen:])
    return issued


def lines_in_window(driver, start, end):
    return sum(beat.sector == 0 and start <= beat.edge < end for beat in driver.beats)


def test_sustained_full_rate():
    driver = started()
    issued = run_scheduler(driver, range(128), 1000)
    rate = lines_in_window(driver, 200, 1000) / 800
    driver.run(100)
    assert len(driver.lines()) == issued
    assert len(driver.releases) == issued
    driver.check_data()
    assert driver.model.read_reg(REG_PROTO_COUNT) == 0

    # two sectors of 32 bytes per ns at the ports
    assert rate * 128 >= 63.5


@pytest.mark.parametrize("field", [0, 2], ids=["one_bank", "one_requester"])
def test_one_bank_or_one_port_gives_a_line_every_four_cycles(field):
    driver = started()
    run_scheduler(driver, [tag for tag in range(128) if tag >> field & 3 == 0], 800)
    rate = lines_in_window(driver, 200, 800) / 600
    assert 0.24 <= rate <= 0.25
