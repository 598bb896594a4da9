# Colemanite-SEG port model

from .aligner import AlignedWord, AlignerState, FrameAligner, align
from .cells import Cell, CellCutter, channel_word, header_word, parse_channel_word, parse_header
from .seg_port_model import PortEgress, PortIngress
from .tod import TimeOfDay
