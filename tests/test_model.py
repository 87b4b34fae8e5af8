import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from path_selector_model import (  # noqa: E402
    COPY_A, COPY_B, I_BITS, NDF_ENABLED_BITS, OVERRUN_COUNT, PATH_CONTROL, PATH_DELAY,
    PATH_STATUS, POINTER_AIS, POINTER_LOP, POINTER_NORMAL, CONTROL, WTR_HIGH, WTR_LOW,
    ConditionMonitor, FrameGenerator, Packer, PathSelectorModel, PathSource,
    PointerInterpreter, Receiver, Settings, choose, egress_spes, ingress_stream,
    payload_byte, pointer_bytes,
)

FRAME = 9720


def interpret(source, frames, events=None):
    events = events or {}
    interpreter = PointerInterpreter()
    packer = Packer()
    spe_bytes = []
    words = []
    packer_events = []
    states = []

    for frame in range(frames):
        data = source.frame(events.get(frame))
        for row in range(9):
            for column in range(90):
                result = interpreter.byte(row, column, data[row * 90 + column])
                if result is None:
                    continue
                value, j1 = result
                spe_bytes.append((frame, row, column, value, j1))
                new_words, event = packer.byte(value, j1)
                words.extend(new_words)
                if event:
                    packer_events.append((frame, event))
        states.append((interpreter.state, interpreter.offset))
    return interpreter, spe_bytes, words, packer_events, states


def j1_positions(spe_bytes):
    return [(frame, row, column) for frame, row, column, _, j1 in spe_bytes if j1]


def bip8(data):
    value = 0
    for byte in data:
        value ^= byte
    return value


def check_spe_words(words):
    assert words[0].spe_start
    assert not any(word.spe_start for word in words[1:])
    assert [word.byte_count for word in words] == [4] * 195 + [3]


# pointer interpretation

@pytest.mark.parametrize("offset, expected", [
    (0, (2, 3, 3)),
    (86, (2, 3, 89)),
    (87, (2, 4, 3)),
    (300, (2, 6, 42)),
    (521, (2, 8, 89)),
    (522, (3, 0, 3)),
    (782, (3, 2, 89)),
])
def test_j1_location(offset, expected):
    interpreter, spe_bytes, _, _, states = interpret(PathSource(9, offset), 5)
    positions = j1_positions(spe_bytes)
    assert positions[0] == expected
    assert [state for state, _ in states] == [POINTER_LOP, POINTER_LOP] + [POINTER_NORMAL] * 3
    assert interpreter.offset == offset


def test_j1_word_in_interleaved_frame():
    generator = FrameGenerator(offsets=[0] * 46 + [87, 0])
    receiver = Receiver()
    first_words = {}
    for frame in range(3):
        for index, word in enumerate(generator.next_frame()):
            for path, kind, value in receiver.word(word, index == 0):
                if kind == "word" and value.first and path not in first_words:
                    first_words[path] = (frame, index)

    # path 5 is slot 1, lane 1, and path 46 is slot 11, lane 2
    assert first_words[5] == (2, 3 * 1080 + 6 * 12 + 1)
    assert first_words[46] == (2, 4 * 1080 + 6 * 12 + 11)


def test_increment():
    interpreter, spe_bytes, words, packer_events, states = interpret(
        PathSource(3, 100), 8, {6: ("increment",)})

    frame_six = [entry for entry in spe_bytes if entry[0] == 6]
    assert (6, 3, 3) not in [entry[:3] for entry in frame_six]
    assert len(frame_six) == 782
    assert (6, 4, 17) in j1_positions(spe_bytes)
    assert states[5][1] == 100 and states[6][1] == 101
    assert packer_events == []


def test_decrement():
    interpreter, spe_bytes, words, packer_events, states = interpret(
        PathSource(3, 100), 8, {6: ("decrement",)})

    frame_six = [entry for entry in spe_bytes if entry[0] == 6]
    assert (6, 3, 2) in [entry[:3] for entry in frame_six]
    assert len(frame_six) == 784
    assert (6, 4, 15) in j1_positions(spe_bytes)
    assert states[6][1] == 99
    assert packer_events == []


def test_justification_held_off_three_frames():
    source = PathSource(3, 100)
    blocked = pointer_bytes(101 ^ I_BITS)
    _, spe_bytes, _, _, states = interpret(source, 12, {
        6: ("increment",),
        9: ("pointer", *blocked),
        10: ("increment",),
    })

    assert [offset for _, offset in states[6:11]] == [101, 101, 101, 101, 102]
    assert (9, 4, 17) in j1_positions(spe_bytes)
    assert (10, 4, 18) in j1_positions(spe_bytes)


def test_decrement_from_zero_puts_j1_in_h3():
    _, spe_bytes, words, packer_events, states = interpret(
        PathSource(3, 0), 8, {6: ("decrement",)})

    assert (6, 3, 2) in j1_positions(spe_bytes)
    assert (7, 2, 89) in j1_positions(spe_bytes)
    assert states[6][1] == 782
    assert packer_events == []


def test_ndf_cuts_spe_short():
    interpreter, spe_bytes, words, packer_events, states = interpret(
        PathSource(3, 300), 8, {6: ("ndf", 100)})

    assert (6, 4, 16) in j1_positions(spe_bytes)
    assert states[6] == (POINTER_NORMAL, 100)
    assert packer_events == [(6, "cut")]

    # 483 bytes of period 5 and 100 of period 6 make 145 words and a flush of 3
    starts = [index for index, word in enumerate(words) if word.first]
    cut = words[starts[-3]:starts[-2]]
    assert len(cut) == 146
    assert cut[-1].bytes == 3 and cut[-1].last


def test_ndf_stretches_spe():
    _, spe_bytes, words, packer_events, states = interpret(
        PathSource(3, 100), 8, {6: ("ndf", 300)})

    assert (6, 6, 42) in j1_positions(spe_bytes)
    assert packer_events == [(6, "stretch")]
    starts = [index for index, word in enumerate(words) if word.first]
    assert all(end - start == 196 for start, end in zip(starts, starts[1:]))


def test_ais_after_three_frames():
    events = {6: ("ais",), 7: ("ais",), 8: ("ais",), 10: ("ndf", 50)}
    _, spe_bytes, _, _, states = interpret(PathSource(3, 100), 12, events)

    assert [state for state, _ in states[6:11]] == [
        POINTER_NORMAL, POINTER_NORMAL, POINTER_AIS, POINTER_AIS, POINTER_NORMAL]
    assert not [entry for entry in spe_bytes if entry[0] == 9]
    assert (10, 3, 53) in j1_positions(spe_bytes)


def test_two_ais_frames_are_not_ais():
    events = {6: ("ais",), 7: ("ais",), 9: ("ais",)}
    _, _, _, _, states = interpret(PathSource(3, 100), 11, events)
    assert all(state == POINTER_NORMAL for state, _ in states[2:])


def test_lop_after_eight_invalid_pointers():
    invalid = ("pointer", 0x00, 0x00)
    events = {frame: invalid for frame in range(6, 14)}
    events.update({15: ("move", 200), 16: ("move", 200), 17: ("move", 200)})
    _, spe_bytes, _, _, states = interpret(PathSource(3, 100), 18, events)

    assert states[12] == (POINTER_NORMAL, 100)
    assert states[13][0] == POINTER_LOP
    assert (12, 4, 16) in j1_positions(spe_bytes)
    assert [state for state, _ in states[15:18]] == [POINTER_LOP, POINTER_LOP, POINTER_NORMAL]
    assert states[17][1] == 200


def test_lop_after_eight_new_data_flags():
    events = {frame: ("ndf", 100 + frame) for frame in range(4, 12)}
    _, _, _, _, states = interpret(PathSource(3, 100), 13, events)
    assert states[10] == (POINTER_NORMAL, 110)
    assert states[11][0] == POINTER_LOP


def test_new_offset_needs_three_frames():
    # 359 differs from 100 in one I bit and two D bits, so it is no justification
    events = {6: ("move", 359), 7: ("move", 359), 8: ("move", 359)}
    _, spe_bytes, _, _, states = interpret(PathSource(3, 100), 10, events)
    assert [offset for _, offset in states[5:9]] == [100, 100, 100, 359]
    assert (8, 7, 14) in j1_positions(spe_bytes)


def test_ndf_bits_tolerate_one_error():
    one_error = pointer_bytes(250, NDF_ENABLED_BITS ^ 0b0100)
    two_errors = pointer_bytes(500, NDF_ENABLED_BITS ^ 0b0110)
    _, _, _, _, states = interpret(PathSource(3, 100), 9, {
        5: ("pointer", *one_error),
        7: ("pointer", *two_errors),
    })
    assert states[5][1] == 250
    assert states[7][1] == 250


# packer

def test_spe_packs_into_196_words():
    _, _, words, _, _ = interpret(PathSource(11, 400), 6)
    starts = [index for index, word in enumerate(words) if word.first]
    spe = words[starts[0]:starts[1]]
    assert len(spe) == 196
    assert [word.bytes for word in spe] == [4] * 195 + [3]
    assert [word.last for word in spe] == [False] * 195 + [True]
    assert spe[-1].data & 0xFF == 0


# b3

def test_b3_error_count():
    source = PathSource(3, 200)
    source.errors = {(4, 300): 0x0F, (6, 87): 0x81}
    interpreter, _, _, _, _ = interpret(source, 10)

    # a payload error shows in the next SPE's check, and an error in B3 itself in two checks
    spe = source.sent
    assert spe[3][87] == bip8(spe[2])
    assert interpreter.b3_history == [0, 0, 4, 2, 2, 0, 0]
    assert interpreter.summary().b3_errors == 8


# conditions and selection

def settings(**changes):
    values = dict(revertive=True, wait_to_restore=3, sf_window=8, sf_threshold=16,
                  sd_window=800, sd_threshold=40)
    values.update(changes)
    return Settings(**values)


def test_signal_fail_over_window():
    monitor = ConditionMonitor()
    declared = []
    for errors in [2] * 8 + [1] * 8 + [2] * 7 + [0]:
        monitor.judge(errors, POINTER_NORMAL, False, settings())
        declared.append(monitor.signal_fail)
    assert declared[:8] == [False] * 7 + [True]
    assert declared[8:16] == [True] * 7 + [False]
    assert declared[16:] == [False] * 8


def test_signal_fail_window_is_fixed():
    monitor = ConditionMonitor()
    for errors in [0] * 7 + [8, 8] + [0] * 7:
        monitor.judge(errors, POINTER_NORMAL, False, settings())
        assert not monitor.signal_fail


def test_signal_fail_from_defects():
    monitor = ConditionMonitor()
    monitor.judge(0, POINTER_AIS, False, settings())
    assert monitor.signal_fail and monitor.ais
    monitor.judge(0, POINTER_NORMAL, True, settings())
    assert monitor.signal_fail and not monitor.ais
    monitor.judge(0, POINTER_NORMAL, False, settings())
    assert not monitor.signal_fail


def test_signal_degrade_over_window():
    monitor = ConditionMonitor()
    history = []
    for frame in range(1600):
        monitor.judge(1 if frame < 40 else 0, POINTER_NORMAL, False, settings())
        history.append(monitor.signal_degrade)
    assert history.index(True) == 39
    assert not monitor.signal_fail
    assert history[799] and history[1598]
    assert not history[1599]


def test_selection_priorities():
    fail, degrade, clean = ConditionMonitor(), ConditionMonitor(), ConditionMonitor()
    fail.line_defect = True
    degrade.sd_ber = True

    assert choose(COPY_A, (fail, clean), 0, settings(), 0) == (COPY_B, 0)
    assert choose(COPY_A, (fail, fail), 0, settings(), 0) == (COPY_A, 0)
    assert choose(COPY_A, (degrade, clean), 0, settings(), 0) == (COPY_B, 0)
    assert choose(COPY_B, (degrade, fail), 0, settings(), 0) == (COPY_A, 0)
    assert choose(COPY_A, (degrade, degrade), 0, settings(), 0) == (COPY_A, 0)
    assert choose(COPY_A, (clean, fail), 2, settings(), 0) == (COPY_B, 0)
    assert choose(COPY_B, (clean, clean), 0, settings(revertive=False), 0) == (COPY_B, 0)


def test_wait_to_restore_counts_clean_frames():
    dirty, clean = ConditionMonitor(), ConditionMonitor()
    dirty.sd_ber = True
    wait = 0
    picks = []
    for monitor_a in (clean, clean, dirty, clean, clean, clean):
        selected, wait = choose(COPY_B, (monitor_a, clean), 0, settings(), wait)
        picks.append(selected)
    assert picks == [COPY_B, COPY_B, COPY_B, COPY_B, COPY_B, COPY_A]


# whole selector

IDLE = (False, 0, False, False)
WAITED_A = 0x4
WAITED_B = 0x8
BEYOND_REACH = 0x10
CONFIRMED = 0x8000


def streams(frames, delay_b=0, offsets_a=0, offsets_b=0, defect_a=(), events_a=None, events_b=None,
            defect_b=(), errors_a=None, errors_b=None):
    generator_a = FrameGenerator(offsets_a)
    generator_b = FrameGenerator(offsets_b)
    for generator, events, errors in ((generator_a, events_a, errors_a), (generator_b, events_b, errors_b)):
        for (frame, path), event in (events or {}).items():
            generator.schedule(frame, path, *event)
        for path, masks in (errors or {}).items():
            generator.sources[path].errors = dict(masks)
    a = ingress_stream(generator_a, frames, line_defect=defect_a)
    b = ingress_stream(generator_b, frames, delay=delay_b, line_defect=defect_b)
    return generator_a, generator_b, a, b


def run_frames(model, a, b, start, stop, path=0, commands=None):
    history = []
    for frame in range(start, stop):
        for address, value in (commands or {}).get(frame, ()):
            model.write_register(address, value)
        model.run(a[frame * FRAME:(frame + 1) * FRAME], b[frame * FRAME:(frame + 1) * FRAME])
        history.append((model.read_register(PATH_STATUS + path), model.read_register(PATH_DELAY + path)))
    return history


# frames of 13,250 ticks, word k of frame f due at tick 13,250 f + 13,250 k / 9,720 + shift(f, k); a word that
# falls due while an earlier one is still waiting follows it in the next tick, as from a buffer
FRAME_TICKS = 13250


def placed_stream(generator, frames, shift, start=0):
    stream = []
    for frame in range(frames):
        for index, word in enumerate(generator.next_frame()):
            due = start + FRAME_TICKS * frame + FRAME_TICKS * index // FRAME + shift(frame, index)
            stream.extend([IDLE] * (due - len(stream)))
            stream.append((True, word, index == 0, False))
    return stream


def with_defect(stream, start, end):
    return stream[:start] + [(valid, data, first, True) for valid, data, first, _ in stream[start:end]] + stream[end:]


def assert_in_order(words, sent):
    spes = [data for data, _ in egress_spes(words)]
    complete = [bytes(data) for data in spes if len(data) == 783]
    numbers = [number for number, data in sent.items() if bytes(data) == complete[0]]
    assert numbers
    for step, data in enumerate(complete):
        assert data == bytes(sent[numbers[0] + step])
    return numbers[0], len(complete)


# every SPE but the one in progress whole and in sequence, so no byte is lost or repeated
def assert_hitless(words, sent):
    spes = egress_spes(words)
    assert not any(word.fill for word in words)
    assert all(counts == [4] * 195 + [3] for _, counts in spes[:-1])
    return assert_in_order(words, sent)


def copy_changes(words):
    return [index for index in range(1, len(words)) if words[index].copy != words[index - 1].copy]


def b3_bytes(path, count):
    values = [0]
    for spe in range(count):
        content = [payload_byte(path, spe, index) for index in range(783)]
        content[87] = values[-1]
        values.append(bip8(content))
    return values


def test_only_copy_a_on_all_paths():
    offsets = [7 * path for path in range(48)]
    events_a = {(6, 29): ("ndf", 100)}
    generator_a, _, a, b = streams(8, delay_b=960, offsets_a=offsets, offsets_b=offsets, events_a=events_a,
                                   defect_b=[(0, 8 * FRAME)])
    model = PathSelectorModel()
    model.run(a, b)

    # SPEs 2 to 6 whole on every path and SPE 7 in progress
    for path in model.paths:
        words = path.egress
        assert all(word.copy == COPY_A and not word.fill for word in words)
        spes = egress_spes(words)
        sent = generator_a.sources[path.path].sent
        assert [bytes(data) for data, _ in spes[:5]] == [bytes(sent[number]) for number in range(2, 7)]
        assert len(spes) == 6
        assert model.read_register(PATH_STATUS + path.path) & 0x1F == 0b00100
        if path.path != 29:
            assert all(counts == [4] * 195 + [3] for _, counts in spes[:5])

    # the new pointer of path 29 cuts SPE 5 after 580 + 100 bytes, on a word boundary,
    # and a starts alone again at the J1 of SPE 6
    spes = egress_spes(model.paths[29].egress)
    assert len(generator_a.sources[29].sent[5]) == 680
    assert spes[3][1] == [4] * 170
    assert spes[4][1] == [4] * 195 + [3]


def test_hitless_switch_twenty_words_apart():
    generator_a, _, a, b = streams(16, delay_b=960)
    model = PathSelectorModel(watched=(0,))
    history = run_frames(model, a, b, 0, 10)

    # b runs 80 column groups behind, which is 80 bytes of each path; the pairs from
    # frame 2 on all match, and b joins at the eighth
    assert history[8] == (0b00100, 0x100 | 20)
    assert history[9] == (0b01100, CONFIRMED | 0x100 | 20)

    model.write_register(PATH_CONTROL + 0, 2)
    model.run(a[10 * FRAME:13 * FRAME], b[10 * FRAME:13 * FRAME])
    assert model.read_register(PATH_STATUS + 0) & 0x3 == 0b11
    model.write_register(PATH_CONTROL + 0, 1)
    model.run(a[13 * FRAME:], b[13 * FRAME:])
    assert model.read_register(PATH_STATUS + 0) & 0x3 == 0b00

    words = model.paths[0].egress
    changes = copy_changes(words)
    assert len(changes) == 2
    assert all(words[index].spe_start for index in changes)
    assert assert_hitless(words, generator_a.sources[0].sent) == (2, 13)


def test_recovered_copy_joins_when_confirmed():
    # b's J1 is 252 and 268 bytes after a's, so 63 and 67 words of a
    offsets_b = [252, 268] + [0] * 46
    generator_a, _, a, b = streams(16, offsets_b=offsets_b, defect_b=[(0, 3 * FRAME)])
    model = PathSelectorModel(watched=(0, 1))
    commands = {11: [(PATH_CONTROL, 2), (PATH_CONTROL + 1, 2)], 13: [(PATH_CONTROL, 1), (PATH_CONTROL + 1, 1)]}
    statuses = {0: [], 1: []}
    for frame in range(16):
        run_frames(model, a, b, frame, frame + 1, commands=commands)
        for path in (0, 1):
            statuses[path].append(model.read_register(PATH_STATUS + path))

    # b's first J1 after the defect is in frame 3 and its eighth matching pair in frame 10
    for path, delay in ((0, 63), (1, 67)):
        assert [status & 0xC for status in statuses[path][2:12]] == [WAITED_A] * 8 + [WAITED_A | WAITED_B] * 2
        assert model.read_register(PATH_DELAY + path) == CONFIRMED | 0x100 | delay

        words = model.paths[path].egress
        changes = copy_changes(words)
        assert [words[index].copy for index in changes] == [COPY_B, COPY_A]
        assert all(words[index].spe_start for index in changes)
        assert assert_hitless(words, generator_a.sources[path].sent) == (2, 13)


def test_wandering_delay_confirms():
    # b's frames start 1,300 ticks after a's and every other one 130 ticks later again, as a buffer ahead of the port
    # may give; the pairs alternate between 19 and 21 words, which form one run, so b joins at the eighth
    generator_a = FrameGenerator(0)
    a = placed_stream(generator_a, 14, lambda frame, index: 0)
    b = placed_stream(FrameGenerator(0), 14, lambda frame, index: 130 * (frame % 2), start=1300)
    model = PathSelectorModel(frame_ticks=FRAME_TICKS, watched=(0,))
    history = []
    for frame in range(13):
        model.run(a[frame * FRAME_TICKS:(frame + 1) * FRAME_TICKS], b[frame * FRAME_TICKS:(frame + 1) * FRAME_TICKS])
        history.append((model.read_register(PATH_STATUS) & 0xC, model.read_register(PATH_DELAY)))

    assert history[2:9] == [(WAITED_A, 0x113), (WAITED_A, 0x115)] * 3 + [(WAITED_A, 0x113)]
    assert history[9:] == [(WAITED_A | WAITED_B, CONFIRMED | 0x115), (WAITED_A | WAITED_B, CONFIRMED | 0x113)] * 2
    assert_hitless(model.paths[0].egress, generator_a.sources[0].sent)


@pytest.mark.parametrize("idle, delay, kept", [(540, 30, True), (580, 31, False)], ids=["10", "11"])
def test_run_tolerance(idle, delay, kept):
    # b joins 20 words behind a, and idle ticks in the middle of frame 11 move it 10 or 11 words further back
    _, _, a, b = streams(22, delay_b=960)
    cut = 11 * FRAME + 5000
    b = b[:cut] + [IDLE] * idle + b[cut:]
    model = PathSelectorModel(watched=(0,))
    history = run_frames(model, a, b, 0, 21)

    # a pair more than 10 words from the one before starts the run again, and b stays waited for
    assert [status & 0xC for status, _ in history[9:]] == [WAITED_A | WAITED_B] * 12
    assert [value for _, value in history[9:12]] == [CONFIRMED | 0x100 | 20] * 3
    if kept:
        assert [value for _, value in history[12:]] == [CONFIRMED | 0x100 | delay] * 9
    else:
        assert [value for _, value in history[12:]] == [0x100 | delay] * 7 + [CONFIRMED | 0x100 | delay] * 2


def test_defect_between_j1s_restarts_run():
    # b is 34 words behind a, and a's line defect of 384 ticks falls between a's J1 of SPE 10 and b's
    generator_a, generator_b, a, b = streams(24, delay_b=1632, defect_a=[(100524, 100524 + 384)])
    model = PathSelectorModel(watched=(0,))
    history = run_frames(model, a, b, 0, 24)

    # the pair of SPE 10 is compared on its own B3 bytes, and a's first J1 after the defect starts the run
    # again, so a stays out until the eighth pair from SPE 11 and then stands on b's word of that pair
    assert [status & 0xC for status, _ in history[9:20]] == [WAITED_A | WAITED_B] + [WAITED_B] * 8 + [
        WAITED_A | WAITED_B] * 2
    assert [delay for _, delay in history[10:18]] == [0x100 | 33] * 8
    assert history[18][1] == CONFIRMED | 0x100 | 33

    # a's J1 of SPE 10, then fill to the end of that SPE, and b from SPE 11
    words = model.paths[0].egress
    spes = egress_spes(words)
    assert all(counts == [4] * 195 + [3] for _, counts in spes[:-1])
    fill = [index for index, word in enumerate(words) if word.fill]
    assert len(fill) == 195 and words[fill[0] - 1].spe_start and words[fill[-1] + 1].spe_start
    assert copy_changes(words) == [fill[0]]
    assert_in_order(words[fill[-1] + 1:], generator_b.sources[0].sent)


def test_beyond_reach_at_85_us():
    generator_a, _, a, b = streams(8, delay_b=6610)
    model = PathSelectorModel(watched=(0,))
    model.run(a, b)

    # the nearest J1 of b is the one of the previous SPE, 63 words ahead of a's
    status = model.read_register(PATH_STATUS + 0)
    assert status & BEYOND_REACH
    assert status & 0xC == WAITED_A
    assert model.read_register(PATH_DELAY + 0) == 63
    assert all(word.copy == COPY_A for word in model.paths[0].egress)
    assert_in_order(model.paths[0].egress, generator_a.sources[0].sent)


@pytest.mark.parametrize("delay_b, words, beyond", [
    (3200, 64, False),
    (3371, 67, False),
    (3372, 68, True),
], ids=["64", "67", "68"])
def test_reach_edge(delay_b, words, beyond):
    _, _, a, b = streams(12, delay_b=delay_b)
    model = PathSelectorModel(watched=(0,))
    history = run_frames(model, a, b, 0, 12)

    # 3,371 ticks is the last delay of 67 words, at which a holds up to 69 words after b joins.
    # One tick more gives 68, and the first pair, in frame 2, fails.
    statuses = [status & 0x1C for status, _ in history[2:]]
    delays = [delay for _, delay in history[2:]]
    if beyond:
        assert statuses == [BEYOND_REACH | WAITED_A] * 10
        assert delays == [0x100 | words] * 10
    else:
        assert statuses == [WAITED_A] * 7 + [WAITED_A | WAITED_B] * 3
        assert delays == [0x100 | words] * 7 + [CONFIRMED | 0x100 | words] * 3


def test_reach_at_placement_limits():
    # path 0 at offset 0 completes its J1 word with frame word 3,312; b is 4,814 ticks later, and every word is
    # 160 ticks from its regular position: a late and b early where b's J1 word is written, the reverse elsewhere
    j1_word = 3 * 1080 + 6 * 12
    a_window = (j1_word * FRAME_TICKS // FRAME + 4814) * FRAME // FRAME_TICKS
    generator_a = FrameGenerator(0)
    a = placed_stream(generator_a, 12, lambda frame, index: 320 if a_window - 600 <= index <= a_window + 20 else 0)
    b = placed_stream(FrameGenerator(0), 12, lambda frame, index: 0 if j1_word - 600 <= index <= j1_word else 320,
                      start=4814)
    model = PathSelectorModel(frame_ticks=FRAME_TICKS, watched=(0,))
    path = model.paths[0]
    held = 0
    history = []
    for tick, (cycle_a, cycle_b) in enumerate(zip(a, b)):
        model.tick(cycle_a, cycle_b)
        if path.joined[COPY_B]:
            held = max(held, len(path.banks[COPY_A]) - path.read[COPY_A])
        if tick % FRAME_TICKS == FRAME_TICKS - 1:
            history.append((model.read_register(PATH_STATUS) & 0x1C, model.read_register(PATH_DELAY)))

    # the delay is 67 words, the largest within reach, and a never holds the 80 words at which the guard acts
    assert [status for status, _ in history[2:]] == [WAITED_A] * 7 + [WAITED_A | WAITED_B] * 2
    assert history[-1][1] == CONFIRMED | 0x100 | 67
    assert 0 < held <= 79
    assert_hitless(path.egress, generator_a.sources[0].sent)


def test_no_pair_at_98_words():
    _, _, a, b = streams(8, delay_b=4680)
    model = PathSelectorModel(watched=(0,))
    delays = set()
    for tick in range(len(a)):
        model.tick(a[tick], b[tick])
        delays.add(model.read_register(PATH_DELAY + 0) & 0xFF)

    # 97.5 words apart, every J1 pairs with the other copy's J1 of the neighbouring SPE or none
    assert max(delays) < 98
    assert model.read_register(PATH_STATUS + 0) & BEYOND_REACH


def test_fill_after_mid_spe_failure():
    start = 10 * FRAME + 5000
    generator_a, generator_b, a, b = streams(14, delay_b=960, defect_a=[(start, 14 * FRAME)])
    model = PathSelectorModel(watched=(0,))
    model.run(a, b)

    words = model.paths[0].egress
    starts = [index for index, word in enumerate(words) if word.spe_start]
    broken = [(begin, end) for begin, end in zip(starts, starts[1:])
              if any(word.fill for word in words[begin:end])]
    assert len(broken) == 1
    begin, end = broken[0]
    check_spe_words(words[begin:end])
    fill = [index for index in range(begin, end) if words[index].fill]
    assert fill == list(range(fill[0], end))
    assert words[end - 1].data == 0xFFFFFF00
    assert all(words[index].data == 0xFFFFFFFF for index in fill[:-1])
    assert words[end].copy == COPY_B and not words[end].fill
    assert_in_order(words[end:], generator_b.sources[0].sent)
    assert model.read_register(PATH_STATUS + 0) & 0x7 == 0b011


def test_both_copies_failed_send_nothing():
    events = {(frame, 7): ("ais",) for frame in range(4, 8)}
    _, _, a, b = streams(8, events_a=events, events_b=events)
    model = PathSelectorModel(watched=(6, 7))
    model.run(a, b)

    # AIS-P is declared at the third H2, in row 3, group 1, slot 1 of frame 6
    last = max(word.tick for word in model.paths[7].egress)
    assert last < 6 * FRAME + 3 * 1080 + 12 + 1
    assert model.read_register(PATH_STATUS + 7) & 0xFF0C == 0x5500
    assert max(word.tick for word in model.paths[6].egress) > 7 * FRAME


# a defect of one tick between judgments fails the copy at the next judgment of every path
@pytest.mark.parametrize("copy", [COPY_A, COPY_B])
def test_short_defect_is_judged(copy):
    defect = [(11 * FRAME + 4000, 11 * FRAME + 4001)]
    _, _, a, b = streams(13, delay_b=960, **{("defect_b" if copy else "defect_a"): defect})
    model = PathSelectorModel(watched=(0, 25, 47))
    model.write_register(CONTROL, 0)
    for path in (0, 25, 47):
        model.write_register(PATH_CONTROL + path, 2 if copy else 0)
    model.run(a[:10 * FRAME], b[:10 * FRAME])
    for path in (0, 25, 47):
        model.write_register(PATH_CONTROL + path, 0)
    history = {path: [] for path in (0, 25, 47)}
    for frame in range(10, 13):
        model.run(a[frame * FRAME:(frame + 1) * FRAME], b[frame * FRAME:(frame + 1) * FRAME])
        for path in history:
            history[path].append((model.read_register(PATH_STATUS + path) >> 1) & 1)
    for path in history:
        assert history[path] == [copy, 1 - copy, 1 - copy]


def test_revertive_wait_to_restore():
    defect = [(11 * FRAME + 100, 12 * FRAME + 5000)]
    generator_a, generator_b, a, b = streams(22, delay_b=960, defect_a=defect)
    for revertive in (1, 0):
        model = PathSelectorModel(watched=(0,))
        model.write_register(CONTROL, revertive)
        model.write_register(WTR_LOW, 3)
        model.write_register(WTR_HIGH, 0)
        history = run_frames(model, a, b, 0, 22 if revertive else 17)
        pending = [(status >> 1) & 1 for status, _ in history]
        running = [(status >> 5) & 1 for status, _ in history]

        # judgments 12 and 13 see the defect, and 14 to 16 count the wait
        if not revertive:
            assert pending == [0] * 11 + [1] * 6
            assert running == [0] * 17
            continue
        assert pending == [0] * 11 + [1] * 4 + [0] * 7
        assert running == [0] * 13 + [1] * 2 + [0] * 7

        # a's J1s in the defect pair on their own B3 bytes, and its first J1 after the defect starts
        # the run again, so a rejoins at its eighth matching pair, in frame 20, and as the selected
        # copy it is taken back at the SPE start of that pair without a hit
        assert [status & 0x1D for status, _ in history[11:22]] == [0b01001] * 9 + [0b01100] * 2
        assert [delay for _, delay in history[11:22]] == [0x100 | 20] * 9 + [CONFIRMED | 0x100 | 20] * 2
        spes = egress_spes(model.paths[0].egress)
        assert all(counts == [4] * 195 + [3] for _, counts in spes[:-1])
        words = [word for word in model.paths[0].egress if not word.fill]
        changes = copy_changes(words)
        assert len(changes) == 2
        assert all(words[index].spe_start for index in changes)
        assert words[-1].copy == COPY_A


def test_one_copy_new_pointer_and_rejoin():
    events_b = {(11, 0): ("ndf", 100)}
    generator_a, _, a, b = streams(21, delay_b=960, offsets_a=300, offsets_b=300, events_b=events_b)
    model = PathSelectorModel(watched=(0,))
    history = run_frames(model, a, b, 0, 18)

    # b's J1 moves from row 6, column 42 to row 4, column 16, and leads a's by 127 bytes.
    # The new pointer clears bit 15, and b leaves until its eighth matching pair at the new
    # delay, in frame 18.
    assert history[10] == (0b01100, CONFIRMED | 0x100 | 19)
    assert history[11:] == [(0b00100, 30)] * 7
    history += run_frames(model, a, b, 18, 19)
    assert history[18] == (0b01100, CONFIRMED | 30)

    model.write_register(PATH_CONTROL + 0, 2)
    model.run(a[19 * FRAME:], b[19 * FRAME:])
    words = model.paths[0].egress
    assert model.read_register(PATH_STATUS + 0) & 0xF == 0b1111
    changes = copy_changes(words)
    assert len(changes) == 1 and words[changes[0]].spe_start
    assert assert_hitless(words, generator_a.sources[0].sent)[1] >= 17


def test_same_offset_ndf_is_new_pointer():
    events_b = {(11, 0): ("ndf", 300)}
    generator_a, _, a, b = streams(21, delay_b=960, offsets_a=300, offsets_b=300, events_b=events_b)
    model = PathSelectorModel(watched=(0,))
    history = run_frames(model, a, b, 0, 21)

    # a new data flag at the offset in use leaves the SPE whole, but b leaves at that J1 and
    # rejoins at its eighth pair after it, in frame 18
    assert history[10] == (0b01100, CONFIRMED | 0x100 | 19)
    assert history[11:18] == [(0b00100, 0x100 | 19)] * 7
    assert history[18:] == [(0b01100, CONFIRMED | 0x100 | 19)] * 3
    assert assert_hitless(model.paths[0].egress, generator_a.sources[0].sent) == (2, 18)


def test_failure_beyond_reach_takes_one_hit():
    defect = [(6 * FRAME + 2000, 10 * FRAME)]
    generator_a, generator_b, a, b = streams(10, delay_b=6610, defect_a=defect)
    model = PathSelectorModel(watched=(0,))
    model.run(a, b)

    words = model.paths[0].egress
    changes = copy_changes(words)
    assert len(changes) == 1 and words[changes[0]].spe_start
    assert not any(word.fill for word in words)

    # a fails 2,000 ticks into frame 6 with 170 words of its SPE 5 written, and b goes on with SPE 6
    spes = egress_spes(words[:changes[0]])
    assert len(spes[-1][0]) == 680
    first, _ = assert_in_order(words[changes[0]:], generator_b.sources[0].sent)
    assert first == 6


def drift(stream, start, every):
    late = []
    for index, tick in enumerate(stream[start:]):
        if index % every == 0:
            late.append(IDLE)
        late.append(tick)
    return stream[:start] + late


@pytest.mark.parametrize("trouble, flagged", [("stall", 11), ("drift", 12)])
def test_guard_drops_later_copy(trouble, flagged):
    generator_a, _, a, b = streams(14, delay_b=960)
    start = 11 * FRAME + 2000
    if trouble == "stall":
        b = b[:start] + [IDLE] * (FRAME // 2) + b[start:]
    else:
        b = drift(b, start, 3)
    model = PathSelectorModel(watched=(0,))
    history = run_frames(model, a, b, 0, 14)

    # a holds 80 words about 3,000 ticks after b's words stop, or within frame 12
    # when b runs at three quarters of the rate, before the next pair shows the delay
    assert [status & 0x1F for status, _ in history[10:flagged]] == [0b01100] * (flagged - 10)
    assert [status & 0x1F for status, _ in history[flagged:]] == [0b10100] * (14 - flagged)
    assert [model.read_register(OVERRUN_COUNT + bank) for bank in range(8)] == [0] * 8
    words = model.paths[0].egress
    assert all(word.copy == COPY_A for word in words)
    assert assert_hitless(words, generator_a.sources[0].sent) == (2, 11)


def test_guard_drops_stalled_active_copy():
    _, generator_b, a, b = streams(14, delay_b=960)
    start = 11 * FRAME + 2000
    a = with_defect(a[:start] + [IDLE] * (FRAME * 3 // 4) + a[start:], 11 * FRAME + 9000, 14 * FRAME)
    model = PathSelectorModel(watched=(0,))
    history = run_frames(model, a, b, 0, 14)

    # a's words stop and its defect comes only after b holds 80, so a leaves by the guard,
    # the rest of the SPE is fill paced by b, and b goes on from its next SPE
    assert history[10][0] & 0x1F == 0b01100
    assert history[13][0] & 0x1F == 0b11011
    assert [model.read_register(OVERRUN_COUNT + bank) for bank in range(8)] == [0] * 8
    words = model.paths[0].egress
    starts = [index for index, word in enumerate(words) if word.spe_start]
    broken = [(begin, end) for begin, end in zip(starts, starts[1:]) if any(word.fill for word in words[begin:end])]
    assert len(broken) == 1
    begin, end = broken[0]
    check_spe_words(words[begin:end])
    assert all(word.copy == COPY_B and not word.fill for word in words[end:])
    assert assert_in_order(words[end:], generator_b.sources[0].sent)[0] == 11


# a pairing fails, as it does in the RTL 82 words after an unpaired J1, while a, the later and active copy, lacks
# the next word: b stays until a holds it, and when a's words have stopped the guard takes a out instead
@pytest.mark.parametrize("stopped", [False, True], ids=["late", "stopped"])
def test_failed_pairing_keeps_copy_until_active_holds_word(stopped):
    generator_a, generator_b = FrameGenerator(0), FrameGenerator(0)
    a = ingress_stream(generator_a, 14, delay=960)
    b = ingress_stream(generator_b, 14)
    start = 11 * FRAME + 2000
    if stopped:
        a = with_defect(a[:start] + [IDLE] * (FRAME * 3 // 4) + a[start:], 11 * FRAME + 9000, 14 * FRAME)
    model = PathSelectorModel(watched=(0,))
    model.run(a[:start], b[:start])
    path = model.paths[0]
    assert model.read_register(PATH_STATUS + 0) & 0x1F == 0b01100
    assert path.read[COPY_A] == len(path.banks[COPY_A])
    model._fail(path)
    assert model.read_register(PATH_STATUS + 0) & 0x1F == 0b11100

    if not stopped:
        written = len(path.banks[COPY_A])
        tick = start
        while len(path.banks[COPY_A]) == written:
            model.tick(a[tick], b[tick])
            tick += 1
        assert model.read_register(PATH_STATUS + 0) & 0x1F == 0b10100
        sent = len(path.egress)
        model.run(a[tick:], b[tick:])
        words = model.paths[0].egress
        assert len(words) > sent + 400 and all(word.copy == COPY_A for word in words[sent:])
        assert_hitless(words, generator_a.sources[0].sent)
        return

    model.run(a[start:], b[start:])
    assert model.read_register(PATH_STATUS + 0) & 0x1F == 0b11011
    assert [model.read_register(OVERRUN_COUNT + bank) for bank in range(8)] == [0] * 8
    words = model.paths[0].egress
    starts = [index for index, word in enumerate(words) if word.spe_start]
    broken = [(begin, end) for begin, end in zip(starts, starts[1:]) if any(word.fill for word in words[begin:end])]
    assert len(broken) == 1
    begin, end = broken[0]
    check_spe_words(words[begin:end])
    assert all(word.copy == COPY_B and not word.fill for word in words[end:])
    assert assert_in_order(words[end:], generator_b.sources[0].sent)[0] == 11


@pytest.mark.parametrize("copy", [COPY_A, COPY_B], ids=["a", "b"])
def test_single_b3_error_keeps_pairing(copy):
    errors = {0: {(11, 87): 0x01}}
    generator_a, _, a, b = streams(21, delay_b=960, errors_a=errors if copy == COPY_A else None,
                                   errors_b=errors if copy == COPY_B else None)
    model = PathSelectorModel(watched=(0,))
    history = run_frames(model, a, b, 0, 21, commands={13: [(PATH_CONTROL, 2)]})

    # the B3 of SPE 11 is compared at the pair of SPE 12, in frame 12. Bit 15 clears there and
    # returns at the eighth matching pair after it, in frame 20, while both copies stay waited
    # for and the forced switch in frame 14 is hitless.
    assert all(status & 0x1C == 0b01100 for status, _ in history[9:])
    assert [delay for _, delay in history[9:]] == (
        [CONFIRMED | 0x100 | 20] * 3 + [0x100 | 20] * 8 + [CONFIRMED | 0x100 | 20])
    assert model.paths[0].matches == 8
    words = model.paths[0].egress
    changes = copy_changes(words)
    assert len(changes) == 1 and words[changes[0]].spe_start
    assert assert_hitless(words, generator_a.sources[0].sent) == (2, 18)


@pytest.mark.parametrize("b_active", [False, True], ids=["a_active", "b_active"])
def test_four_b3_errors_fail_pairing(b_active):
    errors_b = {0: {(spe, 87): 0x01 for spe in range(11, 15)}}
    generator_a, generator_b, a, b = streams(17, delay_b=960, errors_b=errors_b)
    model = PathSelectorModel(watched=(0,))
    commands = {10: [(PATH_CONTROL, 2)]} if b_active else None
    history = run_frames(model, a, b, 0, 17, commands=commands)

    # the pairs of SPEs 12 to 15 differ, and the fourth fails the pairing in frame 15
    active = 0b11 if b_active else 0b00
    assert [status & 0x1F for status, _ in history[11:15]] == [0b01100 | active] * 4
    left = WAITED_B if b_active else WAITED_A
    assert [status & 0x1F for status, _ in history[15:]] == [BEYOND_REACH | left | active] * 2
    assert history[16][1] == 0x100 | 20

    # b's corrupted B3 bytes leave egress while b is active
    words = model.paths[0].egress
    if b_active:
        changes = copy_changes(words)
        assert len(changes) == 1 and words[changes[0]].spe_start
        assert_hitless(words, generator_b.sources[0].sent)
    else:
        assert all(word.copy == COPY_A for word in words)
        assert_hitless(words, generator_a.sources[0].sent)


def test_neighbouring_spe_never_confirmed():
    # 100 us puts b's J1 of SPE n 39 words before a's J1 of SPE n + 1. The pair in a's
    # frame f compares a's B3 of SPE f - 1 with b's of SPE f - 2, so b's B3 of SPEs 5 to 11
    # is set to that of the next SPE for the pairs of frames 7 to 13.
    b3 = b3_bytes(0, 13)
    errors_b = {0: {(spe, 87): b3[spe] ^ b3[spe + 1] for spe in range(5, 12)}}
    generator_a, _, a, b = streams(16, delay_b=7776, errors_b=errors_b)
    model = PathSelectorModel(watched=(0,))
    history = []
    matches = []
    for frame in range(16):
        history += run_frames(model, a, b, frame, frame + 1)
        matches.append(model.paths[0].matches)

    # a's first J1, in frame 2, meets no J1 of b, which starts 0.8 frame later, and the path
    # is beyond reach from then on
    assert matches[3:] == [0] * 4 + list(range(1, 8)) + [0] * 2
    assert [status & 0x1C for status, _ in history[2:]] == [BEYOND_REACH | WAITED_A] * 14
    assert all(delay == 39 for _, delay in history[3:])
    words = model.paths[0].egress
    assert all(word.copy == COPY_A for word in words)
    assert_hitless(words, generator_a.sources[0].sent)


def test_cut_on_active_copy_fills_to_196_words():
    events_a = {(11, 0): ("ndf", 100)}
    generator_a, generator_b, a, b = streams(21, delay_b=864, offsets_a=300, offsets_b=300,
                                             events_a=events_a)
    model = PathSelectorModel(watched=(0,))
    history = run_frames(model, a, b, 0, 21)

    # a alone from SPE 2, so SPE 10 is the ninth; a cuts it after 583 bytes,
    # 145 words and a flushed word of 3 bytes that is not sent
    words = model.paths[0].egress
    spes = egress_spes(words)
    sent_a, sent_b = generator_a.sources[0].sent, generator_b.sources[0].sent
    assert bytes(spes[0][0]) == bytes(sent_a[2])
    cut = 8 * 196
    spe = words[cut:cut + 196]
    check_spe_words(spe)
    assert [word.copy for word in spe] == [COPY_A] * 145 + [COPY_B] * 51
    assert [word.fill for word in spe] == [False] * 145 + [True] * 51
    assert [word.data for word in spe[145:]] == [0xFFFFFFFF] * 50 + [0xFFFFFF00]
    assert bytes(spes[8][0][:580]) == bytes(sent_a[10][:580])

    # a's J1 now leads by 200 bytes and 72 column groups that cross 3 overhead groups:
    # 269 bytes, 67 words. Bit 15 clears with the new pointer, a joins at its eighth pair, in
    # frame 18, and as the selected copy it is taken at b's J1 of that pair.
    assert history[11] == (0b01001, 0x100 | 67)
    assert [status & 0x1F for status, _ in history[12:21]] == [0b01001] * 6 + [0b01100] * 3
    assert [delay for _, delay in history[12:21]] == [0x100 | 67] * 6 + [CONFIRMED | 0x100 | 67] * 3
    assert words[cut + 196].spe_start
    assert all(word.copy == COPY_B and not word.fill for word in words[cut + 196:cut + 8 * 196])
    assert [bytes(data) for data, _ in spes[9:16]] == [bytes(sent_b[number]) for number in range(11, 18)]
    assert all(word.copy == COPY_A and not word.fill for word in words[cut + 8 * 196:])
    assert assert_in_order(words[cut + 8 * 196:], sent_a) == (18, 2)


def test_one_working_copy_starts_alone():
    _, generator_b, a, b = streams(6, delay_b=960, defect_a=[(0, 6 * FRAME)])
    model = PathSelectorModel(watched=(0,))
    model.run(a, b)

    # b locks in its frame 2 and joins alone at that J1 word, row 3, group 6
    words = model.paths[0].egress
    assert words[0].spe_start and words[0].tick == 960 + 2 * FRAME + 3 * 1080 + 6 * 12
    assert all(word.copy == COPY_B and not word.fill for word in words)
    assert assert_in_order(words, generator_b.sources[0].sent) == (2, 3)

    # b active and waited alone and selected, since a is in signal fail; a's J1s pair on their own B3 bytes,
    # so the path is within reach
    assert model.read_register(PATH_STATUS + 0) & 0x1F == 0b01011


def test_cut_on_only_copy_ends_short():
    events_a = {(6, 0): ("ndf", 100)}
    generator_a, _, a, b = streams(8, offsets_a=300, events_a=events_a, defect_b=[(0, 8 * FRAME)])
    model = PathSelectorModel(watched=(0,))
    model.run(a, b)

    # SPEs 2 to 4 whole, SPE 5 cut at 583 bytes, and SPE 6 from a's new J1
    words = model.paths[0].egress
    assert not any(word.fill for word in words)
    spes = egress_spes(words)
    sent = generator_a.sources[0].sent
    assert [bytes(data) for data, _ in spes[:5]] == [bytes(sent[number]) for number in range(2, 7)]
    assert [len(counts) for _, counts in spes[:5]] == [196, 196, 196, 146, 196]
    assert spes[3][1][-1] == 3 and len(sent[5]) == 583
    cut_end = 3 * 196 + 145
    assert words[cut_end].data & 0xFF == 0 and words[cut_end + 1].spe_start


def test_new_pointers_on_only_copy_keep_every_word():
    # a stretch of 40 bytes in frame 6 and a new data flag at the offset in use in frame 8
    events_a = {(6, 0): ("ndf", 340), (8, 0): ("ndf", 340)}
    generator_a, _, a, b = streams(10, offsets_a=300, events_a=events_a, defect_b=[(0, 10 * FRAME)])
    model = PathSelectorModel(watched=(0,))
    history = run_frames(model, a, b, 0, 10)

    # a stays waited for, the stretched SPE 5 leaves as 196 words and SPE 6 follows at the new J1
    assert [status & 0xC for status, _ in history[2:]] == [WAITED_A] * 8
    words = model.paths[0].egress
    sent = generator_a.sources[0].sent
    assert not any(word.fill for word in words)
    assert [bytes(data) for data, _ in egress_spes(words)[:7]] == [bytes(sent[number]) for number in range(2, 9)]
    assert assert_hitless(words, sent) == (2, 7)
    starts = [word.tick for word in words if word.spe_start]
    assert [later - earlier for earlier, later in zip(starts, starts[1:])] == [FRAME] * 3 + [FRAME + 40 * 12] + [
        FRAME] * 3


# leave at a switch

FORCE_B = {10: [(PATH_CONTROL, 2)]}


@pytest.fixture(scope="module")
def switch_tick():
    _, _, a, b = streams(12, delay_b=960)
    model = PathSelectorModel(watched=(0,))
    run_frames(model, a, b, 0, 11, commands=FORCE_B)
    tick = 11 * FRAME
    while not any(word.copy == COPY_B for word in model.paths[0].egress):
        model.tick(a[tick], b[tick])
        tick += 1
    return next(word.tick for word in model.paths[0].egress if word.copy == COPY_B)


@pytest.mark.parametrize("late", [0, 1], ids=["same_tick", "next_tick"])
@pytest.mark.parametrize("leaving", [COPY_A, COPY_B], ids=["active", "pending"])
def test_leave_at_switch(switch_tick, leaving, late):
    generator_a, _, a, b = streams(13, delay_b=960)
    if leaving == COPY_A:
        a = with_defect(a, switch_tick + late, 13 * FRAME)
    else:
        b = with_defect(b, switch_tick + late, 13 * FRAME)
    model = PathSelectorModel(watched=(0,))
    run_frames(model, a, b, 0, 13, commands=FORCE_B)

    # a leave in the tick of the switch word is taken before that word is sent, so a pending copy
    # that leaves then sends nothing
    words = model.paths[0].egress
    changes = copy_changes(words)
    if leaving == COPY_A:
        assert [words[index].copy for index in changes] == [COPY_B]
        assert model.read_register(PATH_STATUS + 0) & 0xF == 0b1011
    elif late:
        assert [words[index].copy for index in changes] == [COPY_B, COPY_A]
        assert changes[1] == changes[0] + 1
        assert model.read_register(PATH_STATUS + 0) & 0xF == 0b0110
    else:
        assert changes == []
    assert assert_hitless(words, generator_a.sources[0].sent) == (2, 10)


# start alone

@pytest.mark.parametrize("delay_b, last", [(6552, 96), (6553, 144)], ids=["same_tick", "next_tick"])
def test_pending_start_after_old_word(delay_b, last):
    generator_a, generator_b, a, b = streams(9, delay_b=delay_b)
    model = PathSelectorModel(watched=(0,))
    run_frames(model, a, b, 0, 9, commands={5: [(PATH_CONTROL, 2)]})

    # b, beyond reach and forced, writes its J1 word of SPE 5 in the tick of a's word at tick 144 of
    # frame 6, or one tick later. a's word of the same tick is not sent.
    words = model.paths[0].egress
    changes = copy_changes(words)
    assert len(changes) == 1
    start = words[changes[0]]
    assert words[changes[0] - 1].tick == 6 * FRAME + last
    assert start.tick == delay_b + 6 * FRAME - 6408
    assert start.spe_start and not any(word.fill for word in words)
    assert len(egress_spes(words[:changes[0]])[-1][0]) == 4 * (last // 48 + 130)
    assert assert_in_order(words[changes[0]:], generator_b.sources[0].sent)[0] == 5
    assert model.read_register(PATH_STATUS + 0) & 0x1F == 0b11011


def test_lone_start_after_fill_word():
    # b, 20 words behind, paces fill from a's failure in frame 11, and leaves in the tick before a's
    # J1 word of SPE 11, after its own word 176 of SPE 10. a, back by then, starts alone at that J1.
    defect_a = [(11 * FRAME + 1000, 11 * FRAME + 3000)]
    defect_b = [(11 * FRAME + 3311, 13 * FRAME)]
    generator_a, _, a, b = streams(13, delay_b=960, defect_a=defect_a, defect_b=defect_b)
    model = PathSelectorModel(watched=(0,))
    model.run(a, b)

    words = model.paths[0].egress
    fill = [index for index, word in enumerate(words) if word.fill]
    last = fill[-1]
    assert fill == list(range(fill[0], last + 1))
    assert words[last].copy == COPY_B and words[last].tick == 11 * FRAME + 3288
    start = words[last + 1]
    assert start.copy == COPY_A and start.spe_start and not start.fill
    assert start.tick == 11 * FRAME + 3312
    assert egress_spes(words[:last + 1])[-1][1] == [4] * 177
    assert assert_in_order(words[last + 1:], generator_a.sources[0].sent) == (11, 1)
    assert model.read_register(PATH_STATUS + 0) & 0x1F == 0b00100


# rejoin after an overwritten J1

def test_overwritten_j1_waits_for_next_j1():
    # b's new pointer in frame 11 makes it leave, and a fails 105 words after b's J1 of SPE 12, which
    # is overwritten by then. b starts alone at its J1 of SPE 13, and nothing is sent in between.
    events_b = {(11, 0): ("ndf", 100)}
    defect_a = [(13 * FRAME + 1000, 15 * FRAME)]
    _, generator_b, a, b = streams(15, delay_b=960, offsets_a=300, offsets_b=300, events_b=events_b,
                                   defect_a=defect_a)
    model = PathSelectorModel(watched=(0,))
    model.run(a, b)

    words = model.paths[0].egress
    changes = copy_changes(words)
    assert len(changes) == 1
    start = words[changes[0]]
    assert words[changes[0] - 1].tick < 13 * FRAME + 1000
    assert start.copy == COPY_B and start.spe_start and start.tick == 13 * FRAME + 5508
    assert not any(word.fill for word in words)
    assert assert_in_order(words[changes[0]:], generator_b.sources[0].sent) == (13, 1)


# the pick never reaching a path is stood in for by holding back its drain
def hold_drain(model, number, start, end):
    drain = model._drain
    model._drain = lambda path: None if path.path == number and start <= model.ticks < end else drain(path)


def test_overrun_rejoins_at_next_j1():
    generator_a, _, a, b = streams(12, offsets_b=80)
    model = PathSelectorModel(watched=(0,))
    hold_drain(model, 0, 9 * FRAME + 6000, 10 * FRAME + 1000)
    model.run(a, b)

    # a, 20 words ahead, overruns late in frame 9 and writes about 30 more words while held, with one
    # overrun counted. After the hold the path waits for a's J1 of SPE 10.
    assert [model.read_register(OVERRUN_COUNT + bank) for bank in range(8)] == [1] + [0] * 7
    words = model.paths[0].egress
    assert all(word.copy == COPY_A and not word.fill for word in words)
    resumed = next(index for index, word in enumerate(words) if word.tick >= 9 * FRAME + 6000)
    assert words[resumed].spe_start and words[resumed].tick == 10 * FRAME + 3312
    assert assert_in_order(words[:resumed], generator_a.sources[0].sent)[0] == 2
    assert assert_in_order(words[resumed:], generator_a.sources[0].sent) == (10, 1)
    assert model.read_register(PATH_STATUS + 0) & 0x1F == 0b10100
