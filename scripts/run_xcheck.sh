#!/usr/bin/env bash
# Four-state check that no control or data output is unknown after reset, with Icarus
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
bench=xcheck_tb
verdict=XCHECK
build="$root/build/switchover/xcheck"
defines=()
shown='^(ERROR|XCHECK)'

source "$root/scripts/icarus_common.sh" "$@" || {
  echo "$verdict FAIL: cannot read scripts/icarus_common.sh" >&2
  exit 2
}
