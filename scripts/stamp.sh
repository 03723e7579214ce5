#!/bin/bash
# ----------------------------------------------------------------------
# stamp.sh
# Digest list of a stage's inputs, rewritten on change
# ----------------------------------------------------------------------
#
# Usage: stamp.sh OUT [-v TEXT]... FILE...
# OUT keeps its date while the listed contents stay the same, so a make
# rule that depends on OUT reruns only when an input really changed.

set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 OUT [-v TEXT]... FILE..." >&2
    exit 2
fi

out=$1
shift

digest=$(mktemp)
trap 'rm -f "$digest"' EXIT

while [ $# -gt 0 ]; do
    if [ "$1" = "-v" ]; then
        printf 'setting  %s\n' "$2" >>"$digest"
        shift 2
        continue
    fi
    if [ ! -f "$1" ]; then
        echo "$0: missing input $1" >&2
        exit 1
    fi
    sha256sum "$1" >>"$digest"
    shift
done

mkdir -p "$(dirname "$out")"
if ! cmp -s "$digest" "$out"; then
    cp "$digest" "$out"
fi
