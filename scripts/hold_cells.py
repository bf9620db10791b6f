#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SRAM = re.compile(r"^u_event_unit_\d+\.u_\w+_ram\.u_macro$")
HOLD_MASTER = re.compile(r"^(HB|BUF)")


class Unreadable(Exception):
    pass


# DEF
def section(content, path, name):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", content, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no {name} section")
    statements = [text.split() for text in found.group(2).split(";") if text.strip()]
    if len(statements) != int(found.group(1)) or any(words[0] != "-" or len(words) < 2 for words in statements):
        raise Unreadable(f"{path}: {name} declares {found.group(1)} entries, {len(statements)} were read")
    return statements


# A net's connections come before its first '+' outside parentheses.
def connections(words, path):
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words):
            raise Unreadable(f"{path}: net {words[1]} ends inside a connection")
        pins.append((words[index + 1], words[index + 2]))
        index += 3
        while index < len(words) and words[index] != ")":
            index += 1
        index += 1
    if index < len(words) and words[index] != "+":
        raise Unreadable(f"{path}: net {words[1]} has '{words[index]}' among its connections")
    return pins


def read_def(path):
    try:
        with open(path) as text:
            content = text.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    masters = {words[1]: words[2] for words in section(content, path, "COMPONENTS")}
    net_of = {}
    driver = {}
    for words in section(content, path, "NETS"):
        for instance, pin in connections(words, path):
            net_of[(instance, pin)] = words[1]
            if pin == "Y" and instance.startswith("hold"):
                driver[words[1]] = instance

    holds = {name: master for name, master in masters.items() if name.startswith("hold")}
    for name, master in holds.items():
        if not HOLD_MASTER.match(master):
            raise Unreadable(f"{path}: hold cell {name} is a {master}, so its A to Y path is not known")
    srams = sorted(name for name in masters if SRAM.match(name))
    if not srams:
        raise Unreadable(f"{path}: no SRAM instance u_event_unit_*.u_*_ram.u_macro")
    return holds, srams, net_of, driver


# CHAINS
# Each SRAM pin's net is followed back while a hold cell drives it, from that cell's A.
def figures(path):
    holds, srams, net_of, driver = read_def(path)
    on_srams = set()
    chains = []
    for (instance, pin), net in net_of.items():
        if instance not in srams:
            continue
        chain = []
        cell = driver.get(net)
        while cell and cell not in chain:
            chain.append(cell)
            cell = driver.get(net_of.get((cell, "A")))
        if chain:
            chains.append(len(chain))
            on_srams.update(chain)

    rows = {"total": len(holds)}
    rows.update(Counter(holds.values()))
    rows["SRAMs"] = len(srams)
    rows["SRAM pins with a chain"] = len(chains)
    rows["hold cells on SRAM pins"] = len(on_srams)
    rows["longest chain on an SRAM pin"] = max(chains, default=0)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold cells of the top's DEF and their chains on the SRAM pins.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--before", metavar="DEF")
    parser.add_argument("--limit", type=int)
    arguments = parser.parse_args()

    try:
        after = figures(arguments.def_file)
        before = figures(arguments.before) if arguments.before else None
    except Unreadable as error:
        print(f"hold cells: FAIL: {error}")
        return 1

    # TABLE
    sides = [("before", arguments.before, before)] if before else []
    sides.append(("after" if before else "hold cells", arguments.def_file, after))
    for side, path, _ in sides:
        print(f"{side}: {path}")
    masters = sorted({key for _, _, rows in sides for key in rows if HOLD_MASTER.match(key)})
    keys = ["total"] + masters + ["SRAMs", "SRAM pins with a chain", "hold cells on SRAM pins", "longest chain on an SRAM pin"]
    print(f"{'figure':30}" + "".join(f"{side:>12}" for side, _, _ in sides))
    for key in keys:
        print(f"{key:30}" + "".join(f"{rows.get(key, 0):>12}" for _, _, rows in sides))

    if arguments.limit is None:
        return 0
    if after["total"] > arguments.limit:
        print(f"hold cells: FAIL: {after['total']} at the top, over the limit of {arguments.limit}")
        return 1
    print(f"hold cells: passed: {after['total']} at the top, within the limit of {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
