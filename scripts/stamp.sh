#!/bin/sh
# ============================================================================
# stamp.sh  Rewrite a stamp only when its inputs' content changes
# ============================================================================
set -e

stamp=$1
shift

new=$(mktemp)
trap 'rm -f "$new"' EXIT

for item in "$@"; do
    case $item in
        =*) printf '%s  text\n' "$(printf '%s' "${item#=}" | sha256sum | cut -d' ' -f1)" ;;
        *)  sha256sum "$item" ;;
    esac
done > "$new"

mkdir -p "$(dirname "$stamp")"
if ! cmp -s "$new" "$stamp"; then
    cp "$new" "$stamp"
fi
