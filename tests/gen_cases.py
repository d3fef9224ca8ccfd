#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : input streams and beam states for the testbench
# ----------------------------------------------------------------------------

import random
from pathlib import Path

CASES = Path(__file__).resolve().parent / "cases"

RANDOM_ELEMENT_LINES = 1536
FULL_ELEMENT_LINES = 512
EDGE_LINES_PER_TILE = 64
CASCADE_LINES = 1024
STATES_PER_SET = 16


# ----------------------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------------------

def pack_state(weights, delay, phase, gain):
    word = 0
    for element, (w_i, w_q) in enumerate(weights):
        word |= (w_i & 0x3F) << (12 * element)
        word |= (w_q & 0x3F) << (12 * element + 6)
    word |= (delay & 0xFF) << 48
    word |= (phase & 0xF) << 56
    word |= (gain & 0xF) << 60
    return word


def pack_elements(samples_i, samples_q):
    bus_i = 0
    bus_q = 0
    for element in range(16):
        bus_i |= (samples_i[element] & 0xFF) << (8 * element)
        bus_q |= (samples_q[element] & 0xFF) << (8 * element)
    return (bus_q << 128) | bus_i


# ----------------------------------------------------------------------------
# Saturation edge of the tile output
# ----------------------------------------------------------------------------

# Every weight is (-32, 31) at F = 8 and G = 15. A run of ++-- puts 320 S and
# -320 S into Y, so S = 13986 gives O = -32780 and 32780 before saturation,
# just beyond each limit, and S = 13967 gives -32735 and 32735, just inside.
# Elements 0 to 2 set S coarsely and element 3 trims it. Each segment drives
# one channel, with elements 0 to 2 at (a, a) for I or (a, -a) for Q.
EDGE_WEIGHT = (-32, 31)
EDGE_PHASE = 8
EDGE_GAIN = 15
EDGE_STATE = 6
EDGE_SEGMENTS = [
    ("i", (111, 111), (111, 111)),
    ("q", (111, -111), (111, -111)),
    ("i", (111, 111), (104, 117)),
    ("q", (111, -111), (117, -104)),
]
# Values before saturation, beyond and then inside the limits
EDGE_WINDOWS = [((-32832, -32769), (32768, 32831)), ((-32767, -32705), (32704, 32766))]


def edge_elements(segment, sign):
    _, coarse, fine = segment
    return [(sign * coarse[0], sign * coarse[1])] * 3 + [(sign * fine[0], sign * fine[1])]


def edge_outputs(segment):
    weight_i, weight_q = EDGE_WEIGHT
    taps = [-16, 144, 144, -16]                      # set F = 8
    samples = []
    for sign in (1, -1):
        real = sum(e_i * weight_i - e_q * weight_q for e_i, e_q in edge_elements(segment, sign))
        imaginary = sum(e_i * weight_q + e_q * weight_i for e_i, e_q in edge_elements(segment, sign))
        sample = (real + 1) >> 1 if segment[0] == "i" else (imaginary + 1) >> 1
        samples += [sample, sample]
    stream = samples * 3
    outputs = set()
    for m in range(3, len(stream)):
        filtered = sum(taps[k] * stream[m - k] for k in range(4))
        outputs.add((filtered * EDGE_GAIN + 1024) >> 11)
    return outputs


def random_weights(rng):
    return [(rng.randint(-32, 31), rng.randint(-32, 31)) for _ in range(4)]


# ----------------------------------------------------------------------------
# Element stream
# ----------------------------------------------------------------------------

def elements():
    rng = random.Random(0xE1E)
    lines = []
    for _ in range(RANDOM_ELEMENT_LINES):
        samples_i = [rng.randint(-128, 127) for _ in range(16)]
        samples_q = [rng.randint(-128, 127) for _ in range(16)]
        lines.append(pack_elements(samples_i, samples_q))

    # Full-scale blocks of ++-- drive every FIR phase into overshoot
    for line in range(FULL_ELEMENT_LINES):
        positive = (line // 2) % 2 == 0
        value_i, value_q = (-128, 127) if positive else (127, -128)
        lines.append(pack_elements([value_i] * 16, [value_q] * 16))

    # Saturation edge, one tile at a time, the others at zero
    segment_lines = EDGE_LINES_PER_TILE // len(EDGE_SEGMENTS)
    for tile in range(4):
        for line in range(EDGE_LINES_PER_TILE):
            samples_i = [0] * 16
            samples_q = [0] * 16
            sign = 1 if (line // 2) % 2 == 0 else -1
            segment = EDGE_SEGMENTS[line // segment_lines]
            for element, (value_i, value_q) in enumerate(edge_elements(segment, sign)):
                samples_i[4 * tile + element] = value_i
                samples_q[4 * tile + element] = value_q
            lines.append(pack_elements(samples_i, samples_q))
    return [f"{line:064x}" for line in lines]


# ----------------------------------------------------------------------------
# Cascade stream
# ----------------------------------------------------------------------------

def cascade():
    rng = random.Random(0xCA5C)
    extremes = [0x7FFF, 0x8000, 0x7FFE, 0x8001]
    lines = []
    for line in range(CASCADE_LINES):
        if line >= CASCADE_LINES - 64:
            word_i = extremes[line % 4]
            word_q = extremes[(line // 4) % 4]
        else:
            word_i = rng.randint(0, 0xFFFF)
            word_q = rng.randint(0, 0xFFFF)
        if word_i == 0 and word_q == 0:
            word_q = 1
        lines.append(f"{(word_i << 16) | word_q:08x}")
    return lines


# ----------------------------------------------------------------------------
# Beam-state sets, tile t state j at line 16 t + j of each set
# ----------------------------------------------------------------------------

def random_set(rng):
    words = []
    for tile in range(4):
        for state in range(STATES_PER_SET):
            weights = random_weights(rng)
            delay = rng.choice([rng.randint(0, 255), rng.randint(0, 8), rng.randint(247, 255)])
            phase = rng.randint(0, 15)
            gain = rng.randint(1, 15)
            if tile == 0 and state == 0:
                # Impulse probe for the element latency: element 0 alone, unity path
                weights[0] = (31, 0)
                delay, phase, gain = 0, 0, 8
            words.append(pack_state(weights, delay, phase, gain))
    return words


def delay_set(rng):
    delays = [0, 1, 254, 255, 0, 255]
    gains = [15, 8, 1, 15, 0, 15]
    words = []
    for tile in range(4):
        for state in range(STATES_PER_SET):
            slot = state % len(delays)
            phase = (tile * 6 + state) % 16
            if state == 0:
                weights = [(-32, -32)] * 4
            elif state % 2:
                weights = [(31, -32), (-32, 31), (31, 31), (-32, -32)]
            else:
                weights = random_weights(rng)
            if tile == 0 and state == 0:
                weights = [(31, 0)] + [(-32, -32)] * 3
            if state == EDGE_STATE:
                words.append(pack_state([EDGE_WEIGHT] * 4, 0, EDGE_PHASE, EDGE_GAIN))
                continue
            words.append(pack_state(weights, delays[slot], phase, gains[slot]))
    return words


def switch_set(rng):
    delays = [0, 255, 0, 255]
    words = []
    for tile in range(4):
        for state in range(STATES_PER_SET):
            weights = random_weights(rng)
            delay = delays[state % len(delays)]
            phase = rng.randint(0, 15)
            gain = rng.randint(4, 15)
            words.append(pack_state(weights, delay, phase, gain))
    return words


def states():
    rng = random.Random(0x57A7E)
    words = random_set(rng) + delay_set(rng) + switch_set(rng)
    return [f"{word:016x}" for word in words]


def write(name, lines):
    (CASES / name).write_text("\n".join(lines) + "\n")


def main():
    # Every segment must reach both of its windows
    for number, segment in enumerate(EDGE_SEGMENTS):
        for low, high in EDGE_WINDOWS[number // 2]:
            assert any(low <= value <= high for value in edge_outputs(segment))
    CASES.mkdir(parents=True, exist_ok=True)
    write("elements.hex", elements())
    write("cascade.hex", cascade())
    write("states.hex", states())


if __name__ == "__main__":
    main()
