"""Compression ratio and candidate shares of the page mix (python3 -m cpe_model.measure)."""

import argparse

from .compress import Statistics, compress_page, SEGMENT_BYTES
from .pages import page_mix, MIX
from .segment import decode


def measure(pages, candidates):
    total = Statistics()
    by_kind = {}
    for kind, page in pages:
        stats = by_kind.setdefault(kind, Statistics())
        for index, (stored, length, tokens, raw, size) in enumerate(
                compress_page(page, candidates, stats)):
            segment = page[SEGMENT_BYTES * index:SEGMENT_BYTES * (index + 1)]
            if decode(stored, length, tokens, raw) != segment:
                raise SystemExit("segment %d of a %s page does not decode" % (index, kind))
    for stats in by_kind.values():
        total.merge(stats)
    return total, by_kind


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report(candidates, total, by_kind):
    print("CANDIDATES %d" % candidates)
    print("  %-9s %6s %9s %9s %6s" % ("kind", "pages", "stored", "slots", "raw"))
    for kind, _ in MIX:
        stats = by_kind.get(kind)
        if stats is None:
            continue
        print("  %-9s %6d %9.2f %9.2f %5.1f%%" % (
            kind, stats.segments // 4, stats.input_bytes / stats.stored_bytes,
            stats.input_bytes / stats.slot_bytes, share(stats.raw_segments, stats.segments)))
    print("  %-9s %6d %9.2f %9.2f %5.1f%%" % (
        "all", total.segments // 4, total.input_bytes / total.stored_bytes,
        total.input_bytes / total.slot_bytes, share(total.raw_segments, total.segments)))
    for kind in Statistics.KINDS:
        found = total.found[kind]
        if not found:
            continue
        print("  %s candidates: %d found, %.1f%% compared, %.1f%% refused at the segment end, "
              "%.1f%% lost a history read" % (
                  kind, found, share(total.compared[kind], found),
                  share(total.refused[kind], found), share(total.history_lost[kind], found)))
    if total.chain_lost:
        print("  chain links lost to the other position's read: %d" % total.chain_lost)
    print("  extension reads: %d" % total.extension_reads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pages", type=int, default=400)
    parser.add_argument("--seed", type=int, default=20261220)
    arguments = parser.parse_args()
    pages = page_mix(arguments.pages, arguments.seed)
    print("page mix: %d pages, seed %d" % (arguments.pages, arguments.seed))
    for candidates in (1, 2):
        report(candidates, *measure(pages, candidates))


if __name__ == "__main__":
    main()
