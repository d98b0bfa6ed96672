"""Room scene seen by one moving depth sensor, as a packet list."""

import math
import random

from model.tsdf_model import (PACKET_FRAME_END, PACKET_POINT, SLICES, SLOTS, STEP_UPDATE, Tsdf, config,
                              frame_end, frame_start, point, step_kind)

# Room in mm: x forward from the sensor, y to the left, z up
ROOM = ((0, 4800), (-1800, 1800), (0, 2600))

BOXES = [
    ((2600, 3400), (-900, -100), (0, 750)),
    ((3800, 4500), (700, 1600), (0, 1800)),
    ((1800, 2200), (500, 900), (0, 400)),
]

SPHERES = [
    ((3000.0, -500.0, 950.0), 200.0),
]

VOXEL_MM = 80
BAND = 384
CAP = 63

# Half field of view as tangents
HALF_WIDTH = 0.6
HALF_HEIGHT = 0.45


def sensor_pose(frame):
    """Sensor position in mm and forward direction for one frame (numbered from 0)."""
    position = (700 + 40 * frame, -60 + 25 * frame, 1300 - 10 * frame)
    forward = (1.0, 0.02 - 0.015 * frame, -0.12 + 0.01 * frame)
    return position, forward


def room_hit(origin, direction):
    nearest = math.inf
    for axis in range(3):
        if direction[axis] == 0.0:
            continue
        for wall in ROOM[axis]:
            t = (wall - origin[axis]) / direction[axis]
            if 0.0 < t < nearest:
                nearest = t
    return nearest


def box_hit(origin, direction, box):
    near = -math.inf
    far = math.inf
    for axis in range(3):
        low, high = box[axis]
        if direction[axis] == 0.0:
            if not low <= origin[axis] <= high:
                return math.inf
            continue
        t0 = (low - origin[axis]) / direction[axis]
        t1 = (high - origin[axis]) / direction[axis]
        near = max(near, min(t0, t1))
        far = min(far, max(t0, t1))
    if near > far or near <= 0.0:
        return math.inf
    return near


def sphere_hit(origin, direction, sphere):
    center, radius = sphere
    offset = [o - c for o, c in zip(origin, center)]
    a = sum(x * x for x in direction)
    b = 2.0 * sum(x * y for x, y in zip(offset, direction))
    c = sum(x * x for x in offset) - radius * radius
    discriminant = b * b - 4.0 * a * c
    if discriminant < 0.0:
        return math.inf
    t = (-b - math.sqrt(discriminant)) / (2.0 * a)
    return t if t > 0.0 else math.inf


def depth_image(frame, width, height, noise):
    position, forward = sensor_pose(frame)
    right = (forward[1], -forward[0], 0.0)
    up = (-forward[2], 0.0, 1.0)
    points = []
    for row in range(height):
        vertical = HALF_HEIGHT * (1.0 - (2 * row + 1) / height)
        for column in range(width):
            horizontal = HALF_WIDTH * ((2 * column + 1) / width - 1.0)
            direction = tuple(f + horizontal * r + vertical * u for f, r, u in zip(forward, right, up))
            t = room_hit(position, direction)
            for box in BOXES:
                t = min(t, box_hit(position, direction, box))
            for sphere in SPHERES:
                t = min(t, sphere_hit(position, direction, sphere))
            points.append(tuple(round(p + t * d) + noise() for p, d in zip(position, direction)))
    return position, points


def room_scene(frames, width, height, seed=1, voxel_mm=VOXEL_MM, band=BAND, cap=CAP):
    """CONFIG, then FRAME_START, the points in raster order and FRAME_END for each frame (numbered from 1)."""
    generator = random.Random(seed)

    def noise():
        return generator.randint(-2, 2)

    packets = [config(voxel_mm, band, cap)]
    for frame in range(frames):
        position, points = depth_image(frame, width, height, noise)
        packets.append(frame_start(*position, frame + 1))
        packets.extend(point(*p) for p in points)
        packets.append(frame_end(frame + 1))
    return packets


def scene_summary(packets):
    """Workload figures from the reference model: frames, points, steps and blocks per slice."""
    model = Tsdf()
    model.reset()
    points = 0
    frames = 0
    for word in packets:
        kind = word >> 124
        points += kind == PACKET_POINT
        frames += kind == PACKET_FRAME_END
        model.packet(word)

    steps = [len(model.pending_steps(s)) for s in range(SLICES)]
    updates = [sum(step_kind(step) == STEP_UPDATE for step in model.pending_steps(s)) for s in range(SLICES)]
    model.retire_all()
    blocks = [sum(model.slot(s, slot)[0] for slot in range(SLOTS)) for s in range(SLICES)]
    applied = [model.updates_applied(s) for s in range(SLICES)]
    failures = [event for event in model.events() if event[0] is not None]
    return {
        "frames": frames,
        "points": points,
        "steps": steps,
        "updates": updates,
        "applied": applied,
        "blocks": blocks,
        "failures": len(failures),
    }
