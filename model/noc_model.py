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

# Head bits 79:0 hold the destinations: the tile bitmap, then one west and one east agent bit per row
DEST_BITS = 80
WEST_AGENTS = 64
EAST_AGENTS = 72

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


def west_agent(row):
    return 1 << (WEST_AGENTS + row)


def east_agent(row):
    return 1 << (EAST_AGENTS + row)


def split(dest):
    """Tile bitmap and agent bits (head bits 79:64) of a destination."""
    return dest & ((1 << 64) - 1), dest >> 64


def place(index):
    """Column and row of a destination bit; the west agents are column -1 and the east agents column 8."""
    if index < WEST_AGENTS:
        return index % 8, index // 8
    if index < EAST_AGENTS:
        return -1, index - WEST_AGENTS
    return 8, index - EAST_AGENTS


def message_class(vc):
    return 1 if vc >= VC_COUNT // 2 else 0


def route(x, y, dest):
    """Split a head's destination bits into branch masks at router (x, y).

    An agent bit travels like a tile bit to router (0, r) or (7, r), and turns there to the end port.
    """
    branches = [0] * 5
    for index in range(DEST_BITS):
        if not (dest >> index) & 1:
            continue
        column, row = place(index)
        turn = column in (-1, 8) and x == (0 if column < 0 else 7)
        if turn:
            if row < y:
                port = NORTH
            elif row > y:
                port = SOUTH
            else:
                port = WEST if column < 0 else EAST
        elif column < x:
            port = WEST
        elif column > x:
            port = EAST
        elif row < y:
            port = NORTH
        elif row > y:
            port = SOUTH
        else:
            port = LOCAL
        branches[port] |= 1 << index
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


def deliver(row_id, link, dest):
    """Follow a packet router by router.

    Returns (outputs, usage): outputs maps each block output link to
    (replica destination bits, routers passed), usage maps (column, port) of every
    router output used to 1.
    """
    outputs = {}
    usage = {}
    column, port = entry_point(link)
    work = [(column, port, dest, 1)]
    while work:
        column, entry, mask, hops = work.pop()
        for port, branch in route(column, row_id, mask).items():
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


def block_delivery(row_id, dest):
    """Delivery at the block pins from the destination bits alone."""
    outputs = {}
    for index in range(DEST_BITS):
        if not (dest >> index) & 1:
            continue
        column, row = place(index)
        edge = 0 if column < 0 else 7 if column > 7 else column
        if row < row_id:
            out = 8 + edge
        elif row > row_id:
            out = 16 + edge
        elif column < 0:
            out = LINK_WEST
        elif column > 7:
            out = LINK_EAST
        else:
            out = column
        outputs[out] = outputs.get(out, 0) | (1 << index)
    return outputs


def legal_bit(row_id, link, index):
    """True if a destination bit on this input link keeps the dimension order."""
    column, port = entry_point(link)
    if port not in (NORTH, SOUTH):
        return True
    bit_column, bit_row = place(index)
    edge = 0 if bit_column < 0 else 7 if bit_column > 7 else bit_column
    if edge != column:
        return False
    return bit_row >= row_id if port == NORTH else bit_row <= row_id


def legal(row_id, link, dest):
    """True if a packet on this input link keeps the dimension order."""
    return all(legal_bit(row_id, link, index) for index in range(DEST_BITS) if (dest >> index) & 1)


def addresses_sender(row_id, link, index):
    """True if destination bit index sends the packet back to the agent on its input link."""
    column, port = entry_point(link)
    if port == LOCAL:
        return index == 8 * row_id + column
    if port == WEST:
        return index == WEST_AGENTS + row_id
    if port == EAST:
        return index == EAST_AGENTS + row_id
    return False


def comes_back(row_id, link, dest):
    """True if any destination bit addresses the sender itself."""
    return any((dest >> index) & 1 and addresses_sender(row_id, link, index) for index in range(DEST_BITS))


def random_legal(rng, row_id, link, density=0.15):
    """Draw legal destination bits for an input link."""
    dest = 0
    for index in range(DEST_BITS):
        # Leave packets that address their own sender to the directed cases
        if not legal_bit(row_id, link, index) or addresses_sender(row_id, link, index):
            continue
        if rng.random() < density:
            dest |= 1 << index
    return dest


class Row:
    """Packet accounting of one row: flits per router output and per block output."""

    def __init__(self, row_id):
        self.row_id = row_id
        self.router_flits = {(k, p): 0 for k in range(COLUMNS) for p in range(5)}
        self.link_flits = [0] * LINK_COUNT
        self.packets = 0

    def add(self, link, dest, length, count=1):
        outputs, usage = deliver(self.row_id, link, dest)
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
        tile_west = bit(0, y)
        tile_east = bit(7, y)
        expect(route(0, y, west_agent(y)) == {WEST: west_agent(y)}, "x=0 y=%d own west agent goes west" % y, failures)
        expect(route(0, y, tile_west) == {LOCAL: tile_west}, "x=0 y=%d own tile stays local" % y, failures)
        expect(route(0, y, tile_west | west_agent(y)) == {LOCAL: tile_west, WEST: west_agent(y)},
               "x=0 y=%d own tile and own west agent split" % y, failures)
        expect(route(0, y, east_agent(y)) == {EAST: east_agent(y)}, "x=0 y=%d east agent goes east" % y, failures)
        expect(route(7, y, east_agent(y)) == {EAST: east_agent(y)}, "x=7 y=%d own east agent goes east" % y, failures)
        expect(route(7, y, tile_east) == {LOCAL: tile_east}, "x=7 y=%d own tile stays local" % y, failures)
        expect(route(7, y, tile_east | east_agent(y)) == {LOCAL: tile_east, EAST: east_agent(y)},
               "x=7 y=%d own tile and own east agent split" % y, failures)
        expect(route(7, y, west_agent(y)) == {WEST: west_agent(y)}, "x=7 y=%d west agent goes west" % y, failures)
        for x in range(1, 7):
            for r in range(ROWS):
                mask = west_agent(r) | east_agent((r + 3) % 8)
                expect(route(x, y, mask) == {WEST: west_agent(r), EAST: east_agent((r + 3) % 8)},
                       "x=%d y=%d agent bits travel west and east" % (x, y), failures)
        for r in range(ROWS):
            if r == y:
                continue
            turn = NORTH if r < y else SOUTH
            expect(route(0, y, west_agent(r)) == {turn: west_agent(r)},
                   "x=0 y=%d west agent of row %d turns %s" % (y, r, PORT_NAMES[turn]), failures)
            expect(route(7, y, east_agent(r)) == {turn: east_agent(r)},
                   "x=7 y=%d east agent of row %d turns %s" % (y, r, PORT_NAMES[turn]), failures)
            expect(route(0, y, east_agent(r)) == {EAST: east_agent(r)},
                   "x=0 y=%d east agent of row %d goes east" % (y, r), failures)
    full = (1 << DEST_BITS) - 1
    branches = route(3, 4, full)
    expect(sum(bin(m).count("1") for m in branches.values()) == DEST_BITS, "full destination is partitioned", failures)
    expect(bin(branches[WEST]).count("1") == 24 + 8 and bin(branches[EAST]).count("1") == 32 + 8,
           "west takes 3 columns and the west agents, east 4 and the east agents", failures)
    expect(branches[NORTH] == bit(3, 0) | bit(3, 1) | bit(3, 2) | bit(3, 3) and branches[SOUTH] == bit(3, 5) | bit(3, 6) | bit(3, 7),
           "north and south take the own column", failures)
    branches = route(0, 4, full)
    north = sum(bit(0, r) | west_agent(r) for r in range(4))
    south = sum(bit(0, r) | west_agent(r) for r in range(5, 8))
    expect(branches == {WEST: west_agent(4), NORTH: north, SOUTH: south, LOCAL: bit(0, 4), EAST: full & ~(north | south | bit(0, 4) | west_agent(4))},
           "x=0 y=4 full destination", failures)
    expect(route(3, 4, 0) == {}, "empty destination has no branch", failures)


def check_end_agents(failures):
    print("check: packets from another row to each end agent")
    for y in range(ROWS):
        for link in (8, 16):
            if (link == 8 and y == 0) or (link == 16 and y == 7):
                continue
            outputs, _ = deliver(y, link, west_agent(y))
            expect(outputs == {LINK_WEST: (west_agent(y), 1)}, "row %d %s to west agent" % (y, link_name(link)), failures)
            outputs, _ = deliver(y, link + 7, east_agent(y))
            expect(outputs == {LINK_EAST: (east_agent(y), 1)}, "row %d %s to east agent" % (y, link_name(link + 7)), failures)
        outputs, _ = deliver(y, LINK_WEST, east_agent(y))
        expect(outputs == {LINK_EAST: (east_agent(y), 8)}, "row %d west agent to east agent" % y, failures)
        outputs, _ = deliver(y, LINK_EAST, west_agent(y))
        expect(outputs == {LINK_WEST: (west_agent(y), 8)}, "row %d east agent to west agent" % y, failures)

    print("check: a tile bit and an agent bit of the same or another row")
    cases = [
        (3, 4, bit(0, 5) | west_agent(2), {16: (bit(0, 5), 5), 8: (west_agent(2), 5)}),
        (2, 4, bit(0, 2) | west_agent(2), {0: (bit(0, 2), 5), LINK_WEST: (west_agent(2), 5)}),
        (2, 4, bit(0, 5) | west_agent(2), {16: (bit(0, 5), 5), LINK_WEST: (west_agent(2), 5)}),
        (5, 3, bit(0, 5) | west_agent(2), {0: (bit(0, 5), 4), 8: (west_agent(2), 4)}),
        (3, 2, bit(7, 5) | east_agent(2), {23: (bit(7, 5), 6), 15: (east_agent(2), 6)}),
        (2, 2, bit(7, 2) | east_agent(2), {7: (bit(7, 2), 6), LINK_EAST: (east_agent(2), 6)}),
        (2, 2, bit(7, 5) | east_agent(2), {23: (bit(7, 5), 6), LINK_EAST: (east_agent(2), 6)}),
        (5, 4, bit(7, 5) | east_agent(2), {7: (bit(7, 5), 4), 15: (east_agent(2), 4)}),
    ]
    for y, link, dest, want in cases:
        outputs, _ = deliver(y, link, dest)
        expect(outputs == want, "row %d %s %020x" % (y, link_name(link), dest), failures)

    print("check: broadcast to every tile and agent from a local input")
    full = (1 << DEST_BITS) - 1
    for y in range(ROWS):
        outputs, _ = deliver(y, 3, full)
        want = set(range(8)) | {LINK_WEST, LINK_EAST}
        want |= set(range(8, 16)) if y > 0 else set()
        want |= set(range(16, 24)) if y < 7 else set()
        expect(set(outputs) == want, "row %d broadcast reaches %d outputs" % (y, len(want)), failures)
        ends = (outputs.get(LINK_WEST, (0, 0))[0], outputs.get(LINK_EAST, (0, 0))[0])
        expect(ends == (west_agent(y), east_agent(y)),
               "row %d broadcast leaves only the own row's agents at the end ports" % y, failures)


def check_composition(failures, count):
    print("check: router-by-router delivery equals block delivery (%d packets)" % count)
    rng = random.Random(7)
    errors = 0
    for _ in range(count):
        row_id = rng.randrange(ROWS)
        link = rng.randrange(LINK_COUNT)
        dest = random_legal(rng, row_id, link, rng.choice([0.02, 0.1, 0.4, 0.9]))
        if not legal(row_id, link, dest):
            errors += 1
            continue
        try:
            outputs, usage = deliver(row_id, link, dest)
        except UTurn:
            errors += 1
            continue
        formula = block_delivery(row_id, dest)
        if {o: m for o, (m, _) in outputs.items()} != formula:
            errors += 1
        union = 0
        for mask, hops in outputs.values():
            if union & mask:
                errors += 1
            union |= mask
            if not 1 <= hops <= 8:
                errors += 1
        if union != dest:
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
    for link, mask in ((LINK_WEST, west_agent(3)), (LINK_EAST, east_agent(3)), (2, bit(2, 3)), (0, bit(0, 3)), (7, bit(7, 3))):
        expect(legal(3, link, mask) and comes_back(3, link, mask), "%s addressing itself is legal" % link_name(link), failures)
        outputs, usage = deliver(3, link, mask)
        expect(outputs == {link: (mask, 1)} and len(usage) == 1,
               "%s addressing itself gets its packet back" % link_name(link), failures)
    expect(not comes_back(3, 0, west_agent(3)), "local0 sending to west agent 3 does not address itself", failures)
    expect(not comes_back(3, LINK_WEST, bit(0, 3)), "the west agent sending to tile (0, 3) does not address itself", failures)
    caught = 0
    try:
        deliver(3, LINK_WEST, west_agent(3) | bit(1, 3))
        deliver(3, 4, bit(3, 3) | bit(4, 3))
    except UTurn:
        caught += 1
    expect(caught == 0, "loopbacks raise no U-turn", failures)
    expect(not legal(3, 8 + 4, bit(4, 1)), "north4 input with a bit of a row above is illegal", failures)
    expect(not legal(3, 16 + 4, bit(5, 3)), "south4 input with another column is illegal", failures)
    expect(not legal(3, 8 + 0, west_agent(1)), "north0 input with a west agent of a row above is illegal", failures)
    expect(not legal(3, 8 + 0, east_agent(5)), "north0 input with an east agent is illegal", failures)
    expect(not legal(3, 16 + 7, west_agent(2)), "south7 input with a west agent is illegal", failures)
    expect(not legal(3, 8 + 4, west_agent(5)), "north4 input with a west agent is illegal", failures)
    expect(legal(3, 8 + 0, west_agent(3) | west_agent(6) | bit(0, 5)), "north0 input with west agents of rows 3 and 6", failures)
    expect(legal(3, 16 + 7, east_agent(0) | east_agent(3)), "south7 input with east agents of rows 0 and 3", failures)
    try:
        deliver(3, 8 + 4, bit(4, 1))
    except UTurn:
        caught += 1
    expect(caught == 1, "a north input sending north raises a U-turn", failures)
    try:
        deliver(3, 8 + 0, west_agent(1))
    except UTurn:
        caught += 1
    expect(caught == 2, "a north0 input sending a west agent north raises a U-turn", failures)


def check_accounting(failures):
    print("check: packet accounting")
    row = Row(3)
    row.add(LINK_WEST, east_agent(3), 5, 10)
    row.add(2, bit(2, 0) | bit(2, 7), 3)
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
    parser.add_argument("--route", nargs=4, metavar=("ROW", "LINK", "BITMAP", "AGENTS"),
                        help="print the delivery of one packet (tile bitmap and agent bits 79:64 in hex)")
    args = parser.parse_args()
    if args.check:
        return self_check()
    if args.route:
        row_id = int(args.route[0])
        link = link_of_name(args.route[1])
        dest = int(args.route[2], 16) | (int(args.route[3], 16) << 64)
        outputs, usage = deliver(row_id, link, dest)
        for out in sorted(outputs):
            bitmap, agents = split(outputs[out][0])
            print("%-7s %016x %04x hops %d" % (link_name(out), bitmap, agents, outputs[out][1]))
        print("router outputs: %s" % " ".join("%d.%s" % (k, PORT_NAMES[p]) for k, p in sorted(usage)))
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
