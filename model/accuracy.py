#!/usr/bin/env python3
# kaifeng-tfm delay accuracy

import argparse
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

import tfm_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(folder, name):
    base = os.path.join(folder, name)
    return (read_words(base + ".settings.hex"), read_words(base + ".elements.hex"),
            read_words(base + ".profile.hex"), read_words(base + ".delays.hex"))


def bound_violations(delays, through, s1, s2):
    """Return the indices whose delay breaks the specification's bound.

    Against the exact time through the last probe's sample, a delay is low by
    less than 0.25 (s1 + s2) + 0.5 and high by at most 0.5. Saturated delays
    are skipped. A margin of 1e-9 absorbs the float evaluation."""
    delays = np.asarray(delays, dtype=np.float64)
    error = delays - through
    low = -(0.25 * (s1 + s2) / 65536.0 + 0.5)
    bad = ((error <= low - 1e-9) | (error > 0.5 + 1e-9)) & (delays < model.DELAY_MAX)
    return np.nonzero(bad)[0]


def report(folder, name):
    settings_words, element_words, beats, expected = load_case(folder, name)
    settings = model.decode_settings(settings_words)

    # Run the model and compare with the case file
    print(f"{name}: running the model on {len(expected)} delays")
    delays, samples = model.frame(settings_words, element_words, beats, with_samples=True)
    if delays != expected:
        first = next(i for i, (a, b) in enumerate(zip(delays, expected)) if a != b) \
            if len(delays) == len(expected) else min(len(delays), len(expected))
        print(f"{name}: FAIL case file differs from the model first at d={first}")
        return 1

    # Compare with the exact travel times
    print(f"{name}: computing exact travel times over all 256 samples")
    minimum, through, best = model.exact_times(settings_words, element_words, beats, samples)
    delays = np.array(delays, dtype=np.float64)
    valid = delays < model.DELAY_MAX
    to_minimum = delays[valid] - minimum[valid]
    to_sample = delays[valid] - through[valid]
    distance = np.abs(np.asarray(samples)[valid] - best[valid])

    print(f"{name}: {valid.sum()} delays below saturation, {(~valid).sum()} saturated")
    print(f"{name}: |delay - exact minimum|      largest {np.abs(to_minimum).max():.4f}  "
          f"mean {np.abs(to_minimum).mean():.4f}  signed range "
          f"[{to_minimum.min():.4f}, {to_minimum.max():.4f}] samples")
    print(f"{name}: |delay - exact through m8|   largest {np.abs(to_sample).max():.4f}  "
          f"mean {np.abs(to_sample).mean():.4f}  signed range "
          f"[{to_sample.min():.4f}, {to_sample.max():.4f}] samples")
    print(f"{name}: exact time through m8 above the minimum by at most "
          f"{(through[valid] - minimum[valid]).max():.4f} samples")
    histogram = np.bincount(distance)
    print(f"{name}: samples between m8 and the exact minimum: " +
          ", ".join(f"{d}: {n}" for d, n in enumerate(histogram) if n))

    # Check the bound against the sample's exact time
    violations = bound_violations(delays, through, settings["s1"], settings["s2"])
    low = 0.25 * (settings["s1"] + settings["s2"]) / 65536.0 + 0.5
    if len(violations):
        for d in violations[:10]:
            print(f"{name}: FAIL d={d} delay {int(delays[d])} exact {through[d]:.4f}")
        print(f"{name}: FAIL {len(violations)} delay(s) outside (-{low:.4f}, +0.5]")
        return 1
    print(f"{name}: PASS every delay within (-{low:.4f}, +0.5] of its sample's exact time")
    return 0


# Random geometries within the rules of the number formats
UNITS_PER_MM = 128
CHUNK = 10000
LEG_BINS = (2, 4, 6, 8, 10, 15, 20, 30)
SPACING_MM = (0.05, 0.25)
TILT_DEG = 20.0
CURVATURE_PER_MM = 0.01
ELEMENT_HEIGHT_MM = (2.0, 60.0)
PIXEL_DEPTH_MM = (1.0, 100.0)
WEDGE_VELOCITY = (1.45, 2.75)
PART_VELOCITY = (2.0, 6.4)
END_MARGIN = 3


def random_geometry(rng):
    """Draw a gently curved profile with an element above it and a pixel below it."""
    spacing = rng.uniform(*SPACING_MM)
    tilt = math.tan(math.radians(rng.uniform(-TILT_DEG, TILT_DEG)))
    curvature = rng.uniform(-CURVATURE_PER_MM, CURVATURE_PER_MM)
    x = (np.arange(model.PROFILE_SAMPLES) - 127.5) * spacing
    z = tilt * x + 0.5 * curvature * x * x
    slope = tilt + curvature * x
    norm = np.hypot(1.0, slope)
    profile = list(zip(np.rint(x * UNITS_PER_MM).astype(int).tolist(),
                       np.rint(z * UNITS_PER_MM).astype(int).tolist(),
                       np.rint(16384 / norm).astype(int).tolist(),
                       np.rint(16384 * slope / norm).astype(int).tolist()))

    # Place the element above the surface and the pixel below it
    def surface(position):
        return tilt * position + 0.5 * curvature * position * position

    ex = rng.uniform(x[0], x[-1])
    px = rng.uniform(x[0], x[-1])
    ez = surface(ex) - math.exp(rng.uniform(*np.log(ELEMENT_HEIGHT_MM)))
    pz = surface(px) + math.exp(rng.uniform(*np.log(PIXEL_DEPTH_MM)))
    element = (round(ex * UNITS_PER_MM), round(ez * UNITS_PER_MM))
    pixel = (round(px * UNITS_PER_MM), round(pz * UNITS_PER_MM))

    # Take the slownesses as software writes them
    s1, s1sq = model.slowness(rng.uniform(*WEDGE_VELOCITY))
    s2, s2sq = model.slowness(rng.uniform(*PART_VELOCITY))
    settings = {"s1": s1, "s1sq": s1sq, "s2": s2, "s2sq": s2sq}
    return profile, element, pixel, settings, spacing


def random_chunk(arguments):
    """Return (excess over the exact minimum, shorter leg in mm) of the kept
    geometries of one chunk, and the counts of those left out."""
    seed, chunk = arguments
    rng = np.random.default_rng([seed, chunk])
    excess, legs = [], []
    outside = invalid = 0
    for _ in range(CHUNK):
        profile, element, pixel, settings, _ = random_geometry(rng)
        points = np.array([(x, z) for x, z, _, _ in profile], dtype=np.float64)
        wedge = np.hypot(points[:, 0] - element[0], points[:, 1] - element[1])
        part = np.hypot(pixel[0] - points[:, 0], pixel[1] - points[:, 1])

        # Keep the rules: 16-bit components and legs shorter than 256 mm
        components = np.abs(np.concatenate([points - element, pixel - points]))
        if components.max() > 32767 or max(wedge.max(), part.max()) >= 256 * UNITS_PER_MM:
            outside += 1
            continue

        # Keep pairs whose best sample lies away from the ends
        times = (settings["s1"] * wedge + settings["s2"] * part) / 65536.0
        best = int(times.argmin())
        if best < END_MARGIN or best > model.PROFILE_SAMPLES - 1 - END_MARGIN:
            outside += 1
            continue

        # Run the block's arithmetic and skip delays that converged at an end
        m8, last, probes = model.bisect(profile, element, pixel, settings["s1sq"], settings["s2sq"])
        lo = m8 if probes[-1][1]["negative"] else m8 - 1
        if lo in (0, model.PROFILE_SAMPLES - 1):
            invalid += 1
            continue
        delay = model.finish(last, settings["s1"], settings["s2"])
        excess.append(delay - times[best])
        legs.append(min(wedge[best], part[best]) / UNITS_PER_MM)
    return excess, legs, outside, invalid


def random_report(count, seed, workers):
    chunks = [(seed, chunk) for chunk in range((count + CHUNK - 1) // CHUNK)]
    print(f"random: {len(chunks) * CHUNK} geometries in {len(chunks)} chunks, seed {seed}, {workers} workers")
    excess, legs = [], []
    outside = invalid = 0
    with Pool(workers) as pool:
        for done, result in enumerate(pool.imap(random_chunk, chunks), 1):
            excess += result[0]
            legs += result[1]
            outside += result[2]
            invalid += result[3]
            if done % 10 == 0:
                print(f"random: {done} of {len(chunks)} chunks", flush=True)
    if not excess:
        print("random: FAIL no geometry was kept")
        return 1
    excess = np.array(excess)
    legs = np.array(legs)
    print(f"random: {len(excess)} delays kept, {outside} outside the rules or with the best sample "
          f"within {END_MARGIN} samples of an end, {invalid} marked invalid")
    print("random: shorter leg at least (mm)  delays  largest excess over the exact minimum (samples)")
    for leg in LEG_BINS:
        chosen = legs >= leg
        if chosen.any():
            print(f"random: {leg:8d} {chosen.sum():22d}  {excess[chosen].max():.3f}")
    print(f"random: every kept delay  {len(excess):14d}  {excess.max():.3f}, "
          f"at a shorter leg of {legs[excess.argmax()]:.2f} mm")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Print the delay accuracy of test cases.")
    parser.add_argument("cases", nargs="*", default=["workload"])
    parser.add_argument("--dir", default=CASES, help="case folder (default tests/cases)")
    parser.add_argument("--random", type=int, metavar="COUNT",
                        help="compare COUNT random geometries with the exact minimum instead")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random geometries (default 1)")
    parser.add_argument("--workers", type=int, default=8, help="processes for the random geometries (default 8)")
    arguments = parser.parse_args()
    if arguments.random:
        return random_report(arguments.random, arguments.seed, arguments.workers)
    failures = sum(report(arguments.dir, name) for name in arguments.cases)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
