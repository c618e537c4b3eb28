#!/usr/bin/env python3
# Row reference model
import argparse
import random
import sys
from collections import deque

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


# Cycle model of the row, as the block testbench drives it
READY_CREDITS = 5
WAIT_LIMIT = 255


def reservation_order(column):
    """Order in which a reservation takes its branches; the end-agent exit comes last."""
    if column == 0:
        return [EAST, NORTH, SOUTH, LOCAL, WEST]
    if column == COLUMNS - 1:
        return [WEST, NORTH, SOUTH, LOCAL, EAST]
    return [EAST, WEST, NORTH, SOUTH, LOCAL]


def cyclic_pick(requests, first):
    """First requesting position from first onwards, in cyclic order, or None."""
    for step in range(len(requests)):
        index = (first + step) % len(requests)
        if requests[index]:
            return index
    return None


def mask_of(branches):
    return sum(1 << port for port in branches)


class Flit:
    __slots__ = ("packet", "head", "tail", "dest")

    def __init__(self, packet, head, tail, dest):
        self.packet = packet
        self.head = head
        self.tail = tail
        self.dest = dest


class CycleRouter:
    """One router cycle by cycle: link register, VC queues, VC allocation, fork, output and credit registers.

    Each step computes the next state of every register from the present one, as the clock edge does. Each input
    picks its next switch offer a cycle ahead, for both outcomes of the fork, as the base design does. The final
    drop's reservations act while the threshold is above zero. The threshold and the output enables are those of
    the router's configuration register in the cycle, and the row model changes them as CFG writes reach it.
    """

    def __init__(self, column, row_id, threshold, order, log):
        self.x = column
        self.y = row_id
        self.threshold = threshold
        self.initial_threshold = threshold
        self.enable = 0x1F
        self.enable_next = 0x1F
        self.order = order
        self.log = log
        self.trace = None
        self.link = [None] * 5
        self.queue = [[deque() for _ in range(VC_COUNT)] for _ in range(5)]
        self.allocated = [[False] * VC_COUNT for _ in range(5)]
        self.packet_mask = [[0] * VC_COUNT for _ in range(5)]
        self.out_vc = [[[0] * 5 for _ in range(VC_COUNT)] for _ in range(5)]
        self.owed = [[0] * VC_COUNT for _ in range(5)]
        self.allocation_first = [0] * 5
        self.offer = [None] * 5
        self.request = [0] * 5
        self.switch_first = [0] * 5
        self.credit_first = [0] * 5
        self.in_credit = [None] * 5
        self.credit_in = [None] * 5
        self.credits = [[ENTRIES_PER_VC] * VC_COUNT for _ in range(5)]
        self.free = [[True] * VC_COUNT for _ in range(5)]
        self.vc_first = [[0, 0] for _ in range(5)]
        self.stage = [None] * 5
        self.out = [None] * 5
        self.switch_top = LOCAL
        self.allocation_top = LOCAL
        self.wait = [[0] * VC_COUNT for _ in range(5)]
        self.starving_since = [[None] * VC_COUNT for _ in range(5)]
        self.holder = [None, None]
        self.held = [0, 0]
        self.ending = [False, False]

    def front_mask(self, p, v):
        queue = self.queue[p][v]
        return queue[0][1] if queue else 0

    def step(self, cycle, in_pins, credit_pins):
        rank_allocation = [(i - self.allocation_top) % 5 for i in range(5)]
        rank_switch = [(i - self.switch_top) % 5 for i in range(5)]
        offered = [offer is not None for offer in self.offer]
        vcs = range(VC_COUNT)

        # Credit state and the next free VC of each output and class
        hold_ok = [[False] * VC_COUNT for _ in range(5)]
        spend_ok = [[False] * VC_COUNT for _ in range(5)]
        choice = [[None, None] for _ in range(5)]
        for b in range(5):
            arrived = self.credit_in[b]
            for d in vcs:
                count = self.credits[b][d]
                hold_ok[b][d] = arrived == d or count > 0
                spend_ok[b][d] = count > 0 if arrived == d else count > 1
            for c in range(2):
                ready = [self.free[b][2 * c + k] and self.credits[b][2 * c + k] >= READY_CREDITS for k in range(2)]
                k = cyclic_pick(ready, self.vc_first[b][c])
                choice[b][c] = None if k is None else 2 * c + k

        # Heads waiting for VCs, and the wait counts of multicast heads
        present = [[len(self.queue[p][v]) > 0 for v in vcs] for p in range(5)]
        waiting = [[present[p][v] and not self.allocated[p][v] for v in vcs] for p in range(5)]
        multicast = [[waiting[p][v] and bin(self.front_mask(p, v)).count("1") > 1 for v in vcs] for p in range(5)]
        for p in range(5):
            for v in vcs:
                starving = multicast[p][v] and 0 < self.threshold <= self.wait[p][v]
                if not starving:
                    self.starving_since[p][v] = None
                elif self.starving_since[p][v] is None:
                    self.starving_since[p][v] = cycle

        # Release the reservations without an allocation while the threshold is 0
        for c in range(2):
            if self.threshold == 0 and self.holder[c] is not None:
                self.log.append((cycle, self.x, "cancel", c) + self.holder[c])
                self.holder[c] = None
                self.held[c] = 0
                self.ending[c] = False

        # Let each class's reservation refuse the branches it holds or waits for, and take the awaited one if it is open
        refused = [0, 0]
        take = [None, None]
        first_offer = [None, None]
        for c in range(2):
            if self.holder[c] is None:
                continue
            p, v = self.holder[c]
            mask = self.packet_mask[p][v] if self.allocated[p][v] else self.front_mask(p, v)
            awaited = [b for b in self.order(self.x) if mask >> b & 1 and not self.held[c] >> b & 1]
            refused[c] = self.held[c] | (1 << awaited[0] if awaited else 0)
            if self.ending[c]:
                continue
            if awaited and choice[awaited[0]][c] is not None:
                take[c] = awaited[0]
            if not awaited and not self.allocated[p][v]:
                first_offer[c] = (p, v)
        # Keep the heads and allocated packets of the inputs at each take, for the log
        taking = [None, None]
        for c in range(2):
            if take[c] is not None:
                holder = self.queue[self.holder[c][0]][self.holder[c][1]][0][0].packet
                taking[c] = ([(p, v, self.front_mask(p, v), self.queue[p][v][0][0].packet)
                              for p in range(5) for v in vcs if waiting[p][v]],
                             [(p, v, self.packet_mask[p][v], self.queue[p][v][0][0].packet)
                              for p in range(5) for v in vcs if self.allocated[p][v] and present[p][v]],
                             holder)

        # Offer one head per input, round robin over the VCs whose branches all have a VC to give. A refused head
        # cannot request, and a reservation that holds all its branches has its head offered first.
        fits = [[False] * VC_COUNT for _ in range(5)]
        for p in range(5):
            for v in vcs:
                c = v // 2
                mask = self.front_mask(p, v)
                if not waiting[p][v] or self.holder[c] not in (None, (p, v)) and mask & refused[c]:
                    continue
                fits[p][v] = all(choice[b][c] is not None for b in range(5) if mask >> b & 1)
        pick = [cyclic_pick(fits[p], self.allocation_first[p]) for p in range(5)]
        for c in (1, 0):
            if first_offer[c] is None or not fits[first_offer[c][0]][first_offer[c][1]]:
                continue
            # Class 1 waits at an input where class 0's reservation holds all its branches, until it has ended
            p, v = first_offer[c]
            if c == 1 and self.holder[0] is not None and self.holder[0][0] == p and (first_offer[0] or self.ending[0]):
                continue
            pick[p] = v
        masks = [0 if pick[p] is None else self.front_mask(p, pick[p]) for p in range(5)]
        classes = [0 if pick[p] is None else pick[p] // 2 for p in range(5)]

        # Allocate the top-ranked requester of each output and class, on all its branches or none
        granted = [pick[p] is not None and
                   not any(pick[q] is not None and classes[q] == classes[p] and masks[q] & masks[p] and
                           rank_allocation[q] < rank_allocation[p] for q in range(5) if q != p)
                   for p in range(5)]
        allocate = [[None, None] for _ in range(5)]
        for p in range(5):
            if granted[p]:
                for b in range(5):
                    if masks[p] >> b & 1:
                        allocate[b][classes[p]] = choice[b][classes[p]]
                self.log.append((cycle, self.x, "allocate", p, pick[p], masks[p], self.queue[p][pick[p]][0][0].packet))

        # Fork the offered flits that no higher-ranked input competes with
        moved = [self.offer[p] is not None and
                 not any(self.request[q] & self.request[p] and rank_switch[q] < rank_switch[p] for q in range(5) if q != p)
                 for p in range(5)]
        if self.trace is not None:
            self.trace.append((cycle, self.allocation_top, self.switch_top,
                               [(p, v) for p in range(5) for v in vcs if waiting[p][v]],
                               [p for p in range(5) if granted[p]], [p for p in range(5) if moved[p]]))

        # Spend and count credits, free VCs at tails and register the replicas
        stage = [None] * 5
        for b in range(5):
            spent = None
            for p in range(5):
                if moved[p] and self.request[p] >> b & 1:
                    flit = self.queue[p][self.offer[p]][0][0]
                    spent = self.out_vc[p][self.offer[p]][b]
                    dest = route(self.x, self.y, flit.dest).get(b, 0) if flit.head else 0
                    stage[b] = (spent, Flit(flit.packet, flit.head, flit.tail, dest))
                    if flit.tail:
                        self.free[b][spent] = True
            arrived = self.credit_in[b]
            for d in vcs:
                self.credits[b][d] += (arrived == d) - (spent == d)
            for c in range(2):
                if allocate[b][c] is not None:
                    self.free[b][allocate[b][c]] = False
                    self.vc_first[b][c] = (allocate[b][c] + 1) % 2
        self.out = self.stage
        self.stage = stage
        self.credit_in = list(credit_pins)

        # Advance the queues and pick each input's next offer, for a fork and for a hold
        for p in range(5):
            link = self.link[p]
            offer = self.offer[p]
            moving = self.queue[p][offer][0][0] if moved[p] else None
            ready_held = [False] * VC_COUNT
            ready_moved = [False] * VC_COUNT
            for v in vcs:
                if not self.allocated[p][v]:
                    continue
                write = link is not None and link[0] == v
                branches = [b for b in range(5) if self.packet_mask[p][v] >> b & 1]
                if self.packet_mask[p][v] & ~self.enable_next:
                    continue
                ready_held[v] = (present[p][v] or write) and all(hold_ok[b][self.out_vc[p][v][b]] for b in branches)
                if v == offer:
                    more = len(self.queue[p][v]) > 1 or write
                    ready_moved[v] = (not self.queue[p][v][0][0].tail and more and
                                      all(spend_ok[b][self.out_vc[p][v][b]] for b in branches))
                else:
                    ready_moved[v] = ready_held[v]
            if moved[p]:
                chosen = cyclic_pick(ready_moved, (offer + 1) % VC_COUNT)
                self.switch_first[p] = (offer + 1) % VC_COUNT
            else:
                self.switch_first[p] = offer if offer is not None else self.switch_first[p]
                chosen = cyclic_pick(ready_held, self.switch_first[p])
            if chosen is None and granted[p] and not masks[p] & ~self.enable_next:
                chosen = pick[p]
            self.offer[p] = chosen
            self.request[p] = 0
            if chosen is not None:
                self.request[p] = self.packet_mask[p][chosen] if self.allocated[p][chosen] else self.front_mask(p, chosen)

            credit = cyclic_pick([o > 0 for o in self.owed[p]], self.credit_first[p])
            for v in vcs:
                if not self.allocated[p][v]:
                    self.packet_mask[p][v] = self.front_mask(p, v)
                    self.out_vc[p][v] = [choice[b][v // 2] or 0 for b in range(5)]
                if granted[p] and pick[p] == v:
                    self.allocated[p][v] = True
                elif moved[p] and v == offer:
                    self.allocated[p][v] = not moving.tail
                self.owed[p][v] += (moved[p] and v == offer) - (credit == v)
                if granted[p] and pick[p] == v or not multicast[p][v]:
                    self.wait[p][v] = 0
                else:
                    self.wait[p][v] = min(self.wait[p][v] + 1, WAIT_LIMIT)
            if moved[p]:
                self.queue[p][offer].popleft()
            if link is not None:
                vc, flit = link
                self.queue[p][vc].append((flit, mask_of(route(self.x, self.y, flit.dest)) if flit.head else 0))
            self.in_credit[p] = credit
            if credit is not None:
                self.credit_first[p] = (credit + 1) % VC_COUNT
            if granted[p]:
                self.allocation_first[p] = (pick[p] + 1) % VC_COUNT
            elif pick[p] is not None:
                self.allocation_first[p] = pick[p]
            self.link[p] = in_pins[p]

        # Hold the branch taken, end a reservation the cycle after its head's allocation, and start one in the cycle
        # after its head is the oldest starving VC of a class that has none
        for c in range(2):
            if self.holder[c] is not None:
                p, v = self.holder[c]
                if self.ending[c]:
                    self.log.append((cycle, self.x, "release", c, p, v))
                    self.holder[c] = None
                    self.held[c] = 0
                    continue
                if take[c] is not None:
                    self.held[c] |= 1 << take[c]
                    self.log.append((cycle, self.x, "take", c, take[c], self.allocation_top, self.switch_top) + taking[c])
                self.ending[c] = granted[p] and pick[p] == v
                continue
            starving = [(self.starving_since[p][v], p, v) for p in range(5) for v in vcs
                        if self.starving_since[p][v] is not None and v // 2 == c]
            if starving:
                p, v = min(starving)[1:]
                self.holder[c] = (p, v)
                self.held[c] = 0
                self.ending[c] = granted[p] and pick[p] == v
                self.log.append((cycle, self.x, "reserve", c, p, v))

        # Rotate the orders past a served or idle top-ranked input
        if moved[self.switch_top] or not offered[self.switch_top]:
            self.switch_top = (self.switch_top + 1) % 5
        if granted[self.allocation_top] or not any(waiting[self.allocation_top]):
            self.allocation_top = (self.allocation_top + 1) % 5


class CyclePacket:
    def __init__(self, ident, tag, link, vc, length, dest, earliest, outputs):
        self.id = ident
        self.tag = tag
        self.link = link
        self.vc = vc
        self.length = length
        self.dest = dest
        self.earliest = earliest
        self.outputs = outputs
        self.sent = 0
        self.head_in = None
        self.tail_in = None
        self.head_out = {}
        self.tail_out = {}


class RowCycleModel:
    """The eight routers and the testbench's link agents, cycle by cycle.

    Sources send one packet at a time on each input, a flit per cycle while they hold a credit. Sinks return each
    credit one cycle after its flit, one per cycle in rotation over the VCs owed, unless they hold them. Cycle 0 is
    the cycle in which the testbench starts a case, with local on top of both orders of every router.
    """

    def __init__(self, row_id, threshold=0, order=reservation_order, columns=range(COLUMNS)):
        self.row_id = row_id
        self.log = []
        self.routers = [CycleRouter(k, row_id, threshold, order, self.log) for k in range(COLUMNS)]
        self.columns = list(columns)
        self.packets = []
        self.queue = [deque() for _ in range(LINK_COUNT)]
        self.active = [None] * LINK_COUNT
        self.source_credit = [[ENTRIES_PER_VC] * VC_COUNT for _ in range(LINK_COUNT)]
        self.sink_due = [deque() for _ in range(LINK_COUNT)]
        self.sink_owed = [[0] * VC_COUNT for _ in range(LINK_COUNT)]
        self.sink_last = [0] * LINK_COUNT
        self.held = [0] * LINK_COUNT
        self.holds = []
        self.writes = []
        self.exits = [[] for _ in range(LINK_COUNT)]
        self.cycle = 0

    def add(self, link, dest, length, vc, earliest, tag=0):
        outputs = sorted(deliver(self.row_id, link, dest)[0])
        packet = CyclePacket(len(self.packets), tag, link, vc, length, dest, earliest, outputs)
        self.packets.append(packet)
        queue = self.queue[link]
        queue.append(packet)
        position = len(queue) - 1
        while position > 0 and queue[position - 1].earliest > earliest:
            queue[position], queue[position - 1] = queue[position - 1], queue[position]
            position -= 1
        return packet

    def add_stream(self, tag, link, start, count, length, vcmask, gap, dest):
        vcs = [v for v in range(VC_COUNT) if vcmask >> v & 1]
        for n in range(count):
            self.add(link, dest, length, vcs[n % len(vcs)], start + n * (length + gap), tag)

    def hold(self, link, start, end, vcmask=(1 << VC_COUNT) - 1):
        """Hold the credits of the VCs in vcmask of an output's sink from cycle start to end; a start below 0 holds
        them from reset."""
        if start < 0:
            column, port = entry_point(link)
            for vc in range(VC_COUNT):
                if vcmask >> vc & 1:
                    self.routers[column].credits[port][vc] = 0
                    self.sink_owed[link][vc] = ENTRIES_PER_VC
            self.held[link] |= vcmask
        self.holds.append((link, start, end, vcmask))

    def write(self, cycle, value, delay):
        """A CFG write issued in the case's cycle, which router k holds from cycle + delay + k on."""
        self.writes.append((cycle + delay, (value >> 16) & 0xFF, value & 0x1F))

    def configuration(self, column, cycle):
        """Threshold and output enables that router column holds in a cycle, from the initial ones and the writes."""
        value = (self.routers[column].initial_threshold, 0x1F)
        for start, threshold, enable in sorted(self.writes):
            if start + column <= cycle:
                value = (threshold, enable)
        return value

    def done(self):
        return all(len(packet.tail_out) == len(packet.outputs) for packet in self.packets)

    def step(self):
        n = self.cycle
        routers = self.routers
        for link, start, end, vcmask in self.holds:
            if n == start:
                self.held[link] |= vcmask
            if n == end:
                self.held[link] &= ~vcmask
        if self.writes:
            for k in self.columns:
                routers[k].threshold, routers[k].enable = self.configuration(k, n)
                routers[k].enable_next = self.configuration(k, n + 1)[1]

        # Receive the flits on the block outputs
        for link in range(LINK_COUNT):
            column, port = entry_point(link)
            if routers[column].out[port] is None:
                continue
            vc, flit = routers[column].out[port]
            packet = self.packets[flit.packet]
            if flit.head:
                packet.head_out[link] = n
            if flit.tail:
                packet.tail_out[link] = n
            self.sink_due[link].append((n + 1, vc))
            self.exits[link].append(n)

        # Send from the sources, then count the credits that the inputs returned
        in_pins = [[None] * 5 for _ in range(COLUMNS)]
        credit_pins = [[None] * 5 for _ in range(COLUMNS)]
        for link in range(LINK_COUNT):
            column, port = entry_point(link)
            queue = self.queue[link]
            if self.active[link] is None and queue and queue[0].earliest <= n:
                self.active[link] = queue.popleft()
            packet = self.active[link]
            returned = routers[column].in_credit[port]
            if packet is not None and self.source_credit[link][packet.vc] > 0:
                self.source_credit[link][packet.vc] -= 1
                flit = Flit(packet.id, packet.sent == 0, packet.sent == packet.length - 1, packet.dest)
                in_pins[column][port] = (packet.vc, flit)
                if flit.head:
                    packet.head_in = n
                packet.sent += 1
                if flit.tail:
                    packet.tail_in = n
                    self.active[link] = None
            if returned is not None:
                self.source_credit[link][returned] += 1

            # Return one credit from the sink
            due = self.sink_due[link]
            while due and due[0][0] <= n:
                self.sink_owed[link][due.popleft()[1]] += 1
            owed = [self.sink_owed[link][(self.sink_last[link] + 1 + k) % VC_COUNT] > 0 and
                    not self.held[link] >> ((self.sink_last[link] + 1 + k) % VC_COUNT) & 1 for k in range(VC_COUNT)]
            k = cyclic_pick(owed, 0)
            if k is not None:
                vc = (self.sink_last[link] + 1 + k) % VC_COUNT
                self.sink_last[link] = vc
                self.sink_owed[link][vc] -= 1
                credit_pins[column][port] = vc

        # Connect the links between routers, which have no register
        for k in range(1, COLUMNS):
            in_pins[k][WEST] = routers[k - 1].out[EAST]
            credit_pins[k][WEST] = routers[k - 1].in_credit[EAST]
            in_pins[k - 1][EAST] = routers[k].out[WEST]
            credit_pins[k - 1][EAST] = routers[k].in_credit[WEST]
        for k in self.columns:
            routers[k].step(n, in_pins[k], credit_pins[k])
        self.cycle += 1

    def run(self, limit):
        """Run until every packet has left the row, or to cycle limit; return True if all have left."""
        while self.cycle < limit:
            self.step()
            if self.done() and all(packet.sent == packet.length for packet in self.packets):
                return True
        return False


def read_case(path):
    """Row, streams and sink holds of a case file."""
    row_id = 3
    streams = []
    holds = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "row":
                row_id = int(words[1])
            elif words[0] == "stream":
                start, count, length = [int(word) for word in words[4:7]]
                dest = int(words[9], 16) | (int(words[10], 16) << 64)
                streams.append((int(words[1]), int(words[2]), link_of_name(words[3]), start, count, length,
                                int(words[7], 16), int(words[8]), dest))
            elif words[0] == "hold":
                holds.append((link_of_name(words[1]), int(words[2]), int(words[3])) +
                             tuple(int(word, 16) for word in words[4:5]))
    return row_id, streams, holds


def read_writes(path, phase):
    """CFG writes of one phase of a case file, as (cycle, value); a cycle below 0 is written before the phase starts."""
    writes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "write" and int(words[1]) == phase:
                writes.append((int(words[2]), int(words[3], 16)))
    return writes


# Cycles from the case cycle in which the testbench starts a CFG write to the cycle in which router 0 holds the
# value, at least and at most. The setup phase starts at the next pclk falling edge, the transfer takes five or six
# pclk cycles, and the value reaches router k within 12 cycles of its end and takes effect a cycle later, so every
# router holds it by WRITE_EFFECT. The clk side writes the register before the transfer ends, so the least delay is
# taken as the first pclk edge after the setup phase.
WRITE_DELAY = (10, 75)
WRITE_EFFECT = 10 + 60 + 12 + 1


def case_model(row_id, streams, holds, phase, threshold=0, order=reservation_order, columns=range(COLUMNS),
               writes=(), write_delay=WRITE_DELAY[0]):
    """A row model loaded with one phase of a case."""
    model = RowCycleModel(row_id, threshold, order, columns)
    for hold in holds:
        model.hold(*hold)
    for cycle, value in writes:
        if cycle < 0:
            for router in model.routers:
                router.threshold = router.initial_threshold = (value >> 16) & 0xFF
        else:
            model.write(cycle, value, write_delay)
    for tag, stream_phase, link, start, count, length, vcmask, gap, dest in streams:
        if stream_phase == phase:
            model.add_stream(tag, link, start, count, length, vcmask, gap, dest)
    return model


def timeline(path, phase, threshold, limit):
    """Print every delivery of one phase of a case, as the testbench's +deliveries option does."""
    row_id, streams, holds = read_case(path)
    model = case_model(row_id, streams, holds, phase, threshold, writes=read_writes(path, phase))
    finished = model.run(limit)
    for packet in model.packets:
        for link in packet.outputs:
            times = (packet.head_in, packet.tail_in, packet.head_out.get(link), packet.tail_out.get(link))
            print("delivery %d %d %s %d %d %d %d" % ((packet.id, packet.tag, link_name(link)) +
                                                      tuple(-1 if time is None else time for time in times)))
    for event in model.log:
        if event[2] != "allocate":
            print("reservation %d router %d %s %s" % (event[0], event[1], event[2], " ".join(str(e) for e in event[3:7])))
    print("model: %d packets, %s by cycle %d" % (len(model.packets), "all delivered" if finished else "NOT delivered",
                                                  model.cycle))
    return 0 if finished else 1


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
    parser.add_argument("--timeline", metavar="CASE", help="run one phase of a case file cycle by cycle")
    parser.add_argument("--phase", type=int, default=0, help="phase of --timeline")
    parser.add_argument("--threshold", type=int, default=0, help="anti-starvation threshold of --timeline, 0 for none")
    parser.add_argument("--limit", type=int, default=20000, help="last cycle of --timeline")
    args = parser.parse_args()
    if args.timeline:
        return timeline(args.timeline, args.phase, args.threshold, args.limit)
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
