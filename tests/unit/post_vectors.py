#!/usr/bin/env python3
"""Vectors for the error-term and phase stage unit benches.

Usage: python3 tests/unit/post_vectors.py OUTDIR [--seed N] [--jobs N] [--points N]

Writes error.hex and phase.hex into OUTDIR for $readmemh. The first word of
each file is the number of jobs, and each job follows as a fixed number of
32-bit words (see write_error and write_phase). The expected values come from
the short reference below, and every one is also compared with the project's
model (model/rxdsp_model.py) when it is there. The script stops at the first
disagreement.
"""

import argparse
import math
import os
import random
import sys

# reference
ANGLES = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 20) + 0.5) for i in range(16)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def term(word):
    return signed(word, 16), signed(word >> 16, 16)


def correct(terms, am, bm):
    """a and b of one port, terms in the order e00, e01, e10, e11."""
    waves = []
    for first, second in ((terms[0], terms[1]), (terms[2], terms[3])):
        real = first[0] * am[0] - first[1] * am[1] + second[0] * bm[0] - second[1] * bm[1]
        imag = first[0] * am[1] + first[1] * am[0] + second[0] * bm[1] + second[1] * bm[0]
        waves.append(tuple(clamp((value + (1 << 12)) >> 13, 24) for value in (real, imag)))
    return waves


def vector_angle(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    big_x, big_y = 4 * x, 4 * y
    for i in range(16):
        if big_y >= 0:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + ANGLES[i]
        else:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - ANGLES[i]
        assert -(1 << 27) <= big_x < (1 << 27) and -(1 << 27) <= big_y < (1 << 27)
        z &= (1 << 20) - 1
    return ((z + 8) >> 4) & 0xFFFF


def rotor(angle, gain):
    x0 = (gain * 39797) >> 16
    if (angle >> 14) in (1, 2):
        big_x, angle = -4 * x0, (angle - (1 << 15)) & 0xFFFF
    else:
        big_x = 4 * x0
    big_y = 0
    z = signed(angle, 16) * 16
    for i in range(16):
        if z >= 0:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - ANGLES[i]
        else:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + ANGLES[i]
        assert -(1 << 19) <= big_x < (1 << 19) and -(1 << 19) <= big_y < (1 << 19)
        z = signed(z, 20)
    return (big_x + 2) >> 2, (big_y + 2) >> 2


def rotate(wave, rotation):
    real = wave[0] * rotation[0] - wave[1] * rotation[1]
    imag = wave[0] * rotation[1] + wave[1] * rotation[0]
    return clamp((real + (1 << 20)) >> 21, 16), clamp((imag + (1 << 20)) >> 21, 16)


def unwrap(previous, wrapped):
    return signed(previous + signed(wrapped - (previous & 0xFFFF), 16), 20)


# cross-check with the project's model
def load_model():
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "model")
    if not os.path.exists(os.path.join(folder, "rxdsp_model.py")):
        return None
    sys.dont_write_bytecode = True
    sys.path.insert(0, folder)
    import rxdsp_model
    return rxdsp_model


MODEL = None
AGREED = {}


def agree(name, mine, theirs):
    if mine != theirs:
        raise SystemExit(f"disagreement with the model in {name}: reference {mine}, model {theirs}")
    AGREED[name] = AGREED.get(name, 0) + 1


# stimulus
EXTREMES_24 = (-(1 << 23), (1 << 23) - 1, 0, 1, -1)
EXTREMES_16 = (-(1 << 15), (1 << 15) - 1, 0, 1 << 13, -(1 << 13))


def wave_value(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice(EXTREMES_24)
    if choice < 0.4:
        return rng.randint(-(1 << 23), (1 << 23) - 1)
    return rng.randint(-(1 << 21), 1 << 21)


def random_wave(rng):
    if rng.random() < 0.05:
        return 0, 0
    return wave_value(rng), wave_value(rng)


def term_word(rng):
    parts = [rng.choice(EXTREMES_16) if rng.random() < 0.15 else rng.randint(-(1 << 15), (1 << 15) - 1)
             for _ in range(2)]
    return ((parts[1] & 0xFFFF) << 16) | (parts[0] & 0xFFFF)


# Complex values on or beside the axes and diagonals, where the quadrant
# handling of both CORDICs decides the result.
def edge_wave(rng):
    size = rng.choice((1, 3, 1000, 1 << 20, (1 << 23) - 1))
    tiny = rng.choice((0, 1, -1))
    return rng.choice(((0, size), (0, -size), (size, tiny), (-size, tiny), (-size, 0), (size, size),
                       (-size, -size), (-size, size), (-(1 << 23), -(1 << 23)), (-(1 << 23), 0),
                       (0, -(1 << 23)), (0, 0)))


FINISHED = 1000

EDGE_ANGLES = (0x0000, 0x0001, 0xFFFF, 0x3FFF, 0x4000, 0x4001, 0x7FFF, 0x8000, 0x8001,
               0xBFFF, 0xC000, 0xC001)


def words24(value):
    return value & 0xFFFFFF


# error-term stage
def write_error(path, rng, count):
    """25 words a job: bank I and Q of channels 0 to 3, terms of port 1 and
    port 2 (e00, e01, e10, e11), corrected I and Q of a1c, b1c, a2c, b2c,
    and the delay of ready after the previous ready (1 is right behind)."""
    words = [count]
    previous_follows = False
    for job in range(count):
        waves = [random_wave(rng) for _ in range(4)]
        terms = [term_word(rng) for _ in range(8)]
        corrected = []
        for port in range(2):
            port_terms = [term(word) for word in terms[4 * port:4 * port + 4]]
            mine = correct(port_terms, waves[2 * port], waves[2 * port + 1])
            if MODEL is not None:
                agree("correct_port", tuple(mine), MODEL.correct_port(
                    port_terms, waves[2 * port], waves[2 * port + 1]))
            corrected.extend(mine)
        follows = job > 0 and not previous_follows and rng.random() < 0.35
        previous_follows = follows
        delay = rng.choice((1, 1, 2, 3, 4, 5)) if follows else rng.randint(20, 30)
        for wave in waves:
            words.extend(words24(value) for value in wave)
        words.extend(terms)
        for wave in corrected:
            words.extend(words24(value) for value in wave)
        words.append(delay)
    with open(path, "w") as out:
        out.write("\n".join(f"{word:08x}" for word in words) + "\n")


# phase stage
def write_phase(path, rng, points):
    """23 words a job: descriptor, phase word, comb I and Q, corrected I and
    Q of a1c, b1c, a2c, b2c, the delay of ready (cycles after the previous
    ready, or FINISHED plus idle cycles after every earlier job has ended),
    the delay of corrected_valid after ready, psi_u, and the four results,
    each as its low 32 bits and then its tag."""
    jobs = []
    for point in range(points):
        harmonics = rng.randint(1, 8) if point % 3 else 8
        grid = rng.randint(0, 31)
        freq_point = rng.randint(0, 15)
        psi = 0
        phi1 = 0
        wrapped_list = []
        for harmonic in range(1, harmonics + 1):
            comb = edge_wave(rng) if rng.random() < 0.25 else random_wave(rng)
            waves = [random_wave(rng) for _ in range(4)]
            if harmonic == 1 and rng.random() < 0.3:
                waves[0] = edge_wave(rng)
            gain = rng.choice((0, 0xFFFF, 1 << 14, rng.randint(0, 0xFFFF), rng.randint(12000, 20000)))
            calibration = rng.randint(0, 0xFFFF)
            comb_angle = vector_angle(*comb)
            if harmonic > 1 and rng.random() < 0.4:
                # aim the rotation angle at a quadrant edge through the calibration
                target = rng.choice(EDGE_ANGLES)
                wanted = (target + harmonic * phi1) & 0xFFFF
                calibration = (comb_angle - wanted) & 0xFFFF
            wrapped = (comb_angle - calibration) & 0xFFFF
            wrapped_list.append(wrapped)
            if harmonic == 1:
                psi = signed(wrapped, 16)
                phi1 = (vector_angle(*waves[0]) + wrapped) & 0xFFFF
            else:
                psi = unwrap(psi, wrapped)
            angle = (wrapped - harmonic * phi1) & 0xFFFF
            rotation = rotor(angle, gain)
            results = [rotate(wave, rotation) for wave in waves]
            if MODEL is not None:
                agree("cordic_arg", comb_angle, MODEL.cordic_arg(*comb))
                agree("cordic_arg", vector_angle(*waves[0]), MODEL.cordic_arg(*waves[0]))
                agree("cordic_rotor", rotation, MODEL.cordic_rotor(angle, gain))
                agree("unwrap", psi, MODEL.unwrap(wrapped_list)[-1])
                for wave, result in zip(waves, results):
                    agree("rotate", result, MODEL.rotate(wave, rotation))
            last = harmonic == harmonics
            descriptor = (point % 8) << 13 | last << 12 | grid << 7 | freq_point << 3 | (harmonic - 1)
            jobs.append(dict(descriptor=descriptor, phase_word=(gain << 16) | calibration, comb=comb,
                             waves=waves, psi=psi, results=results, point=point % 8, harmonic=harmonic))
    words = [len(jobs)]
    previous_follows = True
    for index, job in enumerate(jobs):
        # Two jobs share a pass only for k >= 2, the second right behind the first.
        follows = (job["harmonic"] > 2 and not previous_follows and rng.random() < 0.4)
        previous_follows = follows
        if follows:
            delay = rng.choice((1, 1, 1, 2, 5, 12))
        else:
            delay = FINISHED + rng.choice((0, 0, 3, 40))
        corrected_delay = rng.choice((8, 8, 16, rng.randint(1, 16)))
        words.append(job["descriptor"])
        words.append(job["phase_word"])
        words.extend(words24(value) for value in job["comb"])
        for wave in job["waves"]:
            words.extend(words24(value) for value in wave)
        words.append(delay)
        words.append(corrected_delay)
        words.append(job["psi"] & 0xFFFFF)
        for wave, result in enumerate(job["results"]):
            tag = job["point"] << 5 | wave << 3 | (job["harmonic"] - 1)
            words.append(((result[1] & 0xFFFF) << 16) | (result[0] & 0xFFFF))
            words.append(tag)
            if MODEL is not None:
                agree("pack_result", (tag << 32) | words[-2],
                      MODEL.pack_result(job["point"], wave, job["harmonic"], result))
    with open(path, "w") as out:
        out.write("\n".join(f"{word:08x}" for word in words) + "\n")


def main():
    global MODEL
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=400)
    parser.add_argument("--points", type=int, default=40)
    args = parser.parse_args()
    MODEL = load_model()
    os.makedirs(args.outdir, exist_ok=True)
    rng = random.Random(args.seed)
    write_error(os.path.join(args.outdir, "error.hex"), rng, args.jobs)
    write_phase(os.path.join(args.outdir, "phase.hex"), rng, args.points)
    if MODEL is None:
        print("model/rxdsp_model.py not found: vectors from the reference alone")
    else:
        print("agrees with the model: " + ", ".join(f"{name} {count}" for name, count in sorted(AGREED.items())))


if __name__ == "__main__":
    main()
