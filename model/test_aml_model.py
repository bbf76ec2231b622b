import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import aml_model as m  # noqa: E402


def random_image(width, height, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 256, size=(height, width)).astype(np.int64)


def test_rounding():
    cases = [((5, 2), 3), ((-5, 2), -3), ((7, 2), 4), ((1, 3), 0), ((2, 3), 1), ((-2, 3), -1),
             ((0, 9), 0), ((128 * 7, 7), 128), ((-128 * 3, 3), -128), ((3, 6), 1), ((-3, 6), -1)]
    for (n, d), expected in cases:
        assert m.rounded_ratio(n, d) == expected, (n, d)


def test_gradients_against_definition():
    p = random_image(20, 11, 1)
    g = m.gradients(p)
    height, width = p.shape
    for y in range(height):
        for x in range(width):
            if x in (0, width - 1) or y in (0, height - 1):
                assert g[y, x] == 0
                continue
            gx = (p[y - 1, x + 1] + 2 * p[y, x + 1] + p[y + 1, x + 1]
                  - p[y - 1, x - 1] - 2 * p[y, x - 1] - p[y + 1, x - 1])
            gy = (p[y + 1, x - 1] + 2 * p[y + 1, x] + p[y + 1, x + 1]
                  - p[y - 1, x - 1] - 2 * p[y - 1, x] - p[y - 1, x + 1])
            assert g[y, x] == (abs(gx) + abs(gy) + 4) >> 3
    assert g.max() <= 255


def test_gradient_range_and_step():
    p = np.zeros((5, 8), dtype=np.int64)
    p[:, 4:] = 255
    p[:, 3] = 178
    g = m.gradients(p)
    assert list(g[2, 2:5]) == [89, 128, 39]
    checker = np.indices((6, 6)).sum(axis=0) % 2 * 255
    assert m.gradients(checker).max() <= 255


def test_store_layout_and_stale_bytes():
    assert m.store_place(0, 0) == (0, 0, 0)
    assert m.store_place(8, 0) == (1, 0, 0)
    assert m.store_place(127, 63) == (3, 255, 7)
    assert m.store_place(13, 2) == (1, 8, 5)
    store = m.GradientStore(fill=0xA5A5A5A5A5A5A5A5)
    store.write_frame(random_image(128, 64, 2) % 256)
    small = random_image(52, 50, 3) % 256
    store.write_frame(small)
    gp = m.padded(small)
    rng = random.Random(4)
    for _ in range(2000):
        y = rng.randrange(-3, 55)
        start = rng.randrange(-20, 60)
        mirrored = rng.random() < 0.5
        span = store.span(y, start, mirrored, 52, 50)
        direct = [int(gp[m.PAD + y, m.PAD + start + k]) for k in range(16)]
        assert span == (direct[::-1] if mirrored else direct), (y, start, mirrored)
    assert (store.read_frame(52, 50) == small).all()


def test_template_and_mirror_scores_against_definition():
    g = m.gradients(random_image(64, 48, 5))
    gp = m.padded(g)
    words = [random.Random(6).getrandbits(64) for _ in range(256)]
    weights = m.template_weights(words, 1)
    assert m.template_words(weights) == words[128:]
    scores = m.template_scores(gp, weights, 64, 48)
    positions = m.template_positions(64, 48)
    assert len(positions) == 15 and len(m.template_positions(128, 64)) == 65
    assert len(m.template_positions(48, 48)) == 9
    for (px, py), score in list(zip(positions, scores))[::4]:
        total = 0
        for j in range(32):
            for i in range(32):
                byte = (words[128 + 4 * j + i // 8] >> (8 * (i % 8))) & 0xFF
                total += byte * int(g[py - 16 + j, px - 16 + i])
        assert total == score
    for cx, cy in [(16, 16), (15, 24), (48, 32), (49, 33), (30, 20)]:
        total = 0
        for dy in range(-16, 16):
            for dx in range(-16, 0):
                def at(x, y):
                    return int(g[y, x]) if 0 <= x < 64 and 0 <= y < 48 else 0
                total += at(cx + dx, cy + dy) * at(cx - 1 - dx, cy - 1 - dy)
        assert m.mirror_score(gp, cx, cy) == total


def test_grid_clamp():
    grid = m.candidate_grid(16, 16, 64, 48)
    assert grid[0] == (16, 16) and grid[-1] == (32, 32) and len(grid) == 289
    grid = m.candidate_grid(112, 48, 128, 64)
    assert grid[0] == (96, 32) and grid[-1] == (112, 48)


def test_parabola():
    assert m.parabola_offset(10, 20, 20) == (128, False)
    assert m.parabola_offset(20, 20, 10) == (-128, False)
    assert m.parabola_offset(10, 10, 10) == (0, True)
    assert m.parabola_offset(30, 20, 10) == (0, True)
    assert m.parabola_offset(16, 20, 18) == (m.rounded_ratio(128 * 2, 6), False)


def clean_box_words():
    weights = np.zeros((32, 32), dtype=np.int64)
    weights[4:28, 4:28] = 200
    weights[12:20, 12:20] = 0
    return m.template_words(weights) * 2


def test_clean_box_centred_on_pixel_is_exact():
    for cx, cy in [(30, 22), (33, 27), (24, 24)]:
        p = np.full((48, 64), 30, dtype=np.int64)
        p[cy - 7:cy + 8, cx - 7:cx + 8] = 190
        mark = m.locate(m.gradients(p), clean_box_words(), 1, [0] * 16)
        assert (mark["mx"], mark["my"]) == (256 * cx, 256 * cy)
        assert (mark["ox"], mark["oy"]) == (128, 128)


def covered_box(cx, cy, side=15, level=255, width=64, height=48):
    def coverage(k, low, high):
        return max(0.0, min(k + 0.5, high) - max(k - 0.5, low))
    columns = np.array([coverage(x, cx - side / 2, cx + side / 2) for x in range(width)])
    rows = np.array([coverage(y, cy - side / 2, cy + side / 2) for y in range(height)])
    return np.rint(level * np.outer(rows, columns)).astype(np.int64)


def test_refinement_follows_high_contrast_box():
    # Edges of 255 levels would saturate an unscaled magnitude and pin the result near a half pixel
    found = []
    for step in range(11):
        cx = 30 + 0.1 * step
        cy = 22 + 0.1 * step
        mark = m.locate(m.gradients(covered_box(cx, cy)), clean_box_words(), 1, [0] * 16)
        assert not mark["no_ref_x"] and not mark["no_ref_y"]
        assert abs(mark["mx"] / 256 - cx) <= 0.15 and abs(mark["my"] / 256 - cy) <= 0.15, (cx, mark["mx"], mark["my"])
        found.append((mark["mx"], mark["my"]))
    for before, after in zip(found, found[1:]):
        assert after[0] > before[0] and after[1] > before[1]


def outline_weights(widen):
    image = np.zeros((32, 32), dtype=np.int64)
    image[6:26, 6:26] = 160
    outline = m.gradients(image) >= 16
    ys, xs = np.nonzero(outline)
    weights = np.zeros((32, 32), dtype=np.int64)
    for j in range(32):
        for i in range(32):
            distance = int(np.min(np.maximum(np.abs(ys - j), np.abs(xs - i))))
            if distance <= widen:
                weights[j, i] = 255 - 40 * distance
    return m.template_words(weights) * 2


def box_at(cx, cy, width=64, height=48):
    p = np.full((height, width), 40, dtype=np.int64)
    p[cy - 10:cy + 10, cx - 10:cx + 10] = 200
    return p


def test_every_offset_modulo_8(widen=4):
    # A 20 x 20 box centred between pixels, at every offset from the 8-pixel template grid
    words = outline_weights(widen)
    for x_offset in range(8):
        for y_offset in range(8):
            cx = 32 + x_offset
            cy = 24 + y_offset
            mark = m.locate(m.gradients(box_at(cx, cy)), words, 0, [0] * 16)
            found = (mark["mx"] / 256 + 0.5, mark["my"] / 256 + 0.5)
            assert not mark["no_mark"] and found == (cx, cy), (x_offset, y_offset, found)


def test_line_fit():
    g = np.zeros((48, 64), dtype=np.int64)
    for y in range(48):
        g[y, 20 + y // 4] = 100
    gp = m.padded(g)
    word = m.fit_segment(gp, 30, 20, (-16 & 0xFF) | (-16 & 0xFF) << 8 | 1 << 17)
    slope = m.signed(word >> 24 & 0xFFFF, 16)
    pos = m.signed(word & 0xFFFFFF, 24)
    assert not word >> 50 & 1 and word >> 40 & 0x3FF == 32
    assert abs(slope - 64) <= 3
    assert abs(pos - 256 * (20 + 20 / 4)) <= 256
    one_row = np.zeros((48, 64), dtype=np.int64)
    one_row[10, 5:15] = 7
    word = m.fit_segment(m.padded(one_row), 10, 10, 1 << 17)
    assert word >> 50 & 1 and word >> 40 & 0x3FF == 5 and word & 0xFFFFFFFFFF == 0
    assert m.fit_segment(gp, 30, 20, 0x0FFFF) == 0


def beats_from_lines(lines):
    beats = []
    for y, count in enumerate(lines):
        for b in range(count):
            beats.append((y * 64 + b, not beats, b == count - 1, False))
    data, sof, eol, _ = beats[-1]
    beats[-1] = (data, sof, eol, True)
    return beats


def test_frame_checks():
    cases = [([12] * 48, None), ([12, 33, 12], m.TOO_LONG), ([1] * 65, m.TOO_MANY_LINES),
             ([12] * 5 + [11] + [12] * 42, m.UNEQUAL_LINES), ([11] * 48, m.TOO_SMALL),
             ([12] * 47, m.TOO_SMALL), ([32] * 64, None)]
    for lines, flag in cases:
        block = m.Block()
        block.template = clean_box_words()
        block.apb_write(m.ADDR_CTRL, 1)
        block.feed(beats_from_lines(lines))
        packet = block.packets[-1]
        if flag is None:
            assert len(packet) == 20 and packet[0] >> 32 & 0xF8 == 0
        else:
            assert len(packet) == 2 and packet[0] >> 32 == (1 << (flag - 32)) | 2 << 8


def test_acceptance_drops_and_triggers():
    block = m.Block()
    block.template = clean_box_words()
    good = beats_from_lines([12] * 48)
    block.feed(good)
    assert block.drops == 1 and not block.packets
    block.apb_write(m.ADDR_CTRL, 1)
    block.trigger(0x123)
    block.feed(good[:100])
    block.trigger(0x456)
    block.feed(good)
    assert block.packets[0] == [1 | 1 << 35 | 2 << 40, 0x123 | 1 << 40]
    assert block.packets[1][1] == 0x456 | 1 << 40
    block.feed(good)
    assert block.drops == 2 and len(block.packets) == 2
    assert block.apb_write(m.ADDR_CONFIG, 5) and block.apb_read(m.ADDR_TEMPLATE) == (0, True)
    block.drained()
    block.sink_ready = False
    block.feed(beats_from_lines([11] * 48))
    block.feed(beats_from_lines([12, 13]))
    assert block.drops == 3 and len(block.packets) == 3 and block.frames == 4
    block.feed(good)
    assert block.packets[-1][0] & 0xFFFF == 5 and block.packets[-1][1] == 0x456
    block.drained()
    for _ in range(70000):
        block.feed([(0, True, False, False)])
    block.apb_write(m.ADDR_CTRL, 0)
    block.feed([(0, True, False, False)] * 70000)
    assert block.drops == m.DROPS_MAX


def test_registers():
    block = m.Block()
    assert block.apb_read(m.ADDR_ID) == (m.ID_VALUE, False)
    assert block.apb_write(m.ADDR_ID, 0) and block.apb_write(m.ADDR_STATUS, 0) and block.apb_write(m.ADDR_FRAMES, 0)
    assert block.apb_read(0x018) == (0, True) and block.apb_write(0x7FC, 1)
    block.apb_write(m.ADDR_CONFIG + 3, 0xFFFFFFFF)
    assert block.apb_read(m.ADDR_CONFIG) == (0x81FFFFFF, False)
    block.apb_write(m.ADDR_SEG + 60, 0xFFFFFFFF)
    assert block.apb_read(m.ADDR_SEG + 61) == (0x3FFFF, False)
    block.apb_write(m.ADDR_TEMPLATE + 4 * 511, 0x89ABCDEF)
    block.apb_write(m.ADDR_TEMPLATE + 4 * 510, 0x01234567)
    assert block.template[255] == 0x89ABCDEF01234567


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)
