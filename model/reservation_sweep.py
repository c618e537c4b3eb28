#!/usr/bin/env python3
# Reservation sweep cases at every router column
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import noc_model as m
import gen_cases as g

Y = 3


def north(k):
    return m.bit(k, 1)


def south(k):
    return m.bit(k, 5)


def local(k):
    return m.bit(k, Y)


def east_of(k):
    return m.east_agent(Y) if k == 7 else m.bit(k + 1, Y)


def west_of(k):
    return m.west_agent(Y) if k == 0 else m.bit(k - 1, Y)


def west_source(k):
    return m.LINK_WEST if k == 0 else k - 1


def east_source(k):
    return m.LINK_EAST if k == 7 else k + 1


def model_checks(case, model, tags):
    """Exact model timing: each tail by the model's cycle and each head no earlier than the model's."""
    for packet in model.packets:
        if packet.tag not in tags:
            continue
        for link in packet.outputs:
            case.latest(packet.tag, link, packet.tail_out[link])
            case.after(packet.tag, link, packet.head_out[link])


def age_sweep(name, threshold, release, spacing, held, parity, columns=range(8)):
    """At every router and in both classes, the class VCs of one output (north or south) are held while two unicast
    heads for it wait from the start and four multicast heads from four inputs start to starve in turn. The output
    then opens one VC of each class. The multicasts must be allocated there in the order in which they started to
    starve and the unicasts after them, and a unicast for east sent while the oldest reservation holds east must
    follow it. Parity 1 swaps the two VCs of each class."""
    port = "north" if held == m.NORTH else "south"
    case = g.CaseFile(name, Y, "Reservation sweep at threshold %d over routers 0 to 7 and both classes: %s held from "
                      "reset, unicasts for it waiting, four multicasts starving in turn from four inputs, and a head "
                      "refused on east" % (threshold, port))
    case.configure(0, -1, g.threshold_value(threshold))
    groups = []
    extra = []
    base = 8 if held == m.NORTH else 16
    for k in columns:
        # Open one VC of each class at the release and keep the other held
        case.hold(base + k, -1, release, 0x5)
        case.hold(base + k, -1, 100000, 0xA)
    for k in columns:
        target = north(k) if held == m.NORTH else south(k)
        other = 16 + k if held == m.NORTH else 8 + k
        for c in range(2):
            a = 2 * c + (k + parity) % 2
            b = 2 * c + 1 - (k + parity) % 2
            first = 5 * c
            times = [first, first + 10, first + 10 + spacing, first + 10 + 2 * spacing]
            if held == m.NORTH:
                heads = [g.single(case, 0, west_source(k), times[0], 1 << a, target | east_of(k)),
                         g.single(case, 0, east_source(k), times[1], 1 << b, target | local(k)),
                         g.single(case, 0, other, times[2], 1 << a, target | local(k)),
                         g.single(case, 0, k, times[3], 1 << b, target | south(k))]
            else:
                heads = [g.single(case, 0, k, times[0], 1 << a, target | east_of(k)),
                         g.single(case, 0, east_source(k), times[1], 1 << b, target | west_of(k)),
                         g.single(case, 0, west_source(k), times[2], 1 << a, target | local(k)),
                         g.single(case, 0, other, times[3], 1 << a, target | local(k))]
            if held == m.NORTH:
                unicast = [g.single(case, 0, other, first + 10, 1 << b, target),
                           g.single(case, 0, east_source(k), first + 20, 1 << a, target)]
                refused = g.single(case, 0, k, first + 10 + 3 * spacing, 1 << a, east_of(k))
            else:
                unicast = [g.single(case, 0, other, first + 10, 1 << b, target),
                           g.single(case, 0, east_source(k), first + 20, 1 << a, target)]
                refused = g.single(case, 0, k, first + 10 + 3 * spacing, 1 << b, east_of(k))
                westward = g.single(case, 0, k, first + 20 + 3 * spacing, 1 << b, west_of(k))
                extra.append((k, heads[1], westward))
            groups.append((k, c, base + k, unicast, heads, refused))

    # A head for west waits behind the east input's reservation, which holds west. At router 0 west is the exit, taken
    # last, and at router 7 the exit does not hold the head ahead of it, so their turns are left to the model's timing.
    for k, holder, tag in extra:
        if 0 < k < 7:
            case.before(holder, tag, k - 1)
    return case, groups


def east_link(k):
    return m.LINK_EAST if k == 7 else k + 1


def sweep_checks(case, groups, release):
    for k, c, held, unicast, heads, refused in groups:
        for n in range(len(heads) - 1):
            case.before(heads[n], heads[n + 1], held)
        for tag in unicast:
            case.before(heads[-1], tag, held)
        # The end-agent exit is taken last, so at router 7 the head for the east agent is not refused while north is awaited
        if k == 7:
            case.before(refused, heads[0], east_link(k))
        else:
            case.before(heads[0], refused, east_link(k))
        for n, tag in enumerate(heads):
            case.bound(tag, release, g.reservation_bound(0, 2 * (n + 1)))


def build(folder, name, threshold, release, spacing, held, parity, columns=range(8)):
    case, groups = age_sweep(name, threshold, release, spacing, held, parity, columns)
    sweep_checks(case, groups, release)
    model = g.checked_phase(case, 0, 3000)
    base = m.case_model(case.row_id, case.streams, case.holds, 0)
    base.run(3000)
    failures = g.judge(case, 0, base)
    print("%s: %d checks fail without reservations" % (name, len(failures)))
    if not failures:
        raise RuntimeError("%s passes without reservations" % name)
    model_checks(case, model, {stream[0] for stream in case.streams})
    for event in model.log:
        if event[2] != "allocate":
            print("reservation %d router %d %s %s" % (event[0], event[1], event[2], " ".join(str(e) for e in event[3:7])))
    print("model: last cycle %d" % model.cycle)
    case.write(folder)


def rotation(folder, name, rounds, spacing):
    """Three heads of each class in turn to every block output, each after an idle spell of its class there, so that
    the bench checks the VC that each takes against the rotation."""
    case = g.CaseFile(name, Y, "VC rotation at every block output: %d heads of each class in turn, %d cycles apart"
                      % (rounds, spacing))
    for n in range(rounds):
        for c in range(2):
            start = n * spacing + 5 * c
            vcs = 0x3 << 2 * c
            for k in range(8):
                g.single(case, 0, k, start, vcs, north(k))
                g.single(case, 0, k, start + 10, vcs, south(k))
                g.single(case, 0, (k + 1) % 8, start + 20, vcs, local(k))
            g.single(case, 0, 1, start + 30, vcs, m.west_agent(Y))
            g.single(case, 0, 6, start + 30, vcs, m.east_agent(Y))
    model = g.checked_phase(case, 0, 3000)
    model_checks(case, model, {stream[0] for stream in case.streams})
    print("model: last cycle %d" % model.cycle)
    case.write(folder)


def write_cases(folder):
    rotation(folder, "vc_rotation.txt", 3, 60)
    build(folder, "reservation_sweep_north.txt", 16, 150, 12, m.NORTH, 0)
    build(folder, "reservation_sweep_north_swapped.txt", 16, 150, 12, m.NORTH, 1)
    build(folder, "reservation_sweep_south_even.txt", 16, 150, 16, m.SOUTH, 0, range(0, 8, 2))
    build(folder, "reservation_sweep_south_even_swapped.txt", 16, 150, 16, m.SOUTH, 1, range(0, 8, 2))
    build(folder, "reservation_sweep_south_odd.txt", 16, 150, 16, m.SOUTH, 0, range(1, 8, 2))
    build(folder, "reservation_sweep_south_odd_swapped.txt", 16, 150, 16, m.SOUTH, 1, range(1, 8, 2))


if __name__ == "__main__":
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    os.makedirs(out, exist_ok=True)
    write_cases(os.path.normpath(out))
