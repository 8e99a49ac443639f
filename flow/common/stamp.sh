#!/bin/sh
# the stamp is rewritten only when the content of its inputs changes, so that make redoes a
# stage on new content and never on a new date; an input written =NAME=VALUE is a setting
set -e
stamp=$1
shift
sum=$(for input in "$@"; do
  case $input in
    =*) printf '%s\n' "$input" ;;
    *) [ -f "$input" ] || { echo "stamp: missing input $input" >&2; exit 1; }
       printf '%s ' "$input"; sha256sum < "$input" ;;
  esac
done | sha256sum | cut -d' ' -f1)
[ -n "$sum" ]
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
