#!/usr/bin/env python3
"""Vectors for the rxdsp_lane unit bench (tests/unit/rxdsp_lane_tb.sv).

Usage: python3 tests/unit/lane_vectors.py OUTDIR [--seed N] [--random N]

Writes into OUTDIR, for $readmemh:
  meta.hex     number of passes, number of expected dumps
  passes.hex   six words per pass: gap (bus cycles without valid before the
               pass), active, channel, harmonic - 1, job, freq
  samples.hex  512 words of 70 bits per pass, the read bus {comb, b2, a2, b1, a1}
  expect.hex   six 64-bit words per dump of an active pass, in order:
               channel, job, DI (24 bits), DQ (24 bits), and the exact sums
               I + 2^14 and Q + 2^14 (38 bits), which the lane's accumulators
               must hold at the dump
  qs.hex       the quarter table QS[0..256], for the bench's check of every
               table read

The expected dumps come from the short reference below, written from the
implementation plan (section "NCO and correlation"), and are checked against the project's
model (model/rxdsp_model.py, correlate) as well: the script stops if the two
ever disagree.
"""

import math
import os
import random
import sys

RECORD = 512
CHANNELS = 5
SMIN, SMAX = -8192, 8191

# ---------------------------------------------------------------------------
# Reference, from the plan


def quarter_table():
    return [math.floor(32767 * math.sin(2 * math.pi * m / 1024) + 0.5) for m in range(257)]


QS = quarter_table()


def cos_nsin(j):
    """COS[j] and -SIN[j] for a ten-bit index."""
    q, m = j >> 8, j & 0xFF
    cos = (QS[256 - m], -QS[m], -QS[256 - m], QS[m])[q]
    sin = (QS[m], QS[256 - m], -QS[m], -QS[256 - m])[q]
    return cos, -sin


def lane_sums(x, freq, k):
    step = (k * freq) & 0xFFFFFFFF
    i_sum = q_sum = 0
    for n, xn in enumerate(x):
        j = ((n * step) & 0xFFFFFFFF) >> 22
        c, ns = cos_nsin(j)
        i_sum += xn * c
        q_sum += xn * ns
    assert -(1 << 37) <= i_sum + (1 << 14) < (1 << 37)
    assert -(1 << 37) <= q_sum + (1 << 14) < (1 << 37)
    return i_sum, q_sum


def load_model():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
    sys.path.insert(0, os.path.join(root, "model"))
    sys.dont_write_bytecode = True   # leave no cache in model/
    try:
        import rxdsp_model  # noqa: E402
    except Exception as err:  # numpy missing, or no model yet
        print(f"lane_vectors: model not used ({err})", file=sys.stderr)
        return None
    return rxdsp_model


# ---------------------------------------------------------------------------
# Passes


def tone(rng, cycles_per_record, amplitude, phase=None):
    phase = rng.random() * 2 * math.pi if phase is None else phase
    return [max(SMIN, min(SMAX, round(amplitude * math.cos(2 * math.pi * cycles_per_record * n / RECORD + phase))))
            for n in range(RECORD)]


def noise(rng, lo=SMIN, hi=SMAX):
    return [rng.randint(lo, hi) for _ in range(RECORD)]


def make_passes(rng, random_count):
    """A list of dicts: gap, active, channel, hm1, job, freq, bus (5 lists)."""
    passes = []

    def add(gap, active, channel, k, job, freq, lane=None):
        bus = [noise(rng) for _ in range(CHANNELS)]
        if lane is not None:
            bus[channel] = lane
        passes.append(dict(gap=gap, active=int(active), channel=channel, hm1=k - 1,
                           job=job, freq=freq & 0xFFFFFFFF, bus=bus))

    bin_freq = 20 << 23            # 20 cycles per 512 samples: an exact bin
    # a gap, then an exact-bin tone at full scale (about 2^21 out)
    add(10, True, 0, 1, 0, bin_freq, tone(rng, 20, 8191))
    # back to back: harmonic 8 of a random word on the comb channel
    add(0, True, 4, 8, 1, rng.getrandbits(32))
    # back to back: an inactive pass (no dump) ...
    add(0, False, 2, 3, 0, rng.getrandbits(32))
    # ... and an active one right behind it
    add(0, True, 3, 5, 0, rng.getrandbits(32))
    # extremes: freq 0, all -8192 (I = -(2^37 - 2^22)), then all +8191
    add(37, True, 1, 3, 1, 0, [SMIN] * RECORD)
    add(0, True, 2, 2, 0, 0, [SMAX] * RECORD)
    # worst case with a turning table: x follows the sign of COS
    f = rng.getrandbits(32)
    step = f * 7 & 0xFFFFFFFF
    x = [SMAX if cos_nsin(((n * step) & 0xFFFFFFFF) >> 22)[0] >= 0 else SMIN for n in range(RECORD)]
    add(1, True, 0, 7, 1, f, x)
    # rounding ties on I: freq 0, sum of x = -16384 and +16384 (I / 2^15 = -16383.5, 16383.5)
    add(2, True, 4, 1, 0, 0, [-32] * RECORD)
    add(3, True, 3, 4, 1, 0, [32] * RECORD)
    # rounding tie on Q: a quarter turn per sample puts SIN = 32767 on n = 1 mod 4
    x = [(-128 if n % 4 == 1 else 0) for n in range(RECORD)]
    add(4, True, 2, 1, 0, 1 << 30, x)
    # gaps of 5, 6 and 7 cycles: the next pass opens the gate around the end of
    # the previous pass's drain
    for gap, ch in ((5, 1), (6, 2), (7, 0)):
        add(gap, True, ch, rng.randint(1, 8), rng.getrandbits(1), rng.getrandbits(32))
    # inactive after a gap, then active after a gap
    add(20, False, 1, 2, 1, rng.getrandbits(32))
    add(600, False, 4, 6, 0, rng.getrandbits(32))
    add(9, True, 1, 6, 1, rng.getrandbits(32), tone(rng, 60, 5000))
    # half-scale noise and frequency words near the ends of the range
    add(0, True, 0, 8, 0, 0xFFFFFFFF, noise(rng, -4096, 4095))
    add(0, True, 4, 1, 1, 0x80000000, noise(rng))
    add(0, True, 3, 2, 0, 0x7FFFFFFF, noise(rng))
    # table sweeps: step 2^22 reads j = 0 .. 511, step -2^22 reads j = 0 and
    # 1023 .. 513, step 2^23 reads j = 512 at n = 256
    add(0, True, 1, 1, 0, 1 << 22)
    add(2, True, 2, 1, 1, (1 << 32) - (1 << 22))
    add(0, True, 3, 2, 0, 1 << 22)
    # random passes
    for _ in range(random_count):
        gap = rng.choice([0, 0, 0, 1, 2, 3, 4, 5, 6, rng.randint(7, 40)])
        active = rng.random() < 0.8
        channel = rng.randint(0, CHANNELS - 1)
        k = rng.randint(1, 8)
        kind = rng.random()
        lane = None
        if kind < 0.3:
            lane = tone(rng, rng.uniform(0, 256), rng.randint(1, 8191))
        elif kind < 0.4:
            lane = [rng.choice([SMIN, SMAX]) for _ in range(RECORD)]
        add(gap, active, channel, k, rng.getrandbits(1), rng.getrandbits(32), lane)
    return passes


def main(argv):
    if not argv or argv[0].startswith("-"):
        print(__doc__, file=sys.stderr)
        return 2
    outdir = argv[0]
    seed, random_count = 1, 40
    args = argv[1:]
    while args:
        opt = args.pop(0)
        if opt == "--seed":
            seed = int(args.pop(0))
        elif opt == "--random":
            random_count = int(args.pop(0))
        else:
            print(f"unknown option {opt}", file=sys.stderr)
            return 2
    rng = random.Random(seed)
    model = load_model()
    passes = make_passes(rng, random_count)

    expect = []
    for p in passes:
        for c in range(CHANNELS):
            assert len(p["bus"][c]) == RECORD and all(SMIN <= v <= SMAX for v in p["bus"][c])
        if not p["active"]:
            continue
        x = p["bus"][p["channel"]]
        i_sum, q_sum = lane_sums(x, p["freq"], p["hm1"] + 1)
        di, dq = (i_sum + (1 << 14)) >> 15, (q_sum + (1 << 14)) >> 15
        assert -(1 << 23) <= di < (1 << 23) and -(1 << 23) <= dq < (1 << 23)
        if model is not None:
            mi, mq = model.correlate(x, p["freq"], p["hm1"] + 1)
            if (mi, mq) != (di, dq):
                raise SystemExit(f"reference and model disagree: {(di, dq)} against {(mi, mq)}")
        expect.append((p["channel"], p["job"], di, dq, i_sum + (1 << 14), q_sum + (1 << 14)))

    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "meta.hex"), "w") as f:
        f.write(f"{len(passes):08x}\n{len(expect):08x}\n")
    with open(os.path.join(outdir, "passes.hex"), "w") as f:
        for p in passes:
            for key in ("gap", "active", "channel", "hm1", "job", "freq"):
                f.write(f"{p[key]:08x}\n")
    with open(os.path.join(outdir, "samples.hex"), "w") as f:
        for p in passes:
            for n in range(RECORD):
                word = 0
                for c in range(CHANNELS):
                    word |= (p["bus"][c][n] & 0x3FFF) << (14 * c)
                f.write(f"{word:018x}\n")
    with open(os.path.join(outdir, "expect.hex"), "w") as f:
        mask = (1 << 64) - 1
        for channel, job, di, dq, acc_i, acc_q in expect:
            for word in (channel, job, di & 0xFFFFFF, dq & 0xFFFFFF, acc_i & mask, acc_q & mask):
                f.write(f"{word:016x}\n")
    with open(os.path.join(outdir, "qs.hex"), "w") as f:
        for q in QS:
            f.write(f"{q:04x}\n")
    print(f"lane_vectors: {len(passes)} passes, {len(expect)} dumps, seed {seed}, "
          f"model {'checked' if model else 'not used'} -> {outdir}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
