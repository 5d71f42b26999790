"""Copies a routed DEF for streaming, without wire tails that the layout's own ends already cover: def_tails.py IN OUT.

The detailed router ends some wires with a point a few nanometres past the last one and no extension, for
example "( 9120 * ) ( 9117 * 0 )". KLayout's DEF reader joins such a short end segment into the one before it
and loses the default extension there, so the GDS missed 6 nm of metal that the database holds. A tail that ends
a wire within 9 nm of the point before it lies inside that point's default extension (half the width of the
narrowest layer, 18 nm), so it is dropped and the wire ends as the database draws it.
"""

import re
import sys

TAIL_DBU = 9
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def route_end(text, start):
    """Index just past the ';' that ends the routing statement starting at start."""
    end = text.find(";", start)
    if end < 0:
        raise SystemExit("def_tails: a routing statement has no end")
    return end + 1


def strip_tails(statement):
    """The statement with each short zero-extension tail removed, and the count removed."""
    pieces = []
    position = 0
    x = y = None
    previous = None
    removed = 0
    steps = 0
    tokens = list(re.finditer(r"\(\s*[^()]*\)|\S+", statement))
    for index, token in enumerate(tokens):
        text = token.group(0)
        point = POINT.fullmatch(text)
        if not point:
            if text in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                x = y = None
                steps = -1
            steps += 1
            previous = None
            continue
        steps += 1
        new_x = x if point.group(1) == "*" else int(point.group(1))
        new_y = y if point.group(2) == "*" else int(point.group(2))
        if new_x is None or new_y is None:
            raise SystemExit(f"def_tails: a wire starts with '*': {text}")
        # only a wire's last point: a via placed on it would move
        last = index + 1 == len(tokens) or tokens[index + 1].group(0) in ("NEW", ";", "+")
        # and not the end of a wire of two points, which would be left with one
        if previous is not None and point.group(3) == "0" and last and steps > 3:
            step = abs(new_x - previous[0]) + abs(new_y - previous[1])
            if (new_x == previous[0] or new_y == previous[1]) and 0 < step <= TAIL_DBU:
                pieces.append(statement[position:token.start()].rstrip() + " ")
                position = token.end()
                removed += 1
                previous = None
                continue
        x, y = new_x, new_y
        previous = (x, y) if point.group(3) is None else None
    pieces.append(statement[position:])
    return "".join(pieces), removed


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    nets = text.find("\nNETS ")
    end_nets = text.find("\nEND NETS", nets)
    if nets < 0 or end_nets < 0:
        raise SystemExit("def_tails: the DEF has no NETS section")
    output = [text[:nets]]
    position = nets
    removed = 0
    for routed in re.finditer(r"\+ ROUTED\b", text[nets:end_nets]):
        start = nets + routed.start()
        if start < position:
            continue
        end = route_end(text, start)
        statement, count = strip_tails(text[start:end])
        output.append(text[position:start])
        output.append(statement)
        removed += count
        position = end
    output.append(text[position:])
    with open(target, "w") as handle:
        handle.write("".join(output))
    print(f"def_tails: {removed} wire tails dropped")


if __name__ == "__main__":
    main()
