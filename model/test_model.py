"""Self-tests of the reference model."""

import numpy as np

import gbb_model as gbb

TRIANGLE = [round(16384 * max(0.0, 1.0 - abs((i - 256) / 128))) for i in range(512)]


def test_l1_first_chips(s1=1, s2=5, expected=0o1440):
    chips, _ = gbb.l1_states(s1, s2)
    first = int("".join(str(int(c)) for c in chips[:10]), 2)
    assert first == expected, oct(first)


def test_l1_lfsr_convention():
    chips, states = gbb.l1_states(1, 5)
    g1, g2 = states[0]
    assert (g1, g2) == (0x3FF, 0x3FF)

    # Chip 0 carries the state of the last chip of the epoch
    assert gbb.lfsr_word(states, 0, gbb.L1_LENGTH) == (states[1022][1] << 13) | states[1022][0]
    next_g1 = gbb.shift_register(states[1022][0], gbb.G1_TAPS, 10)
    assert next_g1 == 0x3FF


def test_l5_period_and_short_cycle(short_cycle=8190):
    xb_init = 0x0AE4
    chips, states = gbb.l5_states(xb_init)
    assert len(chips) == 10230

    # XA restarts from all ones at chip 8190
    assert states[short_cycle][0] == 0x1FFF
    assert all(state[0] != 0x1FFF for state in states[1:8190])

    # Without the restart XA would run on for its full 8191 states
    xa = 0x1FFF
    for _ in range(8190):
        xa = gbb.shift_register(xa, gbb.XA_TAPS, 13)
    assert xa != 0x1FFF
    assert gbb.shift_register(xa, gbb.XA_TAPS, 13) == 0x1FFF

    # XB runs through the epoch without a restart
    xb = xb_init
    for n in range(10230):
        assert states[n][1] == xb
        xb = gbb.shift_register(xb, gbb.XB_TAPS, 13)

    # Chips after the XA restart repeat the start of the XA sequence
    assert all(states[8190 + n][0] == states[n][0] for n in range(10230 - 8190))


def single_channel(code_phase, code_rate, carr_freq=0, setting=(1 << 4) | 5, channel=0,
                   receiver_class=gbb.Receiver, sum_seed=1, **fields):
    config = gbb.Config(ch_enable=1 << channel, **fields)
    receiver = receiver_class(config, sum_seed=sum_seed)
    length = gbb.band_length(channel)
    code, states = gbb.code_for(channel, setting)
    chip = code_phase >> 32
    frac = code_phase & gbb.MASK32
    words = [0, (frac << 32) | chip, gbb.lfsr_word(states, chip, length),
             (code_rate << 32) | (carr_freq & gbb.MASK32),
             (code_rate << 32) | (carr_freq & gbb.MASK32), 0, setting]
    for word, data in enumerate(words):
        receiver.write(0, (channel << 4) | word, data)
    receiver.write(2, channel << 4, (10000 << 48) | (2500 << 32))
    for index in range(0, len(TRIANGLE), 4):
        receiver.write(1, index, sum(TRIANGLE[index + lane] << (16 * lane) for lane in range(4)))
    return receiver, code


def encode(values):
    """2-bit sign and magnitude code of sample values in {-3, -1, 1, 3}."""
    values = np.asarray(values)
    return ((values < 0).astype(np.uint8) << 1) | (np.abs(values) == 3).astype(np.uint8)


def test_correlation_peak(offset_chips=2 / (gbb.TAPS - 1), expected_tap=(gbb.TAPS + 1) // 2):
    rate = round(0.025575 * 2**32)
    start = 100 << 32
    receiver, code = single_channel(start, rate)

    # Clean signal ahead of the prompt by the offset
    samples = np.arange(gbb.BLOCK_SAMPLES)
    phase = (start + samples * rate) / 2**32 + offset_chips
    values = 1 - 2 * code[np.floor(phase).astype(np.int64) % gbb.L1_LENGTH].astype(np.int64)
    nibble = (encode(3 * values) << 2) | encode(values)
    if_bytes = (nibble << 4).astype(np.uint8)

    words_l1, words_l5 = gbb.pack_block(if_bytes)
    receiver.block(0, words_l1, words_l5, 1)
    sums = [receiver.sums[0][0][k][0] for k in range(gbb.TAPS)]
    assert int(np.argmax(sums)) == expected_tap, sums


def step_code(channel, setting, state, chip):
    """Generator state of chip + 1 from the state of chip, with the epoch and XA restarts."""
    length = gbb.band_length(channel)
    state_a, state_b = state & 0x1FFF, state >> 13
    if chip == length - 1:
        return (0x3FF << 13) | 0x3FF if channel < 8 else (setting << 13) | 0x1FFF
    if channel < 8:
        return (gbb.shift_register(state_b, gbb.G2_TAPS, 10) << 13) | gbb.shift_register(state_a, gbb.G1_TAPS, 10)
    state_a = 0x1FFF if (chip + 1) % 8190 == 0 else gbb.shift_register(state_a, gbb.XA_TAPS, 13)
    return (gbb.shift_register(state_b, gbb.XB_TAPS, 13) << 13) | state_a


def chip_of(channel, setting, state):
    state_a, state_b = state & 0x1FFF, state >> 13
    if channel < 8:
        return ((state_a >> 9) ^ (state_b >> ((setting >> 4) & 15)) ^ (state_b >> (setting & 15))) & 1
    return ((state_a >> 12) ^ (state_b >> 12)) & 1


def test_engine_matches_lfsr_stepping(channel=8, setting=0x0AE4, words_before_epoch=100):
    length = gbb.band_length(channel)
    rate = round((0.025575 if channel < 8 else 0.25575) * 1.0003 * 2**32)
    if words_before_epoch is None:
        start = (8100 << 32) + 777
    else:
        start = (length << 32) - (8 * words_before_epoch + 3) * rate - 12345
    carr_freq = -123457
    receiver, code = single_channel(start, rate, carr_freq=carr_freq, setting=setting, channel=channel)
    rng = np.random.default_rng(3)
    if_bytes = rng.integers(0, 256, gbb.BLOCK_SAMPLES).astype(np.uint8)
    words_l1, words_l5 = gbb.pack_block(if_bytes)
    receiver.block(0, words_l1, words_l5, 1 << channel)

    # Sample by sample, with the code taken from the stepped generators only
    nibbles = if_bytes >> 4 if channel < 8 else if_bytes & 15
    state = gbb.lfsr_word(gbb.code_for(channel, setting)[1], start >> 32, length)
    offsets = gbb.tap_offsets(gbb.TAPS)
    position = start
    phase = 0
    sums = [[0j] * gbb.TAPS, [0j] * gbb.TAPS]
    segment = 0
    for n in range(gbb.BLOCK_SAMPLES):
        chip = position >> 32
        window = {}
        window_state = state
        for delta in (-1, 0, 1):
            window[(chip + delta) % length] = chip_of(channel, setting, window_state)
            window_state = step_code(channel, setting, window_state, (chip + delta) % length)
        p = (phase >> 28) & 15
        sample_i = gbb.SAMPLE_VALUE[nibbles[n] >> 2]
        sample_q = gbb.SAMPLE_VALUE[nibbles[n] & 3]
        wipe_i = sample_i * gbb.COS_TABLE[p] + sample_q * gbb.SIN_TABLE[p]
        wipe_q = sample_q * gbb.COS_TABLE[p] - sample_i * gbb.SIN_TABLE[p]
        for k in range(gbb.TAPS):
            value = 1 - 2 * window[((position + offsets[k]) >> 32) % length]
            sums[segment][k] += complex(value * wipe_i, value * wipe_q)

        phase = (phase + (carr_freq & gbb.MASK64)) & gbb.MASK64
        position += rate
        if position >> 32 != chip:
            state = step_code(channel, setting, state, (chip - 1) % length)
        if position >= length << 32:
            position -= length << 32
        if n % 8 == 7 and n // 8 == words_before_epoch:
            segment = 1

    if words_before_epoch is None:
        assert not receiver.dumps
        dump = receiver.sums[receiver.channels[channel].bank][channel]
        other = [(0, 0)] * gbb.TAPS
    else:
        assert receiver.snapshots[0]["word"] == words_before_epoch
        dump = receiver.dumps[0][2]
        other = receiver.sums[1 - receiver.dumps[0][1]][channel]
    for k in range(gbb.TAPS):
        assert dump[k] == (int(sums[0][k].real), int(sums[0][k].imag)), (k, dump[k], sums[0][k])
        assert other[k] == (int(sums[1][k].real), int(sums[1][k].imag)), (k, other[k], sums[1][k])

    # Written-back generator state matches the stepped one
    assert receiver.channels[channel].ctx[2] == state


def test_engine_matches_lfsr_stepping_l1():
    test_engine_matches_lfsr_stepping(channel=2, setting=(1 << 4) | 5, words_before_epoch=37)


def test_engine_matches_lfsr_stepping_xa_restart():
    test_engine_matches_lfsr_stepping(channel=12, setting=0x1234, words_before_epoch=None)


def test_bank_first_rule(receiver_class=gbb.Receiver):
    # 31 x 2^22 gives exactly 33,792 samples per epoch, so every epoch sees the same samples
    rate = 31 << 22
    receiver, _ = single_channel(5 << 32, rate, receiver_class=receiver_class, sum_seed=99)
    words = np.zeros(gbb.WORDS_PER_BLOCK, np.uint32)
    for index in range(70):
        receiver.block(index, words, words, 1)

    dumps = [dump[2] for dump in receiver.dumps]
    assert len(dumps) >= 4
    assert dumps[1] == dumps[2] == dumps[3], dumps[1:4]
    assert dumps[1][(gbb.TAPS - 1) // 2][0] != 0


def smoothed_run(block_time, channel, first_block=0, blocks=80):
    """Records of one channel at its nominal code rate on a constant input."""
    rate = round((0.025575 if channel < 8 else 0.25575) * 2**32)
    receiver, _ = single_channel(3 << 32, rate, carr_freq=0, channel=channel, hatch_shift=3)
    words = np.zeros(gbb.WORDS_PER_BLOCK, np.uint32)
    for index in range(first_block, first_block + blocks):
        receiver.block(index, words, words, 1 << channel, block_time(index - first_block))
    return receiver.records


def without_time(record):
    return record[:2] + record[8:]


def record_time(record):
    word = int.from_bytes(record[2:8], "big")
    return word >> 26, word & ((1 << 26) - 1)


def check_follows(records, reference):
    assert len(records) == len(reference) >= 3
    assert [without_time(r) for r in records] == [without_time(r) for r in reference]
    for record in records[1:]:
        assert record[1] & 8 == 0
        p_raw = int.from_bytes(record[8:12], "big", signed=True)
        p_smooth = int.from_bytes(record[12:16], "big", signed=True)
        assert abs(p_smooth - p_raw) <= 2, (p_raw, p_smooth)


def test_hatch_across_week_wrap():
    start = (604_799, gbb.SAMPLES_PER_SECOND - 40 * gbb.BLOCK_SAMPLES - 1000)
    for channel in (0, 8):
        records = smoothed_run(lambda k: gbb.add_samples(start, k * gbb.BLOCK_SAMPLES), channel)
        reference = smoothed_run(lambda k: None, channel)
        check_follows(records, reference)
        seconds = [record_time(r)[0] for r in records]
        assert seconds[0] == 604_799 and seconds[-1] == 0, seconds


def test_hatch_across_time_set():
    # The set comes at block 30 and the count of samples wraps 2^18 at block 128
    def block_time(k):
        if k < 30:
            return gbb.add_samples((100, 0), k * gbb.BLOCK_SAMPLES)
        return gbb.add_samples((327_870, 4_148_417), (k - 30) * gbb.BLOCK_SAMPLES)

    for channel in (0, 8):
        records = smoothed_run(block_time, channel, first_block=110)
        reference = smoothed_run(lambda k: None, channel)
        check_follows(records, reference)
        assert record_time(records[0])[0] == 100 and record_time(records[-1])[0] == 327_870


def test_hatch_difference_modulo():
    # p_raw = d1 << 2 = -131,072 and p_pred = 2^31 - 32,768, so p_raw - p_pred is below -2^31
    receiver, _ = single_channel(0, 0, hatch_shift=11)
    channel = receiver.channels[0]
    p_pred = (1 << 31) - 32768
    p_smooth = gbb.wrap(p_pred + (gbb.L1_LENGTH << 16), 32) & gbb.MASK32
    channel.smst[0] = channel.smst[3] = 0
    channel.smst[1] = (p_smooth << 32) | (1 << 31)
    channel.smst[2] = channel.smst[5] = 12345
    channel.smst[4] = 0
    channel.snapshot_first = False
    receiver.observe(channel, -32768, -32768)
    record = receiver.records[-1]
    assert record[8:12].hex() == "fffe0000"
    assert record[12:16].hex() == "800f7fd0"


def test_hatch_restart_far_apart():
    # dT is read as a signed 18-bit number, here with the count wrapping between the epochs
    for gap, restart in ((40_000, False), (2**17 - 8, False), (2**17, True), (2**18 - 8, True)):
        receiver, _ = single_channel(0, 0, hatch_shift=3)
        channel = receiver.channels[0]
        channel.smst[0] = channel.smst[3] = channel.smst[4] = 0
        channel.smst[1] = 1 << 31
        channel.smst[2] = (16 - gap) & gbb.COUNT_MASK
        channel.smst[5] = 16
        channel.snapshot_first = False
        receiver.observe(channel, 0, 0)
        record = receiver.records[-1]
        assert bool(record[1] & 8) == restart, gap
        if restart:
            assert record[12:16] == record[8:12]


def test_fit_converges(true_delay=1638, tolerance=8):
    positions = gbb.tap_positions(gbb.TAPS)

    # Direct ray and a later, weaker reflection, both starting in their own tap intervals
    def triangle(position):
        return 16384 * max(0.0, 1.0 - abs(position) / 16384)

    sums = [round((12000 * triangle(p - 1638) + 4000 * triangle(p + 5734)) / 16384) for p in positions]
    state = (10000, 2500, 700, -6500)
    for _ in range(3):
        d1, d2, a1, a2 = gbb.fit_channel(TRIANGLE, positions, sums, (gbb.TAPS - 1) // 2, state, 8, 1)
        state = (a1, a2, d1, d2)
    assert abs(d1 - true_delay) < tolerance, (d1, d2, a1, a2)
    assert abs(d2 + 5734) < tolerance, (d1, d2, a1, a2)


def reflection_run(ratio, delay, epochs=10, phase=0.02, start=(16384, 1024, 0, -3000)):
    """Fits of one L1 channel on a noiseless direct ray and a later reflection, loop shifts 0."""
    rate = round(0.025575 * 2**32)
    code_phase = 100 << 32
    receiver, code = single_channel(code_phase, rate, fit_iters=8, fit_damp=0)
    a1, a2, d1, d2 = start
    receiver.write(2, 0, ((a1 & 0xFFFF) << 48) | ((a2 & 0xFFFF) << 32) | ((d1 & 0xFFFF) << 16) | (d2 & 0xFFFF))

    blocks = epochs * 40_000 // gbb.BLOCK_SAMPLES + 2
    samples = np.arange(blocks * gbb.BLOCK_SAMPLES)
    chips = (code_phase + samples * rate) / 2**32
    direct = 1 - 2 * code[np.floor(chips).astype(np.int64) % gbb.L1_LENGTH].astype(np.int64)
    reflected = 1 - 2 * code[np.floor(chips - delay).astype(np.int64) % gbb.L1_LENGTH].astype(np.int64)
    signal = (direct + ratio * reflected) * np.exp(2j * np.pi * phase)

    def quantize(part):
        return ((part < 0).astype(np.uint8) << 1) | (np.abs(part) > 1.0).astype(np.uint8)

    if_bytes = ((quantize(signal.real) << 2) | quantize(signal.imag)) << 4
    for index in range(blocks):
        words_l1, words_l5 = gbb.pack_block(if_bytes[index * gbb.BLOCK_SAMPLES:(index + 1) * gbb.BLOCK_SAMPLES])
        receiver.block(index, words_l1, words_l5, 1)
    return receiver.fits


def test_fit_direct_ray_beside_reflection(limit=1310):
    # Half amplitude 0.4 chip late, the rays starting in one tap interval
    fits = reflection_run(0.5, 0.4, epochs=20)
    assert len(fits) >= 20
    assert all(abs(fit["d1"]) <= limit for fit in fits[9:]), [fit["d1"] for fit in fits]


def test_fit_loops_open(limit=1638):
    for ratio, delay in ((0.3, 0.6), (0.2, 0.3)):
        fits = reflection_run(ratio, delay, epochs=20)
        assert len(fits) >= 20
        assert all(abs(fit["d1"]) <= limit for fit in fits[9:]), (ratio, delay, [fit["d1"] for fit in fits])


def balance_delay(ratio, delay, taps):
    """Delay of the direct ray at which the early and late taps balance beside a reflection."""
    offset = ((taps - 1) >> 2) * (1 << 15) / (taps - 1)
    lag = delay * 16384

    def triangle(position):
        return max(0.0, 1.0 - abs(position) / 16384)

    def discriminator(d1):
        early = triangle(-offset - d1) + ratio * triangle(-offset - d1 + lag)
        late = triangle(offset - d1) + ratio * triangle(offset - d1 + lag)
        return early - late

    crossings = [d for d in range(-8192, 8192) if discriminator(d) * discriminator(d + 1) <= 0]
    nearest = min(crossings, key=abs)
    return min((nearest, nearest + 1), key=lambda d: abs(discriminator(d)))


def test_fit_dll_closed(limits=((7, 327), (9, 983), (11, 983))):
    # Ideal tap sums of the triangle, peak 3,000, with the direct ray where the DLL settles.
    # The direct ray alone sits 0.05 chip off the code phase.
    for taps, limit in limits:
        positions = gbb.tap_positions(taps)
        for ratio, delay in ((0.5, 0.4), (0.3, 0.6), (0.2, 0.3), (0.0, 0.0)):
            direct = balance_delay(ratio, delay, taps) if ratio else 819
            reflected = direct - round(delay * 16384)
            sums = [round(3000 * (max(0.0, 1.0 - abs(p - direct) / 16384)
                                  + ratio * max(0.0, 1.0 - abs(p - reflected) / 16384)))
                    for p in positions]
            for state in ((16384, 1024, 0, -3000), (16384, 0, 0, -6554)):
                errors = []
                for _ in range(20):
                    d1, d2, a1, a2 = gbb.fit_channel(TRIANGLE, positions, sums, (taps - 1) // 2, state, 8, 0)
                    state = (a1, a2, d1, d2)
                    errors.append(abs(d1 - direct))
                assert max(errors[9:]) <= limit, (taps, ratio, delay, errors)


def test_reciprocal():
    assert gbb.reciprocal(511) == (0, 0)
    assert gbb.reciprocal(512) == (256, 9)
    assert gbb.reciprocal(2048) == (256, 11)
    assert gbb.reciprocal(3 << 13) == (170, 14)
    assert gbb.reciprocal(65535) == (128, 15)


def test_solve():
    # Steps (a1, d1, a2, d2) from b = A D' with D' = D / 2^S
    normal = [[4_000_000, 100_000, 200_000, 0], [100_000, 30_000, 5_000, 1_000],
              [200_000, 5_000, 3_000_000, 20_000], [0, 1_000, 20_000, 25_000]]
    step = [300, -50, -200, 120]
    scales = (14, 7, 14, 7)
    right = [round(sum(normal[i][j] * step[j] / 2**scales[j] for j in range(4))) for i in range(4)]
    solution, reflection_lost = gbb.solve(normal, right)
    assert all(abs(a - b) <= 2 for a, b in zip(solution, step)), solution
    assert not reflection_lost

    # Delay steps stop at the limit
    big = [round(sum(normal[i][j] * s / 2**scales[j] for j, s in enumerate((0, 2000, 0, -3000))))
           for i in range(4)]
    assert gbb.solve(normal, big)[0][1::2] == [512, -512]

    # A column of zeros leaves its parameter alone, and the a2 column reports the drop
    for column in (3, 2):
        zeroed = [[0 if column in (i, j) else normal[i][j] for j in range(4)] for i in range(4)]
        cut = [0 if i == column else right[i] for i in range(4)]
        solution, reflection_lost = gbb.solve(zeroed, cut)
        assert solution[column] == 0
        assert reflection_lost == (column == 2)


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        test()
        print(f"PASS {name}")
    print(f"{len(tests)} tests passed")
