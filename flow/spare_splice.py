#!/usr/bin/env python3
"""Splice the routed changed nets of a metal-only fix into its DEF."""

import re
import sys


def sections(text):
    """Return the NETS section's entries by net name, and its span."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("FAIL splice: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return entries, order, start, end


def vias(text):
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.M | re.S)
    if not match:
        return {}
    return {m.group(1): m.group(0) for m in re.finditer(r"^    - (\S+) .*?;\n", match.group(1), re.M | re.S)}


def check_violations(report, changed):
    """Fail on a router violation of a changed net, and count the others."""
    own = 0
    held = 0
    text = open(report).read()
    for sources in re.findall(r"srcs: ([^\n]*)", text):
        nets = {source[4:].replace("\\", "") for source in sources.split() if source.startswith("net:")}
        if nets & changed:
            own += 1
        else:
            held += 1
    print(f"router violations: {own} of changed nets, {held} between held shapes alone")
    if own:
        sys.exit(f"FAIL splice: {own} router violations of changed nets in {report}")


def main(fix_def, routed_def, changed_list, out_def, report):
    fix_text = open(fix_def).read()
    routed_text = open(routed_def).read()
    changed = [line.strip() for line in open(changed_list) if line.strip()]
    check_violations(report, {name.replace("\\", "") for name in changed})
    print(f"splicing {len(changed)} changed nets from {routed_def}")

    fix_entries, order, start, end = sections(fix_text)
    routed_entries, _, _, _ = sections(routed_text)
    fix_vias = vias(fix_text)
    routed_vias = vias(routed_text)

    # Every changed net of two pins or more must come back routed, with no
    # via that the fix's DEF lacks
    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = escaped if escaped in fix_entries else name
        if key not in fix_entries:
            sys.exit(f"FAIL splice: {name} is not in {fix_def}")
        entry = routed_entries.get(key)
        pins = re.findall(r"\( (\S+ \S+) \)", fix_entries[key].split("+")[0])
        if entry is None or ("+ ROUTED" not in entry and len(pins) > 1):
            sys.exit(f"FAIL splice: {name} was not routed")
        if fix_entries[key].split("+ USE")[0].split() and \
                sorted(re.findall(r"\( (\S+ \S+) \)", fix_entries[key].split("+")[0])) != \
                sorted(re.findall(r"\( (\S+ \S+) \)", entry.split("+")[0])):
            sys.exit(f"FAIL splice: {name} has other pins in the routed DEF")
        for via in set(re.findall(r"\) (\S+)(?:\s|$)", entry)):
            if via in routed_vias and via not in fix_vias:
                sys.exit(f"FAIL splice: {name} uses via {via}, which {fix_def} does not define")
        fix_entries[key] = entry

    body = "".join(fix_entries[name] for name in order)
    open(out_def, "w").write(fix_text[:start.end()] + body + fix_text[end.start():])
    print(f"wrote {out_def}")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: spare_splice.py FIX_DEF ROUTED_DEF CHANGED_NETS OUT_DEF ROUTER_REPORT")
    main(*sys.argv[1:])
