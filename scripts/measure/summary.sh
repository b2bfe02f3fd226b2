#!/usr/bin/env bash
# Usage: scripts/measure/summary.sh FOLDER
set -uo pipefail
folder=${1:?usage: $0 FOLDER}
status=0

for report in flat_SS-func flat_FF-func flat_SS-shift flat_FF-shift layout_vmu_bank layout_gyor_vmu; do
  file=$folder/$report.rpt
  if [[ ! -s $file ]]; then
    printf '%-18s FAIL no report\n' "$report"
    status=1
    continue
  fi
  result=$(grep '^RESULT ' "$file" | tail -1)
  if [[ -z $result ]]; then
    printf '%-18s FAIL report ends without a result\n' "$report"
    status=1
    continue
  fi
  [[ $result == "RESULT PASS" ]] || status=1
  printf '%-18s %s\n' "$report" "${result#RESULT }"
  grep -E '^(setup|hold)  +WNS|^(PASS|FAIL) (insertion|skew|utilization|slvt_share|channel/)' "$file" | sed 's/^/                   /'
done
exit $status
