"""Calibration and stripe parameters, and the register writes that load them."""
from dataclasses import dataclass, field

BEAMLETS = 16

# Register map, word addresses
REG_BEAMLET = 0x0100
REG_L0 = 0x0200
REG_NL = 0x0201
REG_NR = 0x0202
REG_SID = 0x0203
REG_OX_LO = 0x0204
REG_OX_HI = 0x0205
REG_OY_LO = 0x0206
REG_OY_HI = 0x0207
REG_PITCH = 0x0208
REG_THETA = 0x0209
REG_CBASE = 0x020A
REG_PY = 0x020B
REG_A11 = 0x0210
REG_A12 = 0x0211
REG_A21 = 0x0212
REG_A22 = 0x0213
REG_TX_LO = 0x0214
REG_TX_HI = 0x0215
REG_TY_LO = 0x0216
REG_TY_HI = 0x0217
REG_ARM = 0x0220
REG_KNOT = 0x0400

ONE = 1 << 24


def knot_pitch(knots):
    return 3840 // (knots - 1)


def knot_reciprocal(knots):
    return -(-(1 << 24) // knot_pitch(knots))


@dataclass
class Levels:
    """Per-beamlet gain (16384 is 1.0) and offset in half grey levels."""
    gain: list = field(default_factory=lambda: [16384] * BEAMLETS)
    offset: list = field(default_factory=lambda: [0] * BEAMLETS)


@dataclass
class Geometry:
    """Shadowed calibration: beamlet origins, affine map and knot grid."""
    knots: int = 17
    E: list = field(default_factory=lambda: [240 * b * 1024 for b in range(BEAMLETS)])
    D: list = field(default_factory=lambda: [0] * BEAMLETS)
    A11: int = ONE
    A12: int = 0
    A21: int = 0
    A22: int = ONE
    TX: int = 0
    TY: int = 0
    KX: list = None
    KY: list = None

    def __post_init__(self):
        if self.KX is None:
            self.KX = [[0] * self.knots for _ in range(self.knots)]
        if self.KY is None:
            self.KY = [[0] * self.knots for _ in range(self.knots)]


@dataclass
class Stripe:
    L0: int
    NL: int
    NR: int
    SID: int
    geometry: Geometry
    OX: int = 8 * ONE
    OY: int = 0
    PITCH: int = ONE
    THETA: int = 0
    CBASE: int = 0
    PY: int = 1

    def check(self):
        g = self.geometry
        assert 0 <= self.L0 < 1 << 32 and 1 <= self.NL <= 1 << 20 and 1 <= self.NR <= 1 << 20
        assert 0 <= self.SID < 1 << 16 and 1 <= self.PITCH < 1 << 25
        assert abs(self.THETA) <= 1 << 18 and -(1 << 23) <= self.CBASE < 1 << 23
        assert 0 <= self.PY <= 15
        for value in (self.OX, self.OY, g.TX, g.TY):
            assert abs(value) < 1 << 37
        for value in (g.A11, g.A12, g.A21, g.A22):
            assert abs(value) < 1 << 25
        for b in range(BEAMLETS):
            assert -(1 << 23) <= g.E[b] < 1 << 23 and -(1 << 15) <= g.D[b] < 1 << 15
        for grid in (g.KX, g.KY):
            assert len(grid) == g.knots
            for row in grid:
                assert len(row) == g.knots
                assert all(-(1 << 15) <= v < 1 << 15 for v in row)


def _word(value):
    return value & 0xFFFFFFFF


def _wide(address_low, value):
    return [(address_low, value & 0xFFFFFFFF), (address_low + 1, (value >> 32) & 0xFFFFFFFF)]


def level_writes(levels):
    writes = []
    for b in range(BEAMLETS):
        assert 0 <= levels.gain[b] < 1 << 16 and -512 <= levels.offset[b] < 512
        writes.append((REG_BEAMLET + 4 * b, levels.gain[b]))
        writes.append((REG_BEAMLET + 4 * b + 1, _word(levels.offset[b])))
    return writes


def stripe_writes(stripe):
    """Full shadow set of one stripe, ARM last."""
    stripe.check()
    g = stripe.geometry
    writes = []
    for b in range(BEAMLETS):
        writes.append((REG_BEAMLET + 4 * b + 2, _word(g.E[b])))
        writes.append((REG_BEAMLET + 4 * b + 3, _word(g.D[b])))

    writes += [(REG_L0, stripe.L0), (REG_NL, stripe.NL), (REG_NR, stripe.NR), (REG_SID, stripe.SID)]
    writes += _wide(REG_OX_LO, stripe.OX) + _wide(REG_OY_LO, stripe.OY)
    writes += [(REG_PITCH, stripe.PITCH), (REG_THETA, _word(stripe.THETA)),
               (REG_CBASE, _word(stripe.CBASE)), (REG_PY, stripe.PY)]
    writes += [(REG_A11, _word(g.A11)), (REG_A12, _word(g.A12)),
               (REG_A21, _word(g.A21)), (REG_A22, _word(g.A22))]
    writes += _wide(REG_TX_LO, g.TX) + _wide(REG_TY_LO, g.TY)

    for i in range(g.knots):
        for j in range(g.knots):
            value = ((g.KY[i][j] & 0xFFFF) << 16) | (g.KX[i][j] & 0xFFFF)
            writes.append((REG_KNOT + i * g.knots + j, value))

    writes.append((REG_ARM, 1))
    return writes
