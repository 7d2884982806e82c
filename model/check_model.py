#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py
# Self-check of the reference model
# ----------------------------------------------------------------------------
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fdec_model as model

failures = []


def check(condition, name):
    print("%-48s %s" % (name, "ok" if condition else "FAIL"))
    if not condition:
        failures.append(name)


def sent_words(stream):
    words = []
    for packet in stream.packets:
        if packet.kind == "data":
            words.extend(packet.words)
    return words


def received(decoder):
    return [word.data for word in decoder.data if not word.error]


# ----------------------------------------------------------------------------
# CRC and scrambler
# ----------------------------------------------------------------------------

rng = random.Random(11)

check(model.crc32(b"123456789") == 0xCBF43926, "CRC-32 of 123456789")

value = rng.getrandbits(model.FRAME_BITS)
check(model.descramble(model.scramble(value)) == value, "scrambler round trip")
check(model.scramble(1) & ((1 << 60) - 1) == 1 | (1 << 39) | (1 << 58), "scrambler taps")

# ----------------------------------------------------------------------------
# Extended Hamming code
# ----------------------------------------------------------------------------

data_positions = [position for position in range(model.CODE_BITS) if position not in model.PARITY_POSITIONS]
round_trip = True
single = True
double = True
for _ in range(100):
    data = 0
    for position in data_positions:
        data |= rng.getrandbits(1) << position
    word = model.hamming_encode(data)
    reliable = [15] * model.CODE_BITS
    round_trip &= model.syndrome(word) == 0 and model.parity(word) == 0
    round_trip &= all(word >> position & 1 == data >> position & 1 for position in data_positions)

    for position in range(model.CODE_BITS):
        output, corrected, detected = model.chase_decode(word ^ (1 << position), reliable)
        single &= output == word and corrected and not detected

    first, second = rng.sample(range(model.CODE_BITS), 2)
    _, _, detected = model.chase_decode(word ^ (1 << first) ^ (1 << second), reliable)
    double &= detected

check(round_trip, "Hamming encode gives syndrome and parity 0")
check(single, "every single error corrected")
check(double, "double errors detected")

# Fixed winner among two patterns of equal metric
reliability = [15] * model.CODE_BITS
reliability[3] = 0
reliability[5] = 0
output, _, _ = model.chase_decode((1 << 10) | (1 << 20), reliability)
check(output == (1 << 10) | (1 << 20) | (1 << 3) | (1 << 29), "Chase tie goes to the lower pattern")
check(model.hamming_encode(1 << 3) == 0xF, "Hamming parity positions")

# ----------------------------------------------------------------------------
# Slicer and line layout
# ----------------------------------------------------------------------------

# Position p = sample + 480, with LLRs and folds worked out by hand
sliced = {0: (15, 15, 0), 40: (-4, 15, 2), 100: (2, -2, 6), 200: (-12, -12, 12), 960: (-15, -15, 60)}
check(all(model.slice_sample((position - 480) & 0x3FF) == values for position, values in sliced.items()),
      "slicer LLRs and fold")
check([model.upper_bits(fold, low) for fold, low in ((8, 0), (7, 0), (12, 1), (56, 0), (59, 3))] == [1, 0, 1, 0, 3],
      "re-slicer upper bits")
check(model.slice_sample((480 - 40) & 0x3FF, inverted=True) == sliced[40], "slicer inversion")
check(model.sample_of(0) == 544 and model.sample_of(15) == 480 and model.sample_of(8, inverted=True) == 992,
      "PAM-16 amplitudes")
check((model.frame_bit(0, 0, 3, 0), model.frame_bit(1, 0, 0, 2), model.frame_bit(0, 0, 8, 2),
       model.frame_bit(0, 1, 0, 2), model.frame_bit(3, 15, 63, 3)) == (6, 24, 96, 968, 15487),
      "distribution over lanes")

packet = model.Packet(model.TYPE_AUDIO, 0x10, 0x1234, b"")
header = 0x1 | (0x10 << 8) | (0x1234 << 32)
crc = model.crc32(header.to_bytes(16, "little") + bytes(12))
check(packet.words == [header, crc << 96], "packet layout")

# ----------------------------------------------------------------------------
# Transmitter and decoder
# ----------------------------------------------------------------------------

stream = model.Stream()
stream.fill_to_frame(1)
while stream.position < 6 * model.STREAM_WORDS:
    length = rng.choice((0, 12, 100, 700, 2028, rng.randint(0, 2028)))
    ptype = rng.choice((model.TYPE_VIDEO, model.TYPE_AUDIO, model.TYPE_ETHERNET, 7))
    stream.data(ptype, 0x10, rng.randbytes(length))
frames = stream.frames(9)
symbols = [model.encode_frame(words) for words in frames]

clean = model.Line(frames, skew=(2, 0, 16, 7))
start = clean.block_start(0, 2)
field = clean.rx[start + 9] >> 48 & 0xFFFFFF
check(clean.rx[start] >> 68 & 1 == 1 and field >> 20 == 0
      and field & 0x3FF == model.sample_of(symbols[0][2][2][1])
      and field >> 10 & 0x3FF == model.sample_of(symbols[0][2][3][1]), "interleaver and block start")
decoder = model.Decoder().run(clean.rx)
check(received(decoder) == sent_words(stream) and len(decoder.data) == len(sent_words(stream)), "clean line decoded")
check(all(decoder.frames[number] == words for number, words in enumerate(frames)), "clean frames recovered")

noise = {}
for block in (2, 3, 4):
    for lane, deltas in model.noisy_block(symbols[block], rng, 2, 5, 3).items():
        noise[(block, lane)] = deltas
noisy = model.Line(frames, noise=noise)
decoder = model.Decoder().run(noisy.rx)
check(received(decoder) == sent_words(stream) and len(decoder.data) == len(sent_words(stream)), "noisy line decoded with Chase")
hard = model.Decoder(control=0).run(noisy.rx)
check(received(hard) != sent_words(stream), "noisy line fails on hard decisions")
plain = model.Decoder(patterns=1).run(noisy.rx)
check(received(plain) != sent_words(stream), "noisy line fails on extended Hamming alone")

# ----------------------------------------------------------------------------
# Framer
# ----------------------------------------------------------------------------

def framed(syncs):
    decoder = model.Decoder()
    for number, words in enumerate(stream.frames(9, syncs)):
        decoder.frame(number, words)
    return decoder


bad_sync = model.SYNC_PATTERN ^ 0x10000
later = []
for packet, start in zip(stream.packets, stream.starts):
    if packet.kind == "data" and start >= 2 * model.STREAM_WORDS:
        later.extend(packet.words)
check(received(framed({0: bad_sync})) == later, "lock after two good frames")
check(framed({3: bad_sync, 4: bad_sync}).counters[model.REG_LOCK_LOSSES] == 0, "lock kept over two bad frames")
check(framed({3: bad_sync, 4: bad_sync, 5: bad_sync}).counters[model.REG_LOCK_LOSSES] == 1, "lock lost after three bad frames")

# ----------------------------------------------------------------------------
# Codeword events
# ----------------------------------------------------------------------------

values = symbols[1][0][5]
wanted = {1: (True, False), 2: (True, True), 3: (True, False)}
events_ok = True
for errors, flags in wanted.items():
    positions = rng.sample(range(model.CODE_BITS), errors)
    samples = [model.sample_of(value, model.hard_error_delta(value, 0) if position in positions else 0)
               for position, value in enumerate(values)]
    _, events = model.decode_codeword_pair(samples)
    events_ok &= events[0][:2] == flags and events[1][:2] == (False, False)
check(events_ok, "events for one, two and three errors")

if failures:
    print("check_model: %d of the checks failed" % len(failures))
    sys.exit(1)
print("check_model: all checks passed")
