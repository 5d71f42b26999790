"""Byte-exact reference of the lane compressor.

The model walks a segment one pair of positions at a time, in the order in which the
pipeline handles them, and applies the same read schedule, so every lost read and every
refused read of the hardware is reproduced here.
"""

SEGMENT_BYTES = 1024
PAIRS = SEGMENT_BYTES // 2
MIN_MATCH = 4
MAX_MATCH = 35
MAX_LITERAL_RUN = 32
RAW_LIMIT = 960
LAST_INSERTED = SEGMENT_BYTES - MIN_MATCH
WORD_BYTES = 8

# From this pair on, the next segment may already have written history words 0 and 1.
GUARD_PAIR = 505
GUARD_WORDS = 2


def rotate_left(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def hash4(b0, b1, b2, b3):
    return b0 ^ rotate_left(b1, 3) ^ rotate_left(b2, 6) ^ rotate_left(b3, 1)


def head_table(position):
    return (position ^ (position >> 1)) & 1


def size_class(length):
    return (length + 63) // 64


class Statistics:
    """Candidate and token counts summed over the segments given to the model."""

    KINDS = ("head", "chain")

    def __init__(self):
        self.found = {kind: 0 for kind in self.KINDS}
        self.refused = {kind: 0 for kind in self.KINDS}
        self.compared = {kind: 0 for kind in self.KINDS}
        self.chain_lost = 0
        self.history_lost = {kind: 0 for kind in self.KINDS}
        self.extension_reads = 0
        self.segments = 0
        self.raw_segments = 0
        self.input_bytes = 0
        self.stored_bytes = 0
        self.slot_bytes = 0

    def merge(self, other):
        for table in ("found", "refused", "compared", "history_lost"):
            mine = getattr(self, table)
            for kind, value in getattr(other, table).items():
                mine[kind] += value
        for name in ("chain_lost", "extension_reads", "segments", "raw_segments",
                     "input_bytes", "stored_bytes", "slot_bytes"):
            setattr(self, name, getattr(self, name) + getattr(other, name))


class Candidate:
    __slots__ = ("position", "source", "kind", "words", "matched", "window", "open")

    def __init__(self, position, source, kind):
        self.position = position
        self.source = source
        self.kind = kind
        self.words = 0
        self.matched = 0
        self.window = 0
        self.open = False

    def first_word(self):
        return self.source >> 3

    def parity(self):
        return self.first_word() & 1

    def straddles(self):
        # fewer than four bytes of the first word lie at or after the source
        return (self.source & 7) >= 5


class OpenMatch:
    __slots__ = ("start", "distance", "verified")

    def __init__(self, start, distance, verified):
        self.start = start
        self.distance = distance
        self.verified = verified


class Packer:
    def __init__(self):
        self.out = bytearray()
        self.tokens = 0
        self.run_header = None
        self.run_length = 0

    def literal(self, value):
        if self.run_header is None or self.run_length == MAX_LITERAL_RUN:
            self.run_header = len(self.out)
            self.run_length = 0
            self.out.append(0)
            self.tokens += 1
        self.out.append(value)
        self.run_length += 1
        self.out[self.run_header] = self.run_length - 1

    def match(self, length, distance):
        assert MIN_MATCH <= length <= MAX_MATCH and 1 <= distance < SEGMENT_BYTES
        self.run_header = None
        self.out.append(0x80 | ((length - MIN_MATCH) << 2) | (distance >> 8))
        self.out.append(distance & 0xFF)
        self.tokens += 1


def allocate(free, pair_candidates):
    """Grant the four history macros, counted per word parity, to the candidates of a pair."""
    heads = [head for head, _ in pair_candidates if head is not None]
    chains = [chain for _, chain in pair_candidates if chain is not None]
    for head in heads:
        needs = [head.parity()]
        if head.straddles():
            needs.append(1 - head.parity())
        if all(free[parity] for parity in needs):
            for parity in needs:
                free[parity] -= 1
            head.words = len(needs)
    for head in heads:
        if head.words == 1 and free[1 - head.parity()]:
            free[1 - head.parity()] -= 1
            head.words = 2
    for chain in chains:
        if not chain.straddles() and free[chain.parity()]:
            free[chain.parity()] -= 1
            chain.words = 1


def reach(candidate):
    # an open candidate may grow to the longest match, so it ranks above any closed one
    if candidate.open:
        return SEGMENT_BYTES + MAX_MATCH
    return candidate.position + candidate.matched


def beats(candidate, best):
    return reach(candidate) > reach(best)


def window_compare(data, candidate):
    offset = candidate.source & 7
    window = WORD_BYTES * candidate.words - offset
    position = candidate.position
    limit = min(window, SEGMENT_BYTES - position)
    matched = 0
    while matched < limit and data[position + matched] == data[candidate.source + matched]:
        matched += 1
    candidate.window = window
    candidate.matched = matched
    # the first extension read goes out two pairs after the selection, so the window must
    # reach the pair three ahead
    candidate.open = (matched == window and position + window < SEGMENT_BYTES
                      and (position & 1) + window >= 6)


def extend(data, match):
    verified = match.verified
    limit = min(WORD_BYTES, match.start + MAX_MATCH - verified, SEGMENT_BYTES - verified)
    grown = 0
    while grown < limit and data[verified + grown] == data[verified - match.distance + grown]:
        grown += 1
    return grown


def tokenize(data, candidates, stats):
    """Return the token bytes of a segment and their count, before the raw rule."""

    heads = [[None] * 256, [None] * 256]
    chain = [None] * SEGMENT_BYTES
    extension_requests = {}
    match = None
    cover_end = 0
    packer = Packer()

    for pair in range(PAIRS):
        low = 2 * pair
        high = low + 1

        # hash, read and replace the heads
        found = []
        for position in (low, high):
            head = None
            if position <= LAST_INSERTED:
                table = head_table(position)
                index = hash4(*data[position:position + 4])
                head = heads[table][index]
                chain[position] = head
                heads[table][index] = position
            found.append(head)

        # chain links; the macro of one parity serves one read
        links = [None, None]
        if candidates == 2:
            if found[0] is not None:
                links[0] = chain[found[0]]
            if found[1] is not None:
                if found[0] is not None and (found[0] & 1) == (found[1] & 1):
                    if chain[found[1]] is not None:
                        stats.chain_lost += 1
                else:
                    links[1] = chain[found[1]]

        pair_candidates = []
        for slot, position in enumerate((low, high)):
            head = None
            link = None
            if found[slot] is not None:
                head = Candidate(position, found[slot], "head")
            if links[slot] is not None:
                link = Candidate(position, links[slot], "chain")
            for candidate in (head, link):
                if candidate is None:
                    continue
                stats.found[candidate.kind] += 1
                if pair >= GUARD_PAIR and candidate.first_word() < GUARD_WORDS:
                    stats.refused[candidate.kind] += 1
            if head is not None and pair >= GUARD_PAIR and head.first_word() < GUARD_WORDS:
                head = None
            if link is not None and pair >= GUARD_PAIR and link.first_word() < GUARD_WORDS:
                link = None
            pair_candidates.append((head, link))

        # history reads: the extension read takes its macro first
        request = extension_requests.pop(pair, None)
        free = [2, 2]
        if request is not None and not request[1]:
            free[request[0] & 1] -= 1
            stats.extension_reads += 1
        allocate(free, pair_candidates)
        for slot in (0, 1):
            head, link = pair_candidates[slot]
            for candidate in (head, link):
                if candidate is None:
                    continue
                if candidate.words:
                    stats.compared[candidate.kind] += 1
                    window_compare(data, candidate)
                else:
                    stats.history_lost[candidate.kind] += 1

        # extension result of the open match
        if match is not None and match.verified // 2 == pair:
            assert request is not None
            grown = 0 if request[1] else extend(data, match)
            verified = match.verified + grown
            if grown == WORD_BYTES and verified < min(match.start + MAX_MATCH, SEGMENT_BYTES):
                match.verified = verified
            else:
                packer.match(verified - match.start, match.distance)
                cover_end = verified
                match = None
        else:
            assert request is None

        # match selection and literals
        if match is None:
            first = max(low, cover_end)
            if first <= high:
                best = None
                for head, link in pair_candidates:
                    for candidate in (head, link):
                        if candidate is None or not candidate.words:
                            continue
                        if candidate.position < first or candidate.matched < MIN_MATCH:
                            continue
                        if best is None or beats(candidate, best):
                            best = candidate
                last_literal = high if best is None else best.position - 1
                for position in range(first, last_literal + 1):
                    packer.literal(data[position])
                if best is not None:
                    distance = best.position - best.source
                    if best.open:
                        match = OpenMatch(best.position, distance, best.position + best.window)
                    else:
                        packer.match(best.matched, distance)
                        cover_end = best.position + best.matched

        # extension read two pairs ahead
        if match is not None and match.verified // 2 == pair + 2:
            word = (match.verified - match.distance) >> 3
            refused = pair + 2 >= GUARD_PAIR and word < GUARD_WORDS
            extension_requests[pair + 2] = (word, refused)

    assert match is None and not extension_requests
    return bytes(packer.out), packer.tokens


def compress_segment(data, candidates=2, statistics=None):
    """Compress one segment; return (stored, length, tokens, raw, size class)."""
    data = bytes(data)
    if len(data) != SEGMENT_BYTES:
        raise ValueError("a segment holds %d bytes" % SEGMENT_BYTES)
    if candidates not in (1, 2):
        raise ValueError("CANDIDATES is 1 or 2")
    stats = Statistics()
    stored, tokens = tokenize(data, candidates, stats)
    stats.segments = 1
    stats.input_bytes = SEGMENT_BYTES
    if len(stored) > RAW_LIMIT:
        stored, tokens, raw, size = data, 0, True, 16
        stats.raw_segments = 1
    else:
        raw, size = False, size_class(len(stored))
    stats.stored_bytes = len(stored)
    stats.slot_bytes = 64 * size
    if statistics is not None:
        statistics.merge(stats)
    return stored, len(stored), tokens, raw, size


def compress_page(page, candidates=2, statistics=None):
    """Compress the four segments of a 4,096-byte page."""
    if len(page) != 4 * SEGMENT_BYTES:
        raise ValueError("a page holds 4,096 bytes")
    return [compress_segment(page[SEGMENT_BYTES * index:SEGMENT_BYTES * (index + 1)],
                             candidates, statistics)
            for index in range(4)]
