"""Stored segment format: literal runs and matches that cover 1,024 bytes."""

SEGMENT_BYTES = 1024


class CorruptSegment(ValueError):
    """The stored bytes do not decode to exactly one segment."""


def decode(stored, length, tokens, raw):
    """Return the 1,024 bytes of a stored segment.

    The token count is taken for the interface only and is not checked, because a
    segment is corrupt only when its tokens do not give exactly 1,024 bytes.
    """
    stored = bytes(stored)
    if length > len(stored):
        raise CorruptSegment("stored form shorter than its length")
    if raw:
        if length != SEGMENT_BYTES:
            raise CorruptSegment("raw segment of length %d" % length)
        return stored[:SEGMENT_BYTES]

    out = bytearray()
    index = 0
    while index < length:
        first = stored[index]
        if first < 0x80:
            count = first + 1
            if index + 1 + count > length:
                raise CorruptSegment("literal run past the stored length")
            out += stored[index + 1:index + 1 + count]
            index += 1 + count
        else:
            if index + 2 > length:
                raise CorruptSegment("match token past the stored length")
            match_length = ((first >> 2) & 0x1F) + 4
            distance = ((first & 0x03) << 8) | stored[index + 1]
            if distance == 0 or distance > len(out):
                raise CorruptSegment("match distance %d at output byte %d" % (distance, len(out)))
            for _ in range(match_length):
                out.append(out[-distance])
            index += 2
        if len(out) > SEGMENT_BYTES:
            raise CorruptSegment("tokens cover more than one segment")
    if len(out) != SEGMENT_BYTES:
        raise CorruptSegment("tokens cover %d bytes" % len(out))
    return bytes(out)
