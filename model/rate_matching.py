import numpy as np

RATE_MATCH_REPETITION = 0
RATE_MATCH_PUNCTURING = 1
RATE_MATCH_SHORTENING = 2

# sub-block interleaver pattern P(i), TS 38.212, section 5.4.1.1
SUBBLOCK_PATTERN = (
    0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31,
)

LLR_LIMIT = 127


def rate_match_mode(block_bits, rate_matched_bits, size):
    if rate_matched_bits >= size:
        return RATE_MATCH_REPETITION
    if 16 * block_bits <= 7 * rate_matched_bits:
        return RATE_MATCH_PUNCTURING
    return RATE_MATCH_SHORTENING


def subblock_index(n, size):
    width = size // 32
    return SUBBLOCK_PATTERN[32 * n // size] * width + n % width


def circular_position(k, rate_matched_bits, size, mode):
    if mode == RATE_MATCH_REPETITION:
        return k % size
    if mode == RATE_MATCH_PUNCTURING:
        return k + size - rate_matched_bits
    return k


def triangle_side(rate_matched_bits):
    side = 0
    while side * (side + 1) // 2 < rate_matched_bits:
        side += 1
    return side


def interleaver_order(rate_matched_bits):
    # f_k = e_order[k], the column-wise read of TS 38.212, section 5.4.1.3
    side = triangle_side(rate_matched_bits)
    order = []
    for j in range(side):
        for i in range(side - j):
            index = i * side - i * (i - 1) // 2 + j
            if index < rate_matched_bits:
                order.append(index)
    return order


def rate_match(codeword, rate_matched_bits, mode):
    size = len(codeword)
    interleaved = [codeword[subblock_index(n, size)] for n in range(size)]
    selected = [interleaved[circular_position(k, rate_matched_bits, size, mode)] for k in range(rate_matched_bits)]
    return np.array([selected[e] for e in interleaver_order(rate_matched_bits)], dtype=np.asarray(codeword).dtype)


def rate_recover(part1_llrs, size, mode):
    rate_matched_bits = len(part1_llrs)
    buffer = [0] * size
    if mode == RATE_MATCH_SHORTENING:
        for n in range(rate_matched_bits, size):
            buffer[n] = LLR_LIMIT

    order = interleaver_order(rate_matched_bits)
    for k, llr in enumerate(part1_llrs):
        llr = max(-LLR_LIMIT, min(LLR_LIMIT, int(llr)))
        n = circular_position(order[k], rate_matched_bits, size, mode)
        buffer[n] = max(-LLR_LIMIT, min(LLR_LIMIT, buffer[n] + llr))

    channel = np.zeros(size, dtype=np.int32)
    for n in range(size):
        channel[subblock_index(n, size)] = buffer[n]
    return channel
