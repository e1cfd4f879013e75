#!/usr/bin/env python3
# kaifeng-tfm case generator

import argparse
import math
import os
import sys
import tempfile

import tfm_model as model

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(REPOSITORY, "tests", "cases")
SUFFIXES = ("profile", "elements", "settings", "delays")

# Coordinates are in 1/128 mm
UNITS_PER_MM = 128

# Wedge, array and part
FS_MHZ = 100.0
WEDGE_VELOCITY = 2.33
PART_VELOCITY = 3.23
WEDGE_ANGLE = 36.0
PITCH = 0.6
ARRAY_SIZE = 64
FIRST_ELEMENT = (-2.0, -6.0)

# Pipe wall of 300 mm radius with a weld cap, seen from above
PROFILE_START = -8.0
PROFILE_LENGTH = 60.0
PIPE_RADIUS = 300.0
PIPE_CENTRE = 22.0
CAP_HEIGHT = 1.5
CAP_CENTRE = 44.0
CAP_WIDTH = 4.0

# Flat interface for the profile reload
RELOAD_DEPTH = 2.0


def units(mm):
    return round(mm * UNITS_PER_MM)


# Geometry

def pipe_with_cap(x):
    """Return the depth and slope of the interface at x (mm)."""
    u = x - PIPE_CENTRE
    root = math.sqrt(PIPE_RADIUS ** 2 - u * u)
    v = x - CAP_CENTRE
    bump = CAP_HEIGHT * math.exp(-0.5 * (v / CAP_WIDTH) ** 2)
    depth = PIPE_RADIUS - root - bump
    slope = u / root + bump * v / CAP_WIDTH ** 2
    return depth, slope


def flat(depth):
    return lambda x: (depth, 0.0)


def profile_beats(surface, start=PROFILE_START, length=PROFILE_LENGTH):
    """Sample a surface at 256 points of increasing x, tangents in Q1.14."""
    beats = []
    for i in range(model.PROFILE_SAMPLES):
        x = start + length * i / (model.PROFILE_SAMPLES - 1)
        z, slope = surface(x)
        norm = math.hypot(1.0, slope)
        beats.append(model.encode_beat(units(x), units(z),
                                       round(16384 / norm), round(16384 * slope / norm)))
    return beats


def array_elements(order=range(ARRAY_SIZE)):
    """Place the tilted linear array, first element lowest."""
    angle = math.radians(WEDGE_ANGLE)
    words = []
    for e in order:
        x = FIRST_ELEMENT[0] + e * PITCH * math.cos(angle)
        z = FIRST_ELEMENT[1] - e * PITCH * math.sin(angle)
        words.append(model.encode_pair(units(x), units(z)))
    return words


def settings(origin, step, nx, nz, ne, wedge, part):
    (x0, z0), (dx, dz) = origin, step
    return model.encode_settings(units(x0), units(z0), units(dx), units(dz), nx, nz, ne,
                                 wedge[0], wedge[1], part[0], part[1])


# Cases

def build_cases():
    wedge = model.slowness(WEDGE_VELOCITY, FS_MHZ)
    part = model.slowness(PART_VELOCITY, FS_MHZ)
    curved = profile_beats(pipe_with_cap)
    array = array_elements()

    # Put elements 24 to 39 first for the 16-element cases
    centre_first = list(range(24, 40)) + list(range(0, 24)) + list(range(40, ARRAY_SIZE))
    centre = array_elements(centre_first)

    small = settings((35.0, 6.0), (2.0, 4.0), 4, 2, 16, wedge, part)
    cases = [
        ("workload", settings((36.0, 8.0), (0.5, 0.5), 16, 16, 64, wedge, part), array, curved),
        ("small", small, centre, curved),
        ("grid1", settings((40.0, 12.0), (0.0, 0.0), 1, 1, 64, wedge, part), array, curved),
        ("grid17", settings((36.0, 10.0), (0.5, 0.0), 17, 1, 64, wedge, part), array, curved),
        ("odd", settings((37.0, 9.0), (2.0, 0.0), 3, 1, 5, wedge, part), array, curved),
        ends_case(),
        ("reload", small, centre, profile_beats(flat(RELOAD_DEPTH))),
        ties_case(),
        long_case(),
    ]
    return cases


def ends_case():
    """Pairs beyond both ends of a flat profile, long legs and slow media.

    The profile spans -32 mm to 31.75 mm at depth 0. Elements left of it
    with pixels left of it never see a negative residual, pairs right of it
    always do, and the far elements give legs long enough to saturate at a
    slowness of almost one sample per unit."""
    beats = profile_beats(flat(0.0), start=-32.0, length=63.75)
    positions = [(-60, -10), (-20, -20), (0, -5), (10, -40),
                 (25, -15), (60, -10), (-150, -150), (150, -150)]
    words = [model.encode_pair(units(x), units(z)) for x, z in positions]
    words += [0] * (ARRAY_SIZE - len(words))
    slow = (0xFFFF, model.square(0xFFFF))
    return ("ends", settings((-100.0, 60.0), (65.0, 0.0), 4, 1, 8, slow, slow), words, beats)


def ties_case():
    """Exact ties of left and right in the first probe, slownesses near one.

    Each pixel is mirrored through sample 128 (x = 0) at full and half
    distance to give elements in line with it, so with s1 = s2 those pairs
    tie, with both projections positive right of the centre and negative
    left of it. Samples 127 and 129 lie 1 mm and 32 mm from sample 128, so
    the sign of a tie changes the delay."""
    beats = []
    for i in range(model.PROFILE_SAMPLES):
        x = (i - 128) * 128 if i <= 128 else 4096 + (i - 129) * 200
        beats.append(model.encode_beat(x, 0, 16384, 0))
    x0, dx, z0, dz, nx, nz = -14016, 4672, 4000, 4000, 7, 2
    pixels = [(x0 + ix * dx, z0 + iz * dz) for iz in range(nz) for ix in range(nx)]
    positions = [(-x, -z) for x, z in pixels] + [(-x // 2, -z // 2) for x, z in pixels]
    words = [model.encode_pair(x, z) for x, z in positions]
    words += [0] * (ARRAY_SIZE - len(words))
    slow = (60200, model.square(60200))
    settings_words = model.encode_settings(x0, z0, dx, dz, nx, nz, len(positions),
                                           slow[0], slow[1], slow[0], slow[1])
    return ("ties", settings_words, words, beats)


def long_case():
    """Legs of about 40,000 units, so that at2 * blen2 and bt2 * alen2 come
    near 2^45, with slownesses low enough that no delay saturates."""
    radius = 300.0

    def arc(x):
        root = math.sqrt(radius ** 2 - x * x)
        return radius - root, x / root

    beats = profile_beats(arc, start=-128.0, length=255.0)
    positions = [(x, z) for x in (-32760, -24000, 24000, 32760)
                 for z in (-8000, -16000, -24000, -32000)]
    words = [model.encode_pair(x, z) for x, z in positions]
    words += [0] * (ARRAY_SIZE - len(words))
    wedge = (23000, model.square(23000))
    part = (24000, model.square(24000))
    settings_words = model.encode_settings(-32000, 16000, 16000, 16000, 5, 2, len(positions),
                                           wedge[0], wedge[1], part[0], part[1])
    return ("long", settings_words, words, beats)


def probe_summary(settings_words, element_words, beats):
    """Count what a frame exercises in the residual loop.

    A tie is a probe with both projections of one sign and left == right. It
    decides the delay when flipping its sign alone changes the delay."""
    parameters = model.decode_settings(settings_words)
    elements = [model.decode_element(w) for w in element_words]
    profile = model.decode_profile(beats)
    s1sq, s2sq = parameters["s1sq"], parameters["s2sq"]
    summary = {"s1sq": s1sq, "s2sq": s2sq, "at2_blen2": 0, "bt2_alen2": 0, "both_negative": 0,
               "ties_nonnegative": 0, "ties_negative": 0, "deciding_ties": 0, "saturated": 0}
    for _, pixel, element in model.frame_pairs(parameters, elements):
        _, legs, probes = model.bisect(profile, element, pixel, s1sq, s2sq)
        delay = model.finish(legs, parameters["s1"], parameters["s2"])
        summary["saturated"] += delay == model.DELAY_MAX
        for k, (_, result) in enumerate(probes):
            summary["at2_blen2"] = max(summary["at2_blen2"], result["at2"] * result["blen2"])
            summary["bt2_alen2"] = max(summary["bt2_alen2"], result["bt2"] * result["alen2"])
            negative_pair = result["at"] < 0 and result["bt"] < 0
            summary["both_negative"] += negative_pair
            if (result["at"] < 0) != (result["bt"] < 0) or result["left"] != result["right"]:
                continue
            summary["ties_negative" if negative_pair else "ties_nonnegative"] += 1
            if flipped_delay(profile, element, pixel, parameters, k) != delay:
                summary["deciding_ties"] += 1
    return summary


def flipped_delay(profile, element, pixel, parameters, flipped):
    """Return the delay with the sign of one probe inverted."""
    lo = 0
    for k in range(8):
        mid = lo + (128 >> k)
        result = model.probe(profile[mid], element, pixel, parameters["s1sq"], parameters["s2sq"])
        if result["negative"] != (k == flipped):
            lo = mid
    legs = (result["ax"], result["az"], result["bx"], result["bz"])
    return model.finish(legs, parameters["s1"], parameters["s2"])


def coverage_problems(name, summary):
    """List what a case fails to exercise of what it was written for."""
    problems = []
    if name in ("ties", "long"):
        # Keep radix-4 digits that select 0 or 2x, where a single select bit can hide
        if (summary["s1sq"] >> 9) & 7 not in (0, 3, 4, 7):
            problems.append(f"s1sq {summary['s1sq']} has a digit of +-1 at bits 11:9")
        if (summary["s2sq"] >> 11) & 7 not in (3, 4):
            problems.append(f"s2sq {summary['s2sq']} has no digit of +-2 at bits 13:11")
        if summary["saturated"]:
            problems.append(f"{summary['saturated']} saturated delays")
    if name == "ties":
        if summary["s1sq"] < 0xC000:
            problems.append(f"s1sq {summary['s1sq']} is below 0xC000")
        for key in ("ties_nonnegative", "ties_negative"):
            if summary[key] < 16:
                problems.append(f"only {summary[key]} {key.replace('_', ' ')}")
        if summary["deciding_ties"] < 16:
            problems.append(f"only {summary['deciding_ties']} ties decide a delay")
    if name == "long":
        for key in ("at2_blen2", "bt2_alen2"):
            if summary[key] < 1 << 44:
                problems.append(f"{key} reaches only {summary[key]}, below 2^44")
        if summary["both_negative"] < 100:
            problems.append(f"only {summary['both_negative']} probes with both projections negative")
    return problems


def print_summary(name, summary):
    print(f"  {name}: s1sq {summary['s1sq']}, s2sq {summary['s2sq']}, "
          f"max at2*blen2 {summary['at2_blen2']} (2^{math.log2(max(summary['at2_blen2'], 1)):.2f}), "
          f"max bt2*alen2 {summary['bt2_alen2']} (2^{math.log2(max(summary['bt2_alen2'], 1)):.2f})")
    print(f"  {name}: {summary['both_negative']} probes with both projections negative, "
          f"ties {summary['ties_nonnegative']} non-negative and {summary['ties_negative']} negative, "
          f"{summary['deciding_ties']} deciding a delay, {summary['saturated']} saturated delays")


def classify(settings_words, element_words, beats):
    """Name each delay of a frame: left end, right end, saturated or ordinary."""
    parameters = model.decode_settings(settings_words)
    elements = [model.decode_element(w) for w in element_words]
    profile = model.decode_profile(beats)
    names = []
    for d, pixel, element in model.frame_pairs(parameters, elements):
        m8, legs, probes = model.bisect(profile, element, pixel,
                                        parameters["s1sq"], parameters["s2sq"])
        delay = model.finish(legs, parameters["s1"], parameters["s2"])
        signs = [p["negative"] for _, p in probes]
        if not any(signs):
            name = "left end"
        elif all(signs):
            name = "right end"
        else:
            name = "ordinary"
        if delay == model.DELAY_MAX:
            name += ", saturated"
        names.append((d, pixel, element, m8, delay, name))
    return names


# Files

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, name, settings_words, element_words, beats, quiet=False):
    delays = model.frame(settings_words, element_words, beats)
    base = os.path.join(folder, name)
    write_lines(base + ".profile.hex", beats, 16)
    write_lines(base + ".elements.hex", element_words, 8)
    write_lines(base + ".settings.hex", settings_words, 8)
    write_lines(base + ".delays.hex", delays, 4)
    if not quiet:
        print(f"wrote {os.path.relpath(base, os.getcwd())}.{{{','.join(SUFFIXES)}}}.hex: "
              f"{len(delays)} delays in {len(model.tile_beats(delays))} tile(s)")
    return delays


def generate(folder, quiet=False):
    os.makedirs(folder, exist_ok=True)
    written = []
    for name, settings_words, element_words, beats in build_cases():
        write_case(folder, name, settings_words, element_words, beats, quiet)
        written += [f"{name}.{suffix}.hex" for suffix in SUFFIXES]
        if name == "ends" and not quiet:
            for d, pixel, element, m8, delay, kind in classify(settings_words, element_words, beats):
                print(f"  ends d={d:2d} pixel={pixel} element={element} m8={m8} "
                      f"delay={delay}: {kind}")
        if name in ("ties", "long") and not quiet:
            print_summary(name, probe_summary(settings_words, element_words, beats))
    return written


def check(folder):
    """Regenerate into a temporary folder and compare with the given one."""
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        print(f"regenerating into {scratch}")
        for name in generate(scratch, quiet=True):
            fresh = os.path.join(scratch, name)
            kept = os.path.join(folder, name)
            if not os.path.exists(kept):
                print(f"MISSING {kept}")
                failures += 1
                continue
            with open(fresh, "rb") as a, open(kept, "rb") as b:
                if a.read() != b.read():
                    print(f"DIFFERS {kept}")
                    failures += 1
                    continue
            print(f"same    {kept}")
    print(f"check: {failures} file(s) differ" if failures else "check: all case files match")

    # Confirm that the loop cases still reach what they were written for
    shortfalls = 0
    for name, settings_words, element_words, beats in build_cases():
        if name not in ("ties", "long"):
            continue
        summary = probe_summary(settings_words, element_words, beats)
        print_summary(name, summary)
        for problem in coverage_problems(name, summary):
            print(f"SHORT   {name}: {problem}")
            shortfalls += 1
    if shortfalls:
        print(f"check: {shortfalls} coverage shortfall(s)")
    else:
        print("check: coverage of ties and long reached")
    return 1 if failures or shortfalls else 0


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--dir", default=CASES, help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.dir)
    generate(arguments.dir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
