# kaifeng-tfm reference model

import math

import numpy as np

TILE_DELAYS = 1024
PROFILE_SAMPLES = 256
DELAY_MAX = 32767


# Integer helpers

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed_field(word, lsb, bits=16):
    value = (word >> lsb) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


# Register and beat decoding

def decode_profile(beats):
    """Return (x, z, tx, tz) tuples from 64-bit prof_data beats."""
    return [(signed_field(b, 0), signed_field(b, 16), signed_field(b, 32), signed_field(b, 48))
            for b in beats]


def decode_element(word):
    return signed_field(word, 0), signed_field(word, 16)


def decode_settings(words):
    """Decode GRID_ORIGIN, GRID_STEP, GRID_SIZE, ELEMENTS, WEDGE, PART."""
    origin, step, size, elements, wedge, part = words
    settings = {
        "x0": signed_field(origin, 0), "z0": signed_field(origin, 16),
        "dx": signed_field(step, 0), "dz": signed_field(step, 16),
        "nx": size & 0x1FF, "nz": (size >> 16) & 0x1FF,
        "ne": elements & 0x7F,
        "s1": wedge & 0xFFFF, "s1sq": (wedge >> 16) & 0xFFFF,
        "s2": part & 0xFFFF, "s2sq": (part >> 16) & 0xFFFF,
    }
    if not (1 <= settings["nx"] <= 256 and 1 <= settings["nz"] <= 256):
        raise ValueError("grid size out of range")
    if not 1 <= settings["ne"] <= 64:
        raise ValueError("element count out of range")
    return settings


# Register and beat encoding

def encode_pair(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


def encode_beat(x, z, tx, tz):
    return (x & 0xFFFF) | ((z & 0xFFFF) << 16) | ((tx & 0xFFFF) << 32) | ((tz & 0xFFFF) << 48)


def encode_settings(x0, z0, dx, dz, nx, nz, ne, s1, s1sq, s2, s2sq):
    return [encode_pair(x0, z0), encode_pair(dx, dz), (nx & 0x1FF) | ((nz & 0x1FF) << 16),
            ne & 0x7F, encode_pair(s1, s1sq), encode_pair(s2, s2sq)]


def slowness(velocity_mm_us, fs_mhz=100.0):
    """Return the slowness register value and its square for a velocity."""
    s = round(fs_mhz / velocity_mm_us / 128.0 * 65536)
    if not 0 < s <= 0xFFFF:
        raise ValueError("slowness out of range")
    return s, square(s)


def square(s):
    return min(round(s * s / 65536), 0xFFFF)


# Probe

def probe(sample, element, pixel, s1sq, s2sq):
    """Compute one probe and return every intermediate value."""
    x, z, tx, tz = sample
    ex, ez = element
    px, pz = pixel

    # Take the 16-bit and 12-bit legs
    ax, az = sat(x - ex, 16), sat(z - ez, 16)
    bx, bz = sat(px - x, 16), sat(pz - z, 16)
    ax12, az12 = sat(rnd(ax, 4), 12), sat(rnd(az, 4), 12)
    bx12, bz12 = sat(rnd(bx, 4), 12), sat(rnd(bz, 4), 12)
    tx12, tz12 = sat(rnd(tx, 4), 12), sat(rnd(tz, 4), 12)

    # Project on the tangent and the normal
    at = sat(rnd(ax12 * tx12 + az12 * tz12, 10), 12)
    an = sat(rnd(ax12 * tz12 - az12 * tx12, 10), 12)
    bt = sat(rnd(bx12 * tx12 + bz12 * tz12, 10), 12)
    bn = sat(rnd(bx12 * tz12 - bz12 * tx12, 10), 12)

    # Square and cross-multiply
    at2, an2, bt2, bn2 = at * at, an * an, bt * bt, bn * bn
    alen2, blen2 = at2 + an2, bt2 + bn2
    left = s1sq * at2 * blen2
    right = s2sq * bt2 * alen2

    # Decide the sign of the residual
    if at < 0 and bt >= 0:
        negative = True
    elif at >= 0 and bt < 0:
        negative = False
    elif at >= 0:
        negative = left < right
    else:
        negative = left > right

    return {
        "ax": ax, "az": az, "bx": bx, "bz": bz,
        "ax12": ax12, "az12": az12, "bx12": bx12, "bz12": bz12, "tx12": tx12, "tz12": tz12,
        "at": at, "an": an, "bt": bt, "bn": bn,
        "at2": at2, "an2": an2, "bt2": bt2, "bn2": bn2, "alen2": alen2, "blen2": blen2,
        "left": left, "right": right, "negative": negative,
    }


# Bisection

def bisect(profile, element, pixel, s1sq, s2sq):
    """Run the eight probes and return m8, its 16-bit legs (ax, az, bx, bz)
    and the list of (mid, probe)."""
    lo = 0
    probes = []
    for k in range(8):
        mid = lo + (128 >> k)
        result = probe(profile[mid], element, pixel, s1sq, s2sq)
        probes.append((mid, result))
        if result["negative"]:
            lo = mid
    m8, last = probes[-1]
    return m8, (last["ax"], last["az"], last["bx"], last["bz"]), probes


# Finish

def finish(legs, s1, s2):
    """Return the delay from the last probe's 16-bit legs (ax, az, bx, bz)."""
    ax, az, bx, bz = legs
    asq = ax * ax + az * az
    bsq = bx * bx + bz * bz
    ra = math.isqrt(16 * asq)
    rb = math.isqrt(16 * bsq)
    t = s1 * ra + s2 * rb
    return min(DELAY_MAX, rnd(t, 18))


def pair_delay(profile, element, pixel, settings):
    m8, legs, _ = bisect(profile, element, pixel, settings["s1sq"], settings["s2sq"])
    return finish(legs, settings["s1"], settings["s2"]), m8


# Frame order

def frame_pairs(settings, elements):
    """Yield (d, pixel, element) in delay order."""
    d = 0
    for iz in range(settings["nz"]):
        pz = wrap16(settings["z0"] + iz * settings["dz"])
        for ix in range(settings["nx"]):
            px = wrap16(settings["x0"] + ix * settings["dx"])
            for e in range(settings["ne"]):
                yield d, (px, pz), elements[e]
                d += 1


def frame(settings_words, element_words, profile_beats, with_samples=False):
    """Return the frame's delays in delay order (and each m8 when asked)."""
    settings = decode_settings(settings_words)
    elements = [decode_element(w) for w in element_words]
    profile = decode_profile(profile_beats)
    delays, samples = [], []
    for _, pixel, element in frame_pairs(settings, elements):
        delay, m8 = pair_delay(profile, element, pixel, settings)
        delays.append(delay)
        samples.append(m8)
    return (delays, samples) if with_samples else delays


# Tile stream

def tile_beats(delays):
    """Return the tiles of a frame as lists of 32-bit beats."""
    tiles = []
    for start in range(0, len(delays), TILE_DELAYS):
        chunk = list(delays[start:start + TILE_DELAYS])
        if len(chunk) % 2:
            chunk.append(0)
        tiles.append([(chunk[i] & 0xFFFF) | ((chunk[i + 1] & 0xFFFF) << 16)
                      for i in range(0, len(chunk), 2)])
    return tiles


# Exact travel times

def exact_times(settings_words, element_words, profile_beats, samples):
    """Return, in delay order, the exact minimum travel time over all 256
    samples, the exact time through each pair's last probe sample and the
    sample of the minimum.

    The slownesses are taken as exactly their register values and the
    coordinates as exactly their integer values."""
    settings = decode_settings(settings_words)
    elements = [decode_element(w) for w in element_words]
    profile = np.array(decode_profile(profile_beats), dtype=np.float64)
    s1 = settings["s1"] / 65536.0
    s2 = settings["s2"] / 65536.0

    # List both ends of every pair
    pairs = list(frame_pairs(settings, elements))
    pixels = np.array([pixel for _, pixel, _ in pairs], dtype=np.float64)
    emitters = np.array([element for _, _, element in pairs], dtype=np.float64)

    # Sum both legs for every sample of the profile
    x, z = profile[None, :, 0], profile[None, :, 1]
    wedge = np.hypot(x - emitters[:, 0:1], z - emitters[:, 1:2])
    part = np.hypot(pixels[:, 0:1] - x, pixels[:, 1:2] - z)
    times = s1 * wedge + s2 * part

    rows = np.arange(len(pairs))
    return times.min(axis=1), times[rows, np.asarray(samples)], times.argmin(axis=1)
