#!/usr/bin/env bash
set -u

usage() {
  echo "usage: expect_failure.sh OUTPUT MESSAGE [LOG ...] -- COMMAND [ARGUMENT ...]" >&2
  exit 2
}

[ $# -ge 4 ] || usage
output=$1
message=$2
shift 2
logs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  logs+=("$1")
  shift
done
[ $# -ge 2 ] || usage
shift
name=$(basename "$output" .log)

# A log left from an earlier run could supply the message.
mkdir -p "$(dirname "$output")"
rm -f "$output" "${logs[@]}"
start=$(date +%s)
timeout "${CASE_TIMEOUT:-600}" "$@" > "$output" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ]; then
  echo "$name: FAIL, the check passed its broken input ($seconds s), see $output"
  exit 1
fi

# A crash, a time-out or another fault does not count: the check must give its own message.
found=$(grep -h -m 1 -F -- "$message" "$output" "${logs[@]}" 2> /dev/null | head -n 1)
if [ -z "$found" ]; then
  tail -n 5 "$output"
  echo "$name: FAIL, exit $status without \"$message\" ($seconds s), see $output"
  exit 1
fi
echo "$name: failed as expected (exit $status, $seconds s): $(echo "$found" | sed 's/^ *//')"
