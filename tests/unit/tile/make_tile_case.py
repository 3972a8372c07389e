#!/usr/bin/env python3
# Writes one tile test case (frames, track loads, expected unloads) from the reference model.

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ftk_model as m  # noqa: E402

RECORD_WORDS = 8
MASK64 = (1 << 64) - 1


def track_word(track_id, generation, frame_number, status, camera, conf, x, y):
    return ((track_id & 0x1FF) << 55 | (generation & 0xF) << 51 | (frame_number & 0x3F) << 45
            | (status & 0x7) << 42 | (camera & 0x3) << 40 | (conf & 0xFF) << 26
            | (y & 0x1FFF) << 13 | (x & 0x1FFF))


def noisy_template(rng, lanes, noise):
    return tuple(m.clamp(v + rng.randint(-noise, noise), -128, 127) for v in lanes)


def pick_location(rng, kind):
    if kind == "top":
        return rng.randrange(m.MAP_W), rng.randrange(0, 6)
    if kind == "bottom":
        return rng.randrange(m.MAP_W), rng.randrange(90, 96)
    if kind == "left":
        return rng.randrange(0, 6), rng.randrange(m.MAP_H)
    if kind == "right":
        return rng.randrange(122, 128), rng.randrange(m.MAP_H)
    return rng.randrange(m.MAP_W), rng.randrange(m.MAP_H)


def make_track(rng, frame, rows, drift):
    if rows:
        true_x, true_y = rng.randrange(m.MAP_W), rng.randrange(*rows)
    else:
        true_x, true_y = pick_location(rng, rng.choice(["inner"] * 6 + ["top", "bottom", "left", "right"]))
    lanes = frame.lanes[true_y * m.MAP_W + true_x]
    style = rng.random()
    if style < 0.15:
        template = tuple(rng.randint(-128, 127) for _ in range(m.LANES))
    else:
        template = noisy_template(rng, lanes, rng.choice([0, 4, 16, 40]))
    x = m.clamp(true_x * 64 + rng.randint(-200, 200), 0, m.MAP_W * 64 - 1)
    y = m.clamp(true_y * 64 + (-drift if drift else rng.randint(-200, 200)), 0, m.MAP_H * 64 - 1)
    return m.word_of(template), x, y


def smooth_frame(rng):
    # Neighbouring positions share part of their lanes, so peaks spread over a few positions.
    base = [[rng.randint(-128, 127) for _ in range(m.LANES)] for _ in range(m.FRAME_POSITIONS)]
    words = []
    for n in range(m.FRAME_POSITIONS):
        x = n % m.MAP_W
        right = base[n + 1] if x + 1 < m.MAP_W else base[n]
        below = base[n + m.MAP_W] if n + m.MAP_W < m.FRAME_POSITIONS else base[n]
        lanes = [m.clamp((2 * a + b + c) // 3, -128, 127) for a, b, c in zip(base[n], right, below)]
        words.append(m.word_of(lanes))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=2)
    parser.add_argument("--tracks", type=int, default=24, help="tracks per frame")
    parser.add_argument("--settings", type=lambda s: int(s, 0), default=m.SETTINGS_RESET)
    parser.add_argument("--first-frame", type=int, default=62)
    parser.add_argument("--rows", default="", help="rows of the true track locations, LOW:HIGH")
    parser.add_argument("--drift", type=int, default=0, help="stored y this far above the true location (Q10.6)")
    parser.add_argument("--early-row", type=int, default=0, help="rows of the frame that ends early")
    parser.add_argument("--early-frame", type=int, default=-1, help="frame that ends early, the last by default")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    rows_range = tuple(int(v) for v in args.rows.split(":")) if args.rows else None
    settings = m.Settings.from_word(args.settings)
    os.makedirs(args.out, exist_ok=True)

    frame_words = []
    records = []
    rows_per_frame = []
    numbers = []
    counts = {"OK": 0, "LOST": 0, "SKIPPED": 0}
    track_id = 0
    for f in range(args.frames):
        words = smooth_frame(rng)
        frame = m.Frame(words)
        frame_words.extend(words)
        number = (args.first_frame + f) % m.FRAME_NUMBERS
        early = f == (args.early_frame if args.early_frame >= 0 else args.frames - 1)
        rows = args.early_row if (args.early_row and early) else m.MAP_H
        rows_per_frame.append(rows)
        numbers.append(number)
        tracks = []
        while len(tracks) < args.tracks:
            template, x, y = make_track(rng, frame, rows_range, args.drift)
            c0 = m.start_center((x, y))
            if c0[1] + m.RADIUS >= rows:
                continue
            tracks.append((c0[1], template, x, y))
        tracks.sort(key=lambda t: t[0])
        for c0y, template, x, y in tracks:
            generation = rng.randrange(16)
            camera = rng.randrange(4)
            conf = rng.randrange(256)
            detail = m.track_passes_detail(template, (x, y), frame, settings)
            beat0 = track_word(track_id, generation, number, 0, camera, conf, x, y)
            if detail.row_high >= rows:
                status, out_x, out_y, out_conf, out_template = m.SKIPPED, x, y, conf, template
            elif detail.status == m.LOST:
                status, (out_x, out_y), out_conf, out_template = m.LOST, detail.position, detail.conf, template
            else:
                status, (out_x, out_y), out_conf, out_template = m.OK, detail.position, detail.conf, detail.template
            counts[m.STATUS_NAMES[status]] += 1
            out0 = track_word(track_id, generation, number, status, camera, out_conf, out_x, out_y)
            info = (c0y + m.RADIUS) | (max(detail.row_low, 0) << 8) | (min(detail.row_high, rows - 1) << 16) | (f << 24)
            records.extend([beat0, template & MASK64, template >> 64,
                            out0, out_template & MASK64, out_template >> 64, info, 0])
            track_id += 1

    with open(os.path.join(args.out, "frames.hex"), "w") as handle:
        handle.writelines("%032x\n" % w for w in frame_words)
    with open(os.path.join(args.out, "tracks.hex"), "w") as handle:
        handle.writelines("%016x\n" % w for w in records)
    meta = [args.frames, track_id, args.settings] + rows_per_frame + numbers
    with open(os.path.join(args.out, "meta.hex"), "w") as handle:
        handle.writelines("%08x\n" % w for w in meta)
    print("case %s: %d frames, %d tracks, %s" % (args.out, args.frames, track_id,
                                               ", ".join("%s %d" % kv for kv in counts.items())))


if __name__ == "__main__":
    main()
