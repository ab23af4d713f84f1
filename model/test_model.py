import sys
import traceback

import gen_cases
from fdeq_model import (CTRL, LANES, SLOTS, Fdeq, PortInputs, UNITY_TAP, filter_side,
                        gradient_delta, group_taps, identity_tap, pack_lanes, pack_tap, rshift,
                        sat10, sat16, split_tap_index, tap_index, updated_tap)

SAMPLE = ((60, -70), (-45, 33))
ERROR = ((15, -9), (-12, 7))


def beat(x, y):
    return (x, y)


def taps_with(term, tap, output=0):
    taps = [[(0, 0)] * 4 for _ in range(2)]
    taps[output][term] = tap
    return taps


def test_unity_tap_passes_input():
    for sample in ((0, 0), (1, -1), (127, -128), (-128, 127), (-37, 90)):
        pair = (beat(sample, (5, 6)), beat((7, 8), (9, 10)))
        zx, zy = filter_side(taps_with(0, (UNITY_TAP, 0)), pair, 0, 0)
        assert zx == sample
        assert zy == (0, 0)


def test_minus_128_plain_and_conjugated():
    # a tap of (-8192, -8192) is hr = hi = -128, and every input part is -128
    tap = (-8192, -8192)
    full = (-128, -128)
    pair = (beat(full, full), beat(full, full))

    plain, _ = filter_side(taps_with(0, tap), pair, 0, 0)
    assert plain == (0, 128)
    conjugated, _ = filter_side(taps_with(2, tap), pair, 0, 0)
    assert conjugated == (128, 0)
    conjugated_other_side, _ = filter_side(taps_with(3, tap), pair, 1, 0)
    assert conjugated_other_side == (128, 0)

    assert gradient_delta(full, pair, 0, 0, 0, 4) == (32768, 0)
    assert gradient_delta(full, pair, 0, 2, 0, 4) == (0, 32768)
    assert gradient_delta(full, pair, 1, 3, 0, 4) == (0, 32768)


def test_sat10_both_ways():
    assert sat10(511) == 511
    assert sat10(512) == 511
    assert sat10(-512) == -512
    assert sat10(-513) == -512

    pair = (beat((127, -128), (0, 0)), beat((0, 0), (0, 0)))
    zx, _ = filter_side(taps_with(0, (UNITY_TAP, 0)), pair, 0, 4)
    assert zx == (511, -512)
    zx, _ = filter_side(taps_with(0, (UNITY_TAP, 0)), pair, 0, -4)
    assert zx == (8, -8)


def test_rshift_rounding():
    assert rshift(-5, 0) == -5
    assert rshift(32768, 0) == 32768
    assert rshift(3, 1) == 2
    assert rshift(1, 1) == 1
    assert rshift(-1, 1) == 0
    assert rshift(-3, 1) == -1
    assert rshift(1 << 22, 23) == 1
    assert rshift((1 << 22) - 1, 23) == 0
    assert rshift(-(1 << 22), 23) == 0
    assert rshift(-(1 << 22) - 1, 23) == -1
    assert rshift(65535, 23) == 0


def test_sat16():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768


def test_groups():
    assert group_taps(1, 2) == [(2, 0), (2, 1), (3, 0), (3, 1)]
    assert group_taps(3, 4) == [(3, 0), (3, 1)]
    assert group_taps(5, 8) == [(2, 1)]


def applied_visits(error_beat):
    """Visits that apply slot 0 of an error frame for frame 0 started at beat error_beat of frame 2."""
    model = Fdeq()
    model.apb_write(CTRL, 0x52)
    model.apb_write(CTRL, 0x51)
    data = pack_lanes([((1, 2), (3, 4))] * 8)
    error = pack_lanes([((5, -6), (7, 8))] * 8)
    error_start = 128 + error_beat
    for edge in range(6 * 64):
        first_input = edge % 64 == 0 and edge < 5 * 64
        in_valid = int(edge < 5 * 64)
        err_valid = int(error_start <= edge < error_start + 64)
        model.step(PortInputs(in_valid, int(first_input), 4, data,
                              err_valid, int(edge == error_start), 0, error))
    assert not model.ambiguities
    return [edge for edge, slot, outcome, _ in model.visit_log if slot == 0 and outcome == "applied"]


def test_store_write_before_visit_is_applied():
    # second beat at 189, store write at 192, visit of slot 0 in frame 3 at 193
    assert applied_visits(60) == [193]


def test_store_write_on_visit_edge_waits_a_sweep():
    # second beat at 190, store write at 193, the same edge as the visit
    assert applied_visits(61) == [257]


def drive(model, lines):
    """Steps the model through (in_first, err_valid, err_first, err_frame) tuples, input always valid."""
    data = pack_lanes([((1, 2), (3, 4))] * 8)
    for in_first, err_valid, err_first, err_frame in lines:
        model.step(PortInputs(1, in_first, 4, data, err_valid, err_first, err_frame, data))


def test_blackout_after_core_reset():
    model = Fdeq()
    model.core_reset()
    model.apb_write(CTRL, 0x51)

    # a frame that starts at the first edge is not seen
    lines = [(int(edge == 0), 0, 0, 0) for edge in range(64)]
    lines += [(int(edge % 64 == 0), 0, 0, 0) for edge in range(64, 5 * 64)]
    for edge in range(250, 314):
        lines[edge] = (lines[edge][0], 1, int(edge == 250), 0)
    drive(model, lines)
    assert model.frame_count == 4
    assert model.err_rejected == 1

    lines = [(int(edge % 64 == 0), 1, int(edge == 330), 1) for edge in range(320, 394)]
    drive(model, lines)
    assert model.err_accepted == 1
    assert not model.ambiguities


def blackout_acceptances(third_edge_taken):
    """Edges after the rise of rst_n of one-beat error frames for frame 0 that are accepted."""
    model = Fdeq()
    model.core_reset(third_edge_taken)
    model.apb_write(CTRL, 0x51)
    lines = [(int(edge % 64 == 3), int(319 <= edge <= 323), int(319 <= edge <= 323), 0)
             for edge in range(330)]
    accepted = []
    for edge, line in enumerate(lines):
        before = model.err_accepted
        drive(model, [line])
        if model.err_accepted > before:
            accepted.append(edge + 1)
    return accepted


def test_blackout_ends_319_cycles_after_first_taking_edge():
    # the 322nd edge after rst_n rises, or the 323rd when the third edge takes no beats
    assert blackout_acceptances(True) == [322, 323, 324]
    assert blackout_acceptances(False) == [323, 324]


def frames_seen_after_reset(first_edge, third_edge_taken=False):
    model = Fdeq()
    model.core_reset(third_edge_taken)
    drive(model, [(int(edge == first_edge), 0, 0, 0) for edge in range(first_edge + 64)])
    return model.frame_count, len(model.ambiguities)


def test_third_edge_after_reset():
    assert frames_seen_after_reset(1) == (0, 0)
    assert frames_seen_after_reset(2) == (0, 1)
    assert frames_seen_after_reset(2, third_edge_taken=True) == (1, 1)
    assert frames_seen_after_reset(3) == (1, 0)


# traffic with one sample and one error value in every lane

def adapting_model():
    model = Fdeq()
    model.apb_write(CTRL, 0x02)
    model.apb_write(CTRL, 0x01)
    return model


def error_beats(start, number, length=64, pauses=None):
    """Edges of an error frame's beats, with pauses mapping a beat to the idle cycles before it."""
    pauses = pauses or {}
    edges = []
    edge = start
    for beat in range(length):
        if beat > 0:
            edge += 1 + pauses.get(beat, 0)
        edges.append(edge)
    return number, edges


def traffic(model, stop, frames, errors=(), actions=None):
    """Steps the model to edge stop with 64-beat input frames at the given first edges."""
    inputs = {}
    for start in frames:
        for beat in range(64):
            inputs[start + beat] = int(beat == 0)
    error_lines = {}
    for number, edges in errors:
        for beat, edge in enumerate(edges):
            error_lines[edge] = (int(beat == 0), number if beat == 0 else 0)
    data = pack_lanes([SAMPLE] * LANES)
    error = pack_lanes([ERROR] * LANES)
    actions = actions or {}
    while model.edge < stop:
        edge = model.edge
        if edge in actions:
            actions[edge](model)
        first, number = error_lines.get(edge, (0, 0))
        model.step(PortInputs(int(edge in inputs), inputs.get(edge, 0), 0, data,
                              int(edge in error_lines), first, number, error))
    assert not model.ambiguities, model.ambiguities


def outcomes(model, acceptance):
    seen = {}
    for edge, slot, outcome, owner in model.visit_log:
        if owner == acceptance:
            seen.setdefault(outcome, []).append(slot)
    return seen


def expected_tap(term, side, output, start):
    """A tap after one update from start by the error and sample of every lane."""
    pair = (SAMPLE, SAMPLE)
    delta = gradient_delta(ERROR[output], pair, side, term, 0, 0)
    return updated_tap(start, delta)


def test_output_timing():
    model = adapting_model()
    traffic(model, 100, [10])
    second_beats = {slot: 10 + 2 * slot + 1 for slot in range(SLOTS)}
    for edge, slot, side, line in model.filter_log:
        assert edge == second_beats[slot] + 3 + side
        assert line == second_beats[slot] + 9 + side
    assert len(model.filter_log) == 2 * SLOTS


def test_takeover_drops_pending_slots():
    # frame 0's errors are visited in frame 3 from edge 193, and the third accepted frame
    # takes their buffer over with its slot 0 write at 204, four edges after its acceptance
    model = adapting_model()
    errors = [error_beats(133, 0), error_beats(198, 1, length=1), error_beats(200, 1)]
    traffic(model, 500, [64 * frame for frame in range(6)], errors)
    first = outcomes(model, 0)
    assert first["applied"] == [0, 1, 2, 3, 4, 5]
    assert first["replaced"] == list(range(6, SLOTS))
    assert outcomes(model, 1) == {}
    assert outcomes(model, 2) == {"applied": list(range(SLOTS))}
    assert model.err_dropped == (SLOTS - 6) * LANES


def third_acceptance(start):
    """Error frames for frame 1 with two beats at start, for frame 1 with one beat and for
    frame 2, each on the next edge, so that the third is accepted into the first one's
    buffer before the first one's slot 0 reaches the store at start + 4."""
    model = adapting_model()
    errors = [error_beats(start, 1, length=2), error_beats(start + 2, 1, length=1),
              error_beats(start + 3, 2)]
    traffic(model, 700, [64 * frame for frame in range(8)], errors)
    return model


def test_third_acceptance_takes_over_with_own_values():
    # the first frame's slot 0 is written at 256 with its own group, term 0, and applied at
    # 257 before the third frame takes the buffer over at 259 for term 2
    model = third_acceptance(252)
    assert outcomes(model, 0) == {"applied": [0]}
    assert outcomes(model, 2) == {"applied": list(range(SLOTS))}
    assert model.err_dropped == 0
    for output in range(2):
        for side in range(2):
            once = expected_tap(0, side, output, identity_tap(0, output))
            assert model.taps[tap_index(5, 0, 0, side, output)] == once
            assert model.taps[tap_index(5, 0, 1, side, output)] == identity_tap(0, output)
            assert model.taps[tap_index(5, 2, 0, side, output)] == expected_tap(2, side, output, (0, 0))


def test_takeover_on_visit_of_slot_zero():
    # the third frame's slot 0 write at 257 takes the buffer over on the visit of the first
    # frame's slot 0, which is dropped and counted once, and waits for the visit at 321
    model = third_acceptance(250)
    assert outcomes(model, 0) == {"replaced": [0]}
    assert outcomes(model, 2) == {"applied": list(range(SLOTS))}
    assert [entry[0] for entry in model.visit_log if entry[3] == 2][:2] == [321, 323]
    assert model.err_dropped == LANES
    for side in range(2):
        assert model.taps[tap_index(5, 0, 0, side, 0)] == identity_tap(0, 0)


def late_frame_outcomes(delay):
    """Outcomes of an error frame for frame 0 that starts delay cycles after it."""
    model = adapting_model()
    traffic(model, 800, [64 * frame for frame in range(10)], [error_beats(delay, 0)])
    return {outcome: len(slots) for outcome, slots in outcomes(model, 0).items()}


def test_loop_limit():
    assert late_frame_outcomes(252) == {"applied": SLOTS}
    assert late_frame_outcomes(253) == {"dropped": SLOTS}


def test_held_age_rises_at_frame_start():
    # accepted at age 3 one cycle before frame 4 starts, taken over after it
    assert late_frame_outcomes(255) == {"dropped": SLOTS}


def test_age_saturates_over_long_pause():
    # slots 2 and later arrive in frame 19, when frame 0 is 19 frames old
    model = adapting_model()
    errors = [error_beats(133, 0, pauses={4: 17 * 64})]
    traffic(model, 1700, [64 * frame for frame in range(24)], errors)
    assert outcomes(model, 0) == {"applied": [0, 1], "dropped": list(range(2, SLOTS))}
    assert model.err_dropped == (SLOTS - 2) * LANES


def stopped_input_outcomes(frames):
    """Outcomes of an error frame for frame 0 after input stops with frame frames - 1."""
    model = adapting_model()
    traffic(model, 64 * frames + 300, [64 * frame for frame in range(frames)],
            [error_beats(64 * frames + 100, 0)])
    return {outcome: len(slots) for outcome, slots in outcomes(model, 0).items()}


def test_age_check_counts_stored_latest():
    assert stopped_input_outcomes(4) == {"applied": SLOTS}
    assert stopped_input_outcomes(5) == {"dropped": SLOTS}


def test_history_lookup_before_edge():
    # Frame 1 completes at 127 and entry 1 is rewritten by frame 9 at 576. A lookup on
    # each of those edges sees the entry as it stood before, so the first is rejected and
    # the second takes frame 1, whose age is 7 after the start on its edge.
    model = adapting_model()
    errors = [error_beats(127, 1, length=1), error_beats(128, 1, length=1),
              error_beats(576, 1)]
    traffic(model, 800, [64 * frame for frame in range(10)], errors)
    assert model.err_rejected == 1
    assert model.err_accepted == 2
    assert outcomes(model, 1) == {"dropped": list(range(SLOTS))}


def test_first_accepted_buffer_applied_first():
    # the second frame (buffer 1) writes slot 0 only, the third (buffer 0) writes it two
    # cycles later, and both are pending at the visit of slot 0 in frame 5
    model = adapting_model()
    errors = [error_beats(133, 0), error_beats(261, 2, length=2), error_beats(263, 3)]
    traffic(model, 600, [64 * frame for frame in range(8)], errors)
    zero = [entry for entry in model.visit_log if entry[1] == 0 and entry[3] > 0]
    assert zero == [(321, 0, "waited", 2), (321, 0, "applied", 1), (385, 0, "applied", 2)]
    assert outcomes(model, 2)["applied"] == list(range(1, SLOTS)) + [0]


def off_grid_outcomes(start):
    """Visits of the error frames for frames 0 and 1 around a frame that starts off the grid.

    The old grid visits slot s at 193 + 2s and the new one at start + 2s + 1.
    """
    model = adapting_model()
    frames = [0, 64, 128] + [start + 64 * frame for frame in range(4)]
    traffic(model, 700, frames, [error_beats(133, 0), error_beats(197, 1)])
    return {(acceptance, slot): (edge, outcome)
            for edge, slot, outcome, acceptance in model.visit_log}, model


def test_off_grid_start_cancels_old_visits():
    # at 202 the old grid's visit of slot 5 at 203 is cancelled, and slot 5 keeps its flag
    # for the new grid's visit at 213, 76 cycles after its second beat at 144
    visits, model = off_grid_outcomes(202)
    assert [visits[(0, slot)] for slot in range(5)] == [(193 + 2 * slot, "applied")
                                                         for slot in range(5)]
    cancelled = [entry for entry in model.visit_log if entry[2] == "cancelled"]
    assert cancelled == [(203, 5, "cancelled", 0)]
    assert visits[(0, 5)] == (213, "applied")
    assert visits[(0, 6)] == (215, "applied")
    assert max(model.tap_latencies) == 76

    # slot 0 of the next error frame is written at 201 and waits for the new grid's first
    # visit of slot 0 at 267, not the one at 203
    assert visits[(1, 0)] == (267, "applied")
    assert model.err_dropped == 0

    # a start on the old grid's visit of slot 5 cancels that visit at its own edge
    visits, model = off_grid_outcomes(203)
    cancelled = [entry for entry in model.visit_log if entry[2] == "cancelled"]
    assert cancelled == [(203, 5, "cancelled", 0)]
    assert visits[(0, 5)] == (214, "applied")
    assert visits[(1, 0)] == (268, "applied")


def revisit_after_off_grid_start(update_frames):
    """Slot 1 of one tap group, updated at 259 on the grid of 0 and again at 263 on the
    grid of a frame that starts at 260.

    The error frame for frame 1 at 251 - U writes slots 0 and 1 and is cut by U - 1
    one-beat frames, so the error frame for frame 2 at 256 is accepted U later and
    updates the same group. Its slot 0 takes the buffer over at 260, after slot 1 of the
    first frame was visited at 259, and its slot 1 is written at 262.
    """
    model = Fdeq(update_frames)
    model.apb_write(CTRL, 0x02)
    model.apb_write(CTRL, 0x01)
    first = 251 - update_frames
    errors = [error_beats(first, 1, length=4)]
    errors += [error_beats(first + 4 + beat, 1, length=1) for beat in range(update_frames - 1)]
    errors += [error_beats(256, 2)]
    frames = [0, 64, 128, 192, 260, 324, 388, 452]
    inputs = {start + beat for start in frames for beat in range(64)} | {256, 257, 258, 259}
    starts = set(frames) | {256}
    error_lines = {}
    for number, edges in errors:
        for beat, edge in enumerate(edges):
            error_lines[edge] = (int(beat == 0), number if beat == 0 else 0)
    data = pack_lanes([SAMPLE] * LANES)
    error = pack_lanes([ERROR] * LANES)
    while model.edge < 300:
        edge = model.edge
        first_beat, number = error_lines.get(edge, (0, 0))
        model.step(PortInputs(int(edge in inputs), int(edge in starts), 0, data,
                              int(edge in error_lines), first_beat, number, error))
    assert not model.ambiguities, model.ambiguities
    return model


def test_revisit_takes_taps_after_previous_write():
    # The second update reads side 0 at 266 and side 1 at 267, after the first one wrote
    # them at 265 and 266, so the tap takes both deltas. With U = 8 the single side is
    # written at 266, the edge of the second read, which returns the written word.
    for update_frames in (2, 4, 8):
        model = revisit_after_off_grid_start(update_frames)
        slot_one = [(edge, outcome, owner) for edge, slot, outcome, owner in model.visit_log
                    if slot == 1]
        assert slot_one == [(259, "applied", 0), (263, "applied", update_frames)]
        for term, side in group_taps(0, update_frames):
            for output in range(2):
                start = identity_tap(term, output)
                once = expected_tap(term, side, output, start)
                twice = expected_tap(term, side, output, once)
                index = tap_index(3, term, 1, side, output)
                writes = [(edge, value) for edge, tap, value in model.tap_log if tap == index]
                assert [value for _, value in writes] == [once, twice]
                assert model.taps[index] == twice != once


def test_partitions_see_frame_two_edges_late():
    # frame 4 is cut after one beat and writes no slot, and frame 5 starts on the grid at
    # 320. At 321 the partitions still see frame 4 with w = 0, so slot 0 of the error frame
    # for frame 0 has A + w = 4 and is applied. Slots 1 to 31 are visited after frame 5
    # has reached the partitions and are dropped with A + w = 5.
    model = adapting_model()
    inputs = [0, 64, 128, 192]
    data = pack_lanes([SAMPLE] * LANES)
    error = pack_lanes([ERROR] * LANES)
    _, edges = error_beats(290, 0)
    while model.edge < 700:
        edge = model.edge
        full = any(start <= edge < start + 64 for start in inputs + [320])
        first = int(edge in inputs or edge in (256, 320))
        in_valid = int(full or edge == 256)
        err_valid = int(edge in edges)
        model.step(PortInputs(in_valid, first, 0, data, err_valid, int(edge == 290), 0, error))
    assert not model.ambiguities, model.ambiguities
    assert model.cut_frames == 1
    assert outcomes(model, 0) == {"applied": [0], "dropped": list(range(1, SLOTS))}


def test_single_side_group_written_late():
    # with UPDATE_FRAMES = 8 the first error frame updates term 0 of side 0 only, and
    # slot s visited at 193 + 2s is written at 200 + 2s
    model = Fdeq(8)
    model.apb_write(CTRL, 0x02)
    model.apb_write(CTRL, 0x01)
    traffic(model, 400, [64 * frame for frame in range(5)], [error_beats(133, 0)])
    writes = sorted({edge for edge, _, _ in model.tap_log if edge > 0})
    assert writes == [200 + 2 * slot for slot in range(SLOTS)]
    updated = {split_tap_index(index)[1:4:2] for edge, index, _ in model.tap_log if edge > 0}
    assert updated == {(0, 0)}
    assert model.tap_latencies == [66] * SLOTS


def tap_after_write(landing_edge):
    """Taps of word (partition 2, term 0, slot 0, side 0) after an APB write of its x half.

    Slot 0 is visited at 193, so the update reads the word at 196 and writes it at 199. The
    macro is free before that write only, because the sweep writes it on every later cycle.
    """
    model = adapting_model()
    written = tap_index(2, 0, 0, 0, 0)
    actions = {}
    if landing_edge is not None:
        actions[landing_edge] = lambda model: model.request_tap_write(written, pack_tap((-700, 900)))
    traffic(model, 400, [64 * frame for frame in range(4)], [error_beats(133, 0)], actions)
    return model.taps[written], model.taps[written + 1]


def test_apb_write_cancels_own_half():
    x_tap, y_tap = tap_after_write(None)
    assert x_tap == expected_tap(0, 0, 0, (UNITY_TAP, 0))
    assert y_tap == expected_tap(0, 0, 1, (0, 0)) != (0, 0)

    assert tap_after_write(196) == (expected_tap(0, 0, 0, (-700, 900)), y_tap)
    assert tap_after_write(197) == ((-700, 900), y_tap)
    assert tap_after_write(198) == ((-700, 900), y_tap)


def test_preset_cancels_update_in_flight():
    # the preset runs from 197 to 260 and writes words 62 and 63 between the reads (258,
    # 259) and the writes (261, 262) of slot 31, while the second frame's update of slot 0
    # reads word 0 after the preset and lands
    model = adapting_model()

    # taps that only the preset restores
    for index in range(0, 4096, 3):
        model.taps[index] = (1000, -1000)

    errors = [error_beats(133, 0), error_beats(197, 1)]
    actions = {197: lambda model: model.request_preset()}
    traffic(model, 400, [64 * frame for frame in range(5)], errors, actions)

    for partition in range(LANES):
        for slot in range(SLOTS):
            for side in range(2):
                for output in range(2):
                    tap = model.taps[tap_index(partition, 0, slot, side, output)]
                    assert tap == identity_tap(0, output)
        updated = model.taps[tap_index(partition, 1, 0, 0, 1)]
        assert updated == expected_tap(1, 0, 1, identity_tap(1, 1))


def test_lone_write_masks_only_reads_between_its_landings():
    # Adaptation is off, so no update meets either write. The first write's window ends at
    # line 99, between the filter's reads of word 0 at 68 and 132, and the second's at 139,
    # after the read at 132, whose output beat on line 138 is the only one masked.
    case = gen_cases.Case("lone writes", 1)
    case.preset()
    for start in range(0, 320, 64):
        case.input_frame(start, 0)
    case.during_write(74, tap_index(1, 0, 0, 0, 1), (-2200, 2900))
    case.during_read(100, tap_index(1, 0, 0, 1, 0))
    case.during_write(126, tap_index(2, 1, 0, 0, 0), (1900, -2600))
    case.during_read(140, tap_index(2, 1, 0, 0, 1))
    _, expect, either, _ = gen_cases.simulate(case)
    masked = [line for line, word in enumerate(expect) if int(word, 16) >> 326 & 1]
    assert masked == [138]
    assert not either


def main():
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError:
            failed += 1
            frame = traceback.extract_tb(sys.exc_info()[2])[-1]
            print("FAILED %s, line %d: %s" % (name, frame.lineno, frame.line))
        except Exception as error:
            failed += 1
            print("FAILED %s: %s: %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
