#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dms_eye_model as model  # noqa: E402

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print("FAIL", text)


class Block:
    def __init__(self, bx, by, bw, bh):
        self.bx, self.by, self.bw, self.bh = bx, by, bw, bh


rng = np.random.default_rng(7)

# INTEGRAL AGAINST BRUTE FORCE
image = rng.integers(0, 256, (model.PLANE_H, model.PLANE_W))
table = model.integral(image)
for y, x in [(0, 0), (0, 57), (1, 1), (24, 160), (120, 160), (77, 13)]:
    check(table[y, x] == int(image[:y, :x].sum()) % 65536, f"integral at ({y},{x})")
check(table.max() < 65536 and int(image.sum()) >= 65536, "integral wraps modulo 65,536")

# BLOCK SUMS EXACT UNDER MODULO
bright = np.full((model.PLANE_H, model.PLANE_W), 255)
bright_table = model.integral(bright)
for _ in range(200):
    bw, bh = rng.integers(1, 9, 2)
    bx, by = rng.integers(0, 24 - 3 * bw + 1), rng.integers(0, 24 - 3 * bh + 1)
    wx, wy = rng.integers(0, 137), rng.integers(0, 97)
    for source, tab in ((image, table), (bright, bright_table)):
        sums = model.block_sums(tab[wy:, wx:], Block(bx, by, bw, bh), 1, 1)
        for i in range(3):
            for j in range(3):
                y0, x0 = wy + by + i * bh, wx + bx + j * bw
                exact = int(source[y0:y0 + bh, x0:x0 + bw].sum())
                check(int(sums[i, j][0, 0]) == exact, f"block ({i},{j}) of {bw}x{bh} at ({wx},{wy})")

# LBP BIT ORDER
bit_blocks = {7: (0, 0), 6: (0, 1), 5: (0, 2), 4: (1, 2), 3: (2, 2), 2: (2, 1), 1: (2, 0), 0: (1, 0)}
for bit, (i, j) in bit_blocks.items():
    pattern = np.zeros((24, 24), dtype=np.int64)
    pattern[8:16, 8:16] = 10
    pattern[8 * i:8 * i + 8, 8 * j:8 * j + 8] = 20 if (i, j) != (1, 1) else 10
    code = model.lbp_codes(model.integral(pattern), Block(0, 0, 8, 8), 1, 1)[0, 0]
    check(code == 1 << bit, f"block ({i},{j}) sets bit {bit}, code {code:02x}")
flat = model.lbp_codes(model.integral(np.full((24, 24), 9)), Block(0, 0, 8, 8), 1, 1)[0, 0]
check(flat == 0xFF, "equal blocks set every bit")

# RECIPROCAL TABLE
check(model.RECIPROCAL[1] == 4096 and model.RECIPROCAL[3] == 1365 and model.RECIPROCAL[38] == 107, "R(d) values")
check(all(r * d <= 4096 < (r + 1) * d for d, r in enumerate(model.RECIPROCAL) if d), "R(d) is floor(4096 / d)")

# GRADIENT NORMALISATION
check(model.normalize(15, -15) == (0, 0), "m < 16 gives zero")
check(model.normalize(16, -3) == (64, -12), "m = 16 shifts left by two")
check(model.normalize(-1020, 1020) == (-128, 127), "m = 1020 uses an arithmetic shift")
check(model.normalize(100, -127) == (100, -127), "m = 127 keeps its value")
check(model.normalize(127, -128) == (63, -64), "m = 128 shifts right by one")
for _ in range(2000):
    gx, gy = (int(v) for v in rng.integers(-1020, 1021, 2))
    nx, ny = model.normalize(gx, gy)
    check(-128 <= nx <= 127 and -128 <= ny <= 127, f"normalised ({gx},{gy}) in range")

# PUPIL LANES
gxn = rng.integers(-128, 128, (16, 24))
gyn = rng.integers(-128, 128, (16, 24))
direct = model.candidate_scores(gxn, gyn)
for lanes in range(4, 13):
    check(model.candidate_scores_by_lanes(gxn, gyn, lanes) == direct, f"scores on {lanes} lanes")
    last_cycle = max(cycle for cycle, _, _, _ in model.lane_schedule(lanes))
    check(last_cycle + 1 == -(-24576 // lanes), f"fit cycles on {lanes} lanes")
worst = np.full((16, 24), -128)
check(max(model.candidate_scores(worst, worst)) < 1 << 24, "scores fit 24 bits")

# OPENNESS
rows = np.zeros((16, 24), dtype=np.int64)
rows[3, :] = 100
rows[5, :] = -100
rows[12, :] = 50
check(model.openness(rows)[1:] == (3, 12, 9), "first row with the largest profile")

# GAZE
eye = {"cx": 19, "cy": 4}
other = {"cx": 5, "cy": 11}
check(model.gaze_region([None, None], model.RESET_GAZE_X, 0)["region"] == 0, "no eye gives region 0")
check(model.gaze_region([eye, None], model.RESET_GAZE_X, 0)["sx"] == 14, "one eye counts twice")
check(model.gaze_region([eye, other], model.RESET_GAZE_X, 0)["sx"] == 0, "two eyes add")
check(model.gaze_region([eye, other], model.RESET_GAZE_X, 0)["region"] == 2, "sx = X1 reaches X1")
check(model.gaze_region([{"cx": 13, "cy": 8}] * 2, model.RESET_GAZE_X, 0)["region"] == 6, "sy = Y0 gives row 1")
check(model.gaze_region([eye, eye], model.RESET_GAZE_X, 0)["region"] == 3, "top right")
check(model.gaze_region([other, other], model.RESET_GAZE_X, 0)["region"] == 4, "bottom left")
check(model.gaze_region([{"cx": 9, "cy": 8}] * 2, model.RESET_GAZE_X, 0xFF)["region"] == 5, "sx = -6 reaches X0 = -6")
check(model.gaze_region([{"cx": 7, "cy": 7}] * 2, model.RESET_GAZE_X, 0xFF)["region"] == 0, "sy = -2 is below Y0 = -1")

# RECORD PACKING
fields = {"face_x": 136, "face_y": 96, "face_valid": 1, "left_pupil_x": 91, "left_pupil_y": 27,
          "left_open": 15, "right_pupil_x": 36, "right_pupil_y": 4, "right_open": 1, "gaze": 7,
          "left_valid": 1, "right_valid": 1, "budget": 1, "stream_error": 0, "stream_timeout": 1, "frame": 254}
record = model.pack_record(fields)
check(model.unpack_record(record) == fields, "record round trip")
layout = (136 | 96 << 8 | 1 << 15 | 91 << 16 | 27 << 23 | 15 << 28 | 36 << 32 | 4 << 39 | 1 << 44
          | 7 << 48 | 1 << 51 | 1 << 52 | 1 << 53 | 1 << 55 | 254 << 56)
check(record == layout, f"record field positions {record:016x}")
try:
    model.pack_record({"face_y": 128})
    check(False, "face_y overflow rejected")
except ValueError:
    pass

# PLANE AND BAND MEMORIES
plane = rng.integers(0, 256, (model.PLANE_H, model.PLANE_W))
memories = model.plane_memories(plane)
for r, c in [(0, 0), (23, 159), (24, 8), (119, 77), (61, 100)]:
    word = memories[r // 24][(r % 24) * 20 + c // 8]
    check((word >> (8 * (c % 8))) & 0xFF == plane[r, c], f"plane pixel ({r},{c})")

frame = rng.integers(0, 256, (model.FRAME_H, model.FRAME_W))
band = model.resample_band(frame, (136, 96))
check(band[0, 0] == frame[200, 272], "band pixel (0,0) is p00")
expected = (2 * frame[200, 319] + 2 * frame[200, 319] + 2) >> 2
check(band[0, 95] == expected, "band column 95 clamps x to 319")
expected = (frame[214, 295] + frame[214, 296] + frame[215, 295] + frame[215, 296] + 2) >> 2
check(band[29, 47] == expected, "band pixel with both fractions")
band_words = model.eye_memory_band(band)
check((band_words[31 * 12 + 11] >> 56) & 0xFF == band[31, 95], "EYE word of band pixel (95,31)")

# EYE WINDOWS INSIDE THE FACE BOX
check(model.eye_box_windows((68, 48), (68, 48)).all(), "unchanged box enables every eye window")
shifted = model.eye_box_windows((69, 48), (68, 48))
check(not shifted[:, :4].any() and shifted[:, 4:].all(), "box one pixel right starts at band column 4")
check(not model.eye_box_windows((136, 48), (68, 48)).any(), "box outside the band enables nothing")

# STAGE SUM WRAPS AT 16 BITS
feat0 = [0] * 512
feat1 = [0] * 512
for f in range(128):
    feat0[384 + f] = (511 << 16) | (511 << 26) | (int(f == 127) << 36) | (int(f == 127) << 37)
feat1[448] = 0x8000
feat1[384] = (1 << 36) | (1 << 37)
cascade = model.Cascade(feat0, feat1, eye=False)
result = model.run_cascade(model.integral(plane), cascade, 97, 137, np.ones((97, 137), dtype=bool))
check(result["passed"].all() and (result["score"] == model.wrap16(128 * 511)).all(), "stage sum wraps to -128")

# BUDGET BOUNDS
config = model.Config(model.Config.words(1, budgets=(2_000_000, 150_000, 3_780_000)))
check(model.budget_outcome(config, 3395 * 128, 0) == "cut", "every window passing is cut")
config = model.Config(model.Config.words(1, budgets=(4_000_000, 4_000_000, 4_000_000)))
check(config.budget_face == model.RESET_BUDGETS[1], "budget clamps to its reset value")
check(model.budget_outcome(config, 20_000, 5_000) == "free", "a typical analysis never binds")

print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failed checks")
sys.exit(1 if failures else 0)
