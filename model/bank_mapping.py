# Bank mapping of crop rows
#
# The mapping is specified once, in doc/plan.rst (Banks). The model names each
# mapping that the pan sweep has judged; MAPPING is the one the design uses.
# Rows outside the crop need no bank, so only rows 0 to 15 are mapped.

BANKS = 4


def release_1_1(row, level, slot):
    """Release 1.0 and 1.1: (r + n + s) mod 4."""
    return (row + level + slot) % BANKS


def row_group(row, level, slot):
    """(r + 2 (r[2] xor n[0]) + s) mod 4."""
    return (row + 2 * (((row >> 2) & 1) ^ (level & 1)) + slot) % BANKS


def row_group_level(row, level, slot):
    """(r + 2 (r[2] xor n[0]) + n[1] + s) mod 4."""
    return (row + 2 * (((row >> 2) & 1) ^ (level & 1)) + (level >> 1) + slot) % BANKS


def group_skew(row, level, slot):
    """(r - r[3:2] + n + s) mod 4."""
    return (row - (row >> 2) + level + slot) % BANKS


def level_reversed_skew(row, level, slot):
    """(r + r[3:2] + 2 n[0] + n[1] + s) mod 4."""
    return (row + (row >> 2) + 2 * (level & 1) + (level >> 1) + slot) % BANKS


def level_reversed_back_skew(row, level, slot):
    """(r - r[3:2] + 2 n[0] + n[1] + s) mod 4."""
    return (row - (row >> 2) + 2 * (level & 1) + (level >> 1) + slot) % BANKS


MAPPINGS = {
    "release_1_1": release_1_1,
    "row_group": row_group,
    "row_group_level": row_group_level,
    "group_skew": group_skew,
    "level_reversed_skew": level_reversed_skew,
    "level_reversed_back_skew": level_reversed_back_skew,
}

MAPPING = "level_reversed_back_skew"


class Rotation:
    """(r[1:0] + alpha[n] + beta[n] r[3:2] + s) mod 4, a rotation of each group of four rows."""

    def __init__(self, alpha, beta):
        self.alpha = tuple(alpha)
        self.beta = tuple(beta)

    def __call__(self, row, level, slot):
        return (row + self.alpha[level] + self.beta[level] * (row >> 2) + slot) % BANKS

    def __repr__(self):
        return f"alpha {self.alpha} beta {self.beta}"


def bank_of(row, level, slot, mapping=None):
    function = mapping if callable(mapping) else MAPPINGS[mapping or MAPPING]
    return function(row, level, slot)


def conflict_free(rows, mapping=None, slot=0, taps=10, crop_size=16):
    """True when no two levels of a query need one bank for the same row index, read in order."""
    for index in range(taps):
        used = set()
        for level, first in enumerate(rows):
            row = first + index
            if 0 <= row < crop_size:
                bank = bank_of(row, level, slot, mapping)
                if bank in used:
                    return False
                used.add(bank)
    return True
