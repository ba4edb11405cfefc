#!/usr/bin/env bash
# A floorplan report is open, not failed, when its only failures are the
# utilization that signoff/pending lists. Any other failure, an error or a
# missing count fails.
set -u
report=$1
failures=$(sed -n 's/^floorplan check: \([0-9]*\) failures$/\1/p' "$report")
if [ -z "$failures" ]; then echo "FAIL  $report gives no count of failures"; exit 1; fi
if grep -q '^Error' "$report"; then grep '^Error' "$report"; exit 1; fi
utilization=$(grep -c '^FAIL  utilization' "$report")
if [ "$utilization" != "$failures" ]; then grep -E '^FAIL' "$report"; exit 1; fi
if ! grep -q '^own-floorplan .*utilization' signoff/pending; then
  grep -E '^FAIL' "$report"; echo "FAIL  the utilization is not listed in signoff/pending"; exit 1
fi
grep '^FAIL' "$report" | sed 's/^FAIL /open /'
echo "open  the utilization is listed in signoff/pending"
