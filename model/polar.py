import numpy as np

from .rate_matching import RATE_MATCH_REPETITION, RATE_MATCH_PUNCTURING, rate_match_mode, subblock_index

# generator polynomials of TS 38.212, section 5.1, with the D^L term included
CRC6_POLYNOMIAL = 0b1100001
CRC11_POLYNOMIAL = 0b111000100001

LIST_SIZE = 4
LLR_LIMIT = 127


def crc_length(payload_bits):
    return 6 if payload_bits <= 19 else 11


def parity_check_bits(payload_bits):
    return 3 if payload_bits <= 19 else 0


def crc_remainder(bits, length):
    polynomial = CRC6_POLYNOMIAL if length == 6 else CRC11_POLYNOMIAL
    mask = (1 << length) - 1
    register = 0
    for bit in bits:
        feedback = ((register >> (length - 1)) & 1) ^ bit
        register = (register << 1) & mask
        if feedback:
            register ^= polynomial & mask
    return [(register >> (length - 1 - i)) & 1 for i in range(length)]


def attach_crc(payload):
    return list(payload) + crc_remainder(payload, crc_length(len(payload)))


def crc_passes(block, length):
    return crc_remainder(block[:-length], length) == list(block[-length:])


def polarization_weight(index, code_log):
    return sum(2.0 ** (j / 4) for j in range(code_log) if (index >> j) & 1)


def code_log_for(block_bits, rate_matched_bits):
    # code length selection of TS 38.212, section 5.3.1, with n_min 5 and n_max 10
    e_log = (rate_matched_bits - 1).bit_length()
    if 8 * rate_matched_bits <= 9 * (1 << (e_log - 1)) and 16 * block_bits < 9 * rate_matched_bits:
        n1 = e_log - 1
    else:
        n1 = e_log
    n2 = (8 * block_bits - 1).bit_length()
    return max(min(n1, n2, 10), 5)


def rate_matching_frozen(size, rate_matched_bits, mode):
    # positions frozen by rate matching, TS 38.212, section 5.3.1.2
    frozen = set()
    if mode == RATE_MATCH_PUNCTURING:
        frozen.update(subblock_index(n, size) for n in range(size - rate_matched_bits))
        if 4 * rate_matched_bits >= 3 * size:
            limit = -(-(3 * size - 2 * rate_matched_bits) // 4)
        else:
            limit = -(-(9 * size - 4 * rate_matched_bits) // 16)
        frozen.update(range(limit))
    elif mode != RATE_MATCH_REPETITION:
        frozen.update(subblock_index(n, size) for n in range(rate_matched_bits, size))
    return frozen


def construct(payload_bits, rate_matched_bits):
    block_bits = payload_bits + crc_length(payload_bits)
    pc_bits = parity_check_bits(payload_bits)
    code_log = code_log_for(block_bits, rate_matched_bits)
    size = 1 << code_log
    mode = rate_match_mode(block_bits, rate_matched_bits, size)
    frozen = rate_matching_frozen(size, rate_matched_bits, mode)

    by_reliability = sorted(range(size), key=lambda i: polarization_weight(i, code_log), reverse=True)
    usable = [i for i in by_reliability if i not in frozen]
    if len(usable) < block_bits + pc_bits:
        raise ValueError("code cannot carry %d bits in %d" % (block_bits + pc_bits, rate_matched_bits))
    information = usable[:block_bits + pc_bits]

    # parity-check positions, TS 38.212, section 6.3.1.3.1 with 5.3.1.2
    parity = []
    if pc_bits:
        row_weight_bits = 1 if rate_matched_bits - block_bits + pc_bits > 192 else 0
        parity = information[len(information) - (pc_bits - row_weight_bits):]
        if row_weight_bits:
            most_reliable = information[:len(information) - pc_bits]
            lightest = min(bin(i).count("1") for i in most_reliable)
            parity.append(next(i for i in most_reliable if bin(i).count("1") == lightest))

    info_mask = np.zeros(size, dtype=bool)
    info_mask[information] = True
    pc_mask = np.zeros(size, dtype=bool)
    pc_mask[parity] = True
    return PolarCode(payload_bits, rate_matched_bits, code_log, mode, info_mask, pc_mask)


def given_code(payload_bits, rate_matched_bits, info_mask, pc_mask):
    # masks as integers with bit i for u_i, for a code that the construction above does not build
    block_bits = payload_bits + crc_length(payload_bits)
    pc_bits = parity_check_bits(payload_bits)
    code_log = code_log_for(block_bits, rate_matched_bits)
    size = 1 << code_log
    mode = rate_match_mode(block_bits, rate_matched_bits, size)
    information = [i for i in range(size) if (info_mask >> i) & 1]
    parity = [i for i in range(size) if (pc_mask >> i) & 1]
    if info_mask >> size or pc_mask & ~info_mask or len(information) != block_bits + pc_bits or len(parity) != pc_bits:
        raise ValueError("masks do not fit %d payload bits on N %d" % (payload_bits, size))
    if rate_matching_frozen(size, rate_matched_bits, mode) & set(information):
        raise ValueError("masks use positions that rate matching freezes")
    return PolarCode(payload_bits, rate_matched_bits, code_log, mode,
                     [i in information for i in range(size)], [i in parity for i in range(size)])


class PolarCode:
    def __init__(self, payload_bits, rate_matched_bits, code_log, mode, info_mask, pc_mask):
        self.payload_bits = payload_bits
        self.rate_matched_bits = rate_matched_bits
        self.code_log = code_log
        self.size = 1 << code_log
        self.mode = mode
        self.info_mask = np.asarray(info_mask, dtype=bool)
        self.pc_mask = np.asarray(pc_mask, dtype=bool)
        self.crc_bits = crc_length(payload_bits)


def rotate(register):
    return register[1:] + register[:1]


def polar_transform(u):
    x = np.array(u, dtype=np.uint8)
    half = 1
    while half < len(x):
        for start in range(0, len(x), 2 * half):
            x[start:start + half] ^= x[start + half:start + 2 * half]
        half *= 2
    return x


def encode(payload, code):
    block = attach_crc(payload)
    u = np.zeros(code.size, dtype=np.uint8)
    register = [0] * 5
    k = 0
    for i in range(code.size):
        register = rotate(register)
        if not code.info_mask[i]:
            continue
        if code.pc_mask[i]:
            u[i] = register[0]
            continue
        u[i] = block[k]
        k += 1
        register[0] ^= int(u[i])
    return polar_transform(u)


def f_function(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    return np.where((a < 0) ^ (b < 0), -magnitude, magnitude)


def g_function(a, b, partial):
    return np.clip(np.where(partial == 1, b - a, b + a), -LLR_LIMIT, LLR_LIMIT)


class Path:
    __slots__ = ("alpha", "left", "beta", "bits", "metric", "register")

    def __init__(self, stages):
        self.alpha = [None] * (stages + 1)
        self.left = [None] * (stages + 1)
        self.beta = [None] * (stages + 1)
        self.bits = []
        self.metric = 0
        self.register = [0] * 5

    def copy(self):
        other = Path.__new__(Path)
        other.alpha = list(self.alpha)
        other.left = list(self.left)
        other.beta = list(self.beta)
        other.bits = list(self.bits)
        other.metric = self.metric
        other.register = list(self.register)
        return other


class DecodeResult:
    def __init__(self, payload, crc_ok, chosen_rank, metrics, paths, payloads):
        self.payload = payload
        self.crc_ok = crc_ok
        self.chosen_rank = chosen_rank
        self.metrics = metrics
        self.paths = paths
        self.payloads = payloads


class ListDecoder:
    # arrays are replaced, never written in place, so a path copy can share them with its parent

    def __init__(self, code, list_size=LIST_SIZE):
        self.code = code
        self.list_size = list_size

    def decode(self, channel_llrs):
        code = self.code
        root = Path(code.code_log)
        root.alpha[code.code_log] = np.asarray(channel_llrs, dtype=np.int32)
        self.paths = [root]
        self.node(code.code_log, 0)

        order = sorted(range(len(self.paths)), key=lambda p: (self.paths[p].metric, p))
        data_positions = np.flatnonzero(code.info_mask & ~code.pc_mask)
        blocks = [[self.paths[p].bits[i] for i in data_positions] for p in order]
        chosen = next((rank for rank, block in enumerate(blocks) if crc_passes(block, code.crc_bits)), None)
        crc_ok = chosen is not None
        if not crc_ok:
            chosen = 0
        metrics = [self.paths[p].metric for p in order]
        payloads = [block[:code.payload_bits] for block in blocks]
        return DecodeResult(payloads[chosen], crc_ok, chosen, metrics, order, payloads)

    def node(self, stage, first_leaf):
        if stage == 0:
            self.leaf(first_leaf)
            return
        half = 1 << (stage - 1)

        for path in self.paths:
            alpha = path.alpha[stage]
            path.alpha[stage - 1] = f_function(alpha[:half], alpha[half:])
        self.node(stage - 1, first_leaf)

        for path in self.paths:
            alpha = path.alpha[stage]
            path.left[stage] = path.beta[stage - 1]
            path.alpha[stage - 1] = g_function(alpha[:half], alpha[half:], path.left[stage])
        self.node(stage - 1, first_leaf + half)

        for path in self.paths:
            right = path.beta[stage - 1]
            path.beta[stage] = np.concatenate((path.left[stage] ^ right, right))

    def leaf(self, index):
        information = self.code.info_mask[index] and not self.code.pc_mask[index]
        for path in self.paths:
            path.register = rotate(path.register)

        if not information:
            for path in self.paths:
                bit = path.register[0] if self.code.pc_mask[index] else 0
                self.settle(path, index, bit)
            return

        candidates = []
        for p, path in enumerate(self.paths):
            llr = int(path.alpha[0][0])
            hard = 1 if llr < 0 else 0
            for bit in (0, 1):
                metric = path.metric + (abs(llr) if bit != hard else 0)
                candidates.append((metric, 2 * p + bit))
        candidates.sort()

        survivors = []
        for metric, number in candidates[:min(len(candidates), self.list_size)]:
            path = self.paths[number // 2].copy()
            self.settle(path, index, number % 2)
            survivors.append(path)
        self.paths = survivors

    def settle(self, path, index, bit):
        llr = int(path.alpha[0][0])
        if bit != (1 if llr < 0 else 0):
            path.metric += abs(llr)
        if self.code.info_mask[index] and not self.code.pc_mask[index]:
            path.register[0] ^= bit
        path.bits.append(bit)
        path.beta[0] = np.array([bit], dtype=np.int32)


def decode(channel_llrs, code, list_size=LIST_SIZE):
    return ListDecoder(code, list_size).decode(channel_llrs)
