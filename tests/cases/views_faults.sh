#!/usr/bin/env bash
# Views with planted faults

set -eu
good=$1
bad=$2
revision=$3

# Link every good view
mkdir -p "$bad"
for view in "$good"/"$revision"*; do
  ln -s "$(realpath "$view")" "$bad/$(basename "$view")"
done

# Give the fast model the slow delays
rm "$bad/${revision}_fast_1p32V_m40C.lib"
sed 's/^library (.*) {/library (fast_with_slow_delays) {/' "$good/${revision}_slow_1p08V_125C.lib" \
  > "$bad/${revision}_fast_1p32V_m40C.lib"

# Cut the typical model short
rm "$bad/${revision}_typ_1p20V_25C.lib"
head -c 40000 "$good/${revision}_typ_1p20V_25C.lib" > "$bad/${revision}_typ_1p20V_25C.lib"

# Leave the GDS empty
rm "$bad/$revision.gds"
touch "$bad/$revision.gds"
echo "views_faults: planted three faults in $bad"
