#!/bin/sh
set -e
key=$1
shift
mkdir -p "$(dirname "$key")"
{
  cat
  sha256sum "$@"
} > "$key.new"
if cmp -s "$key.new" "$key"; then
  rm -f "$key.new"
else
  mv "$key.new" "$key"
  echo "stage key changed: $key"
fi
