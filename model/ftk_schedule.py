#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ftk_model as m
import make_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TIMING
TILES = 8
BANKS = 8
BAND_ROWS = 16
GATHER_ROOM = 16        # positions held by the band writer
WRITE_LEAD = 5          # a write cycle is committed this many cycles before its SRAM cycle
ROW_VISIBLE = 5         # SRAM cycle of a row's last write to the first read of it
LOAD_CYCLES = 3         # trk_in beats
LOAD_TO_ISSUE = 4       # last load beat to the first possible issue (grant pipeline)
PASS_GAP = 25           # last fetch of a pass to the first fetch at its new center
UNLOAD_CYCLES = 3       # trk_out beats
WRITE_BACK_CYCLES = 3   # top write-back of one track (state, template, list push)
DISPATCH_CYCLES = 3     # list walk and table read per track
NEAR_ROWS = 6           # a track of bucket y may read rows y-6 .. y+6
PASSES = 4

# RULE SETS
# rotation_skips_writes: the bank rotation advances only in read cycles.
# dispatch_rows_ahead: bucket y is dispatched once rows up to y + this value are complete.
# The earlier sets are kept as the before figures of the rate record.
RULES = {
    "current": {"rotation_skips_writes": True, "dispatch_rows_ahead": -1},
    "row_y": {"rotation_skips_writes": True, "dispatch_rows_ahead": 0},
    "earlier": {"rotation_skips_writes": False, "dispatch_rows_ahead": 3},
    "earlier_rotation_held": {"rotation_skips_writes": True, "dispatch_rows_ahead": 3},
}
DEFAULT_RULES = "current"
LIMIT = 32


class Context:
    __slots__ = ("frame", "bucket", "centers", "pass_index", "remaining", "left", "ready", "finish")

    def __init__(self, frame, bucket, centers, ready):
        self.frame = frame
        self.bucket = bucket
        self.centers = centers
        self.pass_index = 0
        self.ready = ready
        self.finish = None
        self.load_pass()

    def load_pass(self):
        cx, cy = self.centers[self.pass_index]
        self.remaining = [[] for _ in range(BANKS)]
        for dy in range(-m.RADIUS, m.RADIUS + 1):
            for dx in range(-m.RADIUS, m.RADIUS + 1):
                self.remaining[(cx + dx) % BANKS].append(cy + dy)
        self.left = len(m.OFFSETS)


class Counters:
    __slots__ = ("fetches", "idle_busy", "idle_empty", "writes", "stalls")

    def __init__(self):
        self.fetches = 0
        self.idle_busy = 0
        self.idle_empty = 0
        self.writes = 0
        self.stalls = 0

    def copy(self):
        other = Counters()
        for name in self.__slots__:
            setattr(other, name, getattr(self, name))
        return other


class Schedule:
    def __init__(self, frames, contexts, rules=RULES[DEFAULT_RULES]):
        # frames: per frame, the (bucket, pass centers) of its tracks
        self.frames = frames
        self.contexts = contexts
        self.skip_writes = rules["rotation_skips_writes"]
        self.rows_ahead = rules["dispatch_rows_ahead"]
        self.count = len(frames)
        self.unfinished = []
        for tracks in frames:
            per_bucket = [0] * m.MAP_H
            for bucket, centers in tracks:
                per_bucket[bucket] += 1
            self.unfinished.append(per_bucket)
        self.row_time = [[None] * m.MAP_H for _ in frames]
        self.octets_written = [[0] * m.MAP_H for _ in frames]
        self.slot = [None] * BAND_ROWS

        # dispatch order: frame by frame, buckets in row order
        self.queue = []
        for f, tracks in enumerate(frames):
            for index in sorted(range(len(tracks)), key=lambda i: tracks[i][0]):
                self.queue.append((f, index))
        self.queue_head = 0
        self.dispatch_free = 0

        self.tiles = [[] for _ in range(TILES)]
        self.load_free = [0] * TILES
        self.rotation = 0
        self.write_back_free = 0
        self.write_backs = []
        self.finished = 0

        # band writer
        self.input_frame = 0
        self.input_position = 0
        self.held = 0
        self.octets = []
        self.writes = {}

        # figures
        self.counters = Counters()
        self.first_input = [None] * self.count
        self.snapshot = [None] * self.count
        self.last_write_back = [0] * self.count

    # band slots
    def buckets_done(self, frame, low, high):
        per_bucket = self.unfinished[frame]
        return all(per_bucket[b] == 0 for b in range(max(0, low), min(m.MAP_H - 1, high) + 1))

    def slot_free(self, frame, row):
        held = self.slot[row % BAND_ROWS]
        if held is None or held == (frame, row):
            return True
        old_frame, old_row = held
        if not self.buckets_done(old_frame, old_row - NEAR_ROWS, old_row + NEAR_ROWS):
            return False

        # Bucket lists of the old frame are final only once its predecessor has written
        # back every track that can move into them.
        return old_frame == 0 or self.buckets_done(old_frame - 1, 0, old_row + 2 * NEAR_ROWS)

    def row_visible(self, frame, row, cycle):
        done = self.row_time[frame][row]
        return done is not None and done + ROW_VISIBLE <= cycle

    # dispatch
    def bucket_ready(self, frame, bucket, cycle):
        if not self.row_visible(frame, min(m.MAP_H - 1, bucket + self.rows_ahead), cycle):
            return False
        return frame == 0 or self.buckets_done(frame - 1, 0, bucket + NEAR_ROWS)

    def dispatch(self, cycle):
        if self.queue_head == len(self.queue) or cycle < self.dispatch_free:
            return
        frame, index = self.queue[self.queue_head]
        bucket, centers = self.frames[frame][index]
        if not self.bucket_ready(frame, bucket, cycle):
            return
        best = None
        for tile in range(TILES):
            free = self.contexts - len(self.tiles[tile])
            if free > 0 and self.load_free[tile] <= cycle and (best is None or free > best[0]):
                best = (free, tile)
        if best is None:
            return
        tile = best[1]
        self.tiles[tile].append(Context(frame, bucket, centers, cycle + LOAD_CYCLES + LOAD_TO_ISSUE))
        self.load_free[tile] = cycle + LOAD_CYCLES
        self.dispatch_free = cycle + DISPATCH_CYCLES
        self.queue_head += 1

    # band writer
    def accept_input(self, cycle):
        if self.input_frame == self.count:
            return
        if self.held == GATHER_ROOM:
            self.counters.stalls += 1
            return
        if self.input_position == 0:
            self.first_input[self.input_frame] = cycle
            self.snapshot[self.input_frame] = self.counters.copy()
        self.held += 1
        if self.input_position % BANKS == BANKS - 1:
            self.octets.append((self.input_frame, self.input_position // m.MAP_W))
        self.input_position += 1
        if self.input_position == m.FRAME_POSITIONS:
            self.input_frame += 1
            self.input_position = 0

    def commit_write(self, cycle):
        if not self.octets:
            return
        frame, row = self.octets[0]
        if not self.slot_free(frame, row):
            return
        self.slot[row % BAND_ROWS] = (frame, row)
        self.writes[cycle + WRITE_LEAD] = (frame, row)
        self.octets.pop(0)

    def perform_write(self, cycle):
        frame, row = self.writes.pop(cycle)
        self.held -= BANKS
        self.counters.writes += 1
        self.octets_written[frame][row] += 1
        if self.octets_written[frame][row] == m.MAP_W // BANKS:
            self.row_time[frame][row] = cycle

    # tiles
    def issue(self, cycle):
        rotation = self.rotation
        self.rotation += 1
        for tile in range(TILES):
            contexts = self.tiles[tile]
            bank = (rotation + tile) % BANKS
            chosen = None
            for context in contexts:
                rows = context.remaining[bank]
                if context.ready is not None and context.ready <= cycle and rows \
                        and self.row_visible(context.frame, rows[0], cycle):
                    chosen = context
                    break
            if chosen is None:
                if contexts:
                    self.counters.idle_busy += 1
                else:
                    self.counters.idle_empty += 1
                continue
            self.counters.fetches += 1
            chosen.remaining[bank].pop(0)
            chosen.left -= 1
            if chosen.left == 0:
                chosen.pass_index += 1
                if chosen.pass_index < PASSES:
                    chosen.ready = cycle + PASS_GAP
                    chosen.load_pass()
                else:
                    chosen.ready = None
                    chosen.finish = cycle + PASS_GAP + UNLOAD_CYCLES

    def retire(self, cycle):
        for tile in range(TILES):
            kept = []
            for context in self.tiles[tile]:
                if context.finish is not None and context.finish <= cycle:
                    self.write_back_free = max(cycle, self.write_back_free) + WRITE_BACK_CYCLES
                    self.write_backs.append((self.write_back_free, context))
                else:
                    kept.append(context)
            self.tiles[tile] = kept
        while self.write_backs and self.write_backs[0][0] <= cycle:
            done, context = self.write_backs.pop(0)
            self.unfinished[context.frame][context.bucket] -= 1
            self.finished += 1
            self.last_write_back[context.frame] = done

    def run(self, limit=1000000):
        total = sum(len(tracks) for tracks in self.frames)
        cycle = 0
        while self.finished < total:
            if cycle > limit:
                raise RuntimeError("schedule did not finish in %d cycles" % limit)
            if cycle in self.writes:
                self.perform_write(cycle)
                if not self.skip_writes:
                    self.rotation += 1
            else:
                self.issue(cycle)
            self.retire(cycle)
            self.dispatch(cycle)
            self.commit_write(cycle)
            self.accept_input(cycle)
            cycle += 1
        return max(self.last_write_back)


# WORKLOAD TRACKS
def workload_frames():
    case = make_cases.workload()
    tracker = m.Tracker(case.settings)
    for index, data, last in case.seeds:
        tracker.seed_beat(data, last)
    frames = []
    for f, words in enumerate(case.frames):
        tracker.run_frame(m.Frame(words), case.cameras[f])
        frames.append([(detail.centers[0][1], detail.centers) for track_id, detail in tracker.walked])
    return frames


# REPORT
def measure(frames, contexts, rules):
    schedule = Schedule(frames, contexts, RULES[rules])
    end = schedule.run()
    tracks = sum(len(t) for t in frames)
    first, last = 1, len(frames) - 1
    begin = schedule.snapshot[first]
    finish = schedule.snapshot[last]
    span = schedule.first_input[last] - schedule.first_input[first]
    steady_frames = last - first
    steady_tracks = sum(len(t) for t in frames[first:last]) / steady_frames
    per_tile = lambda name: (getattr(finish, name) - getattr(begin, name)) / (TILES * steady_frames)
    return {
        "rules": rules,
        "contexts": contexts,
        "cycles": end - schedule.first_input[0],
        "per_track": (end - schedule.first_input[0]) / tracks,
        "frame": span / steady_frames,
        "frame_per_track": span / steady_frames / steady_tracks,
        "fetch": per_tile("fetches"),
        "writes": (finish.writes - begin.writes) / steady_frames,
        "idle_busy": per_tile("idle_busy"),
        "idle_empty": per_tile("idle_empty"),
        "stalls": (finish.stalls - begin.stalls) / steady_frames,
    }


def tile_slot_use(tracks, contexts):
    # one frame with every row present and no write cycles, so only the issue rule limits the tiles
    schedule = Schedule([tracks], contexts)
    schedule.row_time[0] = [-ROW_VISIBLE] * m.MAP_H
    schedule.input_frame = schedule.count
    schedule.run()
    c = schedule.counters
    return c.fetches / (c.fetches + c.idle_busy + c.idle_empty)


def report(frames, contexts_list, rules_list):
    lines = []
    tracks = sum(len(t) for t in frames)
    lines.append("workload case: %d frames of %s tracks, %d track results"
                 % (len(frames), "/".join(str(len(t)) for t in frames), tracks))
    lines.append("timing: gather %d, write lead %d, row visible %d, load %d+%d, pass gap %d, unload %d, "
                 "write-back %d, dispatch %d" % (GATHER_ROOM, WRITE_LEAD, ROW_VISIBLE, LOAD_CYCLES,
                                                  LOAD_TO_ISSUE, PASS_GAP, UNLOAD_CYCLES, WRITE_BACK_CYCLES,
                                                  DISPATCH_CYCLES))
    for name in rules_list:
        settings = RULES[name]
        lines.append("rules %-22s rotation skips write cycles: %s, dispatch at row y%+d%s"
                     % (name, "yes" if settings["rotation_skips_writes"] else "no", settings["dispatch_rows_ahead"],
                        " (default)" if name == DEFAULT_RULES else " (before)"))
    lines.append("")
    lines.append("whole run: first desc_sof to last write-back; steady frame: input start of frame 1 to "
                 "frame %d; per-tile slots of a steady frame" % (len(frames) - 1))
    lines.append("")
    lines.append("%-22s %8s %8s %9s %7s %8s %9s %8s %8s %9s %10s %8s"
                 % ("rules", "CONTEXTS", "run cyc", "run /trk", "spare", "frame", "frame/trk", "fetch", "write",
                    "idle ctx", "idle empty", "in stall"))
    results = []
    for name in rules_list:
        for contexts in contexts_list:
            r = measure(frames, contexts, name)
            results.append(r)
            lines.append("%-22s %8d %8d %9.3f %+7d %8.0f %9.2f %8.0f %8.0f %9.0f %10.0f %8.0f" % (
                name, contexts, r["cycles"], r["per_track"], LIMIT * tracks - r["cycles"], r["frame"],
                r["frame_per_track"], r["fetch"], r["writes"], r["idle_busy"], r["idle_empty"], r["stalls"]))
    lines.append("")
    lines.append("tile slot use, frame 0 with every row present and no write cycles: %s"
                 % ", ".join("CONTEXTS %d %.1f%%" % (contexts, 100 * tile_slot_use(frames[0], contexts))
                             for contexts in contexts_list))
    lines.append("")
    lines.append("limit: %d cycles per track (%s cycles for a frame of 512 tracks); spare = limit x track results - run cyc"
                 % (LIMIT, format(LIMIT * 512, ",")))
    return lines, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--contexts", type=int, nargs="*", default=[4, 6, 8])
    parser.add_argument("--rules", nargs="*", default=list(RULES), choices=list(RULES))
    parser.add_argument("--out", default=os.path.join(ROOT, "runs", "schedule.txt"))
    arguments = parser.parse_args()
    frames = workload_frames()
    lines, results = report(frames, arguments.contexts, arguments.rules)
    text = "// Generated by model/ftk_schedule.py from the workload case; rebuild with python3 model/ftk_schedule.py.\n"
    text += "\n".join(lines) + "\n"
    with open(arguments.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
