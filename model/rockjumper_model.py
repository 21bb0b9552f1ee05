# ============================================================================
# rockjumper_model.py
# Reference model of the frame preprocessor data path
# ============================================================================
"""Image-level model of Rockjumper-FPP.

The model takes register writes, link frames and the accept decision of
each slice for each frame, and gives the images of both output streams and
the IMAGE status. It is not cycle accurate: where the block drops a frame
or loses a slice depends on timing, the caller states what happened.
"""

from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Block constants
# ----------------------------------------------------------------------------

SLICES           = 4
CHIPS            = 2
PIXELS           = 8
TILE_GROUPS      = 128
TILE_SIDE        = 32
MASK32           = 0xFFFFFFFF

ACCUMULATE       = 0
CONCATENATE      = 1

REG_ID           = 0x000
REG_ENABLE       = 0x004
REG_CONFIG       = 0x008
REG_ANGLE        = 0x00C
REG_APPLY        = 0x010
REG_APPLIED      = 0x014
REG_IMAGE        = 0x018
REG_IMAGES       = 0x01C
REG_OVERRUN      = (0x020, 0x024, 0x028, 0x02C)
REG_EVENTS       = 0x030

ID_VALUE         = 0x524A4650
CONFIG_RESET     = 127 << 8

HASH_INIT        = 0x811C9DC5
HASH_MULTIPLIER  = 0x9E3779B1


# ----------------------------------------------------------------------------
# Test pattern and hashes
# ----------------------------------------------------------------------------

def mix32(x):
    x ^= x >> 7
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 13
    return x


def pattern_counter(seed, link, chip, serial, group, pixel, threshold):
    """12-bit counter value of the test pattern shared with the testbench."""
    frame = mix32((1103 * seed + 977 * link + 541 * chip + 263 * serial) & MASK32)
    return mix32((frame + 37 * group + 11 * pixel + 1999 * threshold) & MASK32) & 0xFFF


def mix32_array(x):
    x ^= x >> np.uint64(7)
    x = (x * np.uint64(0x2C1B3C6D)) & np.uint64(MASK32)
    x ^= x >> np.uint64(13)
    return x


def frame_counters(seed, link, serial, length):
    """Pattern counters of one frame as an array [chip, group, pixel, threshold]."""
    chip, group, pixel, threshold = np.meshgrid(np.arange(CHIPS), np.arange(length), np.arange(PIXELS),
                                                np.arange(2), indexing="ij")
    frame = mix32_array((1103 * seed + 977 * link + 541 * chip + 263 * serial).astype(np.uint64) & MASK32)
    x = (frame + (37 * group + 11 * pixel + 1999 * threshold).astype(np.uint64)) & np.uint64(MASK32)
    return (mix32_array(x) & np.uint64(0xFFF)).astype(np.int64)


def frame_words(seed, link, serial, length):
    """Link words of one frame of the test pattern, in arrival order."""
    counters = frame_counters(seed, link, serial, length).tolist()
    words = []
    for group in range(length):
        bits = [0, 0]
        for chip in range(CHIPS):
            for pixel, (low, high) in enumerate(counters[chip][group]):
                bits[chip] |= (low | (high << 12)) << (24 * pixel)
        for part in range(3):
            for chip in range(CHIPS):
                words.append((bits[chip] >> (64 * part)) & ((1 << 64) - 1))
    return words


def hash_lanes(value, lanes):
    for lane in lanes:
        value = (((value << 5) | (value >> 27)) & MASK32) ^ int(lane)
        value = (value * HASH_MULTIPLIER) & MASK32
    return value


def hash_beat(beat):
    """Hash of one beat, lanes 0 to 7."""
    return hash_lanes(HASH_INIT, beat)


def hash_beats(beats):
    """Hash of a sequence of beats, chained over the beat hashes in order."""
    return hash_lanes(HASH_INIT, [hash_beat(beat) for beat in beats])


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass
class Configuration:
    mode: int = ACCUMULATE
    length: int = TILE_GROUPS
    frames: int = 1
    angles: tuple = (0,) * (SLICES * CHIPS)

    @classmethod
    def from_registers(cls, config, angle):
        angles = tuple((angle >> (2 * n)) & 3 for n in range(SLICES * CHIPS))
        return cls(mode=config & 1,
                   length=((config >> 8) & 0x7F) + 1,
                   frames=((config >> 16) & 0xFFF) + 1,
                   angles=angles)

    def config_word(self):
        return (self.mode & 1) | ((self.length - 1) << 8) | ((self.frames - 1) << 16)

    def angle_word(self):
        return sum((a & 3) << (2 * n) for n, a in enumerate(self.angles))

    def frames_per_window(self):
        return 2 if self.mode == CONCATENATE else self.frames

    def angle(self, slice_index, chip):
        return self.angles[2 * slice_index + chip]

    def bad_config(self, slice_index):
        return self.length < TILE_GROUPS and any(
            self.angle(slice_index, chip) in (1, 3) for chip in range(CHIPS))


# ----------------------------------------------------------------------------
# Link decoding and rotation
# ----------------------------------------------------------------------------

def split_frame(words, length):
    """Counters of one link frame as an array [chip, group, pixel, threshold]."""
    if len(words) != 6 * length:
        raise ValueError(f"frame of {len(words)} words, expected {6 * length}")
    counters = np.zeros((CHIPS, length, PIXELS, 2), dtype=np.int64)
    for chip in range(CHIPS):
        for group in range(length):
            bits = 0
            for part in range(3):
                bits |= words[6 * group + 2 * part + chip] << (64 * part)
            for pixel in range(PIXELS):
                value = (bits >> (24 * pixel)) & 0xFFFFFF
                counters[chip, group, pixel, 0] = value & 0xFFF
                counters[chip, group, pixel, 1] = value >> 12
    return counters


def rotation_map(angle, length):
    """(input group, input pixel) for each output group and lane."""
    if length < TILE_GROUPS and angle in (1, 3):
        angle = 0
    groups = np.zeros((length, PIXELS), dtype=np.int64)
    pixels = np.zeros((length, PIXELS), dtype=np.int64)
    for k in range(length):
        for lane in range(PIXELS):
            if angle == 0:
                group, pixel = k, lane
            elif angle == 2:
                group, pixel = length - 1 - k, PIXELS - 1 - lane
            else:
                row_out = k // 4
                col_out = 8 * (k % 4) + lane
                if angle == 1:
                    row_in, col_in = TILE_SIDE - 1 - col_out, row_out
                else:
                    row_in, col_in = col_out, TILE_SIDE - 1 - row_out
                group, pixel = 4 * row_in + col_in // 8, col_in % 8
            groups[k, lane] = group
            pixels[k, lane] = pixel
    return groups, pixels


def rotate_frame(counters, angles):
    """Output-ordered counters [chip, output group, lane, threshold]."""
    length = counters.shape[1]
    rotated = np.zeros_like(counters)
    for chip in range(CHIPS):
        groups, pixels = rotation_map(angles[chip], length)
        rotated[chip] = counters[chip][groups, pixels]
    return rotated


def window_sums(frames, mode, length):
    """Accumulator contents after a window; frames holds None for a drop."""
    sums = np.zeros((CHIPS, length, PIXELS, 2), dtype=np.int64)
    loaded = False
    for position, frame in enumerate(frames):
        if frame is None:
            continue
        if mode == ACCUMULATE:
            sums = frame.copy() if not loaded else (sums + frame) & 0xFFFFFF
        elif position == 0:
            sums = frame.copy()
        elif loaded:
            sums = (frame << 12) | (sums & 0xFFF)
        else:
            sums = frame << 12
        loaded = True
    return sums


def share_beats(sums):
    """Low and high beats of one slice's share: chip A then chip B."""
    low = [list(sums[chip, k, :, 0]) for chip in range(CHIPS) for k in range(sums.shape[1])]
    high = [list(sums[chip, k, :, 1]) for chip in range(CHIPS) for k in range(sums.shape[1])]
    return low, high


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

@dataclass
class Image:
    window: int
    length: int
    low: list
    high: list
    incomplete: int = 0
    absent: int = 0
    bad_config: int = 0

    def status(self):
        return (self.window & 0xFFFF) | (self.incomplete << 16) | (self.absent << 20) | (self.bad_config << 24)

    def stream(self, threshold):
        """Beats of one stream as (tdata, tuser, tlast)."""
        beats = self.low if threshold == 0 else self.high
        out = []
        for n, beat in enumerate(beats):
            data = sum(int(lane) << (32 * c) for c, lane in enumerate(beat))
            out.append((data, int(n == 0), int(n == len(beats) - 1)))
        return out

    def share_hashes(self):
        size = 2 * self.length
        return [(hash_beats(self.low[s * size:(s + 1) * size]),
                 hash_beats(self.high[s * size:(s + 1) * size])) for s in range(SLICES)]


@dataclass
class Rockjumper:
    """Register file, window sequencing and image assembly."""
    enable: int = 0
    staged_config: int = CONFIG_RESET
    staged_angle: int = 0
    active: Configuration = field(default_factory=Configuration)
    pending: object = None
    pending_target: object = None
    applied_window: int = 0
    window: int = 0
    frame_in_window: int = 0
    frame_number: int = 0
    window_frames: list = field(default_factory=list)
    window_config: object = None
    images: list = field(default_factory=list)
    images_sent: int = 0
    overrun: list = field(default_factory=lambda: [0] * SLICES)
    events: int = 0
    last_image: int = 0

    def reset_core(self):
        self.__init__()

    def write(self, address, data, target_window=None):
        """APB write; an APPLY takes the target window chosen by the sequencer."""
        if address == REG_ENABLE:
            rising = data & ~self.enable & 0xF
            self.enable = data & 0xF
            if rising:
                self.events |= rising << 4
                self.restart()
        elif address == REG_CONFIG:
            self.staged_config = data & 0x0FFF7F01
        elif address == REG_ANGLE:
            self.staged_angle = data & 0xFFFF
        elif address == REG_APPLY and data & 1:
            self.pending = Configuration.from_registers(self.staged_config, self.staged_angle)
            if self.enable:
                if target_window is None:
                    raise ValueError("APPLY with slices enabled needs the target window")
                self.pending_target = target_window
                self.applied_window = target_window
            else:
                self.pending_target = None
        elif address in REG_OVERRUN:
            self.overrun[REG_OVERRUN.index(address)] = 0
        elif address == REG_EVENTS:
            self.events &= ~data & 0xFF

    def read(self, address):
        pending = int(self.pending is not None)
        values = {
            REG_ID: ID_VALUE,
            REG_ENABLE: self.enable,
            REG_CONFIG: self.staged_config,
            REG_ANGLE: self.staged_angle,
            REG_APPLY: pending,
            REG_APPLIED: (self.applied_window & 0xFFFF) | (pending << 16),
            REG_IMAGE: self.last_image,
            REG_IMAGES: self.images_sent & MASK32,
            REG_EVENTS: self.events,
        }
        values.update({address: self.overrun[n] for n, address in enumerate(REG_OVERRUN)})
        return values.get(address, 0)

    def restart(self):
        """Alignment restart: numbering from frame 0, pending configuration commits."""
        self.window = 0
        self.frame_in_window = 0
        self.frame_number = 0
        self.window_frames = []
        self.window_config = None
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
            self.pending_target = None
            self.applied_window = 0

    def frame_length(self):
        """Length of the next frame on the links."""
        if self.frame_in_window == 0 and self.pending is not None and self.pending_target == self.window:
            return self.pending.length
        return (self.window_config or self.active).length

    def link_frame(self, words, accepted=(True,) * SLICES, absent=0):
        """One frame on every link (common trigger); words[i] is link i's list."""
        if self.frame_in_window == 0:
            if self.pending is not None and self.pending_target == self.window:
                self.active = self.pending
                self.pending = None
                self.pending_target = None
            self.window_config = self.active
            self.window_frames = []
        config = self.window_config
        frame = []
        for slice_index in range(SLICES):
            if not accepted[slice_index]:
                frame.append(None)
                self.overrun[slice_index] = min(self.overrun[slice_index] + 1, 0xFFFF)
                self.events |= 1 << slice_index
                continue
            counters = split_frame(words[slice_index], config.length)
            angles = (config.angle(slice_index, 0), config.angle(slice_index, 1))
            frame.append(rotate_frame(counters, angles))
        self.window_frames.append(frame)
        self.frame_number += 1
        self.frame_in_window += 1
        if self.frame_in_window == config.frames_per_window():
            self.close_window(absent)
            self.frame_in_window = 0
            self.window += 1

    def close_window(self, absent):
        config = self.window_config
        image = Image(window=self.window, length=config.length, low=[], high=[])
        for slice_index in range(SLICES):
            frames = [frame[slice_index] for frame in self.window_frames]
            if absent >> slice_index & 1 or not self.enable >> slice_index & 1:
                sums = np.zeros((CHIPS, config.length, PIXELS, 2), dtype=np.int64)
                image.absent |= 1 << slice_index
            else:
                sums = window_sums(frames, config.mode, config.length)
                if any(frame is None for frame in frames):
                    image.incomplete |= 1 << slice_index
                if config.bad_config(slice_index):
                    image.bad_config = 1
            low, high = share_beats(sums)
            image.low += low
            image.high += high
        self.images.append(image)
        self.images_sent += 1
        self.last_image = image.status()


# ----------------------------------------------------------------------------
# Share expectations for the testbench
# ----------------------------------------------------------------------------

class ShareCalculator:
    """Shares of one slice for windows of the test pattern, with frame caching."""

    def __init__(self, seed):
        self.seed = seed
        self.counters = {}
        self.cache = {}

    def rotated(self, link, serial, length, angles):
        key = (link, serial, length, angles)
        if key not in self.cache:
            if (link, serial, length) not in self.counters:
                words = frame_words(self.seed, link, serial, length)
                self.counters[(link, serial, length)] = split_frame(words, length)
            self.cache[key] = rotate_frame(self.counters[(link, serial, length)], angles)
        return self.cache[key]

    def share(self, config, slice_index, serials, accepted):
        angles = (config.angle(slice_index, 0), config.angle(slice_index, 1))
        frames = [self.rotated(slice_index, serial, config.length, angles) if keep else None
                  for serial, keep in zip(serials, accepted)]
        return share_beats(window_sums(frames, config.mode, config.length))
