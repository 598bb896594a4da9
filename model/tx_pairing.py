# TX FIFO pairing by frame word index

from dataclasses import dataclass

from .cells import CF_INDEX

HOLD_CYCLES = 2


@dataclass(frozen=True)
class Word:
    index: int
    data: int = 0


@dataclass(frozen=True)
class Entry:
    cycle: int
    first: Word = None
    second: Word = None


def pair_words(stream, hold=HOLD_CYCLES):
    entries = []
    waiting = None
    idle = 0

    # Run the stream, then enough idle cycles to flush the open entry
    for cycle, word in enumerate(list(stream) + [None] * hold):
        if word is None:
            if waiting is not None:
                idle += 1
                if idle == hold:
                    entries.append(Entry(cycle, waiting, None))
                    waiting = None
            continue

        # Open an entry with an even word
        if word.index % 2 == 0:
            if waiting is not None:
                entries.append(Entry(cycle, waiting, None))
            waiting = word
            idle = 0
            continue

        # Complete the entry with the odd successor, or send the odd word alone
        if waiting is not None and waiting.index == word.index - 1:
            entries.append(Entry(cycle, waiting, word))
        else:
            if waiting is not None:
                entries.append(Entry(cycle, waiting, None))
            entries.append(Entry(cycle, None, word))
        waiting = None
    return entries


def opens_entry(stream, hold=HOLD_CYCLES):
    flags = []
    previous = None
    previous_cycle = None
    for cycle, word in enumerate(stream):
        if word is None:
            flags.append(False)
            continue
        partnered = (
            word.index % 2 == 1
            and previous is not None
            and previous.index == word.index - 1
            and cycle - previous_cycle <= hold
        )
        flags.append(not partnered)
        previous = word
        previous_cycle = cycle
    return flags


def check_pairing(stream, entries, hold=HOLD_CYCLES):
    faults = []
    arrivals = [(cycle, word) for cycle, word in enumerate(stream) if word is not None]

    # One write a cycle
    cycles = [entry.cycle for entry in entries]
    for cycle in sorted(set(cycles)):
        if cycles.count(cycle) > 1:
            faults.append(f"cycle {cycle}: {cycles.count(cycle)} entries written")

    # Words in stream order, each once
    written = [word for entry in entries for word in (entry.first, entry.second) if word is not None]
    in_order = len(written) == len(arrivals) and all(word is item[1] for word, item in zip(written, arrivals))
    if not in_order:
        faults.append("entries do not hold the stream in order")

    # Word places and write cycles
    position = 0
    for entry in entries:
        first, second = entry.first, entry.second
        if first is None and second is None:
            faults.append(f"cycle {entry.cycle}: empty entry")
            continue
        if first is not None and first.index % 2:
            faults.append(f"cycle {entry.cycle}: odd index {first.index} as first word")
        if second is not None and second.index % 2 == 0:
            faults.append(f"cycle {entry.cycle}: even index {second.index} as second word")
        if first is not None and second is not None and second.index != first.index + 1:
            faults.append(f"cycle {entry.cycle}: {first.index} paired with {second.index}")
        if in_order and first is not None:
            wait = entry.cycle - arrivals[position][0]
            position += 1
            if not 0 <= wait <= hold:
                faults.append(f"cycle {entry.cycle}: even index {first.index} waited {wait} cycles")
        if in_order and second is not None:
            if entry.cycle != arrivals[position][0]:
                faults.append(f"cycle {entry.cycle}: odd index {second.index} not written as it arrived")
            position += 1

    # Entry count against the reservations made at E0
    reserved = sum(opens_entry(stream, hold))
    if reserved != len(entries):
        faults.append(f"{len(entries)} entries written for {reserved} reserved")
    return faults


def correction_place(entries):
    for number, entry in enumerate(entries):
        if entry.second is not None and entry.second.index == CF_INDEX:
            return number, entry.cycle
    return None
