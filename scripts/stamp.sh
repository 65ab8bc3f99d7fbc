#!/bin/sh
# Content stamp: rewrite STAMP only when the hash of the listed inputs changes.
# Usage: stamp.sh STAMP [-s SETTING]... FILE...
set -eu

stamp=$1
shift
work=$(mktemp)
trap 'rm -f "$work"' EXIT

while [ $# -gt 0 ]; do
  case $1 in
    -s)
      printf 'setting %s\n' "$2" >> "$work"
      shift 2
      ;;
    *)
      if [ ! -f "$1" ]; then
        echo "stamp.sh: missing input $1" >&2
        exit 1
      fi
      printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)" >> "$work"
      shift
      ;;
  esac
done

hash=$(sha256sum < "$work" | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
  echo "stamp.sh: $stamp changed"
fi
