"""Bit-exact reference model of the ground-clutter predictor (gcp)."""

from __future__ import annotations

from dataclasses import dataclass, field

BINS = 512
CROSS = 8
SAMPLES = BINS * CROSS
SLOTS = 16
BANKS = 4
BANK_WORDS = 512
TILE_POSTS = 16
TILE_BEATS = 128
LANE_CHOICES = (3, 4, 5)

RECIP = [(1 << 22) // (128 + i) for i in range(128)]

# register addresses
CTRL = 0x000
STATUS = 0x001
MISS_COUNT = 0x002
STALL_COUNT = 0x003
BEAM_COUNT = 0x004
ID = 0x005
RANGE_OFFSET = 0x010
CURV_COEFF = 0x011
CAL_A = 0x012
CAL_B = 0x013
LEVEL_TOL = 0x014
RATIO_TOL = 0x015
CLUTTER_FLOOR = 0x016
BACKSCATTER_BASE = 0x020
TAG_BASE = 0x040
PATTERN_BASE = 0x100

STATUS_IDLE = 1 << 0
STATUS_CFG_ERROR = 1 << 8
STATUS_RING_DROP = 1 << 9
STATUS_TILE_ERROR = 1 << 10


def clamp(value: int, low: int, high: int) -> int:
    return low if value < low else high if value > high else value


def leading_one(value: int) -> int:
    return value.bit_length() - 1 if value > 0 else 0


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lg(value: int) -> int:
    assert 0 <= value < 1 << 32, value
    if value == 0:
        return 0
    m = leading_one(value)
    return 2048 * m + (((value << (31 - m)) >> 20) & 2047)


def ax(level: int) -> int:
    assert 0 <= level < 1 << 16, level
    # The shift is done at full width and only then cut to 32 bits, which loses nothing.
    return ((2048 + (level & 2047)) << (level >> 11)) >> 11


# Beam descriptor

@dataclass(frozen=True)
class Descriptor:
    pos_x: int
    pos_y: int
    alt: int
    step_x: int
    step_y: int
    tilt_a: int
    tilt_b: int

    def __post_init__(self):
        assert 0 <= self.pos_x < 1 << 13 and 0 <= self.pos_y < 1 << 13
        assert 0 <= self.alt < 1 << 12
        assert -64 <= self.step_x < 64 and -64 <= self.step_y < 64
        assert -32 <= self.tilt_a < 32 and -32 <= self.tilt_b < 32

    def word(self) -> int:
        return (self.pos_x
                | self.pos_y << 13
                | self.alt << 26
                | (self.step_x & 0x7F) << 38
                | (self.step_y & 0x7F) << 45
                | (self.tilt_a & 0x3F) << 52
                | (self.tilt_b & 0x3F) << 58)

    @classmethod
    def from_word(cls, word: int) -> "Descriptor":
        return cls(pos_x=word & 0x1FFF,
                   pos_y=(word >> 13) & 0x1FFF,
                   alt=(word >> 26) & 0xFFF,
                   step_x=signed(word >> 38, 7),
                   step_y=signed(word >> 45, 7),
                   tilt_a=signed(word >> 52, 6),
                   tilt_b=signed(word >> 58, 6))


def sample_position(desc: Descriptor, b: int, c: int) -> tuple[int, int]:
    """Ground position of sample (b, c) in 1/128 post, 15 bits each."""
    x = (4 * desc.pos_x + 2 * b * desc.step_x - (2 * c - 7) * desc.step_y) & 0x7FFF
    y = (4 * desc.pos_y + 2 * b * desc.step_y + (2 * c - 7) * desc.step_x) & 0x7FFF
    return x, y


def sample_posts(desc: Descriptor) -> list[tuple[int, int]]:
    """Post (px, py) of every sample, in issue order s = 8b + c."""
    posts = []
    for b in range(BINS):
        for c in range(CROSS):
            x, y = sample_position(desc, b, c)
            posts.append((x >> 7, y >> 7))
    return posts


# Terrain cache

def tile_tag(px: int, py: int) -> int:
    return (py >> 4) << 4 | (px >> 4)


def bank_of(x: int, y: int) -> int:
    """Bank of in-tile post (x, y)."""
    return (((y ^ (x >> 2)) & 1) << 1) | (((x >> 1) ^ (y >> 1)) & 1)


def word_of(slot: int, x: int, y: int) -> int:
    return slot << 5 | ((y >> 1) & 7) << 2 | ((x >> 2) & 3)


def beat_posts(k: int) -> tuple[int, int]:
    """In-tile (x, y) of the first post carried by beat k."""
    return 2 * (k & 7), (k >> 3) & 15


@dataclass
class Tile:
    tag: int
    elevation: list[list[int]]

    def beats(self) -> list[tuple[int, int, int]]:
        """The tile's 128 beats as (tdata, tuser, tlast)."""
        beats = []
        for k in range(TILE_BEATS):
            x, y = beat_posts(k)
            data = self.elevation[y][x] | self.elevation[y][x + 1] << 16
            beats.append((data, self.tag, int(k == TILE_BEATS - 1)))
        return beats


@dataclass
class TerrainCache:
    tag_valid: list[bool] = field(default_factory=lambda: [False] * SLOTS)
    tag_value: list[int] = field(default_factory=lambda: [0] * SLOTS)
    next_slot: int = 0
    banks: list[list[int]] = field(default_factory=lambda: [[0] * BANK_WORDS for _ in range(BANKS)])
    tile_error: bool = False

    def copy(self) -> "TerrainCache":
        return TerrainCache(list(self.tag_valid), list(self.tag_value), self.next_slot,
                            [list(bank) for bank in self.banks], self.tile_error)

    def slot_of(self, tag: int) -> int | None:
        for slot in range(SLOTS):
            if self.tag_valid[slot] and self.tag_value[slot] == tag:
                return slot
        return None

    def choose_slot(self, tag: int) -> int:
        slot = self.slot_of(tag)
        if slot is None:
            slot = self.next_slot
            self.next_slot = (self.next_slot + 1) % SLOTS
        return slot

    def begin_tile(self, tag: int) -> int:
        """Slot choice and tag clear of a tile whose first beat reached the head."""
        slot = self.choose_slot(tag)
        self.tag_valid[slot] = False
        return slot

    def write_beat(self, slot: int, k: int, data: int) -> None:
        x, y = beat_posts(k)
        self.banks[bank_of(x, y)][word_of(slot, x, y)] = data & 0xFFFFFFFF

    def load_tile(self, beats: list[tuple[int, int, int]]) -> int:
        """One tile as delivered (beats up to and including TLAST). Returns its slot."""
        tag = beats[0][1] & 0xFF
        slot = self.begin_tile(tag)
        for k, (data, _, _) in enumerate(beats[:TILE_BEATS]):
            self.write_beat(slot, k, data)
        if len(beats) == TILE_BEATS and beats[-1][2]:
            self.tag_valid[slot] = True
            self.tag_value[slot] = tag
        else:
            self.tile_error = True
        return slot

    def load_stream(self, beats: list[tuple[int, int, int]]) -> list[int]:
        """A fill stream, split into tiles at TLAST. A trailing tile without TLAST is not loaded."""
        slots = []
        tile = []
        for beat in beats:
            tile.append(beat)
            if beat[2]:
                slots.append(self.load_tile(tile))
                tile = []
        assert not tile, "fill stream ends inside a tile"
        return slots

    def lookup(self, px: int, py: int) -> tuple[int, int, int] | None:
        """(slot, bank, elevation) of post (px, py), or None for a miss."""
        slot = self.slot_of(tile_tag(px, py))
        if slot is None:
            return None
        x, y = px & 15, py & 15
        bank = bank_of(x, y)
        word = self.banks[bank][word_of(slot, x, y)]
        elevation = word >> 16 if x & 1 else word & 0xFFFF
        return slot, bank, elevation

    def tag_register(self, slot: int) -> int:
        return int(self.tag_valid[slot]) << 8 | self.tag_value[slot]


# Configuration

@dataclass
class Config:
    range_offset: int = 64
    curv_coeff: int = 694
    cal_a: int = 0
    cal_b: int = 0
    level_tol: int = 0
    ratio_tol: int = 0
    clutter_floor: int = 0xFFFF
    backscatter: list[int] = field(default_factory=lambda: [0] * 32)
    pattern: list[int] = field(default_factory=lambda: [0] * 256)

    def gain(self, offset: int) -> int:
        word = self.pattern[offset >> 1]
        return word >> 16 if offset & 1 else word & 0xFFFF

    def ring_writes(self) -> list[tuple[int, int]]:
        writes = [(RANGE_OFFSET, self.range_offset),
                  (CURV_COEFF, self.curv_coeff),
                  (CAL_A, self.cal_a & 0xFFFF),
                  (CAL_B, self.cal_b & 0xFFFF),
                  (LEVEL_TOL, self.level_tol),
                  (RATIO_TOL, self.ratio_tol),
                  (CLUTTER_FLOOR, self.clutter_floor)]
        writes += [(BACKSCATTER_BASE + i, value) for i, value in enumerate(self.backscatter)]
        writes += [(PATTERN_BASE + w, value) for w, value in enumerate(self.pattern)]
        return writes


# Clutter prediction

@dataclass(frozen=True)
class BinConstants:
    n: int
    shift: int
    recip: int
    curvature: int
    range_level: int


def bin_constants(b: int, config: Config) -> BinConstants:
    n = (b + config.range_offset) & 0xFFFF
    e = leading_one(n)
    idx = ((n << 7) >> e) & 127
    return BinConstants(n=n, shift=e + 14, recip=RECIP[idx],
                        curvature=(n * config.curv_coeff) >> 16, range_level=lg(n))


def depression(h: int, constants: BinConstants) -> int:
    return clamp(((h * constants.recip) >> constants.shift) + constants.curvature, 0, 4095)


def sample_power(desc: Descriptor, config: Config, constants: BinConstants,
                 elevation: int | None) -> tuple[int, int]:
    """(p_A, p_B) of one sample; a miss gives zero."""
    if elevation is None:
        return 0, 0
    h = clamp(16 * desc.alt - elevation, 0, 65535)
    dep = depression(h, constants)
    bs = config.backscatter[min(dep >> 5, 31)]
    powers = []
    for tilt in (desc.tilt_a, desc.tilt_b):
        offset = clamp(dep - 8 * tilt + 256, 0, 511)
        powers.append((config.gain(offset) * bs) >> 12)
    return powers[0], powers[1]


def prediction(total: int, constants: BinConstants, cal: int) -> int:
    return clamp(lg(total) - 3 * constants.range_level + cal, 0, 65535)


@dataclass
class BeamResult:
    desc: Descriptor
    pred_a: list[int]
    pred_b: list[int]
    banks: list[Request | None]
    misses: int


def run_beam(desc: Descriptor, config: Config, cache: TerrainCache) -> BeamResult:
    posts = sample_posts(desc)
    pred_a, pred_b, banks = [], [], []
    misses = 0
    for b in range(BINS):
        constants = bin_constants(b, config)
        sum_a = sum_b = 0
        for c in range(CROSS):
            px, py = posts[8 * b + c]
            found = cache.lookup(px, py)
            if found is None:
                misses += 1
                banks.append(None)
                continue
            banks.append(request_of(found[0], px, py))
            p_a, p_b = sample_power(desc, config, constants, found[2])
            sum_a += p_a
            sum_b += p_b
        assert sum_a < 1 << 23 and sum_b < 1 << 23
        pred_a.append(prediction(sum_a, constants, config.cal_a))
        pred_b.append(prediction(sum_b, constants, config.cal_b))
    return BeamResult(desc, pred_a, pred_b, banks, misses)


# Decision

def decide(pred_a: int, pred_b: int, ret: int, config: Config, first: bool) -> int:
    meas_a = ret & 0xFFFF
    meas_b = (ret >> 16) & 0xFFFF
    level_match = abs(meas_a - pred_a) <= config.level_tol
    ratio_match = abs((meas_a - meas_b) - (pred_a - pred_b)) <= config.ratio_tol
    clutter = level_match and ratio_match and pred_a >= config.clutter_floor
    if clutter:
        out_a = out_b = 0
    else:
        out_a = lg(max(ax(meas_a) - ax(pred_a), 0))
        out_b = lg(max(ax(meas_b) - ax(pred_b), 0))
    return int(first) << 33 | int(clutter) << 32 | out_b << 16 | out_a


def beam_outputs(result: BeamResult, returns: list[int], config: Config) -> list[int]:
    assert len(returns) == BINS
    return [decide(result.pred_a[b], result.pred_b[b], returns[b], config, b == 0)
            for b in range(BINS)]


# Bank arbitration
#
# A request is the (bank, word) pair that a hit sample reads, or None for a miss. Each bank reads
# at most two different words a cycle, and lanes that want the same word share its read.

Request = tuple[int, int]


def request_of(slot: int, px: int, py: int) -> Request:
    x, y = px & 15, py & 15
    return bank_of(x, y), word_of(slot, x, y)


def group_cycles(requests: list[Request | None]) -> int:
    """Cycles a group spends in arbitration: each bank reads two different words a cycle."""
    words: list[set[int]] = [set() for _ in range(BANKS)]
    for request in requests:
        if request is not None:
            words[request[0]].add(request[1])
    return max(1, max((len(bank) + 1) // 2 for bank in words))


def arbitrate_group(requests: list[Request | None], lanes: int, rr: int) -> tuple[int, int]:
    """One group through arbitration, cycle by cycle. Returns (stall cycles, rr after)."""
    waiting = [lane for lane, request in enumerate(requests) if request is not None]
    stalls = 0
    while True:
        granted: list[list[int]] = [[] for _ in range(BANKS)]
        refused = []
        for k in range(lanes):
            lane = (rr + k) % lanes
            if lane not in waiting:
                continue
            bank, word = requests[lane]
            if word in granted[bank]:
                continue
            if len(granted[bank]) < 2:
                granted[bank].append(word)
            else:
                refused.append(lane)
        rr = (rr + 1) % lanes
        if not refused:
            return stalls, rr
        stalls += 1
        waiting = refused


def beam_stalls(banks: list[Request | None], lanes: int, rr: int = 0) -> tuple[int, int]:
    """Conflict stalls of one beam and the priority pointer after it."""
    stalls = 0
    for start in range(0, len(banks), lanes):
        group = banks[start:start + lanes]
        extra, rr = arbitrate_group(group, lanes, rr)
        assert extra == group_cycles(group) - 1
        stalls += extra
    return stalls, rr


# Register file

class RegisterFile:
    """Core-side registers as seen over the ring, for read-back expectations."""

    def __init__(self, lanes: int = 4, cache: TerrainCache | None = None):
        self.lanes = lanes
        self.cache = cache if cache is not None else TerrainCache()
        self.pattern = [0] * 256
        self.reset()

    def reset(self) -> None:
        self.ctrl = 1
        self.status = 0
        self.miss_count = 0
        self.stall_count = 0
        self.beam_count = 0
        self.config = Config(pattern=self.pattern)

    def write(self, address: int, data: int, idle: bool) -> None:
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.ctrl = data & 1
        elif address == STATUS:
            self.status &= ~(data & (STATUS_CFG_ERROR | STATUS_RING_DROP | STATUS_TILE_ERROR))
        elif address == MISS_COUNT:
            self.miss_count = 0
        elif address == STALL_COUNT:
            self.stall_count = 0
        elif address == BEAM_COUNT:
            self.beam_count = 0
        elif self.is_config(address):
            if not idle:
                self.status |= STATUS_CFG_ERROR
                return
            self.write_config(address, data)

    @staticmethod
    def is_config(address: int) -> bool:
        return (RANGE_OFFSET <= address <= CLUTTER_FLOOR
                or BACKSCATTER_BASE <= address < BACKSCATTER_BASE + 32
                or PATTERN_BASE <= address < PATTERN_BASE + 256)

    def write_config(self, address: int, data: int) -> None:
        config = self.config
        low = data & 0xFFFF
        if address == RANGE_OFFSET:
            config.range_offset = low
        elif address == CURV_COEFF:
            config.curv_coeff = low
        elif address == CAL_A:
            config.cal_a = signed(low, 16)
        elif address == CAL_B:
            config.cal_b = signed(low, 16)
        elif address == LEVEL_TOL:
            config.level_tol = low
        elif address == RATIO_TOL:
            config.ratio_tol = low
        elif address == CLUTTER_FLOOR:
            config.clutter_floor = low
        elif address < TAG_BASE:
            config.backscatter[address - BACKSCATTER_BASE] = low
        else:
            config.pattern[address - PATTERN_BASE] = data

    def read(self, address: int, idle: bool = False) -> int:
        config = self.config
        values = {
            CTRL: self.ctrl,
            STATUS: self.status | (STATUS_IDLE if idle else 0),
            MISS_COUNT: self.miss_count,
            STALL_COUNT: self.stall_count,
            BEAM_COUNT: self.beam_count,
            ID: 0x47430000 + self.lanes,
            RANGE_OFFSET: config.range_offset,
            CURV_COEFF: config.curv_coeff,
            CAL_A: config.cal_a & 0xFFFF,
            CAL_B: config.cal_b & 0xFFFF,
            LEVEL_TOL: config.level_tol,
            RATIO_TOL: config.ratio_tol,
            CLUTTER_FLOOR: config.clutter_floor,
        }
        if address in values:
            return values[address]
        if TAG_BASE <= address < TAG_BASE + SLOTS:
            return self.cache.tag_register(address - TAG_BASE)
        return 0
