# Line words and ODU4 frames

import random

from .bits import MASK64, MASK128, xor_reduce

WORD_BYTES = 16
FRAME_WORDS = 956
FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
SLOT_FIRST_WORD = 9
SLOT_WORDS = 4


def word_from_bytes(data):
    if len(data) != WORD_BYTES:
        raise ValueError(f"a line word has 16 bytes, not {len(data)}")
    return int.from_bytes(data, "big")


def word_bytes(word):
    return (word & MASK128).to_bytes(WORD_BYTES, "big")


def line_parity(word):
    return (xor_reduce(word >> 64 & MASK64) << 1) | xor_reduce(word & MASK64)


def pattern_word(pattern, frame_number, index, generator=None):
    if pattern == "index":
        frame_number &= 0xFFFFFFFF
        return (frame_number << 96) | (index << 64) | ((frame_number ^ 0xFFFFFFFF) << 32) | (index ^ 0xFFFFFFFF)
    if pattern == "zero":
        return 0
    if pattern == "random":
        return generator.getrandbits(128)
    raise ValueError(f"unknown payload pattern {pattern!r}")


def make_frame(frame_number, pattern="index", slot=None, seed=0, overrides=None):
    generator = random.Random(seed * 1000003 + frame_number)
    words = [pattern_word(pattern, frame_number, index, generator) for index in range(FRAME_WORDS)]

    # Place the FAS over bytes 0..5 of word 0
    fas_value = int.from_bytes(FAS, "big")
    words[0] = (fas_value << 80) | (words[0] & ((1 << 80) - 1))

    # Fill the synchronisation message slot, idle when no message is given
    slot_words = slot if slot is not None else [0] * SLOT_WORDS
    if len(slot_words) != SLOT_WORDS:
        raise ValueError("the message slot holds four words")
    words[SLOT_FIRST_WORD:SLOT_FIRST_WORD + SLOT_WORDS] = list(slot_words)

    for index, word in (overrides or {}).items():
        words[index] = word
    return words


def make_frames(count, first_number=0, pattern="index", slots=None, seed=0):
    words = []
    for number in range(first_number, first_number + count):
        slot = slots(number) if callable(slots) else slots
        words.extend(make_frame(number, pattern, slot, seed))
    return words


def shift_stream(words, offset, lead=None):
    if not 0 <= offset < WORD_BYTES:
        raise ValueError("the byte offset is 0..15")
    if lead is None:
        lead = bytes(WORD_BYTES)
    elif isinstance(lead, int):
        lead = word_bytes(lead)
    data = (lead[len(lead) - offset:] if offset else b"") + b"".join(word_bytes(word) for word in words)
    return [word_from_bytes(data[start:start + WORD_BYTES]) for start in range(0, len(data) - WORD_BYTES + 1, WORD_BYTES)]


def insert_gaps(words, gaps):
    gaps = list(gaps)
    gaps += [0] * (len(words) - len(gaps))
    stream = []
    for word, gap in zip(words, gaps):
        stream.extend([(0, 0)] * gap)
        stream.append((1, word))
    return stream


def fas_offsets(words):
    data = b"".join(word_bytes(word) for word in words)
    positions = []
    start = data.find(FAS)
    while start >= 0:
        positions.append(start)
        start = data.find(FAS, start + 1)
    return positions
