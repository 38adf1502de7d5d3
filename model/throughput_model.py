#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# throughput_model.py : cycle model of row words, slots and engines
# ----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from harq_model import Config, lanes_for, beat_count, row_starts

# ----------------------------------------------------------------------------
# Row words of every beat
# ----------------------------------------------------------------------------

def beat_words(cfg, repetitions):
    beats = []
    for e, rv, qm in repetitions:
        starts = row_starts(cfg, rv, qm, e)
        length = e // qm
        per_beat = lanes_for(qm) // qm
        for beat in range(beat_count(e, qm)):
            rows = []
            for r in range(qm):
                llrs = []
                for t in range(per_beat):
                    j = beat * per_beat + t
                    if j >= length:
                        break
                    m = (starts[r] + j) % cfg.np
                    position = cfg.position(m)
                    closes = (position % 16 == 15
                              or m + 1 == cfg.np
                              or (cfg.nfill > 0 and m + 1 == cfg.fs)
                              or j == length - 1)
                    llrs.append((position // 16, closes))
                rows.append(llrs)
            beats.append(rows)
    return beats

# ----------------------------------------------------------------------------
# Cycle loop
# ----------------------------------------------------------------------------

def simulate(cfg, repetitions, engines, registers):
    """Cycles from the first beat until every word is combined, and the stalled cycles."""
    beats = beat_words(cfg, repetitions)
    filling = [None] * 8
    full = [0] * 8
    entries = []
    history = [[False, False] for _ in range(engines)]
    freed = []
    cycle = 0
    index = 0
    stalls = 0
    while index < len(beats) or entries:

        # entries granted last cycle are free now
        for row in freed:
            full[row] -= 1
        freed = []

        # dispatch, oldest first, one word per engine, not two cycles apart
        present = list(entries)
        accepted = [False] * engines
        for engine in range(engines):
            if history[engine][1]:
                continue
            candidates = [entry for entry in present if (entry[2] % 8) % engines == engine]
            if candidates:
                oldest = min(candidates)
                entries.remove(oldest)
                freed.append(oldest[1])
                accepted[engine] = True
        for engine in range(engines):
            history[engine] = [accepted[engine], history[engine][0]]

        # stage B takes a beat when every row has its free registers
        if index < len(beats):
            rows = beats[index]
            fits = True
            for row, llrs in enumerate(rows):
                closes = sum(1 for _, closing in llrs if closing)
                touched = closes + (1 if llrs and not llrs[-1][1] else 0)
                fresh = touched - (1 if filling[row] is not None else 0)
                free = registers - (1 if filling[row] is not None else 0) - full[row]
                if fresh > free:
                    fits = False
            if fits:
                for row, llrs in enumerate(rows):
                    order = 0
                    for address, closing in llrs:
                        if filling[row] is None:
                            filling[row] = address
                        if closing:
                            entries.append(((cycle, row, order), row, filling[row]))
                            full[row] += 1
                            filling[row] = None
                            order += 1
                index += 1
            else:
                stalls += 1
        cycle += 1
    return len(beats), cycle, stalls

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

CASES = {
    "bg1_zc104_rv2_qm8_e512_x8":  (Config(0, 104, 6864, 0, 0),     [(512, 2, 8)] * 8),
    "bg1_zc384_qm8_e4096_x4":     (Config(0, 384, 25344, 0, 0),    [(4096, rv, 8) for rv in (0, 2, 3, 1)]),
    "bg1_zc384_qm6_e3072_x4":     (Config(0, 384, 25344, 0, 0),    [(3072, rv, 6) for rv in (0, 2, 3, 1)]),
    "bg1_zc384_qm4_e4096_x4":     (Config(0, 384, 25344, 0, 0),    [(4096, rv, 4) for rv in (0, 2, 3, 1)]),
    "bg1_zc384_qm2_e4096_x4":     (Config(0, 384, 25344, 0, 0),    [(4096, rv, 2) for rv in (0, 2, 3, 1)]),
    "bg2_zc104_fillers_qm8_e1000": (Config(1, 104, 5200, 792, 832), [(1000, rv, 8) for rv in (0, 2, 3, 1)] * 3),
    "bg1_zc384_qm8_e25344_x2":    (Config(0, 384, 25344, 7000, 7100), [(25344, 0, 8), (25344, 2, 8)]),
    "minislot_qm8_e256_x24":      (Config(0, 384, 25344, 0, 0),    [(256, rv, 8) for rv in (0, 2, 3, 1)] * 6),
}


def main():
    print("%-30s %7s %9s %6s %7s %6s" % ("case", "engines", "registers", "beats", "cycles", "stalls"))
    for registers in (3, 4):
        for name, (cfg, repetitions) in CASES.items():
            for engines in (2, 3, 4):
                beats, cycles, stalls = simulate(cfg, repetitions, engines, registers)
                print("%-30s %7d %9d %6d %7d %6d" % (name, engines, registers, beats, cycles, stalls))


if __name__ == "__main__":
    main()
