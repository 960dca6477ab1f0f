#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from the reference model.

Four-lane cases go into the folder given, two-lane cases into its l2 subfolder.

Usage: python3 model/make_cases.py tests/cases
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sbr_model as m  # noqa: E402
from case_builder import (Case, CTL_CONTIGUOUS, REF_BVALID, REF_CFG_FALL,  # noqa: E402
                          REF_WRITE_HANDSHAKE)
from scenes import Scene, correlation, pack_row  # noqa: E402

CURVE = tuple(0 if i < 12 else min(255, (i - 11) * 13) for i in range(32))


def start(case, hold=6):
    case.note("reset")
    case.idle(hold)
    case.pix_reset_high()
    case.cfg_reset_high()
    case.idle(8)


def frame(case, rows, gap=0):
    """Drive whole rows; gap idle slots between rows."""
    for index, pixels in enumerate(rows):
        if index and gap:
            case.idle(gap)
        case.row(pack_row(pixels, case.lanes), first=index == 0)


def place(rows, scene, spots, clip_level):
    for (row, column), kind in spots.items():
        rows[row][column] = scene.clipped_pixel(kind, clip_level=clip_level)


def isolated(spots):
    keys = list(spots)
    for i, (r0, c0) in enumerate(keys):
        for r1, c1 in keys[i + 1:]:
            assert max(abs(r0 - r1), abs(c0 - c1)) > 2, ((r0, c0), (r1, c1))


# Sustained workload

def workload(lanes=4):
    case = Case("workload", "sustained frames with a beat every cycle", lanes)
    beats = m.COLUMNS // lanes
    rng = random.Random(101)
    scene = Scene(rng)
    start(case)
    case.note("settings")
    case.commit(clip_level=4000, motion_low=300, motion_high=1200, frame_rows=4, weights=CURVE)

    case.note("frames")
    case.contiguous = True
    measured = None
    position = case.reserve_measure()
    for index in range(3):
        for row in range(4):
            case.row(pack_row(scene.natural_row(bright=0.012, motion=0.01), lanes), first=row == 0)
            if index and row == 1:
                case.read_counters(wait=False)
        if index == 1:
            end = case.frames[-1]["exp_end"]
            measured = (end - 3 * beats, end - 2 * beats - 1)
    case.contiguous = False
    for index in range(len(case.exp) - beats, len(case.exp)):
        control, data = case.exp[index]
        case.exp[index] = (control & ~CTL_CONTIGUOUS, data)
    case.measure(position, *measured)

    case.wait_output()
    case.read_counters()
    case.read_status()
    return case


# Bloom at lane, beat, row and frame edges

def bloom_edges(lanes=4):
    case = Case("bloom_edges", "single clipped pixels at lane, beat, row and frame edges", lanes)
    rng = random.Random(202)
    scene = Scene(rng, ratio=0x0C00)
    clip = 3500
    start(case)
    case.commit(clip_level=clip, exposure_ratio=0x0C00, frame_rows=4)

    case.note("corners, lanes and beat edges")
    first = {(0, 0): 1, (0, 1023): 2, (0, 123): 1, (0, 124 + 400): 1,
             (1, 240): 1, (1, 361): 2, (1, 482): 1, (1, 603): 3,
             (2, 723): 1, (2, 800): 2, (2, 64): 1,
             (3, 0): 1, (3, 1023): 3, (3, 883): 1, (3, 960): 2}
    if lanes == 2:
        # Both sides of the border between the macro halves
        first.update({(0, 511): 1, (3, 512): 2})
    isolated(first)
    rows = [scene.plain_row() for _ in range(4)]
    place(rows, scene, first, clip)
    frame(case, rows)

    case.note("row edges, next frame with no blanking")
    second = {(0, 500): 1, (0, 3): 1, (1, 0): 2, (2, 1023): 1, (1, 700): 1, (3, 4): 3,
              (3, 1020): 1, (2, 255): 1, (2, 256 + 4): 1}
    isolated(second)
    rows = [scene.plain_row() for _ in range(4)]
    place(rows, scene, second, clip)
    case.row(pack_row(rows[0], lanes), first=True)
    case.commit(wait=False, frame_rows=1)
    for pixels in rows[1:3]:
        case.row(pack_row(pixels, lanes))
    case.axi_wait(strict=True)
    case.row(pack_row(rows[3], lanes))

    case.note("one-row frames back to back")
    for spots in ({0: 1, 1023: 2, 515: 1, 256: 3, 700: 1},
                  {0: 2, 1023: 1, 516: 1, 255: 1, 701: 1}):
        pixels = scene.plain_row()
        for column, kind in spots.items():
            pixels[column] = scene.clipped_pixel(kind, clip_level=clip)
        case.row(pack_row(pixels, lanes), first=True)
    case.commit(frame_rows=2)

    case.note("frame ended early on a partial row")
    rows = [scene.plain_row() for _ in range(2)]
    place(rows, scene, {(0, 40): 1, (1, 399): 1, (1, 200): 2, (1, 600): 1, (1, 403): 1}, clip)
    beats = [pack_row(p, lanes) for p in rows]
    case.row(beats[0], first=True)
    case.row(beats[1][:100])
    case.idle(3)
    rows = [scene.plain_row() for _ in range(2)]
    place(rows, scene, {(0, 0): 1, (1, 1023): 1, (0, 1023): 3}, clip)
    frame(case, rows)
    case.wait_output()
    case.read_counters()
    case.read_status()
    case.clear_status()
    case.read_status()
    return case


# Long mid-row gaps

def gaps(lanes=4):
    if lanes == 2:
        case = Case("gaps", "one to three idle cycles between beats, long mid-row gaps and clipped pixels "
                    "on beat edges", lanes)
    else:
        case = Case("gaps", "long mid-row gaps and clipped pixels on beat edges", lanes)
    last = m.COLUMNS // lanes - 1
    rng = random.Random(303)
    scene = Scene(rng)
    clip = 3800
    start(case)
    case.commit(clip_level=clip, frame_rows=3, motion_low=200, motion_high=900)

    for number in range(2):
        case.note(f"frame {number}")
        rows = [scene.natural_row(bright=0.004, motion=0.02) for _ in range(3)]
        for pixels in rows:
            for column, pixel in enumerate(pixels):
                if max(pixel[0]) >= clip:
                    pixels[column] = scene.pixel(correlation(1200, 400, 0.3))
        long_gaps = {}
        for row in range(3):
            for beat in rng.sample(range(2, last - 5), 5):
                long_gaps[(row, beat)] = rng.choice((17, 30, 41, 64))
                column = lanes * beat
                target = rng.choice((column, column - 1))
                rows[row][target] = scene.clipped_pixel(rng.randint(1, 3), clip_level=clip)
        rows[1][lanes * last + lanes - 1] = scene.clipped_pixel(1, clip_level=clip)
        rows[2][lanes * last] = scene.clipped_pixel(2, clip_level=clip)
        long_gaps[(2, last)] = 70
        long_gaps[(1, 0)] = 50
        long_gaps[(2, 0)] = 33
        # Beat 1 of a row releases beat 0 of the row above, so these leave the first
        # output beat of a frame and of a row alone on rep_out
        long_gaps[(1, 2)] = 9
        long_gaps[(2, 2)] = 12
        for row, pixels in enumerate(rows):
            beats = pack_row(pixels, lanes)
            for beat, data in enumerate(beats):
                pause = long_gaps.get((row, beat), 0)
                # At two lanes every beat waits, so that neighbouring beats are read and written a few
                # cycles apart
                if not pause and (lanes == 2 or rng.random() < 0.04):
                    pause = rng.randint(1, 3)
                case.idle(pause)
                case.beats([(row == 0 and beat == 0, beat == 0, data)])
        case.idle(40 if number == 0 else 0)
    case.wait_output()
    case.read_counters()
    case.read_status()
    return case


# Settings per frame

# Slots between the last setting write's response and the next start of frame
SETTINGS_MARGIN = 16


def settings_case(lanes=4):
    case = Case("settings", "settings changed every frame, FRAME_ROWS 1 and 4, no blanking", lanes)
    rng = random.Random(404)
    scene = Scene(rng)
    start(case)
    case.commit(clip_level=3900, frame_rows=1)

    def new_settings(frame_rows):
        weights = list(case.models[0].cfg.weights)
        for index in rng.sample(range(12, 32), 6):
            weights[index] = rng.randrange(256)
        return dict(clip_level=rng.randint(3300, 4095), exposure_ratio=rng.randint(0x0800, 0x1800),
                    motion_low=rng.randint(100, 400), motion_high=rng.randint(500, 2000),
                    frame_rows=frame_rows, weights=tuple(weights))

    plan = [1, 1, 1, 1, 4, 4, 1, 1, 1]
    case.note("frames")
    # With one-row frames and no blanking a frame's last beat leaves about two frames
    # after its start of frame, so the counters of a frame are read two frames later.
    reads = []
    waiting = []
    for index, rows in enumerate(plan):
        following = plan[index + 1] if index + 1 < len(plan) else None
        for row in range(rows):
            beats = pack_row(scene.natural_row(bright=0.015, motion=0.02), lanes)
            case.row(beats[:16], first=row == 0)
            if row == 0:
                if following:
                    case.commit(wait=False, **new_settings(following))
                    if index == 2:
                        # Written while COMMIT reads 1, so the next start of frame takes it
                        case.write(m.CLIP_LEVEL, 3000, wait=False)
                for frame_entry in reads:
                    case.read_counters(frame_entry, wait=False)
                reads = waiting
                waiting = []
            case.beats([(False, False, data) for data in beats[16:]])
            if row == rows - 1 and case.frames:
                waiting.append(case.frames[-1])
        if following:
            case.axi_wait(strict=True, margin=SETTINGS_MARGIN)
    case.wait_output()
    case.read_counters()
    case.read_status()
    return case


# Commit racing a start of frame

def commit_case(lanes=4):
    case = Case("commit", "COMMIT landing before, on and after a start of frame", lanes)
    rng = random.Random(505)
    scene = Scene(rng)
    start(case)
    case.commit(frame_rows=1, clip_level=4000)
    case.row(pack_row(scene.natural_row(bright=0.02), lanes), first=True)
    for offset in range(16):
        case.note(f"start of frame {offset} slots after the commit write")
        weights = list(case.models[0].cfg.weights)
        for index in range(12, 32):
            weights[index] = rng.randrange(256)
        case.write_settings(clip_level=rng.randint(3200, 4095) if offset % 2 else 4000,
                            exposure_ratio=rng.choice((0x0E00, 0x1200, 0x1000 + offset * 16)),
                            motion_low=rng.randint(100, 300), weights=tuple(weights))
        case.align(0)
        var = case.begin_fork()
        case.write(m.CONTROL, 1, wait=False, worlds=[1], ref=True)
        case.idle(offset)
        case.mark()
        beats = pack_row(scene.natural_row(bright=0.03, motion=0.02), lanes)
        case.row(beats[:16], first=True)
        case.apply_write(0, m.CONTROL, 1)
        case.read(m.CONTROL, wait=False, setvar=var)
        case.beats([(False, False, data) for data in beats[16:]])
        case.axi_wait()
        case.var_rule(var, REF_WRITE_HANDSHAKE, 0, REF_BVALID, 0, 0, 1)
        case.idle(4)
        case.row(pack_row(scene.natural_row(bright=0.03, motion=0.02), lanes), first=True)
        case.join(require_difference=True)
        case.idle(2)
        case.read_counters()
    case.wait_output()
    case.read_counters()
    case.read_status()
    return case


# Sticky status and write-one-to-clear

def event_against_clear(case, delta, bit, event, sweep, lead=14):
    """One event beat at delta slots from a clear of the same bit.

    World 0 takes the event before the clear, world 1 after it.
    """
    var = case.begin_fork()
    case.align(0)
    if delta < 0:
        case.idle(lead + delta)
        case.apply_write(1, m.STATUS, bit)
        case.mark()
        case.beats([event])
        case.idle(-delta - 1)
        case.write(m.STATUS, bit, wait=False, worlds=[0], ref=True)
    else:
        case.idle(lead)
        case.write(m.STATUS, bit, wait=False, worlds=[1], ref=True)
        case.idle(delta)
        case.mark()
        case.beats([event])
        case.apply_write(0, m.STATUS, bit)
    case.idle(24)
    case.axi_wait()
    case.read(m.STATUS, setvar=var, mask=bit)
    case.var_rule(var, REF_WRITE_HANDSHAKE, 8, REF_BVALID, 4, 0, sweep)
    case.clear_status(bit)
    case.join()


def status_case():
    case = Case("status", "sticky errors, and events on both cfg_clk phases against a clear")
    rng = random.Random(606)
    scene = Scene(rng)
    start(case)

    def junk():
        return (False, rng.random() < 0.5, rng.getrandbits(384))

    case.note("NO_SOF on both phases")
    for parity in (0, 1):
        case.align(parity)
        case.beats([junk()])
        case.read_status()
        case.clear_status(m.NO_SOF)
        case.read_status()

    case.note("NO_SOF events against a clear")
    for delta in range(-14, 11):
        event_against_clear(case, delta, m.NO_SOF, junk(), 1)

    case.note("clears and strobes")
    case.align(1)
    case.beats([junk()])
    case.commit(frame_rows=2, clip_level=3900)
    case.row(pack_row(scene.natural_row()), first=True)
    case.row(pack_row(scene.natural_row())[:30])
    case.beats([(True, True, pack_row(scene.natural_row())[0])])
    case.read_status()
    case.settle()
    case.write(m.STATUS, m.ROW_LENGTH, strobe=0)
    case.write(m.STATUS, 0)
    case.read_status()
    case.write(m.STATUS, m.ROW_LENGTH | 0xFFFFFFF8)
    case.read_status()
    case.write(m.STATUS, 0x100 | m.NO_SOF, strobe=0b0010)
    case.read_status()
    case.clear_status()
    case.read_status()
    case.row(pack_row(scene.natural_row())[1:], sor=False)
    case.row(pack_row(scene.natural_row()))
    case.wait_output()
    case.read_counters()
    case.read_status()

    case.note("ROW_LENGTH events against a clear")
    case.commit(frame_rows=8)
    deltas = (-12, -1, 0, 1, 2, 3, 6)
    for row in range(8):
        case.row(pack_row(scene.natural_row(bright=0.01)), first=row == 0)
        if row < 7:
            event = (False, False, rng.getrandbits(384))
            event_against_clear(case, deltas[row], m.ROW_LENGTH, event, 2)
    case.wait_output()
    case.read_counters()

    case.note("ROW_LENGTH short")
    case.commit(frame_rows=3)
    rows = [pack_row(scene.natural_row(bright=0.02)) for _ in range(3)]
    case.row(rows[0], first=True)
    case.row(rows[1])
    case.row(rows[2][:120])
    case.align(1)
    case.beats([(False, True, rows[2][120])])
    case.beats([(False, False, data) for data in rows[2][121:140]])
    case.wait_output()
    case.read_counters()
    case.read_status()
    case.clear_status()

    case.note("ROW_LENGTH long on both phases")
    case.commit(frame_rows=2)
    for parity in (0, 1):
        rows = [pack_row(scene.natural_row(bright=0.02)) for _ in range(2)]
        case.row(rows[0], first=True)
        case.align(parity)
        case.beats([(False, False, rng.getrandbits(384)) for _ in range(1 + parity)])
        case.idle(5)
        case.row(rows[1])
        case.wait_output()
        case.read_counters()
        case.read_status()
        case.clear_status()
        case.read_status()

    case.note("FRAME_LENGTH early on a full row")
    case.commit(frame_rows=3)
    rows = [pack_row(scene.natural_row(bright=0.02)) for _ in range(2)]
    case.row(rows[0], first=True)
    case.row(rows[1])
    case.align(0)
    case.idle(7)
    case.note("FRAME_LENGTH early on a partial row")
    case.row(pack_row(scene.natural_row(bright=0.02)), first=True)
    case.row(pack_row(scene.natural_row(bright=0.02))[:50])
    case.read_status()
    case.clear_status()
    case.row(pack_row(scene.natural_row(bright=0.02)), first=True)
    case.row(pack_row(scene.natural_row(bright=0.02)))
    case.read_status()
    case.clear_status()
    case.row(pack_row(scene.natural_row(bright=0.02)))
    case.read_status()

    case.note("FRAME_LENGTH long")
    case.idle(3)
    case.beats([(False, True, rng.getrandbits(384))])
    case.read_status()
    case.clear_status()
    case.row(pack_row(scene.natural_row()), first=True)
    case.row(pack_row(scene.natural_row()))
    case.row(pack_row(scene.natural_row()))
    case.wait_output()
    case.read_counters()
    case.read_status()

    def noise(sor=False, count=1):
        return [(False, sor, rng.getrandbits(384)) for _ in range(count)]

    case.note("beats after the last row")
    case.clear_status()
    case.commit(frame_rows=2)
    for gap in (0, 1, 6):
        rows = [pack_row(scene.natural_row(bright=0.02)) for _ in range(2)]
        case.row(rows[0], first=True)
        case.row(rows[1])
        case.idle(gap)
        case.beats(noise(count=1 + gap % 3))
        case.read_status()
        case.clear_status()
        case.beats(noise())
        case.read_status()
        case.clear_status()
        case.beats(noise(sor=True))
        case.read_status()
        case.clear_status()
        case.beats(noise() + noise(sor=True) + noise(count=3))
        case.read_status()
        case.wait_output()
        case.read_counters()

    case.note("start of row right after the last row")
    rows = [pack_row(scene.natural_row(bright=0.02)) for _ in range(2)]
    case.row(rows[0], first=True)
    case.row(rows[1])
    case.beats(noise(sor=True) + noise(count=255) + noise(sor=True))
    case.read_status()
    case.clear_status()
    case.row(pack_row(scene.natural_row()), first=True)
    case.row(pack_row(scene.natural_row()))
    case.read_status()

    case.note("beats after a frame ended on an error")
    case.commit(frame_rows=3)
    rows = [pack_row(scene.natural_row(bright=0.02)) for _ in range(2)]
    case.row(rows[0], first=True)
    case.row(rows[1][:90])
    case.beats(noise(sor=True))
    case.read_status()
    case.clear_status()
    case.beats(noise(count=2) + noise(sor=True) + noise(count=300) + noise(sor=True))
    case.read_status()
    case.row(pack_row(scene.natural_row()), first=True)
    case.row(pack_row(scene.natural_row()))
    case.row(pack_row(scene.natural_row()))
    case.wait_output()
    case.read_counters()
    case.read_status()

    case.note("frames ended a few beats into a row")
    case.commit(frame_rows=4)
    for complete, received, ending in ((1, 1, "sof"), (1, 1, "sor"), (2, 1, "sof"), (1, 2, "sor"),
                                       (2, 2, "sof"), (3, 1, "sor"), (1, 255, "sof"),
                                       (0, 1, "sof"), (0, 2, "sor")):
        rows = [pack_row(scene.natural_row(bright=0.03)) for _ in range(complete + 1)]
        for index in range(complete):
            case.row(rows[index], first=index == 0)
        case.row(rows[complete][:received], first=complete == 0)
        if ending == "sor":
            case.beats(noise(sor=True) + noise(count=2))
    case.row(pack_row(scene.natural_row()), first=True)
    for _ in range(3):
        case.row(pack_row(scene.natural_row()))
    case.wait_output()
    case.read_counters()
    case.read_status()
    return case


# pix_rst_n alone

def pixel_register_sweep(case):
    """Accesses to every pixel-domain register, and to configuration registers."""
    for address in (m.CONTROL, m.STATUS, m.CLIP_COUNT, m.MOTION_COUNT, m.FRAME_COUNT):
        case.read(address)
    case.write(m.CONTROL, 1)
    case.write(m.STATUS, 7)
    case.read(m.ID)
    case.read(m.CLIP_LEVEL)
    case.write(m.MOTION_LOW, 333)
    case.read(m.MOTION_LOW)


def resets_pix():
    case = Case("resets_pix", "pix_rst_n alone: mid-traffic, release edges, snapshot read")
    rng = random.Random(707)
    scene = Scene(rng, ratio=0x1100)
    start(case)
    settings = dict(frame_rows=3, clip_level=3900, exposure_ratio=0x1100, weights=CURVE)
    case.commit(**settings)

    case.note("reset in mid-row")
    for index in range(3):
        case.row(pack_row(scene.natural_row(bright=0.02, motion=0.02)), first=index == 0)
    case.row(pack_row(scene.natural_row(bright=0.02)), first=True)
    case.row(pack_row(scene.natural_row(bright=0.02))[:100])
    case.pix_reset_low()
    case.beats([(i == 0, i == 0, rng.getrandbits(384)) for i in range(20)])
    case.note("accesses while pix_rst_n acts")
    pixel_register_sweep(case)
    case.idle(3)
    case.pix_reset_high()
    case.idle(12)
    pixel_register_sweep(case)
    case.write(m.STATUS, 7)

    case.note("defaults after the reset")
    rows = [scene.natural_row(bright=0.03, motion=0.03) for _ in range(2)]
    frame(case, rows)
    case.commit(**settings)
    case.note("commit after the reset")
    frame(case, [scene.natural_row(bright=0.02) for _ in range(3)])
    case.wait_output()
    case.read_counters()
    case.read_status()
    case.clear_status()

    case.note("start of frame on release edges 1, 2 and 3")
    for edge in (1, 2, 3):
        case.idle(9)
        case.pix_reset_low()
        case.idle(4 + edge % 2)
        case.pix_reset_high()
        case.idle(edge - 1)
        beats = pack_row(scene.natural_row(bright=0.02))
        case.row(beats, first=True)
        case.row(pack_row(scene.natural_row(bright=0.02)))
        case.idle(10)
        case.read_status()
        case.read(m.CONTROL)
        if edge == 3:
            case.commit(**settings)
            frame(case, [scene.natural_row(bright=0.02) for _ in range(3)])
            case.wait_output()
            case.read_counters()
            case.read_status()
            case.clear_status()

    case.note("access on the first cfg_clk edge after the release")
    for address in (m.STATUS, m.FRAME_COUNT, m.CONTROL):
        case.idle(5)
        case.pix_reset_low()
        case.idle(6)
        case.align(0)
        case.read(address, wait=False, tolerant=True, expect=dict(rdata0=0))
        case.idle(1)
        case.pix_reset_high()
        case.idle(2)
        case.axi_wait()
        case.idle(10)
        case.read(address)

    case.note("pix_rst_n during a snapshot read")
    for delay in range(7):
        case.commit(**dict(settings, frame_rows=1))
        frame(case, [scene.natural_row(bright=0.03 + 0.01 * delay)])
        case.wait_output()
        case.read_counters()
        case.align(0)
        case.read(m.CLIP_COUNT, wait=False, tolerant=True, pixreset=True,
                  timing=dict(rready_delay=delay % 3, ar_delay=delay // 4))
        case.idle(delay)
        case.pix_reset_low()
        case.idle(30)
        case.axi_wait()
        case.pix_reset_high()
        case.idle(12)
        case.read(m.CLIP_COUNT)
        case.read(m.FRAME_COUNT)

    case.note("reset during the last row's flush")
    case.commit(**settings)
    frame(case, [scene.natural_row(bright=0.02) for _ in range(3)])
    case.idle(40)
    case.pix_reset_low()
    case.idle(5)
    case.pix_reset_high()
    case.idle(12)

    case.note("pending commit cleared by the reset")
    case.commit(**settings)
    case.read(m.CONTROL)
    case.pix_reset_low()
    case.idle(4)
    case.pix_reset_high()
    case.idle(12)
    case.read(m.CONTROL)
    frame(case, [scene.natural_row(bright=0.03) for _ in range(2)])
    case.beats([(True, True, rng.getrandbits(384))])
    case.wait_output()
    case.read_counters()
    case.read_status()
    return case


# cfg_rst_n alone

def resets_cfg():
    case = Case("resets_cfg", "cfg_rst_n alone: mid-traffic, first access, committed start of frame")
    rng = random.Random(808)
    scene = Scene(rng, ratio=0x0E00)
    start(case)
    settings = dict(frame_rows=2, clip_level=3700, exposure_ratio=0x0E00, motion_low=180,
                    motion_high=700, weights=CURVE)
    case.commit(**settings)

    case.note("reset in mid-traffic")
    frame(case, [scene.natural_row(bright=0.02, motion=0.02) for _ in range(2)])
    case.row(pack_row(scene.natural_row(bright=0.02)), first=True)
    beats = pack_row(scene.natural_row(bright=0.02))
    case.row(beats[:77])
    case.cfg_reset_low()
    case.beats([(False, False, data) for data in beats[77:90]])
    case.cfg_reset_high()
    case.beats([(False, False, data) for data in beats[90:]])
    frame(case, [scene.natural_row(bright=0.02, motion=0.02) for _ in range(2)])
    case.idle(4)
    for address in (m.CLIP_LEVEL, m.EXPOSURE_RATIO, m.MOTION_LOW, m.MOTION_HIGH, m.FRAME_ROWS,
                    m.weight_address(20), m.CONTROL):
        case.read(address)
    case.wait_output()
    case.read_counters()
    case.read_status()

    # The weight registers are back at their defaults while the lanes still hold the old table, so a commit
    # that writes no weight must bring the defaults to the lanes.
    case.note("commit after the reset without writing the weights")
    case.commit(frame_rows=2)
    frame(case, [scene.natural_row(bright=0.04, motion=0.02) for _ in range(2)])
    case.wait_output()
    case.read_counters()

    case.note("access on the first cfg_clk edge after the release")
    for early in (False, True):
        for kind in ("read", "write"):
            case.cfg_reset_low()
            case.idle(5)
            case.align(0 if early else 1)
            if early:
                op = dict(wait=False)
                (case.read(m.ID, **op) if kind == "read" else
                 case.write(m.MOTION_HIGH, 0x2ABCD, **op))
                case.idle(1)
                case.cfg_reset_high()
            else:
                case.cfg_reset_high()
                case.idle(1)
                (case.read(m.ID, wait=False) if kind == "read" else
                 case.write(m.MOTION_HIGH, 0x1BCDE, wait=False))
            case.axi_wait()
            case.read(m.MOTION_HIGH)

    case.note("reset cancels a pending commit")
    case.commit(**settings)
    frame(case, [scene.natural_row(bright=0.02) for _ in range(2)])
    case.commit(clip_level=3000, exposure_ratio=0x1400)
    case.read(m.CONTROL)
    case.idle(4)
    case.cfg_reset_low()
    case.idle(7)
    case.cfg_reset_high()
    case.idle(10)
    case.read(m.CONTROL)
    frame(case, [scene.natural_row(bright=0.02) for _ in range(2)])
    case.wait_output()
    case.read_counters()

    case.note("reset around a committed start of frame")
    previous = dict(settings, frame_rows=1)
    case.commit(**previous)
    case.row(pack_row(scene.natural_row()), first=True)
    for offset in (-7, -5, -3, -2, -1, 0, 1, 2, 4):
        current = dict(previous, exposure_ratio=rng.choice((0x0C00, 0x1000, 0x1300)),
                       clip_level=rng.randint(3400, 3900))
        while current["exposure_ratio"] == previous["exposure_ratio"]:
            current["exposure_ratio"] = rng.choice((0x0C00, 0x1000, 0x1300))
        case.commit(**current)
        case.align(0)
        var = case.begin_fork()
        pixels = scene.natural_row(bright=0.02)
        pixels[0] = scene.clipped_pixel(2, clip_level=3400)
        beats = pack_row(pixels)
        if offset < 0:
            case.idle(8 + offset)
            case.cfg_reset_low(worlds=[0])
            case.idle(-offset)
            case.mark()
            case.row(beats[:1], first=True)
            case.models[1].cfg_reset_pulse()
        else:
            case.idle(8)
            case.models[0].cfg_reset_pulse()
            case.mark()
            case.row(beats[:1], first=True)
            case.idle(offset)
            case.cfg_reset_low(worlds=[1])
        case.beats([(False, False, data) for data in beats[1:6]])
        case.cfg_reset_high()
        case.beats([(False, False, data) for data in beats[6:]])
        case.idle(10)
        case.var_rule(var, REF_CFG_FALL, 0, REF_CFG_FALL, 4, 1, 1)
        previous = dict(current)
        case.commit(**previous)
        case.beats([(True, True, pack_row(scene.plain_row())[0])])
        case.join(first_beat_differs=True)
        case.idle(6)
        case.read_counters()
    case.row(pack_row(scene.natural_row()), first=True)
    case.wait_output()
    case.read_counters()
    case.read_status()
    return case


# Motion hysteresis across lanes

MOTION_LOW_LEVEL = 200
MOTION_HIGH_LEVEL = 800


def motion_pixel(rng, distance, clipped_sample=None):
    """A pixel whose distance D is exactly the given value at ratio 1.0."""
    level = rng.randint(600, 2500)
    long = [level + rng.randint(-200, 200) for _ in range(4)]
    parts = [distance // 4 + (k < distance % 4) for k in range(4)]
    give, take = rng.sample(range(4), 2)
    moved = rng.randint(0, parts[give] * 3 // 10)
    parts[give] -= moved
    parts[take] += moved
    short = []
    for k in range(4):
        up = long[k] + parts[k]
        short.append(up if up < 4000 and (rng.random() < 0.5 or long[k] < parts[k])
                     else long[k] - parts[k])
    assert sum(abs(short[k] - long[k]) for k in range(4)) == distance
    assert all(0 <= x < 4000 for x in short)
    if clipped_sample is not None:
        long[clipped_sample] = 4095
    return long, short


def motion_class(rng, name):
    if name == "none":
        return motion_pixel(rng, rng.choice((0, 37, 150, MOTION_LOW_LEVEL)))
    if name == "low":
        return motion_pixel(rng, rng.choice((MOTION_LOW_LEVEL + 1, 420, MOTION_HIGH_LEVEL)))
    return motion_pixel(rng, rng.choice((MOTION_HIGH_LEVEL + 1, 1500, 3000)))


def motion_row(rng):
    patterns = []
    for lanes in range(4):
        # carry-in 1, lanes 0..k low, the rest none: carry-out 0 except at k = 3
        patterns.append(["none", "none", "none", "high"])
        patterns.append(["low"] * (lanes + 1) + ["none"] * (3 - lanes))
    patterns.append(["none"] * 4)
    patterns.append(["none", "high", "low", "low"])
    patterns.append(["low", "none", "low", "high"])
    patterns.append(["high", "none", "none", "none"])
    patterns.append(["low", "low", "low", "low"])
    beats = []
    while len(beats) < 240:
        beats.extend(patterns)
    while len(beats) < 256:
        beats.append([rng.choice(("none", "low", "high")) for _ in range(4)])
    rng.shuffle(beats[200:255])
    beats[255] = ["none", "low", "none", "high"]
    pixels = [motion_class(rng, name) for beat in beats for name in beat]
    for _ in range(12):
        column = rng.randrange(1, 1023)
        pixels[column] = motion_pixel(rng, 2500, clipped_sample=rng.randrange(4))
    pixels[0] = motion_class(rng, "low")
    return pixels


def moving_clipped_pixel(rng, kind, distance):
    """A pixel with repair code kind whose usable samples give the distance D at ratio 1.0."""
    clipped = rng.sample(range(4), kind if kind < 3 else 2)
    long = [rng.randint(4000, 4095) if k in clipped else rng.randint(600, 2500) for k in range(4)]
    short = list(long)
    if kind == 3:
        short[clipped[0]] = rng.randint(4000, 4095)
    else:
        for k in clipped:
            short[k] = rng.randint(100, 3999)
    usable = [k for k in range(4) if k not in clipped]
    for k in usable:
        share = distance // len(usable)
        short[k] = long[k] + share if long[k] + share < 4000 else long[k] - share
    short[usable[0]] += distance - sum(abs(short[k] - long[k]) for k in usable)
    assert sum(abs(short[k] - long[k]) for k in usable) == distance
    assert all(0 <= short[k] < 4000 for k in usable)
    return long, short


def moving_clipped_row(rng):
    """Every pixel has a repair code above 0, and the motion flag holds along the row."""
    pixels = []
    for column in range(m.COLUMNS):
        high = column == 0 or rng.random() < 0.3
        distance = rng.randint(MOTION_HIGH_LEVEL + 1, 2000) if high else \
            rng.randint(MOTION_LOW_LEVEL + 1, MOTION_HIGH_LEVEL)
        pixels.append(moving_clipped_pixel(rng, rng.choice((1, 1, 2, 3)), distance))
    return pixels


def motion_case():
    case = Case("motion", "motion hysteresis with the carry across lanes and beats")
    rng = random.Random(909)
    start(case)
    case.commit(exposure_ratio=0x100, motion_low=MOTION_LOW_LEVEL, motion_high=MOTION_HIGH_LEVEL,
                clip_level=4000, frame_rows=2)
    case.note("back to back")
    for _ in range(2):
        frame(case, [motion_row(rng) for _ in range(2)])
    case.note("with gaps between beats")
    for row in range(2):
        for beat, data in enumerate(pack_row(motion_row(rng))):
            case.idle(rng.choice((0, 0, 1, 2, 5)))
            case.beats([(row == 0 and beat == 0, beat == 0, data)])
    case.note("wide distances and high thresholds")
    case.commit(exposure_ratio=0xF000, motion_low=150000, motion_high=230000, clip_level=4095,
                weights=tuple(rng.choice((0, 1, 128, 254, 255)) for _ in range(32)))
    rows = []
    for _ in range(2):
        pixels = []
        for _ in range(m.COLUMNS):
            long = [rng.randint(0, 4094) for _ in range(4)]
            short = [rng.randint(0, 300) for _ in range(4)]
            if rng.random() < 0.05:
                long[rng.randrange(4)] = 4095
            pixels.append((long, short))
        rows.append(pixels)
    frame(case, rows)
    case.note("scaled short exposure")
    case.commit(exposure_ratio=0x0280, motion_low=90, motion_high=300)
    frame(case, [Scene(rng, ratio=0x0280).natural_row(motion=0.05) for _ in range(2)])
    case.wait_output()
    case.read_counters()
    case.read_status()

    case.note("full-size frame, every pixel repaired and moving")
    case.commit(exposure_ratio=0x100, motion_low=MOTION_LOW_LEVEL, motion_high=MOTION_HIGH_LEVEL,
                clip_level=4000, frame_rows=1024, weights=CURVE)
    beats = pack_row(moving_clipped_row(rng))
    case.row(beats, first=True)
    case.repeat([(False, column == 0, data) for column, data in enumerate(beats)], 1023)
    case.wait_output()
    case.read_counters()
    case.read_status()
    return case


# AXI4-Lite protocol and registers

RW_REGISTERS = (m.CLIP_LEVEL, m.EXPOSURE_RATIO, m.MOTION_LOW, m.MOTION_HIGH)
UNMAPPED = (0x00C, 0x024, 0x028, 0x02C, 0x03C, 0x040, 0x07C, 0x100, 0x104, 0x800, 0xFFC)
UNALIGNED = (0x001, 0x002, 0x003, 0x005, 0x006, 0x007, 0x009, 0x00A, 0x00B, 0x011, 0x012,
             0x013, 0x015, 0x01A, 0x01F, 0x021, 0x022, 0x023, 0x031, 0x036, 0x03B, 0x081,
             0x082, 0x083, 0x0BE, 0x0FD, 0x801, 0x803)


def axi_case():
    case = Case("axi", "AXI4-Lite orders, strobes, errors and every register")
    rng = random.Random(1010)
    scene = Scene(rng)
    start(case)

    case.note("reset values")
    for address in (m.ID, m.CONTROL, m.STATUS) + RW_REGISTERS + (m.FRAME_ROWS, m.CLIP_COUNT,
                                                                 m.MOTION_COUNT, m.FRAME_COUNT):
        case.read(address)
    for index in range(32):
        case.read(m.weight_address(index))

    case.note("unlisted bits and strobes")
    for address in RW_REGISTERS + (m.weight_address(5),):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
        for strobe in (0b0001, 0b0010, 0b0100, 0b1000, 0b0110, 0b0000):
            case.write(address, rng.getrandbits(32), strobe=strobe)
            case.read(address)
    for index in range(32):
        case.write(m.weight_address(index), rng.getrandbits(32), strobe=rng.choice((0b0001, 0b1111,
                                                                                   0b1110)))
    case.note("FRAME_ROWS range")
    for value, strobe in ((0, 0xF), (1025, 0xF), (2047, 0xF), (0xFFFFFFFF, 0xF), (1, 0xF),
                          (1024, 0xF), (4, 0xF), (0x08, 0b0001), (0x500, 0b0010), (0x00, 0b0001),
                          (0x300, 0b0010), (3, 0b0001)):
        case.write(m.FRAME_ROWS, value, strobe=strobe)
        case.read(m.FRAME_ROWS)
    # Only bits [10:0] count, after the strobes have merged the old value
    for value, strobe in ((0xFFFF0004, 0xF), (0x0000F801, 0xF), (0xFFFFF800, 0xF),
                          (0x12340400, 0xF), (0x0000FF07, 0b0001), (0x00000307, 0b0011),
                          (0x0000FC00, 0b0010), (0x0000F800, 0b0010), (0xFFFF0000, 0b1100),
                          (0x00FFFFFF, 0b0100), (0xFFFF0300, 0b1110), (0x00000000, 0b0000)):
        case.write(m.FRAME_ROWS, value, strobe=strobe)
        case.read(m.FRAME_ROWS)

    case.note("errors")
    for address in UNMAPPED:
        case.read(address)
        case.write(address, rng.getrandbits(32))
    for address in (m.ID, m.CLIP_COUNT, m.MOTION_COUNT, m.FRAME_COUNT):
        case.write(address, 0xFFFFFFFF)
        case.read(address)

    case.note("unaligned addresses")
    # A NO_SOF first, so that a clear through an unaligned address would show
    case.beats([(False, True, rng.getrandbits(384))])
    case.settle()
    case.write(m.FRAME_ROWS, 2)
    for address in UNALIGNED:
        case.read(address)
        for value in (0xFFFFFFFF, 0x00000000, 0x00000005):
            case.write(address, value)
    for address in ((m.ID, m.CONTROL, m.STATUS) + RW_REGISTERS
                    + (m.FRAME_ROWS, m.weight_address(0), m.weight_address(16),
                       m.weight_address(31))):
        case.read(address)
    case.clear_status()

    case.note("channel orders")
    orders = (dict(w_delay=3), dict(aw_delay=3), dict(aw_delay=1, w_delay=5), dict(aw_delay=6),
              dict(bready_delay=3), dict(w_delay=2, bready_delay=1), dict(aw_delay=2, w_delay=2))
    for timing in orders:
        address = rng.choice(RW_REGISTERS)
        case.write(address, rng.getrandbits(18), timing=timing)
        case.read(address, timing=rng.choice((dict(), dict(rready_delay=3), dict(ar_delay=2),
                                              dict(ar_delay=1, rready_delay=1))))

    case.note("next write on the bus while a write waits for its other half")
    for timing, first, second in ((dict(w_delay=4), m.MOTION_LOW, m.EXPOSURE_RATIO),
                                  (dict(aw_delay=4), m.MOTION_HIGH, m.CLIP_LEVEL),
                                  (dict(w_delay=1), m.weight_address(9), m.weight_address(10)),
                                  (dict(aw_delay=2, bready_delay=2), m.EXPOSURE_RATIO,
                                   m.weight_address(3)),
                                  (dict(w_delay=3), m.FRAME_ROWS, m.MOTION_LOW),
                                  (dict(aw_delay=5), m.CLIP_LEVEL, 0x044)):
        value = rng.randint(1, 1024) if first == m.FRAME_ROWS else rng.getrandbits(32)
        case.write(first, value, timing=timing, wait=False)
        case.write(second, rng.getrandbits(32), wait=False, early=True)
        case.axi_wait()
        case.read(first)
        case.read(second)

    case.note("read and write on the same edge")
    for address in RW_REGISTERS + (m.weight_address(31), m.FRAME_ROWS):
        value = rng.randint(1, 1024) if address == m.FRAME_ROWS else rng.getrandbits(32)
        case.write_read(address, value)
    case.write_read(m.STATUS, 7)
    case.write_read(m.ID, 0)
    case.write_read(0x044, 5)
    case.write_read(m.FRAME_ROWS, 0)

    case.note("COMMIT reads")
    case.write(m.CONTROL, 0)
    case.read(m.CONTROL)
    case.write(m.CONTROL, 0xFFFFFFFE)
    case.read(m.CONTROL)
    case.write(m.CONTROL, 1, strobe=0b1110)
    case.read(m.CONTROL)

    case.note("weight table and strobed settings in a frame")
    weights = tuple(rng.randrange(256) for _ in range(32))
    case.write_settings(weights=weights, frame_rows=2, motion_low=250, motion_high=900)
    case.write(m.CLIP_LEVEL, 0x0F00, strobe=0b0010)
    case.write(m.EXPOSURE_RATIO, 0x0011, strobe=0b0001)
    case.write(m.EXPOSURE_RATIO, 0x1100, strobe=0b0010)
    case.write(m.CONTROL, 1)
    case.write(m.CONTROL, 0x101)
    case.read(m.CONTROL)
    rows = []
    for row in range(2):
        pixels = []
        for column in range(m.COLUMNS):
            level = (column * 4096 // m.COLUMNS + row * 61) % 4096
            true = correlation(max(60, level * 0.55), level * 0.4, rng.uniform(0, 6.28))
            pixels.append(scene.pixel(true))
        rows.append(pixels)
    frame(case, rows)
    case.idle(5)
    case.read(m.CONTROL)
    frame(case, [scene.natural_row(bright=0.03) for _ in range(2)])
    case.wait_output()
    case.read_counters()
    case.read_status()
    return case


# Random traffic

def random_case(name="random", seed=1111, episodes=10, resets=False, lanes=4):
    case = Case(name, "random frames, gaps, settings and framing errors", lanes)
    last = m.COLUMNS // lanes - 1
    bits = 96 * lanes
    rng = random.Random(seed)
    start(case)
    for episode in range(episodes):
        case.note(f"episode {episode}")
        ratio = rng.choice((0x0400, 0x0800, 0x0C00, 0x1000, 0x1800, 0x2000))
        scene = Scene(rng, ratio=ratio, noise=rng.choice((2.0, 4.0, 8.0)))
        if episode % 5 == 4:
            ratio = rng.choice((0xFFFF, 0x0001, 0x0100, 0x8000))
        weights = list(case.models[0].cfg.weights)
        for index in rng.sample(range(32), rng.randint(0, 8)):
            weights[index] = rng.choice((0, 255, rng.randrange(256)))
        rows_per_frame = rng.randint(1, 4)
        clip_level = rng.choice((4095, 4000, 3800, rng.randint(2500, 4095)))
        if episode % 7 == 6:
            clip_level = rng.choice((0, 1, 100))
        case.commit(clip_level=clip_level,
                    exposure_ratio=ratio, motion_low=rng.randint(50, 600),
                    motion_high=rng.randint(300, 3000), frame_rows=rows_per_frame,
                    weights=tuple(weights))
        gap_rate = rng.choice((0.0, 0.0, 0.02, 0.1))
        for number in range(rng.randint(1, 3)):
            error = rng.choice((None, None, None, "early_sof", "early_sor", "long_row",
                                "extra_row", "partial_sof", "extra_beats"))
            rows = rows_per_frame
            for row in range(rows):
                beats = pack_row(scene.natural_row(bright=rng.choice((0.0, 0.01, 0.05)),
                                                   motion=rng.choice((0.0, 0.02, 0.08))), lanes)
                if error in ("early_sof", "partial_sof", "early_sor") and row == rows - 1 and \
                        (rows > 1 or error != "early_sof"):
                    cut = rng.randint(1, last)
                    beats = beats[:cut]
                    if error == "early_sof" and rows > 1:
                        beats = []
                lone_sof = rng.random() < 0.3
                for beat, data in enumerate(beats):
                    if gap_rate and rng.random() < gap_rate:
                        case.idle(rng.choice((1, 1, 2, 3, 9, 25)))
                    start_of_frame = row == 0 and beat == 0
                    case.beats([(start_of_frame, beat == 0 and not (start_of_frame and lone_sof),
                                 data)])
                if error == "long_row" and row < rows - 1:
                    case.beats([(False, False, rng.getrandbits(bits))
                                for _ in range(rng.randint(1, 3))])
                    error = None
            if error == "early_sor":
                case.beats([(False, True, rng.getrandbits(bits))])
                case.beats([(False, False, rng.getrandbits(bits)) for _ in range(4)])
            if error == "extra_row":
                case.idle(rng.randint(0, 4))
                case.beats([(False, True, rng.getrandbits(bits))])
            if error == "extra_beats":
                case.idle(rng.randint(0, 4))
                case.beats([(False, False, rng.getrandbits(bits))
                            for _ in range(rng.randint(1, 3))])
                if rng.random() < 0.5:
                    case.beats([(False, True, rng.getrandbits(bits))]
                               + [(False, False, rng.getrandbits(bits))
                                  for _ in range(rng.randint(0, 3))])
            if rng.random() < 0.3:
                case.idle(rng.randint(1, 40))
        if resets and rng.random() < 0.25:
            case.note("reset")
            if rng.random() < 0.5:
                case.pix_reset_low()
                case.idle(rng.randint(1, 6))
                case.pix_reset_high()
                case.idle(12)
            elif case.model.active.frame_rows <= 4:
                rows = [pack_row(scene.natural_row(bright=0.02), lanes)
                        for _ in range(case.model.active.frame_rows)]
                cut = rng.randint(1, last)
                case.row(rows[0][:cut], first=True)
                case.cfg_reset_low()
                case.beats([(False, False, data) for data in rows[0][cut:cut + 4]])
                case.cfg_reset_high()
                case.beats([(False, False, data) for data in rows[0][cut + 4:]])
                for beats in rows[1:]:
                    case.row(beats)
        elif rng.random() < 0.6:
            case.wait_output()
            if case.frames and case.frames[-1]["segment"] == case.segment:
                case.read_counters()
            case.read_status()
            case.clear_status(rng.choice((7, 1, 2, 4, 6)))
    case.row(pack_row(Scene(rng).natural_row(), lanes), first=True)
    case.wait_output()
    if case.frames and case.frames[-1]["segment"] == case.segment:
        case.read_counters()
    else:
        for address in (m.FRAME_COUNT, m.CLIP_COUNT, m.MOTION_COUNT):
            case.read(address)
    case.read_status()
    return case


def random_resets(lanes=4):
    return random_case("random_resets", 2222, 12, resets=True, lanes=lanes)


# Second half of a row flushed against the next frame's first row, at two lanes

def halves(lanes=2):
    case = Case("halves", "flush of a row's second half against the next frame's first row", lanes)
    rng = random.Random(1212)
    scene = Scene(rng)
    start(case)
    case.commit(clip_level=3600, frame_rows=2, motion_low=250, motion_high=1000)

    # The flush reads CLIP word c for beat c + 256 while the next frame writes beat c into the same word.
    # Ending the frame near beat 254 of a row puts the two in one cycle when the next frame runs without gaps.
    case.note("frames ended early near the middle of a row")
    for received in range(248, 262):
        rows = [pack_row(scene.natural_row(bright=0.05, motion=0.02), lanes) for _ in range(2)]
        case.row(rows[0], first=True)
        case.row(rows[1][:received])
        frame(case, [scene.natural_row(bright=0.05) for _ in range(2)])

    # After a complete last row the flush is about 256 cycles ahead, which a pause of that length in the
    # next frame's first row takes back.
    case.note("one-row frames with a pause in the middle")
    case.commit(frame_rows=1)
    for pause in range(244, 264):
        beats = pack_row(scene.natural_row(bright=0.05, motion=0.02), lanes)
        case.row(beats[:100], first=True)
        case.idle(pause)
        case.beats([(False, False, data) for data in beats[100:]])
    case.wait_output()
    case.read_counters()
    case.read_status()
    return case


CASES = (workload, bloom_edges, gaps, settings_case, commit_case, status_case, resets_pix,
         resets_cfg, motion_case, axi_case, random_case, random_resets)

TWO_LANE_CASES = (workload, bloom_edges, gaps, settings_case, commit_case, random_case, random_resets,
                  halves)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    directory = sys.argv[1]
    two_lanes = os.path.join(directory, "l2")
    os.makedirs(two_lanes, exist_ok=True)
    cases = [(make(), directory) for make in CASES]
    cases += [(make(lanes=2), two_lanes) for make in TWO_LANE_CASES]
    for case, folder in cases:
        summary = case.finish(folder)
        summary["name"] = os.path.relpath(os.path.join(folder, case.name), directory)
        print("{name:16s} beats {beats:6d}  axi {axi:4d}  expected {expected:6d}  "
              "slots ~{slots}".format(**summary))


if __name__ == "__main__":
    main()
