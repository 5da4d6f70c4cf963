import re
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent

ID_CODE = 0x4C464D01

ID = 0x000
PARAMS = 0x004
CONTROL = 0x008
COMMIT = 0x00C
STATUS = 0x010
FRAME_SIZE = 0x014
RATIO = 0x018
SATURATION = 0x01C
MOTION = 0x020
LED_DETECT = 0x024
TEMPORAL = 0x028
NOISE_BASE = 0x100

COMMIT_PENDING = 1 << 0
COMMIT_CANCELLED = 1 << 1
LOCKED_WRITE = 1 << 2
EARLY_FRAME = 1 << 8
LINE_LENGTH = 1 << 9
OUTSIDE = 1 << 10
OVERRUN = 1 << 11

STAGING = (CONTROL, FRAME_SIZE, RATIO, SATURATION, MOTION, LED_DETECT, TEMPORAL)

# a frame start this close to the completion of the previous frame always meets its jobs
OVERRUN_CLOCKS = 4
# and from this distance on, the jobs of any frame size are done
JOBS_DONE_CLOCKS = 512


class ModelError(Exception):
    pass


def noise_segments(path=ROOT / "rtl" / "lfm.sv"):
    text = Path(path).read_text()
    match = re.search(r"parameter\s+int\s+NOISE_SEGMENTS\s*=\s*(\d+)", text)
    if not match:
        raise ModelError(f"no NOISE_SEGMENTS default in {path}")
    return int(match.group(1))


def clamp(value, low, high):
    return max(low, min(high, value))


def signed3(value):
    value &= 7
    return value - 8 if value & 4 else value


@dataclass
class Config:
    enable: int = 1
    tile_w: int = 60
    height: int = 1080
    ratio_s: int = 0x0100
    ratio_v: int = 0x1000
    sat_level: int = 4032
    motion_dx: int = 0
    motion_dy: int = 0
    led_min_flags: int = 64
    flag_boost: int = 64
    alpha_rise: int = 64
    alpha_fall: int = 16
    persist_frames: int = 4
    noise_x: list = field(default_factory=list)
    noise_n: list = field(default_factory=list)
    noise_g: list = field(default_factory=list)

    @classmethod
    def defaults(cls, segments):
        return cls(noise_x=[k << 19 for k in range(segments)],
                   noise_n=[256 * (k + 1) for k in range(segments)],
                   noise_g=[0] * segments)

    def copy(self):
        return replace(self, noise_x=list(self.noise_x), noise_n=list(self.noise_n),
                       noise_g=list(self.noise_g))

    @property
    def width(self):
        return 32 * self.tile_w

    @property
    def tile_h(self):
        return (self.height + 31) >> 5

    # register images
    def read(self, addr):
        segments = len(self.noise_x)
        if addr == CONTROL:
            return self.enable
        if addr == FRAME_SIZE:
            return (self.tile_w << 5) | (self.height << 16)
        if addr == RATIO:
            return self.ratio_s | (self.ratio_v << 16)
        if addr == SATURATION:
            return self.sat_level
        if addr == MOTION:
            return (self.motion_dx & 7) | ((self.motion_dy & 7) << 8)
        if addr == LED_DETECT:
            return self.led_min_flags | (self.flag_boost << 16)
        if addr == TEMPORAL:
            return self.alpha_rise | (self.alpha_fall << 8) | (self.persist_frames << 16)
        index, low = divmod(addr - NOISE_BASE, 8)
        if 0 <= index < segments:
            if low == 0:
                return self.noise_x[index]
            return self.noise_n[index] | (self.noise_g[index] << 16)
        return 0

    def write(self, addr, data):
        segments = len(self.noise_x)
        if addr == CONTROL:
            self.enable = data & 1
        elif addr == FRAME_SIZE:
            self.tile_w = clamp((data >> 5) & 0x3F, 2, 60)
            self.height = clamp((data >> 16) & 0x7FF, 32, 1088)
        elif addr == RATIO:
            self.ratio_s = data & 0xFFFF
            self.ratio_v = (data >> 16) & 0xFFFF
        elif addr == SATURATION:
            self.sat_level = data & 0xFFF
        elif addr == MOTION:
            self.motion_dx = clamp(signed3(data), -2, 2)
            self.motion_dy = clamp(signed3(data >> 8), -2, 2)
        elif addr == LED_DETECT:
            self.led_min_flags = data & 0x7FF
            self.flag_boost = (data >> 16) & 0xFF
        elif addr == TEMPORAL:
            self.alpha_rise = data & 0xFF
            self.alpha_fall = (data >> 8) & 0xFF
            self.persist_frames = (data >> 16) & 0xF
        else:
            index, low = divmod(addr - NOISE_BASE, 8)
            if 0 <= index < segments:
                if low == 0 and index > 0:
                    self.noise_x[index] = data & 0xFFFFFF
                elif low == 4:
                    self.noise_n[index] = data & 0xFFFF
                    self.noise_g[index] = (data >> 16) & 0xFFFF


@dataclass
class Bank:
    valid: bool = False
    tile_w: int = 0
    tile_h: int = 0
    words: np.ndarray = None


class Lfm:
    def __init__(self, segments=None):
        self.segments = segments if segments is not None else noise_segments()
        self.active = Config.defaults(self.segments)
        self.fabric_reset()
        self.pixel_reset()

    # fabric side
    def is_staging(self, addr):
        if addr in STAGING:
            return True
        index, _ = divmod(addr - NOISE_BASE, 8)
        return addr >= NOISE_BASE and index < self.segments

    def ahb_read(self, addr):
        addr &= 0xFFC
        if addr == ID:
            return ID_CODE
        if addr == PARAMS:
            return self.segments & 0x1F
        if addr == COMMIT:
            return int(self.pending)
        if addr == STATUS:
            return (int(self.pending) | (int(self.cancelled) << 1) | (int(self.locked) << 2)
                    | self.pixel_status)
        return self.staging.read(addr)

    def ahb_write(self, addr, data):
        """true when the transfer gets an ERROR response"""
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if self.pending and self.is_staging(addr):
            self.locked = True
            return True
        if addr == COMMIT:
            if data & 1:
                self.pending = True
        elif addr == STATUS:
            if data & COMMIT_CANCELLED:
                self.cancelled = False
            if data & LOCKED_WRITE:
                self.locked = False
        else:
            self.staging.write(addr, data)
        return False

    def fabric_reset(self, staging=True):
        if staging:
            self.staging = Config.defaults(self.segments)
        self.pending = False
        self.request_seen = False
        self.cancelled = False
        self.locked = False

    # configuration copy, placed by the caller where the pixel side is idle
    def copy(self):
        if not self.pending:
            raise ModelError("copy without a pending commit")
        if self.started and not self.complete:
            raise ModelError("copy while a frame is in progress")
        self.finish_jobs()
        self.active = self.staging.copy()
        self.pixel_status = 0
        self.pending = False
        self.request_seen = False

    # pixel side
    def pixel_reset(self):
        if self.pending:
            self.pending = False
            self.cancelled = True
        self.request_seen = False
        self.active = Config.defaults(self.segments)
        self.pixel_status = 0
        self.banks = [Bank(), Bank()]
        self.write_bank = 1
        self.started = False
        self.frame = None
        self.complete = False
        self.damaged = False
        self.line_complete = False
        self.jobs_pending = False
        self.finished_bank = None
        self.clocks = 0
        self.next_x = 0
        self.y = 0
        self.carry = None
        self.sums = None
        self.old_words = None
        self.old_hist = None

    @property
    def config(self):
        """the configuration that a pair uses: its frame's own, or the active one before the first
        frame start"""
        return self.frame if self.started else self.active

    def idle(self, clocks):
        self.clocks += clocks

    def finish_jobs(self):
        if self.jobs_pending and self.finished_bank is not None:
            index, words, tile_w, tile_h = self.finished_bank
            self.banks[index] = Bank(True, tile_w, tile_h, words)
        self.jobs_pending = False
        self.finished_bank = None

    def frame_start(self):
        faults = 0
        if self.started and not self.complete:
            faults = EARLY_FRAME
            self.jobs_pending = False
            self.finished_bank = None
        elif self.jobs_pending:
            if self.clocks <= OVERRUN_CLOCKS:
                faults = OVERRUN
                self.jobs_pending = False
                self.finished_bank = None
            elif self.clocks >= JOBS_DONE_CLOCKS:
                self.finish_jobs()
            else:
                raise ModelError(f"frame start {self.clocks} clocks after completion: "
                                 "overrun is not certain either way")

        # a commit that the pixel side has seen is copied here at the latest, and the copy clears
        # the status ahead of this frame start's own fault
        if self.pending and self.request_seen:
            self.active = self.staging.copy()
            self.pixel_status = 0
            self.pending = False
            self.request_seen = False
        self.pixel_status |= faults

        # the frame's own configuration: every pair up to the next frame start, outside pairs
        # after the frame's end too, uses it, whatever is copied meanwhile
        self.frame = self.active.copy()

        # bank swap
        self.write_bank ^= 1
        self.banks[self.write_bank].valid = False
        old = self.banks[self.write_bank ^ 1]
        tile_w = self.frame.tile_w
        tile_h = self.frame.tile_h
        self.old_words = np.zeros((tile_h, tile_w), np.int64)
        self.old_hist = np.zeros((tile_h, tile_w), bool)
        if old.valid:
            rows = min(tile_h, old.tile_h)
            cols = min(tile_w, old.tile_w)
            self.old_words[:rows, :cols] = old.words[:rows, :cols]
            self.old_hist[:rows, :cols] = True

        self.started = True
        self.complete = False
        self.damaged = False
        self.line_complete = False
        self.carry = None
        self.sums = np.zeros((3, tile_h, tile_w), np.int64)
        self.y = 0

    def line_start(self):
        if self.started and not self.complete and self.y < self.config.height and not self.line_complete:
            self.pixel_status |= LINE_LENGTH
            self.damaged = True
        self.y += 1
        self.line_complete = False
        self.carry = None

    def frame_complete(self):
        self.complete = True
        self.jobs_pending = True
        self.clocks = 0
        self.finished_bank = None
        if not self.damaged:
            words = self.update()
            self.finished_bank = (self.write_bank, words, self.config.tile_w, self.config.tile_h)

    # per-pixel stages
    def normalize(self, long, short, very_short):
        cfg = self.config
        long = np.asarray(long, np.int64)
        short = np.asarray(short, np.int64)
        very_short = np.asarray(very_short, np.int64)
        n_long = long
        n_short = (short * cfg.ratio_s) >> 4
        n_very_short = (very_short * cfg.ratio_v) >> 4
        sat_long = long >= cfg.sat_level
        sat_short = short >= cfg.sat_level
        sat_very_short = very_short >= cfg.sat_level
        return n_long, n_short, n_very_short, sat_long, sat_short, sat_very_short

    def noise(self, value):
        cfg = self.config
        value = np.asarray(value, np.int64)
        starts = np.array(cfg.noise_x, np.int64)
        bases = np.array(cfg.noise_n, np.int64)
        slopes = np.array(cfg.noise_g, np.int64)
        above = value[..., None] >= starts
        segment = len(starts) - 1 - np.argmax(above[..., ::-1], axis=-1)
        offset = value - starts[segment]
        return np.minimum(bases[segment] + ((offset * slopes[segment]) >> 16), 65535)

    def consistency(self, n_long, n_short, n_very_short, sat_long, sat_short, sat_very_short,
                    noise_short, noise_very_short):
        flag = ~sat_long & ((~sat_short & (n_short > n_long + noise_short))
                            | (~sat_very_short & (n_very_short > n_long + noise_very_short)))

        # base: longest unsaturated
        base = np.where(~sat_long, n_long, np.where(~sat_short, n_short, n_very_short))
        base_select = np.where(~sat_long, 0, np.where(~sat_short, 1, np.where(~sat_very_short, 2, 3)))

        # brightest: largest unsaturated, the longer one on a tie
        bright = np.full(np.shape(n_long), -1, np.int64)
        bright_select = np.full(np.shape(n_long), 3, np.int64)
        for code, value, saturated in ((0, n_long, sat_long), (1, n_short, sat_short),
                                       (2, n_very_short, sat_very_short)):
            better = ~saturated & (value > bright)
            bright = np.where(better, value, bright)
            bright_select = np.where(better, code, bright_select)
        bright = np.where(bright_select == 3, n_very_short, bright)
        return flag, base, base_select, bright, bright_select

    @staticmethod
    def axis(position, tiles):
        offset = np.asarray(position, np.int64) - 16
        low = offset < 0
        high = ~low & ((offset >> 5) >= tiles - 1)
        first = np.where(low, 0, np.where(high, tiles - 1, offset >> 5))
        fraction = np.where(low | high, 0, offset & 31)
        second = np.minimum(first + 1, tiles - 1)
        return first, second, fraction

    def interpolate(self, x, y):
        tile_w = self.config.tile_w
        tile_h = self.config.tile_h
        conf = self.old_words & 0xFF
        tx0, tx1, fx = self.axis(x, tile_w)
        ty0, ty1, fy = self.axis(y, tile_h)
        top = conf[ty0, tx0] * (32 - fx) + conf[ty0, tx1] * fx
        bottom = conf[ty1, tx0] * (32 - fx) + conf[ty1, tx1] * fx
        level = (top * (32 - fy) + bottom * fy) >> 10
        own = self.old_words[np.asarray(y) >> 5, np.asarray(x) >> 5]
        exposure = (own >> 28) & 3
        return level, exposure

    def blend(self, base, base_select, bright, bright_select, n_short, n_very_short, sat_short,
              sat_very_short, flag, level, exposure, inside):
        cfg = self.config
        use_short = (exposure == 1) & ~sat_short
        use_very_short = (exposure == 2) & ~sat_very_short
        substitute = np.where(use_short, n_short, np.where(use_very_short, n_very_short, bright))
        substitute_select = np.where(use_short, 1, np.where(use_very_short, 2, bright_select))
        weight = np.minimum(256, level + np.where(flag, cfg.flag_boost, 0))
        weight = np.where(inside & bool(cfg.enable), weight, 0)
        linear = base + (((substitute - base) * weight) >> 8)
        select = np.where(weight >= 128, substitute_select, base_select)
        return linear, select

    def pixel(self, long, short, very_short, level, exposure, inside):
        n_long, n_short, n_very_short, sat_long, sat_short, sat_very_short = \
            self.normalize(long, short, very_short)
        noise_short = self.noise(n_short)
        noise_very_short = self.noise(n_very_short)
        flag, base, base_select, bright, bright_select = self.consistency(
            n_long, n_short, n_very_short, sat_long, sat_short, sat_very_short,
            noise_short, noise_very_short)
        linear, select = self.blend(base, base_select, bright, bright_select, n_short, n_very_short,
                                    sat_short, sat_very_short, flag, level, exposure, inside)
        return linear, select, flag, bright_select, base

    # tile statistics
    def accumulate(self, x, flags, flags_v, brightness):
        """x, flags, flags_v, brightness: per inside pair of one line, both lanes summed."""
        tile_y = self.y >> 5
        columns = x >> 5
        breaks = np.flatnonzero(np.diff(columns)) + 1
        for start, stop in zip(np.concatenate(([0], breaks)), np.concatenate((breaks, [len(x)]))):
            column = int(columns[start])
            segment = np.array([flags[start:stop].sum(), flags_v[start:stop].sum(),
                                brightness[start:stop].sum()], np.int64)
            if self.carry is not None and self.carry[0] == column:
                segment += self.carry[1]
            self.carry = None
            if (x[stop - 1] & 31) == 30:
                self.sums[:, tile_y, column] += segment
            else:
                self.carry = (column, segment)

    # temporal update
    def update(self):
        cfg = self.config
        tile_w = cfg.tile_w
        tile_h = cfg.tile_h
        tile_y, tile_x = np.mgrid[0:tile_h, 0:tile_w]
        source_x = np.clip(tile_x + cfg.motion_dx, 0, tile_w - 1)
        source_y = np.clip(tile_y + cfg.motion_dy, 0, tile_h - 1)
        old = self.old_words[source_y, source_x]
        hist = self.old_hist[source_y, source_x]
        lines = np.full((tile_h, 1), 32, np.int64)
        lines[-1] = cfg.height - 32 * (tile_h - 1)
        flags, flags_v, brightness = self.sums
        return self.update_tiles(old, hist, flags, flags_v, brightness, lines)

    def update_tiles(self, old, hist, flags, flags_v, brightness, lines):
        cfg = self.config
        conf = old & 0xFF
        persist = (old >> 8) & 0xF
        mean = (old >> 12) & 0xFFFF
        exposure = (old >> 28) & 3

        threshold = (cfg.led_min_flags * lines) >> 5
        likely = (flags > 0) & (flags >= threshold)
        level = brightness >> 10

        changed = hist & ((level > mean + (mean >> 1)) | (level + (mean >> 1) < mean))
        hold = (persist > 0) & ~changed

        rise = conf + ((((255 - conf) * cfg.alpha_rise) + 255) >> 8)
        fall = conf - (((conf * cfg.alpha_fall) + 255) >> 8)
        new_conf = np.where(likely, rise, np.where(hold, conf, fall))
        new_persist = np.where(likely, cfg.persist_frames, np.where(hold, persist - 1, 0))
        new_mean = np.where(hist, (mean + level + 1) >> 1, level)
        new_exposure = np.where(flags == 0, exposure, np.where(2 * flags_v > flags, 2, 1))
        return new_conf | (new_persist << 8) | (new_mean << 12) | (new_exposure << 28)

    # pixel pairs
    def pairs(self, sof, sol, pixels):
        """sof, sol: (n,) flags of n accepted pairs; pixels: (n, 2, 3) of lane and {L, S, V}.
        Returns linear and select, each (n, 2)."""
        sof = np.asarray(sof, bool)
        sol = np.asarray(sol, bool)
        pixels = np.asarray(pixels, np.int64)
        count = len(sof)
        linear = np.zeros((count, 2), np.int64)
        select = np.zeros((count, 2), np.int64)
        starts = np.flatnonzero(sof | sol)
        bounds = sorted(set([0, count]) | set(starts.tolist()))
        for start, stop in zip(bounds[:-1], bounds[1:]):
            linear[start:stop], select[start:stop] = self.piece(
                bool(sof[start]), bool(sol[start]), pixels[start:stop])
        return linear, select

    def piece(self, sof, sol, pixels):
        count = len(pixels)
        if sof:
            self.frame_start()
            first = 0
        elif sol:
            self.line_start()
            first = 0
        else:
            first = self.next_x
        x = first + 2 * np.arange(count, dtype=np.int64)
        self.next_x = first + 2 * count
        self.clocks += count

        cfg = self.config
        inside = self.started & (x < cfg.width) & (self.y < cfg.height)
        if not inside.all():
            self.pixel_status |= OUTSIDE

        lane_x = np.stack((x, x + 1), axis=1)
        level = np.zeros((count, 2), np.int64)
        exposure = np.zeros((count, 2), np.int64)
        if inside.any():
            level[inside], exposure[inside] = self.interpolate(lane_x[inside], self.y)
        lane_inside = np.repeat(inside[:, None], 2, axis=1)
        linear, select, flag, bright_select, base = self.pixel(
            pixels[:, :, 0], pixels[:, :, 1], pixels[:, :, 2], level, exposure, lane_inside)

        if inside.any():
            flags = flag[inside].astype(np.int64)
            flags_v = (flag[inside] & (bright_select[inside] == 2)).astype(np.int64)
            self.accumulate(x[inside], flags.sum(axis=1), flags_v.sum(axis=1),
                            (base[inside] >> 8).sum(axis=1))
            last = np.flatnonzero(inside & (x == cfg.width - 2))
            if len(last):
                self.line_complete = True
                if self.y == cfg.height - 1:
                    self.frame_complete()
                    self.clocks = count - 1 - int(last[0])
        return linear, select
