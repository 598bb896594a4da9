# Port reference model

from . import ptp
from .aligner import FrameAligner
from .cells import CF_INDEX, CRC_INDEX, CellCutter
from .egress import HISTOGRAM_BINS, count_increment, filter_step, histogram_bin, residence


class PortIngress:
    def __init__(self):
        self.aligner = FrameAligner()
        self.cutter = CellCutter()

    def push(self, word, valid, tod, epoch=0, step=0, start_ok=True):
        aligned = self.aligner.push(word, valid)
        if aligned is None:
            return []
        return self.cutter.push(aligned, tod, epoch, step, start_ok)

    def rx_reset(self):
        self.aligner.reset()
        return self.cutter.rx_reset()


class PortEgress:
    def __init__(self, filter_shift=4, hist_base=0, hist_shift=16):
        self.filter_shift = filter_shift
        self.hist_base = hist_base
        self.hist_shift = hist_shift
        self.filter_value = 0
        self.last_residence = 0
        self.histogram = [0] * HISTOGRAM_BINS
        self.ptp_corrected = 0
        self.crc_change = None

    def send(self, cell, stamps, current_epoch=0, step=0):
        old_epoch = cell.epoch != current_epoch

        # Account the cell's residence
        self.last_residence = residence(stamps[0], cell.ingress_time, step, old_epoch)
        self.filter_value = filter_step(self.filter_value, self.last_residence, self.filter_shift)
        bin_number = histogram_bin(self.last_residence, self.hist_base, self.hist_shift)
        self.histogram[bin_number] = count_increment(self.histogram[bin_number])

        words = []
        for position, word in enumerate(cell.payload):
            index = cell.word_index(position)

            # Add the residence of the correction word itself
            if index == CF_INDEX:
                self.crc_change = None
                if ptp.is_event(word):
                    old = ptp.correction_of(word)
                    new = ptp.egress_correction(old, cell.ingress_time, stamps[position], step, old_epoch)
                    self.crc_change = ptp.crc_patch(old ^ new)
                    word = ptp.with_correction(word, new)
                    self.ptp_corrected += 1

            # Patch the CRC three words later
            elif index == CRC_INDEX and self.crc_change is not None:
                word = ptp.patch_crc_word(word, self.crc_change)
                self.crc_change = None
            elif index not in (CF_INDEX + 1, CF_INDEX + 2):
                self.crc_change = None
            words.append((index, word))
        return words
