#!/usr/bin/env python3
"""Antenna check that counts a diode only where the layer being judged already joins it.

The kit's antenna deck flags a net as protected when a diode is anywhere on it, also when only a
higher metal joins diode and gate. That hides the nets across a hardened block's edge, whose
abstract has no antenna values.

    antenna_strict.py deck KIT_DECK OUT_DECK    write the stricter deck from the kit's
    antenna_strict.py count REPORT              count its markers; fails on any marker
"""
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

EDITS = [
    # the ratio of each layer is zero where a diode of over 0.16 um2 is joined at that layer
    ("{ var => eval(layer.to_s) },",
     "{ 'd' => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    # the flag of a diode anywhere on the net no longer protects it
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
     "\"put('has_diode', 0)\""),
]


def write_deck(kit_deck, out_deck):
    text = Path(kit_deck).read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"antenna_strict: FAIL, '{old}' found {text.count(old)} times in {kit_deck}, not once")
        text = text.replace(old, new)
    # the deck finds its rule values beside itself
    old = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if text.count(old) != 1:
        sys.exit(f"antenna_strict: FAIL, the deck's folder is not set once in {kit_deck}")
    text = text.replace(old, f"script_dir = '{Path(kit_deck).resolve().parent}'")
    Path(out_deck).write_text(text)
    print(f"antenna_strict: deck {out_deck} from {kit_deck}, {len(EDITS)} edits")


def count(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna_strict: FAIL, report {report} unreadable: {error}")
    if root.tag != "report-database" or root.find("categories") is None:
        sys.exit(f"antenna_strict: FAIL, {report} is not a marker database with categories")
    markers = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "?").strip("'")
        markers[category] = markers.get(category, 0) + 1
    total = sum(markers.values())
    for category, number in sorted(markers.items()):
        print(f"FAIL {category}: {number} markers")
    print(f"antenna_strict: {'PASS' if total == 0 else 'FAIL'}, {total} markers in {report}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "deck":
        write_deck(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "count":
        sys.exit(count(sys.argv[2]))
    else:
        sys.exit(__doc__)
