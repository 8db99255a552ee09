#!/usr/bin/env python3
"""Write the testbench cases into tests/cases/ from synthetic IF and the reference model."""

import argparse
import math
import pathlib
import sys

import numpy as np

import gbb_model as gbb

FS = gbb.SAMPLES_PER_SECOND
S0 = 4096
PPS_OFFSET = 100
TAPS = gbb.TAPS

L1_CARRIER = 1575.42e6
L5_CARRIER = 1176.45e6
L1_CHIP_RATE = 1.023e6
L5_CHIP_RATE = 10.23e6

# G2 taps of the C/A code and XB code advances of the I5 code, per PRN
G2_TAPS = {1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9)}
XB_ADVANCE = {1: 266, 2: 365, 3: 804, 4: 1138, 5: 1509, 6: 1559, 7: 1756, 8: 2084}

# Satellites in view, one per L1 channel and the same on L5 channel + 8
SATELLITES = [
    # prn, L1 Doppler (Hz), L1 C/N0, L5 C/N0 (dB-Hz)
    (1, -3210.0, 49.0, 50.0),
    (2, 1480.0, 46.0, 47.5),
    (3, 2755.0, 47.5, 48.0),
    (4, -815.0, 45.0, 46.0),
    (5, 390.0, 48.0, 49.0),
    (6, -2130.0, 44.5, 46.0),
    (7, 3620.0, 47.0, 48.5),
    (8, -1260.0, 46.5, 47.0),
]

# Weaker delayed reflection: channel -> (relative amplitude, delay in chips, phase in rad)
REFLECTIONS = {0: (0.45, 0.30, 0.20), 2: (0.35, 0.45, -0.30), 5: (0.50, 0.25, 0.10),
               9: (0.40, 0.60, 0.25), 13: (0.45, 0.35, -0.15)}

CASES = {
    "workload": {
        "channels": list(range(16)),
        "blocks": 68,
        # Word of the first epoch in block 3, late in the slot for channels 0 to 14 and early for 15
        "epoch_words": [250, 247, 252, 244, 249, 251, 246, 253, 248, 245, 250, 243, 252, 247, 251, 3],
        "last_increment": [2, 9, 15],
        "config": dict(pll_k1=2, pll_k2=6, fll_k=17, dll_k1=2, dll_k2=7,
                       fit_iters=8, fit_damp=1, hatch_shift=4),
        "seed": 20,
    },
    "single": {
        "channels": [0, 4, 8],
        "blocks": 22,
        "epoch_words": {0: 190, 4: 255, 8: 60},
        "last_increment": [0],
        "config": dict(pll_k1=2, pll_k2=6, fll_k=17, dll_k1=2, dll_k2=7,
                       fit_iters=8, fit_damp=1, hatch_shift=2),
        # Fit starts at the edges of the fit's ranges. Channel 0 starts both rays on the prompt
        # at the most negative amplitude, so that b0 passes 2^31 and the solver's exponent g of
        # b reaches 17 with negative off-diagonal sums. Channel 8 starts the direct ray at
        # d1 = -32768, where the latest tap looks up index 640, past the table's end. Channel 4
        # does the same with its reflection.
        "fit_start": {0: (-32768, -32768, 0, 0), 4: (10000, 2500, 0, -32768), 8: (10000, 2500, -32768, -4096)},
        # Channel 4 (PRN 5, G2 taps 1 and 9) runs on noise alone just below the code rate
        # limit, so that the late taps of a word's last samples read chip + 4, four G2 shifts
        # past the stored state, and the fit sees them.
        "fast": {4: 0x5FF0_0000},
        "seed": 7,
    },
    "flush": {
        "channels": [7, 8],
        "blocks": 22,
        # Channel 7 has an epoch in the last word of every second block and channel 8 one in the
        # first word of blocks 5 and 21, so the capture of channel 8's epoch meets channel 7's
        # end-of-slot flush while it drains. The flush queue's entries alternate, and 37 captures
        # lie between the two meetings, so the flush waits in one entry in block 5 and in the other
        # in block 21. Both rates hold an exact number of blocks per epoch.
        "epoch_words": {7: 255, 8: 0},
        "epoch_blocks": {7: 3, 8: 5},
        "rates": {7: 1023 << 20, 8: 10230 << 17},
        # Channel 7's signal runs 0.2 chip above its code NCO and strong enough that the fit
        # follows it, so the direct ray stays on the slope that the latest tap reads. With full
        # steps the fit settles within its iterations, and a change of that tap's sum moves d1 in
        # its low bits instead of being lost under the step limit.
        "signals": {7: dict(cn0=56.0, code_offset=0.2)},
        "last_increment": [],
        "config": dict(pll_k1=2, pll_k2=6, fll_k=17, fit_iters=8, fit_damp=0, hatch_shift=2),
        "seed": 7,
    },
    "range": {
        "channels": [1, 11],
        "blocks": 22,
        "epoch_words": {1: 120, 11: 200},
        "last_increment": [],
        "config": dict(pll_k1=2, pll_k2=6, fll_k=17, dll_k1=2, dll_k2=7,
                       fit_iters=8, fit_damp=1, hatch_shift=2),
        # A full-scale shape takes the fit's sums and the solver's scaled copy to their widest. Its
        # entries run between -32,767 and 32,767 and back once per chip, with a peak at entry 256,
        # so the entries that a lookup past index 510 would read are far from 0. Channel 1 starts
        # the reflection at d2 = -32768, where four of the taps look up indices 512 to 640.
        "shape": "wave",
        "fit_start": {1: (32767, 16384, -8192, -32768), 11: (-32768, 16384, -16384, 8192)},
        "seed": 11,
    },
}

FIT_START = (10000, 2500, 0, -4096)

EPOCH_BLOCK = 3

# Channel reload of the testbench's channel test (test=channels), which writes the same words itself,
# so the two must change together. Input is constant and PRN 5 reads G2 stage 1, the stage that the
# feedback has just loaded. At the top of the code rate range a word spans three chips and its late
# taps reach the chip after those. From chip 257 the first epoch falls in the last word of block 0,
# so its flush is still draining when the end-of-slot flush and the switch to channel 8 come, and
# the fourth epoch falls there again.
RELOAD = {
    "channel": 7,
    "prn": 5,
    "code_rate": 0x5FF0_0000,
    "chip": 257,
    "carr_phase": 0x0800_0000,
    "if_byte": 0x50,
    "blocks": 8,
    "records": 6,
    "config": dict(pll_k1=1, dll_k1=1, fit_iters=0, hatch_shift=3),
}


def xb_state(advance):
    state = 0x1FFF
    for _ in range(advance):
        state = gbb.shift_register(state, gbb.XB_TAPS, 13)
    return state


def channel_plan(channel, epoch_word, rng, last_increment=False, fast_rate=None, fit_start=FIT_START,
                 epoch_block=EPOCH_BLOCK, rate=None, signal=None):
    """Truth and initial NCO values of one channel."""
    prn, doppler_l1, cn0_l1, cn0_l5 = SATELLITES[channel % 8]
    if channel < 8:
        carrier, chip_rate, cn0 = L1_CARRIER, L1_CHIP_RATE, cn0_l1
        s1, s2 = G2_TAPS[prn]
        setting = ((s1 - 1) << 4) | (s2 - 1)
        code_error = rng.uniform(-0.08, 0.08)
    else:
        carrier, chip_rate, cn0 = L5_CARRIER, L5_CHIP_RATE, cn0_l5
        setting = xb_state(XB_ADVANCE[prn])
        code_error = rng.uniform(-0.15, 0.15)

    # Case overrides come after the draws, so the rest of the stream stays as it was
    if signal:
        cn0 = signal.get("cn0", cn0)
        code_error = signal.get("code_offset", code_error)

    doppler = doppler_l1 * carrier / L1_CARRIER
    length = gbb.band_length(channel)

    # Initial NCO with a few hertz and a fraction of a chip of error
    doppler_estimate = doppler + rng.uniform(-6.0, 6.0)
    carr_freq = round(doppler_estimate / FS * 2**32)
    code_rate = round(chip_rate * (1 + doppler_estimate / carrier) / FS * 2**32)
    if fast_rate is not None:
        code_rate = fast_rate
    truth_rate = chip_rate * (1 + doppler / carrier) / FS
    if rate is not None:
        code_rate = rate
        truth_rate = rate / 2**32

    # Some epochs fall between samples 7 and 8 of a word, so that the word boundary itself is tested
    epoch_sample = epoch_block * gbb.BLOCK_SAMPLES + 8 * epoch_word + (7.5 if last_increment else 4)
    nco_code = round(length * 2**32 - (epoch_sample - S0) * code_rate) % (length << 32)
    nco_phase = int(rng.integers(0, 2**32))

    truth_phase = nco_phase / 2**32 + rng.uniform(-0.08, 0.08)
    return {
        "channel": channel, "prn": prn, "length": length, "setting": setting,
        "doppler": doppler, "cn0": cn0,
        "truth_code": nco_code / 2**32 + code_error,
        "truth_rate": truth_rate,
        "truth_phase": truth_phase,
        "carr_freq": carr_freq, "code_rate": code_rate,
        "nco_code": nco_code, "nco_phase": nco_phase,
        "reflection": REFLECTIONS.get(channel),
        "fast": fast_rate is not None, "fit_start": fit_start,
    }


def truth_at(plan, sample):
    offset = sample - S0
    code = (plan["truth_code"] + offset * plan["truth_rate"]) % plan["length"]
    phase = plan["truth_phase"] + offset * plan["doppler"] / FS
    return code, phase


def synthesize(plans, count, rng):
    """Complex baseband of both bands, quantized to 2-bit sign and magnitude."""
    offset = np.arange(count, dtype=np.float64)
    bands = [np.zeros(count, np.complex128), np.zeros(count, np.complex128)]
    for plan in plans:
        if plan["fast"]:
            continue
        code, _ = gbb.code_for(plan["channel"], plan["setting"])
        values = 1.0 - 2.0 * code.astype(np.float64)
        length = plan["length"]
        amplitude = math.sqrt(2 * 10 ** (plan["cn0"] / 10) / FS)
        code_phase = plan["truth_code"] + offset * plan["truth_rate"]
        carrier = np.exp(2j * np.pi * (plan["truth_phase"] + offset * plan["doppler"] / FS))
        signal = amplitude * values[np.floor(code_phase).astype(np.int64) % length]
        if plan["reflection"]:
            ratio, delay, angle = plan["reflection"]
            delayed = values[np.floor(code_phase - delay).astype(np.int64) % length]
            signal = signal + ratio * amplitude * delayed * np.exp(1j * angle)
        bands[plan["channel"] >= 8] += signal * carrier

    data = np.zeros(count, np.uint8)
    for band, high_shift in ((0, 4), (1, 0)):
        noisy = bands[band] + rng.normal(size=count) + 1j * rng.normal(size=count)
        for part, bit_shift in ((noisy.real, 2), (noisy.imag, 0)):
            code = (part < 0).astype(np.uint8) * 2 + (np.abs(part) > 1.0).astype(np.uint8)
            data |= code << (high_shift + bit_shift)
    return data


def fitst_word(a1, a2, d1, d2):
    return ((a1 & 0xFFFF) << 48) | ((a2 & 0xFFFF) << 32) | ((d1 & 0xFFFF) << 16) | (d2 & 0xFFFF)


def shape_table(kind):
    table = []
    for index in range(512):
        offset = (index - 256) / 128
        if kind == "wave":
            value = 32767 * (1.0 - 4.0 * abs(offset - math.floor(offset + 0.5)))
        else:
            value = 16384 * max(0.0, 1.0 - abs(offset))
        table.append(round(value) & 0xFFFF)
    return table


def setup_writes(plans, shape="triangle"):
    writes = []
    for plan in plans:
        channel = plan["channel"]
        code, states = gbb.code_for(channel, plan["setting"])
        chip = plan["nco_code"] >> 32
        frac = plan["nco_code"] & gbb.MASK32
        carr_freq = plan["carr_freq"] & gbb.MASK32
        words = [
            plan["nco_phase"],
            (frac << 32) | chip,
            gbb.lfsr_word(states, chip, plan["length"]),
            (plan["code_rate"] << 32) | carr_freq,
            (plan["code_rate"] << 32) | carr_freq,
            0,
            plan["setting"],
        ]
        for word, data in enumerate(words):
            writes.append((0, (channel << 4) | word, data))
    for plan in plans:
        writes.append((2, plan["channel"] << 4, fitst_word(*plan["fit_start"])))
        writes.append((3, (plan["channel"] << 4) | 1, 0))
    table = shape_table(shape)
    for index in range(0, 512, 4):
        data = 0
        for lane in range(4):
            data |= table[index + lane] << (16 * lane)
        writes.append((1, index, data))
    return writes


def lock_report(receiver, plans):
    """Code and carrier error of every epoch against the synthetic truth."""
    by_channel = {plan["channel"]: plan for plan in plans}
    rows = []
    for snapshot, fit in zip(receiver.snapshots, receiver.fits):
        plan = by_channel[snapshot["chan"]]
        sample = snapshot["time"][1]
        truth_code, truth_phase = truth_at(plan, sample)
        length = plan["length"]
        nco_code = snapshot["chip"] + snapshot["code_frac"] / 2**32
        code_error = (truth_code - nco_code + length / 2) % length - length / 2
        fitted_error = code_error - fit["d1"] / 2**14
        nco_phase = snapshot["phase"] / 2**32
        carrier_error = (truth_phase - nco_phase + 0.25) % 0.5 - 0.25
        rows.append((snapshot["chan"], snapshot["block"], snapshot["word"], code_error,
                     fitted_error, carrier_error))
    return rows


def write_case(name, root, verbose):
    spec = CASES[name]
    rng = np.random.default_rng(spec["seed"])
    channels = spec["channels"]
    words = spec["epoch_words"]
    fast = spec.get("fast", {})
    starts = spec.get("fit_start", {})
    blocks = spec.get("epoch_blocks", {})
    rates = spec.get("rates", {})
    signals = spec.get("signals", {})
    plans = [channel_plan(ch, words[ch], rng, ch in spec["last_increment"], fast.get(ch), starts.get(ch, FIT_START),
                          blocks.get(ch, EPOCH_BLOCK), rates.get(ch), signals.get(ch))
             for ch in channels]

    count = spec["blocks"] * gbb.BLOCK_SAMPLES
    if_bytes = synthesize(plans, count, rng)

    mask = sum(1 << ch for ch in channels)
    config = gbb.Config(ch_enable=mask, pps_offset=PPS_OFFSET, **spec["config"])
    setup = setup_writes(plans, spec.get("shape", "triangle"))
    receiver = gbb.run(config, setup, if_bytes, S0, taps=TAPS)

    # Loops must hold lock for the whole run
    rows = lock_report(receiver, plans)
    failures = 0
    for chan, block, word, code_error, fitted_error, carrier_error in rows:
        if chan in fast:
            continue
        if verbose:
            print(f"  ch {chan:2d} block {block:3d} word {word:3d}  code {code_error:+.4f} chip"
                  f"  fitted {fitted_error:+.4f} chip  carrier {carrier_error:+.4f} cycle")
        if abs(code_error) > 0.25 or abs(carrier_error) > 0.15:
            failures += 1
    for ch in channels:
        epochs = sum(1 for row in rows if row[0] == ch)
        if epochs < (3 if name == "workload" else 2):
            print(f"{name}: channel {ch} has only {epochs} epochs", file=sys.stderr)
            failures += 1
    blocks = {}
    for row in rows:
        blocks.setdefault(row[1], set()).add(row[0])
    crowded = max(len(chans) for chans in blocks.values())
    if name == "workload" and crowded < 16:
        print(f"{name}: no block holds all 16 epochs", file=sys.stderr)
        failures += 1
    if failures:
        print(f"{name}: {failures} epochs out of lock or case rule broken", file=sys.stderr)
        return False

    folder = root / name
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "counts.hex", "w") as out:
        for value in (len(setup), count, len(receiver.records), S0):
            out.write(f"{value:08x}\n")
    with open(folder / "config.hex", "w") as out:
        out.write(f"{config.word():064x}\n")
    with open(folder / "setup.hex", "w") as out:
        for target, address, data in setup:
            out.write(f"{(target << 76) | (address << 64) | data:020x}\n")
    with open(folder / "if.hex", "w") as out:
        out.write("".join(f"{value:02x}\n" for value in if_bytes))
    with open(folder / "expected.hex", "w") as out:
        for record in receiver.records:
            out.write(record.hex() + "\n")
    write_readme(folder, name, plans, spec, count, receiver, crowded)

    print(f"{name}: {len(setup)} setup writes, {count} samples, {len(receiver.records)} records,"
          f" largest epoch block {crowded} channels")
    return True


def write_reload(root):
    spec = RELOAD
    channel = spec["channel"]
    s1, s2 = G2_TAPS[spec["prn"]]
    setting = ((s1 - 1) << 4) | (s2 - 1)
    _, states = gbb.code_for(channel, setting)
    chip = spec["chip"]
    rate = spec["code_rate"]
    words = [spec["carr_phase"], chip, gbb.lfsr_word(states, chip, gbb.L1_LENGTH), rate << 32, rate << 32, 0,
             setting]
    setup = [(0, (channel << 4) | word, data) for word, data in enumerate(words)]
    setup.append((2, channel << 4, fitst_word(16384, 0, 0, 0)))
    setup.append((3, (channel << 4) | 1, 0))

    count = spec["blocks"] * gbb.BLOCK_SAMPLES
    config = gbb.Config(ch_enable=1 << channel, **spec["config"])
    if_bytes = np.full(count, spec["if_byte"], dtype=np.uint8)
    receiver = gbb.run(config, setup, if_bytes, 0, taps=TAPS)
    records = receiver.records[:spec["records"]]
    if len(records) < spec["records"]:
        print(f"reload: {len(receiver.records)} records in {spec['blocks']} blocks, {spec['records']} needed",
              file=sys.stderr)
        return False

    folder = root / "reload"
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "expected.hex", "w") as out:
        for record in records:
            out.write(record.hex() + "\n")
    lines = [
        "Case reload",
        "===========",
        "",
        "Generated by model/gen_cases.py (make cases). Do not edit by hand.",
        "",
        f"The records that channel {channel} must send after the reload in the testbench's channel test.",
        f"Capture starts again from sample 0 with every if_data byte at 0x{spec['if_byte']:02X}, and the"
        f" channel runs from block 0. The case holds its first {len(records)} records.",
        "",
        "=============== ================================================================",
        "Setting         Value",
        "=============== ================================================================",
    ]
    rows = [
        ("Code", f"PRN {spec['prn']}, G2 taps {s1} and {s2} (CTX word 6 0x{setting:02X})"),
        ("Code rate", f"0x{rate:08X} ({rate / 2**32:.5f} chip per sample)"),
        ("Start", f"chip {chip}, code_frac 0, carrier phase 0x{spec['carr_phase']:08X}, carr_freq 0"),
        ("FITST word 0", "a1 16384, a2 0, d1 0, d2 0"),
        ("SMST word 1", "0, so the smoothing restarts"),
    ]
    rows += list(spec["config"].items())
    rows.append(("Other gains", 0))
    lines += [f"{field:<15} {value}" for field, value in rows]
    lines += [
        "=============== ================================================================",
        "",
        "The fit does no iteration, so SHAPE is not needed. The late tap's sums reach the",
        "records through the DLL, which sets the code rate of the next block.",
        "",
    ]
    (folder / "README.rst").write_text("\n".join(lines))
    print(f"reload: {len(records)} records of channel {channel}, first epoch at sample"
          f" {receiver.snapshots[0]['time'][1]}")
    return True


def write_readme(folder, name, plans, spec, count, receiver, crowded):
    lines = [
        f"Case {name}",
        "=" * (5 + len(name)),
        "",
        "Generated by model/gen_cases.py (make cases). Do not edit by hand.",
        "",
        f"The case runs {len(plans)} channels for {count} samples ({count / FS * 1e3:.2f} ms) from"
        f" sample {S0}, with TAPS = {TAPS}, and expects {len(receiver.records)} records."
        f" At most {crowded} channels have their epoch in one block.",
        "",
        "Satellites and the channels that track them:",
        "",
        "======= ===== ============ ======== ================================",
        "Channel PRN   Doppler (Hz) C/N0     Reflection",
        "======= ===== ============ ======== ================================",
    ]
    for plan in plans:
        reflection = plan["reflection"]
        if reflection:
            text = f"{reflection[0]:.2f} at {reflection[1]:.2f} chip, {reflection[2]:+.2f} rad"
        else:
            text = "none"
        lines.append(f"{plan['channel']:<7d} {plan['prn']:<5d} {plan['doppler']:<12.1f}"
                     f" {plan['cn0']:<8.1f} {text}")
    lines += ["======= ===== ============ ======== ================================", ""]
    for channel, rate in spec.get("fast", {}).items():
        lines += [f"Channel {channel} has no signal. It runs on noise at code rate 0x{rate:08X}"
                  f" ({rate / 2**32:.5f} chip per sample).", ""]
    if spec.get("shape") == "wave":
        lines += ["The shape table holds a full-scale triangle wave in place of the triangle: 32,767 at"
                  " entries 0, 128, 256 and 384 and -32,767 at entries 64, 192, 320 and 448.", ""]
    starts = spec.get("fit_start", {})
    if starts:
        lines += ["FITST word 0 at the start, {a1, a2, d1, d2}:", ""]
        for plan in plans:
            start = plan["fit_start"]
            lines.append(f"* channel {plan['channel']}: {start[0]}, {start[1]}, {start[2]}, {start[3]}")
        lines.append("")
    lines += [
        "Configuration used while running:",
        "",
        "=========== =====",
        "Field       Value",
        "=========== =====",
    ]
    for field, value in spec["config"].items():
        lines.append(f"{field:<11} {value}")
    lines += [f"{'pps_offset':<11} {PPS_OFFSET}", "=========== =====", ""]
    late = spec["last_increment"]
    if late:
        subject = f"channel {late[0]}" if len(late) == 1 else "channels " + ", ".join(map(str, late))
        lines += [f"The first epoch of {subject} falls between samples 7 and 8 of a word, so the epoch"
                  " word is the one whose last code-phase increment wraps.", ""]
    for channel, rate in spec.get("rates", {}).items():
        block = spec["epoch_blocks"][channel]
        period = (gbb.band_length(channel) << 32) / rate / gbb.BLOCK_SAMPLES
        lines += [f"Channel {channel} runs at code rate 0x{rate:08X} ({rate / 2**32:.5f} chip per sample),"
                  f" and the signal follows it. Its epochs come every {period:g} blocks, the first in word"
                  f" {spec['epoch_words'][channel]} of block {block}.", ""]
    for channel, signal in spec.get("signals", {}).items():
        if "code_offset" in signal:
            lines += [f"The code phase of channel {channel}'s signal is {signal['code_offset']:.2f} chip above"
                      f" that of its code NCO.", ""]
    lines += [
        "L1 channels use the G2 taps of their PRN. The L5 channels use XB initial states",
        "derived by advancing XB from all ones by the I5 code advance of the PRN.",
        "Noise has unit variance per component and the 2-bit quantizer threshold is 1.0.",
        "",
    ]
    (folder / "README.rst").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES) + ["reload"])
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    ok = all([write_reload(args.out) if name == "reload" else write_case(name, args.out, args.verbose)
              for name in args.cases])
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
