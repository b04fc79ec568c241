import numpy as np


class PlacementError(ValueError):
    pass


def spread(available, total, llrs_per_re):
    # multiplexing rule of TS 38.212, section 6.2.7 for CSI without HARQ-ACK
    if total % llrs_per_re:
        raise PlacementError("%d LLRs are not a whole number of resource elements" % total)
    remaining = total
    taken = []
    for elements in available:
        count = len(elements)
        if remaining == 0:
            taken.append([])
            continue
        q = remaining // llrs_per_re
        if q >= count:
            taken.append(list(elements))
            remaining -= count * llrs_per_re
        else:
            step = count // q
            taken.append([elements[j * step] for j in range(q)])
            remaining = 0
    if remaining:
        raise PlacementError("%d LLRs left over after the hop" % remaining)
    return taken


class Classification:
    def __init__(self, part1, part2):
        self.part1 = part1
        self.part2 = part2

    @property
    def stored(self):
        return ~self.part1


def hops(descriptor):
    boundary = min(descriptor.hop_symbol, descriptor.symbols)
    return [range(0, boundary), range(boundary, descriptor.symbols)]


def classify(descriptor):
    llrs_per_re = descriptor.llrs_per_re
    symbols = descriptor.symbols
    part1_re = [np.zeros(descriptor.re_count[l], dtype=bool) for l in range(symbols)]
    part2_re = [[np.zeros(descriptor.re_count[l], dtype=bool) for l in range(symbols)] for c in range(4)]

    # part 1 first, hop by hop
    for hop, hop_symbols in enumerate(hops(descriptor)):
        uci_symbols = [l for l in hop_symbols if descriptor.uci[l]]
        available = [list(range(descriptor.re_count[l])) for l in uci_symbols]
        total = descriptor.part1_per_hop[hop]
        if total and not uci_symbols:
            raise PlacementError("part 1 in a hop without CSI symbols")
        for l, elements in zip(uci_symbols, spread(available, total, llrs_per_re)):
            part1_re[l][elements] = True

    # part 2 of each candidate in what part 1 left
    for c in range(4):
        for hop, hop_symbols in enumerate(hops(descriptor)):
            uci_symbols = [l for l in hop_symbols if descriptor.uci[l]]
            available = [list(np.flatnonzero(~part1_re[l])) for l in uci_symbols]
            total = descriptor.g2[c][hop]
            if total and not uci_symbols:
                raise PlacementError("part 2 in a hop without CSI symbols")
            for l, elements in zip(uci_symbols, spread(available, total, llrs_per_re)):
                part2_re[c][l][elements] = True

    part1 = np.repeat(np.concatenate(part1_re), llrs_per_re)
    part2 = np.array([np.repeat(np.concatenate(part2_re[c]), llrs_per_re) for c in range(4)])
    return Classification(part1, part2)
