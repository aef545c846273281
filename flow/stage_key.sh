#!/usr/bin/env bash
# Key of a flow stage from the key before it, its settings and its input files
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: STAGE_SETTINGS=TEXT stage_key.sh PREVIOUS_KEY|none INPUT..." >&2
  exit 2
fi
previous=$1
shift
if [ -z "${STAGE_SETTINGS:-}" ]; then
  echo "stage_key: STAGE_SETTINGS is empty" >&2
  exit 2
fi
if [ "$previous" != none ] && [[ ! $previous =~ ^[0-9a-f]{64}$ ]]; then
  echo "stage_key: '$previous' is not a stage key" >&2
  exit 1
fi

# A missing input fails, so that no key is ever made without it
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stage_key: input $file does not exist" >&2
    exit 1
  fi
done

key=$(
  {
    echo "previous $previous"
    echo "settings $STAGE_SETTINGS"
    for file in "$@"; do
      digest=$(sha256sum < "$file")
      echo "input $file ${digest%% *}"
    done
  } | sha256sum
)
key=${key%% *}
if [[ ! $key =~ ^[0-9a-f]{64}$ ]]; then
  echo "stage_key: sha256sum gave '$key'" >&2
  exit 1
fi
echo "$key"
