"""Bit-exact reference model of the Osmanthus-MHP predictor."""

LANES = 8

BIPRED_W1 = (-2, 3, 4, 5, 10)

RECIP = tuple((2**22 + 64 + i) // (2 * (64 + i)) for i in range(64))

# error code bits
ERR_SIZE = 1
ERR_TCODE = 2
ERR_WIDX = 4
ERR_EXTRA = 8
ERR_RESERVED = 16

RESERVED_MASK = (0x3F << 18) | (0xFFFFFFFF << 32)


def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def sat16(x):
    return max(-32768, min(32767, x))


def clip10(x):
    return max(0, min(1023, x))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Descriptor:
    """A descriptor with its malformed fields already replaced."""

    def __init__(self, wcode, hcode, tcode, lic0, lic1, widx, extra,
                 alpha1, alpha2, tag, code=0):
        self.wcode = wcode
        self.hcode = hcode
        self.tcode = tcode
        self.lic0 = lic0
        self.lic1 = lic1
        self.widx = widx
        self.extra = extra
        self.alpha1 = alpha1
        self.alpha2 = alpha2
        self.tag = tag
        self.code = code

    @property
    def width(self):
        return 4 << self.wcode

    @property
    def height(self):
        return 4 << self.hcode

    @property
    def beats(self):
        return self.width * self.height // LANES

    @property
    def lic(self):
        return self.lic0 or self.lic1

    @property
    def template_count(self):
        return 4 << self.tcode

    @property
    def template_beats(self):
        return self.template_count // 4 if self.lic else 0

    @property
    def hyp_beats(self):
        return (1 + self.extra) * self.beats

    @property
    def alphas(self):
        return (self.alpha1, self.alpha2)[:self.extra]

    def word(self):
        """The well-formed descriptor word of these fields."""
        return (self.wcode | self.hcode << 3 | self.tcode << 6
                | int(self.lic0) << 9 | int(self.lic1) << 10
                | self.widx << 11 | self.extra << 14
                | int(self.alpha1) << 16 | int(self.alpha2) << 17
                | (self.tag & 0xFF) << 24)


def decode_descriptor(word):
    wcode = word & 7
    hcode = (word >> 3) & 7
    tcode = (word >> 6) & 7
    lic0 = bool((word >> 9) & 1)
    lic1 = bool((word >> 10) & 1)
    widx = (word >> 11) & 7
    extra = (word >> 14) & 3
    alpha1 = (word >> 16) & 1
    alpha2 = (word >> 17) & 1
    tag = (word >> 24) & 0xFF

    code = 0
    if wcode > 4 or hcode > 4:
        code |= ERR_SIZE
    if tcode > 6:
        code |= ERR_TCODE
    if widx > 4:
        code |= ERR_WIDX
    if extra == 3:
        code |= ERR_EXTRA
    if word & RESERVED_MASK:
        code |= ERR_RESERVED

    return Descriptor(min(wcode, 4), min(hcode, 4), min(tcode, 6), lic0, lic1,
                      min(widx, 4), min(extra, 2), alpha1, alpha2, tag, code)


def template_stats(x, y):
    sx = sum(x)
    sxx = sum(v * v for v in x)
    sy = sum(y)
    sxy = sum(u * v for u, v in zip(x, y))
    assert 0 <= sx < 2**18 and 0 <= sy < 2**18
    assert 0 <= sxx < 2**28 and 0 <= sxy < 2**28
    return sx, sxx, sy, sxy


def reciprocal_index(d):
    k = d.bit_length() - 1
    if k >= 6:
        idx = (d >> (k - 6)) & 63
    else:
        idx = (d << (6 - k)) & 63
    return k, idx


def fit(x, y):
    """Scale and offset of one list from its reference and reconstructed template."""
    count = len(x)
    n = count.bit_length() - 1
    assert count == 1 << n and len(y) == count
    sx, sxx, sy, sxy = template_stats(x, y)

    d = (sxx << n) - sx * sx
    m = (sxy << n) - sx * sy
    assert 0 <= d <= 2**36
    assert -2**36 <= m < 2**36

    if d == 0:
        a = 32
    else:
        k, idx = reciprocal_index(d)
        a = (m * RECIP[idx] + (1 << (k + 9))) >> (k + 10)
        a = max(-128, min(127, a))

    b = sat16(rnd((sy << 5) - a * sx, n + 1))
    return a, b


def block_params(desc, ref_beats, rec_beats):
    """(a0, b0, a1, b1) of a block, from its template beats (lists of sample tuples)."""
    params = [32, 0, 32, 0]
    if not desc.lic:
        return tuple(params)

    assert len(ref_beats) == len(rec_beats) == desc.template_beats
    y = [s for beat in rec_beats for s in beat]
    for lst, enabled in ((0, desc.lic0), (1, desc.lic1)):
        if enabled:
            x = [s for beat in ref_beats for s in beat[lst]]
            params[2 * lst], params[2 * lst + 1] = fit(x, y)
    return tuple(params)


def bipred(p0, p1, params, widx):
    a0, b0, a1, b1 = params
    w1 = BIPRED_W1[widx]
    w0 = 8 - w1
    q0 = sat16(rnd(a0 * p0, 5) + b0)
    q1 = sat16(rnd(a1 * p1, 5) + b1)
    return sat16(rnd(w0 * q0 + w1 * q1, 3))


def blend(v, h, alpha):
    c = -1 if alpha else 2
    return sat16(rnd((8 - c) * v + c * h, 3))


def output_sample(v):
    return clip10(rnd(v, 4))


def predict_block(desc, ref_beats, rec_beats, hyp_beats):
    """Output beats of a block.

    ref_beats: per beat ((four L0 samples), (four L1 samples))
    rec_beats: per beat (four samples)
    hyp_beats: per beat, per lane (L0, L1), pass after pass
    """
    assert len(hyp_beats) == desc.hyp_beats
    params = block_params(desc, ref_beats, rec_beats)
    beats = desc.beats

    inter = [[bipred(p0, p1, params, desc.widx) for p0, p1 in beat]
             for beat in hyp_beats[:beats]]

    for number, alpha in enumerate(desc.alphas, start=1):
        passes = hyp_beats[number * beats:(number + 1) * beats]
        inter = [[blend(v, h, alpha) for v, (h, _) in zip(values, beat)]
                 for values, beat in zip(inter, passes)]

    return [[output_sample(v) for v in values] for values in inter]


# beat packing

def pack_hyp(beat):
    word = 0
    for lane, (p0, p1) in enumerate(beat):
        word |= (p0 & 0xFFFF) << (32 * lane)
        word |= (p1 & 0xFFFF) << (32 * lane + 16)
    return word


def unpack_hyp(word):
    return [(signed(word >> (32 * lane), 16), signed(word >> (32 * lane + 16), 16))
            for lane in range(LANES)]


def pack_samples(samples, bits=10):
    word = 0
    for j, s in enumerate(samples):
        assert 0 <= s < (1 << bits)
        word |= s << (bits * j)
    return word


def unpack_samples(word, count, bits=10):
    return [(word >> (bits * j)) & ((1 << bits) - 1) for j in range(count)]


def pack_ref(beat):
    l0, l1 = beat
    return pack_samples(l0) | pack_samples(l1) << 40


def unpack_ref(word):
    return (tuple(unpack_samples(word, 4)), tuple(unpack_samples(word >> 40, 4)))


def pack_pred(samples):
    return pack_samples(samples)
