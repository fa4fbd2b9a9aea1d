#!/bin/bash
# Run a repair stage up to three times: usage eco_attempts.sh LOG COMMAND...
# The stage stops when the router finds a pin without an access point
# (DRT-1231), since routing again in the same session leaves the violations
# of its first passes standing. Each stopped attempt's log is added to
# LOG.previous, and the next attempt reroutes the nets of the pins named
# there from its first pass. Any other failure ends the stage at once.
set -u
log=$1
shift
for attempt in 1 2 3; do
  if "$@"; then
    exit 0
  fi
  if ! grep -q 'DRT-1231\] Pin .* does not have access point' "$log" 2>/dev/null; then
    echo "eco_attempts: attempt $attempt failed without DRT-1231 ($log)" >&2
    exit 1
  fi
  cat "$log" >> "$log.previous"
  echo "eco_attempts: attempt $attempt stopped on DRT-1231; its pins are in $log.previous" >&2
done
echo "eco_attempts: three attempts stopped on DRT-1231 ($log)" >&2
exit 1
