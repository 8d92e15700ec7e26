#!/bin/bash
# ECO ROUNDS
# Each round extracts the last routes at each corner, repairs on that extraction and reroutes what it
# changed (flow/eco.tcl). The loop stops at the first extraction with nothing left to repair and copies
# that database to route/7_eco.odb. It fails once MAX_ROUNDS rounds have not reached one.
set -o pipefail
route=$FBC_BUILD/route
openroad="openroad -no_init -threads $NUM_CORES -exit"
max_rounds=${MAX_ROUNDS:-5}

stop() {
  grep -h "FBC-ERROR\|ERROR" "$1"
  exit 1
}

rm -f "$route"/eco_[0-9]*.odb "$route"/eco_[0-9]*.log "$route"/eco_[0-9]*_drc.rpt "$route"/7_eco.odb "$route"/eco_rounds.txt
cp "$route/drc.rpt" "$route/6_route_drc.rpt"
input=6_route
for round in $(seq 1 $((max_rounds + 1))); do
  for corner in slow fast; do
    log=$route/route_report_${input}_$corner.log
    FBC_REPORT_DB=$input FBC_CORNER=$corner $openroad flow/route_report.tcl > "$log" 2>&1 || stop "$log"
    grep -h "^FBC" "$log"
  done

  log=$route/eco_$round.log
  FBC_ECO_ROUND=$round FBC_ECO_INPUT=$input FBC_ECO_LAST=$((round > max_rounds)) \
    $openroad flow/eco.tcl > "$log" 2>&1 || stop "$log"
  grep -h "^FBC" "$log"
  if [ ! -f "$route/eco_$round.odb" ]; then
    cp "$route/$input.odb" "$route/7_eco.odb"
    cp "$route/${input}_drc.rpt" "$route/7_eco_drc.rpt"
    echo "FBC eco converged after $((round - 1)) rounds of repair, on the extraction of $input" | tee "$route/eco_rounds.txt"
    exit 0
  fi
  input=eco_$round
done
echo "FBC-ERROR the ECO found repairs on every one of $((max_rounds + 1)) extractions"
exit 1
