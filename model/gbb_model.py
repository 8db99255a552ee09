"""Bit-exact reference model of the Havre-GBB baseband."""

import math

import numpy as np

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

SAMPLES_PER_SECOND = 40_000_000
BLOCK_SAMPLES = 2048
COUNT_BITS = 18
COUNT_MASK = (1 << COUNT_BITS) - 1
WORDS_PER_BLOCK = 256
CHANNELS = 16

# Correlator taps, as TAPS in rtl/gbb_pkg.sv
TAPS = 7

L1_LENGTH = 1023
L5_LENGTH = 10230


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sign(value):
    return -1 if value < 0 else 1


def round_half_away(numerator, denominator):
    quotient = (abs(numerator) * 2 + denominator) // (2 * denominator)
    return -quotient if numerator < 0 else quotient


def band_length(channel):
    return L1_LENGTH if channel < 8 else L5_LENGTH


# Code generators

def shift_register(state, taps, width):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> (tap - 1)) & 1
    return ((state << 1) | feedback) & ((1 << width) - 1)


G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)
XA_TAPS = (9, 10, 12, 13)
XB_TAPS = (1, 3, 4, 6, 7, 8, 12, 13)


def l1_states(s1, s2):
    """Chips and (G1, G2) states of every chip of an L1 C/A epoch."""
    g1 = g2 = 0x3FF
    chips = np.zeros(L1_LENGTH, dtype=np.int8)
    states = []
    for n in range(L1_LENGTH):
        states.append((g1, g2))
        chips[n] = ((g1 >> 9) ^ (g2 >> s1) ^ (g2 >> s2)) & 1
        g1 = shift_register(g1, G1_TAPS, 10)
        g2 = shift_register(g2, G2_TAPS, 10)
    return chips, states


def l5_states(xb_init):
    """Chips and (XA, XB) states of every chip of an L5 epoch."""
    xa = 0x1FFF
    xb = xb_init
    chips = np.zeros(L5_LENGTH, dtype=np.int8)
    states = []
    for n in range(L5_LENGTH):
        if n % 8190 == 0:
            xa = 0x1FFF
        states.append((xa, xb))
        chips[n] = ((xa >> 12) ^ (xb >> 12)) & 1
        xa = shift_register(xa, XA_TAPS, 13)
        xb = shift_register(xb, XB_TAPS, 13)
    return chips, states


def code_for(channel, setting):
    if channel < 8:
        return l1_states((setting >> 4) & 15, setting & 15)
    return l5_states(setting & 0x1FFF)


def lfsr_word(states, chip, length):
    state_a, state_b = states[(chip - 1) % length]
    return (state_b << 13) | state_a


# Wipeoff tables and tap positions

COS_TABLE = np.array([round(4 * math.cos(2 * math.pi * (p + 0.5) / 16)) for p in range(16)])
SIN_TABLE = np.array([round(4 * math.sin(2 * math.pi * (p + 0.5) / 16)) for p in range(16)])

SAMPLE_VALUE = np.array([1, 3, -1, -3])


def tap_offsets(taps):
    return [round_half_away((2 * k - (taps - 1)) << 32, taps - 1) for k in range(taps)]


def tap_positions(taps):
    centre = (taps - 1) // 2
    return [round_half_away((k - centre) << 15, taps - 1) for k in range(taps)]


# Capture packing

def pack_block(if_bytes):
    """Pack 2048 if_data bytes into the SB_L1 and SB_L5 words of one half."""
    data = np.asarray(if_bytes, dtype=np.uint32).reshape(WORDS_PER_BLOCK, 8)
    shifts = np.arange(8, dtype=np.uint32) * 4
    l1 = ((data >> 4) & 15) << shifts
    l5 = (data & 15) << shifts
    return l1.sum(axis=1, dtype=np.uint64).astype(np.uint32), l5.sum(axis=1, dtype=np.uint64).astype(np.uint32)


def unpack_words(words):
    """Return I and Q values of the 2048 samples held in 256 buffer words."""
    shifts = np.arange(8, dtype=np.uint32) * 4
    nibbles = (np.asarray(words, dtype=np.uint32)[:, None] >> shifts) & 15
    nibbles = nibbles.reshape(-1)
    return SAMPLE_VALUE[nibbles >> 2], SAMPLE_VALUE[nibbles & 3]


def add_samples(time, count):
    seconds, sample = time
    sample += count
    while sample >= SAMPLES_PER_SECOND:
        sample -= SAMPLES_PER_SECOND
        seconds = (seconds + 1) % 604_800
    return seconds, sample


def time_word(time):
    return (time[0] << 26) | time[1]


class Config:
    """Run-time fields of the configuration word."""

    def __init__(self, **fields):
        self.ch_enable = 0
        self.pps_enable = 1
        self.pps_offset = 100
        self.pll_k1 = 0
        self.pll_k2 = 0
        self.fll_k = 0
        self.dll_k1 = 0
        self.dll_k2 = 0
        self.fit_iters = 0
        self.fit_damp = 0
        self.hatch_shift = 0
        for name, value in fields.items():
            setattr(self, name, value)

    def word(self, capture_run=1, ch_enable=None):
        fields = [
            (0, 16, self.ch_enable if ch_enable is None else ch_enable),
            (16, 1, capture_run),
            (18, 1, self.pps_enable),
            (97, 26, self.pps_offset),
            (169, 5, self.pll_k1),
            (174, 5, self.pll_k2),
            (179, 5, self.fll_k),
            (184, 5, self.dll_k1),
            (189, 5, self.dll_k2),
            (194, 4, self.fit_iters),
            (198, 2, self.fit_damp),
            (200, 4, self.hatch_shift),
        ]
        word = 0
        for low, width, value in fields:
            assert 0 <= value < (1 << width)
            word |= value << low
        return word


class Channel:
    """Per-channel state held in CTX, FITST, SMST and the core flops."""

    def __init__(self, number):
        self.number = number
        self.length = band_length(number)
        self.ctx = [0] * 16
        self.fitst = 0
        self.smst = [0] * 16
        self.bank = 0
        self.first = True
        self.active = False
        self.ep_first = False
        self.snapshot_first = False
        self.code = None
        self.states = None
        self.setting = None

    def load_code(self):
        setting = self.ctx[6]
        if setting != self.setting:
            self.setting = setting
            self.code, self.states = code_for(self.number, setting)


class Receiver:
    """Core units fed block by block with the capture's buffer halves."""

    def __init__(self, config, taps=TAPS, sum_seed=None):
        self.config = config
        self.taps = taps
        self.centre = (taps - 1) // 2
        self.offsets = np.array(tap_offsets(taps), dtype=np.int64)
        self.positions = tap_positions(taps)
        self.channels = [Channel(n) for n in range(CHANNELS)]
        self.shape = [0] * 512

        # SUM banks start with whatever the SRAM holds
        rng = np.random.default_rng(sum_seed)
        self.sums = [
            [[(wrap(int(rng.integers(1 << 24)), 24), wrap(int(rng.integers(1 << 24)), 24))
              for _ in range(16)] for _ in range(CHANNELS)]
            for _ in range(2)
        ]

        self.records = []
        self.dumps = []
        self.snapshots = []
        self.fits = []

    # Indirect writes

    def write(self, target, address, data):
        if target == 1:
            assert not any(ch.active for ch in self.channels)
            base = address & 508
            for lane in range(4):
                self.shape[base + lane] = wrap((data >> (16 * lane)) & 0xFFFF, 16)
            return
        channel = self.channels[(address >> 4) & 15]
        assert not channel.active
        word = address & 15
        if target == 0:
            channel.ctx[word] = data & MASK64
        elif target == 2:
            if word == 0:
                channel.fitst = data & MASK64
        elif target == 3:
            channel.smst[word] = data & MASK64

    # Block processing

    def block(self, index, words_l1, words_l5, enables, block_time=None):
        # A capture that started at time zero unless the block's own time is given
        if block_time is None:
            block_time = add_samples((0, 0), BLOCK_SAMPLES * index)
        samples = [unpack_words(words_l1), unpack_words(words_l5)]
        for channel in self.channels:
            enabled = bool((enables >> channel.number) & 1)
            if enabled and not channel.active:
                channel.first = True
                channel.ep_first = True
                channel.load_code()
            channel.active = enabled
        for channel in self.channels:
            if channel.active:
                self.slot(channel, samples[channel.number >= 8], block_time, index)

    def slot(self, channel, samples, block_time, block_index):
        ctx = channel.ctx
        length = channel.length
        period = length << 32
        phase = ctx[0]
        code_frac = ctx[1] >> 32
        chip = ctx[1] & 0x3FFF
        carr_freq = ctx[3] & MASK32
        code_rate = (ctx[3] >> 32) & MASK32
        assert chip < length

        # Carrier wipeoff
        steps = np.arange(BLOCK_SAMPLES + 1, dtype=np.uint64)
        step_freq = np.uint64(wrap(carr_freq, 32) & MASK64)
        phases = np.uint64(phase) + steps * step_freq
        index = ((phases[:BLOCK_SAMPLES] >> np.uint64(28)) & np.uint64(15)).astype(np.int64)
        cos_value = COS_TABLE[index]
        sin_value = SIN_TABLE[index]
        in_phase, quadrature = samples
        wipe_i = in_phase * cos_value + quadrature * sin_value
        wipe_q = quadrature * cos_value - in_phase * sin_value

        # Code phase per sample and tap
        start = (chip << 32) + code_frac
        unwrapped = start + np.arange(BLOCK_SAMPLES + 1, dtype=np.int64) * code_rate
        assert unwrapped[-1] < 2 * period
        code_phase = unwrapped % period
        tap_phase = code_phase[:BLOCK_SAMPLES, None] + self.offsets[None, :]
        chips = np.asarray(channel.code, dtype=np.int64)[(tap_phase >> 32) % length]
        values = 1 - 2 * chips

        # Epoch word
        ends = unwrapped[8::8]
        crossed = np.nonzero(ends >= period)[0]
        epoch_word = int(crossed[0]) if len(crossed) else None

        segments = []
        if epoch_word is not None:
            boundary = 8 * (epoch_word + 1)
            segments.append((0, boundary, True))
            segments.append((boundary, BLOCK_SAMPLES, False))
        else:
            segments.append((0, BLOCK_SAMPLES, False))

        for first_sample, last_sample, epoch in segments:
            sum_i = values[first_sample:last_sample].T @ wipe_i[first_sample:last_sample]
            sum_q = values[first_sample:last_sample].T @ wipe_q[first_sample:last_sample]
            self.flush(channel, [wrap(int(v), 24) for v in sum_i], [wrap(int(v), 24) for v in sum_q])
            if epoch:
                boundary = last_sample
                bank = channel.bank
                channel.bank ^= 1
                channel.first = True
                snapshot = {
                    "chan": channel.number,
                    "first": channel.ep_first,
                    "time": add_samples(block_time, boundary),
                    "count": (BLOCK_SAMPLES * block_index + boundary - 8) & COUNT_MASK,
                    "chip": int(code_phase[boundary] >> 32),
                    "code_frac": int(code_phase[boundary]) & MASK32,
                    "phase": int(phases[boundary]),
                    "carr_freq": carr_freq,
                    "code_rate": code_rate,
                    "block": block_index,
                    "word": epoch_word,
                }
                channel.ep_first = False
                self.snapshots.append(snapshot)
                self.epoch(channel, bank, snapshot)

        # Context write-back
        end_phase = int(code_phase[BLOCK_SAMPLES])
        end_chip = end_phase >> 32
        ctx[0] = int(phases[BLOCK_SAMPLES])
        ctx[1] = ((end_phase & MASK32) << 32) | end_chip
        ctx[2] = lfsr_word(channel.states, end_chip, length)

    def flush(self, channel, sum_i, sum_q):
        bank = self.sums[channel.bank][channel.number]
        for tap in range(self.taps):
            if channel.first:
                bank[tap] = (sum_i[tap], sum_q[tap])
            else:
                old_i, old_q = bank[tap]
                bank[tap] = (wrap(old_i + sum_i[tap], 24), wrap(old_q + sum_q[tap], 24))
        channel.first = False

    # Dump processing in dump order

    def epoch(self, channel, bank, snapshot):
        taps = [self.sums[bank][channel.number][k] for k in range(self.taps)]
        self.dumps.append((channel.number, bank, list(taps)))
        self.store_snapshot(channel, snapshot)
        self.loop(channel, taps)
        d1, d2 = self.fit(channel, taps)
        self.observe(channel, d1, d2)

    def loop(self, channel, taps):
        cfg = self.config
        ctx = channel.ctx
        centre = self.centre
        spacing = (self.taps - 1) >> 2
        prompt_i, prompt_q = taps[centre]
        early_i, early_q = taps[centre - spacing]
        late_i, late_q = taps[centre + spacing]

        carr_freq = ctx[3] & MASK32
        freq_int = wrap(ctx[4] & MASK32, 32)
        code_base = (ctx[4] >> 32) & MASK32
        valid = ctx[5] >> 63
        ip = wrap((ctx[5] >> 24) & 0xFFFFFF, 24)
        qp = wrap(ctx[5] & 0xFFFFFF, 24)

        ep = -prompt_q if prompt_i < 0 else prompt_q
        if valid:
            cross = ip * prompt_q - qp * prompt_i
            dot = ip * prompt_i + qp * prompt_q
            ef = -cross if dot < 0 else cross
        else:
            ef = 0
        ed = (abs(early_i) + abs(early_q)) - (abs(late_i) + abs(late_q))

        def scaled(x, k):
            return 0 if k == 0 else x >> k

        freq_int = wrap(freq_int + scaled(ep, cfg.pll_k2) + scaled(ef, cfg.fll_k), 32)
        carr_freq = wrap(freq_int + scaled(ep, cfg.pll_k1), 32)
        code_base = (code_base - scaled(ed, cfg.dll_k2)) & MASK32
        code_rate = (code_base - scaled(ed, cfg.dll_k1)) & MASK32

        ctx[3] = (code_rate << 32) | (carr_freq & MASK32)
        ctx[4] = (code_base << 32) | (freq_int & MASK32)
        ctx[5] = (1 << 63) | ((prompt_i & 0xFFFFFF) << 24) | (prompt_q & 0xFFFFFF)

    def fit(self, channel, taps):
        state = channel.fitst
        a1 = wrap(state >> 48, 16)
        a2 = wrap(state >> 32, 16)
        d1 = wrap(state >> 16, 16)
        d2 = wrap(state, 16)
        d1, d2, a1, a2 = fit_channel(self.shape, self.positions, [t[0] for t in taps], self.centre,
                                     (a1, a2, d1, d2), min(self.config.fit_iters, 8),
                                     self.config.fit_damp)
        channel.fitst = ((a1 & 0xFFFF) << 48) | ((a2 & 0xFFFF) << 32) | ((d1 & 0xFFFF) << 16) | (d2 & 0xFFFF)
        self.fits.append({"chan": channel.number, "a1": a1, "a2": a2, "d1": d1, "d2": d2})
        return d1, d2

    def store_snapshot(self, channel, snapshot):
        smst = channel.smst
        smst[3] = snapshot["phase"]
        smst[4] = (time_word(snapshot["time"]) << 18) | (snapshot["chip"] << 4)
        smst[5] = ((snapshot["code_frac"] >> 16) << 48) | ((snapshot["carr_freq"] >> 8) << 24) | snapshot["count"]
        channel.snapshot_first = snapshot["first"]

    def observe(self, channel, d1, d2):
        smst = channel.smst
        length = channel.length
        if channel.number < 8:
            rate_nominal = round(0.025575 * 2**32)
            carrier_ratio = round(2**24 / 1540)
        else:
            rate_nominal = round(0.25575 * 2**32)
            carrier_ratio = round(2**24 / 115)

        phase = smst[3]
        time = smst[4] >> 18
        chip = (smst[4] >> 4) & 0x3FFF
        code_high = smst[5] >> 48
        doppler = (smst[5] >> 24) & 0xFFFFFF
        count = smst[5] & COUNT_MASK

        prev_phase = smst[0]
        p_smooth = wrap(smst[1] >> 32, 32)
        valid = (smst[1] >> 31) & 1
        prev_count = smst[2] & COUNT_MASK

        p_raw = wrap((chip << 16) + code_high + (d1 << 2), 32)
        delta_time = wrap(count - prev_count, COUNT_BITS)
        restart = channel.snapshot_first or not valid or delta_time < 0
        delta_phase = wrap(phase - prev_phase, 64) >> 16
        p_pred = wrap(p_smooth + ((delta_time * rate_nominal) >> 16) - (length << 16)
                      + ((delta_phase * carrier_ratio) >> 24), 32)
        if restart:
            p_smooth = p_raw
        else:
            p_smooth = wrap(p_pred + (wrap(p_raw - p_pred, 32) >> self.config.hatch_shift), 32)

        smst[0] = phase
        smst[1] = ((p_smooth & MASK32) << 32) | (1 << 31)
        smst[2] = count

        delay = saturate((d2 - d1) >> 10, 8)
        record = bytes([0xA5, (channel.number << 4) | (int(restart) << 3)])
        record += time.to_bytes(6, "big")
        record += (p_raw & MASK32).to_bytes(4, "big")
        record += (p_smooth & MASK32).to_bytes(4, "big")
        record += ((((phase >> 32) & 0xFFFF) << 16) | ((phase >> 16) & 0xFFFF)).to_bytes(4, "big")
        record += doppler.to_bytes(3, "big")
        record += (delay & 0xFF).to_bytes(1, "big")
        self.records.append(record)


# Fit solve: scaled system, pivots in the order a1, d1, a2, d2 (the columns of the Jacobian)
PARAMETER_SCALES = (14, 7, 14, 7)
SCALED_ONE = 16
SCALE_RANGE = 10
PIVOT_MIN = 1 << 9
DELAY_STEP_LIMIT = 512
DIRECT_DELAY_BITS = 14
FACTOR_BITS = 13
STEP_BITS = 14
FACTOR_WIDTH = 18
MATRIX_WIDTH = 18
VECTOR_WIDTH = 22


def scale_by(value, count):
    """value * 2^count, floored."""
    return value << count if count >= 0 else value >> -count


def reciprocal(pivot):
    """Table reciprocal (R, e) of a pivot, R = 0 below PIVOT_MIN."""
    if pivot < PIVOT_MIN:
        return 0, 0
    exponent = pivot.bit_length() - 1
    return (1 << 15) // (pivot >> (exponent - 7)), exponent


def reflection_offset(taps):
    """Distance from d1 at which d2 restarts, 1.5 tap spacings in 2^-14 chip."""
    return round_half_away(3 << 14, taps - 1)


def solve(normal, right):
    """Steps (a1, d1, a2, d2) from the normal equations A D = b, as the solver computes them,
    and whether the a2 pivot was dropped."""
    # The length of b leaves out the sign (~b for negative b). g takes the exponents before a
    # column is limited to 2^SCALE_RANGE below the strongest one.
    half = [(normal[i][i].bit_length() + 1) >> 1 for i in range(4)]
    common = max(-8, max((right[i] ^ -(right[i] < 0)).bit_length() - half[i] for i in range(4)))
    top = max(half)
    half = [max(value, top - SCALE_RANGE) for value in half]

    # Scaled system, diagonals below 2^16
    matrix = [[0] * 4 for _ in range(4)]
    vector = [0] * 4
    for i in range(4):
        vector[i] = scale_by(right[i], SCALED_ONE - half[i] - common)
        for j in range(i, 4):
            matrix[i][j] = scale_by(normal[i][j], SCALED_ONE - half[i] - half[j])

    # Elimination. Each factor replaces the entry it came from.
    for k in range(4):
        recip, exponent = reciprocal(matrix[k][k])
        if k == 2:
            reflection_lost = recip == 0
        for i in range(k + 1, 4):
            factor = saturate((matrix[k][i] * recip) >> (exponent - 5), FACTOR_WIDTH) if recip else 0
            for j in range(i, 4):
                matrix[i][j] = wrap(matrix[i][j] - ((factor * matrix[k][j]) >> FACTOR_BITS), MATRIX_WIDTH)
            vector[i] = saturate(vector[i] - ((factor * vector[k]) >> FACTOR_BITS), VECTOR_WIDTH)
            matrix[k][i] = factor
        vector[k] = saturate((vector[k] * recip) >> (exponent - 6), VECTOR_WIDTH) if recip else 0

    # Back substitution
    for k in (2, 1, 0):
        for j in range(3, k, -1):
            vector[k] = saturate(vector[k] - ((matrix[k][j] * vector[j]) >> FACTOR_BITS), VECTOR_WIDTH)

    step = [0] * 4
    for i in range(4):
        count = PARAMETER_SCALES[i] + common - half[i] - STEP_BITS
        step[i] = saturate(scale_by(vector[i], count), 16)
    for i in (1, 3):
        step[i] = max(-DELAY_STEP_LIMIT, min(DELAY_STEP_LIMIT, step[i]))
    return step, reflection_lost


def fit_channel(shape, positions, sums_i, centre, start, iterations, damp):
    """Gauss-Newton fit of two rays to the in-phase tap sums."""
    a1, a2, d1, d2 = start
    taps = len(positions)

    # Measurement
    polarity = sign(sums_i[centre])
    y = [polarity * v for v in sums_i]
    largest = max(abs(v) for v in y)
    shift = max(0, largest.bit_length() - 14)
    y = [v >> shift for v in y]

    def lookup(position):
        index = (position >> 7) + 256
        fraction = position & 127
        if 0 <= index <= 510:
            low = shape[index]
            slope = shape[index + 1] - low
            return low + ((slope * fraction) >> 7), slope
        return 0, 0

    for _ in range(iterations):
        jacobian = []
        residual = []
        for k in range(taps):
            v1, g1 = lookup(positions[k] - d1)
            v2, g2 = lookup(positions[k] - d2)
            model = (a1 * v1 + a2 * v2) >> 14
            residual.append(y[k] - model)
            jacobian.append((v1, -((a1 * g1) >> 14), v2, -((a2 * g2) >> 14)))

        normal = [[0] * 4 for _ in range(4)]
        right = [0] * 4
        for i in range(4):
            right[i] = sum(jacobian[k][i] * residual[k] for k in range(taps))
            for j in range(4):
                normal[i][j] = sum(jacobian[k][i] * jacobian[k][j] for k in range(taps))

        # A dropped a2 pivot restarts the reflection behind the direct ray, and d1 is held
        # within 0.5 chip of the code phase, so that neither ray stays off the taps for good
        solution, reflection_lost = solve(normal, right)
        step = [value >> damp for value in solution]
        if reflection_lost:
            d2 = saturate(d1 - reflection_offset(taps), 16)
        else:
            d2 = saturate(d2 + step[3], 16)
        a1 = saturate(a1 + step[0], 16)
        d1 = saturate(d1 + step[1], DIRECT_DELAY_BITS)
        a2 = saturate(a2 + step[2], 16)
    return d1, d2, a1, a2


def run(config, setup, if_bytes, s0, taps=TAPS, sum_seed=None):
    """Run a case as the testbench drives it and return the receiver."""
    receiver = Receiver(config, taps=taps, sum_seed=sum_seed)
    for target, address, data in setup:
        receiver.write(target, address, data)

    assert s0 % BLOCK_SAMPLES == 0
    first_block = s0 // BLOCK_SAMPLES
    blocks = len(if_bytes) // BLOCK_SAMPLES
    for index in range(first_block + blocks):
        if index < first_block:
            receiver.block(index, np.zeros(256, np.uint32), np.zeros(256, np.uint32), 0)
            continue
        offset = (index - first_block) * BLOCK_SAMPLES
        words_l1, words_l5 = pack_block(if_bytes[offset:offset + BLOCK_SAMPLES])
        receiver.block(index, words_l1, words_l5, config.ch_enable)
    return receiver
