#!/bin/sh
# MANIFEST of one level's hand-off folder. The folder must hold exactly the views named, each
# one not empty and of its own level, or no manifest is written.
set -e
folder=$1
shift
level=$(basename "$folder")
rm -f "$folder/MANIFEST"

# every view there and of this level
for name in "$@"; do
  path=$folder/$name
  [ -s "$path" ] || { echo "handoff: $path is missing or empty" >&2; exit 1; }
  case $name in
    *.lef) mark="^MACRO $level\$" ;;
    *.lib) mark="^ *cell *( *\"\?$level\"\? *)" ;;
    *.spef) mark="^\*DESIGN \"$level\"" ;;
    *.v) mark="^module $level *(" ;;
    *.sdc) mark="create_clock" ;;
    *) mark="" ;;
  esac
  if [ -n "$mark" ] && ! grep -q -m 1 "$mark" "$path"; then
    echo "handoff: $path is not a view of $level" >&2
    exit 1
  fi
done

# nothing else
for path in "$folder"/*; do
  name=$(basename "$path")
  case $name in MANIFEST*) continue ;; esac
  case " $* " in
    *" $name "*) ;;
    *) echo "handoff: $path is not one of the views" >&2; exit 1 ;;
  esac
done

# the commit, and any change to the tree since
commit=$(git rev-parse HEAD)
changes=$(git --no-optional-locks status --porcelain)

{
  echo "level $level"
  echo "commit $commit"
  if [ -z "$changes" ]; then
    echo "tree clean"
  else
    echo "tree with uncommitted changes, $(echo "$changes" | wc -l) paths:"
    echo "$changes" | sed 's/^/  /'
  fi
  echo
  echo "sha256 bytes file"
  for name in "$@"; do
    echo "$(sha256sum < "$folder/$name" | cut -d' ' -f1) $(stat -c %s "$folder/$name") $name"
  done
} > "$folder/MANIFEST.new"
mv "$folder/MANIFEST.new" "$folder/MANIFEST"
echo "handoff: $folder/MANIFEST, $# files, commit $commit"
