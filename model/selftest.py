import filecmp
import os
import sys
import tempfile
import time

import numpy as np

from . import descriptor as desc
from .make_cases import CASES, build_case
from .placement import classify, spread
from .polar import (attach_crc, construct, crc_passes, crc_remainder, decode, encode,
                    f_function, g_function, polar_transform)
from .rate_matching import (RATE_MATCH_PUNCTURING, RATE_MATCH_REPETITION, RATE_MATCH_SHORTENING, SUBBLOCK_PATTERN,
                            rate_match, rate_match_mode, rate_recover, subblock_index)
from .selection import choose_candidate, make_report, packetize, selecting_value, stream_tag
from .transmit import make_descriptor
from .ucidmx import SLOT_BUFFER_LLRS, descriptor_problems, process_allocation

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def case_plans():
    for name, (seed, plans) in CASES.items():
        rng = np.random.default_rng(seed)
        for index, plan in enumerate(plans):
            descriptor, code, payload = make_descriptor(plan, index, rng)
            yield name, plan, descriptor, code, payload


def code_kinds():
    kinds = {}
    for name, plan, descriptor, code, payload in case_plans():
        kinds.setdefault((plan.payload_bits, code.size, code.mode), plan.e_part1)
    return kinds


@check
def crc_known_values():
    # a single 1 leaves D^L modulo the generator, which is its low terms
    assert crc_remainder([1], 6) == [1, 0, 0, 0, 0, 1]
    assert crc_remainder([1], 11) == [1, 1, 0, 0, 0, 1, 0, 0, 0, 0, 1]
    assert crc_remainder([0] * 30, 11) == [0] * 11


@check
def crc_detects_flipped_payload():
    rng = np.random.default_rng(1)
    for payload_bits in (12, 19, 20, 53):
        payload = [int(b) for b in rng.integers(0, 2, payload_bits)]
        block = attach_crc(payload)
        length = len(block) - payload_bits
        assert crc_passes(block, length)
        for i in range(payload_bits):
            flipped = list(block)
            flipped[i] ^= 1
            assert not crc_passes(flipped, length), "flip of bit %d passes" % i


@check
def subblock_interleaver_is_permutation():
    assert sorted(SUBBLOCK_PATTERN) == list(range(32))
    for code_log in range(5, 10):
        size = 1 << code_log
        assert sorted(subblock_index(n, size) for n in range(size)) == list(range(size))


def triangle_interleave(bits):
    # the writing and reading loops of TS 38.212, section 5.4.1.3, with explicit NULL entries
    length = len(bits)
    side = 0
    while side * (side + 1) // 2 < length:
        side += 1
    table = [[None] * side for i in range(side)]
    k = 0
    for i in range(side):
        for j in range(side - i):
            if k < length:
                table[i][j] = bits[k]
            k += 1
    return [table[i][j] for j in range(side) for i in range(side - j) if table[i][j] is not None]


def reference_positions(size, rate_matched_bits, mode):
    interleaved = [subblock_index(n, size) for n in range(size)]
    if mode == RATE_MATCH_REPETITION:
        selected = [interleaved[k % size] for k in range(rate_matched_bits)]
    elif mode == RATE_MATCH_PUNCTURING:
        selected = [interleaved[k + size - rate_matched_bits] for k in range(rate_matched_bits)]
    else:
        selected = [interleaved[k] for k in range(rate_matched_bits)]
    return triangle_interleave(selected)


def rate_match_kinds():
    kinds = set()
    for (payload_bits, size, mode), rate_matched_bits in code_kinds().items():
        kinds.add((size, rate_matched_bits, mode))
    kinds.update({(32, 31, RATE_MATCH_SHORTENING), (64, 40, RATE_MATCH_PUNCTURING), (512, 8192, RATE_MATCH_REPETITION),
                  (128, 129, RATE_MATCH_REPETITION), (256, 255, RATE_MATCH_SHORTENING), (512, 290, RATE_MATCH_PUNCTURING)})
    return sorted(kinds)


@check
def rate_matching_matches_standard_loops():
    for size, rate_matched_bits, mode in rate_match_kinds():
        expected = reference_positions(size, rate_matched_bits, mode)
        assert list(rate_match(np.arange(size), rate_matched_bits, mode)) == expected, (size, rate_matched_bits, mode)


@check
def rate_recovery_places_every_llr():
    rng = np.random.default_rng(2)
    for size, rate_matched_bits, mode in rate_match_kinds():
        positions = reference_positions(size, rate_matched_bits, mode)
        probes = range(rate_matched_bits) if rate_matched_bits <= 300 else rng.choice(rate_matched_bits, 40, replace=False)
        for k in probes:
            llrs = np.zeros(rate_matched_bits, dtype=int)
            llrs[k] = 5
            channel = rate_recover(llrs, size, mode)
            expected = np.zeros(size, dtype=int)
            if mode == RATE_MATCH_SHORTENING:
                expected[[subblock_index(n, size) for n in range(rate_matched_bits, size)]] = 127
            expected[positions[k]] += 5
            assert np.array_equal(channel, expected), (size, rate_matched_bits, mode, k)


@check
def rate_recovery_limits_in_arrival_order():
    # 100 + 100 limits to 127 and -128 to -127, so the position ends at 0
    size, rate_matched_bits = 32, 96
    positions = reference_positions(size, rate_matched_bits, RATE_MATCH_REPETITION)
    first, second, third = [k for k in range(rate_matched_bits) if positions[k] == positions[0]]
    llrs = np.zeros(rate_matched_bits, dtype=int)
    llrs[first], llrs[second], llrs[third] = 100, 100, -128
    channel = rate_recover(llrs, size, RATE_MATCH_REPETITION)
    assert channel[positions[0]] == 0, channel[positions[0]]


@check
def channel_llrs_carry_the_codeword():
    rng = np.random.default_rng(3)
    for size, rate_matched_bits, mode in rate_match_kinds():
        codeword = rng.integers(0, 2, size)
        bits = rate_match(codeword, rate_matched_bits, mode)
        channel = rate_recover(np.where(bits == 1, -40, 40), size, mode)
        sent = np.zeros(size, dtype=bool)
        sent[reference_positions(size, rate_matched_bits, mode)] = True
        assert np.all(((channel < 0) == (codeword == 1))[sent])
        if mode == RATE_MATCH_PUNCTURING:
            assert np.all(channel[~sent] == 0)


@check
def polar_transform_is_its_own_inverse():
    rng = np.random.default_rng(4)
    u = rng.integers(0, 2, 64)
    assert np.array_equal(polar_transform(polar_transform(u)), u)
    assert list(polar_transform([0, 1])) == [1, 1]


@check
def construction_is_legal():
    for (payload_bits, size, mode), rate_matched_bits in code_kinds().items():
        code = construct(payload_bits, rate_matched_bits)
        block_bits = payload_bits + code.crc_bits
        pc_bits = 3 if payload_bits <= 19 else 0
        assert code.info_mask.sum() == block_bits + pc_bits
        assert code.pc_mask.sum() == pc_bits and not np.any(code.pc_mask & ~code.info_mask)
        assert rate_match_mode(block_bits, rate_matched_bits, size) == code.mode
        if mode == RATE_MATCH_SHORTENING:
            shortened = [subblock_index(n, size) for n in range(rate_matched_bits, size)]
            assert not np.any(code.info_mask[shortened])


@check
def f_and_g_functions():
    a = np.array([-3, 0, 7, -120, 100])
    b = np.array([5, -4, -2, -100, 100])
    assert list(f_function(a, b)) == [-3, 0, -2, 100, 100]
    assert list(g_function(a, b, np.array([0, 0, 0, 0, 0]))) == [2, -4, 5, -127, 127]
    assert list(g_function(a, b, np.array([1, 1, 1, 1, 1]))) == [8, -4, -9, 20, 0]


def single_path_reference(channel, info_mask, pc_mask):
    # plain recursive SC decoder, written apart from the list decoder
    state = {"metric": 0, "register": [0] * 5, "bits": []}

    def leaf(llr, index):
        state["register"] = state["register"][1:] + state["register"][:1]
        hard = 1 if llr < 0 else 0
        if pc_mask[index]:
            bit = state["register"][0]
        elif info_mask[index]:
            bit = hard
        else:
            bit = 0
        if bit != hard:
            state["metric"] += abs(llr)
        if info_mask[index] and not pc_mask[index]:
            state["register"][0] ^= bit
        state["bits"].append(bit)
        return [bit]

    def node(alpha, first):
        if len(alpha) == 1:
            return leaf(int(alpha[0]), first)
        half = len(alpha) // 2
        left_in = [min(abs(x), abs(y)) * (-1 if (x < 0) != (y < 0) else 1) for x, y in zip(alpha[:half], alpha[half:])]
        left = node(left_in, first)
        right_in = [max(-127, min(127, y - x if s else y + x)) for x, y, s in zip(alpha[:half], alpha[half:], left)]
        right = node(right_in, first + half)
        return [l ^ r for l, r in zip(left, right)] + right

    node([int(x) for x in channel], 0)
    return state


@check
def list_of_one_is_plain_sc():
    rng = np.random.default_rng(5)
    for (payload_bits, size, mode), rate_matched_bits in code_kinds().items():
        code = construct(payload_bits, rate_matched_bits)
        channel = np.clip(np.rint(30 * (1 - 2 * rng.integers(0, 2, size)) + 40 * rng.standard_normal(size)), -127, 127)
        result = decode(channel, code, list_size=1)
        reference = single_path_reference(channel, code.info_mask, code.pc_mask)
        data = [reference["bits"][i] for i in np.flatnonzero(code.info_mask & ~code.pc_mask)]
        assert result.metrics == [reference["metric"]]
        assert result.payload == data[:payload_bits]


@check
def encoder_then_decoder():
    rng = np.random.default_rng(6)
    for (payload_bits, size, mode), rate_matched_bits in code_kinds().items():
        code = construct(payload_bits, rate_matched_bits)
        for trial in range(3):
            payload = [int(b) for b in rng.integers(0, 2, payload_bits)]
            bits = rate_match(encode(payload, code), rate_matched_bits, code.mode)
            llrs = np.clip(np.rint(24 * (1 - 2.0 * bits) + 3 * rng.standard_normal(len(bits))), -128, 127)
            result = decode(rate_recover(llrs, code.size, code.mode), code)
            assert result.crc_ok and result.payload == payload, (payload_bits, size, mode)


@check
def decoder_reports_crc_failure():
    rng = np.random.default_rng(7)
    code = construct(20, 64)
    payload = [int(b) for b in rng.integers(0, 2, 20)]
    bits = rate_match(encode(payload, code), 64, code.mode)
    llrs = np.where(bits == 1, -40, 40)
    llrs[:12] = -llrs[:12]
    llrs[40:52] = -llrs[40:52]
    result = decode(rate_recover(llrs, code.size, code.mode), code)
    assert not result.crc_ok and result.chosen_rank == 0


@check
def decoder_time_at_512():
    rng = np.random.default_rng(8)
    code = construct(53, 600)
    start = time.time()
    decode(np.clip(np.rint(40 * rng.standard_normal(code.size)), -127, 127), code)
    assert time.time() - start < 1.0


@check
def spread_rule():
    assert spread([list(range(10))], 6, 2) == [[0, 3, 6]]
    assert spread([list(range(4)), list(range(10))], 16, 2) == [[0, 1, 2, 3], [0, 2, 4, 6]]
    assert spread([list(range(4)), list(range(4))], 0, 2) == [[], []]


@check
def placement_counts():
    for name, plan, descriptor, code, payload in case_plans():
        classes = classify(descriptor)
        llrs_per_re = descriptor.llrs_per_re
        boundary = sum(descriptor.re_count[:descriptor.hop_symbol]) * llrs_per_re
        uci = np.repeat(np.concatenate([[descriptor.uci[l]] * descriptor.re_count[l] for l in range(descriptor.symbols)]),
                        llrs_per_re).astype(bool)
        assert len(classes.part1) == descriptor.total_llrs
        assert classes.part1[:boundary].sum() == descriptor.g1_hop1, name
        assert classes.part1[boundary:].sum() == descriptor.e_part1 - descriptor.g1_hop1, name
        assert not np.any(classes.part1 & ~uci)
        for c in range(4):
            part2 = classes.part2[c]
            assert part2[:boundary].sum() == descriptor.g2[c][0], (name, c)
            assert part2[boundary:].sum() == descriptor.g2[c][1], (name, c)
            assert not np.any(part2 & classes.part1) and not np.any(part2 & ~uci)


@check
def descriptor_legality():
    for name, plan, descriptor, code, payload in case_plans():
        assert descriptor_problems(descriptor) == [], (name, descriptor_problems(descriptor))

    name, plan, descriptor, code, payload = next(case_plans())
    changes = {"modulation or layers": ("layers", 5), "symbols": ("hop_symbol", 15), "LLR counts": ("g1_hop1", 3),
               "info_mask": ("info_mask", descriptor.info_mask & (descriptor.info_mask - 1)),
               "pc_mask": ("pc_mask", 1 << 31), "rm_mode": ("rm_mode", (descriptor.rm_mode + 1) % 3),
               "selecting field": ("select_offset", descriptor.payload_bits)}
    for problem, (field, value) in changes.items():
        bad = desc.unpack(desc.pack(descriptor))
        setattr(bad, field, value)
        assert problem in descriptor_problems(bad), (problem, descriptor_problems(bad))
    bad = desc.unpack(desc.pack(descriptor))
    bad.g2[0][0] = 100 * descriptor.total_llrs
    assert any(p.startswith("placement") for p in descriptor_problems(bad))


@check
def descriptor_round_trip():
    for name, plan, descriptor, code, payload in case_plans():
        beats = desc.pack(descriptor)
        assert len(beats) == 24 and all(0 <= b < 1 << 64 for b in beats)
        assert desc.unpack(beats) == descriptor


@check
def descriptor_layout():
    descriptor = desc.Descriptor(tag=0xa5, qm=6, layers=2, symbols=14, hop_symbol=7, payload_bits=53, code_log=9,
                                 rm_mode=2, e_part1=8192, fallback=3, select_offset=49, select_width=4)
    descriptor.re_count[13] = 0xfff
    descriptor.uci[13] = True
    beats = desc.pack(descriptor)
    assert beats[0] == 0xa5 | 6 << 8 | 2 << 12 | 14 << 16 | 7 << 20 | 53 << 24 | 9 << 30 | 2 << 34 | 8192 << 36 | 3 << 50 | 49 << 52 | 4 << 58
    assert beats[7] == 0x1fff << 16


@check
def candidate_choice_and_tags():
    descriptor = desc.Descriptor(tag=0x3c, payload_bits=12, fallback=2, select_offset=3, select_width=3,
                                 cand_table=0b11 << 12 | 0b01 << 6)
    payload = [0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 0]
    assert selecting_value(payload, 3, 3) == 6
    assert choose_candidate(descriptor, payload, True, False) == 3
    assert choose_candidate(descriptor, payload, False, False) == 2
    assert choose_candidate(descriptor, payload, True, True) == 2
    assert stream_tag(descriptor, 3, True, False) == 0x33c
    assert stream_tag(descriptor, 2, False, False) == 0x63c
    assert stream_tag(descriptor, 2, False, True) == 0xe3c
    report = make_report(descriptor, payload, True, False, 3)
    assert report.word() == 0x3c << 62 | 3 << 60 | 1 << 59 | 12 << 53 | 0x18
    truncated = make_report(descriptor, payload, True, True, 2)
    assert truncated.word() == 0x13c << 62 | 2 << 60 | 12 << 53


@check
def packet_beats():
    beats = packetize(np.arange(1, 34, dtype=np.int8), 0x123)
    assert [(b.count, b.last) for b in beats] == [(16, False), (16, False), (1, True)]
    assert beats[2].data == 33 and beats[0].data & 0xff == 1 and beats[1].data >> 120 == 32
    empty = packetize(np.zeros(0, dtype=np.int8), 0x7)
    assert len(empty) == 1 and empty[0].count == 0 and empty[0].last and empty[0].data == 0
    assert packetize(np.array([-1], dtype=np.int8), 0)[0].data == 0xff
    assert packetize(np.arange(16, dtype=np.int8), 0)[0].last


@check
def truncation_limit():
    for name, plan, descriptor, code, payload in case_plans():
        classes = classify(descriptor)
        last = np.flatnonzero(classes.part1)[-1]
        stored = np.count_nonzero(classes.stored[:last])
        assert (stored > SLOT_BUFFER_LLRS) == (plan.expect == "truncated"), name
        assert abs(stored - SLOT_BUFFER_LLRS) > 8192, (name, stored)

    # a truncated allocation reports the fallback and never decodes
    name, plan, descriptor, code, payload = next(c for c in case_plans() if c[1].expect == "truncated")
    result = process_allocation(descriptor, np.zeros(descriptor.total_llrs, dtype=np.int8))
    assert result.truncated and result.decoded is None and result.candidate == descriptor.fallback
    assert result.report.word() >> 70 == 1 and (result.report.word() >> 59) & 1 == 0


@check
def streams_partition_the_stored_llrs():
    rng = np.random.default_rng(9)
    for name, plan, descriptor, code, payload in case_plans():
        if descriptor.total_llrs > 20000:
            continue
        llrs = rng.integers(-128, 128, descriptor.total_llrs).astype(np.int8)
        classes = classify(descriptor)
        result = process_allocation(descriptor, llrs)
        stored = llrs[classes.stored]
        part2 = classes.part2[result.candidate][classes.stored]
        lanes = lambda beats: [((b.data >> (8 * i)) & 0xff) for b in beats for i in range(b.count)]
        assert lanes(result.p2_beats) == [int(x) & 0xff for x in stored[part2]]
        assert lanes(result.sch_beats) == [int(x) & 0xff for x in stored[~part2]]


@check
def case_files_are_current():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for name, (seed, plans) in CASES.items():
            build_case(name, seed, plans, os.path.join(scratch, name))
            for file in ("desc.hex", "llr.hex", "rpt.hex", "p2.hex", "sch.hex", "alloc.hex", "counts.hex"):
                assert filecmp.cmp(os.path.join(scratch, name, file), os.path.join(folder, name, file), shallow=False), (name, file)


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (function.__name__, type(error).__name__, error))
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
