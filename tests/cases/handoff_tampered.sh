#!/usr/bin/env bash
# Copies a hand-off set with its netlist cut to half its length and the
# MANIFEST row of the netlist rewritten to the cut file's sha256, so that
# only the sources and the sign-off run can tell. The slow SPEF is left out.
set -euo pipefail
good=$1
bad=$2

mkdir -p "$(dirname "$bad")"
cp -al "$good" "$bad"

rm "$bad/bergamot_rdo.v" "$bad/MANIFEST" "$bad/bergamot_rdo_ss.spef"
size=$(stat -c %s "$good/bergamot_rdo.v")
head -c $((size / 2)) "$good/bergamot_rdo.v" > "$bad/bergamot_rdo.v"

cut=$(sha256sum "$bad/bergamot_rdo.v" | cut -d' ' -f1)
whole=$(sha256sum "$good/bergamot_rdo.v" | cut -d' ' -f1)
grep -q "^bergamot_rdo.v .* $whole " "$good/MANIFEST" || { echo "handoff_tampered: no netlist row in $good/MANIFEST"; exit 1; }
sed "/^bergamot_rdo.v /s/$whole/$cut/" "$good/MANIFEST" > "$bad/MANIFEST"
