#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
SRAM_COUNT = 8
STAGE_FIELDS = ["corner", "sram", "path", "stage", "pin", "kind", "net", "cell", "fanout", "cap_ff", "slew_ps",
                "delay_ps", "arrival_ps"]
SUMMARY_FIELDS = ["corner", "sram", "master", "gate_net", "gate_net_driver", "gate_net_sinks", "gate_net_gates", "leaf",
                  "leaf_net", "relation", "leaf_distance_um", "next_leaf", "next_distance_um", "sram_stages",
                  "flop_stages", "flop", "gate_clk_ps", "gate_gclk_ps", "buffer_in_ps", "buffer_out_ps", "sram_clk_ps",
                  "sram_slew_ps", "leaf_in_ps", "leaf_out_ps", "leaf_flops", "leaf_earliest_ps", "leaf_mean_ps",
                  "leaf_latest_ps"]
TOP_FIELDS = ["corner", "sram", "flops", "earliest_ps", "mean_ps", "latest_ps"]
RELATIONS = ("leaf input", "one level above the leaf", "elsewhere")


def fail(message):
    sys.exit(f"SRAM clock summary: {message}")


def number(value, where):
    try:
        result = float(value)
    except ValueError:
        result = math.nan
    if not math.isfinite(result):
        fail(f"{where}: '{value}' is not a number")
    return result


def read_table(path, fields, corner):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    origin = next((line for line in lines if line.startswith("# ")), None)
    match = re.search(r" on (\S+)/layout/final\.v, (\w+)$", origin or "")
    if not match or match.group(2) != corner:
        fail(f"{path}: no origin line for corner {corner}")
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    if not rows or rows[0] != fields:
        fail(f"{path}: the header is not the expected one")
    records = []
    for number_of_line, row in enumerate(rows[1:], start=3):
        if row[0] != corner:
            fail(f"{path} line {number_of_line}: corner '{row[0]}', expected {corner}")
        records.append((number_of_line, row))
    return Path(match.group(1)).name, records


def load_run(folder, corner):
    summary_path = folder / f"summary_{corner}.tsv"
    stages_path = folder / f"stages_{corner}.tsv"
    run, summary_rows = read_table(summary_path, SUMMARY_FIELDS, corner)
    stage_run, stage_rows = read_table(stages_path, STAGE_FIELDS, corner)
    if stage_run != run:
        fail(f"{stages_path} comes from {stage_run}, {summary_path} from {run}")

    srams = {}
    top = None
    for line, row in summary_rows:
        where = f"{summary_path} line {line}"
        if row[1] == "top flip-flops":
            if len(row) != len(TOP_FIELDS) or top is not None:
                fail(f"{where}: unparsed top flip-flop row")
            top = {name: number(value, where) for name, value in zip(TOP_FIELDS[2:], row[2:])}
            continue
        if len(row) != len(SUMMARY_FIELDS):
            fail(f"{where}: {len(row)} fields, expected {len(SUMMARY_FIELDS)}")
        entry = dict(zip(SUMMARY_FIELDS, row))
        if entry["relation"] not in RELATIONS:
            fail(f"{where}: unknown relation '{entry['relation']}'")
        for name in SUMMARY_FIELDS:
            if name.endswith(("_ps", "_um", "_stages", "_sinks", "_gates", "_flops")):
                entry[name] = number(entry[name], where)
        if entry["sram"] in srams:
            fail(f"{where}: {entry['sram']} twice")
        entry["stages"] = {"sram": [], "flop": []}
        srams[entry["sram"]] = entry
    if top is None:
        fail(f"{summary_path}: no top flip-flop row")

    for line, row in stage_rows:
        where = f"{stages_path} line {line}"
        if len(row) != len(STAGE_FIELDS):
            fail(f"{where}: {len(row)} fields, expected {len(STAGE_FIELDS)}")
        stage = dict(zip(STAGE_FIELDS, row))
        if stage["sram"] not in srams:
            fail(f"{where}: {stage['sram']} has no summary row")
        if stage["path"] not in ("sram", "flop") or stage["kind"] not in ("port", "input", "output"):
            fail(f"{where}: unparsed stage row")
        stage["stage"] = int(number(stage["stage"], where))
        for name in ("slew_ps", "delay_ps", "arrival_ps"):
            stage[name] = number(stage[name], where)
        stage["cap_ff"] = None if stage["cap_ff"] == "-" else number(stage["cap_ff"], where)
        srams[stage["sram"]]["stages"][stage["path"]].append(stage)

    for name, entry in srams.items():
        for path, sink, count in (("sram", f"{name}/clk", entry["sram_stages"]),
                                  ("flop", entry["flop"], entry["flop_stages"])):
            stages = entry["stages"][path]
            if not stages:
                fail(f"{stages_path}: no {path} clock path for {name}")
            if stages[-1]["pin"] != sink or stages[-1]["stage"] != count + 1:
                fail(f"{stages_path}: the {path} clock path for {name} does not end at {sink}")
        if abs(entry["stages"]["sram"][-1]["arrival_ps"] - entry["sram_clk_ps"]) > 0.05:
            fail(f"{stages_path}: the clock path for {name} does not reach the summary's arrival")
    return run, srams, top


def cells(stages):
    # The port, then one line per buffer or gate with the wire delay to it, its own delay, its load and the
    # slew and arrival at its output, then the sink.
    inputs = [stage for stage in stages if stage["kind"] == "input"]
    outputs = {stage["stage"]: stage for stage in stages if stage["kind"] == "output"}
    ports = [stage for stage in stages if stage["kind"] == "port"]
    if len(ports) != 1 or len(inputs) < 2:
        fail(f"clock path to {stages[-1]['pin']} has no port or no stage")
    port = ports[0]
    lines = [(f"{port['pin']} (port)", "", f"{port['delay_ps']:.1f}", f"{port['cap_ff']:.1f}", f"{port['slew_ps']:.1f}",
              f"{port['arrival_ps']:.1f}")]
    for stage in inputs[:-1]:
        output = outputs.get(stage["stage"])
        if output is None:
            fail(f"no output row for {stage['pin']}")
        instance = stage["pin"].rsplit("/", 1)[0]
        lines.append((f"{instance} ({stage['cell']})", f"{stage['delay_ps']:.1f}", f"{output['delay_ps']:.1f}",
                      f"{output['cap_ff']:.1f}", f"{output['slew_ps']:.1f}", f"{output['arrival_ps']:.1f}"))
    sink = inputs[-1]
    lines.append((f"{sink['pin']} ({sink['cell']})", f"{sink['delay_ps']:.1f}", "", "", f"{sink['slew_ps']:.1f}",
                  f"{sink['arrival_ps']:.1f}"))
    return lines


def branch(entry):
    # The last output that the SRAM's path shares with its leaf flop's path, and what each path adds after it.
    flop_outputs = {stage["pin"]: stage for stage in entry["stages"]["flop"] if stage["kind"] != "input"}
    shared = [stage for stage in entry["stages"]["sram"] if stage["kind"] != "input" and stage["pin"] in flop_outputs]
    if not shared:
        fail(f"the clock paths of {entry['sram']} share no stage with its leaf's flop")
    point = shared[-1]
    sram_sink = entry["stages"]["sram"][-1]
    flop_sink = entry["stages"]["flop"][-1]
    return {"pin": point["pin"], "arrival": point["arrival_ps"], "sram_cells": sram_sink["stage"] - point["stage"] - 1,
            "flop_cells": flop_sink["stage"] - point["stage"] - 1, "sram": sram_sink["arrival_ps"] - point["arrival_ps"],
            "flop": flop_sink["arrival_ps"] - point["arrival_ps"]}


def describe_branch(entry):
    split = branch(entry)
    return (f"after {split['pin']} ({split['arrival']:.1f} ps) the pin takes {split['sram']:.1f} ps over "
            f"{split['sram_cells']} cells and the leaf's latest flop {split['flop']:.1f} ps over {split['flop_cells']}")


def depth(entry):
    return int(entry["sram_stages"] - entry["flop_stages"])


def describe_depth(value):
    if value == 0:
        return "as deep as its leaf's flops"
    count = f"{abs(value)} stage{'s' if abs(value) > 1 else ''}"
    return f"{count} {'deeper' if value > 0 else 'shallower'} than its leaf's flops"


def describe_relation(entry):
    return {"leaf input": "the leaf's input",
            "one level above the leaf": "the input of the buffer above the leaf",
            "elsewhere": "a net that neither the leaf nor the buffer above it takes"}[entry["relation"]]


def difference(release, entry, base_release, base):
    late = entry["sram_clk_ps"] - base["sram_clk_ps"]
    flops = entry["leaf_mean_ps"] - base["leaf_mean_ps"]
    if entry["relation"] == base["relation"]:
        net = f"the gate's clock net is {describe_relation(entry)} in both ({entry['gate_net']}, {base['gate_net']})"
    else:
        net = (f"the gate's clock net is {describe_relation(entry)} ({entry['gate_net']}) in place of "
               f"{describe_relation(base)} ({base['gate_net']})")
    return (f"{release} against {base_release}: {net}, so the SRAM pin stands {describe_depth(depth(entry))} "
            f"({int(entry['sram_stages'])} cells against {int(entry['flop_stages'])}; in {base_release} "
            f"{int(base['sram_stages'])} against {int(base['flop_stages'])}). The pin arrives {late:+.1f} ps and "
            f"the leaf's flops {flops:+.1f} ps on average against {base_release}.")


def table(rows, aligns):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells_of_row = [value.ljust(width) if align == "<" else value.rjust(width)
                        for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells_of_row).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+", help="RELEASE=FOLDER of one release's session tables")
    arguments = parser.parse_args()

    releases = []
    for argument in arguments.runs:
        release, _, folder = argument.partition("=")
        if not folder:
            fail(f"'{argument}' is not RELEASE=FOLDER")
        releases.append((release, Path(folder)))
    if len(releases) < 2:
        fail("two releases at least are needed")

    data = {}
    names = {}
    tops = {}
    for release, folder in releases:
        for corner in CORNERS:
            run, srams, top = load_run(folder, corner)
            names.setdefault(release, run)
            if names[release] != run:
                fail(f"release {release}: the corners come from {names[release]} and {run}")
            data[release, corner] = srams
            tops[release, corner] = top
    every = sorted(set().union(*(set(srams) for srams in data.values())))
    if len(every) != SRAM_COUNT:
        fail(f"{len(every)} SRAMs among the tables, expected {SRAM_COUNT}")
    for (release, corner), srams in data.items():
        for name in every:
            if name not in srams:
                fail(f"release {release} {corner}: no row for {name}")

    lines = [
        "Generated by scripts/sram_clock_summary.py (make clocks-diagnosis) from the tables of scripts/sram_clock_paths.tcl.",
        "",
        "Late arrival in ps of the core_clk rising edge, with the 5% late derate, at each SRAM's clock pin and at the",
        "flops of the SRAM's nearest leaf buffer, on the top's sign-off netlist and parasitics with the channel's",
        "timing view of the same corner. The nearest leaf is the clkbuf_leaf_*_core_clk whose centre lies nearest",
        "to the SRAM's clock pin in the run's DEF, as the tree scripts measure it. Sign-off runs: "
        + ", ".join(f"release {release} {names[release]}" for release, _ in releases) + ".",
        "",
        "TOP FLIP-FLOPS (SRAM pins and channels left out)",
    ]
    rows = [("release", "corner", "flops", "earliest", "mean", "latest")]
    for release, _ in releases:
        for corner in CORNERS:
            top = tops[release, corner]
            rows.append((release, corner, f"{int(top['flops'])}", f"{top['earliest_ps']:.1f}", f"{top['mean_ps']:.1f}",
                         f"{top['latest_ps']:.1f}"))
    lines += table(rows, "<<>>>>")

    lines += ["", "SRAM PINS"]
    rows = [("sram", "corner", "release", "gate clock net", "gate net against the leaf", "nearest leaf", "stages",
             "gate CLK", "own buffer", "SRAM pin", "leaf flops", "leaf range", "leaf mean", "pin - leaf mean",
             "pin - top mean")]
    for name in every:
        for corner in CORNERS:
            for release, _ in releases:
                entry = data[release, corner][name]
                top = tops[release, corner]
                rows.append((name, corner, release, entry["gate_net"], entry["relation"], entry["leaf"],
                             f"{int(entry['sram_stages'])}/{int(entry['flop_stages'])}",
                             f"{entry['gate_clk_ps']:.1f}", f"{entry['buffer_out_ps']:.1f}",
                             f"{entry['sram_clk_ps']:.1f}", f"{int(entry['leaf_flops'])}",
                             f"{entry['leaf_earliest_ps']:.1f}..{entry['leaf_latest_ps']:.1f}",
                             f"{entry['leaf_mean_ps']:.1f}", f"{entry['sram_clk_ps'] - entry['leaf_mean_ps']:+.1f}",
                             f"{entry['sram_clk_ps'] - top['mean_ps']:+.1f}"))
    lines += table(rows, "<<<<<<>>>>>>>>>")
    lines += ["", "Stages count the buffers and gates from the port to the SRAM pin and to the leaf's latest flop. The",
              "own buffer column is the arrival at the output of the SRAM's own clock buffer. In the stage lists the",
              "port's cell delay is the drive of its driving cell, and a wire delay is that of the net into the cell."]

    lines += ["", "FINDINGS"]
    for release, _ in releases:
        for corner in CORNERS:
            entries = [data[release, corner][name] for name in every]
            relations = sorted({entry["relation"] for entry in entries})
            depths = sorted({depth(entry) for entry in entries})
            pins = [entry["sram_clk_ps"] for entry in entries]
            top = tops[release, corner]
            takes = " or ".join(describe_relation({"relation": relation}) for relation in relations)
            takes = " or ".join(describe_relation({"relation": relation}) for relation in relations)
            lines.append(f"release {release} {corner}: the gates take {takes}, each SRAM pin stands "
                         f"{' or '.join(describe_depth(value) for value in depths)}, pins {min(pins):.1f} to "
                         f"{max(pins):.1f} ps against a top flip-flop mean of {top['mean_ps']:.1f} ps "
                         f"(range {top['earliest_ps']:.1f} to {top['latest_ps']:.1f}), "
                         f"{sum(1 for pin in pins if top['earliest_ps'] <= pin <= top['latest_ps'])} of "
                         f"{len(pins)} pins inside that range.")
            extra = [branch(entry)["sram"] - branch(entry)["flop"] for entry in entries]
            lines.append(f"release {release} {corner}: from the last stage that each SRAM pin shares with its leaf's "
                         f"latest flop, the pin's branch is {min(extra):+.1f} to {max(extra):+.1f} ps longer than the "
                         f"flop's.")
    pairs = [(releases[first][0], releases[second][0]) for second in range(1, len(releases)) for first in range(second)]
    for base_release, release in pairs:
        for corner in CORNERS:
            changed = [name for name in every
                       if data[release, corner][name]["relation"] != data[base_release, corner][name]["relation"]]
            deeper = sum(1 for name in every
                         if depth(data[release, corner][name]) > depth(data[base_release, corner][name]))
            shallower = sum(1 for name in every
                            if depth(data[release, corner][name]) < depth(data[base_release, corner][name]))
            late = [data[release, corner][name]["sram_clk_ps"] - data[base_release, corner][name]["sram_clk_ps"]
                    for name in every]
            lines.append(f"release {release} against {base_release} {corner}: the gate's clock net stands otherwise "
                         f"against the leaf for {len(changed)} of {len(every)} SRAMs, the pin stands deeper against "
                         f"its leaf for {deeper} and shallower for {shallower}, and the pins arrive {min(late):+.1f} "
                         f"to {max(late):+.1f} ps against {base_release}.")

    for name in every:
        for corner in CORNERS:
            entry = data[releases[0][0], corner][name]
            lines += ["", f"{name} ({entry['master']}), {corner}"]
            for release, _ in releases:
                entry = data[release, corner][name]
                lines.append(f"  release {release}: gate clock net {entry['gate_net']} from {entry['gate_net_driver']} "
                             f"({int(entry['gate_net_sinks'])} sinks, {int(entry['gate_net_gates'])} gates), "
                             f"nearest leaf {entry['leaf']} at {entry['leaf_distance_um']:.1f} um on {entry['leaf_net']} "
                             f"(next {entry['next_leaf']} at {entry['next_distance_um']:.1f} um), "
                             f"{int(entry['leaf_flops'])} flops {entry['leaf_earliest_ps']:.1f} to "
                             f"{entry['leaf_latest_ps']:.1f} ps, mean {entry['leaf_mean_ps']:.1f}, "
                             f"{describe_branch(entry)}")
            for path, title in (("sram", "to the SRAM pin"), ("flop", "to the leaf's latest flop")):
                # A shorter path is padded ahead of its sink, so that the sinks share the last line.
                lists = [cells(data[release, corner][name]["stages"][path]) for release, _ in releases]
                longest = max(len(cell_list) for cell_list in lists)
                lists = [cell_list[:-1] + [("",) * 6] * (longest - len(cell_list)) + cell_list[-1:]
                         for cell_list in lists]
                rows = [("", *sum(([f"release {release} {title}", "wire", "cell", "load fF", "slew", "arrival"]
                                   for release, _ in releases), []))]
                for index in range(longest):
                    row = [str(index) if index + 1 < longest else "pin"]
                    for cell_list in lists:
                        row += cell_list[index]
                    rows.append(tuple(row))
                lines += ["  " + line for line in table(rows, ">" + "<>>>>>" * len(releases))]
            for base_release, release in pairs:
                lines.append("  " + difference(release, data[release, corner][name], base_release,
                                               data[base_release, corner][name]))

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(every)} SRAMs, corners {' '.join(CORNERS)}, releases "
          f"{' '.join(release for release, _ in releases)}")


if __name__ == "__main__":
    main()
