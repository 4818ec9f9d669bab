#!/bin/bash
# Whole-die DRC of one GDS: the flow's deck and the gap measure, then the judge
# usage: die_drc.sh OUTPUT_FOLDER GDS

out=$1
gds=$2
deck=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/drc/asap7.lydrc
here=$(dirname "$0")

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
if [ ! -s "$gds" ]; then
  echo "DRC FAIL: no GDS at $gds" | tee "$out/verdict.txt"
  exit 2
fi
gds=$(realpath "$gds")

# KLayout exits with 0 after some errors, so the judge also fails a missing report.
if ! klayout -b -r "$deck" -rd in_gds="$gds" -rd report_file="$out/deck.lyrdb" > "$out/deck.log" 2>&1; then
  tail -n 20 "$out/deck.log"
  echo "DRC FAIL: the deck stopped" | tee "$out/verdict.txt"
  exit 2
fi
if ! klayout -b -r "$here/spacing.drc" -rd input="$gds" -rd report="$out/gaps.lyrdb" -rd threads=8 > "$out/gaps.log" 2>&1; then
  tail -n 20 "$out/gaps.log"
  echo "DRC FAIL: the gap measure stopped" | tee "$out/verdict.txt"
  exit 2
fi

# DRC_STOCK_RULES set empty judges without the stock rules, as make drc-stock does.
stock=${DRC_STOCK_RULES-$here/stock_rules.json}
python3 "$here/drc_judge.py" ${stock:+--stock "$stock"} "$out/deck.lyrdb" "$out/gaps.lyrdb" > "$out/verdict.txt"
status=$?
cat "$out/verdict.txt"
exit $status
