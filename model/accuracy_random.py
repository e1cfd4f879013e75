#!/usr/bin/env python3
# kaifeng-tfm delay accuracy over random geometries

import argparse
import math
import sys
from multiprocessing import Pool

import numpy as np

import tfm_model as model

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
    parser = argparse.ArgumentParser(
        description="Compare the delay with the exact minimum over random geometries.")
    parser.add_argument("count", type=int, help="number of geometries, in chunks of 10,000")
    parser.add_argument("--seed", type=int, default=1, help="seed of the geometries (default 1)")
    parser.add_argument("--workers", type=int, default=8, help="processes (default 8)")
    arguments = parser.parse_args()
    return random_report(arguments.count, arguments.seed, arguments.workers)


if __name__ == "__main__":
    sys.exit(main())
