#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
CORNER_OF_ROLE = {"slow": "SS", "typical": "TT", "fast": "FF"}

# targets of the specification that no report states as a limit
PLANNED_INSTANCES = 50000
ASPECT_RATIO = 2.0

# port groups by interface, with the direction that their budget applies to
INTERFACES = (
    ("events", "input", ("ev_i_vld", "ev_i_data")),
    ("time base", "input", ("tb_time",)),
    ("export ready", "input", ("exp_tready",)),
    ("pass-through", "output", ("ev_o_vld", "ev_o_data", "ev_o_ticket")),
    ("export", "output", ("exp_tvalid", "exp_tdata", "exp_tkeep", "exp_tlast")),
    ("ring", "input", ("ring_i_vld", "ring_i_sop", "ring_i_data")),
    ("ring", "output", ("ring_o_vld", "ring_o_sop", "ring_o_data")),
    ("scan", "input", ("scan_in",)),
    ("scan", "output", ("scan_out",)),
)

BENCH_GOALS = (
    ("bench_events_per_cycle", "sustained event rate", "events a cycle", 4),
    ("bench_lost_events", "lost events", "events", 0),
    ("bench_seq_gaps", "sequence gaps", "gaps", 0),
    ("bench_latency_spread", "pass-through latency spread", "cycles", 0),
    ("bench_records_per_cycle", "saturated record rate", "records a cycle", 4),
)


class Missing(Exception):
    pass


def need(condition, figure, detail):
    if not condition:
        raise Missing(f"{figure}: {detail}")


def read_text(path, figure):
    need(os.path.isfile(path), figure, f"{path} is missing")
    with open(path) as channel:
        return channel.read()


# clock report lines, one pattern each; a line that none of them reads stops the report
CLOCK_LINES = (
    ("section", r"mode (?P<mode>\w+), (?P<role>\w+) corner, (?P<parasitics>\w+) parasitics"),
    ("figure", r"  figure (?P<mode>\w+) (?P<role>\w+) (?P<quantity>\w+) (?P<value>-?\d+(?:\.\d+)?) (?P<unit>\w+)"
               r"(?: at (?P<pin>\S+))?"),
    ("stray_pin", r"    clock pin (?P<what>off the clock trees|without arrival): (?P<pin>\S+)"),
    ("no_arrival", r"  no (?P<group>\w+) clock pin has an arrival"),
    ("slew_over", r"    (?P<slew>[\d.]+) ps at (?P<pin>\S+)"),
    ("trunk", r"trunk: (?P<nets>\d+) nets, (?P<length>[\d.]+) um of wire \((?P<layers>[^)]*)\)"),
    ("check", r"(?P<what>\S.*?)\s+(?P<value>-?[\d.]+)\s+limit (?P<direction>max|min) (?P<limit>[\d.]+)\s+(?P<verdict>pass|FAIL)"),
)


def read_clock_report(path, role):
    figure = f"clock report, {role} corner"
    text = read_text(path, figure)
    mode = None
    result = {"figures": {}, "checks": {}, "stray": {}, "over": {}}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        for name, pattern in CLOCK_LINES:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            raise Missing(f"{figure}: {path}:{number} cannot be read: {line!r}")
        fields = match.groupdict()
        where = f"{path}:{number}"
        if name == "section":
            need(fields["role"] == role, figure, f"{where} is for the {fields['role']} corner")
            need(fields["parasitics"] == "extracted", figure, f"{where} is on {fields['parasitics']} parasitics")
            mode = fields["mode"]
        elif name == "check":
            result["checks"][fields["what"]] = (float(fields["value"]), fields["direction"], float(fields["limit"]))
        elif name == "trunk":
            result["trunk"] = fields
        elif name == "no_arrival":
            raise Missing(f"{figure}: {where} says that no {fields['group']} clock pin has an arrival")
        else:
            need(mode is not None, figure, f"{where} comes before any mode")
            if name == "figure":
                need((fields["mode"], fields["role"]) == (mode, role), figure,
                     f"{where} is for {fields['mode']} at the {fields['role']} corner, in the {mode} section")
                key = (mode, fields["quantity"])
                need(key not in result["figures"], figure, f"{where} repeats {fields['quantity']} of {mode}")
                result["figures"][key] = (float(fields["value"]), fields["unit"], fields["pin"])
            elif name == "stray_pin":
                result["stray"].setdefault((mode, fields["what"]), []).append(fields["pin"])
            else:
                result["over"].setdefault(mode, []).append((float(fields["slew"]), fields["pin"]))
    return result


def read_sta(folder, mode, corner):
    figure = f"timing, {mode} at {corner}"
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    text = read_text(path, figure)
    table = {"slack": [], "budgets": {}, "periods": {}, "registers": [], "macros": set()}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            need(len(fields) == 7, figure, f"{path}: slack line {line!r} has {len(fields)} fields")
            table["slack"].append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            edge = "max" if "-max" in fields else "min"
            port = fields[-1].removeprefix("ports:")
            table["budgets"][(port, edge)] = float(fields[2])
        elif fields[0] == "clock":
            table["periods"][fields[1]] = float(fields[2])
        elif fields[0] == "register":
            table["registers"].append((max(float(fields[6]), float(fields[7])), fields[1]))
        elif fields[0] == "macro_pin":
            table["macros"].add(fields[1].rsplit("/", 1)[0])
    need(table["slack"], figure, f"{path} has no slack lines")
    need("clk" in table["periods"], figure, f"{path} has no clock clk")
    return table


# the included files' entries come ahead of the configuration's own
def read_config(path):
    own = tomllib.loads(read_text(path, "sign-off configuration"))
    includes = own.get("include", [])
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    parts = [tomllib.loads(read_text(os.path.join(root, name), "sign-off configuration")) for name in
             ([includes] if isinstance(includes, str) else includes)] + [own]
    return {
        "timing": {"port": [entry for part in parts for entry in part.get("timing", {}).get("port", [])]},
        "goal": [entry for part in parts for entry in part.get("goal", [])],
    }


def literal(name):
    return f"``{name}``"


def literal_path(text):
    return " to ".join(literal(name) for name in text.split(" to "))


def port_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def spec_budget(limits, port, mode, direction):
    for entry in limits["timing"]["port"]:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(port, entry["name"]) and f"{direction}_ns" in entry:
            return entry[f"{direction}_ns"]
    raise Missing(f"budget of {port} in {mode}: no [[timing.port]] entry of the limits matches")


class Report:
    def __init__(self, run, verdict):
        self.run = run
        self.verdict = verdict
        self.groups = []

    def group(self, title, note=None):
        self.groups.append((title, note, []))

    def add(self, target, limit, measured, margin, base, where, unit, estimate=False, digits=1):
        def number(value):
            text = f"{value:,.{digits}f}"
            return text + unit if unit == "%" else f"{text} {unit}".rstrip()
        limit_text = limit if isinstance(limit, str) else number(limit)
        measured_text = measured if isinstance(measured, str) else number(measured)
        if estimate:
            measured_text += " (estimate)"
        margin_text = "--" if margin is None else number(margin)
        share = None if margin is None or not base else 100.0 * margin / base
        share_text = "--" if share is None else f"{share:+.{2 if abs(share) < 1 else 1}f}%"
        self.groups[-1][2].append((target, limit_text, measured_text, margin_text, share_text, where))

    def write(self, path, commit):
        lines = [f".. generated by scripts/margin_report.py from the outputs of run {self.run}, do not edit", ""]
        title = f"Margins of run {self.run}"
        lines += [title, "=" * len(title), ""]
        lines += [
            "This page is generated by ``scripts/margin_report.py`` from the outputs of a run.",
            f"Every figure below was measured by run {self.run} at commit {commit}. The margin is",
            "positive where a target is met. Its share is of the limit, and for a slack of the",
            "clock period. A figure marked as an estimate rests on the typical-only views or the",
            "specified power of the regfile and RAM macros. The sign-off verdict of the run",
            f"was {self.verdict}.",
            "",
        ]
        for title, note, rows in self.groups:
            lines += [title, "-" * len(title), ""]
            if note:
                lines += [note, ""]
            lines += [".. list-table::", "   :header-rows: 1", "   :widths: 26 12 16 12 8 26", "",
                      "   * - Target", "     - Limit", "     - Measured", "     - Margin", "     - Share",
                      "     - Worst at"]
            for row in rows:
                lines.append(f"   * - {row[0]}")
                lines += [f"     - {cell}" for cell in row[1:]]
            lines.append("")
        with open(path, "w") as channel:
            channel.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--config", default="signoff/nel.toml")
    # a run whose sign-off, reports and own steps lie elsewhere (the hold ECO, whose
    # floorplan and feed points are the released build's)
    parser.add_argument("--signoff-dir", help="default: BUILD/signoff/nel")
    parser.add_argument("--reports", help="default: BUILD/nel/reports")
    parser.add_argument("--steps", help="default: BUILD/signoff/steps")
    parser.add_argument("--floorplan-log", help="default: BUILD/nel/logs/floorplan.log")
    parser.add_argument("--power-sources", help="default: REPORTS/nel.power.toml")
    arguments = parser.parse_args()
    try:
        report = build(arguments)
    except Missing as problem:
        sys.exit(f"margin_report: missing figure, {problem}")
    report.write(arguments.output, arguments.commit)


def build(arguments):
    signoff = arguments.signoff_dir or os.path.join(arguments.build, "signoff", "nel")
    reports = arguments.reports or os.path.join(arguments.build, "nel", "reports")
    steps = arguments.steps or os.path.join(arguments.build, "signoff", "steps")
    floorplan_log = arguments.floorplan_log or os.path.join(arguments.build, "nel", "logs", "floorplan.log")
    power_sources = arguments.power_sources or os.path.join(reports, "nel.power.toml")
    limits = read_config(arguments.config)
    data = json.loads(read_text(os.path.join(signoff, "report.json"), "sign-off report"))
    figures = data.get("figures", {})
    checks = data.get("checks", {})

    def figure(name):
        need(name in figures, name, "not in report.json")
        return figures[name]

    def item(check, name):
        for entry in checks.get(check, {}).get("items", []):
            if entry["name"] == name:
                return entry["text"]
        raise Missing(f"{check} {name}: no such item in report.json")

    def goal(name):
        for entry in limits.get("goal", []):
            if entry["figure"] == name:
                return entry
        raise Missing(f"{name}: no [[goal]] in {arguments.config} or its includes")

    sta = {(mode, corner): read_sta(signoff, mode, corner) for mode in MODES for corner in CORNERS}
    need("verdict" in data, "sign-off verdict", "not in report.json")
    report = Report(arguments.run, data["verdict"])

    # slack per mode and corner
    report.group("Setup and hold", "Macro paths start or end at a regfile or RAM pin, and their slack rests on "
                                   "the typical-only macro views at every corner.")
    for check, figure_kind, edge in (("setup", "setup", "max"), ("hold", "hold", "min")):
        for mode in MODES:
            for corner in CORNERS:
                table = sta[(mode, corner)]
                slack = figure(f"{figure_kind}_slack_{mode}_{corner}_ns") * 1000
                text = item("slack", f"{check}/{mode}/{corner}")
                path = re.search(r"\), (\S+ to [^;\s]+)", text)
                need(path, f"{check}/{mode}/{corner}", f"path not read from {text!r}")
                macro = any(name in path.group(1) for name in table["macros"])
                report.add(f"{check} slack, ``{mode}`` at {corner}", "0 ps", slack, slack,
                           table["periods"]["clk"] * 1000, literal_path(path.group(1)), "ps", macro)
        worst = None
        for (mode, corner), table in sta.items():
            for kind, check_name, slack, end, start in table["slack"]:
                if kind == edge and check_name == check and any(
                        pin.rsplit("/", 1)[0] in table["macros"] for pin in (end, start)):
                    if worst is None or slack < worst[0]:
                        worst = (slack, mode, corner, start, end, table["periods"]["clk"])
        need(worst, f"{check} slack of macro paths", "no path at a macro pin in the timing tables")
        slack = worst[0] * 1000
        report.add(f"{check} slack, macro paths", "0 ps", slack, slack, worst[5] * 1000,
                   f"``{worst[1]}`` at {worst[2]}, {literal_path(worst[3] + ' to ' + worst[4])}", "ps", True)

    # port budgets, as the outside delay that each interface can take
    report.group("Port budgets", "The measured figure is the largest outside delay that the worst port of the "
                                 "interface can take, and for hold the slack with the minimum delay of the "
                                 "specification.")
    for interface, direction, bases in INTERFACES:
        for check in ("setup", "hold"):
            worst = None
            for (mode, corner), table in sta.items():
                kind = "max" if check == "setup" else "min"
                name = check if direction == "input" else f"output {check}"
                for row_kind, row_check, slack, end, start in table["slack"]:
                    port = start if direction == "input" else end
                    if row_kind != kind or row_check != name or port_base(port) not in bases:
                        continue
                    applied = table["budgets"].get((port, kind))
                    need(applied is not None, f"{interface} {direction} budget", f"no {kind} delay on {port}")
                    spec = spec_budget(limits, port, mode, direction)[0 if kind == "min" else 1]
                    margin = slack + (applied - spec) if kind == "max" else slack + (spec - applied)
                    if worst is None or margin < worst[0]:
                        worst = (margin, mode, corner, port, spec, table["periods"]["clk"])
            need(worst, f"{interface} {direction} {check}", "no port path in the timing tables")
            margin, mode, corner, port, spec, period = (value * 1000 if isinstance(value, float) else value
                                                        for value in worst)
            where = f"``{mode}`` at {corner}, ``{port}``"
            if check == "setup":
                report.add(f"{interface}, {direction} delay", spec, spec + margin, margin, spec, where, "ps")
            else:
                report.add(f"{interface}, {direction} hold", f"{spec:g} ps minimum delay", margin, margin, period,
                           where, "ps")

    # clock tree
    clock = {role: read_clock_report(os.path.join(reports, f"clock_report_{role}.txt"), role)
             for role in CORNER_OF_ROLE}

    def clock_figure(role, mode, quantity, unit):
        name = f"{mode} {quantity} at {CORNER_OF_ROLE[role]}"
        need((mode, quantity) in clock[role]["figures"], name, "not in the clock report")
        value, found, pin = clock[role]["figures"][(mode, quantity)]
        need(found == unit, name, f"given in {found}, not {unit}")
        return value, pin

    def clock_check(role, name):
        need(name in clock[role]["checks"], name, f"not in the {role} clock report")
        return clock[role]["checks"][name]

    report.group("Clock tree", "Skew and insertion delay are targets at SS, and sign-off holds the slew at the "
                               "register clock pins to its limit at TT. Both are given at every corner, with a "
                               "limit and margin only where they are judged, and the clock pin slew is measured "
                               "over the macro clock pins too. The slew at every pin of the clock trees is held "
                               "to its limit at every corner.")
    for mode in MODES:
        skew_limit = clock_check("slow", f"{mode} skew over the registers (ps)")[2]
        macro_skew_limit = clock_check("slow", f"{mode} skew with the macro clock pins (ps)")[2]
        insertion_limit = clock_check("slow", f"{mode} insertion delay (ps)")[2]
        text = item("clocks", f"slew/{mode}/TT")
        match = re.match(r"[\d.]+ ps \(at most ([\d.]+)\)", text)
        need(match, f"slew/{mode}/TT", f"cannot read {text!r}")
        pin_slew_limit = float(match.group(1))

        for what in ("off the clock trees", "without arrival"):
            worst = None
            for role, corner in CORNER_OF_ROLE.items():
                count = clock_check(role, f"{mode} clock pins {what}")[0]
                total = clock_figure(role, mode, "clock_pins", "pins")[0]
                if worst is None or count > worst[0]:
                    worst = (count, total, corner, clock[role]["stray"].get((mode, what), []))
            count, total, corner, pins = worst
            where = f"{literal(pins[0])} at {corner}" if pins else "none at SS, TT or FF"
            report.add(f"clock pins {what}, ``{mode}``", "none", f"{count:,.0f} of {total:,.0f}", None, None,
                       where, "", digits=0)

        for role, corner in CORNER_OF_ROLE.items():
            judged = role == "slow"
            early, early_pin = clock_figure(role, mode, "register_earliest", "ps")
            late, late_pin = clock_figure(role, mode, "register_latest", "ps")
            skew = clock_figure(role, mode, "register_skew", "ps")[0]
            leaf = clock_figure(role, mode, "register_latest_leaf", "ps")[1]
            report.add(f"skew over the registers, ``{mode}`` at {corner}", skew_limit if judged else "--", skew,
                       skew_limit - skew if judged else None, skew_limit,
                       f"{literal(early_pin)} to {literal(late_pin)}", "ps")
            core_early_pin = clock_figure(role, mode, "core_earliest", "ps")[1]
            core_late_pin = clock_figure(role, mode, "core_latest", "ps")[1]
            core_skew = clock_figure(role, mode, "core_skew", "ps")[0]
            report.add(f"skew with the macro clock pins, ``{mode}`` at {corner}",
                       macro_skew_limit if judged else "--", core_skew,
                       macro_skew_limit - core_skew if judged else None, macro_skew_limit,
                       f"{literal(core_early_pin)} to {literal(core_late_pin)}", "ps", True)
            report.add(f"insertion delay, ``{mode}`` at {corner}", insertion_limit if judged else "--", late,
                       insertion_limit - late if judged else None, insertion_limit,
                       f"{literal(late_pin)} below {literal(leaf)}", "ps")

            tree_slew, tree_pin = clock_figure(role, mode, "tree_slew", "ps")
            tree_pins = clock_figure(role, mode, "tree_pins", "pins")[0]
            over = clock_figure(role, mode, "pins_over_slew_limit", "pins")[0]
            slew_limit = clock_check(role, f"{mode} {role} clock slew (ps)")[2]
            report.add(f"clock slew at every tree pin, ``{mode}`` at {corner}", slew_limit, tree_slew,
                       slew_limit - tree_slew, slew_limit,
                       f"{literal(tree_pin)}, {over:,.0f} of {tree_pins:,.0f} pins over", "ps")

            judged = role == "typical"
            pin_slew, pin = clock_figure(role, mode, "clock_pin_slew", "ps")
            report.add(f"clock slew at register and macro clock pins, ``{mode}`` at {corner}",
                       pin_slew_limit if judged else "--", pin_slew,
                       pin_slew_limit - pin_slew if judged else None, pin_slew_limit, literal(pin), "ps")

    value, _, limit = clock_check("slow", "trunk wire on M6 and M7 (%)")
    need("trunk" in clock["slow"], "trunk wire", "no trunk line in the slow clock report")
    report.add("trunk wire on M6 and M7", f"at least {limit:g}%", f"{value:.1f}%", value - limit, limit,
               f"{clock['slow']['trunk']['length']} um on {clock['slow']['trunk']['nets']} nets", "%")

    # cells and nets
    report.group("Cells and nets")
    text = read_text(os.path.join(reports, "vt_report.txt"), "SLVT share")
    match = re.search(r"^SLVT share ([\d.]+)%, limit ([\d.]+)%: (pass|FAIL)$", text, re.M)
    need(match, "SLVT share", "no verdict line in vt_report.txt")
    value, limit = float(match.group(1)), float(match.group(2))
    report.add("SLVT share of the cells", f"at most {limit:g}%", f"{value:.1f}%", limit - value, limit, "--", "%")
    worst = None
    for mode in MODES:
        for corner in CORNERS:
            text = item("electrical", f"slew/{mode}/{corner}")
            match = re.match(r"(\d+) pins over; worst (\S+) ([\d.]+) ns \(at most ([\d.]+)\)", text)
            need(match, f"slew/{mode}/{corner}", f"cannot read {text!r}")
            value, limit = float(match.group(3)) * 1000, float(match.group(4)) * 1000
            if worst is None or value > worst[0]:
                worst = (value, limit, mode, corner, match.group(2), match.group(1))
    value, limit, mode, corner, pin, over = worst
    report.add("maximum transition on data nets", limit, value, limit - value, limit,
               f"``{mode}`` at {corner}, ``{pin}``, {over} pins over", "ps")

    # power
    report.group("Power", "The macros draw their specified power (1.5 mW a table macro, 3 mW a buffer macro), "
                          "so the drop is an estimate.")
    text = read_text(power_sources, "feed points")
    feeds = {rail: len(re.findall(r'\["M9"', line)) for rail, line in re.findall(r"^sources\.(\w+) = (.*)$", text, re.M)}
    for rail in ("VDD", "VSS"):
        need(feeds.get(rail), f"feed points of {rail}", "none in nel.power.toml")
        text = item("ir", f"drop/{rail}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d., ]+)\)", text)
        need(match, f"static IR drop of {rail}", f"cannot read {text!r}")
        value, limit = float(match.group(1)), float(match.group(2))
        report.add(f"static IR drop, {rail}", f"{limit:g}%", f"{value:.2f}% ({match.group(3)} mV)", limit - value,
                   limit, f"``{match.group(4)}`` at ({match.group(5)}) um, {feeds[rail]} feed points", "%", True, 2)

    # outline and size
    report.group("Outline and size")
    die = figure("die_area_um2")
    die_goal = goal("die_area_um2")
    need("max" in die_goal, "die_area_um2", "the goal has no max")
    report.add("die area", f"{die_goal['max']:,} um2", f"{die:,.1f} um2", die_goal["max"] - die, die_goal["max"],
               f"{figure('die_width_um'):.3f} x {figure('die_height_um'):.3f} um", "um2")
    text = read_text(floorplan_log, "starting utilization")
    match = re.search(r"^floorplan: starting utilization ([\d.]+)% \(target ([\d.]+)%\)$", text, re.M)
    need(match, "starting utilization", "no starting utilization line in floorplan.log")
    value, limit = float(match.group(1)), float(match.group(2))
    report.add("starting utilization", f"{limit:g}%", f"{value:.2f}%", limit - value, limit,
               "cells and macros over the core", "%", digits=2)
    ratio = figure("die_width_um") / figure("die_height_um")
    report.add("aspect ratio", f"{ASPECT_RATIO:g}:1", f"{ratio:.3f}:1", None, None, "--", "")
    placed = figure("placed_cells")
    report.add("placed cells, taps aside", f"about {PLANNED_INSTANCES:,}", f"{placed:,}",
               PLANNED_INSTANCES - placed, PLANNED_INSTANCES, "scan, clock tree and repair included", "", digits=0)

    # workload
    report.group("Bench", "The sustained rate comes from the workload run and the record rate from the "
                          "saturated run, both on the RTL.")
    for name, target, unit, digits in BENCH_GOALS:
        entry = goal(name)
        value = figure(name)
        if "min" in entry:
            limit, margin, text = entry["min"], value - entry["min"], f"at least {entry['min']:g}"
        else:
            limit, margin, text = entry["max"], entry["max"] - value, f"at most {entry['max']:g}"
        report.add(target, f"{text} {unit}", f"{value:g} {unit}", margin, limit, "--", "", digits=digits)

    # scan and reset
    report.group("Scan and reset")
    text = read_text(os.path.join(steps, "scan-shift.log"), "scan shift")
    chains = re.findall(r"^(pass|FAIL) chain (\d+): (\d+) flops", text, re.M)
    need(chains, "scan shift", "no chain lines in scan-shift.log")
    need(re.search(r"^scan shift: all chains passed$", text, re.M), "scan shift", "no final pass line")
    passed = sum(1 for verdict, _, _ in chains if verdict == "pass")
    lengths = sorted({int(flops) for _, _, flops in chains})
    report.add("scan shift through every chain, final netlist", f"{len(chains)} chains pass",
               f"{passed} of {len(chains)} pass", None, None, f"{lengths[0]:,} to {lengths[-1]:,} flops a chain", "")
    text = read_text(os.path.join(steps, "four-state.log"), "four-state run")
    match = re.search(r"^four_state: (PASS|FAIL) (.*)$", text, re.M)
    need(match, "four-state run", "no verdict line in four-state.log")
    report.add("no control output unknown after reset", "none unknown",
               "none unknown" if match.group(1) == "PASS" else "unknown outputs", None, None, match.group(2), "")
    return report


if __name__ == "__main__":
    main()
