"""Reference model of the quartzsite-cpe lane compressor and its segment format."""

from .compress import compress_segment, compress_page, SEGMENT_BYTES
from .segment import decode, CorruptSegment

__all__ = ["compress_segment", "compress_page", "decode", "CorruptSegment", "SEGMENT_BYTES"]
