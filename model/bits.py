# Bit and word helpers

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1
MASK80 = (1 << 80) - 1
MASK128 = (1 << 128) - 1


def xor_reduce(value):
    return bin(value).count("1") & 1


def signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def swap32(value):
    return int.from_bytes((value & MASK32).to_bytes(4, "little"), "big")


def hex_field(value, bits):
    digits = (bits + 3) // 4
    if value < 0 or value >> bits:
        raise ValueError(f"{value:#x} does not fit in {bits} bits")
    return f"{value:0{digits}x}"
