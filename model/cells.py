# Cells and channel words

from dataclasses import dataclass, field

from .bits import MASK64, MASK128, xor_reduce
from .line import FRAME_WORDS, SLOT_FIRST_WORD
from . import ptp

PAYLOAD_WORDS = 16
CELL_WORDS = PAYLOAD_WORDS + 1
CF_INDEX = SLOT_FIRST_WORD
CRC_INDEX = SLOT_FIRST_WORD + 3


def header_word(ingress_time, index, epoch):
    if not 0 <= index < FRAME_WORDS:
        raise ValueError(f"frame word index {index} out of range")
    return (ingress_time & MASK64) | (index << 64) | ((epoch & 1) << 74)


def parse_header(word):
    return word & MASK64, word >> 64 & 0x3FF, word >> 74 & 1


def channel_word(data, valid=1, first=0, last=0):
    data &= MASK128
    if not valid:
        return 0
    return data | (1 << 128) | (first << 129) | (last << 130) | (xor_reduce(data) << 131)


def parse_channel_word(value):
    data = value & MASK128
    fields = {
        "data": data,
        "valid": value >> 128 & 1,
        "first": value >> 129 & 1,
        "last": value >> 130 & 1,
        "parity": value >> 131 & 1,
    }
    fields["parity_ok"] = fields["parity"] == xor_reduce(data)
    return fields


@dataclass
class Cell:
    ingress_time: int
    index: int
    epoch: int
    payload: list = field(default_factory=list)
    padded: int = 0

    def header(self):
        return header_word(self.ingress_time, self.index, self.epoch)

    def word_index(self, position):
        return (self.index + position) % FRAME_WORDS

    def channel_words(self):
        words = [channel_word(self.header(), first=1)]
        for position, data in enumerate(self.payload):
            words.append(channel_word(data, last=int(position == PAYLOAD_WORDS - 1)))
        return words


class CellCutter:
    def __init__(self):
        self.open_cell = None
        self.position = None
        self.crc_change = None
        self.cells_sent = 0
        self.cells_dropped = 0
        self.cells_aborted = 0

    def _pad(self):
        cell = self.open_cell
        cell.padded = PAYLOAD_WORDS - len(cell.payload)
        cell.payload.extend([0] * cell.padded)
        self.open_cell = None
        return [cell]

    def rx_reset(self):
        self.position = None
        self.crc_change = None
        return self._pad() if self.open_cell else []

    def link_down(self):
        # Keep the cut phase, so that every cell still starts at an even frame word index
        if self.open_cell:
            self.cells_aborted += 1
        self.open_cell = None
        self.crc_change = None

    def push(self, aligned, tod, epoch=0, step=0, start_ok=True):
        # Complete an open cell with zero words when the frame is lost
        if not aligned.in_frame:
            return self.rx_reset()

        if self.position is None:
            self.position = 0

        # Decide at payload word 0
        if self.position == 0:
            if start_ok:
                self.open_cell = Cell(tod & MASK64, aligned.index, epoch & 1)
                self.cells_sent += 1
            else:
                self.open_cell = None
                self.cells_dropped += 1

        word = self._correct(aligned, tod, epoch, step)
        if self.open_cell is not None:
            self.open_cell.payload.append(word)

        self.position = (self.position + 1) % PAYLOAD_WORDS
        if self.position == 0 and self.open_cell is not None:
            cell, self.open_cell = self.open_cell, None
            return [cell]
        return []

    def _correct(self, aligned, tod, epoch, step):
        word = aligned.word
        cell = self.open_cell

        # Subtract the word's wait since the header time
        if aligned.index == CF_INDEX:
            self.crc_change = None
            if cell is not None and ptp.is_event(word):
                old = ptp.correction_of(word)
                new = ptp.ingress_correction(old, cell.ingress_time, tod, step, epoch != cell.epoch)
                self.crc_change = ptp.crc_patch(old ^ new)
                return ptp.with_correction(word, new)
            return word

        # Patch the CRC three words later
        if aligned.index == CRC_INDEX and self.crc_change is not None:
            change, self.crc_change = self.crc_change, None
            return ptp.patch_crc_word(word, change) if cell is not None else word
        if aligned.index not in (CF_INDEX + 1, CF_INDEX + 2):
            self.crc_change = None
        return word
