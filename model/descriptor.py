from dataclasses import dataclass, field

DESCRIPTOR_BEATS = 24
MAX_SYMBOLS = 14

SCALAR_FIELDS = (
    ("tag", 0, 0, 8),
    ("qm", 0, 8, 4),
    ("layers", 0, 12, 3),
    ("symbols", 0, 16, 4),
    ("hop_symbol", 0, 20, 4),
    ("payload_bits", 0, 24, 6),
    ("code_log", 0, 30, 4),
    ("rm_mode", 0, 34, 2),
    ("e_part1", 0, 36, 14),
    ("fallback", 0, 50, 2),
    ("select_offset", 0, 52, 6),
    ("select_width", 0, 58, 3),
    ("cand_table", 1, 0, 32),
    ("g1_hop1", 1, 32, 14),
)


@dataclass
class Descriptor:
    tag: int = 0
    qm: int = 2
    layers: int = 1
    symbols: int = 1
    hop_symbol: int = 1
    payload_bits: int = 12
    code_log: int = 5
    rm_mode: int = 0
    e_part1: int = 0
    fallback: int = 0
    select_offset: int = 0
    select_width: int = 1
    cand_table: int = 0
    g1_hop1: int = 0
    g2: list = field(default_factory=lambda: [[0, 0] for c in range(4)])
    re_count: list = field(default_factory=lambda: [0] * MAX_SYMBOLS)
    uci: list = field(default_factory=lambda: [False] * MAX_SYMBOLS)
    info_mask: int = 0
    pc_mask: int = 0

    @property
    def llrs_per_re(self):
        return self.qm * self.layers

    @property
    def part1_per_hop(self):
        return (self.g1_hop1, self.e_part1 - self.g1_hop1)

    @property
    def total_llrs(self):
        return sum(self.re_count[:self.symbols]) * self.llrs_per_re

    def candidate(self, value):
        return (self.cand_table >> (2 * value)) & 3


def set_bits(beats, beat, lsb, width, value):
    if value < 0 or value >> width:
        raise ValueError("value %d does not fit %d bits" % (value, width))
    beats[beat] |= value << lsb


def get_bits(beats, beat, lsb, width):
    return (beats[beat] >> lsb) & ((1 << width) - 1)


def pack(descriptor):
    beats = [0] * DESCRIPTOR_BEATS
    for name, beat, lsb, width in SCALAR_FIELDS:
        set_bits(beats, beat, lsb, width, getattr(descriptor, name))

    for c in range(4):
        for hop in range(2):
            slot = 2 * c + hop
            set_bits(beats, 2 + slot // 4, 16 * (slot % 4), 16, descriptor.g2[c][hop])

    for l in range(MAX_SYMBOLS):
        entry = descriptor.re_count[l] | (int(descriptor.uci[l]) << 12)
        set_bits(beats, 4 + l // 4, 16 * (l % 4), 16, entry)

    for i in range(8):
        beats[8 + i] = (descriptor.info_mask >> (64 * i)) & ((1 << 64) - 1)
        beats[16 + i] = (descriptor.pc_mask >> (64 * i)) & ((1 << 64) - 1)
    return beats


def unpack(beats):
    descriptor = Descriptor()
    for name, beat, lsb, width in SCALAR_FIELDS:
        setattr(descriptor, name, get_bits(beats, beat, lsb, width))

    for c in range(4):
        for hop in range(2):
            slot = 2 * c + hop
            descriptor.g2[c][hop] = get_bits(beats, 2 + slot // 4, 16 * (slot % 4), 16)

    for l in range(MAX_SYMBOLS):
        descriptor.re_count[l] = get_bits(beats, 4 + l // 4, 16 * (l % 4), 12)
        descriptor.uci[l] = bool(get_bits(beats, 4 + l // 4, 16 * (l % 4) + 12, 1))

    descriptor.info_mask = sum(beats[8 + i] << (64 * i) for i in range(8))
    descriptor.pc_mask = sum(beats[16 + i] << (64 * i) for i in range(8))
    return descriptor


def mask_to_int(mask):
    return sum(1 << int(i) for i, bit in enumerate(mask) if bit)


def int_to_mask(value, size):
    return [bool((value >> i) & 1) for i in range(size)]
