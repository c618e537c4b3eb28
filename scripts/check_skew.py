#!/usr/bin/env python3
# Clock skew and insertion check of the router and the row
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROLES = {"SS": "slow", "FF": "fast", "TT": "typical"}
JUDGED_GROUPS = ("local", "north", "south", "west", "east", "cfg", "event")
PORT_LIMIT_PS = 10.0
ADJACENT_LIMIT_PS = 40.0


def setting(name, default):
    return os.environ.get(name) or default


def fail(detail):
    print(f"FAIL skew: {detail}")
    sys.exit(1)


def run_session(script, environment, log):
    # Run one OpenROAD session a corner, keeping its log and showing its progress lines
    command = [setting("OPENROAD", "openroad"), "-exit", "-no_splash", "-no_init", "-threads", "1", script]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment, "THREADS": "1"},
                                stdout=handle, stderr=subprocess.STDOUT, text=True)
    lines = open(log).read().splitlines()
    failures = [line[5:] for line in lines if line.startswith("FAIL ")]
    if result.returncode != 0 or failures:
        reason = failures[-1] if failures else f"exit {result.returncode}, last line: {lines[-1] if lines else 'none'}"
        return lines, reason
    return lines, None


def read_figures(path):
    # Parse a session's arrivals, refusing any line of unknown form
    figures = {"mean": None, "port_arrival": None, "port_register": [], "router_clk": {}}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] in ("mean", "port_arrival") and len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            elif fields[0] == "port_register" and len(fields) == 4:
                figures["port_register"].append((fields[1], fields[2], float(fields[3])))
            elif fields[0] == "router_clk" and len(fields) == 3:
                figures["router_clk"][int(fields[1])] = float(fields[2])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path} line {number} not understood: {line!r}")
    if figures["mean"] is None:
        fail(f"{path} gives no mean arrival")
    return figures


def main():
    corners = setting("SKEW_CORNERS", "SS FF TT").split()
    output = setting("CHECK_OUT", "build/checks/skew")
    os.makedirs(output, exist_ok=True)
    router_layout = setting("ROUTER_LAYOUT", "build/router/final.odb")
    router_spef = setting("ROUTER_SPEF", "build/signoff/router/parasitics/{corner}.spef")
    row_layout = setting("NOC_ROW_LAYOUT", "build/noc_row/final.odb")
    row_spef = setting("NOC_ROW_SPEF", "build/signoff/noc_row/parasitics/{corner}.spef")
    router_lib = setting("ROUTER_LIB", "build/router/views/router_{role}.lib")
    levels = setting("SKEW_LEVELS", "router noc_row").split()
    if not levels or set(levels) - {"router", "noc_row"} or "router" not in levels:
        fail(f"SKEW_LEVELS must be 'router' or 'router noc_row', not {levels}")
    with_row = "noc_row" in levels

    faults = []
    summary = []
    for corner in corners:
        if corner not in ROLES:
            fail(f"unknown corner {corner}")
        role = ROLES[corner]
        router_out = f"{output}/router_{corner}.tsv"
        row_out = f"{output}/noc_row_{corner}.tsv"
        for stale in (router_out, row_out):
            if os.path.exists(stale):
                os.remove(stale)

        # Measure the router and the row at this corner, side by side
        print(f"skew: {corner}: router {router_layout}" + (f", row {row_layout}" if with_row else ", row not run"),
              flush=True)
        jobs = [
            ("scripts/skew_router.tcl", {"SKEW_CORNER": corner, "SKEW_LAYOUT": router_layout,
                                         "SKEW_SPEF": router_spef.format(corner=corner, role=role),
                                         "SKEW_OUT": router_out}, f"{output}/router_{corner}.log"),
            ("scripts/skew_row.tcl", {"SKEW_CORNER": corner, "SKEW_LAYOUT": row_layout,
                                      "SKEW_SPEF": row_spef.format(corner=corner, role=role),
                                      "SKEW_ROUTER_LIB": router_lib.format(corner=corner, role=role),
                                      "SKEW_OUT": row_out}, f"{output}/noc_row_{corner}.log"),
        ][:2 if with_row else 1]
        with ThreadPoolExecutor(max_workers=2) as pool:
            results = list(pool.map(lambda job: run_session(*job), jobs))
        for (script, _, log), (lines, reason) in zip(jobs, results):
            for line in lines:
                if line.startswith("skew "):
                    print(f"  {line}")
            if reason:
                fail(f"{corner}: {os.path.basename(script)} did not finish: {reason} (log {log})")
        router = read_figures(router_out)
        if router["port_arrival"] is None:
            fail(f"{router_out} gives no clk port arrival")

        # Judge the router's port registers against its own mean
        judged = [entry for entry in router["port_register"] if entry[0] in JUDGED_GROUPS]
        missing = [group for group in JUDGED_GROUPS if not any(entry[0] == group for entry in judged)]
        if missing:
            faults.append(f"{corner}: no port register found for {', '.join(missing)}")
            continue
        group, name, arrival = max(judged, key=lambda entry: abs(entry[2] - router["mean"]))
        spread = arrival - router["mean"]
        print(f"skew: {corner}: router port registers up to {spread:+.1f} ps from its mean ({group}, {name})")
        if abs(spread) > PORT_LIMIT_PS:
            faults.append(f"{corner} router port register {name} {spread:+.1f} ps from the router mean")
        if not with_row:
            summary.append(f"{corner} port {abs(spread):.1f}")
            continue
        row = read_figures(row_out)
        if sorted(row["router_clk"]) != list(range(8)):
            fail(f"{row_out} gives clk pins of routers {sorted(row['router_clk'])}, not 0 to 7")

        # Judge adjacent router clk pins
        pins = row["router_clk"]
        adjacent = [(k, pins[k + 1] - pins[k]) for k in range(7)]
        k, skew = max(adjacent, key=lambda entry: abs(entry[1]))
        print(f"skew: {corner}: router clk pins {' '.join(f'{pins[k]:.1f}' for k in range(8))} ps, "
              f"largest adjacent skew {skew:+.1f} ps (routers {k}, {k + 1})")
        if abs(skew) > ADJACENT_LIMIT_PS:
            faults.append(f"{corner} adjacent skew {skew:+.1f} ps between routers {k} and {k + 1}")

        # Judge router port registers against the row's mean
        # A router register's arrival in the row is its clk pin's arrival plus its latency inside the router,
        # which is its arrival alone less the arrival at the clk port (the driving cell's delay).
        insertion = router["mean"] - router["port_arrival"]
        worst = (0.0, None, None)
        for k in range(8):
            offset = pins[k] + insertion - row["mean"]
            print(f"skew: {corner}: router {k} mean register {offset:+.1f} ps from the row mean {row['mean']:.1f} ps")
            for group, name, arrival in judged:
                register = pins[k] + arrival - router["port_arrival"] - row["mean"]
                if abs(register) > abs(worst[0]):
                    worst = (register, k, name)
        offset, k, name = worst
        print(f"skew: {corner}: router port registers up to {offset:+.1f} ps from the row mean (router {k}, {name})")
        if abs(offset) > PORT_LIMIT_PS:
            faults.append(f"{corner} router {k} port register {name} {offset:+.1f} ps from the row mean")
        summary.append(f"{corner} adjacent {abs(skew):.1f}, port {abs(spread):.1f}, row {abs(offset):.1f}")

    missing = [corner for corner in ROLES if corner not in corners]
    if missing:
        faults.append(f"not run at {', '.join(missing)}")
    if faults:
        fail("; ".join(faults) + f" (limits {PORT_LIMIT_PS:.0f} and {ADJACENT_LIMIT_PS:.0f} ps)")
    if not with_row:
        fail(f"router only ({'; '.join(summary)} ps); the row was not run (SKEW_LEVELS=router)")
    print(f"PASS skew: {'; '.join(summary)} ps on {router_layout} and {row_layout} "
          f"(limits: port registers {PORT_LIMIT_PS:.0f}, adjacent clk pins {ADJACENT_LIMIT_PS:.0f})")


if __name__ == "__main__":
    main()
