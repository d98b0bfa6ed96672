"""Copy a routed DEF for streaming, without the detailed router's end stubs.

The router ends some wires with a stub of a few nm and no extension, such
as '( 57000 * ) ( 56997 * 0 )'. KLayout's DEF reader joins such a stub to
its segment and takes the stub's zero extension for the whole end, so the
GDS lost the half-width end of the segment (16 places on the top). A stub
no longer than the half width lies inside that end, so dropping it keeps
the drawn metal as routed.
"""

import re
import sys

STUB = re.compile(r"\( (\S+) (\S+) \)(\s+)\( (\S+) (\S+) 0 \)(?=\s*(;|NEW ))")
LONGEST_NM = 8


def same(first, second):
    return second == "*" or second == first


def is_stub(match):
    x1, y1, _, x2, y2 = match.groups()[:5]
    if same(x1, x2) and y1 != "*" and y2 != "*":
        return abs(int(y1) - int(y2)) <= LONGEST_NM
    if same(y1, y2) and x1 != "*" and x2 != "*":
        return abs(int(x1) - int(x2)) <= LONGEST_NM
    return False


def main(source, target):
    dropped = 0

    # A stub is dropped only where its segment ends, never under a via
    def keep_first(match):
        nonlocal dropped
        if not is_stub(match):
            return match.group(0)
        dropped += 1
        return "( %s %s )" % (match.group(1), match.group(2))

    in_nets = False
    statement = []
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                in_nets = True
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                in_nets = False
            if not in_nets:
                writer.write(line)
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                writer.write(STUB.sub(keep_first, "".join(statement)))
                statement = []
        if statement:
            sys.exit("def_stubs: %s ends inside a statement" % source)
    print("def_stubs: %d end stubs of at most %d nm dropped" % (dropped, LONGEST_NM))


if __name__ == "__main__":
    if len(sys.argv) != 3 or not sys.argv[1].endswith(".def") or not sys.argv[2].endswith(".def"):
        sys.exit("usage: def_stubs.py IN.def OUT.def")
    main(sys.argv[1], sys.argv[2])
