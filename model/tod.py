# Time of day

from .bits import MASK40, MASK64, MASK80

NOMINAL_INCREMENT = 1 << 32
FRACTION_BITS = 16


class TimeOfDay:
    def __init__(self, increment=NOMINAL_INCREMENT):
        self.value = 0
        self.increment = increment & MASK40
        self.epoch = 0
        self.step = 0
        self.time_valid = False

    @property
    def tod(self):
        return self.value >> FRACTION_BITS

    @property
    def fraction(self):
        return self.value & ((1 << FRACTION_BITS) - 1)

    def cycle(self, load=None, epoch=0, increment=None):
        following = (self.value + self.increment) & MASK80

        # Load the time and record the step against the counter's own next value
        if load is not None:
            load &= MASK64
            self.step = (load - (following >> FRACTION_BITS)) & MASK64 if self.time_valid else 0
            self.value = load << FRACTION_BITS
            self.epoch = epoch & 1
            self.time_valid = True
        else:
            self.value = following

        # Apply a new increment from the next step on
        if increment is not None:
            self.increment = increment & MASK40
        return self.tod
