import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import mhp_model as model  # noqa: E402


def test_recip_table_ends():
    assert len(model.RECIP) == 64
    assert model.RECIP[0] == 32768
    assert model.RECIP[63] == 16513
    assert model.RECIP[33] == 21620


def test_rounding_is_half_up():
    assert model.rnd(4, 3) == 1
    assert model.rnd(3, 3) == 0
    assert model.rnd(-4, 3) == 0
    assert model.rnd(-5, 3) == -1


def test_exact_fit():
    # y = x and y = 2x over four samples, D = 200000
    assert model.fit([100, 200, 300, 400], [100, 200, 300, 400]) == (32, 0)
    assert model.fit([100, 200, 300, 400], [200, 400, 600, 800]) == (64, 0)


def test_small_denominator():
    # D = 3, below 64, so the index takes D shifted up
    assert model.reciprocal_index(3) == (1, 32)
    assert model.fit([5, 5, 5, 6], [1, 2, 3, 4]) == (64, -128)


def test_flat_template():
    # zero denominator: scale 1.0, offset of the means (13) at prediction precision
    assert model.fit([500] * 4, [510, 512, 514, 516]) == (32, 208)
    assert model.fit([1023] * 256, [0] * 256) == (32, -16368)


def test_scale_clips():
    assert model.fit([0, 1, 0, 1], [0, 1023, 0, 1023]) == (127, 8152)
    assert model.fit([0, 1, 0, 1], [1023, 0, 1023, 0]) == (-128, 8216)


def test_offset_saturates():
    assert model.fit([600, 601] * 2, [1023, 0] * 2) == (-128, 32767)
    assert model.fit([900, 901] * 2, [0, 1023] * 2) == (127, -32768)


def test_lic_off_is_identity():
    desc = model.decode_descriptor(6 << 6)
    assert model.block_params(desc, [], []) == (32, 0, 32, 0)
    for p in (-32768, -17, 0, 5, 16 * 1023, 32767):
        assert model.bipred(p, p, (32, 0, 32, 0), 2) == p


def test_weight_four_is_rounded_average():
    params = (32, 0, 32, 0)
    assert model.bipred(3, 4, params, 2) == 4
    assert model.bipred(-3, -4, params, 2) == -3
    assert model.bipred(1000, 2001, params, 2) == 1501


def test_weights():
    params = (32, 0, 32, 0)
    # w1 = -2, 3, 4, 5, 10 with w0 = 8 - w1
    assert [model.bipred(800, 1600, params, widx) for widx in range(5)] == [600, 1100, 1200, 1300, 1800]


def test_blends():
    # weight 1/4 and -1/8
    assert model.blend(1000, 2000, 0) == 1250
    assert model.blend(800, 160, 1) == 880
    assert model.blend(4, 0, 1) == 5
    assert model.blend(-4, 0, 1) == -4
    assert model.blend(-32768, 32767, 1) == -32768
    assert model.blend(32767, -32768, 1) == 32767


def test_saturation():
    assert model.bipred(32767, 32767, (127, 32767, 127, 32767), 2) == 32767
    assert model.bipred(-32768, 32767, (127, 0, -128, 0), 4) == -32768
    assert model.bipred(32767, -32768, (32, 0, 32, 0), 0) == 32767


def test_output_clip_and_round():
    assert model.output_sample(-100) == 0
    assert model.output_sample(32767) == 1023
    assert model.output_sample(16 * 1000 + 8) == 1001
    assert model.output_sample(16 * 1000 + 7) == 1000
    assert model.output_sample(-8) == 0


@pytest.mark.parametrize("field, value, code, replaced", [
    (0, 7, model.ERR_SIZE, ("wcode", 4)),
    (3, 5, model.ERR_SIZE, ("hcode", 4)),
    (6, 7, model.ERR_TCODE, ("tcode", 6)),
    (11, 6, model.ERR_WIDX, ("widx", 4)),
    (14, 3, model.ERR_EXTRA, ("extra", 2)),
    (21, 1, model.ERR_RESERVED, ("tag", 0)),
    (63, 1, model.ERR_RESERVED, ("tag", 0)),
])
def test_malformed_descriptor(field, value, code, replaced):
    desc = model.decode_descriptor(value << field)
    assert desc.code == code
    assert getattr(desc, replaced[0]) == replaced[1]


def test_descriptor_sizes():
    desc = model.decode_descriptor(4 | 3 << 3 | 6 << 6 | 1 << 9 | 2 << 14 | 0x5A << 24)
    assert (desc.width, desc.height, desc.beats) == (64, 32, 256)
    assert (desc.template_count, desc.template_beats, desc.hyp_beats) == (256, 64, 768)
    assert desc.tag == 0x5A and desc.code == 0
    plain = model.decode_descriptor(6 << 6)
    assert plain.template_beats == 0


def test_block_passes():
    # one 4x4 block, LIC off, weight 4, extra passes 1/4 then -1/8
    desc = model.decode_descriptor(2 << 11 | 2 << 14 | 1 << 17)
    beat0 = [(16 * 100, 16 * 200)] * 8
    beat1 = [(16 * 300, 0)] * 8
    beat2 = [(16 * 0, -1)] * 8
    out = model.predict_block(desc, [], [], [beat0, beat0, beat1, beat1, beat2, beat2])
    # 150, then 0.75 * 150 + 0.25 * 300 = 187.5, then 9/8 * 187.5 = 210.9
    assert out == [[211] * 8, [211] * 8]


def test_packing():
    beat = [(lane - 4, 1000 * lane) for lane in range(8)]
    assert model.unpack_hyp(model.pack_hyp(beat)) == beat
    ref = ((1, 2, 3, 1023), (0, 5, 6, 7))
    assert model.unpack_ref(model.pack_ref(ref)) == ref


def test_recip_is_rounded_reciprocal():
    for i, value in enumerate(model.RECIP):
        exact = Fraction(2**21, 64 + i)
        assert value == math.floor(exact + Fraction(1, 2))


def test_scale_follows_least_squares():
    rng = random.Random(3)
    for _ in range(2000):
        count = 4 << rng.randint(0, 6)
        x = [rng.randint(0, 1023) for _ in range(count)]
        gain = rng.uniform(-1.5, 3.5)
        y = [model.clip10(round(gain * v + rng.gauss(0, 30))) for v in x]
        a, b = model.fit(x, y)
        sx, sxx, sy, sxy = model.template_stats(x, y)
        d = count * sxx - sx * sx
        m = count * sxy - sx * sy
        if d == 0:
            continue
        exact = Fraction(32 * m, d)
        if -128 <= exact <= 127:
            assert abs(a - exact) <= 1 + abs(exact) / 64
        offset = Fraction(16 * (32 * sy - a * sx), 32 * count)
        assert abs(b - max(-32768, min(32767, offset))) <= Fraction(1, 2)
