# ODU4 frame aligner

import enum
from dataclasses import dataclass

from .line import FAS, FRAME_WORDS, WORD_BYTES, word_bytes, word_from_bytes

MISS_LIMIT = 5


class AlignerState(enum.Enum):
    HUNT = 0
    PRESYNC = 1
    IN_FRAME = 2


@dataclass(frozen=True)
class AlignedWord:
    word: int
    index: int
    in_frame: bool


def find_fas(window):
    for offset in range(WORD_BYTES):
        if window[offset:offset + len(FAS)] == FAS:
            return offset
    return None


class FrameAligner:
    def __init__(self):
        self.frame_losses = 0
        self.reset()

    def reset(self):
        self.state = AlignerState.HUNT
        self.previous = None
        self.offset = None
        self.index = 0
        self.misses = 0

    @property
    def in_frame(self):
        return self.state is AlignerState.IN_FRAME

    def push(self, word, valid=True):
        if not valid:
            return None
        current = word_bytes(word)
        previous, self.previous = self.previous, current
        if previous is None:
            return None
        window = previous + current

        # Hunt at every byte offset of the previous word
        if self.state is AlignerState.HUNT:
            offset = find_fas(window)
            if offset is None:
                return None
            self.offset = offset
            self.index = 0
            self.misses = 0
            self.state = AlignerState.PRESYNC
            return AlignedWord(word_from_bytes(window[offset:offset + WORD_BYTES]), 0, False)

        offset = self.offset
        self.index = (self.index + 1) % FRAME_WORDS
        aligned = word_from_bytes(window[offset:offset + WORD_BYTES])

        # Check the FAS at each frame start
        if self.index == 0:
            hit = window[offset:offset + len(FAS)] == FAS
            if self.state is AlignerState.PRESYNC:
                self.state = AlignerState.IN_FRAME if hit else AlignerState.HUNT
            elif hit:
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == MISS_LIMIT:
                    self.frame_losses += 1
                    self.state = AlignerState.HUNT

        return AlignedWord(aligned, self.index, self.in_frame)


def align(stream):
    aligner = FrameAligner()
    delivered = []
    for valid, word in stream:
        result = aligner.push(word, valid)
        if result is not None:
            delivered.append(result)
    return delivered, aligner
