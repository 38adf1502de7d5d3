# ----------------------------------------------------------------------------
# test_harq_model.py : self-test of the reference model
# ----------------------------------------------------------------------------

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from harq_model import (Config, Descriptor, HarqCombiner, ModelError, config_error,
                        k0_value, row_starts, sat127, stream_positions, weight_llr,
                        lanes_for, beat_count, EVENT_BAD_QM, EVENT_BAD_LENGTH,
                        EVENT_NO_FIRST, EVENT_NO_CONFIG, EVENT_TLAST_EARLY,
                        EVENT_TLAST_MISSING, EVENT_ABANDONED, EVENT_BLOCK_DONE,
                        EVENT_BAD_CONFIG, EVENT_REFUSED)

# ----------------------------------------------------------------------------
# 38.212 bit selection and interleaving, written directly
# ----------------------------------------------------------------------------

def select_positions(cfg, rv, e):
    """Walk the circular buffer from k0, skipping fillers (38.212 5.4.2.1)."""
    k0 = cfg.k0(rv)
    selected = []
    j = 0
    while len(selected) < e:
        position = (k0 + j) % cfg.ncb
        if not cfg.fs <= position < cfg.fe:
            selected.append(position)
        j += 1
    return selected


def interleave(sequence, qm):
    """f(i + j*Qm) = e(i*E/Qm + j) (38.212 5.4.2.2)."""
    length = len(sequence) // qm
    interleaved = [None] * len(sequence)
    for j in range(length):
        for i in range(qm):
            interleaved[i + j * qm] = sequence[i * length + j]
    return interleaved


def tracker_positions(cfg, rv, qm, e):
    """Per-row position tracker: start, step by one, skip fillers, wrap at Ncb."""
    length = e // qm
    rows = []
    for start in row_starts(cfg, rv, qm, e):
        position = cfg.position(start)
        row = []
        for _ in range(length):
            row.append(position)
            position += 1
            if cfg.nfill > 0 and position == cfg.fs:
                position = cfg.fe
            if position == cfg.ncb:
                position = 0
        rows.append(row)
    return [rows[n % qm][n // qm] for n in range(e)]


def random_config(rng):
    bg = rng.randint(0, 1)
    zc = rng.choice([2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 20, 26, 36,
                     52, 64, 104, 120, 208, 256, 320, 384])
    n = (66 if bg == 0 else 50) * zc
    while True:
        ncb = rng.randint(max(16, n // 3), n)
        fe = (20 if bg == 0 else 8) * zc
        fs = rng.randint(max(8, fe - 4 * zc), fe) if rng.random() < 0.8 else fe
        cfg = Config(bg, zc, ncb, fs, fe)
        if config_error(cfg) is None:
            return cfg


def pack_beats(llrs, qm, rng=None):
    lanes = lanes_for(qm)
    beats = []
    for start in range(0, len(llrs), lanes):
        chunk = llrs[start:start + lanes]
        data = 0
        for lane in range(16):
            if lane < len(chunk):
                value = chunk[lane]
            else:
                value = rng.randint(-128, 127) if rng else 0
            data |= (value & 0xFF) << (8 * lane)
        beats.append(data)
    return beats


def run_repetition(model, desc, llrs, rng=None):
    model.push_descriptor(desc.encode())
    beats = pack_beats(llrs, desc.qm, rng)
    for index, data in enumerate(beats):
        model.push_beat(data, index == len(beats) - 1)


def read_soft_bits(outputs, cfg):
    soft = []
    for data, keep, _ in outputs:
        for i in range(16):
            if keep >> i & 1:
                byte = (data >> (8 * i)) & 0xFF
                soft.append(byte - 256 if byte & 0x80 else byte)
    assert len(soft) == cfg.ncb
    return soft


CFG_SMALL = Config(0, 2, 132, 30, 40)

# ----------------------------------------------------------------------------
# k0 (38.212 table 5.4.2.1-2)
# ----------------------------------------------------------------------------

def test_k0_bg1_zc384_full_buffer():
    assert [k0_value(0, 384, 25344, rv) for rv in range(4)] == [0, 6528, 12672, 21504]


def test_k0_bg2_zc104_full_buffer():
    assert [k0_value(1, 104, 5200, rv) for rv in range(4)] == [0, 1352, 2600, 4472]


def test_k0_limited_buffer():
    # floor(17*16000/25344) = 10, floor(33*16000/25344) = 20, floor(56*16000/25344) = 35
    assert [k0_value(0, 384, 16000, rv) for rv in range(4)] == [0, 3840, 7680, 13440]


def test_k0_inside_fillers_starts_after_them():
    # k0 of rv1 is 34, inside fillers 30..39, so the first bit comes from 40
    assert CFG_SMALL.k0(1) == 34
    assert CFG_SMALL.start_index(1) == 30
    assert stream_positions(CFG_SMALL, 1, 2, 8) == [40, 44, 41, 45, 42, 46, 43, 47]

# ----------------------------------------------------------------------------
# Bit selection and interleaving, worked by hand
# ----------------------------------------------------------------------------

def test_bit_selection_skips_fillers():
    expected = list(range(0, 30)) + list(range(40, 50))
    assert select_positions(CFG_SMALL, 0, 40) == expected
    assert interleave(expected, 2) == stream_positions(CFG_SMALL, 0, 2, 40)


def test_bit_selection_wraps():
    # rv3: k0 = 56*2 = 112, 20 bits to the end of Ncb = 132, then from 0
    expected = list(range(112, 132)) + [0, 1, 2, 3]
    assert select_positions(CFG_SMALL, 3, 24) == expected


def test_interleaver_qm4_by_hand():
    # E = 16, Qm 4: f = e0 e4 e8 e12 e1 e5 e9 e13 e2 e6 e10 e14 e3 e7 e11 e15
    e = ["e%d" % k for k in range(16)]
    assert interleave(e, 4) == ["e0", "e4", "e8", "e12", "e1", "e5", "e9", "e13",
                                "e2", "e6", "e10", "e14", "e3", "e7", "e11", "e15"]
    # rv1 starts at 40 (k0 34 is a filler), e positions 40..55
    assert stream_positions(CFG_SMALL, 1, 4, 16) == [40, 44, 48, 52, 41, 45, 49, 53,
                                                     42, 46, 50, 54, 43, 47, 51, 55]


def test_row_starts_by_hand():
    # BG2 Zc 104 Ncb 5200 fillers 792..831, Qm 2 rv0 E 1000: row 1 starts at m 500
    cfg = Config(1, 104, 5200, 792, 832)
    assert row_starts(cfg, 0, 2, 1000) == [0, 500]
    positions = stream_positions(cfg, 0, 2, 1000)
    row1 = positions[1::2]
    assert row1[288:296] == [788, 789, 790, 791, 832, 833, 834, 835]


def test_direct_selection_matches_row_starts():
    cases = [(Config(0, 384, 25344, 7624, 7680), 4096, 8),
             (Config(1, 104, 5200, 792, 832), 1000, 2),
             (Config(0, 104, 6864, 2048, 2080), 512, 8),
             (Config(1, 10, 500, 36, 80), 1998, 6),
             (CFG_SMALL, 1000, 4)]
    for cfg, e, qm in cases:
        for rv in range(4):
            direct = interleave(select_positions(cfg, rv, e), qm)
            assert direct == stream_positions(cfg, rv, qm, e), (cfg, rv, qm, e)


def test_random_configs_agree_three_ways():
    rng = random.Random(2024)
    for _ in range(150):
        cfg = random_config(rng)
        qm = rng.choice([2, 4, 6, 8])
        e = qm * rng.randint(1, max(1, (3 * cfg.np) // qm))
        rv = rng.randint(0, 3)
        direct = interleave(select_positions(cfg, rv, e), qm)
        assert direct == stream_positions(cfg, rv, qm, e), (cfg, rv, qm, e)
        assert direct == tracker_positions(cfg, rv, qm, e), (cfg, rv, qm, e)

# ----------------------------------------------------------------------------
# Weighting and saturation
# ----------------------------------------------------------------------------

def test_weight_corners():
    expected = {(-128, 0): 0,    (127, 0): 0,
                (-128, 1): -8,   (127, 1): 8,
                (-128, 16): -127, (127, 16): 127,
                (-128, 31): -127, (127, 31): 127}
    for (llr, weight), value in expected.items():
        assert weight_llr(llr, weight) == value, (llr, weight)


def test_weight_rounds_half_up():
    assert weight_llr(8, 1) == 1      # 0.5
    assert weight_llr(-8, 1) == 0     # -0.5
    assert weight_llr(24, 1) == 2     # 1.5
    assert weight_llr(-24, 1) == -1   # -1.5
    assert weight_llr(-9, 1) == -1    # -0.5625
    assert weight_llr(100, 24) == 127  # 150
    assert weight_llr(-100, 12) == -75


def test_saturation():
    assert sat127(200) == 127
    assert sat127(-200) == -127
    assert sat127(-128) == -127
    assert sat127(126) == 126

# ----------------------------------------------------------------------------
# Combining, read-out and clearing
# ----------------------------------------------------------------------------

def test_block_accumulates_with_saturation_in_order():
    cfg = Config(1, 2, 100, 0, 0)
    model = HarqCombiner()
    assert model.commit(cfg)
    # three repetitions over positions 0..31: 120, then +20 (saturates), then -20
    for index, (llr, first, last) in enumerate([(120, True, False), (20, False, False),
                                                (-20, False, True)]):
        desc = Descriptor(e=32, rv=0, qm=2, weight=16, trp=index & 1, first=first, last=last)
        run_repetition(model, desc, [llr] * 32)
    soft = read_soft_bits(model.take_outputs(), cfg)
    assert soft[:32] == [107] * 32
    assert soft[32:] == [0] * 68
    assert model.take_events() == EVENT_BLOCK_DONE
    assert all(value == 0 for value in model.buffer)


def test_wrapping_row_applies_in_completion_order():
    # Ncb 16 positions, one Qm 2 repetition of 64 LLRs: each position gets 4 updates
    cfg = Config(0, 2, 16, 0, 0)
    model = HarqCombiner()
    assert model.commit(cfg)
    llrs = []
    for n in range(64):
        llrs.append(100 if (n // 2) < 16 else -90 if (n // 2) < 24 else 60)
    run_repetition(model, Descriptor(64, 0, 2, 16, first=True, last=True), llrs)
    # Both rows start at 0. Words complete as row 0, row 1, row 0, row 1, so
    # positions 0..7 see 100, 100, -90, -90 (127, 37, -53) and not 10, 110, 20.
    soft = read_soft_bits(model.take_outputs(), cfg)
    assert soft == [-53] * 8 + [127] * 8


def test_read_out_fillers_and_keep():
    cfg = Config(0, 4, 264, 60, 80)
    model = HarqCombiner()
    assert model.commit(cfg)
    run_repetition(model, Descriptor(4, 0, 2, 16, first=True, last=True), [5, -5, 7, -7])
    outputs = model.take_outputs()
    assert len(outputs) == 17
    assert [last for _, _, last in outputs] == [False] * 16 + [True]
    assert outputs[-1][1] == 0x00FF
    assert all(keep == 0xFFFF for _, keep, _ in outputs[:-1])
    assert outputs[0][0] & 0xFFFFFFFF == 0xF9FB0705
    soft = read_soft_bits(outputs, cfg)
    assert soft[0:4] == [5, 7, -5, -7]
    assert soft[60:80] == [127] * 20
    assert soft[4:60] == [0] * 56


def test_words_close_where_positions_stop_being_contiguous():
    rng = random.Random(7)
    for _ in range(60):
        cfg = random_config(rng)
        qm = rng.choice([2, 4, 6, 8])
        e = qm * rng.randint(1, max(1, (2 * cfg.np) // qm))
        rv = rng.randint(0, 3)
        model = HarqCombiner()
        assert model.commit(cfg)
        model.completions = []
        llrs = [rng.randint(-128, 127) for _ in range(e)]
        run_repetition(model, Descriptor(e, rv, qm, 16, first=True, last=True), llrs)

        # every completed word is a run of contiguous positions of one row
        positions = stream_positions(cfg, rv, qm, e)
        length = e // qm
        expected = 0
        for r in range(qm):
            row = [positions[r + j * qm] for j in range(length)]
            for j in range(length):
                if j == length - 1 or row[j] % 16 == 15 or row[j + 1] != row[j] + 1:
                    expected += 1
        assert len(model.completions) == expected

        # one beat touches at most three words of one row
        touched = {}
        for beat, row, _, _ in model.completions:
            touched[(beat, row)] = touched.get((beat, row), 0) + 1
        assert max(touched.values()) <= 3


def test_three_words_in_one_beat():
    # Zc 10, Ncb 500, fillers 36..79, Qm 2 E 924: row 1 starts at m 6, so beat 3
    # carries positions 30 31 | 32 33 34 35 | 80 81 in three words
    cfg = Config(1, 10, 500, 36, 80)
    model = HarqCombiner()
    assert model.commit(cfg)
    model.completions = []
    run_repetition(model, Descriptor(924, 0, 2, 16, first=True, last=True), [1] * 924)
    row1 = [(beat, address, len(values)) for beat, row, address, values in model.completions
            if row == 1]
    assert [item for item in row1 if item[0] == 3] == [(3, 1, 16), (3, 2, 4)]
    assert [item for item in row1 if item[0] in (4, 5)] == [(5, 5, 16)]

def test_fillers_inside_one_word_give_two_updates():
    # fillers 97..99 sit in word 6, so row 0 completes word 6 twice in a row
    cfg = Config(0, 5, 330, 97, 100)
    model = HarqCombiner()
    assert model.commit(cfg)
    model.completions = []
    run_repetition(model, Descriptor(400, 0, 2, 16, first=True, last=True), [1] * 400)
    row0 = [(address, sorted(values)) for _, row, address, values in model.completions
            if row == 0]
    assert row0[6] == (6, [0])
    assert row0[7] == (6, [4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15])

# ----------------------------------------------------------------------------
# Malformed input
# ----------------------------------------------------------------------------

def test_no_config_then_good_block():
    model = HarqCombiner()
    run_repetition(model, Descriptor(32, 0, 2, 16, first=True, last=True), [1] * 32)
    assert model.take_events() == EVENT_NO_CONFIG
    assert model.take_outputs() == []
    assert model.commit(CFG_SMALL)
    run_repetition(model, Descriptor(32, 0, 2, 16, first=True, last=True), [1] * 32)
    assert model.take_events() == EVENT_BLOCK_DONE


def test_descriptor_checks_in_order():
    model = HarqCombiner()
    assert model.commit(CFG_SMALL)
    run_repetition(model, Descriptor(33, 0, 3, 16, first=False), [0] * 33)
    assert model.take_events() == EVENT_BAD_QM
    model.push_descriptor(Descriptor(0, 0, 4, 16, first=True).encode())
    model.push_beat(0, True)
    assert model.take_events() == EVENT_BAD_LENGTH
    run_repetition(model, Descriptor(102, 0, 4, 16, first=True), [0] * 102)
    assert model.take_events() == EVENT_BAD_LENGTH
    run_repetition(model, Descriptor(32, 0, 2, 16, last=True), [0] * 32)
    assert model.take_events() == EVENT_NO_FIRST
    assert model.idle and not model.block_open


def test_discarded_last_keeps_block_open():
    model = HarqCombiner()
    assert model.commit(CFG_SMALL)
    run_repetition(model, Descriptor(32, 0, 2, 16, first=True), [10] * 32)
    run_repetition(model, Descriptor(32, 0, 5, 16, last=True), [10] * 32)
    assert model.block_open and model.take_outputs() == []
    run_repetition(model, Descriptor(32, 0, 2, 16, last=True), [10] * 32)
    assert model.take_events() == EVENT_BAD_QM | EVENT_BLOCK_DONE
    assert read_soft_bits(model.take_outputs(), CFG_SMALL)[:16] == [20] * 16


def test_tlast_early_and_missing():
    model = HarqCombiner()
    assert model.commit(CFG_SMALL)
    model.push_descriptor(Descriptor(64, 0, 2, 16, first=True).encode())
    model.push_beat(0x01010101010101010101010101010101, False)
    model.push_beat(0x01010101010101010101010101010101, True)
    assert model.take_events() == EVENT_TLAST_EARLY
    assert model.repetition is None
    model.push_descriptor(Descriptor(32, 0, 2, 16, last=True).encode())
    model.push_beat(0x02020202020202020202020202020202, False)
    model.push_beat(0x02020202020202020202020202020202, False)
    assert model.take_events() == EVENT_TLAST_MISSING | EVENT_BLOCK_DONE
    model.push_beat(0, False)
    model.push_beat(0, True)
    assert model.idle
    # early: rows hold 16 LLRs each, row 1 from m 32 (position 42)
    # second: row 1 from m 16, crossing the fillers at 30..39
    soft = read_soft_bits(model.take_outputs(), CFG_SMALL)
    assert soft[0:16] == [3] * 16
    assert soft[16:30] == [2] * 14
    assert soft[30:40] == [127] * 10
    assert soft[40:42] == [2, 2]
    assert soft[42:58] == [1] * 16
    assert soft[58:60] == [0, 0]


def test_abandoned_block_is_cleared():
    model = HarqCombiner()
    assert model.commit(CFG_SMALL)
    run_repetition(model, Descriptor(64, 0, 2, 16, first=True), [90] * 64)
    run_repetition(model, Descriptor(16, 0, 2, 16, first=True, last=True), [3] * 16)
    assert model.take_events() == EVENT_ABANDONED | EVENT_BLOCK_DONE
    soft = read_soft_bits(model.take_outputs(), CFG_SMALL)
    assert soft[:16] == [3] * 16 and soft[16:30] == [0] * 14


def test_core_reset_recaptures_committed_set():
    other = Config(1, 3, 150, 16, 24)
    model = HarqCombiner()
    assert model.commit(CFG_SMALL)
    run_repetition(model, Descriptor(64, 0, 2, 16, first=True), [90] * 64)
    assert model.commit(other)
    model.core_reset()
    assert model.pending == other and model.captured
    run_repetition(model, Descriptor(16, 0, 2, 16, first=True, last=True), [3] * 16)
    assert len(model.take_outputs()) == 10


def test_apb_reset_keeps_core_sets():
    model = HarqCombiner()
    assert model.commit(CFG_SMALL)
    run_repetition(model, Descriptor(16, 0, 2, 16, first=True), [3] * 16)
    model.apb_reset()
    run_repetition(model, Descriptor(16, 0, 2, 16, last=True), [3] * 16)
    assert len(model.take_outputs()) == 9
    model.core_reset()
    run_repetition(model, Descriptor(16, 0, 2, 16, first=True, last=True), [3] * 16)
    assert model.take_events() == EVENT_BLOCK_DONE | EVENT_NO_CONFIG


def test_plain_commit_refused_while_waiting():
    model = HarqCombiner()
    assert model.commit(CFG_SMALL)
    assert not model.write_register(0x010, 40)
    assert model.write_register(0x004, 1)
    assert model.take_events() == EVENT_REFUSED
    assert model.pending == CFG_SMALL and model.committed == CFG_SMALL


def test_core_reset_ignores_uncommitted_write():
    model = HarqCombiner()
    assert model.commit(CFG_SMALL)
    run_repetition(model, Descriptor(16, 0, 2, 16, first=True, last=True), [3] * 16)
    model.take_outputs()
    model.take_events()
    assert not model.write_register(0x010, CFG_SMALL.zc + 1)
    model.core_reset()
    assert model.pending == CFG_SMALL


def test_commit_while_waiting_is_a_stream_error():
    model = HarqCombiner()
    assert model.commit(CFG_SMALL)
    try:
        model.commit(CFG_SMALL)
    except ModelError:
        return
    raise AssertionError("second commit before a first descriptor was accepted")

# ----------------------------------------------------------------------------
# Configuration range check
# ----------------------------------------------------------------------------

def test_config_limits():
    good = [Config(0, 384, 25344, 7624, 7680), Config(1, 104, 5200, 792, 832),
            Config(0, 2, 132, 30, 40), Config(1, 2, 100, 0, 0), Config(0, 2, 16, 0, 0),
            Config(1, 2, 100, 8, 92)]
    bad = [Config(0, 1, 66, 0, 0), Config(0, 385, 25344, 0, 0), Config(0, 384, 25345, 0, 0),
           Config(1, 104, 5201, 0, 0), Config(0, 2, 15, 0, 0), Config(0, 2, 132, 40, 30),
           Config(0, 2, 132, 30, 133), Config(0, 2, 132, 7, 20), Config(0, 2, 132, 30, 125),
           Config(1, 384, 19201, 0, 0), Config(2, 2, 100, 0, 0)]
    for cfg in good:
        assert config_error(cfg) is None, cfg
    for cfg in bad:
        assert config_error(cfg) is not None, cfg


def test_refused_commit_changes_nothing():
    model = HarqCombiner()
    assert not model.commit(Config(0, 400, 25344, 0, 0))
    assert model.take_events() == EVENT_BAD_CONFIG
    assert not model.config_valid and not model.captured


def test_descriptor_fields_round_trip():
    desc = Descriptor(e=0xABCDE, rv=2, qm=6, weight=19, trp=1, first=True, last=False)
    word = desc.encode()
    assert word == 0xABCDE | 2 << 20 | 6 << 22 | 19 << 26 | 1 << 31 | 1 << 32
    assert Descriptor.decode(word) == desc
    assert beat_count(6, 6) == 1 and beat_count(1998, 6) == 167 and beat_count(4096, 8) == 256

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES  = ["workload", "partial", "small_lift", "wrap", "malformed", "config",
               "abandon", "core_reset", "apb_reset", "random"]


def replay_case(path):
    """Feed a case file to a fresh model and compare its OUT and EVENTS records."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "// generated by model/generate_cases.py; do not edit", path
    model = HarqCombiner()
    expected = []
    produced = []
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        assert not ended, "%s:%d: record after END" % (path, number)
        assert len(line) == 40, "%s:%d: record is not 40 hex digits" % (path, number)
        value = int(line, 16)
        kind = value >> 152
        flags = (value >> 144) & 0xFF
        aux = (value >> 128) & 0xFFFF
        payload = value & ((1 << 128) - 1)
        if kind == 0x01:
            cfg = Config(payload & 1, (payload >> 16) & 0x1FF, (payload >> 32) & 0xFFFF,
                         (payload >> 48) & 0xFFFF, (payload >> 64) & 0xFFFF)
            assert model.commit(cfg) == (not flags & 1), "%s:%d" % (path, number)
        elif kind == 0x02:
            model.push_descriptor(payload & ((1 << 64) - 1))
        elif kind == 0x03:
            model.push_beat(payload, flags & 1)
        elif kind == 0x04:
            expected.append((payload, aux, bool(flags & 1)))
        elif kind == 0x05:
            assert model.take_events() == aux & 0x3FF, "%s:%d: events" % (path, number)
        elif kind == 0x06:
            produced.extend(model.take_outputs())
            assert produced == expected, "%s:%d: outputs differ" % (path, number)
        elif kind == 0x07:
            model.core_reset()
        elif kind == 0x08:
            model.apb_reset()
        elif kind == 0x09:
            refused = model.write_register(aux & 0xFFF, payload & 0xFFFFFFFF)
            assert refused == bool(flags & 1), "%s:%d: refusal" % (path, number)
        elif kind == 0x00:
            ended = True
        else:
            raise AssertionError("%s:%d: unknown record type %d" % (path, number, kind))
        produced.extend(model.take_outputs())
    assert ended, "%s: no END record" % path
    assert produced == expected, "%s: outputs differ" % path
    assert model.idle and not model.block_open and model.take_events() == 0, path
    return len(expected)


def test_case_files_match_model():
    for name in CASE_NAMES:
        path = os.path.join(CASE_FOLDER, name + ".mem")
        assert os.path.exists(path), "missing case file " + path
        assert replay_case(path) > 0, path

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
