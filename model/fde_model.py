"""Bit-exact reference model of the rockfish-fde equalizer."""

import math

import numpy as np

POINTS = 3780
RADICES = (4, 3, 3, 3, 5, 7)
STOCKHAM_SPAN = (None, 1, 3, 9, None, None)
PN_LENGTHS = {0: 420, 1: 595, 2: 945}
STEP2_START = 13892

# per-pass shifts of each transform in the schedule
SHIFTS_FFT_Y = (1, 1, 1, 1, 1, 1)
SHIFTS_FFT_H = (0, 0, 0, 0, 0, 0)
SHIFTS_IFFT_X = (1, 1, 1, 1, 1, 1)
SHIFTS_FFT_XHAT = (1, 1, 1, 1, 1, 1)
SHIFTS_IFFT_HEST = (2, 2, 2, 2, 2, 2)
SHIFTS_FFT_HREF = (0, 0, 0, 0, 0, 0)
SHIFTS_IFFT_XREF = (1, 1, 1, 1, 1, 1)

# slicer constellation unit at the 12-bit input
QAM_UNIT = {0: 362, 1: 162, 2: 114, 3: 79}
QAM_GRID = {0: (1,), 1: (1, 3), 2: (1, 3, 5), 3: (1, 3, 5, 7)}

# GB 20600-2006 frame headers: order, recurrence taps (b[k + order] is the XOR of b[k + tap]),
# start bits b[0 .. order - 1], period
PN_REGISTERS = {
    0: (8, (0, 2, 3, 7), (1, 0, 1, 1, 0, 0, 0, 0), 255),
    1: (10, (0, 7), (1, 0, 0, 0, 0, 0, 0, 0, 0, 0), 1023),
    2: (9, (0, 1, 2, 7), (1, 1, 1, 1, 1, 0, 1, 1, 1), 511),
}

# 1 / (2 sqrt 2) in Q13, the PN595 rebuild's gain
PN595_SCALE = 2896


# Rounding

def rnd(v, s):
    v = np.asarray(v, dtype=np.int64)
    s = np.asarray(s, dtype=np.int64)
    half = np.left_shift(np.int64(1), np.maximum(s - 1, 0))
    rounded = np.right_shift(v + half - (v < 0), np.maximum(s, 0))
    return np.where(s > 0, rounded, v)[()]


def sat(v, w):
    v = np.asarray(v, dtype=np.int64)
    return np.clip(v, -(1 << (w - 1)), (1 << (w - 1)) - 1)[()]


def rs(v, s, w):
    return sat(rnd(v, s), w)


def round_half_away(x):
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


def constant(numerator, denominator):
    """Q12 cosine and sine of the angle 2 pi numerator / denominator."""
    angle = 2.0 * math.pi * numerator / denominator
    return round_half_away(4096.0 * math.cos(angle)), round_half_away(4096.0 * math.sin(angle))


# Index map

def natural_index(n1, n2, n3, n4):
    return (945 * np.asarray(n1) + 140 * np.asarray(n2) + 756 * np.asarray(n3)
            + 540 * np.asarray(n4)) % POINTS


def _pass_digits(pass_index):
    """Digits of every point of every butterfly, shape (butterflies, radix).

    Butterflies are listed so that 2i goes to lane 0 and 2i + 1 to lane 1. For the radix-3,
    -5 and -7 passes n1 varies fastest, so a lane pair shares every digit except n1.
    """
    radix = RADICES[pass_index]
    if pass_index == 0:
        n4, n3, n2 = np.meshgrid(np.arange(7), np.arange(5), np.arange(27), indexing="ij")
        n4, n3, n2 = (d.reshape(-1, 1) for d in (n4, n3, n2))
        m = np.arange(4).reshape(1, -1)
        read = (m, n2, n3, n4)
        return read, read, np.zeros((945, 4), dtype=np.int64)
    if pass_index in (1, 2, 3):
        span = STOCKHAM_SPAN[pass_index]
        n4, n3, j, n1 = np.meshgrid(np.arange(7), np.arange(5), np.arange(9), np.arange(4),
                                    indexing="ij")
        n4, n3, j, n1 = (d.reshape(-1, 1) for d in (n4, n3, j, n1))
        m = np.arange(3).reshape(1, -1)
        read = (n1, j + 9 * m, n3, n4)
        write = (n1, (j // span) * 3 * span + (j % span) + m * span, n3, n4)
        exponent = (5 * (j % span) * m * (9 // span)) % 27
        return read, write, exponent
    if pass_index == 4:
        n4, n2, n1 = np.meshgrid(np.arange(7), np.arange(27), np.arange(4), indexing="ij")
        n4, n2, n1 = (d.reshape(-1, 1) for d in (n4, n2, n1))
        read = (n1, n2, np.arange(5).reshape(1, -1), n4)
    else:
        n3, n2, n1 = np.meshgrid(np.arange(5), np.arange(27), np.arange(4), indexing="ij")
        n3, n2, n1 = (d.reshape(-1, 1) for d in (n3, n2, n1))
        read = (n1, n2, n3, np.arange(7).reshape(1, -1))
    count = POINTS // radix
    return read, read, np.zeros((count, radix), dtype=np.int64)


_PASS_CACHE = {}


def _pass_tables(pass_index):
    if pass_index not in _PASS_CACHE:
        read, write, exponent = _pass_digits(pass_index)
        reads = natural_index(*read).astype(np.int64)
        writes = natural_index(*write).astype(np.int64)
        shape = reads.shape
        writes = np.broadcast_to(writes, shape).copy()
        exponent = np.broadcast_to(exponent, shape).copy()
        radix = RADICES[pass_index]
        rotation = 2 if radix == 3 else 1
        kernel_cos = np.zeros((radix, radix), dtype=np.int64)
        kernel_sin = np.zeros((radix, radix), dtype=np.int64)
        for m in range(radix):
            for k in range(radix):
                kernel_cos[m, k], kernel_sin[m, k] = constant((rotation * m * k) % radix, radix)
        twiddle_cos = np.zeros(27, dtype=np.int64)
        twiddle_sin = np.zeros(27, dtype=np.int64)
        for e in range(27):
            twiddle_cos[e], twiddle_sin[e] = constant(e, 27)
        _PASS_CACHE[pass_index] = (reads, writes, exponent, kernel_cos, kernel_sin,
                                   twiddle_cos[exponent], twiddle_sin[exponent])
    return _PASS_CACHE[pass_index]


def pass_points(pass_index):
    """Natural read and write indices, each shaped (butterflies, radix), point m in column m."""
    reads, writes = _pass_tables(pass_index)[:2]
    return reads.copy(), writes.copy()


def pass_twiddles(pass_index):
    """Twiddle exponent (modulo 27) of every point read, shaped like pass_points."""
    return _pass_tables(pass_index)[2].copy()


def lane_order(pass_index):
    """Per-cycle read (and write) indices of lane 0 and lane 1; -1 where a lane is idle.

    Lane 0 takes the even butterflies in point order, lane 1 the odd ones, and in the radix-4
    pass lane 1 goes through its points in the order 1, 0, 3, 2.
    """
    reads, writes = pass_points(pass_index)
    radix = RADICES[pass_index]
    count = reads.shape[0]
    pairs = (count + 1) // 2
    order = np.array([1, 0, 3, 2]) if radix == 4 else np.arange(radix)
    lanes = []
    for table in (reads, writes):
        lane0 = table[0::2].reshape(-1)
        lane1 = table[1::2][:, order].reshape(-1)
        lane1 = np.concatenate([lane1, -np.ones(pairs * radix - lane1.size, dtype=np.int64)])
        lanes.append((lane0, lane1))
    return lanes[0], lanes[1]


# Transform

def transform_pass(re, im, pass_index, inverse, shift):
    reads, writes, exponent, kernel_cos, kernel_sin, twiddle_cos, twiddle_sin = \
        _pass_tables(pass_index)
    direction = -1 if inverse else 1
    xr = np.asarray(re, dtype=np.int64)[reads]
    xi = np.asarray(im, dtype=np.int64)[reads]

    # twiddles of the 27-point stage
    if pass_index in (1, 2, 3):
        turned = exponent != 0
        tr = rs(xr * twiddle_cos + direction * xi * twiddle_sin, 12, 18)
        ti = rs(xi * twiddle_cos - direction * xr * twiddle_sin, 12, 18)
        xr = np.where(turned, tr, xr)
        xi = np.where(turned, ti, xi)

    # small DFT, one rounding per output
    sum_re = xr @ kernel_cos + direction * (xi @ kernel_sin)
    sum_im = xi @ kernel_cos - direction * (xr @ kernel_sin)
    out_re = np.zeros(POINTS, dtype=np.int64)
    out_im = np.zeros(POINTS, dtype=np.int64)
    out_re[writes] = rs(sum_re, 12 + shift, 18)
    out_im[writes] = rs(sum_im, 12 + shift, 18)
    return out_re, out_im


def transform(re, im, inverse, shifts, zero_limit=POINTS):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    re[zero_limit:] = 0
    im[zero_limit:] = 0
    for pass_index in range(6):
        re, im = transform_pass(re, im, pass_index, inverse, shifts[pass_index])
    return re, im


# Equalizer

def mmse(a_re, a_im, b_re, b_im, c):
    a_re, a_im, b_re, b_im = (np.asarray(x, dtype=np.int64) for x in (a_re, a_im, b_re, b_im))
    product_re = a_re * b_re + a_im * b_im
    product_im = a_im * b_re - a_re * b_im
    denominator = b_re * b_re + b_im * b_im + np.int64(c)

    # normalize to [2^15, 2^16)
    nonzero = denominator > 0
    safe = np.where(nonzero, denominator, 1)
    exponent = np.frexp(safe.astype(np.float64))[1].astype(np.int64) - 1
    normal = np.where(exponent <= 15,
                      np.left_shift(safe, np.maximum(15 - exponent, 0)),
                      rnd(safe, np.maximum(exponent - 15, 0)))
    carry = normal == (1 << 16)
    normal = np.where(carry, 1 << 15, normal)
    exponent = exponent + carry

    reciprocal = rnd(np.int64(1 << 31) // normal, 1)
    out_re = rs(product_re * reciprocal, exponent + 1, 18)
    out_im = rs(product_im * reciprocal, exponent + 1, 18)
    return np.where(nonzero, out_re, 0), np.where(nonzero, out_im, 0)


# Slicer

def slicer_levels(qam):
    unit = QAM_UNIT[qam]
    grid = QAM_GRID[qam]
    levels = [round_half_away(g * unit * 945 / 64) for g in grid]
    bounds = [-((-(g + 1) * unit * 945) // 64) for g in grid[:-1]]
    return levels, bounds


def _slice_axis(v, qam):
    levels, bounds = slicer_levels(qam)
    magnitude = np.abs(v)
    step = np.zeros(v.shape, dtype=np.int64)
    for bound in bounds:
        step += magnitude >= bound
    level = np.asarray(levels, dtype=np.int64)[step]
    return np.where(v < 0, -level, level), step


def slicer(re, im, qam):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    out_re, step_re = _slice_axis(re, qam)
    out_im, step_im = _slice_axis(im, qam)
    if qam == 2:
        inner = slicer_levels(2)[0][1]
        corner = (step_re == 2) & (step_im == 2)
        keep_re = np.abs(re) >= np.abs(im)
        out_im = np.where(corner & keep_re, np.sign(out_im) * inner, out_im)
        out_re = np.where(corner & ~keep_re, np.sign(out_re) * inner, out_re)
    return out_re, out_im


# Padding

def pn_bits(pn_mode, count=None):
    """The register's own output b[0 .. count - 1] from its start, L bits by default."""
    order, taps, start, _ = PN_REGISTERS[pn_mode]
    count = PN_LENGTHS[pn_mode] if count is None else count
    bits = list(start)
    while len(bits) < count:
        k = len(bits) - order
        bit = 0
        for tap in taps:
            bit ^= bits[k + tap]
        bits.append(bit)
    return np.array(bits[:count], dtype=np.int64)


def pn_chips(pn_mode):
    """The header's L chips, +1 for a 0 bit and -1 for a 1 bit; each is sent as c (1 + j)."""
    return 1 - 2 * pn_bits(pn_mode)


def padding_rebuild(h_re, h_im, pn_mode):
    length = PN_LENGTHS[pn_mode]
    chips = pn_chips(pn_mode)
    index = np.arange(length)
    circulant = chips[(index.reshape(-1, 1) - index.reshape(1, -1)) % length]
    h_re = np.asarray(h_re, dtype=np.int64)[:length]
    h_im = np.asarray(h_im, dtype=np.int64)[:length]
    sum_re = circulant @ h_re
    sum_im = circulant @ h_im
    if pn_mode == 1:
        return (rs((sum_re - sum_im) * PN595_SCALE, 13, 18),
                rs((sum_re + sum_im) * PN595_SCALE, 13, 18))
    return rs(sum_re - sum_im, 1, 18), rs(sum_re + sum_im, 1, 18)


# Front end

def _burst_samples(samples_re, samples_im, pn_mode):
    count = POINTS + PN_LENGTHS[pn_mode]
    re = np.zeros(count, dtype=np.int64)
    im = np.zeros(count, dtype=np.int64)
    taken = min(count, len(samples_re))
    re[:taken] = np.asarray(samples_re, dtype=np.int64)[:taken]
    im[:taken] = np.asarray(samples_im, dtype=np.int64)[:taken]
    return re << 4, im << 4


def frontend_head(samples_re, samples_im, pn_mode, q_re, q_im):
    """The head body[n] - q[n] that the front end keeps in store B."""
    length = PN_LENGTHS[pn_mode]
    re, im = _burst_samples(samples_re, samples_im, pn_mode)
    q_re = np.zeros(length, dtype=np.int64) if q_re is None else np.asarray(q_re, np.int64)
    q_im = np.zeros(length, dtype=np.int64) if q_im is None else np.asarray(q_im, np.int64)
    return sat(re[:length] - q_re, 18), sat(im[:length] - q_im, 18)


def frontend(samples_re, samples_im, pn_mode, q_re, q_im):
    length = PN_LENGTHS[pn_mode]
    re, im = _burst_samples(samples_re, samples_im, pn_mode)
    head_re, head_im = frontend_head(samples_re, samples_im, pn_mode, q_re, q_im)
    y_re = re[:POINTS].copy()
    y_im = im[:POINTS].copy()
    y_re[:length] = sat(head_re + re[POINTS:], 18)
    y_im[:length] = sat(head_im + im[POINTS:], 18)
    return y_re, y_im


# Output

def output_round(re, im):
    return rs(re, 3, 14), rs(im, 3, 14)


# One frame, step by step

def tap_floor(h_re, h_im, floor):
    """Clears every tap of h' whose rails both lie in [-2^floor, 2^floor); floor 0 clears none."""
    if floor == 0:
        return h_re, h_im
    low, high = -(1 << floor), 1 << floor
    small = (h_re >= low) & (h_re < high) & (h_im >= low) & (h_im < high)
    return np.where(small, 0, h_re), np.where(small, 0, h_im)


def equalize_frame(samples_re, samples_im, cir_re, cir_im, pn_mode, qam, sigma2, eps,
                   q_re=None, q_im=None, floor=0):
    """Every stored intermediate of one frame as (re, im) pairs, keyed by step.

    samples are the burst's 12-bit samples in order (missing ones may be left out), cir the
    12-bit taps stored before step 2 (at most L are used), q the stored padding or None,
    floor the tap floor of CTRL.
    """
    length = PN_LENGTHS[pn_mode]
    steps = {}
    steps["head"] = frontend_head(samples_re, samples_im, pn_mode, q_re, q_im)
    steps["y_tilde"] = frontend(samples_re, samples_im, pn_mode, q_re, q_im)

    taps = min(len(cir_re), length)
    cir = np.zeros((2, POINTS), dtype=np.int64)
    cir[0, :taps] = np.asarray(cir_re, dtype=np.int64)[:taps] << 4
    cir[1, :taps] = np.asarray(cir_im, dtype=np.int64)[:taps] << 4
    steps["cir"] = (cir[0], cir[1])

    steps["Y"] = transform(*steps["y_tilde"], False, SHIFTS_FFT_Y)
    steps["H"] = transform(*steps["cir"], False, SHIFTS_FFT_H, zero_limit=taps)
    steps["X"] = mmse(*steps["Y"], *steps["H"], sigma2)
    steps["slicer_in"] = transform(*steps["X"], True, SHIFTS_IFFT_X)
    steps["x_hat"] = slicer(*steps["slicer_in"], qam)
    steps["X_hat"] = transform(*steps["x_hat"], False, SHIFTS_FFT_XHAT)
    steps["H_est"] = mmse(*steps["Y"], *steps["X_hat"], eps)

    h_re, h_im = transform(*steps["H_est"], True, SHIFTS_IFFT_HEST)
    h_re[length:] = 0
    h_im[length:] = 0
    steps["h_window"] = (h_re, h_im)
    h_re, h_im = tap_floor(h_re, h_im, floor)
    steps["h_ref"] = (h_re, h_im)
    steps["H_ref"] = transform(h_re, h_im, False, SHIFTS_FFT_HREF)
    steps["X_ref"] = mmse(*steps["Y"], *steps["H_ref"], sigma2)
    steps["x_ref"] = transform(*steps["X_ref"], True, SHIFTS_IFFT_XREF)
    steps["symbols"] = output_round(*steps["x_ref"])

    # The padding is rebuilt from the frame's own floored CIR, never from h', so that a frame
    # whose decisions went wrong cannot hand a wrong padding on to the next one.
    source = tap_floor(cir[0][:length], cir[1][:length], floor)
    steps["q"] = padding_rebuild(*source, pn_mode)
    return steps


# Channel contexts and registers

REGISTER_CTRL = 0x000
REGISTER_STAT = 0x004
REGISTER_ID = 0x008
REGISTER_EPS = 0x00C
REGISTER_REV = 0x014
BLOCK_ID = 0x46444501
BLOCK_REVISION = 0x00000203

STAT_FRAME_LENGTH = 1 << 0
STAT_CIR_LENGTH = 1 << 1
STAT_CHANNEL = 1 << 2
STAT_PN_CODE = 1 << 3
STAT_CIR_LATE = 1 << 4


def burst_beats(pn_mode):
    return (POINTS + PN_LENGTHS[pn_mode] + 1) // 2


class Channel:
    def __init__(self):
        self.qam = 0
        self.sigma2 = 0
        self.pad_valid = False
        self.last_pn = 0
        self.errors = 0
        self.frames = 0
        self.q = None

    def status(self):
        return int(self.pad_valid) | (self.last_pn << 1) | (self.errors << 8) | (self.frames << 16)


class Block:
    """Registers and per-channel contexts, frame by frame, with the framing error rules."""

    def __init__(self):
        self.cirs = []
        self.core_reset()

    def offer_cir(self, seq, cir_re, cir_im, delay):
        """Queue a CIR on the stream; delay is its first tap's cycle from the next frame's first beat.

        The queue is the correlator's side of the stream, so a core reset leaves it as it is.
        """
        self.cirs.append(dict(seq=seq & 0xF, re=cir_re, im=cir_im, delay=delay))

    def match_cir(self, seq):
        """Takes the frame's own CIR off the stream, dropping older ones; None if it has not come.

        A CIR of a later frame stays queued and is offered from that frame's first beat on.
        """
        own = None
        while self.cirs:
            distance = (self.cirs[0]["seq"] - seq) % 16
            if distance == 0:
                own = self.cirs.pop(0)
                break
            if distance < 8:
                break
            self.cirs.pop(0)
        for waiting in self.cirs:
            waiting["delay"] = min(waiting["delay"], 0)
        return own

    def core_reset(self):
        self.enable = False
        self.floor = 0
        self.stat = 0
        self.eps = 0
        self.channels = [Channel() for _ in range(6)]

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REGISTER_CTRL:
            self.enable = bool(data & 1)
            self.floor = (data >> 8) & 0xF
        elif address == REGISTER_STAT:
            self.stat &= ~data & 0x1F
        elif address == REGISTER_EPS:
            self.eps = data
        elif 0x100 <= address < 0x160:
            channel = self.channels[(address - 0x100) >> 4]
            if address & 0xF == 0x0:
                channel.qam = data & 3
            elif address & 0xF == 0x4:
                channel.sigma2 = data

    def read(self, address):
        if address == REGISTER_CTRL:
            return int(self.enable) | (self.floor << 8)
        if address == REGISTER_STAT:
            return self.stat
        if address == REGISTER_ID:
            return BLOCK_ID
        if address == REGISTER_EPS:
            return self.eps
        if address == REGISTER_REV:
            return BLOCK_REVISION
        if 0x100 <= address < 0x160:
            channel = self.channels[(address - 0x100) >> 4]
            return {0x0: channel.qam, 0x4: channel.sigma2, 0x8: channel.status()}.get(
                address & 0xF)
        return None

    def count_error(self, channel):
        channel.errors = min(channel.errors + 1, 255)

    def frame(self, chan, pn_code, samples_re, samples_im, beats, cir_re, cir_im, cir_delay,
              seq=0):
        """Take one burst; returns the frame's steps, or None when the burst is dropped.

        beats is the number of beats up to fr_last, cir_delay the cycle (from the first beat)
        at which the first tap of the burst's own CIR is offered, after any CIRs already
        queued; cir_re None sends no CIR with the burst. Taps are stored up to the start of
        step 2.
        """
        if cir_re is not None:
            self.offer_cir(seq, cir_re, cir_im, cir_delay)
        if chan > 5:
            self.stat |= STAT_CHANNEL
            if pn_code == 3:
                self.stat |= STAT_PN_CODE
            return None
        if pn_code == 3:
            self.stat |= STAT_PN_CODE
            self.count_error(self.channels[chan])
            self.channels[chan].pad_valid = False
            return None
        channel = self.channels[chan]
        length = PN_LENGTHS[pn_code]
        use_q = channel.pad_valid and channel.last_pn == pn_code

        burst_fault = beats != burst_beats(pn_code)
        own = self.match_cir(seq)
        if own is None:
            own = dict(re=np.zeros(0, dtype=np.int64), im=np.zeros(0, dtype=np.int64), delay=0)
        cir_re, cir_im = own["re"], own["im"]
        first_tap = max(own["delay"], 0)
        sent = len(cir_re)
        stored = min(sent, length, max(0, STEP2_START - first_tap))
        late = sent == 0 or first_tap + sent > STEP2_START
        cir_fault = late or sent != length

        steps = equalize_frame(samples_re, samples_im, cir_re[:stored], cir_im[:stored],
                               pn_code, channel.qam, channel.sigma2, self.eps,
                               *(channel.q if use_q else (None, None)), floor=self.floor)

        if burst_fault:
            self.stat |= STAT_FRAME_LENGTH
            self.count_error(channel)
        if cir_fault:
            self.stat |= STAT_CIR_LENGTH | (STAT_CIR_LATE if late else 0)
            self.count_error(channel)
        channel.frames = (channel.frames + 1) & 0xFFFF
        channel.last_pn = pn_code
        channel.pad_valid = not (burst_fault or cir_fault)
        channel.q = steps["q"]
        steps["used_q"] = use_q
        return steps
