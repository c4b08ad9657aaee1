"""Brill-TSC variance hold trials"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tsc_model as tm  # noqa: E402
from tracking import table  # noqa: E402

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "runs", "hold_trials.rst")
TRIALS = 1000
SEED = 2026
TONE1 = 16 * 220
TONE2 = 16 * 210
QUIET = 16 * 2
FINGER = 0.7
CONFIG = tm.Config(threshold=16 * 50, var_shift=2, base_shift=4, var_start=16)


def release30_update(m1, m2, base1, var1, base2, var2, config):
    """The node update of release 3.0, one hold for both frequencies, for comparison."""
    threshold = config.threshold
    r1 = m1 - base1
    r2 = m2 - base2
    disturbed1 = var1 >> 10 > var2 >> 8
    disturbed2 = var2 >> 10 > var1 >> 8
    hold = (r1 <= -threshold or disturbed1) and (r2 <= -threshold or disturbed2)
    variances = []
    for residual, variance in ((r1, var1), (r2, var2)):
        step = (((residual * residual) >> 4) - variance + tm.half(config.var_shift)) >> config.var_shift
        variances.append(variance if hold else tm.clamp16(variance + step))
    w = tm.weight(*variances)
    delta = tm.saturate((w * r1 + (256 - w) * r2 + 128) >> 8, 16)
    touch = int(delta <= -threshold)
    bases = [base if touch else tm.clamp16(base + ((residual + tm.half(config.base_shift)) >> config.base_shift))
             for residual, base in ((r1, base1), (r2, base2))]
    return tm.NodeResult(bases[0], variances[0], bases[1], variances[1], delta, touch, w)


RULES = (("release 3.0", release30_update), ("this rule", tm.node_update))


def conducted(rng, level, amplitude):
    """Magnitude of a tone of the given level with an interferer of random amplitude and phase at its frequency."""
    size = rng.uniform(0, amplitude)
    phase = rng.uniform(0, 2 * math.pi)
    return abs(complex(level + size * math.cos(phase), size * math.sin(phase)))


def run(update, frames, rng):
    """Run one node through frames of (tag, M1, M2) with quiet noise on both, from a quiet start."""
    base1, var1, base2, var2 = TONE1, 9, TONE2, 9
    results = []
    for tag, m1, m2 in frames:
        m1 = tm.clamp16(round(m1 + rng.gauss(0, QUIET)))
        m2 = tm.clamp16(round(m2 + rng.gauss(0, QUIET)))
        result = update(m1, m2, base1, var1, base2, var2, CONFIG)
        results.append((tag, result))
        base1, var1, base2, var2 = result.base1, result.var1, result.base2, result.var2
    return results


def noise_after_finger(rng, share):
    frames = [("quiet", TONE1, TONE2)] * 4 + [("finger", FINGER * TONE1, FINGER * TONE2)] * 2
    frames += [("noise", conducted(rng, FINGER * TONE1, share * TONE1), FINGER * TONE2) for _ in range(30)]
    frames += [("steady", FINGER * TONE1 + TONE1 / 2, FINGER * TONE2)] * 8
    frames += [("lift", 1.5 * TONE1, TONE2)] * 8
    return frames


def finger_on_noise(rng, share):
    frames = [("quiet", TONE1, TONE2)] * 4
    frames += [("noise", conducted(rng, TONE1, share * TONE1), TONE2) for _ in range(8)]
    frames += [("finger", conducted(rng, FINGER * TONE1, share * TONE1), FINGER * TONE2) for _ in range(60)]
    frames += [("lift", conducted(rng, TONE1, share * TONE1), TONE2) for _ in range(8)]
    return frames


def noise_alone(rng, share):
    frames = [("quiet", TONE1, TONE2)] * 4
    frames += [("noise", conducted(rng, TONE1, share * TONE1), TONE2) for _ in range(30)]
    return frames + [("quiet", TONE1, TONE2)] * 30


def dip_after_noise(rng, gap):
    frames = [("quiet", TONE1, TONE2)] * 4
    frames += [("noise", TONE1 + 16 * rng.uniform(-120, 120), TONE2) for _ in range(8)]
    frames += [("gap", TONE1, TONE2)] * gap
    return frames + [("dip", TONE1, TONE2 - 16 * 60)] * 48


def noisy_touch(rng, counts):
    noise = 16 * counts
    frames = [("quiet", TONE1 + rng.gauss(0, noise), TONE2) for _ in range(16)]
    frames += [("finger", FINGER * TONE1 + rng.gauss(0, noise), FINGER * TONE2) for _ in range(8)]
    return frames + [("lift", TONE1 + rng.gauss(0, noise), TONE2) for _ in range(16)]


def missed(results, tags, skip):
    frames = [result for tag, result in results if tag in tags][skip:]
    return sum(1 for result in frames if not result.touch), len(frames)


def flagged(results, tags):
    return any(result.touch for tag, result in results if tag in tags)


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def trial_rows(name, generator, measures):
    rows = []
    for label, measure in measures:
        cells = []
        for _, update in RULES:
            rng = random.Random(SEED)
            cells.append(measure([run(update, generator(rng), rng) for _ in range(TRIALS)]))
        rows.append((name, label, *cells))
        print(f"{name}: {label}: " + ", ".join(f"{rule} {cell}" for (rule, _), cell in zip(RULES, cells)))
    return rows


def frames_share(runs, tags, skip):
    counts = [missed(results, tags, skip) for results in runs]
    return f"{100 * sum(c[0] for c in counts) / sum(c[1] for c in counts):.1f}%"


def trials_with(runs, test):
    return f"{sum(1 for results in runs if test(results))}"


def drift(runs):
    worst = max(abs(result.base2 - TONE2) for results in runs for tag, result in results if tag in ("noise", "steady"))
    return f"{worst / 16:.1f} counts"


def settle(runs):
    frames = []
    for results in runs:
        dips = [result.touch for tag, result in results if tag == "dip"]
        frames.append(max([index + 1 for index, touch in enumerate(dips) if touch], default=0))
    return f"{percentile(frames, 0.5)} / {percentile(frames, 0.9)} / {percentile(frames, 0.99)}"


def main():
    after_lift = ("trials flagged after the lift", lambda runs: trials_with(runs, lambda r: flagged(r, ("lift",))))
    rows = []
    for share in (0.5, 1.0):
        measures = [
            ("finger frames not flagged from the third noisy frame",
             lambda runs: frames_share(runs, ("noise", "steady"), 2)),
            ("trials with no flag in the steady frames",
             lambda runs: trials_with(runs, lambda r: not flagged(r, ("steady",)))),
            ("largest move of the f2 baseline under the finger", drift),
            after_lift,
        ]
        rows += trial_rows(f"noise under a finger, up to {share:.1f} of f1",
                           lambda rng: noise_after_finger(rng, share), measures)
        measures = [("finger frames not flagged from the third", lambda runs: frames_share(runs, ("finger",), 2)),
                    after_lift]
        rows += trial_rows(f"finger on noise, up to {share:.1f} of f1", lambda rng: finger_on_noise(rng, share),
                           measures)
        measures = [("trials with any flag", lambda runs: trials_with(runs, lambda r: flagged(r, ("noise", "quiet"))))]
        rows += trial_rows(f"noise alone, up to {share:.1f} of f1", lambda rng: noise_alone(rng, share), measures)
    for counts in (20, 40):
        measures = [("finger frames not flagged", lambda runs: frames_share(runs, ("finger",), 0)),
                    ("trials flagged outside the finger",
                     lambda runs: trials_with(runs, lambda r: flagged(r, ("quiet", "lift"))))]
        rows += trial_rows(f"noisy touch, {counts} counts rms at f1", lambda rng: noisy_touch(rng, counts), measures)
    for gap in (3, 10):
        measures = [("trials with any flag", lambda runs: trials_with(runs, lambda r: flagged(r, ("dip",)))),
                    ("last flagged dip frame, median / 90% / 99%", settle),
                    ("trials flagged in the last dip frame", lambda runs: trials_with(runs, lambda r: r[-1][1].touch))]
        rows += trial_rows(f"dip at f2 {gap} frames after noise", lambda rng: dip_after_noise(rng, gap), measures)
    lines = [".. generated by model/hold_trials.py", ""]
    lines += table(("case", "measure", *[rule for rule, _ in RULES]), rows)
    lines.append("")
    lines.append(f"Each case runs {TRIALS} trials of one node from a quiet start, seed {SEED}, with tones of "
                 f"{TONE1 // 16} and {TONE2 // 16} counts, quiet noise of {QUIET // 16} counts rms on both, "
                 f"kv = {CONFIG.var_shift}, kb = {CONFIG.base_shift} and a threshold of {CONFIG.threshold // 16} counts. "
                 f"A finger lowers both tones by {round(100 * (1 - FINGER))}%. Conducted noise adds an interferer at f1 "
                 "of random amplitude up to the given share of the f1 tone and random phase in each frame; under a "
                 "finger it runs 30 frames, then a steady interferer of half the tone in phase follows for 8 frames "
                 "before the lift. The dip cases use noise of +-120 counts on the f1 amplitude for 8 frames, the gap, "
                 "then a dip of 60 counts at f2 alone for 48 frames. The noisy touches add Gaussian noise of the given rms "
                 "to f1 for 16 frames before a finger of 8 frames and 16 after it.")
    with open(OUTPUT, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {os.path.relpath(OUTPUT)}")


if __name__ == "__main__":
    main()
