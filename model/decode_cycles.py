def decode_cycles(n_log, payload_bits, info_mask, pe_per_path):
    """Cycles of polar_dec from the cycle in which the idle decoder sees cw_valid and code_valid
    high to the first cycle with dec_valid high. info_mask is an integer with bit i set where u_i
    is an information or parity-check bit, or a sequence of N truth values."""
    if pe_per_path not in (2, 4, 8):
        raise ValueError("pe_per_path must be 2, 4 or 8")
    size = 1 << n_log
    if hasattr(info_mask, "__iter__"):
        info_mask = sum(1 << i for i, bit in enumerate(info_mask) if bit)
    info_mask = int(info_mask)
    lanes = pe_per_path
    compute = 8 // lanes
    data_bits = payload_bits + (6 if payload_bits <= 19 else 11)

    # root passes read the channel memory
    groups = size // 16
    root = 4 * (groups - 1) + 7 + compute + (1 if n_log >= 7 else 0)
    cycles = 2 * root

    # inner passes, stage s feeds stage s - 1
    for stage in range(2, n_log):
        passes = 2 << (n_log - stage)
        if stage >= 7:
            groups = 1 << (stage - 4)
            period = 4 if lanes == 2 else 3
            write = 7 if lanes == 2 else 5
            length = (groups - 1) * period + write + 1
        elif stage == 6:
            period = 4 if lanes == 2 else 2
            length = 3 * period + 3 + compute
        else:
            length = -(-(1 << (stage - 1)) // lanes)
        cycles += passes * length

    # leaf pairs, one more cycle where the left leaf is not frozen
    left_set = sum(1 for i in range(0, size, 2) if (info_mask >> i) & 1)
    cycles += size // 2 + left_set

    # three sort cycles for each data leaf
    cycles += 3 * data_bits

    # start cycle and verdict
    return cycles + 4
