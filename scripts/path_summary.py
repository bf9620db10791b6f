#!/usr/bin/env python3
import argparse
import re
import sys

# A pin line of a full_clock_expanded report with fanout, capacitance and slew fields: output pins
# carry a fanout and the cell's delay, input pins the wire's.
PIN = re.compile(r"^\s*(?:(\d+)\s+(\S+)\s+)?(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    stage = None
    block = []
    for line in text.splitlines():
        if line.startswith("STAGE "):
            if stage is not None:
                yield stage, block
            stage = line[6:].strip()
            block = []
        else:
            block.append(line)
    if stage is not None:
        yield stage, block


def summary(stage, lines):
    arrival = None
    required = None
    data = []
    launch = capture = None
    setup = None
    slack = None
    section = "launch"
    for line in lines:
        if "data arrival time" in line and section == "launch":
            section = "capture"
            continue
        if "library setup time" in line:
            setup = float(line.split()[0])
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
        match = PIN.match(line)
        if not match:
            continue
        fanout, _, _, delay, time, pin, cell = match.groups()
        delay = float(delay)
        if section == "launch":
            data.append((fanout is not None, delay, int(fanout or 0), pin, cell))
        elif capture is None and not cell.startswith(("BUF", "INV", "CKINV")) and "/" in pin:
            capture = float(time)
    if slack is None or not data:
        sys.exit(f"stage {stage}: no complete path")

    # The data path starts at the startpoint's clock pin, or at the input port.
    start = next((line.split()[1] for line in lines if line.startswith("Startpoint:")), None)
    if start is None:
        sys.exit(f"stage {stage}: no startpoint")
    first = next((i for i, entry in enumerate(data) if entry[3] == start or entry[3].startswith(start + "/")), None)
    if first is None:
        sys.exit(f"stage {stage}: startpoint {start} is not on the path")
    path = data[first + 1:] if not data[first][0] else data[first:]
    cells = [entry for entry in path if entry[0]]
    wires = [entry for entry in path if not entry[0]]
    return {
        "stage": stage,
        "slack": slack,
        "levels": max(len(cells) - 1, 0),
        "clock to output": cells[0][1] if cells else 0.0,
        "cell": sum(entry[1] for entry in cells),
        "wire": sum(entry[1] for entry in wires),
        "fanout": max((entry[2] for entry in cells), default=0),
        "sram": "yes" if any("fakeram" in entry[4] for entry in data[first:]) else "no",
        "setup": setup,
        "start": start,
        "end": path[-1][3] if path else "-",
    }


def main():
    parser = argparse.ArgumentParser(description="Logic levels, cell and wire delay, fanout and SRAMs of each stage's worst path")
    parser.add_argument("report")
    args = parser.parse_args()
    with open(args.report) as stream:
        text = stream.read()
    rows = [summary(stage, lines) for stage, lines in paths(text)]
    if not rows:
        sys.exit(f"{args.report}: no STAGE sections")
    header = f"{'stage':<30}{'slack':>8}{'levels':>8}{'clk-q':>8}{'cells':>8}{'wires':>8}{'fanout':>8}  SRAM  path"
    print(header)
    for row in rows:
        print(f"{row['stage']:<30}{row['slack']:>8.1f}{row['levels']:>8}{row['clock to output']:>8.1f}{row['cell']:>8.1f}"
              f"{row['wire']:>8.1f}{row['fanout']:>8}  {row['sram']:<4}  {row['start']} to {row['end']}")


if __name__ == "__main__":
    main()
