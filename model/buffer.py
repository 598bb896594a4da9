# Buffer slots and read scheduling

SLOTS = 30
CELL_WORDS = 17
RING_WORDS = SLOTS * CELL_WORDS
READ_LATENCY = 3


def word_address(slot, word):
    return slot * CELL_WORDS + word


def bank_of(address):
    return address & 1


def bank_address(address):
    return address >> 1


def schedule_reads(write_banks, first_address, count, window=2, cycles=None):
    cycles = len(write_banks) if cycles is None else cycles
    issued = set()
    next_word = 0
    reads = []
    for cycle in range(cycles):
        written = write_banks[cycle] if cycle < len(write_banks) else None
        choice = None

        # Take the oldest unissued word of the window whose bank is free
        for position in range(next_word, min(next_word + window, count)):
            address = (first_address + position) % RING_WORDS
            if position not in issued and bank_of(address) != written:
                choice = position
                break

        if choice is None:
            reads.append(None)
            continue
        issued.add(choice)
        reads.append((first_address + choice) % RING_WORDS)
        while next_word in issued:
            next_word += 1
    return reads


def reads_per_cycle(reads):
    return sum(read is not None for read in reads) / len(reads)


def write_conflicts(write_banks, reads):
    return [cycle for cycle, address in enumerate(reads)
            if address is not None and cycle < len(write_banks) and write_banks[cycle] == bank_of(address)]


def prefetch_order(reads, first_address, latency=READ_LATENCY):
    arrival = {address: cycle + latency for cycle, address in enumerate(reads) if address is not None}
    delivered = []
    cycle = 0
    for position in range(len(arrival)):
        address = (first_address + position) % RING_WORDS
        if address not in arrival:
            break
        cycle = max(cycle, arrival[address])
        delivered.append((cycle, address))
        cycle += 1
    return delivered
