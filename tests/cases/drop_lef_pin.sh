#!/bin/sh
set -eu
views=$1
copy=$2
pin=$3

# SAME VIEWS
rm -rf "$copy" && mkdir -p "$copy"
for file in "$views"/*.*; do
  ln -s "$(realpath "$file")" "$copy/$(basename "$file")"
done

# ONE PIN LESS
lef=$(ls "$views"/*.lef)
rm "$copy/$(basename "$lef")"
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { skipping = 1; dropped++ }
  !skipping { print }
  skipping && $1 == "END" && $2 == pin { skipping = 0 }
  END { if (dropped != 1) exit 1 }
' "$lef" > "$copy/$(basename "$lef")"
echo "dropped pin $pin from $(basename "$lef")"
