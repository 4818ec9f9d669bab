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

# Run-time copy of the deck: its set-up, and its rules from M2 up, in 20 um
# tiles on twelve threads. Run whole and hierarchical, as it stands, the deck
# had not reached its metal rules after 17 minutes on this die.
tr -d '\r' < "$deck" | awk '
  /^#  construction layers/ { skip = 1 }
  /^###   M2$/ { skip = 0 }
  !skip' | sed -e 's/^tiles(1000.um)$/tiles(20.um)/' -e '/^deep$/d' -e 's/^threads(8)$/threads(12)/' \
  > "$out/deck.lydrc"
if ! grep -q '^tiles(20.um)$' "$out/deck.lydrc" || grep -q '^deep$' "$out/deck.lydrc" \
   || ! grep -q '^threads(12)$' "$out/deck.lydrc" || ! grep -q '"M2.S.1"' "$out/deck.lydrc"; then
  echo "DRC FAIL: the deck's copy is not as expected" | tee "$out/verdict.txt"
  exit 2
fi

# KLayout exits with 0 after some errors, so the judge also fails a missing report.
if ! klayout -b -r "$out/deck.lydrc" -rd in_gds="$gds" -rd report_file="$out/deck.lyrdb" > "$out/deck.log" 2>&1; then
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
