"""Unit tests of the reference model (plain asserts, also collected by pytest)."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import load_study  # noqa: E402
from model import tsdf_model as tm  # noqa: E402
from model.scene import room_scene, scene_summary  # noqa: E402
from model.tsdf_model import (EVICT, FULL, LOAD, OK, PRESENT, QUERY, READ, EMPTY, STEP_CONFIG,  # noqa: E402
                              STEP_FENCE, STEP_FRAME, STEP_UPDATE, Tsdf, config, frame_end, frame_start,
                              hash_key, point, slice_of, steps_of_point)


def new_model():
    model = Tsdf()
    model.reset()
    return model


def inject(model, s, steps):
    for step in steps:
        model.slices[s].pending.append((model.sequence, step))
        model.sequence += 1


def key_of(kx, ky, kz):
    return ((kz & 0x1FFF) << 26) | ((ky & 0x1FFF) << 13) | (kx & 0x1FFF)


def keys_with_hash(s, index, count):
    """Keys of one slice and table index (kx and kx + 512 share both)."""
    base = next(key_of(kx, ky, 0) for ky in range(512) for kx in range(512)
                if hash_key(key_of(kx, ky, 0)) == (s, index))
    return [base + 512 * i for i in range(count)]


def keys_of_slice(s, count):
    return [key_of(kx, ky, 0) for ky in range(2) for kx in range(4096) if slice_of(key_of(kx, ky, 0)) == s][:count]


def decode_update(step):
    return tm.field(step, 19, 39), tm.field(step, 10, 9), tm.signed(step, 10)


# Packets and constants

def test_packet_fields():
    word = point(-1, 2, -524288)
    assert word >> 124 == 1
    assert tm.signed(tm.field(word, 0, 20), 20) == -1
    assert tm.field(word, 20, 20) == 2
    assert tm.signed(tm.field(word, 40, 20), 20) == -524288
    assert frame_start(1, 2, 3, 0xBEEF) == (2 << 124) | (0xBEEF << 60) | (3 << 40) | (2 << 20) | 1
    assert config(50, 384, 63) == (3 << 124) | (63 << 32) | (384 << 16) | 50
    assert frame_end(7) == (4 << 124) | (7 << 60)
    assert (STEP_UPDATE, STEP_CONFIG, STEP_FENCE, STEP_FRAME) == (0, 1, 2, 3)


def test_inverse_and_reciprocal():
    assert tm.inverse_voxel_size(50) == 1310
    assert tm.inverse_voxel_size(0) == 65536
    assert tm.inverse_voxel_size(1023) == 64
    assert tm.RECIPROCAL[0] == 4096
    assert tm.RECIPROCAL[1] == 2048
    assert tm.RECIPROCAL[2] == 1365
    assert tm.RECIPROCAL[63] == 64


def test_voxel_update():
    assert tm.update_voxel(0, -200, 63) == ((-200 & 0x3FF) << 6) | 1
    voxel = ((100 & 0x3FF) << 6) | 1
    # d' = 100 + floor((-150 * 2048 + 2048) / 4096) = 100 - 75
    assert tm.update_voxel(voxel, -50, 63) == (25 << 6) | 2
    # the rounding term decides a half step: (1 * 2048 + 2048) >> 12 = 1
    assert tm.update_voxel(1, 1, 63) == (1 << 6) | 2
    assert tm.update_voxel(((-1 & 0x3FF) << 6) | 1, -2, 63) == ((-1 & 0x3FF) << 6) | 2
    assert tm.update_voxel((5 << 6) | 63, 5, 63) & 0x3F == 63
    assert tm.update_voxel((5 << 6) | 20, 5, 10) & 0x3F == 10
    assert tm.update_voxel((5 << 6) | 20, 5, 0) & 0x3F == 0


def test_slice_and_index():
    assert hash_key(1) == (1, 23)
    assert hash_key(1 << 13) == (2, 39)
    assert hash_key(1 << 26) == (3, 109)
    assert hash_key(key_of(1, 1, 1)) == (0, 93)
    assert hash_key(512) == hash_key(0)
    assert slice_of(key_of(-1, 0, 0)) == 1

    # any 2 x 2 blocks in an axis plane reach all four slices, at any position
    for a in range(-3, 4):
        for b in range(-3, 4):
            for c in (-5, 0, 6):
                corners = [(a, b), (a + 1, b), (a, b + 1), (a + 1, b + 1)]
                assert {slice_of(key_of(x, y, c)) for x, y in corners} == {0, 1, 2, 3}
                assert {slice_of(key_of(x, c, z)) for x, z in corners} == {0, 1, 2, 3}
                assert {slice_of(key_of(c, y, z)) for y, z in corners} == {0, 1, 2, 3}

    # the table index keeps its hash bits
    for key in (key_of(5, 9, 3), key_of(-7, 100, -1), key_of(4095, 0, 511)):
        kx, ky, kz = (tm.field(key, 13 * i, 9) for i in range(3))
        assert hash_key(key)[1] == (((kx * 93) ^ (ky * 159) ^ (kz * 439)) % 512) >> 2


# Point to steps

def test_x_aligned_ray():
    steps = tm.march((1000, 0, 0), (0, 0, 0), 1310, 384)
    voxels = [voxel for voxel, _ in steps]
    distances = [distance for _, distance in steps]
    assert voxels == [(19, 0, 0), (18, 0, 0), (17, 0, 0), (16, 0, 0), (15, 0, 0),
                      (20, 0, 0), (21, 0, 0), (22, 0, 0)]
    assert distances == [62, 190, 318, 384, 384, -66, -194, -322]
    words = steps_of_point(1000, 0, 0)
    assert decode_update(words[0]) == (2, 3, 62)
    assert decode_update(words[4]) == (1, 7, 384)


def test_negative_ray():
    steps = tm.march((1000, 0, 0), (2000, 0, 0), 1310, 384)
    assert [voxel[0] for voxel, _ in steps] == [19, 20, 21, 22, 23, 18, 17, 16]
    assert steps[0][1] == -63
    assert steps[1][1] == 65


def test_diagonal_tie_takes_lower_axis():
    steps = tm.march((1000, 1000, 0), (900, 900, 0), 1310, 384)
    assert [voxel[:2] for voxel, _ in steps] == [(19, 19), (18, 19), (18, 18), (17, 18), (17, 17),
                                                 (20, 19), (20, 20), (21, 20)]
    assert [distance for _, distance in steps] == [62, 190, 190, 318, 318, -66, -66, -194]


def test_shift_and_boundary_start():
    # a_y = 2 >> 1 = 1 keeps y active, and b_y = f_y = 0 makes y step first toward the sensor
    steps = tm.march((1000, 0, 0), (-4000, -2, 0), 1310, 384)
    assert steps[1][0] == (19, -1, 0)
    # a_y = 1 >> 1 = 0 makes y inactive
    steps = tm.march((1000, 0, 0), (-4000, -1, 0), 1310, 384)
    assert all(voxel[1] == 0 for voxel, _ in steps)
    assert tm.march((5, 6, 7), (5, 6, 7), 1310, 384) == []


def test_band_and_voxel_wrap():
    steps = tm.march((1000, 0, 0), (0, 0, 0), 1310, 10)
    assert [distance for _, distance in steps] == [10, 10, 10, 10, 10, -10, -10, -10]
    # voxel 1 mm: p8 keeps 24 bits, so x = 32768 mm wraps to voxel -32768
    assert tm.voxel_position(32768, 65536) == (-(1 << 23), -32768, 0)


# Processing order

def all_pending(model):
    entries = []
    for item in model.slices:
        entries += item.pending
    return [step for _, step in sorted(entries)]


def test_arrival_order():
    model = new_model()
    points = [(1000 + 97 * i, 40 * (i % 13), -30 * (i % 7)) for i in range(300)]
    expected = []
    for p in points:
        model.packet(point(*p))
        expected += steps_of_point(*p)
        assert all_pending(model) == expected
    model.packet(frame_end(3))
    assert all_pending(model)[-4:] == [tm.fence_step(3)] * 4


def test_control_in_order():
    model = new_model()
    model.packet(config(80, 200, 40))
    model.packet(frame_start(10, 20, 30, 5))
    points = [(1000 + 97 * i, 40 * i, -30 * i) for i in range(5)]
    for p in points[:3]:
        model.packet(point(*p))
    model.packet((7 << 124) | 123)
    model.packet(config(50, 384, 20))
    for p in points[3:]:
        model.packet(point(*p))
    model.packet(frame_end(5))
    expected = [tm.config_step(40)] * 4 + [tm.frame_step(5)] * 4
    for p in points[:3]:
        expected += steps_of_point(*p, origin=(10, 20, 30), voxel_mm=80, band=200)
    expected += [tm.config_step(20)] * 4
    for p in points[3:]:
        expected += steps_of_point(*p, origin=(10, 20, 30))
    expected += [tm.fence_step(5)] * 4
    assert all_pending(model) == expected


def test_march_order_within_a_slice():
    # the ray passes blocks (0, 0, 0), (1, 0, 0), (1, 1, 0) and (1, 1, 1); the first and last share slice 0
    model = new_model()
    model.packet(point(360, 360, 360))
    words = steps_of_point(360, 360, 360)
    first, last = key_of(0, 0, 0), key_of(1, 1, 1)
    assert slice_of(first) == slice_of(last) == 0
    assert model.pending_steps(0) == [word for word in words if slice_of(decode_update(word)[0]) == 0]
    assert decode_update(model.pending_steps(0)[-1])[0] == last
    model.retire_all()
    assert model.slot(0, 0)[1] == first
    assert model.slot(0, 1)[1] == last


# Map

def test_allocation_update_and_query():
    model = new_model()
    model.packet(frame_start(0, 0, 0, 9))
    model.packet(point(1000, 0, 0))
    model.packet(frame_end(9))
    model.retire_all()
    key = 2
    s, index = hash_key(key)
    assert model.slot(s, 0) == (True, key, index, 9)
    assert model.updates_applied(s) == 7
    row0 = model.block(s, 0)[0]
    assert tm.read_voxel(row0, 3) == (62 << 6) | 1
    assert tm.read_voxel(row0, 4) == ((-66 & 0x3FF) << 6) | 1
    beats = model.page(QUERY, s, 0)
    assert beats == [((1 << 63) | (9 << 46) | (index << 39) | key, 1, OK, model.retired(s))]
    assert model.page(QUERY, s, 1) == [(0, 1, OK, model.retired(s))]


def test_probe_limit_and_no_slot():
    model = new_model()
    keys = keys_with_hash(1, 126, 9)
    inject(model, 1, [tm.update_step(key, 0, 5) for key in keys])
    model.retire_all()
    assert [model.slot(1, slot)[1] for slot in range(8)] == keys[:8]
    assert model.events() == [(1, (1 << 60) | (1 << 59) | keys[8])]
    assert model.updates_applied(1) == 8

    # the entry after the run still takes a key whose probe wraps past entry 127
    other = keys_with_hash(1, 127, 1)[0]
    inject(model, 1, [tm.update_step(other, 0, 5)])
    model.retire_all()
    assert model.slot(1, 8)[1] == other
    assert model.slices[1].table[(127 + 7) % 128] == (other, 8)

    model = new_model()
    keys = keys_of_slice(2, 33)
    inject(model, 2, [tm.update_step(key, 0, 5) for key in keys])
    model.retire_all()
    assert all(model.slot(2, slot)[0] for slot in range(32))
    assert model.events() == [(2, (2 << 60) | keys[32])]


def test_tombstone_reuse():
    model = new_model()
    a, b, c = keys_with_hash(0, 10, 3)
    inject(model, 0, [tm.update_step(a, 0, 7), tm.update_step(b, 0, 7)])
    model.retire_all()
    beats = model.page(EVICT, 0, 0)
    assert len(beats) == 64 and beats[-1][1] == 1 and beats[0][2] == OK
    assert model.slices[0].table[10] == tm.TOMBSTONE
    assert model.slot(0, 0) == (False, 0, 0, 0)
    inject(model, 0, [tm.update_step(b, 0, 7), tm.update_step(c, 0, 7)])
    model.retire_all()
    assert model.slot(0, 1)[1] == b
    assert tm.read_voxel(model.block(0, 1)[0], 0) & 0x3F == 2
    assert model.slot(0, 0)[1] == c
    assert model.slices[0].table[10] == (c, 0)
    assert model.block(0, 0)[0] == (7 << 6) | 1
    assert model.page(READ, 0, 5) == [(0, 1, EMPTY, 4)]
    assert model.page(EVICT, 0, 5) == [(0, 1, EMPTY, 4)]


def test_load():
    model = new_model()
    rows = [(r * 0x1234567) & tm.MASK_128 for r in range(64)]
    key = keys_of_slice(3, 1)[0]
    assert model.page(LOAD, 3, 17, [key] + rows) == [(0, 1, OK, 0)]
    assert model.block(3, 0) == rows
    assert model.page(LOAD, 3, 0, [key] + rows) == [(0, 1, PRESENT, 0)]
    inject(model, 3, [tm.update_step(key, 0, 5)])
    model.retire_all()
    assert model.block(3, 0)[1:] == rows[1:]
    assert model.updates_applied(3) == 1

    for other in keys_of_slice(3, 32)[1:]:
        assert model.page(LOAD, 3, 0, [other] + rows)[0][2] == OK
    spare = keys_of_slice(3, 33)[32]
    assert model.page(LOAD, 3, 0, [spare] + rows) == [(0, 1, FULL, 1)]


def test_retire_counts():
    model = new_model()
    inject(model, 0, [tm.config_step(10), tm.frame_step(4), tm.fence_step(4)])
    assert model.pending_steps(0) == [tm.config_step(10), tm.frame_step(4), tm.fence_step(4)]
    model.retire(0, 2)
    assert model.retired(0) == 2
    assert model.slices[0].cap == 10 and model.slices[0].frame == 4
    try:
        model.retire(0, 5)
    except ValueError:
        pass
    else:
        raise AssertionError("retire past the pending steps must fail")


# Events

def test_filter_and_frame_done():
    model = new_model()
    keys = keys_with_hash(0, 50, 14)
    inject(model, 0, [tm.frame_step(6)] + [tm.update_step(key, 0, 1) for key in keys[:8]])
    failing = keys[8:]
    inject(model, 0, [tm.update_step(key, 0, 1) for key in failing[:5]])
    inject(model, 0, [tm.update_step(failing[4], 0, 1), tm.update_step(failing[0], 0, 1)])
    for s in range(4):
        inject(model, s, [tm.fence_step(6)])
    inject(model, 0, [tm.update_step(failing[4], 0, 1)])
    model.retire_all()
    reported = [event[1] & tm.MASK_39 for event in model.events() if event[0] is not None]
    assert reported == failing[:5] + [failing[0], failing[4]]
    frame_done = [event for event in model.events() if event[0] is None]
    assert frame_done == [(None, (1 << 62) | (6 << 43))]
    assert model.events()[0][1] == (1 << 59) | (6 << 43) | failing[0]


def test_held_events_count_as_dropped():
    model = new_model()
    keys = keys_of_slice(1, 40)
    inject(model, 1, [tm.update_step(key, 0, 1) for key in keys])
    model.hold_events(passing=[0, 1, 0, 0])
    for s in range(4):
        inject(model, s, [tm.fence_step(2)])
    model.retire_all()
    fails = [event for event in model.events() if event[0] == 1]
    assert [event[1] & tm.MASK_39 for event in fails] == keys[32:37]
    assert model.events()[-1] == (None, (1 << 62) | (2 << 43) | 3)
    model.release_events()
    for s in range(4):
        inject(model, s, [tm.fence_step(3)])
    model.retire_all()
    assert model.events()[-1] == (None, (1 << 62) | (3 << 43))


# Reset and scene

def test_reset():
    model = new_model()
    model.packet(config(20, 100, 9))
    model.packet(point(1000, 0, 0))
    model.packet(frame_end(1))
    model.retire_all()
    s = hash_key(steps_of_point(1000, 0, 0, voxel_mm=20, band=100)[0] >> 19 & tm.MASK_39)[0]
    kept = model.block(s, 0)
    model.packet(point(5, 5, 5))
    model.reset()
    assert all(model.retired(s) == 0 and model.pending_steps(s) == [] for s in range(4))
    assert all(not model.slot(s, slot)[0] for s in range(4) for slot in range(32))
    assert model.events() == []
    assert model.block(s, 0) == kept
    model.packet(point(1000, 0, 0))
    model.packet(frame_end(1))
    assert all_pending(model)[:8] == steps_of_point(1000, 0, 0)


# Revised step path

def test_point_records_rebuild_the_march():
    cases = [((1000, 0, 0), (0, 0, 0), 50, 384), ((1000, 1000, 0), (900, 900, 0), 50, 384),
             ((360, 360, 360), (0, 0, 0), 50, 384), ((1000, 0, 0), (-4000, -2, 0), 50, 10),
             ((524280, 0, 0), (0, 0, 0), 16, 384), ((-524288, 3, -9), (1000, 0, 0), 16, 511),
             ((-3000, 2500, -700), (120, -80, 40), 80, 0)]
    for p, origin, voxel_mm, band in cases:
        inv = tm.inverse_voxel_size(voxel_mm)
        record = load_study.point_record(p, origin, inv, band)
        assert record >> 100 == 0
        expected = [(slice_of(tm.block_key(u)), tm.block_key(u), tm.voxel_offset(u), distance)
                    for u, distance in tm.march(p, origin, inv, band)]
        assert load_study.expand_record(record) == expected
    assert load_study.point_record((5, 6, 7), (5, 6, 7), 1310, 384) is None
    # behind the surface the x voxel wraps from 32767 to -32768, which clamps the distance to +band
    assert [step[3] for step in load_study.expand_record(
        load_study.point_record((524280, 0, 0), (0, 0, 0), 4096, 384))][5:] == [384, 384, 384]


def test_ring_path_keeps_the_reference_order():
    packets = room_scene(2, 16, 12, seed=2)
    model = new_model()
    for word in packets:
        model.packet(word)
    result = load_study.simulate_ring(load_study.arrival_items(packets, slice_of), 32, trace=True)
    for s in range(4):
        expected = []
        for step in model.pending_steps(s):
            if tm.step_kind(step) == STEP_UPDATE:
                expected.append((STEP_UPDATE, tm.field(step, 19, 39), tm.field(step, 10, 9)))
            else:
                expected.append((tm.step_kind(step), None, None))
        assert result["sent"][s] == expected


def test_scene():
    packets = room_scene(2, 8, 6, seed=3)
    assert packets[0] >> 124 == 3
    assert len(packets) == 1 + 2 * (2 + 48)
    assert packets == room_scene(2, 8, 6, seed=3)
    summary = scene_summary(packets)
    assert summary["points"] == 96 and summary["frames"] == 2
    assert summary["failures"] == 0


if __name__ == "__main__":
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        test()
        print(f"pass {name}")
    print(f"{len(tests)} tests passed")
