#!/usr/bin/env python3

from operator import mul

# MAP AND WINDOW
MAP_W = 128
MAP_H = 96
FRAME_POSITIONS = MAP_W * MAP_H
INTERIOR_LO = 3
INTERIOR_X_HI = 124
INTERIOR_Y_HI = 92
RADIUS = 3
OFFSETS = tuple((dx, dy) for dy in range(-RADIUS, RADIUS + 1) for dx in range(-RADIUS, RADIUS + 1))

# DESCRIPTOR
LANES = 16

# TRACK TABLE
TRACKS = 512
CAMERAS = 4
GENERATIONS = 16
FRAME_NUMBERS = 64
AGE_MAX = 255

# SEED OPCODES
OP_START = 1
OP_DROP = 2

# RESULT STATUS
OK = 0
LOST = 1
DROPPED = 2
SKIPPED = 3
STARTED = 4
REJECTED = 5
FULL = 6
FRAME_END = 7

STATUS_NAMES = ("OK", "LOST", "DROPPED", "SKIPPED", "STARTED", "REJECTED", "FULL", "FRAME_END")

# SETTINGS
SETTINGS_RESET = 0x0803_0610


def exponent_table():
    # Entry k is 128 * 2^(k/16) rounded half up, found without floating point:
    # n is the answer when (2n - 1)^16 <= 2^(128 + k) < (2n + 1)^16.
    table = []
    for k in range(16):
        bound = 1 << (128 + k)
        n = 128
        while (2 * n + 1) ** 16 <= bound:
            n += 1
        table.append(n)
    return tuple(table)


EXP = exponent_table()
assert EXP == (128, 134, 140, 146, 152, 159, 166, 173, 181, 189, 197, 206, 215, 225, 235, 245)


class Settings:
    __slots__ = ("hash_t", "sm", "blend", "loss")

    def __init__(self, hash_t=16, sm=6, blend=3, loss=8):
        self.hash_t = hash_t
        self.sm = sm
        self.blend = blend
        self.loss = loss

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x7F, (word >> 8) & 0x1F, (word >> 16) & 0x7, (word >> 24) & 0xFF)

    def word(self):
        return self.hash_t | (self.sm << 8) | (self.blend << 16) | (self.loss << 24)

    def __repr__(self):
        return "Settings(hash_t=%d, sm=%d, blend=%d, loss=%d)" % (self.hash_t, self.sm, self.blend, self.loss)


# NUMBER HELPERS
def clamp(value, low, high):
    return low if value < low else high if value > high else value


def lanes_of(word):
    return tuple(((word >> (8 * i)) & 0xFF) - (((word >> (8 * i)) & 0x80) << 1) for i in range(LANES))


def word_of(lanes):
    word = 0
    for i, value in enumerate(lanes):
        word |= (value & 0xFF) << (8 * i)
    return word


def hash_of(lanes, threshold):
    bits = 0
    for i, value in enumerate(lanes):
        if value < 0:
            bits |= 1 << (2 * i)
        if abs(value) >= threshold:
            bits |= 1 << (2 * i + 1)
    return bits


def round_position(p):
    return (p + 32) >> 6


def divide_truncate(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def interior(x, y):
    return clamp(x, INTERIOR_LO, INTERIOR_X_HI), clamp(y, INTERIOR_LO, INTERIOR_Y_HI)


def pass_center(x, y, c0):
    x = clamp(x, c0[0] - RADIUS, c0[0] + RADIUS)
    y = clamp(y, c0[1] - RADIUS, c0[1] + RADIUS)
    return interior(x, y)


def start_center(position):
    return interior(round_position(position[0]), round_position(position[1]))


def weight(d, ref, sm):
    z = clamp((d - ref) >> sm, -128, 128)
    return EXP[z & 15] << ((z >> 4) + 8)


def blend(template, final, shift):
    return tuple(clamp(t + ((f - t) >> shift), -128, 127) for t, f in zip(template, final))


# FRAME
class Frame:
    """One descriptor map, with lanes and hashes computed once per frame."""

    def __init__(self, words):
        assert len(words) == FRAME_POSITIONS
        self.words = words
        self.lanes = [lanes_of(w) for w in words]
        self._hashes = {}

    def hashes(self, threshold):
        table = self._hashes.get(threshold)
        if table is None:
            table = [hash_of(lanes, threshold) for lanes in self.lanes]
            self._hashes[threshold] = table
        return table


# TRACK PASSES
class PassDetail:
    __slots__ = ("status", "position", "conf", "template", "centers", "peaks", "row_low", "row_high")


def track_passes_detail(template, position, frame, settings):
    template_lanes = lanes_of(template) if isinstance(template, int) else tuple(template)
    lanes = frame.lanes
    c0 = start_center(position)
    centers = [c0]
    peaks = []

    # coarse pass
    template_hash = hash_of(template_lanes, settings.hash_t)
    hashes = frame.hashes(settings.hash_t)
    base = c0[1] * MAP_W + c0[0]
    best_distance = 33
    best_offset = None
    peak = None
    for dx, dy in OFFSETS:
        n = base + dy * MAP_W + dx
        distance = (hashes[n] ^ template_hash).bit_count()
        if distance < best_distance:
            best_distance = distance
            best_offset = (dx, dy)
        d = sum(map(mul, template_lanes, lanes[n]))
        if peak is None or d > peak:
            peak = d
    peaks.append(peak)
    center = pass_center(c0[0] + best_offset[0], c0[1] + best_offset[1], c0)

    # fine passes
    for fine in range(3):
        centers.append(center)
        base = center[1] * MAP_W + center[0]
        ref = peak
        peak = None
        final = None
        total = 0
        moment_x = 0
        moment_y = 0
        for dx, dy in OFFSETS:
            n = base + dy * MAP_W + dx
            d = sum(map(mul, template_lanes, lanes[n]))
            w = weight(d, ref, settings.sm)
            total += w
            moment_x += w * dx
            moment_y += w * dy
            if peak is None or d > peak:
                peak = d
                final = n
        peaks.append(peak)
        px = center[0] * 64 + divide_truncate(moment_x * 64, total)
        py = center[1] * 64 + divide_truncate(moment_y * 64, total)
        if fine < 2:
            center = pass_center(round_position(px), round_position(py), c0)

    detail = PassDetail()
    detail.conf = clamp(peak >> 8, 0, 255)
    detail.status = LOST if detail.conf < settings.loss else OK
    detail.position = (px, py)
    detail.template = word_of(blend(template_lanes, lanes[final], settings.blend))
    detail.centers = centers
    detail.peaks = peaks
    detail.row_low = min(c[1] for c in centers) - RADIUS
    detail.row_high = max(c[1] for c in centers) + RADIUS
    return detail


def track_passes(template, position, frame, settings):
    """One track's four passes: (status OK or LOST, (x, y) Q10.6, conf, new template)."""
    detail = track_passes_detail(template, position, frame, settings)
    return detail.status, detail.position, detail.conf, detail.template


# RESULT WORDS
def result_word(track_id, generation, frame, status, age, conf, x, y):
    return ((track_id & 0x1FF) << 55 | (generation & 0xF) << 51 | (frame & 0x3F) << 45
            | (status & 0x7) << 42 | (age & 0xFF) << 34 | (conf & 0xFF) << 26
            | (y & 0x1FFF) << 13 | (x & 0x1FFF))


def decode_result(word):
    return {
        "id": (word >> 55) & 0x1FF,
        "generation": (word >> 51) & 0xF,
        "frame": (word >> 45) & 0x3F,
        "status": (word >> 42) & 0x7,
        "age": (word >> 34) & 0xFF,
        "conf": (word >> 26) & 0xFF,
        "y": (word >> 13) & 0x1FFF,
        "x": word & 0x1FFF,
    }


# SEED COMMANDS
def start_beats(x, y, camera, template):
    return [
        ((OP_START << 62) | ((camera & 3) << 60) | ((y & 0xFFFF) << 16) | (x & 0xFFFF), 0),
        (template & ((1 << 64) - 1), 0),
        (template >> 64, 1),
    ]


def drop_beats(track_id, generation):
    return [((OP_DROP << 62) | ((track_id & 0x1FF) << 4) | (generation & 0xF), 1)]


# TRACKER
class Track:
    __slots__ = ("camera", "x", "y", "conf", "age", "template")

    def __init__(self, camera, x, y, template):
        self.camera = camera
        self.x = x
        self.y = y
        self.conf = 0
        self.age = 0
        self.template = template


class TimingError(Exception):
    """A command whose outcome would depend on timing that the case files do not fix."""


class Tracker:
    # A track of the frame just ended counts as written back before the commands that
    # follow the frame's last descriptor when every row it may read lies above
    # EARLY_ROW_LIMIT (input row R + 16 cannot be written while a track needs row R).
    # A track whose coarse rows reach the last map row cannot finish its coarse pass before
    # the last descriptor, and three fine passes follow, so it counts as still in flight.
    # Rows in between are left to timing.
    EARLY_ROW_LIMIT = 70
    LATE_CENTER_ROW = INTERIOR_Y_HI

    def __init__(self, settings_word=SETTINGS_RESET):
        self.generation = [0] * TRACKS
        self.tracks = {}
        self.drop_flag = set()
        self.lists = [[] for _ in range(CAMERAS)]
        self.frame_number = None
        self.pending_settings = settings_word
        self.deferred = []
        self.words = []
        self.frame_words = {}
        self.beats = []
        self.walked = []

    # seed input
    def seed_beat(self, data, last):
        self.beats.append(data)
        if not last:
            return
        beats = self.beats
        self.beats = []
        opcode = beats[0] >> 62
        if opcode == OP_START and len(beats) == 3:
            self.start(beats[0], beats[1] | (beats[2] << 64))
        elif opcode == OP_DROP and len(beats) == 1:
            self.drop((beats[0] >> 4) & 0x1FF, beats[0] & 0xF)

    def start(self, beat, template):
        x = beat & 0xFFFF
        y = (beat >> 16) & 0xFFFF
        camera = (beat >> 60) & 3
        if x >= MAP_W * 64 or y >= MAP_H * 64:
            self.words.append(result_word(0, 0, 0, REJECTED, 0, 0, x, y))
            return
        if len(self.tracks) == TRACKS:
            for track_id, late, detail, arguments in self.deferred:
                if detail.status == LOST or track_id in self.drop_flag:
                    raise TimingError("FULL start while a write-back of the last frame may free an id")
            self.words.append(result_word(0, 0, 0, FULL, 0, 0, x, y))
            return
        track_id = min(i for i in range(TRACKS) if i not in self.tracks)
        self.tracks[track_id] = Track(camera, x, y, template)
        self.lists[camera].append(track_id)
        self.words.append(result_word(track_id, self.generation[track_id], 0, STARTED, 0, 0, x, y))

    def drop(self, track_id, generation):
        if track_id not in self.tracks or self.generation[track_id] != generation:
            return
        for deferred_id, late, detail, arguments in self.deferred:
            if deferred_id == track_id and not late:
                raise TimingError("DROP of track %d whose write-back time is not fixed" % track_id)
        self.drop_flag.add(track_id)

    def free(self, track_id):
        del self.tracks[track_id]
        self.drop_flag.discard(track_id)
        self.generation[track_id] = (self.generation[track_id] + 1) % GENERATIONS

    # write-back
    def report(self, frame_number, track_id, status, track, x, y, conf):
        word = result_word(track_id, self.generation[track_id], frame_number, status, track.age, conf, x, y)
        self.frame_words[frame_number].append(word)

    def write_back(self, frame_number, track_id, status, position, conf, template):
        track = self.tracks[track_id]
        if track_id in self.drop_flag:
            self.report(frame_number, track_id, DROPPED, track, track.x, track.y, track.conf)
            self.free(track_id)
            return
        if status == OK:
            track.age = min(track.age + 1, AGE_MAX)
        track.x, track.y = position
        track.conf = conf
        self.report(frame_number, track_id, status, track, track.x, track.y, conf)
        if status == LOST:
            self.free(track_id)
            return
        track.template = template
        self.lists[track.camera].append(track_id)

    def settle(self):
        for track_id, late, detail, arguments in self.deferred:
            self.write_back(*arguments)
        self.deferred = []
        for frame_number, words in self.frame_words.items():
            self.words.extend(words)
            self.words.append(result_word(0, 0, frame_number, FRAME_END, 0, 0, len(words), 0))
        self.frame_words = {}

    # frames
    def write_settings(self, settings_word):
        self.pending_settings = settings_word

    def run_frame(self, frame, camera):
        self.settle()
        self.frame_number = 0 if self.frame_number is None else (self.frame_number + 1) % FRAME_NUMBERS
        frame_number = self.frame_number
        self.frame_words[frame_number] = []
        settings = Settings.from_word(self.pending_settings)
        self.walked = []

        listed = self.lists[camera]
        self.lists[camera] = []
        for track_id in listed:
            track = self.tracks[track_id]
            if track_id in self.drop_flag:
                self.report(frame_number, track_id, DROPPED, track, track.x, track.y, track.conf)
                self.free(track_id)
                continue
            c0 = start_center((track.x, track.y))
            detail = track_passes_detail(track.template, (track.x, track.y), frame, settings)
            self.walked.append((track_id, detail))
            arguments = (frame_number, track_id, detail.status, detail.position, detail.conf, detail.template)
            if c0[1] + 2 * RADIUS < self.EARLY_ROW_LIMIT:
                self.write_back(*arguments)
            else:
                self.deferred.append((track_id, c0[1] == self.LATE_CENTER_ROW, detail, arguments))
        return frame_number


# CASE RUNNER
def run_case(frames, cameras, seed_lines, settings_per_frame):
    """Apply seed lines (index, data, last) and frames in the order the testbench sends them.
    Lines with index 0xFF are sent after the frame-end word of the last frame."""
    tracker = Tracker(settings_per_frame[0])
    by_index = {}
    for index, data, last in seed_lines:
        by_index.setdefault(index, []).append((data, last))
    for f, frame in enumerate(frames):
        tracker.write_settings(settings_per_frame[f])
        for data, last in by_index.get(f, []):
            tracker.seed_beat(data, last)
        tracker.run_frame(frame, cameras[f])
    tracker.settle()
    for data, last in by_index.get(0xFF, []):
        tracker.seed_beat(data, last)
    return tracker


if __name__ == "__main__":
    import os
    import sys
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import make_cases
    make_cases.main()
