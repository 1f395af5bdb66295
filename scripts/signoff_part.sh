#!/bin/bash
# One part of make signoff

# Usage: scripts/signoff_part.sh PART THREADS 'DATABASES' COMMAND [ARGUMENT...]
# Runs COMMAND into build/signoff/PART.log and writes the part's verdict line to build/signoff/verdict-PART.txt:
# signoff's last verdict line for a part named signoff-LEVEL, otherwise PASS or FAIL by COMMAND's exit status.
# make signoff moves the verdicts of its last run to build/signoff/kept/ before it starts. A part whose kept verdict
# is a pass on the same inputs (the checkout's tracked files other than documents and pictures, the DATABASES and
# the command line) takes that verdict and does not run again, so a stopped run resumes after its finished parts.
# The script ends with status 0 once the verdict is written, so that the parts after it still run.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 4 ]; then
  echo "usage: $0 PART THREADS 'DATABASES' COMMAND [ARGUMENT...]" >&2
  exit 2
fi
part=$1
threads=$2
databases=$3
shift 3
out=build/signoff
log=$out/$part.log
verdict=$out/verdict-$part.txt
inputs_file=$out/verdict-$part.inputs
kept=$out/kept
mkdir -p $out

# Fingerprint the inputs, or give none when any of them can't be read
fingerprint() {
  git ls-files -z -- . ':!*.rst' ':!*.png' > /dev/null 2>&1 || return 1
  { git ls-files -z -- . ':!*.rst' ':!*.png' | xargs -0 sha256sum && sha256sum $databases && echo "$*"; } \
    | sha256sum | cut -c1-64
}
inputs=$(fingerprint "$@" 2>/dev/null) || inputs=

# Take a kept pass on the same inputs
if [ -n "$inputs" ] && [ "$(cat $kept/verdict-$part.inputs 2>/dev/null)" = "$inputs" ] \
    && grep -qE '^(PASS|SIGNOFF PASS) ' $kept/verdict-$part.txt 2>/dev/null; then
  cp $kept/verdict-$part.inputs $inputs_file
  cp $kept/verdict-$part.txt $verdict
  echo "signoff: $part kept from the last run on the same inputs: $(cat $verdict)"
  exit 0
fi

# Run the part
rm -f $verdict $inputs_file
start=$(date +%s)
echo "signoff: $part started at $(date -u +%H:%M) UTC on $threads threads, log in $log"
"$@" > $log 2>&1
status=$?
minutes=$(( ($(date +%s) - start + 30) / 60 ))

# Write its verdict
case $part in
  signoff-*)
    line=$(grep -o '^SIGNOFF [A-Z]*' $log | tail -1)
    bars=
    case " $* " in *" --release "*) bars=" at the release bars";; esac
    echo "${line:-SIGNOFF ERROR (no verdict line)} signoff ${part#signoff-}$bars" > $verdict
    ;;
  *)
    if [ $status -eq 0 ]; then
      echo "PASS $part" > $verdict
    else
      echo "FAIL $part ($log)" > $verdict
    fi
    ;;
esac
[ -n "$inputs" ] && echo "$inputs" > $inputs_file
echo "$part $(date -u -d @$start +%FT%H:%M) $(date -u +%FT%H:%M) $minutes $threads" >> $out/times.txt
echo "signoff: $part ended at $(date -u +%H:%M) UTC after $minutes minutes: $(cat $verdict)"
exit 0
