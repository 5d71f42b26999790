"""Synthetic page mix with a fixed seed, standing in for the pages a host evicts."""

import random
import struct

PAGE_BYTES = 4096

# kind and its share of the mix, in percent
MIX = (
    ("zero", 15),
    ("text", 25),
    ("integers", 20),
    ("records", 25),
    ("random", 15),
)

WORDS = (
    "the of and to in is that for it as was with be by on not he this are or his from at "
    "which but have an they you were her she there been one all we their has would when if "
    "so no will more can out up other into time only some could them see these two may then "
    "do first any now such like our over man me even most made after also did many before "
    "must through back years where much your way well down should because each just those "
    "people how too little state good very make world still own see men work long get here "
    "between both life being under never day same another know while last might us great "
    "old year off come since against go came right used take three request response error "
    "value buffer page memory cache queue table index server client socket thread process"
).split()


def zero_page(rng):
    return bytes(PAGE_BYTES)


def text_page(rng):
    out = bytearray()
    while len(out) < PAGE_BYTES:
        if rng.random() < 0.3:
            line = "%02d:%02d:%02d.%03d " % (rng.randrange(24), rng.randrange(60),
                                             rng.randrange(60), rng.randrange(1000))
        else:
            line = ""
        words = [rng.choice(WORDS) for _ in range(rng.randrange(4, 14))]
        if rng.random() < 0.3:
            words.insert(rng.randrange(len(words)), str(rng.randrange(100000)))
        sentence = " ".join(words)
        line += sentence[0].upper() + sentence[1:] + rng.choice((".", ".", ",", ";", "!", "?"))
        out += (line + "\n").encode("ascii")
    return bytes(out[:PAGE_BYTES])


def integer_page(rng):
    out = bytearray()
    style = rng.randrange(3)
    if style == 0:
        value = rng.randrange(1000)
        while len(out) < PAGE_BYTES:
            value = max(0, value + rng.randrange(-20, 21))
            out += struct.pack("<I", value if rng.random() < 0.9 else rng.randrange(65536))
    elif style == 1:
        base = 0x00007F0000000000 | (rng.randrange(1 << 24) << 12)
        while len(out) < PAGE_BYTES:
            if rng.random() < 0.15:
                out += bytes(8)
            else:
                out += struct.pack("<Q", base + 16 * rng.randrange(4096))
    else:
        while len(out) < PAGE_BYTES:
            out += struct.pack("<HHi", rng.randrange(8), rng.randrange(300),
                               rng.randrange(-5000, 5000))
    return bytes(out[:PAGE_BYTES])


def record_page(rng):
    size = rng.choice((24, 32, 40, 48, 64, 72))
    name_length = min(16, size - 16)
    names = [bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(rng.randrange(3, name_length)))
             for _ in range(6)]
    identifier = rng.randrange(1 << 20)
    flags = rng.randrange(256)
    out = bytearray()
    while len(out) < PAGE_BYTES:
        identifier += rng.choice((1, 1, 1, 2, 7))
        name = rng.choice(names)
        record = struct.pack("<IHBB", identifier, rng.randrange(4), flags, 0)
        record += struct.pack("<q", rng.randrange(-100, 100000) if rng.random() < 0.5 else 0)
        record += name + bytes(name_length - len(name))
        record += bytes(size - len(record))
        out += record[:size]
    return bytes(out[:PAGE_BYTES])


def random_page(rng):
    return bytes(rng.randrange(256) for _ in range(PAGE_BYTES))


MAKERS = {
    "zero": zero_page,
    "text": text_page,
    "integers": integer_page,
    "records": record_page,
    "random": random_page,
}


def page_mix(count, seed=20261220):
    """Return `count` (kind, page) tuples drawn from MIX with a fixed seed."""
    rng = random.Random(seed)
    kinds = [kind for kind, share in MIX for _ in range(share)]
    return [(kind, MAKERS[kind](rng)) for kind in (rng.choice(kinds) for _ in range(count))]
