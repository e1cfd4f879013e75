#!/usr/bin/env python3
# kaifeng-tfm delay accuracy

import argparse
import os
import sys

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


def main():
    parser = argparse.ArgumentParser(description="Print the delay accuracy of test cases.")
    parser.add_argument("cases", nargs="*", default=["workload"])
    parser.add_argument("--dir", default=CASES, help="case folder (default tests/cases)")
    arguments = parser.parse_args()
    failures = sum(report(arguments.dir, name) for name in arguments.cases)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
