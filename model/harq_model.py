# ----------------------------------------------------------------------------
# harq_model.py : bit-exact reference model of harq_combiner
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

BUFFER_POSITIONS = 32768
WORD_BYTES       = 16
MAX_NCB          = 32768

# 38.212 table 5.4.2.1-2, numerators of k0 by redundancy version
K0_NUMERATOR   = {0: (0, 17, 33, 56), 1: (0, 13, 25, 43)}
BASE_COLUMNS   = {0: 66, 1: 50}
LEGAL_QM       = (2, 4, 6, 8)

EVENT_BAD_QM        = 1 << 0
EVENT_BAD_LENGTH    = 1 << 1
EVENT_NO_FIRST      = 1 << 2
EVENT_NO_CONFIG     = 1 << 3
EVENT_TLAST_EARLY   = 1 << 4
EVENT_TLAST_MISSING = 1 << 5
EVENT_ABANDONED     = 1 << 6
EVENT_BLOCK_DONE    = 1 << 7
EVENT_BAD_CONFIG    = 1 << 8
EVENT_REFUSED       = 1 << 9

# APB register addresses that a plain write record can name
ADDRESS_CONTROL    = 0x004
ADDRESS_BASE_GRAPH = 0x00C
ADDRESS_LIFT_SIZE  = 0x010
ADDRESS_NCB        = 0x014
ADDRESS_FILL_START = 0x018
ADDRESS_FILL_END   = 0x01C

CONFIG_ADDRESSES = (ADDRESS_BASE_GRAPH, ADDRESS_LIFT_SIZE, ADDRESS_NCB, ADDRESS_FILL_START,
                    ADDRESS_FILL_END)

EVENT_NAMES = {
    EVENT_BAD_QM:        "BAD_QM",
    EVENT_BAD_LENGTH:    "BAD_LENGTH",
    EVENT_NO_FIRST:      "NO_FIRST",
    EVENT_NO_CONFIG:     "NO_CONFIG",
    EVENT_TLAST_EARLY:   "TLAST_EARLY",
    EVENT_TLAST_MISSING: "TLAST_MISSING",
    EVENT_ABANDONED:     "ABANDONED",
    EVENT_BLOCK_DONE:    "BLOCK_DONE",
    EVENT_BAD_CONFIG:    "BAD_CONFIG",
    EVENT_REFUSED:       "REFUSED",
}


class ModelError(Exception):
    pass


def event_text(bits):
    names = [name for bit, name in sorted(EVENT_NAMES.items()) if bits & bit]
    return "|".join(names) if names else "none"


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def sat127(value):
    return max(-127, min(127, value))


def to_signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def weight_llr(llr, weight):
    # Python >> on a negative int is a floor shift, as the hardware's >>>
    return sat127((llr * weight + 8) >> 4)


def k0_value(bg, zc, ncb, rv):
    return (K0_NUMERATOR[bg][rv] * ncb // (BASE_COLUMNS[bg] * zc)) * zc


def lanes_for(qm):
    return 12 if qm == 6 else 16


def beat_count(e, qm):
    lanes = lanes_for(qm)
    return (e + lanes - 1) // lanes


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    bg:  int
    zc:  int
    ncb: int
    fs:  int
    fe:  int

    @property
    def n(self):
        return BASE_COLUMNS[self.bg] * self.zc

    @property
    def nfill(self):
        return self.fe - self.fs

    @property
    def np(self):
        return self.ncb - self.nfill

    def k0(self, rv):
        return k0_value(self.bg, self.zc, self.ncb, rv)

    def start_index(self, rv):
        k0 = self.k0(rv)
        if k0 < self.fs:
            return k0
        if k0 < self.fe:
            return self.fs
        return k0 - self.nfill

    def position(self, m):
        return m if m < self.fs else m + self.nfill

    def words(self):
        return (self.ncb + WORD_BYTES - 1) // WORD_BYTES


def config_error(cfg):
    """Reason the commit of cfg is refused with BAD_CONFIG, or None."""
    if cfg.bg not in (0, 1):
        return "base graph out of range"
    if not 2 <= cfg.zc <= 384:
        return "lifting size out of range"
    if cfg.ncb < 16:
        return "Ncb below 16"
    if cfg.ncb > cfg.n:
        return "Ncb above N"
    if cfg.ncb > MAX_NCB:
        return "Ncb above 32768"
    if not cfg.fs <= cfg.fe <= cfg.ncb:
        return "filler range outside the buffer"
    if cfg.np < 16:
        return "fewer than 16 positions that are not fillers"
    if cfg.nfill > 0 and cfg.fs < 8:
        return "filler start below 8"
    if cfg.nfill > 0 and cfg.ncb - cfg.fe < 8:
        return "filler end within 8 of Ncb"
    return None


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Descriptor:
    e:      int
    rv:     int
    qm:     int
    weight: int
    trp:    int = 0
    first:  bool = False
    last:   bool = False

    def encode(self):
        return ((self.e & 0xFFFFF)
                | (self.rv & 3) << 20
                | (self.qm & 15) << 22
                | (self.weight & 31) << 26
                | (self.trp & 1) << 31
                | int(bool(self.first)) << 32
                | int(bool(self.last)) << 33)

    @staticmethod
    def decode(word):
        return Descriptor(e=word & 0xFFFFF,
                          rv=(word >> 20) & 3,
                          qm=(word >> 22) & 15,
                          weight=(word >> 26) & 31,
                          trp=(word >> 31) & 1,
                          first=bool((word >> 32) & 1),
                          last=bool((word >> 33) & 1))


# ----------------------------------------------------------------------------
# Positions of one repetition
# ----------------------------------------------------------------------------

def row_starts(cfg, rv, qm, e):
    m0 = cfg.start_index(rv)
    length = e // qm
    return [(m0 + r * length) % cfg.np for r in range(qm)]


def stream_positions(cfg, rv, qm, e):
    """Buffer position of every LLR in arrival order (index i + j*Qm of 38.212 f)."""
    starts = row_starts(cfg, rv, qm, e)
    positions = []
    for n in range(e):
        m = (starts[n % qm] + n // qm) % cfg.np
        positions.append(cfg.position(m))
    return positions


# ----------------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------------

class Repetition:
    def __init__(self, cfg, desc):
        self.cfg = cfg
        self.desc = desc
        self.qm = desc.qm
        self.lanes = lanes_for(desc.qm)
        self.per_beat = self.lanes // desc.qm
        self.length = desc.e // desc.qm
        self.beats = beat_count(desc.e, desc.qm)
        self.last_count = (desc.e - (self.beats - 1) * self.lanes) // desc.qm
        self.starts = row_starts(cfg, desc.rv, desc.qm, desc.e)
        self.beat = 0
        self.open_words = [None] * desc.qm


class HarqCombiner:
    """Untimed model. Records are fed in stream order, outputs and events are collected."""

    def __init__(self):
        self.committed = None
        self.config_valid = False
        self.events = 0
        self.outputs = []
        self.completions = None
        self.block_count = 0
        self.repetition_count = 0
        self.buffer = [0] * BUFFER_POSITIONS
        self._reset_core()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def _reset_core(self):
        self.descriptors = deque()
        self.beats = deque()
        self.repetition = None
        self.discarding = False
        self.block_open = False
        self.active = None
        self.pending = self.committed if self.config_valid else None
        self.captured = self.config_valid
        for index in range(BUFFER_POSITIONS):
            self.buffer[index] = 0

    def core_reset(self):
        """Abort the block and any read-out, sweep, then recapture the committed set."""
        self._reset_core()

    def apb_reset(self):
        self.committed = None
        self.config_valid = False
        self.events = 0

    # ------------------------------------------------------------------------
    # APB side
    # ------------------------------------------------------------------------

    @property
    def pending_waiting(self):
        return self.pending is not None

    def commit(self, cfg):
        """Commit cfg. Returns False when the range check refuses it."""
        if self.pending_waiting:
            # The bench waits for CONFIG_WAITING to clear before any commit,
            # so a commit here would wait for ever.
            raise ModelError("commit while a captured set is still waiting")
        if config_error(cfg) is not None:
            self.events |= EVENT_BAD_CONFIG
            return False
        self.committed = cfg
        self.config_valid = True
        self.pending = cfg
        self.captured = True
        return True

    def write_register(self, address, value):
        """Plain APB write outside a commit sequence. Returns True when refused.
        The bench issues it with COMMIT_BUSY low, so only a COMMIT while a
        captured set waits is refused. A configuration write changes only what
        a later COMMIT copies, and every CONFIG record writes all five."""
        address &= 0xFFC
        if address == ADDRESS_CONTROL and value & 1:
            if self.pending_waiting:
                self.events |= EVENT_REFUSED
                return True
            raise ModelError("a COMMIT by plain write must be refused; commits use CONFIG records")
        if address not in CONFIG_ADDRESSES and address != ADDRESS_CONTROL:
            raise ModelError("plain write to %03x, which no case needs" % address)
        return False

    def take_events(self):
        events = self.events
        self.events = 0
        return events

    def take_outputs(self):
        outputs = self.outputs
        self.outputs = []
        return outputs

    # ------------------------------------------------------------------------
    # Streams
    # ------------------------------------------------------------------------

    def push_descriptor(self, word):
        self.descriptors.append(word)
        self._run()

    def push_beat(self, data, last):
        self.beats.append((data, bool(last)))
        self._run()

    @property
    def idle(self):
        return (self.repetition is None and not self.discarding
                and not self.descriptors and not self.beats)

    def _run(self):
        while True:
            if self.repetition is None and not self.discarding:
                if not self.descriptors:
                    return
                self._start(Descriptor.decode(self.descriptors.popleft()))
                continue
            if not self.beats:
                return
            data, last = self.beats.popleft()
            if self.discarding:
                if last:
                    self.discarding = False
                continue
            self._beat(data, last)

    # ------------------------------------------------------------------------
    # Descriptor checks
    # ------------------------------------------------------------------------

    def _start(self, desc):
        if desc.qm not in LEGAL_QM:
            self._discard(EVENT_BAD_QM)
            return
        if desc.e == 0 or desc.e % desc.qm != 0:
            self._discard(EVENT_BAD_LENGTH)
            return
        if not desc.first and not self.block_open:
            self._discard(EVENT_NO_FIRST)
            return
        if desc.first and not self.captured:
            self._discard(EVENT_NO_CONFIG)
            return

        if desc.first:
            if self.block_open:
                self.events |= EVENT_ABANDONED
                self._clear_buffer()
            if self.pending is not None:
                self.active = self.pending
                self.pending = None
            self.block_open = True

        self.repetition_count = (self.repetition_count + 1) & 0xFFFF
        self.repetition = Repetition(self.active, desc)

    def _discard(self, event):
        self.events |= event
        self.discarding = True

    # ------------------------------------------------------------------------
    # Beats, row words and combining
    # ------------------------------------------------------------------------

    def _beat(self, data, last):
        rep = self.repetition
        cfg = rep.cfg
        final_beat = rep.beat == rep.beats - 1
        early = last and not final_beat
        count = rep.last_count if final_beat else rep.per_beat
        weight = rep.desc.weight

        for r in range(rep.qm):
            for t in range(count):
                lane = t * rep.qm + r
                llr = to_signed8((data >> (8 * lane)) & 0xFF)
                j = rep.beat * rep.per_beat + t
                m = (rep.starts[r] + j) % cfg.np
                position = cfg.position(m)
                self._gather(rep, r, position, weight_llr(llr, weight))

                closes = ((position & 15) == 15
                          or m + 1 == cfg.np
                          or (cfg.nfill > 0 and m + 1 == cfg.fs)
                          or j == rep.length - 1
                          or (early and t == count - 1))
                if closes:
                    self._complete(rep, r)

        rep.beat += 1
        if early:
            self.events |= EVENT_TLAST_EARLY
            self._end()
        elif final_beat:
            if not last:
                self.events |= EVENT_TLAST_MISSING
                self.discarding = True
            self._end()

    def _gather(self, rep, row, position, value):
        address = position >> 4
        byte = position & 15
        word = rep.open_words[row]
        if word is None:
            word = (address, {})
            rep.open_words[row] = word
        if word[0] != address or byte in word[1]:
            raise ModelError("row %d: position %d does not continue its word" % (row, position))
        word[1][byte] = value

    def _complete(self, rep, row):
        address, values = rep.open_words[row]
        rep.open_words[row] = None
        if self.completions is not None:
            self.completions.append((rep.beat, row, address, dict(values)))
        base = address * WORD_BYTES
        for byte, value in values.items():
            self.buffer[base + byte] = sat127(self.buffer[base + byte] + value)

    def _end(self):
        rep = self.repetition
        if any(word is not None for word in rep.open_words):
            raise ModelError("row word left open at the end of a repetition")
        self.repetition = None
        if rep.desc.last:
            self._read_out(rep.cfg)

    # ------------------------------------------------------------------------
    # Read-out and clearing
    # ------------------------------------------------------------------------

    def _read_out(self, cfg):
        words = cfg.words()
        for w in range(words):
            data = 0
            keep = 0
            for i in range(WORD_BYTES):
                q = w * WORD_BYTES + i
                if q >= cfg.ncb:
                    continue
                if cfg.fs <= q < cfg.fe:
                    value = 127
                else:
                    value = self.buffer[q]
                data |= (value & 0xFF) << (8 * i)
                keep |= 1 << i

            # clear behind the reader
            for i in range(WORD_BYTES):
                self.buffer[w * WORD_BYTES + i] = 0
            self.outputs.append((data, keep, w == words - 1))
        self.block_open = False
        self.block_count = (self.block_count + 1) & 0xFFFF
        self.events |= EVENT_BLOCK_DONE

    def _clear_buffer(self):
        for index in range(BUFFER_POSITIONS):
            self.buffer[index] = 0
