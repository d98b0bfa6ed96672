"""Per-slice load and step-path rate on the room workload."""

import argparse
import sys
from collections import deque

from model.scene import BAND, VOXEL_MM, room_scene, scene_summary
from model.tsdf_model import (PACKET_CONFIG, PACKET_FRAME_END, PACKET_FRAME_START, PACKET_POINT,
                              SLICES, WINDOW_POINTS, block_key, field, hash_key, inverse_voxel_size,
                              march, signed, voxel_position)

LANES = 4
STEP_QUEUE = 8
CREDIT_LOOP = 5
LINK_CYCLES = 2
CACHE_ENTRIES = 16
TABLE_HIT_STALL = 6
NEW_BLOCK_STALL = 14
REQUIRED_RATE = 3200


class Point:
    def __init__(self, number, steps, mask):
        self.number = number
        self.steps = steps
        self.mask = mask


class Control:
    def __init__(self, number, kind):
        self.number = number
        self.kind = kind


def slice_mask(p_mm, origin, inv):
    """Slices that the eight steps of a point can reach, from the voxel range on each axis."""
    d = [p - o for p, o in zip(p_mm, origin)]
    shift = max(0, max(abs(x) for x in d).bit_length() - 12)
    ranges = []
    for p, x in zip(p_mm, d):
        v = voxel_position(p, inv)[1]
        if abs(x) >> shift == 0:
            ranges.append(range(v, v + 1))
        elif x > 0:
            ranges.append(range(v - 4, v + 4))
        else:
            ranges.append(range(v - 3, v + 5))
    blocks = set()
    for x in ranges[0]:
        for y in ranges[1]:
            for z in ranges[2]:
                blocks.add(block_key((signed(x, 16), signed(y, 16), signed(z, 16))))
    return {hash_key(key)[0] for key in blocks}


def windows(packets, stride):
    """Split the packet list into windows of (packet count, items in processing order)."""
    voxel_mm = 50
    band = 384
    origin = (0, 0, 0)
    result = []
    held = []
    number = 0

    def close(trailer):
        nonlocal voxel_mm, band, origin, number
        order = held
        if len(held) == WINDOW_POINTS:
            order = [held[(stride * j) % WINDOW_POINTS] for j in range(WINDOW_POINTS)]
        items = []
        inv = inverse_voxel_size(voxel_mm)
        for p in order:
            steps = [(hash_key(block_key(voxel))[0], block_key(voxel)) for voxel, _ in march(p, origin, inv, band)]
            mask = slice_mask(p, origin, inv) if steps else set()
            items.append(Point(number, steps, mask))
            number += 1
        if trailer is not None:
            kind = field(trailer, 124, 4)
            if kind == PACKET_CONFIG:
                voxel_mm = field(trailer, 0, 10) or 1
                band = field(trailer, 16, 9)
            elif kind == PACKET_FRAME_START:
                origin = tuple(signed(field(trailer, 20 * i, 20), 20) for i in range(3))
            items.append(Control(number, kind))
            number += 1
        result.append((len(held) + (trailer is not None), items))
        held.clear()

    for word in packets:
        kind = field(word, 124, 4)
        if kind == PACKET_POINT:
            held.append(tuple(signed(field(word, 20 * i, 20), 20) for i in range(3)))
            if len(held) == WINDOW_POINTS:
                close(None)
        elif kind in (PACKET_FRAME_START, PACKET_CONFIG, PACKET_FRAME_END):
            close(word)
    return result


class SliceState:
    def __init__(self):
        self.queue = deque()
        self.busy_until = 0
        self.cache = [None] * CACHE_ENTRIES
        self.round_robin = 0
        self.table = set()
        self.credits = STEP_QUEUE
        self.credit_returns = deque()
        self.current = 0
        self.fence_cycles = []
        self.frames = [Counts()]

    def lookup(self, key):
        counts = self.frames[-1]
        counts.updates += 1
        if key in self.cache:
            counts.hits += 1
            return 0
        if None in self.cache:
            self.cache[self.cache.index(None)] = key
        else:
            self.cache[self.round_robin] = key
            self.round_robin = (self.round_robin + 1) % CACHE_ENTRIES
        if key in self.table:
            counts.table_hits += 1
            return TABLE_HIT_STALL
        self.table.add(key)
        counts.new_blocks += 1
        return NEW_BLOCK_STALL


class Counts:
    def __init__(self):
        self.steps = 0
        self.updates = 0
        self.hits = 0
        self.table_hits = 0
        self.new_blocks = 0

    def add(self, other):
        for name in vars(self):
            setattr(self, name, getattr(self, name) + getattr(other, name))

    def busy_cycles(self):
        return self.steps + TABLE_HIT_STALL * self.table_hits + NEW_BLOCK_STALL * self.new_blocks


def simulate(window_list, queue_depth, exact_mask=False, limit=10_000_000):
    """Cycle-level run of the step path over windows from windows(). Returns the figures of one configuration."""
    items = [item for _, window_items in window_list for item in window_items]
    masks = {}
    for item in items:
        if isinstance(item, Point):
            masks[item.number] = {s for s, _ in item.steps} if exact_mask else item.mask
    slices = [SliceState() for _ in range(SLICES)]
    lane_queues = [[deque() for _ in range(SLICES)] for _ in range(LANES)]
    lane_work = [deque() for _ in range(LANES)]
    lane_of = {}
    dispatched_at = {}
    lane_stalls = 0
    records = 0

    # Staging: packets arrive one a cycle while fewer than two windows are held
    filling = 0
    filled_packets = 0
    held_windows = deque()
    read_position = 0
    next_item = 0

    cycle = 0
    while cycle < limit:
        # Slices retire one step a cycle, stalled by cache misses
        for state in slices:
            while state.credit_returns and state.credit_returns[0] <= cycle:
                state.credit_returns.popleft()
                state.credits += 1
            if cycle < state.busy_until or not state.queue or state.queue[0][0] > cycle:
                continue
            _, item = state.queue.popleft()
            state.credit_returns.append(cycle + CREDIT_LOOP - LINK_CYCLES)
            state.frames[-1].steps += 1
            stall = 0
            if isinstance(item, tuple):
                stall = state.lookup(item[1])
            elif item.kind == PACKET_FRAME_END:
                state.fence_cycles.append(cycle)
                state.frames.append(Counts())
            state.busy_until = cycle + 1 + stall

        # Merges in point order, one step a cycle; end markers and skips cost nothing
        for s, state in enumerate(slices):
            while state.current < len(items):
                item = items[state.current]
                if dispatched_at.get(item.number, cycle) >= cycle:
                    break
                if isinstance(item, Control):
                    if state.credits:
                        state.credits -= 1
                        state.queue.append((cycle + LINK_CYCLES, item))
                        state.current += 1
                    break
                if s not in masks[item.number]:
                    state.current += 1
                    continue
                queue = lane_queues[lane_of[item.number]][s]
                if not queue or queue[0][0] > cycle:
                    break
                _, key, last = queue[0]
                if key is None:
                    queue.popleft()
                    state.current += 1
                    continue
                if state.credits:
                    queue.popleft()
                    state.credits -= 1
                    state.queue.append((cycle + LINK_CYCLES, (s, key)))
                    if last:
                        state.current += 1
                break

        # Lanes emit one step a cycle, end markers alongside the last step
        for lane in range(LANES):
            work = lane_work[lane]
            if not work:
                continue
            s, key, last = work[0]
            if len(lane_queues[lane][s]) >= queue_depth:
                lane_stalls += 1
                continue
            lane_queues[lane][s].append((cycle + 1, key, last))
            work.popleft()
            while work and work[0][1] is None and len(lane_queues[lane][work[0][0]]) < queue_depth:
                s, key, last = work.popleft()
                lane_queues[lane][s].append((cycle + 1, key, last))

        # Staging input
        if filling < len(window_list) and len(held_windows) < 2:
            filled_packets += 1
            if filled_packets == window_list[filling][0]:
                held_windows.append(window_list[filling][1])
                filling += 1
                filled_packets = 0

        # Staging readout, one item a cycle, a point to the lowest free lane
        if held_windows and read_position < len(held_windows[0]):
            item = held_windows[0][read_position]
            free = [lane for lane in range(LANES) if not lane_work[lane]]
            if isinstance(item, Control) or not item.steps or free:
                if isinstance(item, Point) and item.steps:
                    lane = free[0]
                    lane_of[item.number] = lane
                    last_of = {s: i for i, (s, _) in enumerate(item.steps)}
                    for i, (s, key) in enumerate(item.steps):
                        lane_work[lane].append((s, key, last_of[s] == i))
                    for s in sorted(masks[item.number] - set(last_of)):
                        lane_work[lane].append((s, None, True))
                dispatched_at[item.number] = cycle
                next_item += 1
                read_position += 1
        if held_windows and read_position == len(held_windows[0]):
            held_windows.popleft()
            read_position = 0

        records = max(records, next_item - min(state.current for state in slices))
        cycle += 1
        if all(state.current == len(items) and not state.queue and cycle >= state.busy_until for state in slices):
            break

    frames = min(len(state.fence_cycles) for state in slices)
    done = [max(state.fence_cycles[f] for state in slices) for f in range(frames)]
    measured = []
    for state in slices:
        counts = Counts()
        for frame_counts in state.frames[1:frames]:
            counts.add(frame_counts)
        measured.append(counts)
    updates = sum(counts.updates for counts in measured)
    rate = 1000.0 * updates / (done[-1] - done[0]) if frames > 1 else 0.0
    return {
        "queue_depth": queue_depth,
        "cycles": cycle,
        "frame_done": done,
        "rate": rate,
        "lane_stall_cycles": lane_stalls,
        "records_in_flight": records,
        "measured": measured,
        "blocks": [len(state.table) for state in slices],
    }


def window_bound(window_list, size):
    """Rate bound per 1000 cycles after the first frame with unlimited buffering inside each run of size points."""
    points = []
    frames_seen = 0
    for _, items in window_list:
        for item in items:
            if isinstance(item, Control) and item.kind == PACKET_FRAME_END:
                frames_seen += 1
            elif isinstance(item, Point) and frames_seen >= 1:
                points.append(item)
    total = 0
    cycles = 0
    for first in range(0, len(points), size):
        counts = [0] * SLICES
        for item in points[first:first + size]:
            for s, _ in item.steps:
                counts[s] += 1
        total += sum(counts)
        cycles += max(counts)
    return 1000.0 * total / cycles


def slice_table(result):
    measured = result["measured"]
    total = sum(counts.updates for counts in measured)
    lines = ["| Slice | UPDATE share | Blocks | Cache hit rate | Table hits | New blocks | Busy cycles |",
             "|---|---|---|---|---|---|---|"]
    for s, counts in enumerate(measured):
        lines.append(f"| {s} | {counts.updates / total:.3f} | {result['blocks'][s]} | {counts.hits / counts.updates:.3f} | "
                     f"{counts.table_hits} | {counts.new_blocks} | {counts.busy_cycles()} |")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--width", type=int, default=64)
    parser.add_argument("--height", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--voxel", type=int, default=VOXEL_MM)
    parser.add_argument("--band", type=int, default=BAND)
    parser.add_argument("--depths", default="2,4,8,16")
    args = parser.parse_args(argv)
    depths = [int(x) for x in args.depths.split(",")]

    packets = room_scene(args.frames, args.width, args.height, seed=args.seed, voxel_mm=args.voxel, band=args.band)
    summary = scene_summary(packets)
    print(f"Room scene: {summary['frames']} frames of {args.width} x {args.height} points, voxel {args.voxel} mm, "
          f"band {args.band}; points {summary['points']}, steps per slice {summary['steps']}, "
          f"blocks per slice {summary['blocks']}, failures {summary['failures']}")

    by_stride = {stride: windows(packets, stride) for stride in (77, 1)}
    runs = []
    for stride, window_list in by_stride.items():
        for exact in (False, True):
            for depth in depths:
                runs.append((stride, exact, simulate(window_list, depth, exact)))

    print()
    print("Per-slice load after the first frame (stride 77, Q = 8, slice mask from the voxel range):")
    reference = next(r for stride, exact, r in runs if stride == 77 and not exact and r["queue_depth"] == 8)
    for line in slice_table(reference):
        print(line)

    print()
    print(f"Updates per 1000 cycles after the first frame (required {REQUIRED_RATE}):")
    print("| Stride | Q | Range mask | Exact mask | Lane stall cycles (range) | Records in flight (range) |")
    print("|---|---|---|---|---|---|")
    for stride in by_stride:
        for depth in depths:
            pair = {exact: r for s, exact, r in runs if s == stride and r["queue_depth"] == depth}
            print(f"| {stride} | {depth} | {pair[False]['rate']:.0f} | {pair[True]['rate']:.0f} | "
                  f"{pair[False]['lane_stall_cycles']} | {pair[False]['records_in_flight']} |")

    print()
    print("Bound with unlimited buffering inside runs of N points in processing order (stride 77):")
    print("| N | Updates per 1000 cycles |")
    print("|---|---|")
    for size in (256, 512, 1024, 2048, args.width * args.height):
        print(f"| {size} | {window_bound(by_stride[77], size):.0f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
