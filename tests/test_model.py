# ===========================================================================
# test_model.py : directed tests of the reference model
# ===========================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases
import ribble_model as rm
from ribble_model import Pair, RibbleSce


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

LANE5 = 1 << 5
QUAL0 = 1 << 32
QUAL1 = 1 << 33


def engine_for(pod_registers, mode=0, pod=0, post_trigger=0):
    engine = RibbleSce()
    engine.write(rm.CONFIG, mode)
    for address, data in pod_registers.items():
        engine.write(rm.pod_address(address, pod), data)
    engine.write(rm.status_address(rm.POST_TRIGGER, pod), post_trigger)
    return engine


def term(engine, index, value=0, mask=0, edge=0, any_change=0, pod=0):
    for offset, bits in enumerate((value, mask, edge, any_change)):
        engine.write(rm.pod_address(rm.term_address(index, 2 * offset), pod), bits & rm.DATA_MASK)
        engine.write(rm.pod_address(rm.term_address(index, 2 * offset + 1), pod), bits >> 32)


def serial_pairs(count, start=0, extra=0):
    return [Pair(rise=(2 * number + start) | extra, fall=(2 * number + 1 + start) | extra)
            for number in range(count)]


def written(results):
    return [(index, record) for result in results for index, record in result.written]


def pod_state(engine, pod=0):
    return engine.read(rm.status_address(rm.POD_STATE, pod))


def record_count(engine, pod=0):
    return engine.read(rm.status_address(rm.RECORD_COUNT, pod))


def trigger_address(engine, pod=0):
    return engine.read(rm.status_address(rm.TRIGGER_ADDRESS, pod))


def every_state(mode=0, pod=0, post_trigger=0):
    return engine_for({rm.STORE_ANY: rm.STORE_EVERY}, mode=mode, pod=pod,
                      post_trigger=post_trigger)


def rising_lane5(engine):
    term(engine, 1, value=LANE5, mask=LANE5, edge=LANE5)


def hit(result, slot, index):
    return bool(result.hits[slot] >> index & 1)


# ---------------------------------------------------------------------------
# DR-1 edge terms and validity
# ---------------------------------------------------------------------------

def test_dr1_rising_only_compares_rising_states():
    engine = engine_for({rm.CAPTURE: 1})
    rising_lane5(engine)
    results = engine.run(0, [Pair(rise=0, fall=LANE5), Pair(rise=LANE5, fall=0)])
    assert results[0].valid == (True, False)
    assert hit(results[1], 0, 1)
    assert results[0].hits[1] == 0 and results[1].hits[1] == 0


def test_dr1_falling_only_compares_falling_states():
    engine = engine_for({rm.CAPTURE: 2})
    rising_lane5(engine)
    results = engine.run(0, [Pair(rise=LANE5, fall=0), Pair(rise=0, fall=LANE5)])
    assert results[0].valid == (False, True)
    assert hit(results[1], 1, 1)
    assert results[0].hits[0] == 0 and results[1].hits[0] == 0


def test_dr1_unqualified_low_state_is_not_a_previous_state():
    engine = engine_for({rm.CAPTURE: 1 << 2})
    rising_lane5(engine)
    states = [LANE5 | QUAL0, 0, LANE5 | QUAL0]
    results = engine.run(0, [Pair(rise=states[0], fall=states[1]), Pair(rise=states[2])])
    assert results[0].valid == (True, False)
    assert not hit(results[1], 0, 1)


def test_dr1_edge_across_bubble():
    engine = engine_for({})
    rising_lane5(engine)
    results = engine.run(0, [Pair(rise=0), Pair(rise=LANE5, fall=LANE5)])
    assert results[0].valid == (True, False)
    assert results[0].hits[1] == 0
    assert hit(results[1], 0, 1)
    assert not hit(results[1], 1, 1)


def test_dr1_state1_against_state0_or_register():
    engine = engine_for({rm.CAPTURE: 1 << 2})
    rising_lane5(engine)

    # state 0 valid and low, state 1 high
    results = engine.run(0, [Pair(rise=QUAL0, fall=LANE5 | QUAL0)])
    assert hit(results[0], 1, 1)

    # state 0 unqualified, register already high
    results = engine.run(0, [Pair(rise=0, fall=LANE5 | QUAL0)])
    assert results[0].valid == (False, True)
    assert not hit(results[0], 1, 1)


def test_dr1_masked_term_silent_on_empty_and_invalid_slots():
    engine = engine_for({rm.CAPTURE: 1 << 2})
    results = engine.run(0, [Pair(rise=QUAL0 | 1), Pair(rise=1, fall=QUAL0 | 1), Pair()])
    all_patterns = (1 << rm.N_TERMS) - 1
    assert results[0].hits == (all_patterns, 0)
    assert results[1].hits == (0, all_patterns)
    assert results[2].hits == (0, 0)


def test_dr1_first_state_after_reset_and_arm():
    engine = engine_for({})
    rising_lane5(engine)
    term(engine, 2, mask=LANE5, edge=LANE5, any_change=LANE5)

    results = engine.run(0, [Pair(rise=LANE5)])
    assert not hit(results[0], 0, 1) and not hit(results[0], 0, 2)

    engine.run(0, [Pair(rise=0)])
    engine.arm(0)
    results = engine.run(0, [Pair(rise=LANE5, fall=0), Pair(rise=LANE5)])
    assert not hit(results[0], 0, 1) and not hit(results[0], 0, 2)
    assert hit(results[0], 1, 2)
    assert hit(results[1], 0, 1) and hit(results[1], 0, 2)


def flat_valid(capture, slot, state):
    edges = capture & 3
    if (edges == 1 and slot == 1) or (edges == 2 and slot == 0):
        return False
    for lane in (0, 1):
        qualifier = capture >> (2 + 2 * lane) & 3
        level = state >> (32 + lane) & 1
        if (qualifier == 1 and not level) or (qualifier == 2 and level):
            return False
    return True


def flat_match(value, mask, edge, any_change, state, previous):
    for channel in range(rm.LANES):
        if not mask >> channel & 1:
            continue
        now = state >> channel & 1
        wanted = value >> channel & 1
        if not edge >> channel & 1:
            matched = now == wanted
        elif previous is None:
            matched = False
        elif any_change >> channel & 1:
            matched = now != (previous >> channel & 1)
        else:
            matched = now != (previous >> channel & 1) and now == wanted
        if not matched:
            return False
    return True


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_dr1_random_qualifiers_against_flat_reference(seed):
    rng = random.Random(seed)
    capture = rng.randrange(64)
    engine = engine_for({rm.CAPTURE: capture})
    terms = []
    for index in range(rm.N_TERMS):
        bits = [rng.getrandbits(4) | rng.getrandbits(2) << 32 for _ in range(4)]
        terms.append(bits)
        term(engine, index, *bits)

    pairs = []
    for _ in range(300):
        states = [rng.getrandbits(4) | rng.getrandbits(2) << 32 | rng.getrandbits(28) << 4
                  for _ in range(2)]
        if rng.random() < 0.1:
            states[rng.randrange(2)] = None
        pairs.append(Pair(rise=states[0], fall=states[1]))
    results = engine.run(0, pairs)

    previous = None
    for pair, result in zip(pairs, results):
        for slot, state in enumerate(pair.states):
            if state is None or not flat_valid(capture, slot, state):
                assert result.hits[slot] == 0
                continue
            expected = sum(1 << index for index, bits in enumerate(terms)
                           if flat_match(*bits, state, previous))
            assert result.hits[slot] & ((1 << rm.N_TERMS) - 1) == expected
            previous = state


# ---------------------------------------------------------------------------
# DR-2 trigger marks
# ---------------------------------------------------------------------------

KEEP = 1 << 0


def keep_state(serial, kept):
    return serial << 8 | (KEEP if kept else 0)


@pytest.mark.parametrize("slots, mark, expected", [
    ((1, 1), 0, ("A", 0)),
    ((1, 1), 1, ("A", 1)),
    ((1, 0), 0, ("A", 0)),
    ((1, 0), 1, ("B", 0)),
    ((0, 1), 0, ("A", 1)),
    ((0, 1), 1, ("A", 1)),
    ((0, 0), 0, ("B", 0)),
    ((0, 0), 1, ("B", 0)),
    ((1, None), 1, ("B", 0)),
    ((None, 1), 0, ("A", 1)),
])
def test_dr2_mark_takes_first_record_at_or_after(slots, mark, expected):
    engine = engine_for({rm.STORE_ANY: 1 << 0}, post_trigger=1)
    term(engine, 0, value=KEEP, mask=KEEP)
    engine.arm(0)

    serials = {"A": (10, 11), "B": (20, 21)}
    before = Pair(rise=keep_state(1, True), fall=keep_state(2, True))
    under_test = Pair(*[None if kept is None else keep_state(serial, kept)
                        for serial, kept in zip(serials["A"], slots)])
    after = Pair(rise=keep_state(20, True), fall=keep_state(21, True))
    marks = {1: (mark == 0, mark == 1)}
    results = engine.run(0, [before, under_test, after], marks=marks)

    triggers = [(index, record) for index, record in written(results) if record.trigger]
    assert len(triggers) == 1
    index, record = triggers[0]
    pair_name, slot = expected
    assert record.channels >> 8 == serials[pair_name][slot]
    assert record.edge == slot
    assert trigger_address(engine) == index
    assert pod_state(engine) == rm.STOPPED | 1 << 3 | rm.MARKED_BIT


@pytest.mark.parametrize("pod", [0, 3])
def test_dr2_trigger_at_index_511_in_x1(pod):
    engine = every_state(pod=pod, post_trigger=4)
    engine.arm(pod)
    engine.run(pod, serial_pairs(255))
    engine.capture(pod, Pair(rise=510, fall=511), marks=(False, True))

    assert trigger_address(engine, pod) == 511
    trigger = rm.Record.unpack(engine.store.srams[2 * (4 * pod) + 1][255])
    assert trigger.trigger and trigger.channels == 511
    neighbour = rm.Record.unpack(engine.store.srams[2 * (4 * pod)][255])
    assert not neighbour.trigger and neighbour.channels == 510


@pytest.mark.parametrize("pod", [0, 2])
def test_dr2_trigger_at_index_2047_in_x1(pod):
    engine = every_state(pod=pod, post_trigger=2)
    engine.arm(pod)
    engine.run(pod, serial_pairs(1023))
    engine.capture(pod, Pair(rise=2046, fall=2047), marks=(False, True))
    engine.run(pod, serial_pairs(3, start=2048))

    assert trigger_address(engine, pod) == 2047
    assert record_count(engine, pod) == 2048
    assert pod_state(engine, pod) == rm.STOPPED | 1 << 2 | 1 << 3 | rm.MARKED_BIT
    trigger = rm.Record.unpack(engine.store.srams[2 * (4 * pod + 3) + 1][255])
    assert trigger.trigger and trigger.channels == 2047

    assert engine.start_upload(pod)
    beats = engine.take_beats()
    serials = [rm.Record.unpack(data).channels for data, _ in beats]
    assert serials == list(range(2, 2050))
    assert rm.Record.unpack(beats[2045][0]).trigger


@pytest.mark.parametrize("mode, pod", [(0, 1), (1, 2), (2, 0)])
def test_dr2_post_trigger_zero(mode, pod):
    engine = every_state(mode=mode, pod=pod, post_trigger=0)
    engine.arm(pod)
    engine.run(pod, serial_pairs(2))
    result = engine.capture(pod, Pair(rise=4, fall=5), marks=(True, False))
    engine.run(pod, serial_pairs(2, start=6))

    assert [index for index, _ in result.written] == [4]
    assert result.written[0][1].trigger
    assert record_count(engine, pod) == 5
    assert trigger_address(engine, pod) == 4
    assert pod_state(engine, pod) == rm.STOPPED | 1 << 3 | rm.MARKED_BIT


@pytest.mark.parametrize("mode, pod", [(0, 3), (1, 0), (2, 0)])
def test_dr2_post_trigger_depth_minus_one(mode, pod):
    depth = rm.MODES[mode].depth
    engine = every_state(mode=mode, pod=pod, post_trigger=0x1FFF)
    engine.arm(pod)
    engine.run(pod, serial_pairs(5))
    engine.capture(pod, Pair(rise=10, fall=11), marks=(True, False))
    engine.run(pod, serial_pairs(depth // 2 + 4, start=12))

    assert trigger_address(engine, pod) == 10
    assert record_count(engine, pod) == depth
    assert pod_state(engine, pod) == rm.STOPPED | 1 << 2 | 1 << 3 | rm.MARKED_BIT
    assert engine.acquisitions[pod].write_index == 10

    assert engine.start_upload(pod)
    beats = engine.take_beats()
    assert len(beats) == depth
    first = rm.Record.unpack(beats[0][0])
    assert first.trigger and first.channels == 10
    assert rm.Record.unpack(beats[-1][0]).channels == 10 + depth - 1
    assert [last for _, last in beats].count(True) == 1 and beats[-1][1]


def test_dr2_marks_ignored_after_trigger_and_when_stopped():
    engine = every_state(post_trigger=10)
    engine.run(0, serial_pairs(2), marks={0: (True, True)})
    engine.arm(0)
    results = engine.run(0, serial_pairs(4), marks={1: (True, False), 2: (True, True)})
    assert [index for index, record in written(results) if record.trigger] == [2]
    assert trigger_address(engine) == 2


def test_dr2_pending_trigger_cleared_by_stop():
    engine = engine_for({rm.STORE_ANY: 1 << 0}, post_trigger=3)
    term(engine, 0, value=KEEP, mask=KEEP)
    engine.arm(0)
    engine.capture(0, Pair(rise=0, fall=0), marks=(True, False))
    engine.stop(0)
    engine.arm(0)
    results = engine.run(0, [Pair(rise=KEEP, fall=KEEP)])
    assert not any(record.trigger for _, record in written(results))
    assert pod_state(engine) == rm.ARMED


# ---------------------------------------------------------------------------
# Forced trigger (release 1.2): COMMAND bit 4 TRIGGER with OP 0
# ---------------------------------------------------------------------------

def force(engine, pod=0, extra=0):
    engine.write(rm.COMMAND, extra | rm.TRIGGER | pod)


def keep_engine(mode=0, pod=0, post_trigger=0):
    engine = engine_for({rm.STORE_ANY: 1 << 0}, mode=mode, pod=pod, post_trigger=post_trigger)
    term(engine, 0, value=KEEP, mask=KEEP, pod=pod)
    return engine


def trigger_records(results):
    return [(index, record) for index, record in written(results) if record.trigger]


@pytest.mark.parametrize("mode, pod", [(0, 0), (0, 3), (1, 2), (2, 0)])
def test_forced_trigger_takes_next_record(mode, pod):
    engine = keep_engine(mode=mode, pod=pod, post_trigger=2)
    engine.arm(pod)
    results = [engine.capture(pod, Pair(rise=keep_state(1, True), fall=keep_state(2, True)))]
    force(engine, pod)

    # Only a pending trigger: no status bit, the pod stays ARMED
    assert engine.read(rm.STATUS) == 0
    assert pod_state(engine, pod) == rm.ARMED
    assert engine.acquisitions[pod].pending

    results += engine.run(pod, [Pair(rise=keep_state(3, False), fall=keep_state(4, False)),
                                Pair(rise=keep_state(5, False), fall=keep_state(6, True)),
                                Pair(rise=keep_state(7, True), fall=keep_state(8, True)),
                                Pair(rise=keep_state(9, True), fall=keep_state(10, True))])
    triggers = trigger_records(results)
    assert [(index, record.channels >> 8, record.edge) for index, record in triggers] == \
        [(2, 6, 1)]
    assert trigger_address(engine, pod) == 2
    assert record_count(engine, pod) == 5
    assert pod_state(engine, pod) == rm.STOPPED | 1 << 3
    assert [record.channels >> 8 for _, record in written(results)] == [1, 2, 6, 7, 8]


def test_forced_trigger_reaches_named_pod_only():
    engine = keep_engine(post_trigger=1)
    term(engine, 0, value=KEEP, mask=KEEP, pod=1)
    engine.write(rm.pod_address(rm.STORE_ANY, 1), 1 << 0)
    engine.arm(0)
    engine.arm(1)
    force(engine, 1)
    assert not engine.acquisitions[0].pending and engine.acquisitions[1].pending

    pairs = [Pair(rise=keep_state(1, True), fall=keep_state(2, True))]
    assert trigger_records(engine.run(0, pairs)) == []
    assert [index for index, _ in trigger_records(engine.run(1, pairs))] == [0]
    assert pod_state(engine, 0) == rm.ARMED
    assert pod_state(engine, 1) == rm.STOPPED | 1 << 3


def stopped_never_armed(engine):
    return 0


def stopped_after_run(engine):
    engine.arm(0)
    engine.run(0, [Pair(rise=keep_state(1, True), fall=keep_state(2, False))])
    engine.stop(0)
    return 0


def stopped_by_post_trigger(engine):
    engine.arm(0)
    engine.capture(0, Pair(rise=keep_state(1, True), fall=keep_state(2, True)),
                   marks=(True, False))
    engine.run(0, [Pair(rise=keep_state(3, True), fall=keep_state(4, True))] * 2)
    assert engine.acquisitions[0].state == rm.STOPPED
    return 0


def inactive_in_x4(engine):
    engine.write(rm.CONFIG, 2)
    engine.write(rm.STATUS, rm.STICKY)
    assert not engine.arm(1)
    engine.write(rm.STATUS, rm.STICKY)
    return 1


@pytest.mark.parametrize("setup", [stopped_never_armed, stopped_after_run,
                                   stopped_by_post_trigger, inactive_in_x4])
def test_forced_trigger_of_stopped_or_inactive_pod_has_no_effect(setup):
    engine = keep_engine(post_trigger=3)
    pod = setup(engine)
    before = engine.status_of(pod)
    force(engine, pod)
    assert engine.status_of(pod) == before
    assert not engine.acquisitions[pod].pending
    assert engine.read(rm.STATUS) == 0

    # A later ARM starts without a trigger.
    if engine.active(pod):
        assert engine.arm(pod)
        results = engine.run(pod, [Pair(rise=keep_state(5, True), fall=keep_state(6, True))])
        assert trigger_records(results) == []
        assert pod_state(engine, pod) == rm.ARMED


def test_forced_trigger_of_triggered_pod_has_no_effect():
    engine = keep_engine(post_trigger=4)
    engine.arm(0)
    results = [engine.capture(0, Pair(rise=keep_state(1, True), fall=keep_state(2, True)),
                              marks=(True, False))]
    assert pod_state(engine) == rm.TRIGGERED | 1 << 3 | rm.MARKED_BIT
    before = engine.status_of(0)
    force(engine, 0)
    assert engine.status_of(0) == before
    assert not engine.acquisitions[0].pending
    assert engine.read(rm.STATUS) == 0

    results += engine.run(0, [Pair(rise=keep_state(3, True), fall=keep_state(4, True))] * 3)
    assert [index for index, _ in trigger_records(results)] == [0]
    assert record_count(engine) == 5
    assert pod_state(engine) == rm.STOPPED | 1 << 3 | rm.MARKED_BIT


def command_script(trigger_bit):
    """ARM, STOP and UPLOAD of pod 0, each written with TRIGGER as given."""
    extra = rm.TRIGGER if trigger_bit else 0
    engine = keep_engine(post_trigger=3)
    outcome = []
    engine.write(rm.COMMAND, extra | rm.ARM << 2 | 0)
    outcome.append((engine.status_of(0), engine.acquisitions[0].pending))
    results = engine.run(0, [Pair(rise=keep_state(1, True), fall=keep_state(2, False)),
                             Pair(rise=keep_state(3, False), fall=keep_state(4, True))])
    outcome.append([(index, record.pack()) for index, record in written(results)])
    engine.write(rm.COMMAND, extra | rm.ARM << 2 | 0)
    outcome.append(engine.read(rm.STATUS))
    engine.write(rm.COMMAND, extra | rm.STOP << 2 | 0)
    outcome.append((engine.status_of(0), engine.acquisitions[0].pending))
    engine.write(rm.COMMAND, extra | rm.UPLOAD << 2 | 0)
    outcome.append((engine.read(rm.STATUS), engine.take_beats()))
    engine.write(rm.COMMAND, extra | rm.UPLOAD << 2 | 1)
    outcome.append(engine.read(rm.STATUS))
    return outcome


def test_trigger_bit_ignored_with_op_1_to_3():
    with_bit = command_script(True)
    assert with_bit == command_script(False)
    assert with_bit[0] == ({"state": rm.ARMED, "wrapped": False, "triggered": False,
                            "marked": False, "trigger_address": 0, "record_count": 0}, False)
    assert not any(word >> rm.TRIGGER_BIT & 1 for _, word in with_bit[1])
    assert len(with_bit[4][1]) == 2


@pytest.mark.parametrize("data", [0, 0xFFFF_FFE0, 1 << 5])
def test_op0_without_trigger_bit_has_no_effect(data):
    engine = keep_engine(post_trigger=1)
    engine.arm(0)
    before = engine.status_of(0)
    engine.write(rm.COMMAND, data)
    assert engine.status_of(0) == before
    assert not engine.acquisitions[0].pending
    assert engine.read(rm.STATUS) == 0
    results = engine.run(0, [Pair(rise=keep_state(1, True), fall=keep_state(2, True))])
    assert trigger_records(results) == []
    assert pod_state(engine) == rm.ARMED


def test_forced_trigger_ignores_high_bits():
    engine = keep_engine()
    engine.arm(0)
    force(engine, 0, extra=0xFFFF_FFE0)
    assert engine.acquisitions[0].pending


# The forced trigger is pending when the pair under test reaches the trigger
# merge, and a mark stands on a state of that pair: one trigger record, the
# first record at or after either. The mark sets MARKED unless it stands on
# slot 1 and slot 0 takes the forced trigger.
@pytest.mark.parametrize("slots, mark, expected, mark_counts", [
    ((1, 1), 0, ("A", 0), True),
    ((1, 1), 1, ("A", 0), False),
    ((1, 0), 0, ("A", 0), True),
    ((1, 0), 1, ("A", 0), False),
    ((0, 1), 0, ("A", 1), True),
    ((0, 1), 1, ("A", 1), True),
    ((0, 0), 0, ("B", 0), True),
    ((0, 0), 1, ("B", 0), True),
    ((None, 1), 1, ("A", 1), True),
    ((1, None), 0, ("A", 0), True),
])
def test_forced_trigger_and_mark_on_same_pair(slots, mark, expected, mark_counts):
    engine = keep_engine(post_trigger=1)
    engine.arm(0)

    serials = {"A": (10, 11), "B": (20, 21)}
    before = Pair(rise=keep_state(1, True), fall=keep_state(2, True))
    under_test = Pair(*[None if kept is None else keep_state(serial, kept)
                        for serial, kept in zip(serials["A"], slots)])
    after = Pair(rise=keep_state(20, True), fall=keep_state(21, True))

    results = [engine.capture(0, before)]
    force(engine, 0)
    results.append(engine.capture(0, under_test, marks=(mark == 0, mark == 1)))
    results.append(engine.capture(0, after))

    triggers = trigger_records(results)
    assert len(triggers) == 1
    index, record = triggers[0]
    pair_name, slot = expected
    assert record.channels >> 8 == serials[pair_name][slot]
    assert record.edge == slot
    assert trigger_address(engine) == index
    assert pod_state(engine) == rm.STOPPED | 1 << 3 | (rm.MARKED_BIT if mark_counts else 0)


@pytest.mark.parametrize("first", ["mark", "force"])
def test_forced_trigger_while_trigger_pending(first):
    engine = keep_engine(post_trigger=2)
    engine.arm(0)
    if first == "mark":
        engine.capture(0, Pair(rise=keep_state(1, False), fall=keep_state(2, False)),
                       marks=(True, False))
    else:
        force(engine, 0)
    assert engine.acquisitions[0].pending
    before = engine.status_of(0)
    force(engine, 0)
    assert engine.status_of(0) == before and engine.acquisitions[0].pending
    assert engine.read(rm.STATUS) == 0

    results = engine.run(0, [Pair(rise=keep_state(3, False), fall=keep_state(4, True)),
                             Pair(rise=keep_state(5, True), fall=keep_state(6, True)),
                             Pair(rise=keep_state(7, True), fall=keep_state(8, True))])
    assert [(index, record.channels >> 8) for index, record in trigger_records(results)] == \
        [(0, 4)]
    assert record_count(engine) == 3
    assert pod_state(engine) == rm.STOPPED | 1 << 3 | (rm.MARKED_BIT if first == "mark" else 0)


# The forced trigger reaches the pod in the cycle in which the pod's own
# trigger record is written: the pod has left ARMED, so the post-trigger count
# stands.
@pytest.mark.parametrize("post_trigger", [0, 1, 3])
def test_forced_trigger_in_cycle_of_trigger_record(post_trigger):
    engine = keep_engine(post_trigger=post_trigger)
    engine.arm(0)
    results = [engine.capture(0, Pair(rise=keep_state(1, True), fall=keep_state(2, False)),
                              marks=(True, False))]
    remaining = engine.acquisitions[0].remaining
    force(engine, 0)
    assert engine.acquisitions[0].remaining == remaining
    assert not engine.acquisitions[0].pending
    assert engine.read(rm.STATUS) == 0

    results += engine.run(0, [Pair(rise=keep_state(3, True), fall=keep_state(4, True))] * 3)
    assert [index for index, _ in trigger_records(results)] == [0]
    assert record_count(engine) == 1 + post_trigger
    assert pod_state(engine) == rm.STOPPED | 1 << 3 | rm.MARKED_BIT


def test_stop_clears_forced_trigger():
    engine = keep_engine(post_trigger=3)
    engine.arm(0)
    force(engine, 0)
    engine.stop(0)
    assert not engine.acquisitions[0].pending
    engine.arm(0)
    results = engine.run(0, [Pair(rise=keep_state(1, True), fall=keep_state(2, True))])
    assert trigger_records(results) == []
    assert pod_state(engine) == rm.ARMED


def test_arm_clears_forced_trigger_but_refused_arm_does_not():
    engine = keep_engine(post_trigger=3)
    engine.arm(0)
    force(engine, 0)

    # ARM of an armed pod is refused and leaves the pending trigger.
    assert not engine.arm(0)
    assert engine.read(rm.STATUS) == rm.ARM_REFUSED
    assert engine.acquisitions[0].pending

    # The RTL's STOP leaves its pending flag set while STOPPED, where it has no
    # effect, and the next ARM clears it.
    engine.stop(0)
    engine.acquisitions[0].pending = True
    assert engine.arm(0)
    assert not engine.acquisitions[0].pending
    results = engine.run(0, [Pair(rise=keep_state(1, True), fall=keep_state(2, True))])
    assert trigger_records(results) == []


# ---------------------------------------------------------------------------
# DR-5 stop command and status
# ---------------------------------------------------------------------------

def test_dr5_stop_without_trigger_uploads_last_depth():
    engine = every_state()
    engine.arm(0)
    engine.run(0, serial_pairs(1500))
    assert pod_state(engine) == rm.ARMED | 1 << 2
    engine.stop(0)

    assert pod_state(engine) == rm.STOPPED | 1 << 2
    assert record_count(engine) == 2048
    assert engine.start_upload(0)
    beats = engine.take_beats()
    assert [rm.Record.unpack(data).channels for data, _ in beats] == list(range(952, 3000))
    assert [last for _, last in beats] == [False] * 2047 + [True]
    assert not any(rm.Record.unpack(data).trigger for data, _ in beats)


def test_dr5_stop_after_mark_with_clock_stopped():
    engine = every_state(post_trigger=500)
    engine.arm(0)
    engine.run(0, serial_pairs(100), marks={50: (True, False)})
    assert pod_state(engine) == rm.TRIGGERED | 1 << 3 | rm.MARKED_BIT

    engine.stop(0)
    assert pod_state(engine) == rm.STOPPED | 1 << 3 | rm.MARKED_BIT
    assert record_count(engine) == 200
    assert trigger_address(engine) == 100
    assert engine.start_upload(0)
    beats = [rm.Record.unpack(data) for data, _ in engine.take_beats()]
    assert [index for index, record in enumerate(beats) if record.trigger] == [100]


def test_dr5_stop_of_stopped_pod_has_no_effect():
    engine = every_state()
    engine.arm(0)
    engine.run(0, serial_pairs(3))
    engine.stop(0)
    before = engine.status_of(0)
    engine.stop(0)
    assert engine.status_of(0) == before
    assert engine.read(rm.STATUS) == 0


# ---------------------------------------------------------------------------
# DR-6 requests during an upload
# ---------------------------------------------------------------------------

def uploading_engine(pod=2):
    engine = every_state(pod=pod)
    engine.arm(pod)
    engine.run(pod, serial_pairs(1000))
    engine.stop(pod)
    assert engine.start_upload(pod)
    assert len(engine.take_beats(700)) == 700
    return engine


def test_dr6_arm_of_uploaded_pod_refused():
    engine = uploading_engine()
    assert not engine.arm(2)
    assert engine.read(rm.STATUS) == rm.ARM_REFUSED | rm.UPLOAD_BUSY
    assert pod_state(engine, 2) == rm.STOPPED

    rest = engine.take_beats()
    assert len(rest) == 1300
    assert rm.Record.unpack(rest[-1][0]).channels == 1999
    assert [last for _, last in rest].count(True) == 1 and rest[-1][1]
    assert engine.read(rm.STATUS) == rm.ARM_REFUSED
    assert engine.arm(2)


def test_dr6_config_write_during_upload_refused():
    engine = uploading_engine()
    engine.write(rm.CONFIG, 2)
    assert engine.read(rm.CONFIG) == 0
    assert engine.read(rm.STATUS) & rm.CONFIG_REFUSED
    assert record_count(engine, 2) == 2000

    rest = engine.take_beats()
    assert [rm.Record.unpack(data).channels for data, _ in rest] == list(range(700, 2000))


def test_dr6_upload_during_upload_refused_and_other_pod_arms():
    engine = uploading_engine()
    engine.arm(0)
    engine.run(0, serial_pairs(2))
    engine.stop(0)
    assert not engine.start_upload(0)
    assert engine.read(rm.STATUS) & rm.UPLOAD_REFUSED
    assert len(engine.take_beats()) == 1300


# ---------------------------------------------------------------------------
# Upload refusals and CONFIG writes
# ---------------------------------------------------------------------------

def test_upload_empty():
    engine = every_state()
    assert not engine.start_upload(0)
    assert engine.read(rm.STATUS) == rm.UPLOAD_REFUSED
    assert engine.take_beats() == []

    engine.write(rm.STATUS, rm.UPLOAD_REFUSED)
    engine.arm(0)
    engine.stop(0)
    assert not engine.start_upload(0)
    assert engine.read(rm.STATUS) == rm.UPLOAD_REFUSED
    assert engine.take_beats() == []


def test_upload_of_armed_or_inactive_pod_refused():
    engine = every_state(mode=1)
    engine.arm(0)
    engine.run(0, serial_pairs(4))
    assert not engine.start_upload(0)
    assert not engine.start_upload(1)
    assert not engine.arm(1)
    assert engine.read(rm.STATUS) == rm.UPLOAD_REFUSED | rm.ARM_REFUSED
    assert engine.take_beats() == []


def test_config_clears():
    engine = every_state(post_trigger=3)
    engine.arm(0)
    engine.run(0, serial_pairs(1100), marks={1090: (True, False)})
    assert pod_state(engine) == rm.STOPPED | 1 << 2 | 1 << 3 | rm.MARKED_BIT

    engine.write(rm.CONFIG, 0)
    assert engine.read(rm.STATUS) == 0
    assert pod_state(engine) == 0
    assert record_count(engine) == 0
    assert trigger_address(engine) == 0
    assert not engine.start_upload(0)
    assert engine.read(rm.STATUS) == rm.UPLOAD_REFUSED
    assert engine.take_beats() == []


def test_config_refused_while_running_or_mode_3():
    engine = every_state()
    engine.write(rm.CONFIG, 3)
    assert engine.read(rm.CONFIG) == 0
    assert engine.read(rm.STATUS) == rm.CONFIG_REFUSED

    engine.write(rm.STATUS, rm.CONFIG_REFUSED)
    engine.arm(0)
    engine.write(rm.CONFIG, 1)
    assert engine.read(rm.CONFIG) == 0
    assert engine.read(rm.STATUS) == rm.CONFIG_REFUSED
    assert pod_state(engine) == rm.ARMED


# ---------------------------------------------------------------------------
# Skip count and tags
# ---------------------------------------------------------------------------

def test_skip_count_tags_valid_states_only():
    engine = engine_for({rm.STORE_ANY: 1 << 0, rm.CAPTURE: 1 << 2})
    term(engine, 0, value=KEEP, mask=KEEP)
    engine.arm(0)
    states = [QUAL0, 0, QUAL0, QUAL0 | KEEP, QUAL0, 0, QUAL0 | KEEP, QUAL0 | KEEP]
    results = engine.run(0, [Pair(rise=states[n], fall=states[n + 1])
                             for n in range(0, len(states), 2)])
    tags = [(record.tag, record.edge) for _, record in written(results)]
    assert tags == [(2, 1), (1, 0), (0, 1)]


def test_skip_count_pair_rule():
    engine = engine_for({rm.STORE_ANY: 1 << 0})
    term(engine, 0, value=KEEP, mask=KEEP)
    engine.arm(0)
    results = engine.run(0, [Pair(rise=0, fall=0), Pair(rise=KEEP, fall=KEEP),
                             Pair(rise=0, fall=KEEP)])
    assert [record.tag for _, record in written(results)] == [2, 0, 1]


def test_skip_count_cleared_by_arm():
    engine = engine_for({rm.STORE_ANY: 1 << 0})
    term(engine, 0, value=KEEP, mask=KEEP)
    engine.arm(0)
    engine.run(0, [Pair(rise=0, fall=0)] * 3)
    engine.stop(0)
    engine.arm(0)
    results = engine.run(0, [Pair(rise=0, fall=KEEP)])
    assert [record.tag for _, record in written(results)] == [1]


def test_skip_count_not_counted_while_stopped():
    engine = engine_for({rm.STORE_ANY: 1 << 0})
    term(engine, 0, value=KEEP, mask=KEEP)
    engine.arm(0)
    engine.run(0, [Pair(rise=0, fall=0)])
    engine.stop(0)
    engine.run(0, [Pair(rise=0, fall=0)] * 5)
    assert engine.pods[0].tagger.count == 2


def test_skip_count_saturates():
    tagger = rm.Tagger()
    tagger.count = rm.SKIP_MAX - 2
    decisions = [tagger.decide(False, 0) for _ in range(4)]
    assert [tag for _, _, tag in decisions] == [rm.SKIP_MAX - 2, rm.SKIP_MAX - 1,
                                                rm.SKIP_MAX, rm.SKIP_MAX]
    assert tagger.decide(True, 0) == (True, False, rm.SKIP_MAX)
    assert tagger.count == 0


def test_skip_count_saturated_tag_in_record():
    engine = engine_for({rm.STORE_ANY: 1 << 0})
    term(engine, 0, value=KEEP, mask=KEEP)
    engine.arm(0)
    engine.pods[0].tagger.count = rm.SKIP_MAX - 1
    results = engine.run(0, [Pair(rise=0, fall=0), Pair(rise=KEEP)])
    record = written(results)[0][1]
    assert record.tag == rm.SKIP_MAX
    assert rm.Record.unpack(record.pack()).tag == rm.SKIP_MAX
    assert record.pack() >> rm.TAG_SHIFT & rm.SKIP_MAX == 0xFFFFFF


# ---------------------------------------------------------------------------
# COUNT_COMPARE and markers
# ---------------------------------------------------------------------------

def test_count_compare_forces_records():
    engine = engine_for({rm.COUNT_COMPARE: 3})
    term(engine, 0, mask=0xFFFF_FFFF)
    engine.arm(0)
    results = engine.run(0, serial_pairs(6, start=1))
    records = [record for _, record in written(results)]
    assert [record.channels for record in records] == [4, 8, 12]
    assert all(record.forced and record.tag == 3 for record in records)


def test_count_compare_not_forced_when_selected():
    engine = engine_for({rm.COUNT_COMPARE: 2, rm.STORE_ANY: 1 << 0})
    term(engine, 0, value=KEEP, mask=KEEP)
    engine.arm(0)
    results = engine.run(0, [Pair(rise=0, fall=0), Pair(rise=KEEP, fall=0),
                             Pair(rise=0, fall=0)])
    records = [record for _, record in written(results)]
    assert [(record.tag, record.forced) for record in records] == [(2, False), (2, True)]


def test_markers():
    engine = engine_for({rm.STORE_ANY: rm.STORE_EVERY, rm.MARKERS: 0x1110})
    term(engine, 0, value=KEEP, mask=KEEP)
    term(engine, 1, value=2, mask=2)
    engine.arm(0)
    results = engine.run(0, [Pair(rise=KEEP, fall=2), Pair(rise=3, fall=0)])
    flags = [(record.marker0, record.marker1) for _, record in written(results)]
    assert flags == [(True, False), (False, True), (True, True), (False, False)]


# Marker term indices reach 15, so an index out of range exists only below 16 terms
OUT_OF_RANGE = rm.N_TERMS | 0x10


@pytest.mark.parametrize("markers", [0x0100, 0x000F | 0x0F00]
                         + ([OUT_OF_RANGE | OUT_OF_RANGE << 8] if rm.N_TERMS < 16 else []))
def test_markers_disabled_or_out_of_range(markers):
    engine = engine_for({rm.STORE_ANY: rm.STORE_EVERY, rm.MARKERS: markers,
                         rm.RANGE0_HIGH: 0xFFFF_FFFF})
    engine.arm(0)
    results = engine.run(0, serial_pairs(2))
    assert not any(record.marker0 or record.marker1 for _, record in written(results))


# ---------------------------------------------------------------------------
# Range terms and capture edges
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("outside", [0, 1])
def test_range_terms(outside):
    engine = engine_for({rm.RANGE1_LOW: 10, rm.RANGE1_HIGH: 20, rm.RANGE1_CONTROL: outside})
    values = [9, 10, 20, 21, 15 | QUAL0 | QUAL1, 0xFFFF_FFFF]
    results = engine.run(0, [Pair(rise=values[n], fall=values[n + 1]) for n in range(0, 6, 2)])
    inside = [hit(result, slot, rm.N_TERMS + 1) for result in results for slot in (0, 1)]
    expected = [False, True, True, False, True, False]
    assert inside == [value != bool(outside) for value in expected]


def test_range_term_bounds_inclusive_and_empty():
    engine = engine_for({rm.RANGE0_LOW: 0xFFFF_FFFF, rm.RANGE0_HIGH: 0xFFFF_FFFF,
                         rm.RANGE1_LOW: 5, rm.RANGE1_HIGH: 4})
    result = engine.capture(0, Pair(rise=0xFFFF_FFFF, fall=4))
    assert hit(result, 0, rm.N_TERMS) and not hit(result, 1, rm.N_TERMS)
    assert not hit(result, 0, rm.N_TERMS + 1) and not hit(result, 1, rm.N_TERMS + 1)


@pytest.mark.parametrize("edges, slots", [(0, (0, 1)), (1, (0,)), (2, (1,)), (3, (0, 1))])
def test_capture_edges(edges, slots):
    engine = engine_for({rm.CAPTURE: edges, rm.STORE_ANY: rm.STORE_EVERY})
    engine.arm(0)
    results = engine.run(0, serial_pairs(3, start=1))
    records = [record for _, record in written(results)]
    assert sorted({record.edge for record in records}) == list(slots)
    assert len(records) == 3 * len(slots)
    for result in results:
        assert [result.hits[slot] != 0 for slot in (0, 1)] == [slot in slots for slot in (0, 1)]


@pytest.mark.parametrize("capture, lanes, valid", [
    (1 << 2, 0, False), (1 << 2, QUAL0, True),
    (2 << 2, QUAL0, False), (2 << 2, 0, True),
    (1 << 4, QUAL1, True), (2 << 4, QUAL1, False),
    (3 << 2 | 3 << 4, 0, True),
])
def test_qualifiers(capture, lanes, valid):
    engine = engine_for({rm.CAPTURE: capture})
    result = engine.capture(0, Pair(rise=lanes, fall=lanes))
    assert result.valid == (valid, valid)


# ---------------------------------------------------------------------------
# Storage functions
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("store_any, store_all, kept", [
    (rm.STORE_EVERY, 0, [0, 1, 2, 3]),
    (0b11, 0, [1, 2, 3]),
    (0, 0b11, [3]),
    (0b01, 0b10, [1, 2, 3]),
    (0, 0b11 | 1 << rm.N_TERMS, [3]),
    (0, 0, []),
    (1 << 20, 0, []),
])
def test_storage_functions(store_any, store_all, kept):
    engine = engine_for({rm.STORE_ANY: store_any, rm.STORE_ALL: store_all,
                         rm.RANGE0_HIGH: 0xFFFF_FFFF})
    term(engine, 0, value=1, mask=1)
    term(engine, 1, value=2, mask=2)
    engine.arm(0)
    results = engine.run(0, [Pair(rise=0, fall=1), Pair(rise=2, fall=3)])
    assert [record.channels for _, record in written(results)] == kept


# ---------------------------------------------------------------------------
# Store mapping and wrap
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("mode, pod, index, location", [
    (0, 0, 511, (0, 1, 255)),
    (0, 0, 512, (1, 0, 0)),
    (0, 0, 2047, (3, 1, 255)),
    (0, 1, 511, (4, 1, 255)),
    (0, 3, 2047, (15, 1, 255)),
    (1, 0, 4095, (7, 1, 255)),
    (1, 2, 0, (8, 0, 0)),
    (1, 2, 4095, (15, 1, 255)),
    (2, 0, 4096, (8, 0, 0)),
    (2, 0, 8191, (15, 1, 255)),
])
def test_store_mapping(mode, pod, index, location):
    assert rm.store_location(mode, pod, index) == location


@pytest.mark.parametrize("mode, pod", [(0, 1), (1, 2), (2, 0)])
def test_store_mapping_fills_own_pairs_once(mode, pod):
    depth = rm.MODES[mode].depth
    engine = every_state(mode=mode, pod=pod)
    marker = 1 << 33
    engine.store.srams = [[marker] * rm.SRAM_WORDS for _ in range(32)]
    engine.arm(pod)
    engine.run(pod, serial_pairs(depth // 2))

    base = rm.MODES[mode].base(pod)
    pairs = range(base, base + depth // 512)
    for sram, words in enumerate(engine.store.srams):
        if sram // 2 in pairs:
            for address, word in enumerate(words):
                index = ((sram // 2 - base) << 9) | address << 1 | sram & 1
                assert rm.Record.unpack(word).channels == index
        else:
            assert words == [marker] * rm.SRAM_WORDS


def test_two_records_of_a_pair_use_both_srams():
    engine = every_state()
    engine.arm(0)
    result = engine.capture(0, Pair(rise=7, fall=8))
    assert [index for index, _ in result.written] == [0, 1]
    assert rm.Record.unpack(engine.store.srams[0][0]).channels == 7
    assert rm.Record.unpack(engine.store.srams[1][0]).channels == 8


def test_wrap():
    engine = every_state()
    engine.arm(0)
    engine.run(0, serial_pairs(1023))
    assert pod_state(engine) == rm.ARMED
    assert record_count(engine) == 2046

    engine.run(0, serial_pairs(1, start=2046))
    assert pod_state(engine) == rm.ARMED | 1 << 2
    assert record_count(engine) == 2048
    assert engine.acquisitions[0].write_index == 0

    engine.run(0, serial_pairs(5, start=2048))
    engine.stop(0)
    assert record_count(engine) == 2048
    assert engine.start_upload(0)
    serials = [rm.Record.unpack(data).channels for data, _ in engine.take_beats()]
    assert serials == list(range(10, 2058))


# ---------------------------------------------------------------------------
# Held pairs, lost states and inactive pods
# ---------------------------------------------------------------------------

def test_held_pair_states_delivered_once():
    config = {rm.STORE_ANY: 1 << 1, rm.COUNT_COMPARE: 2}
    states = [LANE5 | 1 << 8, 2 << 8, LANE5 | 3 << 8, 4 << 8, LANE5 | 5 << 8, 6 << 8]
    whole = [Pair(rise=states[n], fall=states[n + 1]) for n in range(0, 6, 2)]
    split = [whole[0], Pair(rise=states[2]), Pair(fall=states[3]), whole[2]]
    stopped_after_rise = whole[:2] + [Pair(rise=states[4])]

    outcomes = []
    for pairs in (whole, split, stopped_after_rise):
        engine = engine_for(config)
        rising_lane5(engine)
        engine.arm(0)
        results = engine.run(0, pairs)
        outcomes.append([(index, record.pack()) for index, record in written(results)])
    assert outcomes[0] == outcomes[1]
    assert outcomes[2] == [(index, word) for index, word in outcomes[0]
                           if word & rm.CHANNEL_MASK != states[5]]
    assert outcomes[2][-1][1] & rm.CHANNEL_MASK == states[4]


def test_lost_flag_goes_to_next_record():
    engine = engine_for({rm.STORE_ANY: 1 << 0})
    term(engine, 0, value=KEEP, mask=KEEP)
    engine.arm(0)
    results = engine.run(0, [Pair(rise=KEEP, fall=0), Pair(rise=0, fall=0, lost=True),
                             Pair(rise=0, fall=KEEP), Pair(rise=KEEP, fall=0)])
    assert [record.lost for _, record in written(results)] == [False, True, False]


def test_inactive_pod_ignored():
    engine = every_state(mode=2, pod=1)
    assert not engine.arm(1)
    results = engine.run(1, serial_pairs(4), marks={0: (True, True)})
    assert written(results) == []
    assert results[0].hits[0] != 0
    assert pod_state(engine, 1) == 0 and record_count(engine, 1) == 0


def test_hits_do_not_depend_on_run():
    engine = engine_for({})
    stopped = engine.run(0, serial_pairs(3))
    engine.arm(0)
    armed = engine.run(0, serial_pairs(3))
    assert [result.hit_word() for result in stopped] == [result.hit_word() for result in armed]
    width = rm.N_TERMS + 2
    assert stopped[0].hit_word() == (1 << width) - 1 | ((1 << rm.N_TERMS) - 1) << width


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

def test_register_reads():
    engine = RibbleSce()
    assert engine.read(rm.ID) == 0x5253_4345
    assert engine.read(rm.pod_address(rm.POD_ID, 3)) == rm.N_TERMS

    last = rm.N_TERMS - 1
    engine.write(rm.pod_address(rm.term_address(last, 3), 1), 0xFFFF_FFFF)
    assert engine.read(rm.pod_address(rm.term_address(last, 3), 1)) == 3
    if rm.N_TERMS < 16:
        engine.write(rm.pod_address(rm.term_address(rm.N_TERMS, 0), 1), 0x1234)
        assert engine.read(rm.pod_address(rm.term_address(rm.N_TERMS, 0), 1)) == 0

    engine.write(rm.pod_address(rm.STORE_ANY, 0), 0xFFFF_FFFF)
    engine.write(rm.pod_address(rm.MARKERS, 0), 0xFFFF_FFFF)
    engine.write(rm.status_address(rm.POST_TRIGGER, 2), 0xFFFF_FFFF)
    assert engine.read(rm.pod_address(rm.STORE_ANY, 0)) == 0x8000_0000 | ((1 << (rm.N_TERMS + 2)) - 1)
    assert engine.read(rm.pod_address(rm.MARKERS, 0)) == 0x1F1F
    assert engine.read(rm.status_address(rm.POST_TRIGGER, 2)) == 0x1FFF
    assert engine.read(0x0005) == 0 and engine.read(rm.pod_address(0x8D, 0)) == 0


def test_status_bits_sticky_until_cleared():
    engine = RibbleSce()
    engine.start_upload(0)
    engine.write(rm.CONFIG, 3)
    engine.write(rm.COMMAND, rm.ARM << 2 | 0)
    engine.write(rm.COMMAND, rm.ARM << 2 | 0)
    assert engine.read(rm.STATUS) == rm.UPLOAD_REFUSED | rm.ARM_REFUSED | rm.CONFIG_REFUSED
    engine.write(rm.STATUS, rm.ARM_REFUSED)
    assert engine.read(rm.STATUS) == rm.UPLOAD_REFUSED | rm.CONFIG_REFUSED


# ---------------------------------------------------------------------------
# MARKED and REVISION (release 2.2)
# ---------------------------------------------------------------------------

MARKED = rm.MARKED_BIT
TRIGGERED_FLAG = rm.TRIGGERED_BIT


def marked(engine, pod=0):
    return bool(pod_state(engine, pod) & MARKED)


def kept_pair(first, second):
    return Pair(rise=keep_state(first, True), fall=keep_state(second, True))


def skipped_pair(first, second):
    return Pair(rise=keep_state(first, False), fall=keep_state(second, False))


def test_marked_while_trigger_pending_and_after_trigger_record():
    engine = keep_engine(post_trigger=1)
    engine.arm(0)
    engine.capture(0, skipped_pair(1, 2), marks=(False, True))
    assert pod_state(engine) == rm.ARMED | MARKED
    assert engine.acquisitions[0].pending

    results = engine.run(0, [skipped_pair(3, 4), kept_pair(5, 6), kept_pair(7, 8)])
    assert [(index, record.channels >> 8) for index, record in trigger_records(results)] == [(0, 5)]
    assert pod_state(engine) == rm.STOPPED | TRIGGERED_FLAG | MARKED


@pytest.mark.parametrize("slot", [0, 1])
def test_marked_on_trigger_record(slot):
    engine = keep_engine(post_trigger=4)
    engine.arm(0)
    marks = (slot == 0, slot == 1)
    results = [engine.capture(0, kept_pair(1, 2), marks=marks)]
    assert [record.edge for _, record in trigger_records(results)] == [slot]
    assert pod_state(engine) == rm.TRIGGERED | TRIGGERED_FLAG | MARKED


def test_forced_trigger_alone_leaves_marked_clear():
    engine = keep_engine(post_trigger=1)
    engine.arm(0)
    force(engine, 0)
    assert pod_state(engine) == rm.ARMED
    results = engine.run(0, [skipped_pair(1, 2), kept_pair(3, 4)])
    assert [index for index, _ in trigger_records(results)] == [0]
    assert pod_state(engine) == rm.STOPPED | TRIGGERED_FLAG


def test_forced_trigger_pending_slot0_kept_mark_on_slot1():
    engine = keep_engine(post_trigger=3)
    engine.arm(0)
    force(engine, 0)
    results = [engine.capture(0, Pair(rise=keep_state(1, True), fall=keep_state(2, False)),
                              marks=(False, True))]
    assert [(record.channels >> 8, record.edge) for _, record in trigger_records(results)] == [(1, 0)]
    assert pod_state(engine) == rm.TRIGGERED | TRIGGERED_FLAG
    assert not marked(engine)


def test_arm_clears_marked_and_refused_arm_does_not():
    engine = keep_engine(post_trigger=1)
    engine.arm(0)
    engine.capture(0, skipped_pair(1, 2), marks=(True, False))

    # refused while ARMED
    assert not engine.arm(0)
    assert marked(engine)
    engine.run(0, [kept_pair(3, 4)])
    assert pod_state(engine) == rm.STOPPED | TRIGGERED_FLAG | MARKED

    # refused while its records are uploaded, then accepted
    assert engine.start_upload(0)
    assert not engine.arm(0)
    assert marked(engine)
    engine.take_beats()
    assert engine.arm(0)
    assert pod_state(engine) == rm.ARMED


def test_arm_of_another_pod_keeps_marked():
    engine = keep_engine(post_trigger=1)
    engine.arm(0)
    engine.capture(0, skipped_pair(1, 2), marks=(True, False))
    assert engine.arm(1)
    assert marked(engine, 0) and not marked(engine, 1)


@pytest.mark.parametrize("refusal", ["running", "mode 3", "upload"])
def test_config_write_clears_marked_only_when_accepted(refusal):
    engine = keep_engine(post_trigger=1)
    engine.arm(0)
    engine.run(0, [kept_pair(1, 2)], marks={0: (True, False)})
    assert pod_state(engine) == rm.STOPPED | TRIGGERED_FLAG | MARKED

    mode = 0
    if refusal == "running":
        engine.arm(1)
    elif refusal == "mode 3":
        mode = 3
    else:
        assert engine.start_upload(0)
    engine.write(rm.CONFIG, mode)
    assert engine.read(rm.STATUS) & rm.CONFIG_REFUSED
    assert marked(engine)

    engine.stop(1)
    engine.take_beats()
    engine.write(rm.CONFIG, 0)
    assert pod_state(engine) == rm.STOPPED


def test_stop_and_upload_keep_marked():
    engine = keep_engine(post_trigger=3)
    engine.arm(0)
    engine.run(0, [kept_pair(1, 2), skipped_pair(3, 4)], marks={1: (True, False)})
    assert pod_state(engine) == rm.ARMED | MARKED
    engine.stop(0)
    assert pod_state(engine) == rm.STOPPED | MARKED
    assert not engine.acquisitions[0].pending

    assert engine.start_upload(0)
    assert marked(engine)
    assert len(engine.take_beats()) == 2
    assert pod_state(engine) == rm.STOPPED | MARKED


def test_marks_in_stopped_are_ignored():
    engine = keep_engine(post_trigger=0)
    engine.run(0, [kept_pair(1, 2)], marks={0: (True, True)})
    assert pod_state(engine) == rm.STOPPED

    # after STOP
    engine.arm(0)
    engine.stop(0)
    engine.run(0, [kept_pair(3, 4)], marks={0: (True, True)})
    assert pod_state(engine) == rm.STOPPED

    # on the pair after a post-trigger count of 0 ran out, forced
    engine.arm(0)
    force(engine, 0)
    engine.run(0, [kept_pair(5, 6), kept_pair(7, 8)], marks={1: (True, True)})
    assert pod_state(engine) == rm.STOPPED | TRIGGERED_FLAG


def test_marks_in_triggered_are_ignored():
    engine = keep_engine(post_trigger=5)
    engine.arm(0)
    force(engine, 0)
    engine.run(0, [kept_pair(1, 2), kept_pair(3, 4)], marks={1: (True, True)})
    assert pod_state(engine) == rm.TRIGGERED | TRIGGERED_FLAG


def test_marks_before_the_arm_are_ignored():
    engine = keep_engine(post_trigger=1)
    engine.run(0, [skipped_pair(1, 2)], marks={0: (True, True)})
    engine.arm(0)
    results = engine.run(0, [kept_pair(3, 4)])
    assert trigger_records(results) == []
    assert pod_state(engine) == rm.ARMED


@pytest.mark.parametrize("mode", [1, 2])
def test_marks_of_inactive_pods_are_ignored(mode):
    engine = every_state(mode=mode)
    for pod in (1, 3) if mode == 1 else (1, 2, 3):
        assert not engine.arm(pod)
        engine.run(pod, serial_pairs(4), marks={0: (True, True), 2: (False, True)})
        assert pod_state(engine, pod) == rm.STOPPED


def test_core_reset_clears_marked():
    engine = keep_engine(post_trigger=1)
    engine.arm(0)
    engine.capture(0, skipped_pair(1, 2), marks=(True, False))
    assert marked(engine)
    engine.reset()
    assert pod_state(engine) == rm.STOPPED
    engine.run(0, [kept_pair(3, 4)], marks={0: (True, True)})
    assert pod_state(engine) == rm.STOPPED


def test_vector_case_is_marked():
    texts, summary = gen_cases.build_case()
    assert summary["pod_state"] == rm.STOPPED | TRIGGERED_FLAG | MARKED


def test_revision_reads_one_and_ignores_writes():
    engine = RibbleSce()
    assert engine.read(rm.REVISION) == rm.REVISION_VALUE == 1
    engine.arm(1)
    engine.arm(1)
    before = [engine.read(address) for address in range(0x0000, 0x0010)]
    before += [engine.read(address) for address in range(0x0100, 0x0140)]
    for data in (0xFFFF_FFFF, 0x9, 0xD, 0x70, 0):
        engine.write(rm.REVISION, data)
    after = [engine.read(address) for address in range(0x0000, 0x0010)]
    after += [engine.read(address) for address in range(0x0100, 0x0140)]
    assert after == before
    assert engine.read(rm.ID) == rm.ID_VALUE
    assert engine.read(rm.STATUS) == rm.ARM_REFUSED
    assert pod_state(engine, 1) == rm.ARMED


# ---------------------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------------------

def test_vector_files_match_generator():
    texts, summary = gen_cases.build_case()
    assert gen_cases.check(summary) == []
    for name, text in texts.items():
        assert (gen_cases.CASES / name).read_text() == text, name


def test_vector_case_trigger_record():
    texts, summary = gen_cases.build_case()
    records = summary["beats"]
    assert len(records) == summary["records"]
    assert [index for index, record in enumerate(records) if record.trigger] == \
        [summary["trigger_address"]]
    assert len(records) - summary["trigger_address"] - 1 == gen_cases.POST_TRIGGER_RECORDS
