#!/usr/bin/env python3
import random
import sys

import cells

failures = []


def check(condition, name):
    if not condition:
        failures.append(name)
        print(f"FAIL {name}")


def random_cell(generator, index):
    if generator.random() < 0.063:
        return cells.idle_cell()
    payload = bytes(generator.getrandbits(8) for _ in range(64))
    return cells.build_cell(index % 128, index, generator.getrandbits(32), payload)


def stream(generator, count):
    sent = [random_cell(generator, index) for index in range(count)]
    words = [word for cell in sent for word in cells.cell_words(cell)]
    return sent, words


def data_cells(sent):
    return [cell for cell in sent if not cell[0] >> 7]


generator = random.Random(7)

# crc
check(cells.crc32(b"123456789") == 0x0376E6E7, "crc check value")
cell = cells.example_cell()
check(cells.crc32(cell) == 0, "good cell leaves zero")
check(cells.crc32(bytes(80)) != 0, "zero window is bad")
check(cells.parse_cell(cell)["sequence"] == 0x1234, "header sequence")
check(cells.parse_cell(cell)["send_time"] == 0x89ABCDEF, "header send time")
check(cells.cell_words(cell)[0] >> 120 == 5, "slot byte in bits 127 to 120")
check(cells.parse_cell(cells.idle_cell())["idle"] == 1, "idle flag")

# windowed remainder against the plain crc
for trial in range(20):
    window = [generator.getrandbits(128) for _ in range(5)]
    plain = cells.crc32(cells.words_bytes(window)) == 0
    check(cells.window_good(window) == plain, f"window remainder {trial}")
check(cells.window_good(cells.cell_words(cell)), "good window")
damaged = cells.cell_words(cell)
damaged[2] ^= 1 << 77
check(not cells.window_good(damaged), "damaged window")

# scrambler
plain = [generator.getrandbits(128) for _ in range(50)]
scrambled, _ = cells.scramble(plain, history=generator.getrandbits(43))
recovered, _ = cells.descramble(scrambled, previous=generator.getrandbits(128))
check(recovered[1:] == plain[1:], "descrambler correct from the second word")
check(recovered[0] != plain[0], "first word needs history")
serial = []
for word in plain[:2]:
    for j in range(127, -1, -1):
        earlier = serial[-43] if len(serial) >= 43 else 0
        serial.append(((word >> j) & 1) ^ earlier)
rebuilt = [sum(bit << (127 - j) for j, bit in enumerate(serial[128 * i:128 * i + 128])) for i in range(2)]
check(rebuilt == cells.scramble(plain[:2])[0], "scrambler against serial form")
errored = list(scrambled)
errored[20] ^= 1 << 10
recovered, _ = cells.descramble(errored)
difference = [a ^ b for a, b in zip(recovered, plain)]
check(difference[20] == 1 << 10 and difference[21] == 1 << 95, "one error gives two, 43 bits apart")

# delineation
sent, words = stream(generator, 60)
states, written = cells.delineate(words)
check(states[5 * 6 - 2] == cells.PRESYNC, "presync before the sixth cell")
check(states[5 * 6 - 1] == cells.SYNC, "sync at the end of the sixth cell")
out, bad, dropped = cells.assemble(written)
check(out == data_cells(sent[6:]), "cells after the sixth pass")
check((bad, dropped) == (0, 0), "no events in clean traffic")

# offset start and a word slip
sent, words = stream(generator, 80)
states, written = cells.delineate(words[3:])
check(cells.assemble(written)[0] == data_cells(sent[7:]), "sync from an offset start")
slipped = words[:200] + words[201:]
states, written = cells.delineate(slipped)
out, bad, dropped = cells.assemble(written)
check(states[199 + 5 * 7] == cells.HUNT, "seven bad cells after a slip")
check(states[-1] == cells.SYNC, "resync after a slip")
check((bad, dropped) == (7, 0), "slip counts seven bad cells")
check(all(cell in sent for cell in out), "no corrupted cell after a slip")

# six bad cells keep sync, seven lose it
sent, words = stream(generator, 60)
for burst in (6, 7):
    damaged = list(words)
    for index in range(20, 20 + burst):
        damaged[5 * index + 2] ^= 1
    states, written = cells.delineate(damaged)
    out, bad, dropped = cells.assemble(written)
    check(bad == burst, f"burst of {burst} counts its bad cells")
    lost = states[5 * (20 + burst) - 1] == cells.HUNT
    check(lost == (burst == 7), f"burst of {burst} sync")

# lane loss
sent, words = stream(generator, 60)
lost = [102 <= n < 106 for n in range(len(words))]
states, written = cells.delineate(words, lost)
out, bad, dropped = cells.assemble(written)
check(states[103] == cells.HUNT and states[-1] == cells.SYNC, "lane loss and recovery")
check(bad == 0 and dropped == 1, "lane loss drops the cut cell only")
check(all(cell in sent for cell in out), "no corrupted cell after lane loss")

if failures:
    print(f"{len(failures)} checks failed")
    sys.exit(1)
print("all checks passed")
