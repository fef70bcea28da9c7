#!/usr/bin/env python3
"""ECO hold figures against sign-off's"""

import re
import sys
from pathlib import Path

LIMIT_PS = 1.0


def fail(message):
    print(f"FAIL eco_hold: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: eco_hold_compare.py ECO_REPORT SIGNOFF_FOLDER")
report = Path(sys.argv[1])
signoff = Path(sys.argv[2])
if not report.is_file():
    fail(f"no ECO report {report}")

# Read the ECO's ten worst hold endpoints of each mode
eco = {}
pattern = re.compile(r"^worst hold (\S+) (\S+): (-?[0-9.]+) ps$")
for line in report.read_text().splitlines():
    if line.startswith("worst hold "):
        match = pattern.match(line)
        if not match:
            fail(f"unparsed line in {report}: {line}")
        mode, pin, slack = match.groups()
        eco.setdefault(mode, {})[pin] = float(slack)

failed = False
for mode in ("func", "shift"):
    if len(eco.get(mode, {})) != 10:
        fail(f"{report} lists {len(eco.get(mode, {}))} worst hold endpoints in {mode}, not 10")

    # Read sign-off's hold slack of every endpoint at FF
    facts = signoff / "timing" / mode / "FF" / "sta.tsv"
    if not facts.is_file():
        fail(f"no sign-off timing facts {facts}")
    slacks = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) < 6:
            fail(f"unparsed line in {facts}: {line}")
        pin, slack = fields[5], float(fields[4]) * 1000.0
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        fail(f"{facts} holds no hold slack")
    print(f"comparing the ECO's ten worst {mode} hold endpoints at FF with {facts}")

    # Compare each of the ECO's endpoints with sign-off's figure there
    worst = 0.0
    for pin, slack in sorted(eco[mode].items(), key=lambda item: item[1]):
        if pin not in slacks:
            print(f"FAIL eco_hold: {mode} {pin} is not timed by sign-off")
            failed = True
            continue
        difference = slack - slacks[pin]
        worst = max(worst, abs(difference))
        verdict = "  " if abs(difference) <= LIMIT_PS else "FAIL eco_hold: "
        print(f"{verdict}{mode} {pin}: ECO {slack:+.2f} ps, sign-off {slacks[pin]:+.2f} ps, "
              f"difference {difference:+.2f} ps")
        failed |= abs(difference) > LIMIT_PS

    # Require sign-off's ten worst to be no worse than the ECO's list shows
    tenth = max(eco[mode].values())
    for rank, (pin, slack) in enumerate(sorted(slacks.items(), key=lambda item: item[1])[:10], 1):
        listed = "listed by the ECO" if pin in eco[mode] else "not listed by the ECO"
        print(f"  sign-off {mode} {rank}: {pin} {slack:+.2f} ps, {listed}")
        if pin not in eco[mode] and slack < tenth - LIMIT_PS:
            print(f"FAIL eco_hold: sign-off's {mode} endpoint {pin} at {slack:+.2f} ps lies more than "
                  f"{LIMIT_PS} ps under the ECO's tenth worst, {tenth:+.2f} ps")
            failed = True
    print(f"{mode}: largest difference on the ECO's endpoints {worst:.2f} ps, limit {LIMIT_PS} ps")

if failed:
    sys.exit(1)
print(f"PASS eco_hold: the ECO's ten worst hold endpoints agree with sign-off's within {LIMIT_PS} ps in both modes")
