#!/bin/bash
# Runs a flow stage when the content of its inputs has changed.
# Usage: stage.sh STAMP INPUT... -- COMMAND...
# A stage's stamp holds the hash of its inputs and its command. Later stages
# list earlier stamps among their inputs, so a change runs everything after it.
# Its own messages go to stderr, so that a command's output can be silenced.

set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command for $stamp" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage.sh: missing input $input for $stamp" >&2
    exit 1
  fi
done

# A time limit in front of the command is not part of what the stage makes.
identity=("$@")
if [ "${identity[0]}" = timeout ]; then
  identity=("${identity[@]:3}")
fi
digest=$( { printf '%s\n' "${identity[*]}"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$(basename "$stamp" .hash): up to date" >&2
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
SECONDS=0
"$@"
echo "$digest" > "$stamp"
echo "$(basename "$stamp" .hash): done in $SECONDS s" >&2
