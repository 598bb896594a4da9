# PTP message slot, CRC-32 and correction field

import random
import zlib

from .bits import MASK32, MASK64, swap32

SLOT_BYTES = 64
CRC_COVERED = 60
CF_FIRST_BYTE = 8
CF_BYTES = 8
EVENT_TYPES = (0, 1, 2, 3)
PTP_VERSION = 2
MESSAGE_NAMES = {
    0x0: "Sync",
    0x1: "Delay_Req",
    0x2: "Pdelay_Req",
    0x3: "Pdelay_Resp",
    0x8: "Follow_Up",
    0x9: "Delay_Resp",
    0xA: "Pdelay_Resp_Follow_Up",
    0xB: "Announce",
    0xC: "Signaling",
    0xD: "Management",
}
MESSAGE_LENGTHS = {0x0: 44, 0x1: 44, 0x2: 54, 0x3: 54, 0x8: 44, 0x9: 54, 0xA: 54}
CONTROL_FIELDS = {0x0: 0, 0x1: 1, 0x8: 2, 0x9: 3}
CRC_POLYNOMIAL = 0xEDB88320


def build_message(message_type, correction, sequence=0, domain=0, version=PTP_VERSION, seed=0):
    generator = random.Random(seed)
    length = MESSAGE_LENGTHS.get(message_type, CRC_COVERED)
    message = bytearray(CRC_COVERED)

    # Common header
    message[0] = message_type & 0xF
    message[1] = 0x10 | (version & 0xF)
    message[2:4] = length.to_bytes(2, "big")
    message[4] = domain
    message[8:16] = (correction & MASK64).to_bytes(8, "big")
    message[20:28] = generator.getrandbits(64).to_bytes(8, "big")
    message[28:30] = (1).to_bytes(2, "big")
    message[30:32] = (sequence & 0xFFFF).to_bytes(2, "big")
    message[32] = CONTROL_FIELDS.get(message_type, 5)
    message[33] = 0x7F

    # Timestamps and port identities of the body
    for position in range(34, min(length, CRC_COVERED)):
        message[position] = generator.getrandbits(8)
    return bytes(message)


def crc32(data):
    crc = crc_register(MASK32, data)
    return crc ^ MASK32


def crc_register(crc, data):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (CRC_POLYNOMIAL if crc & 1 else 0)
    return crc


def crc_patch(change):
    # The CRC's dependence on bytes 8..15 is linear once the init and final XOR cancel.
    return crc_register(0, (change & MASK64).to_bytes(CF_BYTES, "big") + bytes(CRC_COVERED - CF_FIRST_BYTE - CF_BYTES))


def crc_patch_columns():
    return [crc_patch(1 << bit) for bit in range(64)]


def crc_patch_by_columns(change, columns=None):
    columns = columns or crc_patch_columns()
    result = 0
    for bit in range(64):
        if change >> bit & 1:
            result ^= columns[bit]
    return result


def make_slot(message):
    if len(message) != CRC_COVERED:
        raise ValueError("a slot message has 60 bytes before its CRC")
    return message + zlib.crc32(message).to_bytes(4, "little")


def slot_words(slot):
    return [int.from_bytes(slot[start:start + 16], "big") for start in range(0, SLOT_BYTES, 16)]


def slot_from_words(words):
    return b"".join(word.to_bytes(16, "big") for word in words)


def message_slot(message_type, correction, **options):
    return slot_words(make_slot(build_message(message_type, correction, **options)))


def is_event(word):
    message_type = word >> 120 & 0xF
    version = word >> 112 & 0xF
    return version == PTP_VERSION and message_type in EVENT_TYPES


def correction_of(word):
    return word & MASK64


def with_correction(word, correction):
    return (word & ~MASK64) | (correction & MASK64)


def stored_crc(word):
    return swap32(word & MASK32)


def with_crc(word, crc):
    return (word & ~MASK32) | swap32(crc)


def patch_crc_word(word, crc_change):
    return word ^ swap32(crc_change)


def slot_crc_ok(words):
    slot = slot_from_words(words)
    return zlib.crc32(slot[:CRC_COVERED]) == int.from_bytes(slot[CRC_COVERED:], "little")


def ingress_correction(correction, header_time, word_time, step=0, epoch_changed=False):
    elapsed = word_time - header_time - (step if epoch_changed else 0)
    return (correction - elapsed) & MASK64


def egress_correction(correction, header_time, stamp, step=0, old_epoch=False):
    header_now = header_time + (step if old_epoch else 0)
    return (correction + stamp - header_now) & MASK64


def patch_slot(words, correction):
    words = list(words)
    change = correction_of(words[0]) ^ (correction & MASK64)
    words[0] = with_correction(words[0], correction)
    words[3] = patch_crc_word(words[3], crc_patch(change))
    return words
