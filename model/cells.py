#!/usr/bin/env python3
import sys

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF
GENERATOR = (1 << 32) | CRC_POLY
WORD_BITS = 128
HISTORY_BITS = 43
HISTORY_MASK = (1 << HISTORY_BITS) - 1
CELL_WORDS = 5

HUNT = "HUNT"
PRESYNC = "PRESYNC"
SYNC = "SYNC"
SYNC_GOOD_CELLS = 6
SYNC_BAD_CELLS = 7


def crc32(data):
    crc = CRC_INIT
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ CRC_POLY) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
    return crc


def build_cell(slot, sequence, send_time, payload, idle=False, spare=0):
    assert 0 <= slot < 128 and len(payload) == 64
    header = bytes([(0x80 if idle else 0) | slot])
    header += sequence.to_bytes(2, "big")
    header += send_time.to_bytes(4, "big")
    header += spare.to_bytes(5, "big")
    body = header + bytes(payload)
    return body + crc32(body).to_bytes(4, "big")


def idle_cell():
    body = bytes([0x80]) + bytes(75)
    return body + crc32(body).to_bytes(4, "big")


def parse_cell(cell):
    return {
        "idle": cell[0] >> 7,
        "slot": cell[0] & 0x7F,
        "sequence": int.from_bytes(cell[1:3], "big"),
        "send_time": int.from_bytes(cell[3:7], "big"),
        "payload": cell[12:76],
        "good": crc32(cell) == 0,
    }


def cell_words(cell):
    return [int.from_bytes(cell[16 * i:16 * i + 16], "big") for i in range(CELL_WORDS)]


def words_bytes(words):
    return b"".join(word.to_bytes(16, "big") for word in words)


# bit 127 is sent first, so bit 42 of the history is the bit sent 43 bits ago
def scramble(words, history=0):
    out = []
    for word in words:
        result = 0
        for j in range(WORD_BITS - 1, -1, -1):
            bit = ((word >> j) & 1) ^ ((history >> (HISTORY_BITS - 1)) & 1)
            history = ((history << 1) | bit) & HISTORY_MASK
            result |= bit << j
        out.append(result)
    return out, history


def descramble(words, previous=0):
    out = []
    for word in words:
        delayed = ((previous & HISTORY_MASK) << (WORD_BITS - HISTORY_BITS)) | (word >> HISTORY_BITS)
        out.append(word ^ delayed)
        previous = word
    return out, previous


def poly_mod(value):
    for bit in range(value.bit_length() - 1, 31, -1):
        if (value >> bit) & 1:
            value ^= GENERATOR << (bit - 32)
    return value


def poly_mul_mod(a, b):
    product = 0
    for bit in range(b.bit_length()):
        if (b >> bit) & 1:
            product ^= a << bit
    return poly_mod(product)


# a good cell's 80 bytes taken as one polynomial leave this remainder
GOOD_REMAINDER = poly_mod(CRC_INIT << (8 * 76))
SHIFT = [poly_mod(1 << (WORD_BITS * k)) for k in range(CELL_WORDS)]


def window_remainder(window):
    # window[0] is the oldest word, its partial remainder is shifted furthest
    total = 0
    for k, word in enumerate(reversed(window)):
        total ^= poly_mul_mod(poly_mod(word), SHIFT[k])
    return total


def window_good(window):
    return window_remainder(window) == GOOD_REMAINDER


def delineate(words, lost=None):
    # returns the state after each word and the written (word, start, end, good)
    state = HUNT
    window = []
    boundary = 0
    good_cells = 0
    bad_cells = 0
    states = []
    written = []
    for n, word in enumerate(words):
        window = (window + [word])[-CELL_WORDS:]
        good = len(window) == CELL_WORDS and window_good(window)
        if lost is not None and lost[n]:
            state = HUNT
            states.append(state)
            continue

        end = state != HUNT and n % CELL_WORDS == boundary
        if state == SYNC:
            start = n % CELL_WORDS == (boundary + 1) % CELL_WORDS
            written.append((word, start, end, good and end))

        if state == HUNT:
            if good:
                state = PRESYNC
                boundary = n % CELL_WORDS
                good_cells = 1
        elif end and state == PRESYNC:
            if not good:
                state = HUNT
            else:
                good_cells += 1
                if good_cells == SYNC_GOOD_CELLS:
                    state = SYNC
                    bad_cells = 0
        elif end and state == SYNC:
            bad_cells = 0 if good else bad_cells + 1
            if bad_cells == SYNC_BAD_CELLS:
                state = HUNT
        states.append(state)
    return states, written


def assemble(written):
    cells = []
    bad = 0
    dropped = 0
    collected = None
    for word, start, end, good in written:
        if start:
            if collected:
                dropped += 1
            collected = [word]
            continue
        if collected is None:
            continue
        collected.append(word)
        if len(collected) == CELL_WORDS:
            if not (end and good):
                bad += 1
            else:
                cell = words_bytes(collected)
                if not cell[0] >> 7:
                    cells.append(cell)
            collected = None
    return cells, bad, dropped


def example_cell():
    return build_cell(5, 0x1234, 0x89ABCDEF, bytes(range(64)))


def crc_vectors():
    print(f"crc 123456789        0x{crc32(b'123456789'):08X}")
    print(f"crc 76 zero bytes    0x{crc32(bytes(76)):08X}")
    print(f"crc idle cell        0x{crc32(idle_cell()[:76]):08X}")
    print(f"good remainder       0x{GOOD_REMAINDER:08X}")
    print("data cell slot 5 sequence 0x1234 send time 0x89ABCDEF payload bytes 0 to 63")
    for index, word in enumerate(cell_words(example_cell())):
        print(f"word {index}  {word:032X}")


def bench_vectors():
    print("// python3 model/cells.py bench_vectors > tests/cases/link_cells.hex")
    print("// crc of 123456789, of 76 zero bytes, of an idle cell, then one data cell as")
    print("// five plain words and the same words scrambled from a zero history")
    print(f"{crc32(b'123456789'):032X}")
    print(f"{crc32(bytes(76)):032X}")
    print(f"{crc32(idle_cell()[:76]):032X}")
    plain = cell_words(example_cell())
    scrambled, _ = scramble(plain)
    for word in plain + scrambled:
        print(f"{word:032X}")


if __name__ == "__main__":
    commands = {"crc_vectors": crc_vectors, "bench_vectors": bench_vectors}
    if len(sys.argv) != 2 or sys.argv[1] not in commands:
        sys.exit("usage: cells.py crc_vectors | bench_vectors")
    commands[sys.argv[1]]()
