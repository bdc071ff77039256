import random
import sys
from collections import deque
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import scenarios
from vcs_model import (
    CLAMP,
    COUNT_MAX,
    CTRL_ADDRESS,
    DEPTH_ADDRESS,
    DOUBLE_ERROR,
    DROP,
    DROP_COUNT_ADDRESS,
    HALT,
    ID_ADDRESS,
    ID_VALUE,
    IRQ_ENABLE_ADDRESS,
    IRQ_STATUS_ADDRESS,
    REVISION_ADDRESS,
    SLOT_STEP,
    STAMP_MASK,
    STATUS_ADDRESS,
    SpiRegisters,
    VcsModel,
    earlier,
    stored_increment,
)

REPOSITORY = Path(__file__).resolve().parent.parent


def shifted(start, **options):
    model = VcsModel(**options)
    model.now = start
    model.last = [start] * model.depth
    return model


def random_traffic(model, slots, seed, stall_rate=0.0):
    generator = random.Random(seed)
    for conn in range(model.depth):
        model.set_increment(conn, generator.choice([16, 20, 48, 160, 1600, 16383, 1]))
    departures = []
    stall = 0
    for slot in range(slots):
        if stall == 0 and generator.random() < stall_rate:
            stall = generator.randint(1, 40)
        room = stall == 0
        stall = max(stall - 1, 0)
        arrival = None
        if generator.random() < 0.9:
            arrival = (generator.randrange(model.depth + 4), slot)
        if generator.random() < 0.002:
            model.set_increment(generator.randrange(model.depth), generator.choice([0, 16, 100, 9000]))
        departures.append(model.step(arrival, room))
    return departures


# COMPARE
def test_wraparound_compare():
    assert earlier(10, 20)
    assert not earlier(20, 10)
    assert not earlier(7, 7)
    assert earlier(65530, 10)
    assert not earlier(10, 65530)
    assert earlier(0, 32767)
    assert not earlier(32767, 0)


def test_rate_words_are_rounded():
    model = VcsModel(depth=96)
    assert [stored_increment(value) for value in (0, 1, 15, 16, 16383, 16384, 65535)] == [0, 16, 16, 16, 16383, 16383, 16383]
    assert model.set_increment(95, 5)
    assert model.increment[95] == 16
    assert not model.set_increment(96, 100)
    assert model.queue_length(96) == 0


# ORDER
def test_lone_connection_leaves_every_slot():
    model = VcsModel()
    model.set_increment(4, 1600)
    departures = [model.step((4, index) if index < 10 else None) for index in range(14)]
    assert departures[:2] == [None, None]
    assert departures[2:12] == [(4, index) for index in range(10)]
    assert departures[12:] == [None, None]


def test_smaller_increment_leaves_first():
    model = VcsModel()
    model.set_increment(0, 16383)
    model.step((0, 0))
    for conn, increment in ((1, 64), (2, 16), (3, 32)):
        model.set_increment(conn, increment)
        model.step((conn, conn), room=False)
    model.step(room=False)
    order = [model.step()[0] for _ in range(4)]
    assert order == [2, 3, 1, 0]


@pytest.mark.parametrize("first, second", [(5, 3), (3, 5)])
def test_equal_stamps_leave_in_stamp_order(first, second):
    model = VcsModel()
    model.set_increment(0, 16383)
    model.set_increment(first, 48)
    model.set_increment(second, 48)
    model.step((0, 0))
    model.step(room=False)
    now = model.now
    model.step((first, 1), room=False)
    model.step((second, 2), room=False)
    model.step(room=False)
    assert model.now == now
    assert model.last[first] == model.last[second] == now + 48
    assert [model.step()[0] for _ in range(2)] == [first, second]


@pytest.mark.parametrize("start", [65000, 32760, 49152, 65535])
def test_order_is_unchanged_across_wraparound(start):
    reference = random_traffic(shifted(0), 6000, seed=3, stall_rate=0.02)
    moved = random_traffic(shifted(start), 6000, seed=3, stall_rate=0.02)
    assert moved == reference


def test_queue_order_within_connection():
    model = VcsModel()
    departures = random_traffic(model, 8000, seed=11, stall_rate=0.01)
    seen = {}
    for departed in departures:
        if departed is not None:
            conn, desc = departed
            assert desc > seen.get(conn, -1)
            seen[conn] = desc


# NOW
def test_now_holds_in_a_stall_and_jumps_at_a_pop():
    model = VcsModel()
    model.set_increment(1, 1600)
    model.step((1, 0))
    model.step((1, 1))
    assert model.now == 2 * SLOT_STEP
    model.step(room=False)
    model.step(room=False)
    assert model.now == 2 * SLOT_STEP
    assert model.step() == (1, 0)
    assert model.now == 2 * SLOT_STEP + 1600
    assert model.last[1] == model.now + 1600
    assert model.step() == (1, 1)
    assert model.now == 2 * SLOT_STEP + 3200


def test_clamp_only_keeps_the_slot_step():
    model = VcsModel(clamp_only=True)
    model.set_increment(1, 1600)
    model.step((1, 0))
    model.step((1, 1))
    model.step(room=False)
    assert model.now == 3 * SLOT_STEP
    model.step()
    assert model.now == 4 * SLOT_STEP
    assert model.last[1] == 2 * SLOT_STEP + 1600 + 1600


def test_clamp_only_drifts_to_equal_shares():
    marks = scenarios.shares(clamp_only=True)
    assert marks[6000][0] / marks[6000][1] > 1.35
    assert marks[20000][0] / marks[20000][1] < 1.15


def test_clock_gate_freezes_now():
    model = VcsModel(clock_gate=True)
    for _ in range(100):
        model.step()
    assert model.now == 4 * SLOT_STEP
    assert model.gated_slots == 96


# RE-STAMP
def test_disabled_connection_drains_at_the_lowest_rate():
    model = VcsModel()
    model.set_increment(2, 32)
    for index in range(3):
        model.step((2, index), room=False)
    model.step(room=False)
    model.set_increment(2, 0)
    assert model.step() == (2, 0)
    assert model.last[2] == (model.now + CLAMP) & STAMP_MASK
    model.step((2, 9))
    assert model.drop_reasons["disabled"] == 1


def test_uncorrectable_rate_word_drains_at_the_lowest_rate():
    model = VcsModel()
    model.set_increment(1, 16)
    model.set_increment(2, 16)
    for index in range(20):
        model.step((1, index), room=False)
        model.step((2, index), room=False)
    model.rate_word_error(2)
    departures = [model.step((1, slot)) for slot in range(1100)]
    slow = [slot for slot, departed in enumerate(departures) if departed and departed[0] == 2]
    assert model.drops == 0
    assert len(slow) == 2
    assert slow[1] - slow[0] >= 1023


def test_aliased_rate_word_error_restamps_with_the_misread_value():
    model = VcsModel()
    model.set_increment(3, 80)
    for index in range(3):
        model.step((3, index), room=False)
    model.step(room=False)
    model.rate_word_error(3, misread=91)
    assert model.step() == (3, 0)
    assert model.last[3] == (model.now + 91) & STAMP_MASK


def test_arrival_meets_the_departure_of_the_last_cell():
    model = VcsModel()
    model.set_increment(6, 160)
    model.step((6, 0))
    model.step()
    assert model.step((6, 1)) == (6, 0)
    departed_stamp = model.last[6]
    assert model.sorter == []
    assert model.step() is None
    assert model.now == departed_stamp + SLOT_STEP
    assert model.last[6] == (model.now + 160) & STAMP_MASK
    assert model.step() == (6, 1)


def test_arrival_joins_behind_remaining_cells():
    model = VcsModel()
    model.set_increment(6, 160)
    model.step((6, 0))
    model.step((6, 1))
    assert model.step((6, 2)) == (6, 0)
    assert [entry[2] for entry in model.sorter] == [6]
    assert model.step() == (6, 1)
    assert model.step() == (6, 2)


# DISCARDS
def test_discards():
    model = VcsModel(depth=96, buffers=3)
    model.set_increment(1, 16)
    model.step((96, 0))
    model.step((2, 0))
    assert model.drop_reasons == {"disabled": 1, "range": 1, "full": 0}

    for index in range(4):
        model.step((1, index), room=False)
    assert model.drop_reasons["full"] == 1
    assert model.queue_length(1) == 3

    assert model.step((1, 4)) == (1, 0)
    assert model.queue_length(1) == 3
    assert model.drops == 3
    assert list(model.queue[1]) == [1, 2, 4]


# SWEEP
def test_sweep_visits_one_connection_every_other_slot():
    model = shifted(0)
    model.clamp_only = True
    model.now = 1 << 14
    for _ in range(2 * model.depth + 1):
        model.step()
    assert model.sweep_rewrites == model.depth
    assert all((model.now - last) & STAMP_MASK <= SLOT_STEP * (2 * model.depth + 2) for last in model.last)


def test_long_idle_does_not_alias_last_stamps():
    model = VcsModel()
    model.set_increment(9, 1600)
    model.step((9, 0))
    for _ in range(3):
        model.step()
    for _ in range(100000):
        model.step()
    model.step((9, 1))
    model.step()
    assert model.last[9] == (model.now + 1600) & STAMP_MASK


def test_sweep_write_is_cancelled_by_an_arrival():
    model = shifted(0)
    model.clamp_only = True
    model.set_increment(0, 16)
    model.now = 1 << 14
    model.step()
    model.step()
    assert model.sweep_write == (0, model.now)
    model.step((0, 0))
    assert model.last[0] == 0
    assert model.sweep_rewrites == 0


# A pop can move now by 16,383, so a returning connection must not depend on its old last stamp.
def test_returning_connection_is_not_delayed_by_an_old_last_stamp():
    for cells in (2, 3, 5):
        age, ahead = scenarios.overtaken_last_stamp(cells)
        assert ahead <= 2


# STAMP WINDOW
@pytest.mark.parametrize("seed, depth", [(1, 128), (2, 96)])
def test_stamp_window_under_random_traffic_and_stalls(seed, depth):
    model = VcsModel(depth=depth)
    generator = random.Random(seed)
    offered = 0
    expected = [deque() for _ in range(depth)]
    for conn in range(depth):
        model.set_increment(conn, generator.choice([16, 17, 64, 400, 4000, 16383]))
    stall = 0
    bound = CLAMP
    for slot in range(30000):
        if stall == 0 and generator.random() < 0.01:
            stall = generator.randint(1, 300)
        room = stall == 0
        stall = max(stall - 1, 0)
        arrival = None
        if generator.random() < 0.95:
            arrival = (generator.randrange(depth + 2), slot)
            offered += 1
        if generator.random() < 0.001:
            model.set_increment(generator.randrange(depth), generator.choice([0, 16, 16383]))
        accepted = model.accepted
        departed = model.step(arrival, room)
        if model.accepted > accepted:
            expected[arrival[0]].append(arrival[1])
        if departed is not None:
            assert expected[departed[0]].popleft() == departed[1]

        offsets = [model.offset(stamp) for stamp in model.live_stamps()]
        if offsets:
            assert max(offsets) <= CLAMP
            assert min(offsets) >= 0
            assert max(offsets) - min(offsets) <= bound
    assert offered == model.accepted + model.drops
    assert model.drop_reasons["full"] > 0
    assert model.queued == sum(len(cells) for cells in expected)


def test_every_connection_backlogged_fills_every_slot():
    result = scenarios.full_load(slots=3000)
    assert result["per slot"] == 1.0
    assert result["emptied"] == 0
    assert result["spread"] <= result["bound"]


# REGISTERS
def run(registers, cycles):
    seen = []
    for access in cycles:
        irq = registers.irq
        seen.append((irq, registers.cycle(**access)))
    return seen


def read(registers, address):
    return registers.cycle(read=address)


def write(registers, address, data, **events):
    registers.cycle(write=(address, data), **events)


def interrupt_registers(registers):
    return [read(registers, address) for address in (IRQ_STATUS_ADDRESS, IRQ_ENABLE_ADDRESS, DROP_COUNT_ADDRESS)]


@pytest.mark.parametrize("revision", [0, 1])
def test_register_reset_values(revision):
    registers = SpiRegisters(revision=revision)
    assert interrupt_registers(registers) == [0, 0x0003, 0]
    assert read(registers, REVISION_ADDRESS) == revision
    assert read(registers, ID_ADDRESS) == ID_VALUE
    assert read(registers, DEPTH_ADDRESS) == 128
    assert not registers.irq

    write(registers, IRQ_ENABLE_ADDRESS, 0xFFFF, discard=True, halt=True, double_error=True)
    registers.cycle()
    assert registers.irq
    registers.reset()
    assert interrupt_registers(registers) == [0, 0x0003, 0]
    assert not registers.irq


@pytest.mark.parametrize("revision", [0, 1])
def test_soft_reset_keeps_the_interrupt_registers(revision):
    registers = SpiRegisters(revision=revision)
    registers.cycle(double_error=True, discard=True)
    write(registers, IRQ_ENABLE_ADDRESS, DOUBLE_ERROR)
    write(registers, CTRL_ADDRESS, 1)
    assert read(registers, CTRL_ADDRESS) == 0
    assert interrupt_registers(registers) == [DOUBLE_ERROR | (DROP if revision else 0), DOUBLE_ERROR, 1]


def test_drop_is_set_the_cycle_after_a_discard():
    registers = SpiRegisters(revision=1)
    write(registers, IRQ_ENABLE_ADDRESS, DOUBLE_ERROR | HALT | DROP)
    seen = run(registers, [dict(read=IRQ_STATUS_ADDRESS, discard=True), dict(read=IRQ_STATUS_ADDRESS),
                           dict(read=IRQ_STATUS_ADDRESS), {}])
    assert seen == [(False, 0), (False, DROP), (True, DROP), (True, None)]
    assert read(registers, DROP_COUNT_ADDRESS) == 1


def test_no_irq_with_drop_disabled():
    registers = SpiRegisters(revision=1)
    seen = run(registers, [dict(discard=True)] + [{}] * 9)
    assert not any(irq for irq, _ in seen)
    assert read(registers, IRQ_STATUS_ADDRESS) == DROP

    # enabling the pending bit raises irq two cycles after the write
    seen = run(registers, [dict(write=(IRQ_ENABLE_ADDRESS, DOUBLE_ERROR | HALT | DROP)), {}, {}])
    assert [irq for irq, _ in seen] == [False, False, True]


@pytest.mark.parametrize("revision, enable", [(0, 0x0003), (1, 0x0007)])
def test_irq_enable_bit_2_only_in_revision_1(revision, enable):
    registers = SpiRegisters(revision=revision)
    write(registers, IRQ_ENABLE_ADDRESS, 0x0007)
    assert read(registers, IRQ_ENABLE_ADDRESS) == enable
    write(registers, IRQ_ENABLE_ADDRESS, 0xFFFF)
    assert read(registers, IRQ_ENABLE_ADDRESS) == enable

    seen = run(registers, [dict(discard=True)] + [{}] * 9)
    assert any(irq for irq, _ in seen) == bool(revision)
    assert read(registers, IRQ_STATUS_ADDRESS) == (DROP if revision else 0)
    assert read(registers, DROP_COUNT_ADDRESS) == 1


@pytest.mark.parametrize("revision, bit, event", [
    (0, DOUBLE_ERROR, "double_error"),
    (0, HALT, "halt"),
    (1, DOUBLE_ERROR, "double_error"),
    (1, HALT, "halt"),
    (1, DROP, "discard"),
])
def test_set_and_clear_in_one_cycle_leave_the_bit_set(revision, bit, event):
    registers = SpiRegisters(revision=revision)
    write(registers, IRQ_STATUS_ADDRESS, bit, **{event: True})
    assert read(registers, IRQ_STATUS_ADDRESS) == bit
    write(registers, IRQ_STATUS_ADDRESS, 0xFFFF, **{event: True})
    assert read(registers, IRQ_STATUS_ADDRESS) == bit
    write(registers, IRQ_STATUS_ADDRESS, bit)
    assert read(registers, IRQ_STATUS_ADDRESS) == 0


def test_clearing_drop_alone_keeps_bits_0_and_1():
    registers = SpiRegisters(revision=1)
    registers.cycle(double_error=True, halt=True, discard=True)
    assert read(registers, IRQ_STATUS_ADDRESS) == DOUBLE_ERROR | HALT | DROP
    write(registers, IRQ_STATUS_ADDRESS, DROP)
    assert read(registers, IRQ_STATUS_ADDRESS) == DOUBLE_ERROR | HALT
    assert registers.irq

    registers.cycle(discard=True)
    write(registers, IRQ_STATUS_ADDRESS, DOUBLE_ERROR | HALT)
    assert read(registers, IRQ_STATUS_ADDRESS) == DROP
    assert read(registers, IRQ_ENABLE_ADDRESS) == 0x0003


def test_drop_is_set_while_drop_count_saturates():
    registers = SpiRegisters(revision=1)
    for _ in range(COUNT_MAX + 3):
        registers.cycle(discard=True)
    assert read(registers, DROP_COUNT_ADDRESS) == COUNT_MAX
    write(registers, IRQ_STATUS_ADDRESS, DROP)
    assert read(registers, IRQ_STATUS_ADDRESS) == 0

    registers.cycle(discard=True)
    assert read(registers, IRQ_STATUS_ADDRESS) == DROP
    assert read(registers, DROP_COUNT_ADDRESS) == COUNT_MAX


@pytest.mark.parametrize("revision", [0, 1])
def test_drop_count_clear_meets_a_discard(revision):
    registers = SpiRegisters(revision=revision)
    for _ in range(3):
        registers.cycle(discard=True)
    write(registers, DROP_COUNT_ADDRESS, 0x1234, discard=True)
    assert read(registers, DROP_COUNT_ADDRESS) == 1
    write(registers, DROP_COUNT_ADDRESS, 0)
    assert read(registers, DROP_COUNT_ADDRESS) == 0


@pytest.mark.parametrize("revision", [0, 1])
def test_revision_register_is_read_only(revision):
    registers = SpiRegisters(revision=revision)
    registers.cycle(halt=True, discard=True)
    before = interrupt_registers(registers)
    write(registers, REVISION_ADDRESS, 0xFFFF)
    assert read(registers, REVISION_ADDRESS) == revision
    assert interrupt_registers(registers) == before


@pytest.mark.parametrize("revision", [0, 1])
def test_unlisted_addresses_read_zero_and_ignore_writes(revision):
    registers = SpiRegisters(revision=revision)
    registers.cycle(halt=True, discard=True)
    before = interrupt_registers(registers)
    unlisted = range(REVISION_ADDRESS + revision, 0x80)
    for address in unlisted:
        write(registers, address, 0xFFFF)
    assert [read(registers, address) for address in unlisted] == [0] * len(unlisted)
    assert interrupt_registers(registers) == before


@pytest.mark.parametrize("revision", [0, 1])
def test_double_error_and_halt_raise_irq(revision):
    registers = SpiRegisters(revision=revision)
    seen = run(registers, [dict(double_error=True), dict(read=IRQ_STATUS_ADDRESS), {},
                           dict(write=(IRQ_STATUS_ADDRESS, DOUBLE_ERROR)), dict(read=IRQ_STATUS_ADDRESS), {}])
    assert seen == [(False, None), (False, DOUBLE_ERROR), (True, None), (True, None), (True, 0), (False, None)]

    write(registers, IRQ_ENABLE_ADDRESS, DOUBLE_ERROR)
    seen = run(registers, [dict(halt=True), {}, dict(read=IRQ_STATUS_ADDRESS)])
    assert seen == [(False, None), (False, None), (False, HALT)]


def test_revisions_agree_on_bits_0_and_1():
    generator = random.Random(5)
    base = SpiRegisters(revision=0)
    changed = SpiRegisters(revision=1)
    for _ in range(20000):
        access = {
            "discard": generator.random() < 0.3,
            "double_error": generator.random() < 0.05,
            "halt": generator.random() < 0.05,
        }
        choice = generator.random()
        if choice < 0.2:
            access["write"] = (IRQ_STATUS_ADDRESS, generator.randrange(0x10000))
        elif choice < 0.25:
            access["write"] = (IRQ_ENABLE_ADDRESS, generator.randrange(0x10000) & ~DROP)
        elif choice < 0.3:
            access["write"] = (DROP_COUNT_ADDRESS, generator.randrange(0x10000))
        elif choice < 0.6:
            access["read"] = generator.choice([IRQ_STATUS_ADDRESS, IRQ_ENABLE_ADDRESS, DROP_COUNT_ADDRESS])
        assert base.irq == changed.irq
        data = base.cycle(**access)
        changed_data = changed.cycle(**access)
        if access.get("read") == IRQ_STATUS_ADDRESS:
            changed_data &= ~DROP
        assert changed_data == data


def test_drop_count_follows_the_slot_model():
    model = VcsModel(depth=96, buffers=64)
    registers = SpiRegisters(revision=1, depth=96)
    for conn in range(model.depth):
        model.set_increment(conn, 0 if conn % 8 == 0 else 48)
    generator = random.Random(7)
    for slot in range(4000):
        drops = model.drops
        model.step((generator.randrange(100), slot), room=generator.random() < 0.5)
        for cycle in range(scenarios.SLOT_CYCLES):
            registers.cycle(discard=model.drops > drops and cycle == 1)
    assert model.drops > 0
    assert read(registers, DROP_COUNT_ADDRESS) == model.drops
    assert read(registers, IRQ_STATUS_ADDRESS) == DROP


def test_register_access_errors():
    with pytest.raises(ValueError):
        SpiRegisters(revision=2)
    registers = SpiRegisters(revision=1)
    for access in (dict(read=STATUS_ADDRESS), dict(read=0x80), dict(write=(IRQ_ENABLE_ADDRESS, 0x10000)),
                   dict(read=IRQ_STATUS_ADDRESS, write=(IRQ_STATUS_ADDRESS, 1))):
        with pytest.raises(ValueError):
            registers.cycle(**access)


# GENERATED FIGURES
def test_scenario_figures_are_current():
    committed = (REPOSITORY / "tests" / "cases" / "model_scenarios.txt").read_text().splitlines()
    assert committed == scenarios.report()
