#!/usr/bin/env python3
# Row reference model
import argparse
import random
import sys

COLUMNS = 8
ROWS = 8
VC_COUNT = 4
ENTRIES_PER_VC = 16
SETTLE_CYCLES = 16
HOP_CYCLES = 5

LOCAL, NORTH, SOUTH, WEST, EAST = range(5)
PORT_NAMES = ["local", "north", "south", "west", "east"]

WEST_FLAG = 1
EAST_FLAG = 2

# Block links are numbered local0..7, north0..7, south0..7, west, east
LINK_WEST = 24
LINK_EAST = 25
LINK_COUNT = 26


def link_name(link):
    if link < 8:
        return "local%d" % link
    if link < 16:
        return "north%d" % (link - 8)
    if link < 24:
        return "south%d" % (link - 16)
    return "west" if link == LINK_WEST else "east"


def link_of_name(name):
    for link in range(LINK_COUNT):
        if link_name(link) == name:
            return link
    raise ValueError("unknown link %s" % name)


def bit(column, row):
    return 1 << (8 * row + column)


def column_of(index):
    return index % 8


def row_of(index):
    return index // 8


def message_class(vc):
    return 1 if vc >= VC_COUNT // 2 else 0


def route(x, y, bitmap, flags):
    """Split a head bitmap into branch bitmaps at router (x, y)."""
    branches = [0] * 5
    for index in range(64):
        if not (bitmap >> index) & 1:
            continue
        column = column_of(index)
        row = row_of(index)
        if column < x:
            branches[WEST] |= 1 << index
        elif column > x:
            branches[EAST] |= 1 << index
        elif row < y:
            branches[NORTH] |= 1 << index
        elif row > y:
            branches[SOUTH] |= 1 << index
        elif x == 0 and flags & WEST_FLAG:
            branches[WEST] |= 1 << index
        elif x == 7 and flags & EAST_FLAG:
            branches[EAST] |= 1 << index
        else:
            branches[LOCAL] |= 1 << index
    return {port: mask for port, mask in enumerate(branches) if mask}


def entry_point(link):
    """Router column and input port where a block input link enters."""
    if link < 8:
        return link, LOCAL
    if link < 16:
        return link - 8, NORTH
    if link < 24:
        return link - 16, SOUTH
    if link == LINK_WEST:
        return 0, WEST
    return 7, EAST


def exit_link(column, port):
    """Block output link of router output (column, port), or None if internal."""
    if port == LOCAL:
        return column
    if port == NORTH:
        return 8 + column
    if port == SOUTH:
        return 16 + column
    if port == WEST:
        return LINK_WEST if column == 0 else None
    return LINK_EAST if column == 7 else None


class UTurn(Exception):
    pass


def loops_back(column, port, hops):
    """True where a tile or end agent addresses itself, at the entry router."""
    if hops != 1:
        return False
    return port == LOCAL or (port == WEST and column == 0) or (port == EAST and column == 7)


def deliver(row_id, link, bitmap, flags):
    """Follow a packet router by router.

    Returns (outputs, usage): outputs maps each block output link to
    (replica bitmap, routers passed), usage maps (column, port) of every
    router output used to 1.
    """
    outputs = {}
    usage = {}
    column, port = entry_point(link)
    work = [(column, port, bitmap, 1)]
    while work:
        column, entry, mask, hops = work.pop()
        for port, branch in route(column, row_id, mask, flags).items():
            if port == entry and not loops_back(column, port, hops):
                raise UTurn("router %d sends back on %s" % (column, PORT_NAMES[port]))
            usage[(column, port)] = 1
            out = exit_link(column, port)
            if out is not None:
                outputs[out] = (branch, hops)
            elif port == EAST:
                work.append((column + 1, WEST, branch, hops + 1))
            else:
                work.append((column - 1, EAST, branch, hops + 1))
    return outputs, usage


def block_delivery(row_id, bitmap, flags):
    """Delivery at the block pins from the bitmap alone."""
    outputs = {}
    for index in range(64):
        if not (bitmap >> index) & 1:
            continue
        column = column_of(index)
        row = row_of(index)
        if row < row_id:
            out = 8 + column
        elif row > row_id:
            out = 16 + column
        elif column == 0 and flags & WEST_FLAG:
            out = LINK_WEST
        elif column == 7 and flags & EAST_FLAG:
            out = LINK_EAST
        else:
            out = column
        outputs[out] = outputs.get(out, 0) | (1 << index)
    return outputs


def legal(row_id, link, bitmap, flags):
    """True if a packet on this input link keeps the dimension order."""
    column, port = entry_point(link)
    for index in range(64):
        if not (bitmap >> index) & 1:
            continue
        bit_column = column_of(index)
        bit_row = row_of(index)
        if port == NORTH and (bit_column != column or bit_row < row_id):
            return False
        if port == SOUTH and (bit_column != column or bit_row > row_id):
            return False
    return True


def addresses_sender(row_id, link, index, flags):
    """True if bit index sends the packet back to the agent on its input link."""
    column, port = entry_point(link)
    if row_of(index) != row_id or column_of(index) != column:
        return False
    to_west = column == 0 and flags & WEST_FLAG
    to_east = column == 7 and flags & EAST_FLAG
    if port == LOCAL:
        return not (to_west or to_east)
    return (port == WEST and to_west) or (port == EAST and to_east)


def comes_back(row_id, link, bitmap, flags):
    """True if any bit of the bitmap addresses the sender itself."""
    return any((bitmap >> index) & 1 and addresses_sender(row_id, link, index, flags) for index in range(64))


def random_legal(rng, row_id, link, density=0.15):
    """Draw a legal bitmap and flags for an input link."""
    column, port = entry_point(link)
    flags = rng.randrange(4)
    bitmap = 0
    for index in range(64):
        if port in (NORTH, SOUTH) and column_of(index) != column:
            continue
        if rng.random() < density:
            bitmap |= 1 << index
    # Leave packets that address their own sender to the directed cases
    for index in range(64):
        if (bitmap >> index) & 1 and not (legal(row_id, link, bitmap, flags) and not comes_back(row_id, link, bitmap, flags)):
            bitmap &= ~(1 << index)
    return bitmap, flags


class Row:
    """Packet accounting of one row: flits per router output and per block output."""

    def __init__(self, row_id):
        self.row_id = row_id
        self.router_flits = {(k, p): 0 for k in range(COLUMNS) for p in range(5)}
        self.link_flits = [0] * LINK_COUNT
        self.packets = 0

    def add(self, link, bitmap, flags, length, count=1):
        outputs, usage = deliver(self.row_id, link, bitmap, flags)
        for key in usage:
            self.router_flits[key] += length * count
        for out in outputs:
            self.link_flits[out] += length * count
        self.packets += count
        return outputs


# Self-test
def expect(condition, text, failures):
    if not condition:
        failures.append(text)
        print("  FAIL %s" % text)


def check_edges(failures):
    print("check: routing at coord_x 0 and 7")
    for y in range(ROWS):
        own_west = bit(0, y)
        own_east = bit(7, y)
        expect(route(0, y, own_west, WEST_FLAG) == {WEST: own_west},
               "x=0 y=%d west flag takes the own bit" % y, failures)
        expect(route(0, y, own_west, 0) == {LOCAL: own_west},
               "x=0 y=%d without flag stays local" % y, failures)
        expect(route(0, y, own_west, EAST_FLAG) == {LOCAL: own_west},
               "x=0 y=%d east flag is ignored" % y, failures)
        expect(route(7, y, own_east, EAST_FLAG) == {EAST: own_east},
               "x=7 y=%d east flag takes the own bit" % y, failures)
        expect(route(7, y, own_east, 0) == {LOCAL: own_east},
               "x=7 y=%d without flag stays local" % y, failures)
        expect(route(7, y, own_east, WEST_FLAG) == {LOCAL: own_east},
               "x=7 y=%d west flag is ignored" % y, failures)
        for x in range(1, 7):
            mask = bit(0, y) | bit(7, y)
            expect(route(x, y, mask, WEST_FLAG | EAST_FLAG) == {WEST: bit(0, y), EAST: bit(7, y)},
                   "x=%d y=%d agent bits travel west and east" % (x, y), failures)
        if y > 0:
            expect(route(0, y, bit(0, y - 1), WEST_FLAG) == {NORTH: bit(0, y - 1)},
                   "x=0 y=%d flagged bit of another row goes north" % y, failures)
        if y < 7:
            expect(route(7, y, bit(7, y + 1), EAST_FLAG) == {SOUTH: bit(7, y + 1)},
                   "x=7 y=%d flagged bit of another row goes south" % y, failures)
    full = (1 << 64) - 1
    branches = route(3, 4, full, 0)
    expect(sum(bin(m).count("1") for m in branches.values()) == 64, "full bitmap is partitioned", failures)
    expect(bin(branches[WEST]).count("1") == 24 and bin(branches[EAST]).count("1") == 32,
           "west takes 3 columns, east 4", failures)
    expect(branches[NORTH] == bit(3, 0) | bit(3, 1) | bit(3, 2) | bit(3, 3) and branches[SOUTH] == bit(3, 5) | bit(3, 6) | bit(3, 7),
           "north and south take the own column", failures)
    expect(route(3, 4, 0, 3) == {}, "empty bitmap has no branch", failures)


def check_end_agents(failures):
    print("check: packets from another row to each end agent")
    for y in range(ROWS):
        for link in (8, 16):
            if (link == 8 and y == 0) or (link == 16 and y == 7):
                continue
            outputs, _ = deliver(y, link, bit(0, y), WEST_FLAG)
            expect(outputs == {LINK_WEST: (bit(0, y), 1)}, "row %d %s to west agent" % (y, link_name(link)), failures)
            outputs, _ = deliver(y, link + 7, bit(7, y), EAST_FLAG)
            expect(outputs == {LINK_EAST: (bit(7, y), 1)}, "row %d %s to east agent" % (y, link_name(link + 7)), failures)
        outputs, _ = deliver(y, LINK_WEST, bit(7, y), EAST_FLAG)
        expect(outputs == {LINK_EAST: (bit(7, y), 8)}, "row %d west agent to east agent" % y, failures)
        outputs, _ = deliver(y, LINK_EAST, bit(0, y), WEST_FLAG)
        expect(outputs == {LINK_WEST: (bit(0, y), 8)}, "row %d east agent to west agent" % y, failures)


def check_composition(failures, count):
    print("check: router-by-router delivery equals block delivery (%d packets)" % count)
    rng = random.Random(7)
    errors = 0
    for _ in range(count):
        row_id = rng.randrange(ROWS)
        link = rng.randrange(LINK_COUNT)
        bitmap, flags = random_legal(rng, row_id, link, rng.choice([0.02, 0.1, 0.4, 0.9]))
        if not legal(row_id, link, bitmap, flags):
            errors += 1
            continue
        try:
            outputs, usage = deliver(row_id, link, bitmap, flags)
        except UTurn:
            errors += 1
            continue
        formula = block_delivery(row_id, bitmap, flags)
        if {o: m for o, (m, _) in outputs.items()} != formula:
            errors += 1
        union = 0
        for mask, hops in outputs.values():
            if union & mask:
                errors += 1
            union |= mask
            if not 1 <= hops <= 8:
                errors += 1
        if union != bitmap:
            errors += 1
        for out, (mask, hops) in outputs.items():
            start, _ = entry_point(link)
            end = 0 if out == LINK_WEST else 7 if out == LINK_EAST else out % 8
            if hops != abs(end - start) + 1:
                errors += 1
        if len(usage) < len(outputs):
            errors += 1
    expect(errors == 0, "%d composition errors" % errors, failures)


def check_bad_input(failures):
    print("check: senders that address themselves, and dimension-order breaks")
    for link, mask, flags in ((LINK_WEST, bit(0, 3), WEST_FLAG), (LINK_EAST, bit(7, 3), EAST_FLAG), (2, bit(2, 3), 0),
                              (0, bit(0, 3), EAST_FLAG), (7, bit(7, 3), 0)):
        expect(legal(3, link, mask, flags) and comes_back(3, link, mask, flags),
               "%s addressing itself is legal" % link_name(link), failures)
        outputs, usage = deliver(3, link, mask, flags)
        expect(outputs == {link: (mask, 1)} and len(usage) == 1,
               "%s addressing itself gets its packet back" % link_name(link), failures)
    expect(not comes_back(3, 0, bit(0, 3), WEST_FLAG), "local0 with the west flag addresses the west agent", failures)
    caught = 0
    try:
        deliver(3, LINK_WEST, bit(0, 3) | bit(1, 3), WEST_FLAG)
        deliver(3, 4, bit(3, 3) | bit(4, 3), 0)
    except UTurn:
        caught += 1
    expect(caught == 0, "loopbacks raise no U-turn", failures)
    expect(not legal(3, 8 + 4, bit(4, 1), 0), "north4 input with a bit of a row above is illegal", failures)
    expect(not legal(3, 16 + 4, bit(5, 3), 0), "south4 input with another column is illegal", failures)
    try:
        deliver(3, 8 + 4, bit(4, 1), 0)
    except UTurn:
        caught += 1
    expect(caught == 1, "a north input sending north raises a U-turn", failures)


def check_accounting(failures):
    print("check: packet accounting")
    row = Row(3)
    row.add(LINK_WEST, bit(7, 3), EAST_FLAG, 5, 10)
    row.add(2, bit(2, 0) | bit(2, 7), 0, 3)
    expect(all(row.router_flits[(k, EAST)] == 50 for k in range(8)), "west agent stream uses every east output", failures)
    expect(row.link_flits[LINK_EAST] == 50 and row.link_flits[8 + 2] == 3 and row.link_flits[16 + 2] == 3,
           "block outputs counted", failures)
    expect(sum(row.router_flits.values()) == 50 * 8 + 6, "router outputs counted", failures)


def self_check():
    failures = []
    check_edges(failures)
    check_end_agents(failures)
    check_composition(failures, 4000)
    check_bad_input(failures)
    check_accounting(failures)
    if failures:
        print("model check FAILED: %d" % len(failures))
        return 1
    print("model check passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Row reference model")
    parser.add_argument("--check", action="store_true", help="run the self-test")
    parser.add_argument("--route", nargs=4, metavar=("ROW", "LINK", "BITMAP", "FLAGS"),
                        help="print the delivery of one packet (bitmap and flags in hex)")
    args = parser.parse_args()
    if args.check:
        return self_check()
    if args.route:
        row_id = int(args.route[0])
        link = link_of_name(args.route[1])
        bitmap = int(args.route[2], 16)
        flags = int(args.route[3], 16)
        outputs, usage = deliver(row_id, link, bitmap, flags)
        for out in sorted(outputs):
            mask, hops = outputs[out]
            print("%-7s %016x hops %d" % (link_name(out), mask, hops))
        print("router outputs: %s" % " ".join("%d.%s" % (k, PORT_NAMES[p]) for k, p in sorted(usage)))
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
