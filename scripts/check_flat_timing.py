#!/usr/bin/env python3
# Flat timing check of the row and its routers
import fnmatch
import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROLES = {"SS": "slow", "FF": "fast", "TT": "typical"}
CLASSES = ("local", "north", "south", "west", "east")
SPINE_GROUPS = ("cfg", "events", "reset")
report_lines = []


def setting(name, default):
    return os.environ.get(name) or default


def say(line=""):
    print(line, flush=True)
    report_lines.append(line)


def fail(detail):
    print(f"FAIL flat_timing: {detail}")
    sys.exit(1)


def port_budget(toml_path, port_name, direction):
    # Take the first [[timing.port]] entry of the func mode that matches, as the sign-off does
    with open(toml_path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    for entry in entries:
        if "func" in entry.get("modes", ["func"]) and fnmatch.fnmatchcase(port_name, entry["name"]):
            return entry[f"{'input' if direction == 'in' else 'output'}_ns"][1] * 1000.0
    fail(f"{toml_path} gives no func budget for {port_name}")


def run_session(mode, corner, paths, output):
    # Run one sta session for a mode and corner, keeping its log
    log = f"{output}/{mode}_{corner}.log"
    figures = f"{output}/{mode}_{corner}.tsv"
    if os.path.exists(figures):
        os.remove(figures)
    environment = {**os.environ, "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_OUT": figures,
                   "FLAT_ROUTER_NETLIST": paths["router_netlist"], "FLAT_ROW_NETLIST": paths["row_netlist"],
                   "FLAT_ROUTER_SPEF": paths["router_spef"].format(corner=corner, role=ROLES[corner]),
                   "FLAT_ROW_SPEF": paths["row_spef"].format(corner=corner, role=ROLES[corner])}
    command = [setting("STA", "sta"), "-no_splash", "-exit", "-threads", "1", "scripts/flat_timing.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, text=True)
    lines = open(log).read().splitlines()
    failures = [line[5:] for line in lines if line.startswith("FAIL ")]
    done = any(line.startswith(f"flat {mode} {corner}: done") for line in lines)
    if result.returncode != 0 or failures or not done:
        reason = failures[-1] if failures else f"exit {result.returncode}, last line: {lines[-1] if lines else 'none'}"
        return None, f"{mode} {corner} did not finish: {reason} (log {log})"
    return figures, None


def slack(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: slack {text!r} not understood")


def read_figures(path):
    # Parse a session's figures, refusing any line of unknown form
    figures = {"overall": {}, "link": {}, "spine": {}, "mean": {}, "port": [], "untimed": []}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path} line {number}"
        try:
            if fields[0] == "overall" and len(fields) == 3 and fields[1] in ("setup", "hold"):
                figures["overall"][fields[1]] = float(fields[2])
            elif fields[0] == "link" and len(fields) == 5:
                figures["link"][(int(fields[1]), fields[2])] = (slack(fields[3], where), slack(fields[4], where))
            elif fields[0] == "spine" and len(fields) == 5 and fields[1] in SPINE_GROUPS:
                figures["spine"][(fields[1], int(fields[2]))] = (slack(fields[3], where), slack(fields[4], where))
            elif fields[0] == "mean" and len(fields) == 3:
                figures["mean"][fields[1]] = float(fields[2])
            elif fields[0] == "port" and len(fields) == 6 and fields[1] in CLASSES and fields[2] in ("in", "out"):
                figures["port"].append((fields[1], fields[2], int(fields[3]), fields[4], float(fields[5])))
            elif fields[0] == "untimed" and len(fields) == 5:
                figures["untimed"].append(fields[4])
            else:
                raise ValueError
        except ValueError:
            fail(f"{where} not understood: {line!r}")
    if set(figures["overall"]) != {"setup", "hold"}:
        fail(f"{path} lacks the overall slack")
    return figures


def judge_slacks(label, setup, hold, faults):
    # Any missing or negative slack fails
    text = lambda value: "no path" if value is None else f"{value:8.1f}"
    verdict = "ok"
    if setup is None or hold is None:
        verdict = "NO PATH"
        faults.append(f"{label} has no timed path")
    elif setup < 0 or hold < 0:
        verdict = "NEGATIVE"
        faults.append(f"{label} setup {setup:.1f} hold {hold:.1f} ps")
    say(f"  {label:<34} {text(setup)} {text(hold)}  {verdict}")


def budget_table(figures, faults, label):
    # Compare each router port budget with the block budget plus buffer, wire and clock offset
    # An input arrives at the router pin at the row's mean arrival plus the block budget plus the port buffer and
    # wire, and the router's budget counts from its own mean arrival, so the offset is the row mean less the
    # router's. An output has the opposite offset.
    means = figures["mean"]
    if "row" not in means or any(str(k) not in means for k in range(8)):
        fail(f"{label}: mean arrivals missing for {sorted(set(['row'] + [str(k) for k in range(8)]) - set(means))}")
    say(f"  {'port':<6} {'dir':<4} {'router':>7} {'block':>7} {'buffer+wire':>12} {'offset':>7} {'sum':>7} "
        f"{'margin':>7}  worst bit")
    for port_class in CLASSES:
        for direction in ("in", "out"):
            measured = [entry for entry in figures["port"] if entry[0] == port_class and entry[1] == direction]
            router_budget = port_budget("signoff/router.toml", f"{port_class}_{direction}_valid", direction)
            block_name = f"{port_class}0_{direction}_valid" if port_class in ("local", "north", "south") \
                else f"{port_class}_{direction}_valid"
            block_budget = port_budget("signoff/noc_row.limits.toml", block_name, direction)
            if not measured:
                faults.append(f"{label}: no timed {port_class} {direction} port")
                say(f"  {port_class:<6} {direction:<4} {router_budget:7.0f} {block_budget:7.0f}  no timed port")
                continue
            worst = None
            for _, _, k, name, delay in measured:
                offset = means["row"] - means[str(k)] if direction == "in" else means[str(k)] - means["row"]
                total = block_budget + delay + offset
                if worst is None or total > worst[0]:
                    worst = (total, delay, offset, name)
            total, delay, offset, name = worst
            margin = router_budget - total
            say(f"  {port_class:<6} {direction:<4} {router_budget:7.0f} {block_budget:7.0f} {delay:12.1f} {offset:7.1f} "
                f"{total:7.1f} {margin:7.1f}  {name}{'' if margin >= 0 else '  NOT COVERED'}")
            if margin < 0:
                faults.append(f"{label}: {port_class} {direction} budget {router_budget:.0f} ps not covered "
                              f"({total:.1f} ps at {name})")
    spine_budget = port_budget("signoff/router.toml", "cfg[0]", "in")
    say(f"  {'spine':<6} {'both':<4} {spine_budget:7.0f} {'none':>7}  a row register one pitch away, "
        f"covered by the spine slacks above")


def main():
    modes = setting("FLAT_MODES", "func scan").split()
    corners = setting("FLAT_CORNERS", "SS FF").split()
    output = setting("CHECK_OUT", "build/checks/flat_timing")
    os.makedirs(output, exist_ok=True)
    paths = {
        "router_netlist": setting("ROUTER_NETLIST", "build/signoff/router/layout/final.v"),
        "row_netlist": setting("NOC_ROW_NETLIST", "build/signoff/noc_row/layout/final.v"),
        "router_spef": setting("ROUTER_SPEF", "build/signoff/router/parasitics/{corner}.spef"),
        "row_spef": setting("NOC_ROW_SPEF", "build/signoff/noc_row/parasitics/{corner}.spef"),
    }
    for corner in corners:
        if corner not in ROLES:
            fail(f"unknown corner {corner}")
        for name, path in paths.items():
            if not os.path.isfile(path.format(corner=corner, role=ROLES[corner])):
                fail(f"cannot read {path.format(corner=corner, role=ROLES[corner])} ({name})")
    say(f"flat_timing: router {paths['router_netlist']}, row {paths['row_netlist']}")
    say(f"flat_timing: parasitics {paths['router_spef']}, {paths['row_spef']}")

    # Run the sessions, two at a time
    sessions = [(mode, corner) for mode in modes for corner in corners]
    say(f"flat_timing: running {len(sessions)} sessions: {', '.join(f'{m} {c}' for m, c in sessions)}")
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda session: run_session(*session, paths, output), sessions))
    for figures_path, reason in results:
        if reason:
            fail(reason)

    # Report and judge each session
    faults = []
    overall = []
    for (mode, corner), (figures_path, _) in zip(sessions, results):
        figures = read_figures(figures_path)
        label = f"{mode} {corner}"
        say()
        say(f"flat_timing: {label}")
        say(f"  {'paths':<34} {'setup':>8} {'hold':>8}  (ps)")
        judge_slacks("all", figures["overall"]["setup"], figures["overall"]["hold"], faults)
        overall.append(f"{label} {figures['overall']['setup']:.1f}/{figures['overall']['hold']:.1f}")
        for k in range(7):
            for direction, text in (("eastbound", f"router {k} east -> router {k + 1} west"),
                                    ("westbound", f"router {k + 1} west -> router {k} east")):
                if (k, direction) not in figures["link"]:
                    fail(f"{figures_path} lacks link {k} {direction}")
                judge_slacks(f"{label} {text}"[len(label) + 1:], *figures["link"][(k, direction)], faults)
        for group in SPINE_GROUPS:
            entries = [figures["spine"].get((group, k)) for k in range(8)]
            if None in entries:
                fail(f"{figures_path} lacks spine {group} for some router")
            setups = [entry[0] for entry in entries]
            holds = [entry[1] for entry in entries]
            setup = None if None in setups else min(setups)
            hold = None if None in holds else min(holds)
            judge_slacks(f"spine {group} (8 routers)", setup, hold, faults)
        if mode == "func":
            say()
            say(f"  port budgets at {corner} (ps)")
            budget_table(figures, faults, label)
            if figures["untimed"]:
                say(f"  {len(figures['untimed'])} ports have no timed path, first {figures['untimed'][0]}")

    with open(f"{output}/report.txt", "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    missing = [name for name in ("func", "scan") if name not in modes] + \
        [name for name in ("SS", "FF") if name not in corners]
    if missing:
        faults.append(f"not run for {', '.join(missing)}")
    if faults:
        fail(f"{len(faults)} faults, first: {'; '.join(faults[:4])}")
    print(f"PASS flat_timing: setup/hold WNS {', '.join(overall)} ps, 14 link groups, spine and port budgets covered")


if __name__ == "__main__":
    main()
