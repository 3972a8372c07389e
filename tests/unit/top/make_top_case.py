#!/usr/bin/env python3
# Writes the small top-level case (frames, seeds, expected words) from the reference model.

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ftk_model as m  # noqa: E402
import make_cases as cases  # noqa: E402

AFTER_LAST = 0xFF


def build(seed):
    texture = cases.Texture(seed)
    other = cases.Texture(seed + 1)
    rng = random.Random(seed * 10)
    case = cases.Case("top_smoke", m.SETTINGS_RESET)

    # Camera 0 tracks over the whole map, a few at its edges, and four on camera 2.
    positions = cases.spread_positions(rng, 40, (4, 123), (4, 91))
    positions += [(2 * 64, 1 * 64 + 9), (126 * 64, 94 * 64 + 20), (64 * 64, 95 * 64), (1 * 64 + 5, 50 * 64)]
    for x, y in positions:
        case.start_on(0, texture, (0, 0), x, y)
    for x, y in cases.spread_positions(rng, 4, (4, 123), (4, 91)):
        case.start_on(0, other, (0, 0), x, y, camera=2)
    case.start(0, 130 * 64, 10 * 64, 0, 0)

    # Between frames 0 and 1 a track high in the map is dropped; it is written back
    # before the last descriptor of frame 0, so the DROP meets it in the lists.
    upper = [i for i, (x, y) in enumerate(positions) if y < 40 * 64]
    case.drop(1, upper[0], 0)

    case.add_frame(texture, (1, 2))
    case.add_frame(texture, (2, 1))
    case.add_frame(other, (1, -1), camera=2)
    return case


def write(case, folder):
    tracker = case.run()
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "frames.hex"), "w") as out:
        for words in case.frames:
            out.write("".join("%032x\n" % w for w in words))
    with open(os.path.join(folder, "seeds.hex"), "w") as out:
        for index, data, last in case.seeds:
            out.write("%020x\n" % ((index << 72) | (last << 64) | data))
    meta = [len(case.frames), len(case.seeds), len(tracker.words), case.settings]
    meta += case.cameras + case.frame_settings
    with open(os.path.join(folder, "meta.hex"), "w") as out:
        out.write("".join("%08x\n" % w for w in meta))
    with open(os.path.join(folder, "expect.hex"), "w") as out:
        out.write("".join("%016x\n" % w for w in tracker.words))
    counts = {}
    for word in tracker.words:
        name = m.STATUS_NAMES[m.decode_result(word)["status"]]
        counts[name] = counts.get(name, 0) + 1
    print("case %s: %d frames, %d seed lines, %d words (%s)" % (
        case.name, len(case.frames), len(case.seeds), len(tracker.words),
        ", ".join("%s %d" % item for item in sorted(counts.items()))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=31)
    arguments = parser.parse_args()
    write(build(arguments.seed), arguments.out)


if __name__ == "__main__":
    main()
