#!/bin/sh
set -eu
views=$1
copy=$2
corner=$3

# SAME VIEWS
rm -rf "$copy" && mkdir -p "$copy"
for file in "$views"/*.*; do
  ln -s "$(realpath "$file")" "$copy/$(basename "$file")"
done

# HALF A LIBERTY FILE
# The cut falls inside the cell's pin groups, as a copy that stopped early would leave it.
library=$(ls "$views"/*."$corner".lib)
rm "$copy/$(basename "$library")"
head -c $(( $(wc -c < "$library") / 2 )) "$library" > "$copy/$(basename "$library")"
echo "kept $(wc -c < "$copy/$(basename "$library")") of $(wc -c < "$library") bytes of $(basename "$library")"
