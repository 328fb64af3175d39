#!/usr/bin/env python3
"""Splice routed nets into a DEF."""

import argparse
import re
import sys


def net_entries(text):
    """Return the NETS section's span and its entries by name, in order."""
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        sys.exit("splice_nets: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return start.end(), end.start(), entries, order


def layers(entry, via_layers):
    """Routing and cut layers of one net entry."""
    found = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    for token in entry.split():
        if token in via_layers:
            found.update(via_layers[token])
    return found


def def_vias(text):
    """Layers of each via that a DEF defines itself."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;$(.*?)^END VIAS$", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
            found = set()
            for rule in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2)):
                found.update(rule)
            found.update(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", match.group(2)))
            vias[match.group(1)] = found
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose changed nets have no wires")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="file of changed net names")
    parser.add_argument("--before", required=True, help="CSV of changed nets with their layers before")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of each via")
    parser.add_argument("--out", required=True, help="spliced DEF")
    parser.add_argument("--list", required=True, help="CSV of changed nets with layers before and after")
    parser.add_argument("--layer-order", required=True, nargs="+", help="layers from bottom to top")
    parser.add_argument("--held-layers", required=True, nargs="+", help="layers that no changed net may use")
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.def_file) as handle:
        text = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()

    # Cut and metal layers of each via of the technology
    via_layers = {}
    with open(args.tech_lef) as handle:
        lef = handle.read()
    for match in re.finditer(r"^VIA\s+(\S+).*?^\s*END \1\b", lef, re.M | re.S | re.I):
        via_layers[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+)", match.group(0), re.M))

    via_layers.update(def_vias(routed))

    start, end, entries, order = net_entries(text)
    _, _, routed_entries, _ = net_entries(routed)

    # Replace each changed net's entry with its routed one
    body = text[start:end]
    for name in names:
        if name not in entries or name not in routed_entries:
            sys.exit(f"splice_nets: {name} is missing from one of the DEFs")
        if "ROUTED" in entries[name]:
            sys.exit(f"splice_nets: {name} still has wires in {args.def_file}")
        if "ROUTED" not in routed_entries[name]:
            sys.exit(f"splice_nets: {name} was not routed in {args.routed}")
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", entries[name].split("+")[0]))
        routed_pins = sorted(re.findall(r"\( (\S+) (\S+) \)", routed_entries[name].split("+")[0]))
        if pins != routed_pins:
            sys.exit(f"splice_nets: {name} connects other pins in {args.routed}")
        if body.count(entries[name]) != 1:
            sys.exit(f"splice_nets: the entry of {name} is not unique")
        body = body.replace(entries[name], routed_entries[name])
    with open(args.out, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"splice_nets: {len(names)} nets spliced into {args.out}")

    # Layers before and after, and none of the held layers
    with open(args.before) as handle:
        rows = [line.rstrip("\n").split(",") for line in handle][1:]
    held = []
    with open(args.list, "w") as handle:
        handle.write("net,change,layers_before,layers_after\n")
        for name, change, before in rows:
            after = layers(routed_entries[name], via_layers)
            after = " ".join(layer for layer in args.layer_order if layer in after)
            handle.write(f"{name},{change},{before},{after}\n")
            print(f"splice_nets: {name:24} {change:8} before {before or '-':40} after {after}")
            held += [f"{name} on {layer}" for layer in after.split() if layer in args.held_layers]
    if held:
        sys.exit("splice_nets: changed nets on held layers: " + ", ".join(held))


if __name__ == "__main__":
    main()
