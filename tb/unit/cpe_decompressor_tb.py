#!/usr/bin/env python3
"""Unit test of cpe_decompressor: writes page vectors, runs the testbench and reads its verdict."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "decompressor")
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))

from cpe_model import compress as compressor  # noqa: E402
from cpe_model import pages as page_kinds  # noqa: E402
from cpe_model import segment as reference  # noqa: E402
SOURCES = [
    "rtl/cpe_decompressor.v",
    "rtl/cpe_dz_input.v",
    "rtl/cpe_dz_token.v",
    "rtl/cpe_dz_window.v",
    "rtl/cpe_dz_sender.v",
    "rtl/cpe_regfile_64x64.v",
    "rtl/macros/fakeregfile_64x64.v",
    "tb/unit/cpe_decompressor_tb.v",
]

OK, READ_ERROR, CORRUPT = 0, 5, 7


# segment format

def literal_tokens(data):
    out = bytearray()
    for start in range(0, len(data), 128):
        chunk = data[start:start + 128]
        out.append(len(chunk) - 1)
        out += chunk
    return out


def match_token(length, distance):
    assert 4 <= length <= 35 and 1 <= distance <= 1023
    return bytes([0x80 | ((length - 4) << 2) | (distance >> 8), distance & 0xFF])


def compress(segment, depth=16):
    """Greedy matcher; any valid token stream will do for the decompressor."""
    tokens = bytearray()
    pending = bytearray()
    chains = {}
    position = 0
    while position < 1024:
        best_length, best_distance = 0, 0
        key = bytes(segment[position:position + 4])
        if len(key) == 4:
            for candidate in reversed(chains.get(key, [])[-depth:]):
                distance = position - candidate
                if distance > 1023:
                    break
                length = 0
                while (length < 35 and position + length < 1024
                       and segment[candidate + length] == segment[position + length]):
                    length += 1
                if length > best_length:
                    best_length, best_distance = length, distance
        if best_length >= 4:
            tokens += literal_tokens(pending)
            pending = bytearray()
            tokens += match_token(best_length, best_distance)
            step = best_length
        else:
            pending.append(segment[position])
            step = 1
        for index in range(position, position + step):
            chains.setdefault(bytes(segment[index:index + 4]), []).append(index)
        position += step
    tokens += literal_tokens(pending)
    return bytes(tokens)


def decode(stored, length, raw, error_words=()):
    """Decodes one segment step by step as the token decoder does.

    Returns the window bytes, the position at which decoding stopped and the stop status (None when
    the segment decoded to exactly 1,024 bytes).
    """
    stored = bytes(stored) + bytes(8)
    out = bytearray(1024)
    errors = set(error_words)

    def failed(start, end):
        return any(word in errors for word in range(start // 8, (end - 1) // 8 + 1))

    def take(position, offset, count):
        """The check of one step that reads stored bytes: None when it may go on."""
        if offset + count > length:
            return CORRUPT
        if failed(offset, offset + count):
            return READ_ERROR
        return None

    if 0 in errors:
        return out, 0, READ_ERROR
    position, offset = 0, 0
    if raw:
        while True:
            if position == 1024:
                return out, position, None if offset == length else CORRUPT
            stop = take(position, offset, 4)
            if stop is not None:
                return out, position, stop
            out[position:position + 4] = stored[offset:offset + 4]
            position += 4
            offset += 4
    while True:
        if position == 1024 or offset == length:
            return out, position, None if position == 1024 and offset == length else CORRUPT
        if failed(offset, offset + 1):
            return out, position, READ_ERROR
        header = stored[offset]
        if header < 0x80:
            run = header + 1
            count = min(run, 4)
            stop = take(position, offset, 1 + count)
            if stop is None and position + run > 1024:
                stop = CORRUPT
            if stop is not None:
                return out, position, stop
            out[position:position + count] = stored[offset + 1:offset + 1 + count]
            position += count
            offset += 1 + count
            run -= count
            while run:
                count = min(run, 4)
                stop = take(position, offset, count)
                if stop is not None:
                    return out, position, stop
                out[position:position + count] = stored[offset:offset + count]
                position += count
                offset += count
                run -= count
        else:
            stop = take(position, offset, 2)
            if stop is not None:
                return out, position, stop
            match_length = ((header >> 2) & 31) + 4
            distance = ((header & 3) << 8) | stored[offset + 1]
            if position + match_length > 1024 or distance == 0 or distance > position:
                return out, position, CORRUPT
            for index in range(match_length):
                out[position + index] = out[position + index - distance]
            position += match_length
            offset += 2


def response_order(fault_line):
    segment, line = fault_line // 16, fault_line % 16
    lines = [fault_line] + [16 * segment + other for other in range(16) if other != line]
    for other in range(4):
        if other != segment:
            lines += [16 * other + index for index in range(16)]
    return lines


class Segment:
    def __init__(self, stored, length, raw, error_words=()):
        self.stored = bytes(stored)
        self.length = length
        self.raw = raw
        self.error_words = tuple(error_words)


def store(data):
    tokens = compress(data)
    if len(tokens) > 960:
        return Segment(data, 1024, True)
    return Segment(tokens, len(tokens), False)


class Page:
    def __init__(self, fault_line, segments, note):
        self.fault_line = fault_line
        self.segments = segments
        self.note = note

    def delivery(self):
        first = self.fault_line // 16
        return [first] + [index for index in range(4) if index != first]

    def expected(self):
        decoded = {}
        stop_at, stop_position, status = None, 0, OK
        for order, index in enumerate(self.delivery()):
            segment = self.segments[index]
            out, position, stop = decode(segment.stored, segment.length, segment.raw, segment.error_words)
            decoded[index] = out
            if stop is not None:
                stop_at, stop_position, status = index, position, stop
                break
        flits = []
        zero = False
        for line in response_order(self.fault_line):
            index = line // 16
            if not zero and (index not in decoded or (index == stop_at and 64 * (line % 16) + 64 > stop_position)):
                zero = True
            data = bytes(64) if zero else bytes(decoded[index][64 * (line % 16):64 * (line % 16) + 64])
            flits += [data[k] | (data[k + 1] << 8) for k in range(0, 64, 2)]
        return flits, status

    def words(self):
        out = []
        for index in self.delivery():
            segment = self.segments[index]
            count = (segment.length + 7) // 8
            stored = segment.stored + bytes(8 * count - len(segment.stored))
            for word in range(count):
                value = int.from_bytes(stored[8 * word:8 * word + 8], "little")
                first = 1 if word == 0 else 0
                last = 1 if word == count - 1 else 0
                error = 1 if word in segment.error_words else 0
                length = segment.length if first else 0
                raw = segment.raw if first else 0
                flags = (error << 14) | (raw << 13) | (last << 12) | (first << 11) | length
                out.append((flags << 64) | value)
        return out


# page contents

def text_segment(rng):
    words = [b"page", b"fault", b"segment", b"line", b"window", b"the ", b"of ", b"token",
             b"match", b"\x00\x00\x00\x00", b"0123456789", b"quartzsite", b"  "]
    out = bytearray()
    while len(out) < 1024:
        out += rng.choice(words)
        if rng.random() < 0.2:
            out.append(rng.randrange(256))
    return bytearray(out[:1024])


def random_segment(rng):
    return bytearray(rng.randrange(256) for _ in range(1024))


def period_segment(rng, period):
    pattern = bytes(rng.randrange(256) for _ in range(period))
    out = bytearray()
    while len(out) < 1024:
        out += pattern
        if rng.random() < 0.05:
            out.append(rng.randrange(256))
    return bytearray(out[:1024])


def mixed_segment(rng):
    out = bytearray()
    while len(out) < 1024:
        kind = rng.randrange(4)
        if kind == 0:
            out += bytes(rng.randrange(256) for _ in range(rng.randrange(1, 200)))
        elif kind == 1 and len(out) > 40:
            start = rng.randrange(max(0, len(out) - 1023), len(out) - 4)
            for _ in range(rng.randrange(4, 120)):
                out.append(out[start])
                start += 1
        elif kind == 2:
            out += bytes([rng.randrange(256)]) * rng.randrange(1, 90)
        else:
            out += period_segment(rng, rng.randrange(1, 24))[:rng.randrange(8, 100)]
    return bytearray(out[:1024])


def far_segment(rng):
    # a block repeated near the far end of the window
    block = bytes(rng.randrange(256) for _ in range(60))
    out = bytearray(block) + bytearray(rng.randrange(256) for _ in range(1023 - 60 + 1 - 60))
    out += block
    out += bytes(1024 - len(out))
    return out[:1024]


CONTENT = [text_segment, random_segment, mixed_segment, far_segment,
           lambda rng: period_segment(rng, 1), lambda rng: period_segment(rng, 2),
           lambda rng: period_segment(rng, 3), lambda rng: period_segment(rng, 16),
           lambda rng: period_segment(rng, 17), lambda rng: bytearray(1024)]


def content_page(rng, fault_line, note):
    return Page(fault_line, [store(rng.choice(CONTENT)(rng)) for _ in range(4)], note)


def tokens_segment(parts):
    """Builds a stored segment from (kind, value) parts: ("lit", bytes) or ("match", (length, distance))."""
    tokens = bytearray()
    for kind, value in parts:
        if kind == "lit":
            tokens += literal_tokens(value)
        else:
            tokens += match_token(*value)
    return Segment(tokens, len(tokens), False)


def covering(rng, prefix_parts, prefix_length, end=1024):
    """Pads a token list with literal and match tokens to exactly `end` bytes."""
    parts = list(prefix_parts)
    position = prefix_length
    while position < end:
        room = end - position
        if room >= 8 and position >= 1 and rng.random() < 0.6:
            length = rng.randrange(4, min(35, room - 4 if room > 8 else room) + 1)
            distance = rng.randrange(1, min(position, 1023) + 1)
            parts.append(("match", (length, distance)))
            position += length
        else:
            count = rng.randrange(1, min(128, room) + 1)
            parts.append(("lit", bytes(rng.randrange(256) for _ in range(count))))
            position += count
    return parts


def distance_segment(rng, distances):
    parts, position = [], 0
    for distance in distances:
        if position < distance:
            fill = bytes(rng.randrange(256) for _ in range(distance - position))
            parts.append(("lit", fill))
            position += len(fill)
        for length in (4, 5, 7, 35):
            if position + length <= 1024:
                parts.append(("match", (length, distance)))
                position += length
        if position < 1020:
            gap = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 5)))
            parts.append(("lit", gap))
            position += len(gap)
    return tokens_segment(covering(rng, parts, position))


# test sets

def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def set_cases(candidates):
    """The pages of tests/cases with their stored segments, the faulting line cycling through first,
    middle and last lines of each segment."""
    def make(rng):
        page_words = read_hex("pages.hex")
        descriptors = read_hex("segments_c%d.hex" % candidates)
        stored_words = read_hex("stored_c%d.hex" % candidates)
        pages = []
        for index in range(len(page_words) // 512):
            data = b"".join(word.to_bytes(8, "little") for word in page_words[512 * index:512 * index + 512])
            segments = []
            for number in range(4):
                descriptor = descriptors[4 * index + number]
                length, raw = descriptor & 0x7FF, (descriptor >> 27) & 1
                first, count = (descriptor >> 32) & 0xFFFF, descriptor >> 48
                stored = b"".join(word.to_bytes(8, "little") for word in stored_words[first:first + count])
                segment = Segment(stored[:length], length, bool(raw))
                tokens = (descriptor >> 11) & 0x7FF
                if reference.decode(stored, length, tokens, raw) != data[1024 * number:1024 * number + 1024]:
                    raise SystemExit("tests/cases page %d segment %d does not decode to its page" % (index, number))
                segments.append(segment)
            line = 16 * (index % 4) + (0, 7, 15)[(index // 4) % 3]
            pages.append(Page(line, segments, "tests/cases page %d" % index))
        return pages
    return make


def set_classes(rng):
    pages = []
    for segment in range(4):
        for line in (0, 7, 15):
            pages.append(content_page(rng, 16 * segment + line, "class %d/%d" % (segment, line)))
    return pages


def set_special(rng):
    pages = []
    near = [1, 2, 3, 4, 5, 8, 13, 14, 15, 16, 17, 18, 19, 20, 21]
    far = [31, 64, 100, 255, 256, 511, 512, 1000, 1020]
    pages.append(Page(5, [distance_segment(rng, near), distance_segment(rng, far),
                          distance_segment(rng, near[::-1]), distance_segment(rng, far[::-1])], "distances"))
    long_literals = tokens_segment(covering(rng, [("lit", bytes(rng.randrange(256) for _ in range(700)))], 700))
    maximum = tokens_segment([("lit", b"\x55")] + [("match", (35, 1))] * 29 + [("match", (8, 1))])
    pages.append(Page(63, [long_literals, maximum, store(random_segment(rng)), store(bytearray(1024))], "long runs"))
    pages.append(Page(32, [store(random_segment(rng)) for _ in range(4)], "raw"))
    for index in range(5):
        pages.append(Page(rng.randrange(64), [tokens_segment(covering(rng, [], 0)) for _ in range(4)],
                          "random tokens %d" % index))
    return pages


def corrupt_variants(rng):
    base = [("lit", bytes(rng.randrange(256) for _ in range(10)))]
    segments = []
    # match reaching before the segment start
    segments.append(("before start", tokens_segment(covering(rng, base + [("match", (6, 11))], 16))))
    # tokens short of 1,024 bytes
    short = tokens_segment(covering(rng, base, 10))
    segments.append(("short", Segment(short.stored[:-2], short.length - 2, False)))
    # an extra token after 1,024 bytes
    full = tokens_segment(covering(rng, base, 10))
    extra = full.stored + bytes([0x00, 0x41])
    segments.append(("extra", Segment(extra, len(extra), False)))
    # literal run past the stored length
    cut = full.stored + bytes([0x10, 1, 2, 3])
    segments.append(("run past length", Segment(cut, len(cut), False)))
    # match past the segment end: the last tokens cover 1,024 bytes, then the last match grows
    parts = covering(rng, base, 10, 1000) + [("match", (28, 300))]
    segments.append(("match past end", tokens_segment(parts)))
    # literal run past the segment end, all of its bytes stored
    parts = covering(rng, base, 10, 1020) + [("lit", bytes(rng.randrange(256) for _ in range(10)))]
    segments.append(("literal past end", tokens_segment(parts)))
    # raw with a short length
    segments.append(("raw length", Segment(bytes(rng.randrange(256) for _ in range(1000)), 1000, True)))
    # distance zero
    zero = tokens_segment(covering(rng, base + [("match", (4, 1))], 14))
    stored = bytearray(zero.stored)
    stored[11] = 0x80
    stored[12] = 0x00
    segments.append(("distance zero", Segment(stored, len(stored), False)))
    return segments


def set_stops(rng):
    pages = []
    variants = corrupt_variants(rng)
    for index, (note, bad) in enumerate(variants):
        segments = [store(CONTENT[(index + k) % len(CONTENT)](rng)) for k in range(4)]
        fault = rng.randrange(64)
        order = [fault // 16] + [k for k in range(4) if k != fault // 16]
        segments[order[index % 4]] = bad
        pages.append(Page(fault, segments, "corrupt: " + note))
        pages.append(content_page(rng, rng.randrange(64), "after corrupt"))
    # read errors: middle of the faulting segment, a later segment, a first word, a last word
    for note, order_index, where in (("middle", 0, "middle"), ("third segment", 2, "middle"),
                                     ("first word", 1, "first"), ("last word", 3, "last")):
        fault = rng.randrange(64)
        segments = [store(text_segment(rng)) for _ in range(4)]
        order = [fault // 16] + [k for k in range(4) if k != fault // 16]
        target = segments[order[order_index]]
        count = (target.length + 7) // 8
        word = {"middle": count // 2, "first": 0, "last": count - 1}[where]
        segments[order[order_index]] = Segment(target.stored, target.length, target.raw, [word])
        pages.append(Page(fault, segments, "read error: " + note))
        pages.append(content_page(rng, rng.randrange(64), "after error"))
    # A read error in the word that a literal step reaches into: the step that would finish line 0
    # reads stored bytes 61 to 64 and so needs word 8.
    run = [("lit", bytes(rng.randrange(256) for _ in range(128)))]
    segments = [tokens_segment(covering(rng, run, 128)) for _ in range(4)]
    segments[0] = Segment(segments[0].stored, segments[0].length, False, [8])
    pages.append(Page(0, segments, "read error: word reached by a step"))
    # a raw segment with a read error
    segments = [store(random_segment(rng)) for _ in range(4)]
    segments[1] = Segment(segments[1].stored, 1024, True, [40])
    pages.append(Page(20, segments, "read error: raw"))
    return pages


def set_mix(candidates, seed):
    """Pages of the model's mix as the compressor stores them, one faulting line after another."""
    def make(rng):
        pages = []
        for index, (kind, data) in enumerate(page_kinds.page_mix(64, seed)):
            segments = [Segment(stored, length, raw)
                        for stored, length, tokens, raw, size in compressor.compress_page(data, candidates)]
            pages.append(Page(index, segments, "%s page of the mix" % kind))
        return pages
    return make


RUNS = [
    # name, page set, seed, ready percent, gap percent, start delay, start mode
    # (0 when ready, 1 one page at a time, 2 with the previous page's last flit), and whether every
    # page must leave one flit per cycle once its first flit has left
    ("cases_c1", set_cases(1), 1, 100, 0, 0, 0, True),
    ("cases_c2", set_cases(2), 2, 60, 25, 0, 0, False),
    ("cases_c2_serial", set_cases(2), 3, 100, 0, 0, 1, True),
    ("cases_c2_late", set_cases(2), 4, 100, 0, 0, 2, True),
    ("classes_full", set_classes, 11, 100, 0, 0, 0, True),
    ("classes_pressure", set_classes, 12, 55, 30, 0, 0, False),
    ("classes_slow", set_classes, 13, 15, 60, 3, 0, False),
    ("classes_serial", set_classes, 14, 100, 0, 0, 1, True),
    ("special_full", set_special, 21, 100, 0, 0, 0, True),
    ("special_pressure", set_special, 22, 40, 20, 0, 0, False),
    ("stops_full", set_stops, 31, 100, 0, 0, 0, True),
    ("stops_pressure", set_stops, 32, 50, 40, 5, 0, False),
    ("stops_late", set_stops, 33, 100, 0, 0, 2, True),
    ("mix_c2_serial", set_mix(2, 20261220), 41, 100, 0, 0, 1, True),
    ("mix_c2_full", set_mix(2, 20261220), 42, 100, 0, 0, 0, True),
    ("mix_c1_late", set_mix(1, 7), 43, 100, 0, 0, 2, True),
    ("mix_c1_serial", set_mix(1, 8), 44, 100, 0, 0, 1, True),
]


def write_run(directory, pages):
    os.makedirs(directory, exist_ok=True)
    words, page_lines, flits = [], [], []
    for page in pages:
        words += page.words()
        expected, status = page.expected()
        flits += expected
        page_lines.append((status << 8) | page.fault_line)
    with open(os.path.join(directory, "counts.txt"), "w") as handle:
        handle.write("%d %d\n" % (len(pages), len(words)))
    with open(os.path.join(directory, "dz.hex"), "w") as handle:
        handle.writelines("%020x\n" % word for word in words)
    with open(os.path.join(directory, "pages.hex"), "w") as handle:
        handle.writelines("%03x\n" % line for line in page_lines)
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        handle.writelines("%04x\n" % flit for flit in flits)
    with open(os.path.join(directory, "pages.txt"), "w") as handle:
        for index, page in enumerate(pages):
            handle.write("%d line %d status %d %s\n" % (index, page.fault_line, page_lines[index] >> 8, page.note))


def self_check():
    """This decoder agrees with the reference model on every segment that the bench stores."""
    rng = random.Random(5)
    for make in CONTENT:
        data = make(rng)
        segment = store(data)
        out, position, stop = decode(segment.stored, segment.length, segment.raw)
        if stop is not None or out != data or reference.decode(segment.stored, segment.length, 0, segment.raw) != data:
            raise SystemExit("stored segment does not decode: %s" % make)
    for note, bad in corrupt_variants(random.Random(7)):
        if decode(bad.stored, bad.length, bad.raw)[2] != CORRUPT:
            raise SystemExit("corrupt case decodes: " + note)
        try:
            reference.decode(bad.stored, bad.length, 0, bad.raw)
        except reference.CorruptSegment:
            continue
        raise SystemExit("the reference model decodes the corrupt case: " + note)


def build(simulator, folder, sources):
    os.makedirs(folder, exist_ok=True)
    binary = os.path.join(folder, simulator)
    if simulator == "iverilog":
        command = ["iverilog", "-g2012", "-o", binary + ".vvp", "-s", "cpe_decompressor_tb"] + sources
    else:
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "cpe_decompressor_tb", "-j", "2", "--Mdir", binary] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


def run(simulator, folder, directory, seed, ready, gap, delay, mode, stream):
    arguments = ["+dir=" + directory, "+seed=%d" % seed, "+ready=%d" % ready, "+gap=%d" % gap,
                 "+start_delay=%d" % delay, "+serial=%d" % (mode == 1), "+late_start=%d" % (mode == 2),
                 "+stream=%d" % stream]
    if simulator == "iverilog":
        command = ["vvp", "-n", os.path.join(folder, "iverilog.vvp")] + arguments
    else:
        command = [os.path.join(folder, "verilator", "Vcpe_decompressor_tb")] + arguments
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    with open(os.path.join(folder, os.path.basename(directory) + "." + simulator + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    return result.returncode == 0 and "PASS" in lines, lines


# Each mutant is a small fault in one RTL file that the bench must catch.
MUTANTS = [
    ("cpe_dz_window.v", "(op_distance <= 10'd16)", "(op_distance <= 10'd8)", "bypass for distances up to 8 only"),
    ("cpe_dz_window.v", "(a_distance3 ? 2'd3 : 2'd0)", "(a_distance3 ? 2'd2 : 2'd0)", "distance 3 repeated as 2"),
    ("cpe_dz_window.v", "r_read_even <= a_source[9:4] + {5'd0, a_source[3]};", "r_read_even <= a_source[9:4];",
     "even read word not advanced past a pair"),
    ("cpe_dz_window.v", ">= 7'd64;", ">= 7'd63;", "line marked full one byte early"),
    ("cpe_dz_window.v", "out_pair[{3'd4 - {1'b0, b_rotate}, 3'b000} +: 32]", "out_pair[{3'd4 + {1'b0, b_rotate}, 3'b000} +: 32]",
     "lane rotation reversed"),
    ("cpe_dz_token.v", "(match_distance == 10'd0) || ({1'b0, match_distance} > position)", "(match_distance == 10'd0)",
     "match before the segment start accepted"),
    ("cpe_dz_token.v", "wire       literal_over_segment = ({3'b000, run_length} > room);",
     "wire       literal_over_segment = 1'b0;", "literal run past 1,024 bytes accepted"),
    ("cpe_dz_token.v", "(next_last && ({1'b0, offset} == next_end))", "1'b0", "segment end in the next word missed"),
    ("cpe_dz_token.v", "op_literal <= (state == HEAD) ? view[39:8] : view[31:0];", "op_literal <= view[31:0];",
     "literal bytes taken with the header"),
    ("cpe_dz_token.v", "wire       bytes_error = (use_head && head_error) || (use_next && next_error);",
     "wire       bytes_error = use_head && head_error;", "error flag of the next word ignored"),
    ("cpe_dz_input.v", "wire [2:0]  first_tail = dz_len[2:0] - 3'd1;", "wire [2:0]  first_tail = dz_len[2:0];",
     "tail one byte late"),
    ("cpe_dz_sender.v", "(index_after <= read_fault_line)", "(index_after < read_fault_line)", "line order off by one"),
    ("cpe_dz_sender.v", "wire        release_line = read_grant && (read_pair_index == 2'd3);",
     "wire        release_line = read_grant && (read_pair_index == 2'd0);", "line released at its first pair"),
    ("cpe_dz_sender.v", "(zero || (!line_ready && record_stop_0))", "zero", "zero fill never entered"),
    ("cpe_dz_sender.v", "wire [3:0]  read_fault_line = read_ahead ? record_line_1 : record_line_0;",
     "wire [3:0]  read_fault_line = record_line_0;", "page read ahead in the line order of the page before"),
    ("cpe_dz_sender.v", "(read_ahead ? (record_count == 2'd2) : (record_count != 2'd0))",
     "(record_count != 2'd0)", "reads run ahead without a next page"),
    ("cpe_dz_sender.v", "(record_corrupt_0 ? 4'd7 : 4'd5)", "(record_corrupt_0 ? 4'd5 : 4'd7)", "status codes swapped"),
    ("cpe_dz_sender.v", "if (page_end && record_count == 2'd2) begin", "if (page_end && record_count == 2'd3) begin",
     "second page record lost at a page end"),
    ("cpe_dz_sender.v", "(record_count == 2'd0 || page_end)", "(record_count == 2'd0)",
     "page record pushed as the old one pops is lost"),
]

MUTANT_RUNS = ["cases_c1", "cases_c2_late", "classes_pressure", "special_pressure", "stops_pressure", "classes_full",
               "stops_late", "stops_full"]


def mutant_check(simulator):
    """Every mutant must fail at least one run."""
    survivors = []
    for index, (name, old, new, note) in enumerate(MUTANTS):
        folder = os.path.join(BUILD, "mutants", "%02d" % index)
        os.makedirs(folder, exist_ok=True)
        sources = []
        for path in SOURCES:
            source = os.path.join(ROOT, path)
            if os.path.basename(path) == name:
                with open(source) as handle:
                    text = handle.read()
                if text.count(old) != 1:
                    raise SystemExit("mutant %d: pattern not found once in %s" % (index, name))
                source = os.path.join(folder, name)
                with open(source, "w") as handle:
                    handle.write(text.replace(old, new))
            sources.append(source)
        build(simulator, folder, sources)
        caught = None
        for run_name, page_set, seed, ready, gap, delay, mode, stream in RUNS:
            if run_name not in MUTANT_RUNS:
                continue
            directory = os.path.join(BUILD, "cases", run_name)
            good, _ = run(simulator, folder, directory, seed, ready, gap, delay, mode, stream)
            if not good:
                caught = run_name
                break
        print("%s mutant %02d %s: %s" % ("PASS" if caught else "FAIL", index, note,
                                          "caught by " + caught if caught else "survived"))
        if not caught:
            survivors.append(note)
    return survivors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["iverilog", "verilator"], default="iverilog")
    parser.add_argument("--only", help="run one named run")
    parser.add_argument("--mutants", action="store_true", help="also check that each mutant fails")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--build", help="build folder (default build/decompressor)")
    options = parser.parse_args()
    if options.build:
        global BUILD
        BUILD = os.path.abspath(options.build)

    self_check()
    build(options.simulator, BUILD, [os.path.join(ROOT, path) for path in SOURCES])
    passed = failed = 0
    for name, page_set, seed, ready, gap, delay, mode, stream in RUNS:
        if options.only and name != options.only:
            continue
        directory = os.path.join(BUILD, "cases", name)
        write_run(directory, page_set(random.Random(seed)))
        good, lines = run(options.simulator, BUILD, directory, seed, ready, gap, delay, mode, stream)
        print("%s %s" % ("PASS" if good else "FAIL", name))
        if options.verbose or not good:
            for line in lines[-40:]:
                print("  " + line)
        passed += good
        failed += not good
    if options.mutants:
        survivors = mutant_check(options.simulator)
        passed += len(MUTANTS) - len(survivors)
        failed += len(survivors)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
