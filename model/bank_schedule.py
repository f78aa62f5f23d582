#!/usr/bin/env python3
# ==============================================================================
# bank_schedule.py : exhaustive check of the slice's bank scheduler
# ==============================================================================
"""Every sequence of line reads and fill beats against the held fill beat.

Usage: model/bank_schedule.py [--no-page-offset]

Beat b of line l lies in bank (l + b + offset) mod 4. A line read always takes
its bank. The fill writes one beat a cycle at most: the held beat if its bank
is free, else the new beat if its bank is free, else the new beat is held.
The search covers every stall and line choice of the line reads and every gap
and page start of the fill. It fails if a new beat finds both its bank and the
held beat's bank read, or if a beat stays held for more than three cycles.
--no-page-offset starts every page at offset 0, which must fail.
"""

import sys

BANKS = 4
MAX_HELD_CYCLES = 3


def fill_bank(first_line, offset, beat_number):
    line = first_line + beat_number // 4
    return (line + beat_number % 4 + offset) % BANKS


def read_choices(state):
    """Line read moves: (bank read this cycle or None, next read state)."""
    active, start_bank, beat = state
    if not active:
        yield None, (False, 0, 0)
        for bank in range(BANKS):
            yield bank, (True, bank, 1)
        return
    yield None, state
    bank = (start_bank + beat) % BANKS
    if beat < 3:
        yield bank, (True, start_bank, beat + 1)
    else:
        yield bank, (False, 0, 0)
        for next_bank in range(BANKS):
            yield bank, (True, next_bank, 0)


def fill_choices(state, page_offset):
    """Fill moves: (bank of a new beat or None, next fill state).

    A page is 256 beats, so its bank sequence repeats every 16 beats and a
    page may end at any sixteenth beat. The next page's first line is free.
    """
    first_line, offset, beat_number = state
    yield None, state
    bank = fill_bank(first_line, offset, beat_number)
    if beat_number < 15:
        yield bank, (first_line, offset, beat_number + 1)
        return
    yield bank, (first_line, offset, 0)
    next_line = (first_line + 4) % BANKS
    for next_first in range(BANKS):
        next_offset = (next_line + offset - next_first) % BANKS if page_offset else 0
        yield bank, (next_first, next_offset, 0)


def step(held, read_bank, new_bank):
    """Held beat after one cycle, or 'overflow'. held is (bank, cycles) or None."""
    held_free = held is not None and held[0] != read_bank
    if held is not None and new_bank is not None:
        if held_free:
            return (new_bank, 0)
        if new_bank != read_bank:
            return (held[0], held[1] + 1)
        return "overflow"
    if held is not None:
        return None if held_free else (held[0], held[1] + 1)
    if new_bank is not None and new_bank == read_bank:
        return (new_bank, 0)
    return None


def search(page_offset):
    start = [((first, 0, 0), None, (False, 0, 0)) for first in range(BANKS)]
    seen = set(start)
    frontier = list(start)
    longest = 0
    while frontier:
        following = []
        for fill, held, read in frontier:
            for read_bank, read_next in read_choices(read):
                for new_bank, fill_next in fill_choices(fill, page_offset):
                    held_next = step(held, read_bank, new_bank)
                    if held_next == "overflow":
                        return f"overflow: fill {fill}, held {held}, read {read}, read bank {read_bank}", len(seen)
                    if held_next is not None:
                        longest = max(longest, held_next[1] + 1)
                        if held_next[1] + 1 > MAX_HELD_CYCLES:
                            return f"beat held {held_next[1] + 1} cycles: fill {fill}, read {read}", len(seen)
                    state = (fill_next, held_next, read_next)
                    if state not in seen:
                        seen.add(state)
                        following.append(state)
        frontier = following
    return f"no overflow, a beat held at most {longest} cycles", len(seen)


def main():
    page_offset = "--no-page-offset" not in sys.argv[1:]
    result, states = search(page_offset)
    passed = result.startswith("no overflow")
    print(f"bank schedule ({'page offsets' if page_offset else 'no page offsets'}): {result}, {states} states")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
