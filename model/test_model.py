import importlib.util
import sys
from pathlib import Path

import numpy as np
import pytest

import daffodil_model as model
from daffodil_model import Decoder, Window, decode_window

R = model.REDUCTION_LATENCY


def qubits(first, last):
    return sum(1 << k for k in range(first, last + 1))


class History:
    """Accumulated phase flips of one logical qubit, without random noise."""

    def __init__(self, stamp=0):
        self.phase = 0
        self.stamp = stamp

    def round(self, flips=0, misreads=0, erasures=0, lowconf=0):
        self.phase ^= flips
        outcomes = ((self.phase ^ (self.phase >> 1)) & model.MASK16) ^ misreads
        stamp = self.stamp
        self.stamp = (stamp + 1) % 32
        return stamp, outcomes | (erasures << 16) | (lowconf << 33)


def feed(decoder, lane, history, count, errors=None, skip=()):
    errors = errors or {}
    kinds = []
    for index in range(count):
        stamp, record = history.round(**errors.get(index, {}))
        if index in skip:
            continue
        kinds.append(decoder.record(lane, stamp, record))
    return kinds


def masks(words):
    return [(word >> 8) & model.MASK17 for word in words]


def empty(window):
    rows = window.rounds
    return (np.zeros((rows, 16), dtype=bool), np.zeros((rows, 17), dtype=bool),
            np.zeros((rows, 16), dtype=bool))


def test_constants():
    window = Window(12)
    assert (window.t_load, window.t_commit, window.cap, window.d_end) == (12, 8, 1880, 1871)
    assert [Window(rounds).label_width for rounds in (8, 12, 14, 16)] == [8, 8, 8, 9]
    with pytest.raises(ValueError):
        Window(11)


@pytest.mark.parametrize("rounds", [8, 12, 16])
def test_error_free_step_length(rounds):
    window = Window(rounds)
    decode = decode_window(window, *empty(window), 4, 4)
    assert decode.phases == [("root", R + 1), ("up", R + 1), ("down", R + 1)]
    assert decode.t_peel == window.t_load + 3 * (R + 1)
    assert decode.cycles == window.t_load + 3 * (R + 1) + 1 + window.t_commit
    assert not decode.overrun


def test_error_free_stream_registers():
    decoder = Decoder(12)
    feed(decoder, 2, History(9), 12)
    assert decoder.apb_read(0x144) == (33 << 16) | 33
    assert decoder.apb_read(0x140) == 1
    assert decoder.words == [(2 << 28) | (9 + row) | ((row == 5) << 25) for row in range(6)]


@pytest.mark.parametrize("qubit", [0, 7, 16])
def test_isolated_flip_is_corrected(qubit):
    decoder = Decoder(12)
    feed(decoder, 0, History(), 18, errors={3: {"flips": 1 << qubit}})
    assert masks(decoder.lanes[0].words) == [0, 0, 0, 1 << qubit, 0, 0] + [0] * 6
    assert decoder.lanes[0].frame == 1 << qubit
    assert decoder.corr_logical == int(qubit == 0)


def test_measurement_error_gives_no_data_correction():
    decoder = Decoder(12)
    feed(decoder, 0, History(), 24, errors={2: {"misreads": 1 << 5}, 5: {"misreads": 1 << 9}})
    lane = decoder.lanes[0]
    assert masks(lane.words) == [0] * 18
    assert lane.steps[0].decode.carry(6) == 1 << 9
    assert lane.steps[1].carry_in == 1 << 9
    assert lane.frame == 0


def test_erasures_start_grown():
    window = Window(12)
    events, erasures, lowconf = empty(window)
    erasures[3, 0:10] = True
    array = model.NodeArray(window, events, erasures, lowconf, 6, 4)
    assert array.g_space[3, 9] == 6 and array.g_space[3, 10] == 0

    decoder = Decoder(12)
    chain = qubits(0, 9)
    feed(decoder, 0, History(), 12, errors={3: {"flips": chain, "erasures": chain}})
    assert masks(decoder.words)[3] == chain
    assert all(phase != "grow" for phase, _ in decoder.steps[0].decode.phases)

    unflagged = Decoder(12)
    feed(unflagged, 0, History(), 12, errors={3: {"flips": chain}})
    assert masks(unflagged.words)[3] == qubits(10, 16)


def test_low_confidence_time_edge_starts_half_grown():
    window = Window(12)
    events, erasures, lowconf = empty(window)
    lowconf[2, 5] = True
    array = model.NodeArray(window, events, erasures, lowconf, 4, 5)
    assert array.g_time[2, 5] == 2 and array.g_time[2, 6] == 0

    events[2, 5] = events[3, 5] = True
    flagged = decode_window(window, events, erasures, lowconf, 4, 4)
    plain = decode_window(window, events, erasures, np.zeros_like(lowconf), 4, 4)
    assert [phase for phase, _ in flagged.phases].count("grow") == 1
    assert [phase for phase, _ in plain.phases].count("grow") == 2
    assert flagged.time_selected[2, 5] and plain.time_selected[2, 5]
    assert not flagged.space_selected.any()


@pytest.mark.parametrize("rounds", [8, 12, 16])
def test_highest_label_node(rounds):
    window = Window(rounds)
    top = rounds - 1
    results = {}
    for detector in (15, 0):
        events, erasures, lowconf = empty(window)
        events[top, detector] = True
        results[detector] = decode_window(window, events, erasures, lowconf, 4, 4)
    highest = results[15]
    assert not highest.overrun
    assert np.argwhere(highest.space_selected).tolist() == [[top, 16]]
    assert np.argwhere(results[0].space_selected).tolist() == [[top, 0]]
    assert highest.t_peel == results[0].t_peel

    events, erasures, lowconf = empty(window)
    events[top, 14] = events[top, 15] = True
    pair = decode_window(window, events, erasures, lowconf, 4, 4)
    assert np.argwhere(pair.space_selected).tolist() == [[top, 15]]


def test_future_boundary():
    decoder = Decoder(12)
    errors = {11: {"erasures": qubits(0, 8)}, 17: {"misreads": 1 << 8}}
    feed(decoder, 0, History(), 30, errors=errors)
    lane = decoder.lanes[0]
    assert len(lane.steps) == 4
    assert masks(lane.words) == [0] * 24
    assert lane.steps[1].decode.time_selected[11, 8]
    assert lane.steps[2].decode.time_selected[5, 8]
    assert decoder.corr_logical == 0


def test_gap_after_corrected_flip():
    decoder = Decoder(12)
    kinds = feed(decoder, 0, History(), 40, errors={2: {"flips": 1}}, skip={13})
    lane = decoder.lanes[0]
    assert kinds[13] == "gap"
    assert lane.steps[1].first and lane.steps[1].base == 14
    assert masks(lane.words) == [0, 0, 1] + [0] * 21
    assert lane.frame == 1 and decoder.corr_logical == 1
    assert decoder.apb_read(model.ADDR_GAP) == 1
    assert decoder.apb_read(0x108) == ((13 - 6) << 16) | 39


def test_gap_after_uncommitted_flip():
    decoder = Decoder(12)
    feed(decoder, 0, History(), 40, errors={9: {"flips": 1 << 4}}, skip={13})
    lane = decoder.lanes[0]
    assert masks(lane.words)[:6] == [0] * 6
    assert masks(lane.words)[6:12] == [1 << 4] + [0] * 5
    assert lane.words[6] & 0xFF == 14


def test_stream_start_wraps_back():
    decoder = Decoder(12)
    feed(decoder, 3, History(20), 14, skip={11})
    lane = decoder.lanes[3]
    assert lane.next_round == 2 and lane.next_base == 0
    assert decoder.apb_read(0x168) == (11 << 16) | 13


def late_stream(before):
    """A chain of ten erased flips whose flags arrive late, either side of the cut-over."""
    decoder = Decoder(12)
    history = History()
    chain = qubits(0, 9)
    stamps = {}
    kinds = []
    for index in range(24):
        errors = {"flips": chain} if index == 7 else {}
        stamp, record = history.round(**errors)
        stamps[index] = stamp
        if index == 17 and before:
            kinds.append(decoder.record(0, stamps[7], model.LATE_BIT | (chain << 16)))
        decoder.record(0, stamp, record)
        if index == 17 and not before:
            kinds.append(decoder.record(0, stamps[7], model.LATE_BIT | (chain << 16)))
    return decoder, kinds


def test_late_flag_before_cut_over():
    decoder, kinds = late_stream(before=True)
    assert kinds == ["late merged"]
    assert masks(decoder.lanes[0].words)[6:12] == [0, qubits(0, 9), 0, 0, 0, 0]
    assert decoder.apb_read(0x10C) == 1
    assert decoder.corr_logical == 1


def test_late_flag_after_cut_over():
    decoder, kinds = late_stream(before=False)
    assert kinds == ["late dropped"]
    assert masks(decoder.lanes[0].words)[6:12] == [0, qubits(10, 16), 0, 0, 0, 0]
    assert decoder.apb_read(0x10C) == 1 << 16
    assert decoder.corr_logical == 0


def test_late_flag_window():
    decoder = Decoder(12)
    late = model.LATE_BIT | (1 << 16)
    assert decoder.record(1, 0, late) == "late dropped"
    history = History(30)
    feed(decoder, 1, history, 14)
    lane = decoder.lanes[1]
    assert (lane.next_round, lane.next_base) == (44, 36)
    assert decoder.record(1, 3, late) == "late dropped"
    assert decoder.record(1, 4, late) == "late merged"
    assert decoder.record(1, 11, late) == "late merged"
    assert decoder.record(1, 12, late) == "late dropped"
    assert lane.store[36][1] == 1 and lane.store[43][1] == 1
    assert decoder.apb_read(0x12C) == (3 << 16) | 2


def test_duplicates_and_reserved():
    decoder = Decoder(12)
    history = History(4)
    stamp, record = history.round()
    assert decoder.record(0, stamp, record) == "open"
    assert decoder.record(0, stamp, record ^ 3) == "duplicate"
    assert decoder.record(0, stamp, record | (1 << 63)) == "reserved"
    assert decoder.record(0, history.stamp, 1 << 50) == "reserved"
    stamp, record = history.round()
    assert decoder.record(0, stamp, record) == "next"
    lane = decoder.lanes[0]
    assert (lane.next_round, lane.rounds_stored) == (6, 2)
    assert decoder.apb_read(0x110) == 1
    assert decoder.apb_read(model.ADDR_DROPPED) == 2

    decoder.apb_write(model.ADDR_LANE_EN, 0xFE)
    assert decoder.record(0, history.stamp, 1 << 52) == "reserved"
    assert decoder.record(0, history.stamp, 0) == "disabled"
    assert decoder.apb_read(model.ADDR_DROPPED) == (1 << 16) | 3
    assert decoder.apb_read(0x108) == (2 << 16) | 2


def test_disable_closes_stream_and_reference_comes_from_frame():
    decoder = Decoder(12)
    history = History()
    feed(decoder, 4, history, 14, errors={1: {"flips": 1 << 6}})
    decoder.apb_write(model.ADDR_LANE_EN, 0xEF)
    assert decoder.apb_read(0x188) == ((14 - 6) << 16) | 14
    assert feed(decoder, 4, history, 3) == ["disabled"] * 3
    decoder.apb_write(model.ADDR_LANE_EN, 0xFF)
    assert feed(decoder, 4, history, 12)[0] == "open"
    lane = decoder.lanes[4]
    assert lane.steps[-1].first and lane.steps[-1].reference == 0b11 << 5
    assert masks(lane.words) == [0, 1 << 6] + [0] * 10
    assert decoder.apb_read(model.ADDR_GAP) == 0


@pytest.mark.parametrize("rounds", [8, 12])
def test_cycle_cap_forces_peel(rounds):
    window = Window(rounds)
    window.d_end = window.t_load + 20
    events, erasures, lowconf = empty(window)
    events[2, 7] = True
    decode = decode_window(window, events, erasures, lowconf, 15, 15)
    assert decode.overrun
    assert decode.t_peel == window.t_load + 20
    assert decode.cycles == window.t_load + 21 + window.t_commit
    assert not decode.space_selected.any()


def test_cycle_cap_gives_overrun_words():
    decoder = Decoder(8)
    decoder.apb_write(model.ADDR_WEIGHT, 0xFF)
    decoder.lanes[0].window = overrun_window = Window(8)
    overrun_window.d_end = 40
    feed(decoder, 0, History(), 8, errors={3: {"flips": 1 << 8}})
    word = decoder.words
    assert [(w >> 25) & 3 for w in word] == [2, 2, 2, 3]
    assert decoder.apb_read(0x100) == (1 << 16) | 1
    assert decoder.apb_read(0x104) == (47 << 16) | 47


def test_register_map():
    decoder = Decoder(16)
    assert decoder.apb_read(model.ADDR_ID) == 0xDAF00110
    decoder.apb_write(0x048, 0xFFFFFF3C)
    assert decoder.apb_read(0x048) == 0x3C
    assert decoder.apb_read(0x044) == 0x44
    decoder.apb_write(model.ADDR_ID, 0)
    decoder.apb_write(0x100, 5)
    assert decoder.apb_read(model.ADDR_ID) == 0xDAF00110 and decoder.apb_read(0x100) == 0
    assert decoder.apb_read(0x01C) == 0 and decoder.apb_read(0x114) == 0

    for lane in (1, 6):
        history = History()
        feed(decoder, lane, history, 2)
        history.round()
        feed(decoder, lane, history, 1)
    assert decoder.apb_read(model.ADDR_GAP) == 0x42
    decoder.apb_write(model.ADDR_GAP, 0x02)
    assert decoder.apb_read(model.ADDR_GAP) == 0x40


def test_counters_saturate_or_wrap():
    decoder = Decoder(12)
    lane = decoder.lanes[0]
    lane.duplicates = 0xFFFE
    lane.rounds_stored = 0xFFFF
    history = History()
    stamp, record = history.round()
    decoder.record(0, stamp, record)
    for _ in range(3):
        decoder.record(0, stamp, record)
    assert decoder.apb_read(0x110) == 0xFFFF
    assert decoder.apb_read(0x108) & 0xFFFF == 0
    decoder.dropped_reserved = 0xFFFF
    decoder.record(0, 0, 1 << 60)
    assert decoder.apb_read(model.ADDR_DROPPED) == 0xFFFF


def test_words_carry_lane_and_round():
    decoder = Decoder(12)
    feed(decoder, 5, History(28), 12)
    assert [word >> 28 for word in decoder.words] == [5] * 6
    assert [word & 0xFF for word in decoder.words] == [28, 29, 30, 31, 32, 33]
    assert [(word >> 25) & 1 for word in decoder.words] == [0] * 5 + [1]


def load_generator():
    path = Path(__file__).resolve().parents[1] / "tests" / "cases" / "gen_cases.py"
    spec = importlib.util.spec_from_file_location("gen_cases", path)
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    return generator


@pytest.mark.parametrize("rounds", [8, 12, 16])
def test_cap_window_gives_overrun_words(rounds):
    rows, w_space, w_time = load_generator().CAP_WINDOWS[rounds]
    window = Window(rounds)
    decoder = Decoder(rounds)
    decoder.apb_write(model.ADDR_WEIGHT + 4 * 6, (w_time << 4) | w_space)
    outcomes = 0
    for stamp, (events, erasures, lowconf) in enumerate(rows):
        outcomes ^= events
        decoder.record(6, stamp, outcomes | (erasures << 16) | (lowconf << 33))
    step = decoder.lanes[6].steps[0]
    assert step.decode.overrun and step.decode.t_peel == window.d_end
    assert [(word >> 25) & 3 for word in decoder.words] == [2] * (window.half - 1) + [3]
    assert decoder.apb_read(0x1C0) == (1 << 16) | 1
    assert decoder.apb_read(0x1C4) == (window.cap << 16) | window.cap


def test_vector_files_are_current(tmp_path):
    generator = load_generator()
    folder = Path(generator.__file__).parent
    argv = sys.argv
    sys.argv = ["gen_cases.py", "--out", str(tmp_path)]
    try:
        assert generator.main() == 0
    finally:
        sys.argv = argv
    for name in generator.CASES:
        for suffix in (".stim.hex", ".exp.hex", ".reg.hex", ".frame.hex"):
            fresh = (tmp_path / (name + suffix)).read_text()
            assert (folder / (name + suffix)).read_text() == fresh, name + suffix
