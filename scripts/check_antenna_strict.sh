#!/bin/bash
# STRICT ANTENNA CHECK
# The kit's antenna rule Ant.b (cumulative metal area over connected gate area, 200) on a GDS with the
# gates and metal inside the SRAMs, counting a driver's or a diode's diffusion only from the metal that
# joins it to the gate. The kit's antenna deck counts a diffusion that any metal of the net joins, and
# OpenROAD's check_antennas does not see the metal and gates inside the macros, so both pass nets that
# this check fails. The deck is made at run time from the kit's, by three edits that this script
# requires to take:
# - no net counts as protected as a whole (the has_diode flag is always 0),
# - each layer's ratio is 0 where a diffusion of over 0.16 um2 is joined to the gate by that layer or
#   the ones below it,
# - the diffusion layer is read with each metal layer, so that joining follows the layer order.
# Any Ant.b item fails the check, and so does a report that is missing or that this script cannot
# read; each item is listed with its layer, place and ratio. Paths are made absolute, since the deck
# writes a relative report path beside its input.
# Usage: check_antenna_strict.sh GDS TOPCELL WORK_DIR [THREADS]
set -euo pipefail
gds=$(realpath -m "$1")
top=$2
work=$(realpath -m "$3")
threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "FAIL  no GDS $gds"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "FAIL  no kit antenna deck in $deck_dir"; exit 1; }
mkdir -p "$work"
deck=$work/strict.drc
report=$work/antenna.lyrdb
rm -f "$deck" "$report"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  if [ "$(grep -cF "$edit" "$deck")" != 1 ]; then
    echo "FAIL  the edit '$edit' did not take exactly once in the kit's antenna deck"
    exit 1
  fi
done
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
  > "$work/klayout.log" 2>&1 || { tail -5 "$work/klayout.log"; echo "FAIL  klayout stopped on the strict antenna deck"; exit 1; }
echo "strict antenna deck on $gds: $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/read_antenna_report.py" "$report"
