#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content stamp of one flow stage's inputs
# ============================================================================
# usage: scripts/stamp.sh BUILD/stamps/OUTPUT.inputs [NAME=VALUE | FILE]...

set -euo pipefail

stamp=$1
shift
build=${stamp%/stamps/*}
output=$build/$(basename "$stamp" .inputs)
record=${stamp%.inputs}.built
mkdir -p "$(dirname "$stamp")"

# Build files are listed by their name in the build folder, so that the
# folder can be named another way. One is missing only in a dry run, before
# the stage that writes it.
for input in "$@"; do
  if [[ $input == *=* ]]; then
    echo "$input"
  elif [ -e "$input" ]; then
    hash=$(sha256sum "$input")
    echo "${hash%% *}  ${input#"$build"/}"
  else
    echo "missing  ${input#"$build"/}"
  fi
done > "$stamp"

# The stamp of an output built from this very list takes the output's date,
# so that make keeps the output whatever dates a copy or a checkout gave.
if [ -e "$output" ] && cmp -s "$stamp" "$record"; then
  touch -r "$output" "$stamp"
fi
