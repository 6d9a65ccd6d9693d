import numpy as np

USER_BITS = 7526
INFO_BITS = 7560
CODED_BITS = 15120
SYMBOLS = 3780
CRC_POLY = 0x20044009


def crc32(bits):
    register = 0xFFFFFFFF
    for bit in bits:
        feedback = ((register >> 31) & 1) ^ (int(bit) & 1)
        register = (register << 1) & 0xFFFFFFFF
        if feedback:
            register ^= CRC_POLY
    return [(register >> (31 - i)) & 1 for i in range(32)]


def information_block(user_bits):
    user = [int(b) & 1 for b in user_bits]
    if len(user) != USER_BITS:
        raise ValueError("expected %d user bits" % USER_BITS)
    return user + crc32(user) + [0, 0]


def outer_encode(info_bits):
    u = np.asarray(info_bits, dtype=np.uint8) & 1
    u1 = np.concatenate(([0], u[:-1]))
    u2 = np.concatenate(([0, 0], u[:-2]))
    coded = np.empty(2 * len(u), dtype=np.uint8)
    coded[0::2] = u ^ u2
    coded[1::2] = u ^ u1 ^ u2
    return coded


def pi(j):
    return (11 * j + 210 * j * j) % CODED_BITS


PERMUTATION = np.array([pi(j) for j in range(CODED_BITS)], dtype=np.int64)


def inner_encode(coded_bits):
    c = np.asarray(coded_bits, dtype=np.uint8) & 1
    accumulated = np.bitwise_xor.accumulate(c[PERMUTATION])
    groups = accumulated.reshape(SYMBOLS, 4).astype(np.int64)
    return groups @ np.array([8, 4, 2, 1], dtype=np.int64)


def encode(user_bits):
    return inner_encode(outer_encode(information_block(user_bits)))
