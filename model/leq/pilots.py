"""Pilot sequence: one QPSK sign pair per bin and polarization."""

PILOT_AMPLITUDE = 512


def pilot_signs():
    # 9-bit maximal-length LFSR, x^9 + x^5 + 1, seed all ones
    state = 0x1FF
    bits = []
    for _ in range(256):
        bit = ((state >> 8) ^ (state >> 4)) & 1
        bits.append(state & 1)
        state = ((state << 1) | bit) & 0x1FF
    signs = {"x": [], "y": []}
    for index in range(64):
        for pol_index, pol in enumerate(("x", "y")):
            base = 4 * index + 2 * pol_index
            sign_i = -1 if bits[base] else 1
            sign_q = -1 if bits[base + 1] else 1
            signs[pol].append((sign_i, sign_q))
    return signs
