import argparse
import os
from dataclasses import dataclass

import numpy as np

from . import descriptor as desc
from .polar import ListDecoder, decode, f_function, g_function, given_code
from .rate_matching import LLR_LIMIT, RATE_MATCH_SHORTENING, circular_position, interleaver_order, rate_recover, subblock_index
from .placement import classify
from .selection import LANES, lane_word, selecting_value
from .transmit import AllocationPlan, allocation_llrs, make_descriptor
from .ucidmx import descriptor_problems, part1_code, run

NOISE_DRAWS = 3000
BANKS = 16


@dataclass
class Plan(AllocationPlan):
    # faults of part-1 recovery or decoding that must each change the report of a draw with expect "faults"
    faults: tuple = ()
    # info_mask and pc_mask (bit i for u_i) in place of the model's construction, and a payload with bit i for a_i
    code: tuple = None
    payload: int = None


# Faults of part-1 recovery that the list decoder corrects in ordinary draws: bit 2 set in the values of lane 6,
# the update of lane 15 lost where it is the fourth of a beat to bank 2, and position 234 left with the last sum of bank 10.
LANE_BIT = "lane bit"
LOST_UPDATE = "lost update"
OVERWRITTEN = "overwritten"
FRAGILE_FAULTS = ((LANE_BIT, 6, 2), (LOST_UPDATE, 2, 15, 3), (OVERWRITTEN, 234))

# A fault of the decoder that the list decoder hides in ordinary draws: in the g pass at the root of a 512-bit code,
# path 1 reads partial sum 3 of the left half as 0. The partial sums that the right half builds on are left correct.
MISREAD_SUM = "misread sum"
ROOT_SUM_FAULT = (MISREAD_SUM, 9, 1, 3)

# The code of TS 38.212 for A = 17 and E = 56 (N = 64, puncturing), with its parity-check bits at 44, 49 and 50.
# Leaves 44 and 49 read the same register cell, which leaf 44 must leave as it is.
STANDARD_CODE_A17_E56 = (0xfffef880e8800000, 0x0006100000000000)

CASES = {
    "workload": (101, [
        Plan(prbs=16, qm=4, dmrs=(2, 11), payload_bits=20, e_part1=120, part2=(2400, 4800, 1200, 6000), candidate=1, fallback=0),
        Plan(prbs=8, qm=2, layers=2, payload_bits=12, e_part1=32, part2=(400, 0, 800, 1200), candidate=3, fallback=1),
        Plan(prbs=4, symbols=12, payload_bits=12, e_part1=36, part2=(96, 192, 288, 384), candidate=2, fallback=2),
        Plan(prbs=6, qm=6, dmrs=(2, 11), payload_bits=19, e_part1=36, part2=(1200, 2400, 600, 0), candidate=0, fallback=3),
        Plan(prbs=6, qm=4, payload_bits=14, e_part1=32, part2=(400, 800, 1200, 1600), candidate=2, fallback=0),
        Plan(prbs=4, payload_bits=12, e_part1=32, part2=(60, 120, 180, 240), candidate=3, fallback=1),
        Plan(prbs=12, hopping=True, payload_bits=20, e_part1=64, part2=(600, 1200, 1800, 304), candidate=1, fallback=0),
        Plan(prbs=3, qm=4, layers=2, payload_bits=12, e_part1=32, part2=(800, 1600, 400, 1200), candidate=0, fallback=2),
        Plan(prbs=4, payload_bits=13, e_part1=34, part2=(200, 400, 100, 0), candidate=2, fallback=3),
        Plan(prbs=16, payload_bits=15, e_part1=32, part2=(300, 600, 900, 150), candidate=3, fallback=0),
        Plan(prbs=15, symbols=12, dmrs=(2, 9), ptrs=(2, 1), payload_bits=12, e_part1=36, part2=(700, 1400, 350, 1050), candidate=1, fallback=1),
        Plan(prbs=4, qm=8, payload_bits=12, e_part1=32, part2=(400, 800, 1200, 160), candidate=0, fallback=2),
    ]),
    "sizes": (102, [
        Plan(prbs=2, payload_bits=12, e_part1=30, part2=(48, 96, 144, 0), candidate=1, fallback=0),
        Plan(prbs=4, layers=2, payload_bits=19, e_part1=100, part2=(200, 400, 600, 800), candidate=3, fallback=0),
        Plan(prbs=6, qm=4, ptrs=(2, 1), payload_bits=20, e_part1=60, part2=(240, 480, 720, 960), candidate=0, fallback=1),
        Plan(prbs=6, qm=6, hopping=True, payload_bits=53, e_part1=600, part2=(600, 1200, 1800, 2400), candidate=2, fallback=0),
        Plan(prbs=6, layers=2, ptrs=(4, 2), payload_bits=53, e_part1=200, part2=(400, 800, 1200, 1600), candidate=1, fallback=2),
        Plan(prbs=4, qm=8, payload_bits=12, e_part1=1000, part2=(800, 1600, 400, 0), candidate=0, fallback=3),
        Plan(prbs=3, qm=4, layers=2, payload_bits=19, e_part1=144, part2=(320, 640, 960, 160), candidate=2, fallback=1),
        Plan(prbs=6, hopping=True, ptrs=(2, 1), payload_bits=20, e_part1=96, part2=(200, 400, 100, 300), candidate=3, fallback=2),
        Plan(prbs=4, symbols=1, dmrs=(), payload_bits=12, e_part1=48, part2=(8, 16, 48, 24), candidate=2, fallback=0),
        Plan(prbs=4, payload_bits=12, e_part1=64, part2=(100, 200, 300, 400), candidate=1, fallback=0, sigma=0.9, expect="list"),
        Plan(prbs=11, qm=8, layers=2, symbols=4, dmrs=(), payload_bits=53, e_part1=8192, part2=(16, 64, 128, 256), candidate=0, fallback=1),
        Plan(prbs=16, payload_bits=12, e_part1=2048, part2=(400, 800, 1200, 0), candidate=3, fallback=1, sigma=4.0, expect="accumulation"),
    ]),
    "ulsch_lead": (103, [
        Plan(prbs=85, qm=8, symbols=4, dmrs=(0, 1), dmrs_ulsch=True, payload_bits=53, e_part1=8160, part2=(4000, 8160, 2000, 800), candidate=1, fallback=0),
        Plan(prbs=20, qm=8, symbols=3, dmrs=(0,), dmrs_ulsch=True, payload_bits=19, e_part1=200, part2=(2000, 800, 3200, 400), candidate=2, fallback=0),
        Plan(prbs=4, dmrs=(2,), dmrs_ulsch=True, payload_bits=12, e_part1=36, part2=(200, 100, 50, 300), candidate=3, fallback=0),
    ]),
    "short": (104, [
        Plan(prbs=4, payload_bits=12, e_part1=32, part2=(96, 48, 144, 0), candidate=0, fallback=1),
        Plan(prbs=4, qm=6, payload_bits=12, e_part1=36, part2=(96, 48, 144, 0), candidate=1, fallback=1),
        Plan(prbs=4, payload_bits=13, e_part1=34, part2=(96, 48, 144, 192), candidate=2, fallback=1),
        Plan(prbs=4, symbols=1, dmrs=(), payload_bits=12, e_part1=32, part2=(16, 32, 48, 0), candidate=2, fallback=0),
        Plan(prbs=4, qm=8, payload_bits=12, e_part1=32, part2=(96, 192, 48, 400), candidate=3, fallback=1),
        Plan(prbs=4, payload_bits=12, e_part1=32, part2=(96, 192, 48, 0), candidate=1, fallback=3),
        Plan(prbs=4, symbols=2, dmrs=(), payload_bits=12, e_part1=32, part2=(16, 32, 48, 64), candidate=3, fallback=0),
        Plan(prbs=4, qm=4, layers=2, payload_bits=12, e_part1=32, part2=(96, 192, 48, 400), candidate=1, fallback=0),
        Plan(prbs=4, payload_bits=12, e_part1=32, part2=(96, 48, 144, 0), candidate=2, fallback=1),
        Plan(prbs=4, qm=6, payload_bits=12, e_part1=36, part2=(96, 48, 144, 0), candidate=0, fallback=2),
        Plan(prbs=2, payload_bits=12, e_part1=32, part2=(24, 48, 72, 96), candidate=1, fallback=0),
        Plan(prbs=4, qm=4, payload_bits=12, e_part1=32, part2=(96, 192, 48, 0), candidate=3, fallback=3),
    ]),
    "crc_fail": (105, [
        Plan(prbs=4, payload_bits=12, e_part1=64, part2=(100, 200, 300, 400), candidate=0, fallback=2, sigma=2.5, expect="fail"),
        Plan(prbs=6, payload_bits=20, e_part1=80, part2=(100, 0, 300, 400), candidate=1, fallback=2),
        Plan(prbs=6, payload_bits=30, e_part1=120, part2=(100, 200, 300, 0), candidate=0, fallback=3, sigma=2.5, expect="fail"),
        Plan(prbs=4, payload_bits=12, e_part1=32, part2=(100, 200, 300, 400), candidate=2, fallback=0, sigma=0.7, expect="rank"),
        Plan(prbs=4, payload_bits=20, e_part1=64, part2=(100, 200, 300, 400), candidate=3, fallback=0, sigma=0.8, expect="list"),
        Plan(prbs=8, qm=4, payload_bits=53, e_part1=256, part2=(400, 800, 0, 1200), candidate=1, fallback=1, sigma=2.5, expect="fail"),
        Plan(prbs=4, payload_bits=12, e_part1=36, part2=(100, 200, 300, 0), candidate=3, fallback=1),
        Plan(prbs=4, payload_bits=12, e_part1=40, part2=(100, 200, 300, 400), candidate=0, fallback=3, sigma=3.0, expect="fail_reordered"),
        Plan(prbs=4, symbols=2, dmrs=(), payload_bits=12, e_part1=32, part2=(12, 96, 48, 24), candidate=0, fallback=1),
        Plan(prbs=4, symbols=2, dmrs=(), payload_bits=12, e_part1=32, part2=(96, 12, 48, 24), candidate=1, fallback=0),
        Plan(prbs=4, symbols=2, dmrs=(), payload_bits=12, e_part1=32, part2=(96, 48, 12, 24), candidate=2, fallback=0),
        Plan(prbs=4, symbols=2, dmrs=(), payload_bits=12, e_part1=32, part2=(96, 48, 24, 12), candidate=3, fallback=0),
        Plan(prbs=25, symbols=4, dmrs=(), payload_bits=12, e_part1=600, part2=(200, 400, 600, 800), candidate=0, fallback=2,
             sigma=3.0, expect="faults", faults=FRAGILE_FAULTS),
        Plan(prbs=56, symbols=3, dmrs=(0, 1), dmrs_ulsch=True, payload_bits=12, e_part1=1344, candidate=2, fallback=0),
        Plan(prbs=2, symbols=2, dmrs=(), payload_bits=12, e_part1=32, part2=(24, 48, 8, 0), candidate=1, fallback=3),
        Plan(prbs=25, symbols=4, dmrs=(), payload_bits=53, e_part1=600, part2=(200, 400, 600, 800), candidate=1, fallback=0,
             sigma=2.0, expect="faults", faults=(ROOT_SUM_FAULT,)),
        Plan(prbs=4, payload_bits=17, e_part1=56, part2=(100, 200, 300, 400), candidate=2, fallback=1, sigma=0.0,
             code=STANDARD_CODE_A17_E56, payload=0x1cfc6),
    ]),
    "overlap": (108, [
        Plan(prbs=4, symbols=4, payload_bits=40, e_part1=96, part2=(48, 96, 144, 0), candidate=1, fallback=0),
        Plan(prbs=25, symbols=4, dmrs=(), payload_bits=53, e_part1=600, part2=(200, 400, 600, 800), candidate=3, fallback=0),
    ]),
    "full": (106, [
        Plan(prbs=60, qm=4, dmrs=(2, 11), payload_bits=53, e_part1=600, part2=(6000, 12000, 3000, 20000), candidate=3, fallback=0),
        Plan(prbs=4, payload_bits=12, e_part1=32, part2=(96, 48, 144, 0), candidate=1, fallback=0),
    ]),
    "truncate": (107, [
        Plan(prbs=80, qm=8, symbols=7, hopping=True, hop_symbol=6, payload_bits=20, e_part1=400, part2=(4000, 8000, 0, 1600),
             candidate=0, fallback=1, expect="truncated"),
        Plan(prbs=4, payload_bits=12, e_part1=32, part2=(96, 48, 144, 0), candidate=2, fallback=0),
    ]),
    "release": (109, [
        Plan(prbs=4, payload_bits=12, e_part1=32, part2=(200, 400, 100, 300), candidate=0, fallback=1),
        Plan(prbs=4, payload_bits=12, e_part1=32, part2=(0, 0, 0, 0), candidate=2, fallback=0),
        Plan(prbs=64, qm=4, dmrs=(2, 11), payload_bits=12, e_part1=64, part2=(1944, 3888, 972, 2916), candidate=0, fallback=2),
    ]),
    "release_long": (110, [
        Plan(prbs=0, qm=8, symbols=3, symbol_entries=((40, True), (4095, False), (3990, False)), payload_bits=20, e_part1=64,
             part2=(32, 32, 32, 32), candidate=0, fallback=1),
        Plan(prbs=0, symbols=1, symbol_entries=((100, True),), payload_bits=20, e_part1=64, part2=(40, 64, 24, 48),
             candidate=1, fallback=0),
    ]),
    "release_truncate": (111, [
        Plan(prbs=0, qm=8, layers=4, symbols=2, symbol_entries=((1232, False), (64, True)), payload_bits=25, e_part1=256,
             part2=(1120, 768, 672, 960), candidate=1, fallback=3, expect="truncated"),
    ]),
    "release_empty": (112, [
        Plan(prbs=0, symbols=1, symbol_entries=((40, True),), payload_bits=20, e_part1=64, candidate=1, fallback=0),
        Plan(prbs=0, symbols=1, symbol_entries=((32, True),), payload_bits=20, e_part1=64, candidate=2, fallback=3),
    ]),
    "stream_rate": (113, [
        Plan(prbs=0, symbols=1, symbol_entries=((256, True),), payload_bits=20, e_part1=64, part2=(0, 448, 224, 96),
             candidate=0, fallback=1),
        Plan(prbs=0, symbols=1, symbol_entries=((256, True),), payload_bits=20, e_part1=64, part2=(0, 448, 224, 96),
             candidate=1, fallback=0),
    ]),
}


def altered_recovery(part1_llrs, size, mode, variant):
    # rate recovery done wrongly on purpose, to find noise draws whose outcome depends on the sums being limited in order
    rate_matched_bits = len(part1_llrs)
    buffer = [LLR_LIMIT if mode == RATE_MATCH_SHORTENING and n >= rate_matched_bits else 0 for n in range(size)]
    order = interleaver_order(rate_matched_bits)
    arrivals = range(rate_matched_bits - 1, -1, -1) if variant == "reversed" else range(rate_matched_bits)
    for k in arrivals:
        n = circular_position(order[k], rate_matched_bits, size, mode)
        buffer[n] += max(-LLR_LIMIT, min(LLR_LIMIT, int(part1_llrs[k])))
        if variant == "reversed":
            buffer[n] = max(-LLR_LIMIT, min(LLR_LIMIT, buffer[n]))

    channel = np.zeros(size, dtype=np.int32)
    for n in range(size):
        channel[subblock_index(n, size)] = max(-LLR_LIMIT, min(LLR_LIMIT, buffer[n]))
    return channel


def outcome(result):
    return result.crc_ok, result.payload


def part1_lanes(descriptor):
    # the part-1 LLRs of one input beat form one beat of part-1 recovery, from lane 0
    part1 = classify(descriptor).part1
    lanes = []
    for start in range(0, len(part1), LANES):
        lanes += range(int(np.count_nonzero(part1[start:start + LANES])))
    return lanes


def fault_sites(descriptor, fault):
    # part-1 LLRs (stream indices) or the position that the fault takes its value from, empty when the allocation has none
    code = part1_code(descriptor)
    rate_matched_bits = descriptor.e_part1
    lanes = part1_lanes(descriptor)
    order = interleaver_order(rate_matched_bits)
    positions = [circular_position(order[k], rate_matched_bits, code.size, code.mode) for k in range(rate_matched_bits)]
    banks = [n % BANKS for n in positions]
    if fault[0] == LANE_BIT:
        return [k for k in range(rate_matched_bits) if lanes[k] == fault[1]]
    if fault[0] == LOST_UPDATE:
        bank, lane, rank = fault[1:]
        return [k for k in range(rate_matched_bits)
                if lanes[k] == lane and banks[k] == bank and banks[k - lanes[k]:k].count(bank) == rank]
    position = fault[1]
    if position not in positions:
        return []
    last = [n for n in positions if n % BANKS == position % BANKS][-1]
    return [last] if last != position else []


class MisreadDecoder(ListDecoder):
    def __init__(self, code, stage, path, position):
        super().__init__(code)
        self.fault = (stage, path, position)

    def node(self, stage, first_leaf):
        fault_stage, fault_path, position = self.fault
        if stage != fault_stage:
            super().node(stage, first_leaf)
            return
        half = 1 << (stage - 1)

        for path in self.paths:
            alpha = path.alpha[stage]
            path.alpha[stage - 1] = f_function(alpha[:half], alpha[half:])
        self.node(stage - 1, first_leaf)

        for number, path in enumerate(self.paths):
            alpha = path.alpha[stage]
            path.left[stage] = path.beta[stage - 1]
            read = path.left[stage].copy()
            if number == fault_path:
                read[position] = 0
            path.alpha[stage - 1] = g_function(alpha[:half], alpha[half:], read)
        self.node(stage - 1, first_leaf + half)

        for path in self.paths:
            right = path.beta[stage - 1]
            path.beta[stage] = np.concatenate((path.left[stage] ^ right, right))


def faulty_channel(part1_llrs, descriptor, fault):
    # a lost update adds nothing, as an update of 0 would, because every sum is limited after each addition
    code = part1_code(descriptor)
    values = np.array([max(-LLR_LIMIT, min(LLR_LIMIT, int(llr))) for llr in part1_llrs])
    sites = fault_sites(descriptor, fault)
    if fault[0] == LANE_BIT:
        raised = (values[sites] & 0xff) | (1 << fault[2])
        values[sites] = raised - 256 * (raised >= 128)
    elif fault[0] == LOST_UPDATE:
        values[sites] = 0
    channel = rate_recover(values, code.size, code.mode)
    if fault[0] == OVERWRITTEN:
        # the position ends with the final sum of the last position of its bank that was updated
        channel[subblock_index(fault[1], code.size)] = channel[subblock_index(sites[0], code.size)]
    return channel


def faulty_decode(part1_llrs, descriptor, fault):
    code = part1_code(descriptor)
    if fault[0] == MISREAD_SUM:
        return MisreadDecoder(code, *fault[1:]).decode(rate_recover(part1_llrs, code.size, code.mode))
    return decode(faulty_channel(part1_llrs, descriptor, fault), code)


def fault_applies(descriptor, fault):
    if fault[0] == MISREAD_SUM:
        return descriptor.code_log == fault[1]
    return bool(fault_sites(descriptor, fault))


def draw_part1(descriptor, code, payload, plan, rng):
    for fault in plan.faults:
        if not fault_applies(descriptor, fault):
            raise RuntimeError("fault %s has no site in %s" % (fault, plan))
    for draw in range(NOISE_DRAWS):
        llrs = allocation_llrs(descriptor, code, payload, plan.sigma, rng)
        if plan.expect == "truncated":
            return llrs
        channel = rate_recover(llrs[classify(descriptor).part1], code.size, code.mode)
        result = decode(channel, part1_code(descriptor))
        correct = result.crc_ok and result.payload == payload
        if plan.expect == "pass" and correct:
            return llrs
        if plan.expect == "fail" and not result.crc_ok:
            return llrs
        if plan.expect == "fail_reordered" and not result.crc_ok and result.paths[0] != 0:
            if result.payloads[0] != result.payloads[result.paths.index(0)]:
                return llrs
        if plan.expect == "rank" and correct and result.chosen_rank > 0:
            return llrs
        if plan.expect == "list" and correct:
            single = decode(channel, part1_code(descriptor), list_size=1)
            if not (single.crc_ok and single.payload == payload):
                return llrs
        if plan.expect == "accumulation" and correct:
            part1 = llrs[classify(descriptor).part1]
            variants = [altered_recovery(part1, code.size, code.mode, variant) for variant in ("unlimited", "reversed")]
            if all(outcome(decode(variant, part1_code(descriptor))) != outcome(result) for variant in variants):
                return llrs
        if plan.expect == "faults":
            part1 = llrs[classify(descriptor).part1]
            if all(outcome(faulty_decode(part1, descriptor, fault)) != outcome(result) for fault in plan.faults):
                return llrs
    raise RuntimeError("no noise draw gives %s for %s" % (plan.expect, plan))


def llr_beats(llrs):
    beats = []
    for start in range(0, len(llrs), LANES):
        last = start + LANES >= len(llrs)
        beats.append((int(last) << 128) | lane_word(llrs[start:start + LANES]))
    return beats


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def fixed_payload(descriptor, plan):
    # the candidate table is changed so that the value in the selecting field still gives the planned candidate
    payload = [(plan.payload >> i) & 1 for i in range(plan.payload_bits)]
    value = selecting_value(payload, descriptor.select_offset, descriptor.select_width)
    descriptor.cand_table = (descriptor.cand_table & ~(3 << 2 * value)) | (plan.candidate << 2 * value)
    return payload


def build_case(name, seed, plans, folder):
    rng = np.random.default_rng(seed)
    descriptor_words = []
    llr_words = []
    for index, plan in enumerate(plans):
        descriptor, code, payload = make_descriptor(plan, (seed + index) & 0xff, rng)
        if plan.code:
            code = given_code(plan.payload_bits, plan.e_part1, *plan.code)
            descriptor.info_mask, descriptor.pc_mask = plan.code
        if plan.payload is not None:
            payload = fixed_payload(descriptor, plan)
        problems = descriptor_problems(descriptor)
        if problems:
            raise RuntimeError("%s: illegal descriptor %d (%s)" % (name, index, ", ".join(problems)))
        llrs = draw_part1(descriptor, code, payload, plan, rng)
        # the throughput figure counts LLRs, so workload allocations fill whole beats
        if name == "workload" and len(llrs) % LANES:
            raise RuntimeError("%s: allocation %d ends in a partial beat" % (name, index))
        beats = desc.pack(descriptor)
        descriptor_words += [(int(i == len(beats) - 1) << 64) | beat for i, beat in enumerate(beats)]
        llr_words += llr_beats(llrs)

    # expected outputs come from the model on the port words alone
    results = run([word & ((1 << 64) - 1) for word in descriptor_words], [word & ((1 << 128) - 1) for word in llr_words])
    for plan, result in zip(plans, results):
        if plan.expect not in ("fail", "fail_reordered", "truncated", "faults") and result.candidate != plan.candidate:
            raise RuntimeError("%s: candidate %d, planned %d" % (name, result.candidate, plan.candidate))
        if (plan.expect == "truncated") != result.truncated:
            raise RuntimeError("%s: truncation differs from the plan" % name)

    reports = [result.report.word() for result in results]
    p2_words = [beat.word() for result in results for beat in result.p2_beats]
    sch_words = [beat.word() for result in results for beat in result.sch_beats]
    alloc_words = []
    for result in results:
        code_fields = (result.descriptor.code_log << 20) | (result.descriptor.payload_bits << 14)
        alloc_words.append((result.first_beat << 72) | (result.last_part1_beat << 48) | (result.last_beat << 24) | code_fields
                           | (result.candidate << 12) | (int(result.truncated) << 11))

    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "desc.hex"), descriptor_words, 17)
    write_hex(os.path.join(folder, "llr.hex"), llr_words, 33)
    write_hex(os.path.join(folder, "rpt.hex"), reports, 18)
    write_hex(os.path.join(folder, "p2.hex"), p2_words, 37)
    write_hex(os.path.join(folder, "sch.hex"), sch_words, 37)
    write_hex(os.path.join(folder, "alloc.hex"), alloc_words, 24)
    counts = [len(descriptor_words), len(llr_words), len(reports), len(p2_words), len(sch_words), len(alloc_words)]
    write_hex(os.path.join(folder, "counts.hex"), counts, 8)
    return results, counts


def summary(name, results, counts):
    print("%s: %d allocations, %d LLR beats, %d p2 beats, %d sch beats" % (name, len(results), counts[1], counts[3], counts[4]))
    for result in results:
        descriptor = result.descriptor
        rank = result.decoded.chosen_rank if result.decoded else "-"
        print("  tag %02x A %2d E %4d N %3d mode %d R %2d beats %4d-%4d p1 end %4d stored before %5d cand %d crc %d rank %s trunc %d"
              % (descriptor.tag, descriptor.payload_bits, descriptor.e_part1, 1 << descriptor.code_log, descriptor.rm_mode,
                 descriptor.llrs_per_re, result.first_beat, result.last_beat, result.last_part1_beat,
                 result.stored_before_last_part1, result.candidate, result.crc_ok, rank, result.truncated))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        seed, plans = CASES[name]
        results, counts = build_case(name, seed, plans, os.path.join(args.out, name))
        summary(name, results, counts)


if __name__ == "__main__":
    main()
