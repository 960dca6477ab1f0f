"""Bit-exact reference model of the saturation and blooming repair unit (sbr).

The model works on events in input order: pixel beats, AXI4-Lite accesses and
resets. It keeps no clock. A frame's repaired rows are produced when the input
side closes the frame, and the counter snapshots are kept per finished frame so
that a caller can pick the one that a read at a given point of the output
stream must return.
"""

from dataclasses import dataclass, replace

LANES = 4
LANE_COUNTS = (2, 4)
COLUMNS = 1024
BEATS_PER_ROW = COLUMNS // LANES
SAMPLE_MASK = 0xFFF
IN_PIXEL_BITS = 96
OUT_PIXEL_BITS = 68
IN_BEAT_BITS = IN_PIXEL_BITS * LANES
OUT_BEAT_BITS = OUT_PIXEL_BITS * LANES

# Register map
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
CLIP_LEVEL = 0x010
EXPOSURE_RATIO = 0x014
MOTION_LOW = 0x018
MOTION_HIGH = 0x01C
FRAME_ROWS = 0x020
CLIP_COUNT = 0x030
MOTION_COUNT = 0x034
FRAME_COUNT = 0x038
WEIGHT_BASE = 0x080
WEIGHT_ENTRIES = 32

ID_VALUE = 0x53425201
COUNT_MASK = 0x1FFFFF
OKAY = 0
SLVERR = 2

NO_SOF = 1
ROW_LENGTH = 2
FRAME_LENGTH = 4

SETTING_FIELDS = {
    CLIP_LEVEL: ("clip_level", 0xFFF, 4095),
    EXPOSURE_RATIO: ("exposure_ratio", 0xFFFF, 0x1000),
    MOTION_LOW: ("motion_low", 0x3FFFF, 256),
    MOTION_HIGH: ("motion_high", 0x3FFFF, 1024),
    FRAME_ROWS: ("frame_rows", 0x7FF, 1024),
}
PIXEL_DOMAIN = (CONTROL, STATUS, CLIP_COUNT, MOTION_COUNT, FRAME_COUNT)
READ_ONLY = (ID, CLIP_COUNT, MOTION_COUNT, FRAME_COUNT)


def weight_address(index):
    return WEIGHT_BASE + 4 * index


def is_mapped(address):
    if address in (ID, CONTROL, STATUS, CLIP_COUNT, MOTION_COUNT, FRAME_COUNT):
        return True
    if address in SETTING_FIELDS:
        return True
    return WEIGHT_BASE <= address < WEIGHT_BASE + 4 * WEIGHT_ENTRIES and address % 4 == 0


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


@dataclass(frozen=True)
class Settings:
    clip_level: int = 4095
    exposure_ratio: int = 0x1000
    motion_low: int = 256
    motion_high: int = 1024
    frame_rows: int = 1024
    weights: tuple = tuple(8 * i for i in range(WEIGHT_ENTRIES))


# Pixel packing

def pack_pixel(long, short):
    word = 0
    for k in range(4):
        word |= (long[k] & SAMPLE_MASK) << (12 * k)
        word |= (short[k] & SAMPLE_MASK) << (48 + 12 * k)
    return word


def unpack_pixel(word):
    long = [(word >> (12 * k)) & SAMPLE_MASK for k in range(4)]
    short = [(word >> (48 + 12 * k)) & SAMPLE_MASK for k in range(4)]
    return long, short


def pack_beat(pixels):
    """pixels: one (long, short) tuple a lane"""
    beat = 0
    for lane, (long, short) in enumerate(pixels):
        beat |= pack_pixel(long, short) << (IN_PIXEL_BITS * lane)
    return beat


def unpack_beat(beat, lanes=LANES):
    mask = (1 << IN_PIXEL_BITS) - 1
    return [unpack_pixel((beat >> (IN_PIXEL_BITS * lane)) & mask) for lane in range(lanes)]


def pack_output_pixel(samples, code, bloom, motion):
    word = 0
    for k in range(4):
        word |= (samples[k] & 0xFFFF) << (16 * k)
    return word | (code << 64) | (int(bloom) << 66) | (int(motion) << 67)


def unpack_output_pixel(word):
    samples = [(word >> (16 * k)) & 0xFFFF for k in range(4)]
    return samples, (word >> 64) & 3, (word >> 66) & 1, (word >> 67) & 1


# Pixel function

@dataclass
class PixelResult:
    clipped: bool
    code: int
    samples: list
    high: bool
    low: bool


def scaled_short(short, ratio):
    return [min((s * ratio) >> 8, 0xFFFF) for s in short]


def rebuild_sample(long, j):
    return max(long[(j + 1) % 4] + long[(j + 3) % 4] - long[(j + 2) % 4], long[j])


def repair_pixel(long, short, settings):
    long_clip = [x >= settings.clip_level for x in long]
    short_clip = [x >= settings.clip_level for x in short]
    scaled = scaled_short(short, settings.exposure_ratio)
    clipped_count = sum(long_clip)

    if clipped_count == 0:
        code = 0
        value = list(long)
    elif clipped_count == 1:
        code = 1
        value = list(long)
        j = long_clip.index(True)
        value[j] = rebuild_sample(long, j)
    elif not any(short_clip):
        code = 2
    else:
        code = 3

    if code <= 1:
        level = min(max(value), 4095)
        weight = settings.weights[level >> 7]
        samples = [value[k] + (weight * (scaled[k] - value[k])) // 256 for k in range(4)]
    elif code == 2:
        samples = scaled
    else:
        samples = [0xFFFF] * 4

    distance = sum(abs(long[k] - scaled[k]) for k in range(4)
                   if not long_clip[k] and not short_clip[k])
    return PixelResult(clipped_count > 0, code, samples,
                       distance > settings.motion_high, distance > settings.motion_low)


def row_clip_flags(beats, clip_level, lanes=LANES):
    """Clip flags of the received columns of a row, COLUMNS long; missing columns are False."""
    flags = [False] * COLUMNS
    for c, beat in enumerate(beats):
        for lane, (long, _) in enumerate(unpack_beat(beat, lanes)):
            flags[lanes * c + lane] = any(x >= clip_level for x in long)
    return flags


def repair_row(beats, above, below, settings, lanes=LANES):
    """Repair one full row. above and below are clip flag lists or None.

    Returns the output beats, the count of pixels with code above 0 and the
    count of pixels with the motion flag.
    """
    results = []
    for beat in beats:
        for long, short in unpack_beat(beat, lanes):
            results.append(repair_pixel(long, short, settings))
    assert len(results) == COLUMNS
    clip = [r.clipped for r in results]
    none = [False] * COLUMNS
    above = above or none
    below = below or none

    words = []
    motion = False
    clip_count = 0
    motion_count = 0
    for x, result in enumerate(results):
        motion = result.high or (result.low and motion)
        neighbour = False
        for dx in (-1, 0, 1):
            n = x + dx
            if 0 <= n < COLUMNS:
                neighbour |= above[n] or below[n]
                if dx != 0:
                    neighbour |= clip[n]
        bloom = neighbour and not result.clipped
        words.append(pack_output_pixel(result.samples, result.code, bloom, motion))
        clip_count += result.code > 0
        motion_count += motion

    out = []
    mask = (1 << OUT_PIXEL_BITS) - 1
    for c in range(COLUMNS // lanes):
        beat = 0
        for lane in range(lanes):
            beat |= (words[lanes * c + lane] & mask) << (OUT_PIXEL_BITS * lane)
        out.append(beat)
    return out, clip_count, motion_count


def repair_frame(rows, partial, settings, lanes=LANES):
    """rows: complete rows (lists of COLUMNS / lanes beats); partial: beats of the
    incomplete row that ended the frame, or None. Returns (output rows, clips, motions)."""
    # Full-size frames repeat rows, so identical rows share one evaluation
    keys = [tuple(r) for r in rows]
    flag_cache = {}
    for key in keys:
        if key not in flag_cache:
            flag_cache[key] = tuple(row_clip_flags(key, settings.clip_level, lanes))
    flags = [flag_cache[key] for key in keys]
    tail = tuple(row_clip_flags(partial, settings.clip_level, lanes)) if partial else None
    row_cache = {}
    out_rows = []
    clips = motions = 0
    for r, key in enumerate(keys):
        above = flags[r - 1] if r > 0 else None
        below = flags[r + 1] if r + 1 < len(rows) else tail
        if (key, above, below) not in row_cache:
            row_cache[key, above, below] = repair_row(list(key), above, below, settings, lanes)
        beats, c, m = row_cache[key, above, below]
        out_rows.append(beats)
        clips += c
        motions += m
    return out_rows, clips, motions


# Unit

@dataclass
class OutBeat:
    sof: bool
    sor: bool
    data: int
    frame: int


@dataclass
class FinishedFrame:
    out_end: int          # index after the frame's last beat in Sbr.out
    clip_count: int
    motion_count: int
    frame_count: int
    settings: Settings = None


class Sbr:
    """Event-order model of the unit at 2 or 4 lanes."""

    def __init__(self, lanes=LANES):
        assert lanes in LANE_COUNTS
        self.lanes = lanes
        self.beats_per_row = COLUMNS // lanes
        self.out = []
        self.finished = []
        self.frame_serial = 0
        self.cfg = Settings()
        self.pix_reset_pulse()
        self.pix_in_reset = False

    # Resets

    def pix_reset_pulse(self):
        self.pix_in_reset = True
        self.active = Settings()
        self.commit_pending = False
        self.status = 0
        self.clip_count = 0
        self.motion_count = 0
        self.frame_count = 0
        self.sof_seen = False
        self.state = "idle"
        self.rows = []
        self.current = []
        self.frame_settings = None
        self.finished_since_reset = 0

    def pix_release(self):
        self.pix_in_reset = False

    def cfg_reset_pulse(self):
        self.cfg = Settings()
        self.commit_pending = False

    # Registers

    def write(self, address, data, strobe=0xF):
        if not is_mapped(address) or address in READ_ONLY:
            return SLVERR
        if address in PIXEL_DOMAIN and self.pix_in_reset:
            return SLVERR
        mask = strobe_mask(strobe)
        if address == CONTROL:
            if data & mask & 1:
                self.commit_pending = True
            return OKAY
        if address == STATUS:
            self.status &= ~(data & mask & 7)
            return OKAY
        if address in SETTING_FIELDS:
            name, field_mask, _ = SETTING_FIELDS[address]
            old = getattr(self.cfg, name)
            new = ((old & ~mask) | (data & mask)) & field_mask
            if address == FRAME_ROWS and not 1 <= new <= 1024:
                return SLVERR
            self.cfg = replace(self.cfg, **{name: new})
            return OKAY
        index = (address - WEIGHT_BASE) // 4
        weights = list(self.cfg.weights)
        weights[index] = ((weights[index] & ~mask) | (data & mask)) & 0xFF
        self.cfg = replace(self.cfg, weights=tuple(weights))
        return OKAY

    def read(self, address):
        if not is_mapped(address):
            return SLVERR, 0
        if address in PIXEL_DOMAIN and self.pix_in_reset:
            return SLVERR, 0
        if address == ID:
            return OKAY, ID_VALUE
        if address == CONTROL:
            return OKAY, int(self.commit_pending)
        if address == STATUS:
            return OKAY, self.status
        if address == CLIP_COUNT:
            return OKAY, self.clip_count
        if address == MOTION_COUNT:
            return OKAY, self.motion_count
        if address == FRAME_COUNT:
            return OKAY, self.frame_count
        if address in SETTING_FIELDS:
            return OKAY, getattr(self.cfg, SETTING_FIELDS[address][0])
        return OKAY, self.cfg.weights[(address - WEIGHT_BASE) // 4]

    # Pixel input

    def beat(self, sof, sor, data):
        """One accepted input beat (valid high, pix_rst_n no longer acting)."""
        assert not self.pix_in_reset
        if sof:
            if self.state == "open":
                self.status |= FRAME_LENGTH
                partial = None
                if 0 < len(self.current) < self.beats_per_row:
                    self.status |= ROW_LENGTH
                    partial = self.current
                self._close(partial)
            # The settings are those that the registers hold on the start of frame's edge
            if self.commit_pending:
                self.active = self.cfg
                self.commit_pending = False
            self.sof_seen = True
            self.state = "open"
            self.frame_settings = self.active
            self.rows = []
            self.current = [data]
            return

        if self.state == "idle":
            if not self.sof_seen:
                self.status |= NO_SOF
            return
        if self.state == "drop":
            return
        if self.state == "done":
            if sor:
                self.status |= FRAME_LENGTH
                self.state = "drop"
            else:
                self.status |= ROW_LENGTH
            return

        # open frame
        full = len(self.current) == self.beats_per_row
        if sor:
            if full:
                self.current = [data]
                return
            self.status |= ROW_LENGTH
            self._close(self.current)
            self.state = "drop"
            return
        if full:
            self.status |= ROW_LENGTH
            return
        self.current.append(data)
        if len(self.current) == self.beats_per_row:
            self.rows.append(self.current)
            if len(self.rows) == self.frame_settings.frame_rows:
                self._close(None)
                self.state = "done"

    def end_by_reset(self):
        """Output a reset would cut: the frame as if it had ended early here."""
        if self.state == "open":
            partial = self.current if 0 < len(self.current) < self.beats_per_row else None
            self._close(partial, count=False)

    def _close(self, partial, count=True):
        rows = self.rows
        self.rows = []
        self.current = []
        if not rows:
            return
        out_rows, clips, motions = repair_frame(rows, partial, self.frame_settings, self.lanes)
        serial = self.frame_serial
        self.frame_serial += 1
        for r, beats in enumerate(out_rows):
            for c, data in enumerate(beats):
                self.out.append(OutBeat(r == 0 and c == 0, c == 0, data, serial))
        if not count:
            return
        self.clip_count = clips & COUNT_MASK
        self.motion_count = motions & COUNT_MASK
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.finished.append(FinishedFrame(len(self.out), self.clip_count, self.motion_count,
                                           self.frame_count, self.frame_settings))

    def state_key(self):
        return (self.cfg, self.active, self.commit_pending, self.status,
                self.sof_seen, self.state, len(self.rows), len(self.current), self.frame_settings,
                self.frame_count, self.pix_in_reset)
