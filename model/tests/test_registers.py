import pytest

from driver import Driver, data_for, tag_of
from rri_model import (BEAT_CORRECTED, BEAT_UNCORRECTABLE, ID_VALUE, REG_CORR_COUNT, REG_CREDIT, REG_ID,
                       REG_PROTO_COUNT, REG_SLOTS, REG_STATUS, REG_UNCORR_COUNT, STATUS_CREDIT_OVF, STATUS_PROTO,
                       STATUS_UNCORR)


def wrong_channel(driver, pc=1):
    driver.sector(tag_of(0, 0), 0 if pc else 2, pc=pc)


def first_edge(condition, setup, cycles=12):
    driver = Driver()
    setup(driver)
    for _ in range(cycles):
        driver.step()
        if condition(driver.model):
            return driver.edge
    raise AssertionError("condition never held")


def test_register_map():
    model = Driver(slots=28).model
    assert model.read_reg(REG_ID) == ID_VALUE
    assert model.read_reg(REG_SLOTS) == 28
    assert model.read_reg(0x028) == 0
    assert model.read_reg(0xFFC) == 0
    model.write_reg(REG_ID, 0)
    model.step({})
    assert model.read_reg(REG_ID) == ID_VALUE
    with pytest.raises(ValueError):
        model.read_reg(0x002)


def test_counters_count_several_events_per_cycle_and_saturate():
    driver = Driver()
    wrong_channel(driver, 0)
    wrong_channel(driver, 1)
    driver.run(10)
    assert driver.model.read_reg(REG_PROTO_COUNT) == 2

    driver.model.write_reg(REG_PROTO_COUNT, 0xFFFE)
    driver.step()
    assert driver.model.read_reg(REG_PROTO_COUNT) == 0xFFFE
    for _ in range(3):
        wrong_channel(driver, 0)
        wrong_channel(driver, 1)
    driver.run(10)
    assert driver.model.read_reg(REG_PROTO_COUNT) == 0xFFFF


def test_status_write_one_to_clear_set_wins():
    set_edge = first_edge(lambda model: model.read_reg(REG_STATUS) & STATUS_PROTO, wrong_channel)
    for write_edge in range(1, set_edge + 3):
        driver = Driver()
        wrong_channel(driver)
        for edge in range(1, set_edge + 4):
            if edge == write_edge:
                driver.model.write_reg(REG_STATUS, STATUS_PROTO)
            driver.step()
        expected = STATUS_PROTO if write_edge <= set_edge else 0
        assert driver.model.read_reg(REG_STATUS) & STATUS_PROTO == expected


def test_counter_write_wins_over_increment():
    count_edge = first_edge(lambda model: model.read_reg(REG_PROTO_COUNT), wrong_channel)
    for write_edge in range(1, count_edge + 3):
        driver = Driver()
        wrong_channel(driver)
        for edge in range(1, count_edge + 4):
            if edge == write_edge:
                driver.model.write_reg(REG_PROTO_COUNT, 0x1234)
            driver.step()
        expected = 0x1235 if write_edge < count_edge else 0x1234
        assert driver.model.read_reg(REG_PROTO_COUNT) == expected


def test_credit_overflow():
    driver = Driver(credits=33)
    driver.run(40)
    assert driver.model.read_reg(REG_CREDIT[0]) == 31
    assert driver.model.read_reg(REG_STATUS) == STATUS_CREDIT_OVF
    driver.model.write_reg(REG_STATUS, STATUS_CREDIT_OVF)
    driver.step()
    assert driver.model.read_reg(REG_STATUS) == 0


def row(slot, sector):
    return slot << 1 | sector & 1


@pytest.mark.parametrize("a1", [False, True])
def test_ecc_injection(a1):
    driver = Driver(a1=a1)
    driver.run(20)
    model = driver.model
    bank = 3
    first = tag_of(bank, 6)
    second = tag_of(bank, 9)

    # write three sectors of each line, flip bits, then complete the lines
    for sector in (0, 1, 2):
        driver.sector(first, sector)
    for sector in (1, 2, 3):
        driver.sector(second, sector)
    driver.drain()
    driver.run(5)
    model.inject(bank, 0, row(6, 0), 2, 1 << 17)
    model.inject(bank, 0, row(6, 1), 0, 0b11 << 40)
    model.inject(bank, 1, row(6, 2), 4, 1 << 8 * 3 + 5)
    model.inject(bank, 0, row(9, 1), 4, 1 << 33)
    model.inject(bank, 0, row(9, 1), 1, 1 << 60)
    driver.sector(first, 3)
    driver.sector(second, 0)
    driver.run(60)

    lines = {group[0].tag: group for group in driver.lines()}
    assert [beat.status for beat in lines[first]] == [BEAT_CORRECTED, BEAT_UNCORRECTABLE, BEAT_CORRECTED, 0]
    assert [beat.status for beat in lines[second]] == [0, BEAT_UNCORRECTABLE, 0, 0]
    assert lines[first][1].data == data_for(first, 1) ^ 0b11 << 40
    assert lines[second][1].data == data_for(second, 1) ^ 1 << 64 + 60
    for beat in lines[first][0:1] + lines[first][2:] + lines[second][0:1] + lines[second][2:]:
        assert beat.data == data_for(beat.tag, beat.sector)

    assert model.read_reg(REG_CORR_COUNT) == 2
    assert model.read_reg(REG_UNCORR_COUNT) == 2
    assert model.read_reg(REG_STATUS) == (STATUS_UNCORR if a1 else 0)


def test_ctrl_reset_accepts_from_fifth_edge():
    driver = Driver(credits=0)
    wrong_channel(driver)
    driver.run(10)
    assert driver.model.read_reg(REG_PROTO_COUNT) == 1

    for _ in range(16):
        driver.step(ctrl_rst_n=0)
    assert driver.model.read_reg(REG_PROTO_COUNT) == 0
    assert driver.model.read_reg(REG_STATUS) == 0

    sector = {"dfi_pc1_valid": 1, "dfi_pc1_tag": 0, "dfi_pc1_sector": 0}
    driver.step(ctrl_rst_n=1)
    driver.step(ctrl_rst_n=1)
    driver.step(ctrl_rst_n=1)
    driver.step(ctrl_rst_n=1, req0_credit=1, **sector)
    driver.step(ctrl_rst_n=1, req1_credit=1, **sector)
    driver.run(10)
    assert driver.model.read_reg(REG_PROTO_COUNT) == 1
    assert driver.model.read_reg(REG_CREDIT[0]) == 0
    assert driver.model.read_reg(REG_CREDIT[1]) == 1
