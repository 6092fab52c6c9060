#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh: content stamp of a stage's inputs
# ----------------------------------------------------------------------------
# The stamp is rewritten only when the hash of the inputs changes, so make
# redoes a stage for a change of content and never for a date alone.

set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

{
    while [ $# -gt 0 ]; do
        if [ "$1" = "-v" ]; then
            printf 'setting %s\n' "$2"
            shift 2
            continue
        fi
        if [ ! -f "$1" ]; then
            echo "stamp.sh: missing input $1" >&2
            exit 1
        fi
        printf '%s %s\n' "$(sha256sum < "$1" | cut -c1-64)" "$1"
        shift
    done
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
