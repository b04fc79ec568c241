from dataclasses import dataclass

import numpy as np

from .descriptor import Descriptor, MAX_SYMBOLS, mask_to_int
from .placement import classify
from .polar import construct, encode
from .rate_matching import rate_match

LLR_SCALE = 24


@dataclass
class AllocationPlan:
    prbs: int
    qm: int = 2
    layers: int = 1
    symbols: int = 14
    dmrs: tuple = (2,)
    dmrs_ulsch: bool = False
    ptrs: tuple = None
    hopping: bool = False
    hop_symbol: int = None
    payload_bits: int = 12
    e_part1: int = 64
    part2: tuple = (0, 0, 0, 0)
    candidate: int = 0
    fallback: int = 0
    sigma: float = 0.5
    expect: str = "pass"
    # (re_count, uci) of each symbol in place of the table that prbs, dmrs and ptrs give
    symbol_entries: tuple = None


def symbol_table(plan):
    # ptrs is (frequency density in PRBs, time density in symbols)
    re_count = [0] * MAX_SYMBOLS
    uci = [False] * MAX_SYMBOLS
    if plan.symbol_entries:
        for l, (count, carries_uci) in enumerate(plan.symbol_entries):
            re_count[l] = count
            uci[l] = carries_uci
        return re_count, uci
    for l in range(plan.symbols):
        if l in plan.dmrs:
            re_count[l] = 6 * plan.prbs if plan.dmrs_ulsch else 0
            continue
        re_count[l] = 12 * plan.prbs
        if plan.ptrs and l % plan.ptrs[1] == 0:
            re_count[l] -= -(-plan.prbs // plan.ptrs[0])
        uci[l] = True
    return re_count, uci


def first_hop_share(total, llrs_per_re):
    return llrs_per_re * (total // (2 * llrs_per_re))


def selecting_field(rng, payload_bits, candidate):
    width = int(rng.integers(1, 5))
    offset = int(rng.integers(0, payload_bits - width + 1))
    table = int(rng.integers(0, 1 << 32))
    values = [v for v in range(1 << width) if (table >> (2 * v)) & 3 == candidate]
    if not values:
        value = int(rng.integers(0, 1 << width))
        table = (table & ~(3 << (2 * value))) | (candidate << (2 * value))
        values = [value]
    return offset, width, table, values[int(rng.integers(0, len(values)))]


def make_descriptor(plan, tag, rng):
    code = construct(plan.payload_bits, plan.e_part1)
    llrs_per_re = plan.qm * plan.layers
    descriptor = Descriptor(tag=tag, qm=plan.qm, layers=plan.layers, symbols=plan.symbols)
    descriptor.hop_symbol = plan.symbols
    if plan.hopping:
        descriptor.hop_symbol = plan.hop_symbol or plan.symbols // 2
    descriptor.payload_bits = plan.payload_bits
    descriptor.code_log = code.code_log
    descriptor.rm_mode = code.mode
    descriptor.e_part1 = plan.e_part1
    descriptor.fallback = plan.fallback
    descriptor.g1_hop1 = first_hop_share(plan.e_part1, llrs_per_re) if plan.hopping else plan.e_part1
    for c, total in enumerate(plan.part2):
        first = first_hop_share(total, llrs_per_re) if plan.hopping else total
        descriptor.g2[c] = [first, total - first]
    descriptor.re_count, descriptor.uci = symbol_table(plan)
    descriptor.info_mask = mask_to_int(code.info_mask)
    descriptor.pc_mask = mask_to_int(code.pc_mask)

    offset, width, table, value = selecting_field(rng, plan.payload_bits, plan.candidate)
    descriptor.select_offset = offset
    descriptor.select_width = width
    descriptor.cand_table = table
    payload = [int(b) for b in rng.integers(0, 2, plan.payload_bits)]
    for i in range(width):
        payload[offset + i] = (value >> (width - 1 - i)) & 1
    return descriptor, code, payload


def part1_llrs(bits, sigma, rng):
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=float)
    received = LLR_SCALE * (symbols + sigma * rng.standard_normal(len(bits)))
    return np.clip(np.rint(received), -128, 127).astype(np.int8)


def allocation_llrs(descriptor, code, payload, sigma, rng):
    classes = classify(descriptor)
    llrs = rng.integers(-128, 128, len(classes.part1)).astype(np.int8)
    bits = rate_match(encode(payload, code), descriptor.e_part1, code.mode)
    llrs[classes.part1] = part1_llrs(bits, sigma, rng)
    return llrs
