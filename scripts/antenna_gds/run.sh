#!/bin/bash
# Usage: scripts/antenna_gds/run.sh GDS TOP OUT
set -euo pipefail
gds=$(realpath "$1")
top=$2
mkdir -p "$3"
out=$(realpath "$3")
klayout=${KLAYOUT:-klayout}
python=${PYTHON_EXE:-python3}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

if [ ! -f "$decks/antenna.drc" ]; then
  echo "FAIL antenna_gds $top: no antenna deck in $decks"
  exit 1
fi

# STRICT DECK
# The kit's deck takes a gate as protected when any diffusion joins its net through any
# layer, so a driver that only a higher metal reaches also protects the metal below. In
# this copy a diode or driver counts on a layer only where the layers up to it join it.
# The deck writes a relative report path beside the GDS, so every path is absolute.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$edit" "$out/strict.drc"; then
    echo "FAIL antenna_gds $top: the kit's deck no longer takes the edit that gives: $edit"
    exit 1
  fi
done

# RUN
rm -f "$out/antenna.lyrdb" "$out/antenna.rpt"
if ! "$klayout" -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="${ANTENNA_THREADS:-4}" > "$out/antenna.log" 2>&1; then
  echo "FAIL antenna_gds $top: the deck stopped, see $out/antenna.log"
  exit 1
fi
"$python" "$(dirname "$0")/verdict.py" "$out/antenna.lyrdb" "$out/antenna.rpt" "$top"
