# Port model tests

import random
import sys
import zlib
from pathlib import Path

import pytest

# Import the model from this checkout whichever folder pytest starts in.
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import buffer, cases, egress, line, ptp, tx_pairing
from model.aligner import AlignedWord, AlignerState, FrameAligner, align, find_fas
from model.bits import MASK32, MASK64, signed64, swap32
from model.cells import (CF_INDEX, PAYLOAD_WORDS, Cell, CellCutter, channel_word, header_word,
                         parse_channel_word, parse_header)
from model.seg_port_model import PortEgress, PortIngress
from model.tod import TimeOfDay

NS = 1 << 16


def event_slots(number):
    return ptp.message_slot(number % 4, 1000 * number, sequence=number, seed=number)


def corrupt_fas(words, frame):
    words = list(words)
    words[frame * line.FRAME_WORDS] ^= 1 << 127
    return words


def aligned_run(words, offset=0):
    return align([(1, word) for word in line.shift_stream(words, offset)])


# Line words and frames

def test_word_byte_order():
    data = bytes(range(16))
    word = line.word_from_bytes(data)
    assert word >> 120 == 0
    assert word & 0xFF == 15
    assert line.word_bytes(word) == data
    with pytest.raises(ValueError):
        line.word_from_bytes(bytes(15))


def test_line_parity():
    assert line.line_parity(0) == 0
    assert line.line_parity(1) == 0b01
    assert line.line_parity(1 << 64) == 0b10
    assert line.line_parity((1 << 127) | 3) == 0b10
    generator = random.Random(1)
    for _ in range(50):
        word = generator.getrandbits(128)
        bit = generator.randrange(128)
        assert line.line_parity(word) ^ line.line_parity(word ^ (1 << bit)) == (2 if bit >= 64 else 1)


def test_frame_layout():
    slot = event_slots(1)
    frame = line.make_frame(3, slot=slot)
    assert len(frame) == line.FRAME_WORDS
    assert line.word_bytes(frame[0])[:6] == line.FAS
    assert frame[9:13] == slot
    assert line.make_frame(3)[9:13] == [0, 0, 0, 0]
    assert frame[100] == line.pattern_word("index", 3, 100)
    assert line.make_frame(0, "zero")[500] == 0
    assert line.make_frame(0, "random", seed=4) == line.make_frame(0, "random", seed=4)
    assert line.make_frame(0, "random", seed=4) != line.make_frame(0, "random", seed=5)
    with pytest.raises(ValueError):
        line.make_frame(0, "ramp")
    with pytest.raises(ValueError):
        line.make_frame(0, slot=[0, 0])


def test_fas_only_at_frame_starts():
    for pattern in ("index", "zero", "random"):
        words = line.make_frames(3, pattern=pattern, slots=event_slots)
        assert line.fas_offsets(words) == [frame * line.FRAME_WORDS * 16 for frame in range(3)]


def test_shift_stream():
    words = [line.word_from_bytes(bytes([number] * 16)) for number in range(1, 5)]
    shifted = line.shift_stream(words, 5, lead=bytes([0xAA] * 16))
    assert len(shifted) == 4
    assert line.word_bytes(shifted[0]) == bytes([0xAA] * 5 + [1] * 11)
    assert line.word_bytes(shifted[1]) == bytes([1] * 5 + [2] * 11)
    assert line.shift_stream(words, 0) == words
    assert line.shift_stream(words, 3, lead=words[0])[0] >> 120 == 1
    with pytest.raises(ValueError):
        line.shift_stream(words, 16)


def test_insert_gaps():
    stream = line.insert_gaps([7, 8, 9], [0, 2])
    assert stream == [(1, 7), (0, 0), (0, 0), (1, 8), (1, 9)]


# CRC and correction field

def test_crc_matches_zlib():
    assert ptp.crc32(b"123456789") == 0xCBF43926
    generator = random.Random(2)
    for _ in range(20):
        data = bytes(generator.getrandbits(8) for _ in range(60))
        assert ptp.crc32(data) == zlib.crc32(data)


def test_slot_layout_and_crc():
    message = ptp.build_message(0, -3, sequence=9)
    assert len(message) == 60
    slot = ptp.make_slot(message)
    words = ptp.slot_words(slot)
    assert ptp.slot_from_words(words) == slot
    assert ptp.stored_crc(words[3]) == zlib.crc32(message)
    assert words[3] & 0xFF == zlib.crc32(message) >> 24
    assert signed64(ptp.correction_of(words[0])) == -3
    assert ptp.slot_crc_ok(words)
    with pytest.raises(ValueError):
        ptp.make_slot(message[:59])


def test_corrupted_crc_is_detected():
    words = event_slots(5)
    for word, bit in ((3, 0), (3, 31), (0, 70), (2, 100)):
        bad = list(words)
        bad[word] ^= 1 << bit
        assert not ptp.slot_crc_ok(bad)
    assert not ptp.slot_crc_ok(words[:3] + [ptp.with_crc(words[3], 0)])


def test_crc_patch_is_linear_map():
    columns = ptp.crc_patch_columns()
    assert len(columns) == 64
    generator = random.Random(3)
    for number in range(40):
        words = ptp.message_slot(number % 4, generator.getrandbits(64), seed=number)
        new = generator.getrandbits(64)
        change = ptp.correction_of(words[0]) ^ new
        assert ptp.crc_patch_by_columns(change, columns) == ptp.crc_patch(change)
        patched = ptp.patch_slot(words, new)
        slot = ptp.slot_from_words(patched)
        assert ptp.correction_of(patched[0]) == new
        assert ptp.stored_crc(patched[3]) == zlib.crc32(slot[:60])
        assert ptp.slot_crc_ok(patched)


def test_wrong_crc_patch_is_detected():
    words = event_slots(2)
    new = 0x1234
    change = ptp.correction_of(words[0]) ^ new
    bad = [ptp.with_correction(words[0], new)] + words[1:3] + [ptp.patch_crc_word(words[3], ptp.crc_patch(change) ^ 1)]
    assert not ptp.slot_crc_ok(bad)
    unpatched = [ptp.with_correction(words[0], new)] + words[1:]
    assert not ptp.slot_crc_ok(unpatched)


def test_event_message_detection():
    for kind in range(16):
        words = ptp.message_slot(kind, 0)
        assert ptp.is_event(words[0]) == (kind <= 3)
    assert not ptp.is_event(ptp.message_slot(0, 0, version=1)[0])
    assert not ptp.is_event(0)


def test_correction_arithmetic():
    header_time, word_time, stamp = 5000 * NS, 5007 * NS, 6100 * NS
    middle = ptp.ingress_correction(100, header_time, word_time)
    assert middle == (100 - 7 * NS) & MASK64
    assert ptp.egress_correction(middle, header_time, stamp) == 100 + stamp - word_time

    # A load between the header and the correction word
    step = 3 * 10 ** 9
    middle = ptp.ingress_correction(100, header_time, word_time + step, step, True)
    final = ptp.egress_correction(middle, header_time, stamp + step, step, True)
    assert final == 100 + stamp - word_time

    # A load between ingress and egress of the word
    middle = ptp.ingress_correction(100, header_time, word_time)
    final = ptp.egress_correction(middle, header_time, stamp + step, step, True)
    assert final == 100 + stamp - word_time
    final = ptp.egress_correction(middle, header_time, stamp - step, -step & MASK64, True)
    assert final == 100 + stamp - word_time

    # Modulo 2^64 across the wrap of the time and the field
    assert ptp.ingress_correction(5, MASK64, 1) == 3
    assert ptp.egress_correction(MASK64, MASK64 - 1, 2) == 3


def test_correction_case_vectors_hold():
    for old_cf, header_time, word_time, stamp, step, flags in cases.correction_cases():
        middle = ptp.ingress_correction(old_cf, header_time, word_time, step, bool(flags & 1))
        final = ptp.egress_correction(middle, header_time, stamp, step, bool(flags & 2))
        shift = (step if flags & 2 else 0) - (step if flags & 1 else 0)
        assert final == (old_cf + stamp - word_time - shift) & MASK64


# Frame aligner

def test_aligner_locks_at_every_offset():
    words = line.make_frames(3, slots=event_slots)
    for offset in range(16):
        delivered, aligner = aligned_run(words, offset)
        assert aligner.state is AlignerState.IN_FRAME
        assert aligner.offset == offset
        assert [result.word for result in delivered] == words[:len(delivered)]
        assert [result.index for result in delivered] == [n % line.FRAME_WORDS for n in range(len(delivered))]
        first_in_frame = next(n for n, result in enumerate(delivered) if result.in_frame)
        assert first_in_frame == line.FRAME_WORDS
        assert aligner.frame_losses == 0


def test_aligner_with_gaps():
    words = line.make_frames(2)
    generator = random.Random(4)
    stream = line.insert_gaps(line.shift_stream(words, 9), [generator.choice((0, 0, 1, 3)) for _ in words])
    delivered, aligner = align(stream)
    assert aligner.in_frame
    assert [result.word for result in delivered] == words[:len(delivered)]


def test_aligner_skips_near_miss():
    assert find_fas(bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x27]) + bytes(26)) is None
    assert find_fas(bytes(15) + line.FAS + bytes(11)) == 15
    assert find_fas(bytes(16) + line.FAS + bytes(10)) is None
    lines = cases.aligner_stream()
    assert sum(int(text.split("_")[2], 16) & 1 for text in lines[2:]) > 0


def test_aligner_presync_miss_returns_to_hunt():
    words = corrupt_fas(line.make_frames(4), 1)
    aligner = FrameAligner()
    states = []
    for word in line.shift_stream(words, 4):
        aligner.push(word)
        states.append(aligner.state)

    # Each FAS is found with the line word that follows it
    assert states[1] is AlignerState.PRESYNC
    assert states[line.FRAME_WORDS + 1] is AlignerState.HUNT
    assert states[2 * line.FRAME_WORDS] is AlignerState.HUNT
    assert states[2 * line.FRAME_WORDS + 1] is AlignerState.PRESYNC
    assert states[-1] is AlignerState.IN_FRAME
    assert aligner.frame_losses == 0


def test_aligner_four_misses_keep_frame():
    words = line.make_frames(8)
    for frame in range(2, 6):
        words = corrupt_fas(words, frame)
    delivered, aligner = aligned_run(words, 6)
    assert aligner.in_frame
    assert aligner.frame_losses == 0
    assert all(result.in_frame for result in delivered[line.FRAME_WORDS:])


def test_aligner_five_misses_lose_frame():
    words = line.make_frames(9)
    for frame in range(2, 7):
        words = corrupt_fas(words, frame)
    delivered, aligner = aligned_run(words, 6)
    losing = 6 * line.FRAME_WORDS
    assert aligner.frame_losses == 1
    assert all(result.in_frame for result in delivered[line.FRAME_WORDS:losing])
    assert not delivered[losing].in_frame
    assert delivered[losing].index == 0

    # Hunt again, then lock on the next two frames
    assert delivered[losing + 1].word == words[7 * line.FRAME_WORDS]
    assert delivered[losing + 1].index == 0
    assert aligner.state is AlignerState.IN_FRAME


def test_aligner_reset():
    words = line.make_frames(2)
    aligner = FrameAligner()
    for word in words:
        aligner.push(word)
    assert aligner.state is AlignerState.IN_FRAME
    aligner.reset()
    assert aligner.state is AlignerState.HUNT
    assert aligner.frame_losses == 0
    assert aligner.push(words[5]) is None
    assert aligner.push(0, valid=False) is None


def test_aligner_stream_file_matches_model():
    aligner = FrameAligner()
    for text in cases.aligner_stream()[2:]:
        valid, word, flags, index, aligned = (int(field, 16) for field in text.split("_"))
        result = aligner.push(word, valid)
        assert (result is not None) == bool(flags & 1)
        if result is not None:
            assert (result.word, result.index, result.in_frame) == (aligned, index, bool(flags & 2))


# Cells and channel words

def test_header_word():
    word = header_word(0x0123456789ABCDEF, 955, 1)
    assert parse_header(word) == (0x0123456789ABCDEF, 955, 1)
    assert word >> 75 == 0
    assert word >> 64 & 0x3FF == 955
    with pytest.raises(ValueError):
        header_word(0, 956, 0)


def test_channel_word():
    value = channel_word(0b111, first=1)
    fields = parse_channel_word(value)
    assert (fields["valid"], fields["first"], fields["last"], fields["parity"]) == (1, 1, 0, 1)
    assert fields["parity_ok"]
    assert parse_channel_word(channel_word(0b11, last=1))["parity"] == 0
    assert channel_word(123, valid=0) == 0
    assert not parse_channel_word(value ^ (1 << 5))["parity_ok"]
    assert not parse_channel_word(value ^ (1 << 131))["parity_ok"]


def test_cell_words():
    cell = Cell(77, 950, 1, list(range(16)))
    words = cell.channel_words()
    assert len(words) == 17
    assert [parse_channel_word(word)["first"] for word in words] == [1] + [0] * 16
    assert [parse_channel_word(word)["last"] for word in words] == [0] * 16 + [1]
    assert parse_header(words[0] & ((1 << 128) - 1)) == (77, 950, 1)
    assert cell.word_index(10) == 4


def cut(words, offset=0, start=lambda number: True):
    ingress = PortIngress()
    cells = []
    tod = 0
    started = 0
    for word in line.shift_stream(words, offset):
        tod += 80000
        aligned = ingress.aligner.push(word)
        if aligned is None:
            continue
        if aligned.in_frame and ingress.cutter.position in (None, 0):
            ok = start(started)
            started += 1
        else:
            ok = True
        cells.extend(ingress.cutter.push(aligned, tod, 0, 0, ok))
    return cells, ingress


def test_cutter_first_cut_and_phase():
    words = line.make_frames(6)
    cells, ingress = cut(words, 13)
    assert cells[0].index == 0
    assert cells[0].payload == words[line.FRAME_WORDS:line.FRAME_WORDS + PAYLOAD_WORDS]
    assert all(len(cell.payload) == PAYLOAD_WORDS and cell.padded == 0 for cell in cells)
    assert [cells[n + 1].index - cells[n].index for n in range(58)] == [16] * 58
    assert cells[60].index == 4

    # The correction word's place in its cell runs through four classes
    places = set()
    for cell in cells:
        for position in range(PAYLOAD_WORDS):
            if cell.word_index(position) == CF_INDEX:
                places.add(position)
    assert places == {9, 5, 1, 13}
    assert ingress.cutter.cells_sent == len(cells) + (ingress.cutter.open_cell is not None)


def test_cutter_drops_whole_cells():
    words = line.make_frames(3)
    cells, ingress = cut(words, 2, start=lambda number: number % 3 != 1)
    assert ingress.cutter.cells_dropped > 0
    assert [cell.index for cell in cells[:3]] == [0, 32, 48]
    assert all(len(cell.payload) == PAYLOAD_WORDS for cell in cells)


def test_cutter_pads_open_cell_on_frame_loss():
    words = line.make_frames(9)
    for frame in range(2, 7):
        words = corrupt_fas(words, frame)
    cells, ingress = cut(words, 0)
    padded = [cell for cell in cells if cell.padded]
    assert len(padded) == 1
    cell = padded[0]
    assert cell.payload[PAYLOAD_WORDS - cell.padded:] == [0] * cell.padded
    assert cell.padded == PAYLOAD_WORDS - (6 * line.FRAME_WORDS - line.FRAME_WORDS) % PAYLOAD_WORDS


def test_cutter_rx_reset_and_link_down():
    cutter = CellCutter()
    aligned = [line.pattern_word("index", 0, n) for n in range(5)]
    for index, word in enumerate(aligned):
        cutter.push(AlignedWord(word, index, True), 10 * index)
    cells = cutter.rx_reset()
    assert len(cells) == 1 and cells[0].padded == 11 and cells[0].ingress_time == 0
    for index, word in enumerate(aligned):
        cutter.push(AlignedWord(word, index, True), 10 * index)
    cutter.link_down()
    assert cutter.cells_aborted == 1 and cutter.open_cell is None
    assert cutter.rx_reset() == []


def test_link_down_keeps_cut_phase():
    cutter = CellCutter()
    starts = []
    for index in range(40):
        if index == 21:
            cutter.link_down()
        for cell in cutter.push(AlignedWord(line.pattern_word("index", 0, index), index, True), 10 * index):
            starts.append(cell.index)
    assert cutter.cells_aborted == 1
    assert all(start % 16 == 0 for start in starts)


def test_ingress_correction_in_cells():
    words = line.make_frames(6, slots=event_slots)
    ingress = PortIngress()
    stream = line.shift_stream(words, 7)
    cells = []
    times = {}
    tod = 1000 * NS
    for number, word in enumerate(stream):
        tod += 80000
        times[number] = tod
        cells.extend(ingress.push(word, 1, tod))
    payload = [word for cell in cells for word in cell.payload]
    first = cells[0]
    # Payload words follow the frame from frame 1 on
    start = line.FRAME_WORDS
    for frame in range(1, 5):
        base = frame * line.FRAME_WORDS - start
        slot = payload[base + 9:base + 13]
        assert ptp.slot_crc_ok(slot)
        original = ptp.correction_of(words[frame * line.FRAME_WORDS + 9])
        cell = cells[(base + 9) // PAYLOAD_WORDS]
        word_time = times[frame * line.FRAME_WORDS + 9 + 1]
        assert ptp.correction_of(slot[0]) == (original - (word_time - cell.ingress_time)) & MASK64
    assert first.ingress_time == times[line.FRAME_WORDS + 1]


def test_ingress_correction_across_epoch_change():
    cutter = CellCutter()
    slot = ptp.message_slot(0, 500)
    step = 10 ** 7
    for index in range(16):
        word = slot[index - 9] if 9 <= index <= 12 else 0
        epoch = 0 if index < 4 else 1
        tod = 100 * index + (step if epoch else 0)
        cells = cutter.push(AlignedWord(word, index, True), tod, epoch, step)
    corrected = cells[0].payload[9:13]
    assert ptp.correction_of(corrected[0]) == (500 - 900) & MASK64
    assert ptp.slot_crc_ok(corrected)


# Time of day

def test_time_of_day_counts():
    clock = TimeOfDay()
    for _ in range(10):
        clock.cycle()
    assert clock.tod == 10 * NS and clock.fraction == 0
    clock = TimeOfDay((1 << 32) + (1 << 15))
    clock.cycle()
    assert (clock.tod, clock.fraction) == (NS, 1 << 15)
    clock.cycle()
    assert (clock.tod, clock.fraction) == (2 * NS + 1, 0)


def test_time_of_day_load_and_step():
    clock = TimeOfDay()
    clock.cycle()
    assert not clock.time_valid
    clock.cycle(load=5000 * NS, epoch=1)
    assert (clock.tod, clock.step, clock.epoch, clock.time_valid) == (5000 * NS, 0, 1, True)
    for _ in range(9):
        clock.cycle()
    clock.cycle(load=4000 * NS, epoch=0)
    assert clock.step == (4000 * NS - 5010 * NS) & MASK64
    assert signed64(clock.step) == -1010 * NS
    assert clock.epoch == 0
    clock.cycle()
    assert clock.tod == 4001 * NS


def test_time_of_day_increment_load():
    clock = TimeOfDay()
    clock.cycle(increment=2 << 32)
    assert clock.tod == NS
    clock.cycle()
    assert clock.tod == 3 * NS

    # Both loads in one cycle: the step uses the old increment
    clock.cycle(load=0)
    clock.cycle(load=100 * NS, increment=1 << 32)
    assert clock.step == 98 * NS
    clock.cycle()
    assert clock.tod == 101 * NS


def test_time_of_day_wraps():
    clock = TimeOfDay()
    clock.cycle(load=MASK64)
    clock.cycle()
    assert clock.tod == NS - 1


# Release, residence, filter and histogram

def test_release_time():
    assert egress.release_time(100, 0, 0, 50, 1000) == 1100
    assert egress.release_time(100, 0, 1, 50, 1000) == 1150
    assert egress.release_time(100, 1, 0, -50 & MASK64, 1000) == 1050
    assert egress.release_time(MASK64, 0, 0, 0, 2) == 1


def test_release_decision():
    limit = 100 * NS
    release = 5000 * NS
    assert egress.release_decision(release - 1, release, limit) is egress.Release.WAIT
    assert egress.release_decision(release, release, limit) is egress.Release.RELEASE
    assert egress.release_decision(release + 1, release, limit) is egress.Release.LATE
    assert egress.release_decision(release + limit, release, limit) is egress.Release.LATE
    assert egress.release_decision(release + limit + 1, release, limit) is egress.Release.DISCARD
    assert egress.release_decision(5, MASK64 - 5, limit) is egress.Release.LATE
    assert egress.release_decision(MASK64 - 5, 5, limit) is egress.Release.WAIT
    assert egress.release_due(release, release) and not egress.release_due(release - 1, release)
    assert egress.lateness(0, 1) == -1


def test_residence_clamp():
    assert egress.residence(1000, 400) == 600
    assert egress.residence(400, 1000) == 0
    assert egress.residence(1 << 40, 0) == MASK32
    assert egress.residence(MASK32, 0) == MASK32
    assert egress.residence(2000, 400, 100, old_epoch=True) == 1500
    assert egress.residence(2000, 400, 100, old_epoch=False) == 1600
    assert egress.residence(5, MASK64 - 4) == 10


def test_filter():
    assert egress.filter_step(0, 1000, 0) == 1000
    assert egress.filter_step(0, 1000, 4) == 62
    assert egress.filter_step(10, 9, 4) == 9
    assert egress.filter_step(9, 10, 4) == 9
    assert egress.filter_step(0, MASK32, 15) == MASK32 >> 15
    assert egress.filter_step(MASK32, 0, 1) == MASK32 - (MASK32 + 1) // 2
    values = egress.filter_run([1000 * NS] * 400, 4)
    assert values[-1] == 1000 * NS - 15
    assert all(values[n] <= values[n + 1] for n in range(len(values) - 1))
    with pytest.raises(ValueError):
        egress.filter_step(0, 0, 16)


def test_filter_case_file_matches_model():
    value = 0
    for text in cases.filter_vectors()[2:]:
        flags, shift, sample, expected = (int(field, 16) for field in text.split("_"))
        if flags & 1:
            value = 0
        value = egress.filter_step(value, sample, shift)
        assert value == expected


def test_histogram_bin():
    assert egress.histogram_bin(1000 * NS, 0, 16) == 255
    assert egress.histogram_bin(1000 * NS, 900 * NS, 16) == 100
    assert egress.histogram_bin(899 * NS, 900 * NS, 16) == 0
    assert egress.histogram_bin(MASK32, 0, 31) == 1
    assert egress.histogram_bin(300, 44, 0) == 255
    assert egress.histogram_bin(299, 44, 0) == 255
    assert egress.histogram_bin(298, 44, 0) == 254
    assert egress.count_increment(5) == 6
    assert egress.count_increment(MASK32) == MASK32


def test_rate_limiter():
    limiter = egress.RateLimiter()
    entered = [limiter.cycle() for _ in range(65536)]
    assert sum(entered) in (egress.TX_RATE_RESET - 1, egress.TX_RATE_RESET)
    assert not any(not entered[n] and not entered[n + 1] for n in range(2, len(entered) - 1))
    idle = egress.RateLimiter()
    for _ in range(10):
        idle.cycle(want=False)
    assert idle.accumulator == egress.RATE_LIMIT
    assert idle.cycle() and idle.cycle()


def test_throughput_figure():
    assert round(egress.cycles_per_cell(), 2) == 19.54
    assert egress.cycles_per_cell() <= egress.CYCLES_PER_CELL_LIMIT
    assert 16 * egress.RATE_ONE / egress.TX_RATE_RESET <= egress.CYCLES_PER_CELL_LIMIT
    assert egress.cycles_per_cell(1.2214 * 1.01) > egress.CYCLES_PER_CELL_LIMIT


# TX FIFO pairing

def egress_stream(first_index, count, gaps=()):
    limiter = egress.RateLimiter()
    stream = []
    index = first_index
    gaps = set(gaps)
    while count:
        cycle = len(stream)
        if cycle not in gaps and limiter.cycle():
            stream.append(tx_pairing.Word(index, index))
            index = (index + 1) % line.FRAME_WORDS
            count -= 1
        else:
            if cycle in gaps:
                limiter.cycle(want=False)
            stream.append(None)
    return stream


def test_pairing_steady_stream():
    stream = egress_stream(0, 2 * line.FRAME_WORDS)
    entries = tx_pairing.pair_words(stream)
    assert tx_pairing.check_pairing(stream, entries) == []
    assert len(entries) == line.FRAME_WORDS
    place = tx_pairing.correction_place(entries)
    arrival = next(cycle for cycle, word in enumerate(stream) if word and word.index == CF_INDEX)
    assert place == (4, arrival)


def test_pairing_with_long_gaps():
    stream = [tx_pairing.Word(8), None, None, tx_pairing.Word(9), tx_pairing.Word(10), None,
              tx_pairing.Word(11), tx_pairing.Word(12), None, None, None, tx_pairing.Word(13)]
    entries = tx_pairing.pair_words(stream)
    assert tx_pairing.check_pairing(stream, entries) == []
    shapes = [(entry.cycle, entry.first and entry.first.index, entry.second and entry.second.index)
              for entry in entries]
    assert shapes == [(2, 8, None), (3, None, 9), (6, 10, 11), (9, 12, None), (11, None, 13)]
    assert sum(tx_pairing.opens_entry(stream)) == 5


def test_pairing_after_discarded_cells():
    generator = random.Random(6)
    index = 0
    stream = []
    for _ in range(60):
        if generator.random() < 0.3:
            index = (index + 16) % line.FRAME_WORDS
            continue
        for _ in range(16):
            stream.append(tx_pairing.Word(index))
            stream.extend([None] * generator.choice((0, 0, 1, 2, 3)))
            index = (index + 1) % line.FRAME_WORDS
    entries = tx_pairing.pair_words(stream)
    assert tx_pairing.check_pairing(stream, entries) == []


def test_wrong_pairing_is_detected():
    stream = egress_stream(4, 12)
    entries = tx_pairing.pair_words(stream)
    cf_entry = next(n for n, entry in enumerate(entries) if entry.second and entry.second.index == CF_INDEX)

    # Split the correction word from its predecessor and write it a cycle late
    entry = entries[cf_entry]
    split = entries[:cf_entry] + [tx_pairing.Entry(entry.cycle, entry.first, None),
                                  tx_pairing.Entry(entry.cycle + 1, None, entry.second)] + entries[cf_entry + 1:]
    faults = tx_pairing.check_pairing(stream, split)
    assert any("not written as it arrived" in fault for fault in faults)
    assert any("reserved" in fault for fault in faults)

    # Pair across an odd boundary
    odd = [tx_pairing.Entry(entries[0].cycle, entries[0].first, None),
           tx_pairing.Entry(entries[1].cycle, entries[0].second, entries[1].first)] + entries[2:]
    assert tx_pairing.check_pairing(stream, odd)

    # Swap two words
    swapped = list(entries)
    swapped[0], swapped[1] = swapped[1], swapped[0]
    assert tx_pairing.check_pairing(stream, swapped)


def test_odd_word_after_unpaired_even_needs_two_writes():
    stream = [tx_pairing.Word(8), tx_pairing.Word(11)]
    entries = tx_pairing.pair_words(stream)
    assert [entry.cycle for entry in entries] == [1, 1]
    assert any("2 entries written" in fault for fault in tx_pairing.check_pairing(stream, entries))


# Buffer read scheduling

def test_buffer_addresses():
    assert buffer.word_address(29, 16) == 509
    assert buffer.bank_of(buffer.word_address(3, 4)) == 1
    assert buffer.bank_address(509) == 254
    reads = buffer.schedule_reads([None] * 4, 508, 4)
    assert reads == [508, 509, 0, 1]


def spaced_writes(cycles, first_bank=0):
    banks = []
    bank = first_bank
    for cycle in range(cycles):
        if cycle % 2 == 0:
            banks.append(bank)
            bank ^= 1
        else:
            banks.append(None)
    return banks


@pytest.mark.parametrize("first_bank", [0, 1])
@pytest.mark.parametrize("first_address", [0, 1, 100, 509])
def test_spaced_writes_keep_one_read_a_cycle(first_bank, first_address):
    writes = spaced_writes(340, first_bank)
    window = buffer.schedule_reads(writes, first_address, 10 ** 6)
    in_order = buffer.schedule_reads(writes, first_address, 10 ** 6, window=1)
    assert buffer.write_conflicts(writes, window) == []
    assert buffer.write_conflicts(writes, in_order) == []
    assert buffer.reads_per_cycle(window) == 1.0
    assert buffer.reads_per_cycle(in_order) <= 0.51
    print(f"first bank {first_bank} address {first_address}: window "
          f"{buffer.reads_per_cycle(window):.2f}, in order {buffer.reads_per_cycle(in_order):.2f} reads a cycle")


def test_back_to_back_writes():
    writes = [cycle % 2 for cycle in range(340)]
    for first_address in (0, 1):
        reads = buffer.schedule_reads(writes, first_address, 10 ** 6)
        assert buffer.reads_per_cycle(reads) == 1.0
        assert buffer.write_conflicts(writes, reads) == []


def test_conflicting_reads_are_detected():
    writes = [0, 1, 0, 1]
    assert buffer.write_conflicts(writes, [0, 1, 2, 3]) == [0, 1, 2, 3]
    assert buffer.write_conflicts(writes, [1, 0, 3, 2]) == []


def test_prefetch_puts_words_back_in_order():
    writes = spaced_writes(100)
    reads = buffer.schedule_reads(writes, 34, 85)
    assert sum(read is not None for read in reads) == 85
    assert sorted(address for address in reads if address is not None) == list(range(34, 119))
    assert reads != sorted(address for address in reads if address is not None)
    issue = {address: cycle for cycle, address in enumerate(reads) if address is not None}
    delivered = buffer.prefetch_order(reads, 34)
    assert [address for _, address in delivered] == list(range(34, 119))
    assert all(cycle >= issue[address] + buffer.READ_LATENCY for cycle, address in delivered)
    assert all(delivered[n][0] < delivered[n + 1][0] for n in range(len(delivered) - 1))


# Whole port

def test_port_corrects_messages_end_to_end():
    kinds = [0, 8, 1, 9, 2, 3, 0]
    versions = [2, 2, 2, 2, 2, 2, 1]

    def slots(number):
        kind = kinds[number % len(kinds)]
        return ptp.message_slot(kind, (number * 7919 * NS) - 40 * NS, version=versions[number % len(kinds)], seed=number)

    words = line.make_frames(8, pattern="random", slots=slots, seed=3)
    generator = random.Random(8)
    stream = line.insert_gaps(line.shift_stream(words, 12), [generator.choice((0, 0, 0, 1)) for _ in words])

    ingress = PortIngress()
    egress_port = PortEgress()
    tod = 7 * NS
    word_time = {}
    cells = []
    valid_words = 0
    for valid, word in stream:
        tod += 80000
        if valid:
            word_time[valid_words] = tod
            valid_words += 1
        cells.extend(ingress.push(word, valid, tod))

    out = []
    for number, cell in enumerate(cells):
        stamps = [cell.ingress_time + (1000 + number % 5) * NS + 80000 * position for position in range(16)]
        out.extend((index, word, stamps[position]) for position, (index, word) in
                   enumerate(egress_port.send(cell, stamps)))

    # Cells start at frame 1, payload word n is stream word 956 + n
    checked = 0
    for position, (index, word, stamp) in enumerate(out):
        if index != CF_INDEX or position + 3 >= len(out):
            continue
        frame_word = line.FRAME_WORDS + position
        slot = [item[1] for item in out[position:position + 4]]
        original = words[frame_word:frame_word + 4]
        assert ptp.slot_crc_ok(slot)
        if ptp.is_event(original[0]):
            expected = ptp.correction_of(original[0]) + stamp - word_time[frame_word + 1]
            assert ptp.correction_of(slot[0]) == expected & MASK64
        else:
            assert slot == original
        checked += 1
    assert checked == 7
    assert egress_port.ptp_corrected == 4
    assert egress_port.last_residence == 1000 * NS + (len(cells) - 1) % 5 * NS
    assert sum(egress_port.histogram) == len(cells)
    assert egress_port.filter_value > 900 * NS


def test_egress_patch_across_cells_and_old_epoch():
    slot = ptp.message_slot(1, 100)
    payload = [0] * 16
    payload[13:16] = slot[:3]
    first = Cell(1000, line.FRAME_WORDS - 4, 0, payload)
    second = Cell(1000 + 16 * 80000, 12, 0, [slot[3]] + [0] * 15)
    port = PortEgress()
    step = 5 * NS
    words = port.send(first, [3000 + n for n in range(16)], current_epoch=1, step=step)
    words += port.send(second, [4000 + n for n in range(16)], current_epoch=1, step=step)
    assert [index for index, _ in words][13:17] == [9, 10, 11, 12]
    corrected = [word for _, word in words[13:17]]
    assert ptp.correction_of(corrected[0]) == (100 + 3013 - (1000 + step)) & MASK64
    assert ptp.slot_crc_ok(corrected)


def test_bits_helpers():
    assert swap32(0x11223344) == 0x44332211
    assert signed64(MASK64) == -1
    assert signed64(1 << 63) == -(1 << 63)


# Case files

def test_case_files_are_current(tmp_path):
    cases.generate(tmp_path, report=lambda text: None)
    for name in cases.GENERATORS:
        committed = cases.CASES_DIR / name
        assert committed.exists(), f"{committed} missing"
        assert committed.read_text() == (tmp_path / name).read_text(), f"{name} differs from a fresh generation"


def test_case_files_are_small_and_marked():
    for name, generator in cases.GENERATORS.items():
        lines = generator()
        assert lines[0].startswith("// Generated by model/cases.py")
        assert len(lines) <= 300, name


def read_hex(name):
    return [text for text in (cases.CASES_DIR / name).read_text().splitlines() if not text.startswith("//")]


def test_message_file_crcs():
    rows = [int(text, 16) for text in read_hex("ptp_messages.hex")]
    assert len(rows) == 4 * len(cases.MESSAGES)
    events = 0
    for number in range(len(cases.MESSAGES)):
        slot = rows[4 * number:4 * number + 4]
        assert ptp.slot_crc_ok(slot)
        events += ptp.is_event(slot[0])
        bad = list(slot)
        bad[1] ^= 1 << 64
        assert not ptp.slot_crc_ok(bad)
    assert events == 8


def test_crc_file():
    for text in read_hex("crc_vectors.hex"):
        message, crc = (int(field, 16) for field in text.split("_"))
        data = message.to_bytes(60, "big")
        assert zlib.crc32(data) == crc
        assert zlib.crc32(data) != crc ^ 0x100


def test_correction_file():
    for text in read_hex("correction_vectors.hex"):
        fields = [int(field, 16) for field in text.split("_")]
        old_cf, old_crc, header_time, word_time, stamp, step, flags, mid_cf, mid_crc, final_cf, final_crc = fields
        assert ptp.ingress_correction(old_cf, header_time, word_time, step, bool(flags & 1)) == mid_cf
        assert old_crc ^ ptp.crc_patch(old_cf ^ mid_cf) == mid_crc
        assert ptp.egress_correction(mid_cf, header_time, stamp, step, bool(flags & 2)) == final_cf
        assert mid_crc ^ ptp.crc_patch(mid_cf ^ final_cf) == final_crc


def test_histogram_file():
    for text in read_hex("histogram_vectors.hex"):
        stamp, ingress_time, step, old_epoch, base, shift, count, value, bin_number, new_count = (
            int(field, 16) for field in text.split("_"))
        assert egress.residence(stamp, ingress_time, step, bool(old_epoch)) == value
        assert egress.histogram_bin(value, base, shift) == bin_number
        assert egress.count_increment(count) == new_count


def test_e0_rate_passes_a_fast_source_on_a_slow_core():
    # A source 20 ppm fast against a core clock 100 ppm slow still fits under the E0 rate
    from model.egress import RateLimiter, TX_RATE_RESET, RATE_ONE
    source_words_per_core_cycle = 0.8187 * (1 + 20e-6) / (1 - 100e-6)
    limiter = RateLimiter(TX_RATE_RESET)
    cycles = 200000
    admitted = sum(limiter.cycle(True) for _ in range(cycles))
    assert admitted / cycles > source_words_per_core_cycle
    nominal = RateLimiter(round(0.8187 * RATE_ONE))
    admitted_nominal = sum(nominal.cycle(True) for _ in range(cycles))
    assert admitted_nominal / cycles < source_words_per_core_cycle
