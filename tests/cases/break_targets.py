#!/usr/bin/env python3
"""Bad copies of the target checks' inputs, each of which its check must fail."""

import json
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def components(text):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit("break_targets: no COMPONENTS section")
    return section


def counted(master):
    return KIT_CELL.search(master) and not master.startswith(("FILLER", "DECAP", "TAPCELL"))


# every fourth standard cell renamed as a hold buffer
def hold(source, target):
    text = open(source).read()
    section = components(text)
    lines = section.group(1).split("\n")
    renamed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) < 3 or words[0] != "-" or not counted(words[2]):
            continue
        if renamed % 4 == 0:
            lines[index] = line.replace(f"- {words[1]} ", f"- hold{9000000000 + renamed} ", 1)
        renamed += 1
    text = text[:section.start(1)] + "\n".join(lines) + text[section.end(1):]
    open(target, "w").write(text)
    print(f"renamed {(renamed + 3) // 4} of {renamed} cells as hold buffers")


# every standard cell swapped to its SLVT twin
def slvt(source, target):
    text = open(source).read()
    section = components(text)
    body, swapped = re.subn(r"^(\s*- \S+ \w+?_ASAP7_75t_)(?:R|L)\b", r"\1SL", section.group(1), flags=re.M)
    open(target, "w").write(text[:section.start(1)] + body + text[section.end(1):])
    print(f"swapped {swapped} cells to SLVT")


# the tap list with the latest pin of the top's tree added to it
def taps(clock_report, source, target):
    tap_list = open(source).read().split()
    arrivals = re.findall(r"^pin (\S+) (-?[\d.]+)$", open(clock_report).read(), re.M)
    late = max((float(time), name) for name, time in arrivals if name not in tap_list)
    open(target, "w").write("\n".join(tap_list + [late[1]]) + "\n")
    print(f"added {late[1]}, which arrives at {late[0]:.2f} ps")


# the worst setup slack of a flat session made negative
def slack(source, target):
    text, count = re.subn(r"^setup wns \S+ tns \S+$", "setup wns -25.00 tns -250.00", open(source).read(),
                          flags=re.M)
    if count != 1:
        sys.exit(f"break_targets: {source} has no setup slack line")
    open(target, "w").write(text)
    print("setup slack set to -25.00 ps")


# the static drop of every supply net raised to 3.5% of the supply
def ir(source, target):
    report = json.load(open(source))
    raised = 0
    for item in report["checks"]["ir"]["items"]:
        item["text"], count = re.subn(r"^\d+(?:\.\d+)? %", "3.5 %", item["text"])
        raised += count
    if raised == 0:
        sys.exit(f"break_targets: {source} has no drop to raise")
    json.dump(report, open(target, "w"), indent=1)
    print(f"raised the drop of {raised} nets to 3.5%")


COMMANDS = {"hold": hold, "slvt": slvt, "taps": taps, "slack": slack, "ir": ir}
if len(sys.argv) < 2 or sys.argv[1] not in COMMANDS:
    sys.exit(f"usage: break_targets.py {'|'.join(COMMANDS)} FILES...")
COMMANDS[sys.argv[1]](*sys.argv[2:])
