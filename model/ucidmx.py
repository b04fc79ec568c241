from types import SimpleNamespace

import numpy as np

from . import descriptor as desc
from .placement import PlacementError, classify
from .polar import PolarCode, crc_length, decode, parity_check_bits
from .rate_matching import rate_match_mode, rate_recover
from .selection import LANES, choose_candidate, make_report, packetize, split_streams, stream_tag

SLOT_BUFFER_LLRS = 32768


def part1_code(descriptor):
    size = 1 << descriptor.code_log
    info_mask = desc.int_to_mask(descriptor.info_mask, size)
    pc_mask = desc.int_to_mask(descriptor.pc_mask, size)
    return PolarCode(descriptor.payload_bits, descriptor.e_part1, descriptor.code_log, descriptor.rm_mode, info_mask, pc_mask)


def descriptor_problems(descriptor):
    problems = []
    llrs_per_re = descriptor.qm * descriptor.layers
    if descriptor.qm not in (2, 4, 6, 8) or not 1 <= descriptor.layers <= 4 or llrs_per_re > 32:
        problems.append("modulation or layers")
    unused = slice(descriptor.symbols, None)
    if not 1 <= descriptor.symbols <= 14 or descriptor.hop_symbol > descriptor.symbols:
        problems.append("symbols")
    elif any(descriptor.re_count[unused]) or any(descriptor.uci[unused]):
        problems.append("symbols")
    if not 12 <= descriptor.payload_bits <= 53 or not 5 <= descriptor.code_log <= 9 or not 1 <= descriptor.e_part1 <= 8192:
        problems.append("code size")
    if problems:
        return problems

    counts = [descriptor.e_part1, descriptor.g1_hop1] + [g for hop in descriptor.g2 for g in hop]
    if any(count % llrs_per_re for count in counts) or descriptor.g1_hop1 > descriptor.e_part1:
        problems.append("LLR counts")

    size = 1 << descriptor.code_log
    block_bits = descriptor.payload_bits + crc_length(descriptor.payload_bits)
    pc_bits = parity_check_bits(descriptor.payload_bits)
    if bin(descriptor.info_mask).count("1") != block_bits + pc_bits or descriptor.info_mask >> size:
        problems.append("info_mask")
    if bin(descriptor.pc_mask).count("1") != pc_bits or descriptor.pc_mask & ~descriptor.info_mask:
        problems.append("pc_mask")
    if descriptor.rm_mode != rate_match_mode(block_bits, descriptor.e_part1, size):
        problems.append("rm_mode")
    if not 1 <= descriptor.select_width <= 4 or descriptor.select_offset + descriptor.select_width > descriptor.payload_bits:
        problems.append("selecting field")

    try:
        classify(descriptor)
    except PlacementError as error:
        problems.append("placement: %s" % error)
    return problems


def process_allocation(descriptor, llrs):
    llrs = np.asarray(llrs, dtype=np.int8)
    classes = classify(descriptor)
    if len(llrs) != len(classes.part1):
        raise ValueError("allocation has %d LLRs, descriptor gives %d" % (len(llrs), len(classes.part1)))
    result = SimpleNamespace()

    # truncation
    part1_positions = np.flatnonzero(classes.part1)
    result.last_part1 = int(part1_positions[-1])
    result.stored_before_last_part1 = int(np.count_nonzero(classes.stored[:result.last_part1]))
    result.truncated = result.stored_before_last_part1 > SLOT_BUFFER_LLRS

    # part-1 recovery and decoding
    result.decoded = None
    payload = [0] * descriptor.payload_bits
    crc_ok = False
    if not result.truncated:
        code = part1_code(descriptor)
        channel = rate_recover(llrs[classes.part1], code.size, descriptor.rm_mode)
        result.decoded = decode(channel, code)
        payload = result.decoded.payload
        crc_ok = result.decoded.crc_ok

    # candidate, report and streams
    candidate = choose_candidate(descriptor, payload, crc_ok, result.truncated)
    result.candidate = candidate
    result.crc_ok = crc_ok and not result.truncated
    result.report = make_report(descriptor, payload, crc_ok, result.truncated, candidate)
    tag = stream_tag(descriptor, candidate, crc_ok, result.truncated)
    stored = llrs[classes.stored]
    part2, ulsch = split_streams(stored, classes.part2[candidate][classes.stored])
    result.p2_beats = packetize(part2, tag)
    result.sch_beats = packetize(ulsch, tag)
    return result


def llr_beat_count(descriptor):
    return -(-descriptor.total_llrs // LANES)


def unpack_llr_beats(beats, count):
    llrs = []
    for word in beats:
        for lane in range(LANES):
            value = (word >> (8 * lane)) & 0xff
            llrs.append(value - 256 if value & 0x80 else value)
    return np.array(llrs[:count], dtype=np.int8)


def run(descriptor_beats, llr_beats):
    # inputs are port words, in_desc_data and in_llr_data, of every allocation in order
    results = []
    beat = 0
    for start in range(0, len(descriptor_beats), desc.DESCRIPTOR_BEATS):
        descriptor = desc.unpack(descriptor_beats[start:start + desc.DESCRIPTOR_BEATS])
        count = llr_beat_count(descriptor)
        llrs = unpack_llr_beats(llr_beats[beat:beat + count], descriptor.total_llrs)
        result = process_allocation(descriptor, llrs)
        result.descriptor = descriptor
        result.first_beat = beat
        result.last_part1_beat = beat + result.last_part1 // LANES
        result.last_beat = beat + count - 1
        results.append(result)
        beat += count
    if beat != len(llr_beats):
        raise ValueError("%d LLR beats left after the last descriptor" % (len(llr_beats) - beat))
    return results
