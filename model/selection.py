import numpy as np

LANES = 16

TAG_TRUNCATED_REPORT = 1 << 8
TAG_FALLBACK = 1 << 10
TAG_TRUNCATED = 1 << 11


def selecting_value(payload, offset, width):
    value = 0
    for bit in payload[offset:offset + width]:
        value = 2 * value + bit
    return value


def choose_candidate(descriptor, payload, crc_ok, truncated):
    if truncated or not crc_ok:
        return descriptor.fallback
    return descriptor.candidate(selecting_value(payload, descriptor.select_offset, descriptor.select_width))


def stream_tag(descriptor, candidate, crc_ok, truncated):
    tag = descriptor.tag | (candidate << 8)
    if truncated or not crc_ok:
        tag |= TAG_FALLBACK
    if truncated:
        tag |= TAG_TRUNCATED
    return tag


class Report:
    def __init__(self, tag, candidate, crc_ok, length, payload):
        self.tag = tag
        self.candidate = candidate
        self.crc_ok = crc_ok
        self.length = length
        self.payload = payload

    def word(self):
        return (self.tag << 62) | (self.candidate << 60) | (int(self.crc_ok) << 59) | (self.length << 53) | self.payload


def make_report(descriptor, payload, crc_ok, truncated, candidate):
    if truncated:
        return Report(descriptor.tag | TAG_TRUNCATED_REPORT, candidate, False, descriptor.payload_bits, 0)
    value = sum(bit << i for i, bit in enumerate(payload))
    return Report(descriptor.tag, candidate, crc_ok, descriptor.payload_bits, value)


class Beat:
    def __init__(self, tag, last, count, data):
        self.tag = tag
        self.last = last
        self.count = count
        self.data = data

    def word(self):
        return (self.tag << 134) | (int(self.last) << 133) | (self.count << 128) | self.data


def lane_word(llrs):
    return sum((int(llr) & 0xff) << (8 * i) for i, llr in enumerate(llrs))


def packetize(llrs, tag):
    if len(llrs) == 0:
        return [Beat(tag, True, 0, 0)]
    beats = []
    for start in range(0, len(llrs), LANES):
        chunk = llrs[start:start + LANES]
        beats.append(Beat(tag, start + LANES >= len(llrs), len(chunk), lane_word(chunk)))
    return beats


def split_streams(stored_llrs, stored_part2):
    return np.asarray(stored_llrs)[stored_part2], np.asarray(stored_llrs)[~stored_part2]
