#!/usr/bin/env python3
# Copies a Liberty view with three arcs spoiled: the setup of in_valid for a
# rising input reads 999 ps, the hold arc of scan_en gets the timing type
# removal_rising, which the comparison does not read, and the two
# clock-to-output arcs of rec_valid lose their modes, so that a top merges
# them into the first.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

setup = re.compile(r'(pin\("in_valid"\)\s*\{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")[^"]*(")', re.S)
text, edited = setup.subn(r"\g<1>999.00000\g<2>", text, count=1)
hold = re.compile(r'(pin\("scan_en"\)\s*\{.*?timing_type : )hold_rising', re.S)
text, retyped = hold.subn(r"\g<1>removal_rising", text, count=1)

start = text.find('pin("rec_valid")')
end = text.find("pin(", start + 1)
if start < 0 or end < 0:
    sys.exit(f"view_edited_arc: no pin rec_valid in {source}")
pin, merged = re.subn(r'\n\s*mode \(arrival, "(early|late)"\);', "", text[start:end])
text = text[:start] + pin + text[end:]

if edited != 1 or retyped != 1 or merged != 2:
    sys.exit(f"view_edited_arc: arcs not found in {source}")

with open(target, "w") as handle:
    handle.write(text)
