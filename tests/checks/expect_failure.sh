#!/bin/sh
# ===========================================================================
# expect_failure.sh : run a check on a bad input and demand that it fails
# ===========================================================================
#
# expect_failure.sh NAME PATTERN LOG COMMAND...
#
# Runs COMMAND with its output in LOG. The fault counts as caught only if
# COMMAND exits non-zero and LOG holds PATTERN (a fixed string), so that a
# crash for another reason is not taken for the check's own verdict.

name=$1
pattern=$2
log=$3
shift 3

"$@" > "$log" 2>&1
code=$?
if [ $code -eq 0 ]; then
  echo "fault $name: MISSED, the check passed (see $log)"
  exit 1
fi
if ! grep -qF -- "$pattern" "$log"; then
  echo "fault $name: MISSED, exit code $code without '$pattern' (see $log)"
  exit 1
fi
echo "fault $name: caught, exit code $code, '$pattern'"
exit 0
