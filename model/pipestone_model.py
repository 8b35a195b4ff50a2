# ============================================================================
# pipestone_model.py  Bit-exact reference model of the processing
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

# ============================================================================
# Codes and sizes
# ============================================================================

STATUS_ACCEPTED    = 0
STATUS_WEAK        = 1
STATUS_BORDER      = 2
STATUS_FRAME       = 3
STATUS_DENOMINATOR = 4
STATUS_RANGE       = 5
STATUS_ROWS        = 6
STATUS_DISABLED    = 7

STATUS_NAMES = ("accepted", "weak", "border", "frame", "denominator",
                "range", "rows", "disabled")

FRAME_SIZE     = 256
TEMPLATE_SIZE  = 16
SEARCH_RADIUS  = 8
OFFSET_COUNT   = 256
SITE_COUNT     = 64
CORNER_LOW     = 8
CORNER_HIGH    = 233
SAMPLE_LIMIT   = 4080
BANK_COUNT     = 4
BANK_DEPTH     = 2048
PACKET_HEADER  = 0x5AC3
PACKET_WORDS   = 34
SCORE_BITS     = 25
DISPLACE_BITS  = 9

CONFIG_FIRST_ADDRESS = 0x10
CONFIG_REGISTERS = ("H0", "H1", "H2", "H3", "H4", "H5", "H6", "H7", "H8",
                    "SCALE", "SITE_GRID", "SITE_ENABLE_LOW",
                    "SITE_ENABLE_HIGH", "THRESHOLD")


class ModelError(Exception):
    pass


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_unsigned(value, bits):
    if not signed_fits(value, bits):
        raise ModelError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def trunc_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


# ============================================================================
# Configuration
# ============================================================================

@dataclass
class Config:
    homography: tuple = (16, 0, 0, 0, 16, 0, 0, 0, 16)
    scale:      int = 1
    x0:         int = 8
    y0:         int = 8
    step_x:     int = 32
    step_y:     int = 32
    enable:     int = (1 << 64) - 1
    threshold:  int = 0

    def check(self):
        if len(self.homography) != 9:
            raise ModelError("homography needs nine coefficients")
        for coefficient in self.homography:
            if not signed_fits(coefficient, 32):
                raise ModelError(f"coefficient {coefficient} is not signed 32-bit")
        for name, value, bits in (("scale", self.scale, 16),
                                  ("x0", self.x0, 8), ("y0", self.y0, 8),
                                  ("step_x", self.step_x, 8),
                                  ("step_y", self.step_y, 8),
                                  ("enable", self.enable, 64),
                                  ("threshold", self.threshold, 16)):
            if not 0 <= value < (1 << bits):
                raise ModelError(f"{name} {value} is not {bits}-bit unsigned")

    def site_grid_register(self):
        return self.x0 | (self.y0 << 8) | (self.step_x << 16) | (self.step_y << 24)

    def register_values(self):
        """Values of registers 0x10 to 0x1D in address order."""
        self.check()
        values = [coefficient & 0xFFFFFFFF for coefficient in self.homography]
        values.append(self.scale)
        values.append(self.site_grid_register())
        values.append(self.enable & 0xFFFFFFFF)
        values.append(self.enable >> 32)
        values.append(self.threshold)
        return values

    @classmethod
    def from_registers(cls, values):
        if len(values) != len(CONFIG_REGISTERS):
            raise ModelError("configuration needs 14 register values")
        grid = values[10]
        config = cls(homography=tuple(to_signed(value, 32) for value in values[0:9]),
                     scale=values[9] & 0xFFFF,
                     x0=grid & 0xFF, y0=(grid >> 8) & 0xFF,
                     step_x=(grid >> 16) & 0xFF, step_y=(grid >> 24) & 0xFF,
                     enable=(values[11] & 0xFFFFFFFF) | ((values[12] & 0xFFFFFFFF) << 32),
                     threshold=values[13] & 0xFFFF)
        config.check()
        return config


# ============================================================================
# Binning
# ============================================================================

def binning_shift(binning):
    if binning not in (1, 2, 4):
        raise ModelError(f"binning {binning} is not 1, 2 or 4")
    return 2 + 2 * (binning.bit_length() - 1)


def control_binning_field(binning):
    return {1: 0, 2: 1, 4: 2}[binning]


def bin_frame(raw, binning, pixels=None):
    """Bins a sensor frame into an output frame, keeping rows it does not complete.

    Returns the output pixels and the rows written.
    """
    shift = binning_shift(binning)
    raw = np.asarray(raw, dtype=np.int64)
    if raw.ndim != 2:
        raise ModelError("sensor frame must be lines x pixels")
    if raw.size and (raw.min() < 0 or raw.max() > 1023):
        raise ModelError("sensor pixels must be 10-bit")
    line_length = FRAME_SIZE * binning
    lines = min(raw.shape[0], line_length)
    if lines and raw.shape[1] < line_length:
        raise ModelError(f"lines carry {raw.shape[1]} pixels, {line_length} needed")

    if pixels is None:
        pixels = np.zeros((FRAME_SIZE, FRAME_SIZE), dtype=np.uint8)
    else:
        pixels = np.array(pixels, dtype=np.uint8, copy=True)

    rows = lines // binning
    used = raw[:rows * binning, :line_length]
    sums = used.reshape(rows, binning, FRAME_SIZE, binning).sum(axis=(1, 3))
    pixels[:rows] = (sums >> shift).astype(np.uint8)
    return pixels, rows


# ============================================================================
# Frame store layout
# ============================================================================

def store_location(row, column):
    """Bank, address and byte lane of one pixel."""
    word = column >> 3
    bank = 2 * (row & 1) + (word & 1)
    address = (row >> 1) * 16 + (word >> 1)
    return bank, address, column & 7


def pack_store(pixels):
    """The four banks of one store as 64-bit words."""
    pixels = np.asarray(pixels, dtype=np.uint64)
    banks = np.zeros((BANK_COUNT, BANK_DEPTH), dtype=np.uint64)
    for row in range(FRAME_SIZE):
        for word in range(FRAME_SIZE // 8):
            value = 0
            for lane in range(8):
                value |= int(pixels[row, 8 * word + lane]) << (8 * lane)
            bank, address, _ = store_location(row, 8 * word)
            banks[bank, address] = value
    return banks


def unpack_store(banks):
    pixels = np.zeros((FRAME_SIZE, FRAME_SIZE), dtype=np.uint8)
    for row in range(FRAME_SIZE):
        for column in range(FRAME_SIZE):
            bank, address, lane = store_location(row, column)
            pixels[row, column] = (int(banks[bank, address]) >> (8 * lane)) & 0xFF
    return pixels


# ============================================================================
# Site grid
# ============================================================================

def site_corner(config, site):
    cx = config.x0 + (site % 8) * config.step_x
    cy = config.y0 + (site // 8) * config.step_y
    return cx, cy


def site_status_in(config, site, current_rows):
    """Status given before warping, 0 if the site is processed."""
    cx, cy = site_corner(config, site)
    if not (config.enable >> site) & 1:
        return STATUS_DISABLED
    if not (CORNER_LOW <= cx <= CORNER_HIGH and CORNER_LOW <= cy <= CORNER_HIGH):
        return STATUS_RANGE
    last_row = cy + (TEMPLATE_SIZE - 1) + (SEARCH_RADIUS - 1)
    if last_row >= current_rows:
        return STATUS_ROWS
    return 0


# ============================================================================
# Warp
# ============================================================================

@dataclass
class WarpResult:
    status:   int
    template: np.ndarray = None
    st:       int = 0
    sqt:      int = 0
    flagged:  tuple = None


def warp_sample(homography, x, y, previous_rows):
    """Flag of one sample, or its integer corner and fractions."""
    h0, h1, h2, h3, h4, h5, h6, h7, h8 = homography
    nx = h0 * x + h1 * y + h2
    ny = h3 * x + h4 * y + h5
    d = h6 * x + h7 * y + h8
    if d <= 0:
        return STATUS_DENOMINATOR, None
    qx = (16 * nx) // d
    qy = (16 * ny) // d
    if not (0 <= qx < SAMPLE_LIMIT and 0 <= qy < SAMPLE_LIMIT):
        return STATUS_FRAME, None
    x0, fx = qx >> 4, qx & 15
    y0, fy = qy >> 4, qy & 15
    if not y0 + 1 < previous_rows:
        return STATUS_ROWS, None
    return 0, (x0, fx, y0, fy)


def bilinear(previous, x0, fx, y0, fy):
    p00 = int(previous[y0, x0])
    p10 = int(previous[y0, x0 + 1])
    p01 = int(previous[y0 + 1, x0])
    p11 = int(previous[y0 + 1, x0 + 1])
    total = ((16 - fx) * (16 - fy) * p00 + fx * (16 - fy) * p10
             + (16 - fx) * fy * p01 + fx * fy * p11 + 128)
    return total >> 8


def warp_site(previous, previous_rows, homography, cx, cy):
    template = np.zeros((TEMPLATE_SIZE, TEMPLATE_SIZE), dtype=np.int64)
    for v in range(TEMPLATE_SIZE):
        for u in range(TEMPLATE_SIZE):
            flag, sample = warp_sample(homography, cx + u, cy + v, previous_rows)
            if flag:
                return WarpResult(status=flag, flagged=(u, v))
            template[v, u] = bilinear(previous, *sample)
    st = int(template.sum())
    sqt = int((template * template).sum())
    return WarpResult(status=0, template=template, st=st, sqt=sqt)


def template_words(template, half):
    """Template buffer words (address, 16-bit data) of one half."""
    words = []
    for v in range(TEMPLATE_SIZE):
        for u in range(0, TEMPLATE_SIZE, 2):
            address = 128 * half + 8 * v + u // 2
            words.append((address, int(template[v, u]) | (int(template[v, u + 1]) << 8)))
    return words


# ============================================================================
# Correlation
# ============================================================================

def offset_of(k):
    return (k & 15) - SEARCH_RADIUS, (k >> 4) - SEARCH_RADIUS


def template_denominator(st, sqt):
    return 256 * sqt - st * st


def ncc_score(sti, si, sii, st, den_t):
    num = 256 * sti - st * si
    den_i = 256 * sii - si * si
    n = num >> 8
    d_i = den_i >> 8
    if d_i == 0 or den_t == 0:
        return 0
    magnitude = (n * n) // d_i
    return magnitude if n >= 0 else -magnitude


def correlate_site(current, template, st, sqt, cx, cy):
    """Scores for the 256 offsets in order of k, and denT."""
    size = TEMPLATE_SIZE + 2 * SEARCH_RADIUS - 1
    region = np.asarray(current, dtype=np.int64)[cy - SEARCH_RADIUS:cy - SEARCH_RADIUS + size,
                                                 cx - SEARCH_RADIUS:cx - SEARCH_RADIUS + size]
    if region.shape != (size, size):
        raise ModelError(f"search window of site at ({cx}, {cy}) leaves the frame")
    windows = np.lib.stride_tricks.sliding_window_view(region, (TEMPLATE_SIZE, TEMPLATE_SIZE))
    si = windows.sum(axis=(2, 3))
    sii = (windows * windows).sum(axis=(2, 3))
    sti = (windows * np.asarray(template, dtype=np.int64)).sum(axis=(2, 3))

    den_t = template_denominator(st, sqt)
    scores = []
    for k in range(OFFSET_COUNT):
        row, column = k >> 4, k & 15
        score = ncc_score(int(sti[row, column]), int(si[row, column]),
                          int(sii[row, column]), st, den_t)
        if not signed_fits(score, SCORE_BITS):
            raise ModelError(f"score {score} exceeds {SCORE_BITS} bits")
        scores.append(score)
    return scores, den_t


# ============================================================================
# Peak fit
# ============================================================================

@dataclass
class PeakResult:
    status: int
    ex:     int
    ey:     int
    score:  int
    k:      int


def subpixel(centre, low, high):
    curvature = 2 * centre - low - high
    if curvature == 0:
        return 0
    return trunc_divide(8 * (high - low), curvature)


def is_weak(score, den_t, threshold):
    return (score << 16) < threshold * (den_t >> 8)


def peak_fit(scores, den_t, threshold):
    peak = 0
    for k in range(1, OFFSET_COUNT):
        if scores[k] > scores[peak]:
            peak = k
    score = scores[peak]
    dx, dy = offset_of(peak)
    edges = (-SEARCH_RADIUS, SEARCH_RADIUS - 1)

    if is_weak(score, den_t, threshold):
        return PeakResult(STATUS_WEAK, 16 * dx, 16 * dy, score, peak)
    if dx in edges or dy in edges:
        return PeakResult(STATUS_BORDER, 16 * dx, 16 * dy, score, peak)

    fx = subpixel(score, scores[peak - 1], scores[peak + 1])
    fy = subpixel(score, scores[peak - 16], scores[peak + 16])
    return PeakResult(STATUS_ACCEPTED, 16 * dx + fx, 16 * dy + fy, score, peak)


# ============================================================================
# Match records
# ============================================================================

def pack_record(site, status, pair_count, ex=0, ey=0, score=0):
    if status >= STATUS_FRAME and (ex or ey or score):
        raise ModelError("flagged sites carry no displacement or score")
    record = (status & 7) << 61
    record |= (pair_count & 0xFF) << 53
    record |= to_unsigned(ey, DISPLACE_BITS) << 44
    record |= to_unsigned(ex, DISPLACE_BITS) << 35
    record |= to_unsigned(score, SCORE_BITS) << 10
    record |= (site & 63) << 4
    return record


def unpack_record(record):
    if record & 15:
        raise ModelError(f"record {record:016x} has nonzero bits [3:0]")
    return {"status":     record >> 61,
            "pair_count": (record >> 53) & 0xFF,
            "ey":         to_signed(record >> 44, DISPLACE_BITS),
            "ex":         to_signed(record >> 35, DISPLACE_BITS),
            "score":      to_signed(record >> 10, SCORE_BITS),
            "site":       (record >> 4) & 63}


# ============================================================================
# Fit sums and report packet
# ============================================================================

@dataclass
class SiteResult:
    site:   int
    cx:     int
    cy:     int
    status: int
    ex:     int = 0
    ey:     int = 0
    score:  int = 0
    k:      int = None
    den_t:  int = 0
    warp:   WarpResult = None


def fit_sums(sites, scale):
    sums = [0] * 7
    for site in sites:
        if site.status != STATUS_ACCEPTED:
            continue
        w = site.score >> 8
        gx = site.ex * scale
        gy = site.ey * scale
        x = site.cx + 8
        y = site.cy + 8
        terms = (1, gx, gy, x, y, x * gy - y * gx, x * x + y * y)
        for index, term in enumerate(terms):
            sums[index] += w * term
    for value in sums:
        if not signed_fits(value, 64):
            raise ModelError(f"fit sum {value} exceeds 64 bits")
    return sums


def site_counts(sites):
    """Accepted sites, and flagged or rejected sites, for packet word 4."""
    accepted = sum(1 for site in sites if site.status == STATUS_ACCEPTED)

    # Flagged and rejected follow the SITE_COUNTS lists, so disabled sites count in neither
    others = sum(1 for site in sites if STATUS_WEAK <= site.status <= STATUS_ROWS)
    return accepted, others


def packet_words(pair_count, previous_number, current_number, accepted, others, sums):
    words = [PACKET_HEADER, pair_count & 0xFFFF, previous_number & 0xFFFF,
             current_number & 0xFFFF, ((accepted & 0xFF) << 8) | (others & 0xFF)]
    for value in sums:
        value = to_unsigned(value, 64)
        words.extend((value >> shift) & 0xFFFF for shift in (48, 32, 16, 0))
    check = 0
    for word in words:
        check ^= word
    words.append(check)
    return words


def check_packet(words):
    """Raises ModelError unless the words form one well-formed packet."""
    if len(words) != PACKET_WORDS:
        raise ModelError(f"packet has {len(words)} words, {PACKET_WORDS} expected")
    if words[0] != PACKET_HEADER:
        raise ModelError(f"packet header {words[0]:04x}")
    check = 0
    for word in words[:-1]:
        check ^= word
    if check != words[-1]:
        raise ModelError(f"check word {words[-1]:04x}, {check:04x} expected")
    return True


def packet_sums(words):
    sums = []
    for index in range(7):
        value = 0
        for word in words[5 + 4 * index:9 + 4 * index]:
            value = (value << 16) | word
        sums.append(to_signed(value, 64))
    return sums


# ============================================================================
# Pair processing
# ============================================================================

@dataclass
class Store:
    pixels: np.ndarray
    rows:   int = 0
    valid:  bool = False
    number: int = 0


@dataclass
class PairResult:
    pair_count: int
    previous:   int
    current:    int
    sites:      list
    records:    list
    words:      list


def process_site(previous, current, config, site):
    cx, cy = site_corner(config, site)
    status = site_status_in(config, site, current.rows)
    if status:
        return SiteResult(site, cx, cy, status)

    warp = warp_site(previous.pixels, previous.rows, config.homography, cx, cy)
    if warp.status:
        return SiteResult(site, cx, cy, warp.status, warp=warp)

    scores, den_t = correlate_site(current.pixels, warp.template, warp.st, warp.sqt, cx, cy)
    peak = peak_fit(scores, den_t, config.threshold)
    return SiteResult(site, cx, cy, peak.status, peak.ex, peak.ey, peak.score,
                      peak.k, den_t, warp)


def process_pair(previous, current, config, pair_count):
    config.check()
    sites = [process_site(previous, current, config, site) for site in range(SITE_COUNT)]
    records = [pack_record(site.site, site.status, pair_count, site.ex, site.ey, site.score)
               for site in sites]
    accepted, others = site_counts(sites)
    sums = fit_sums(sites, config.scale)
    words = packet_words(pair_count, previous.number, current.number, accepted, others, sums)
    return PairResult(pair_count, previous.number, current.number, sites, records, words)


# ============================================================================
# Frame sequence
# ============================================================================

@dataclass
class Chip:
    """Store roles and numbering from reset, with every frame captured."""
    initial_fill: int = 0
    stores:       list = field(default_factory=list)
    newest:       int = None
    frame_count:  int = 0
    pair_count:   int = 0

    def __post_init__(self):
        generator = np.random.default_rng(self.initial_fill)
        self.stores = [Store(generator.integers(0, 256, (FRAME_SIZE, FRAME_SIZE), dtype=np.uint8))
                       for _ in range(2)]

    def capture(self, raw, binning, config):
        """Captures one frame and processes the pair it completes, if any."""
        number = self.frame_count
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        target = 0 if self.newest is None else 1 - self.newest
        store = self.stores[target]
        store.pixels, store.rows = bin_frame(raw, binning, store.pixels)
        store.valid = True
        store.number = number
        self.newest = target

        other = self.stores[1 - target]
        if not other.valid:
            return None
        self.pair_count = (self.pair_count + 1) & 0xFFFF
        return process_pair(other, store, config, self.pair_count)
