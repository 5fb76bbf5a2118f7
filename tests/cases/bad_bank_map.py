# Bank map with a wrong hash vector for address bit 6, kept as a failing input for the conflict check

# Bit 6 hashes like bit 1 here, so the two lanes of FFT stage 1 (pair bit 6, lane bit 1) meet in one bank.
VECTORS = (1, 2, 3, 1, 2, 3, 2)


def bank_of(channel, address):
    spread = 0
    for bit, vector in enumerate(VECTORS):
        if (address >> bit) & 1:
            spread ^= vector
    return ((address >> 7) & 1) << 2 | ((channel & 3) ^ spread)
