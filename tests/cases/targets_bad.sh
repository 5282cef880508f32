#!/bin/sh
# Two copies of a layout DEF: one with the die twice as wide, which breaks the outline, and one without its
# components, which leaves no cell count.
def=$1
out=$2
mkdir -p "$out"
awk '/^DIEAREA/ { $7 = 2 * $7 } { print }' "$def" > "$out/wide_die.def"
awk '/^COMPONENTS/ { skip = 1 } !skip { print } /^END COMPONENTS/ { skip = 0 }' "$def" > "$out/no_components.def"
for case in wide_die no_components; do
    if cmp -s "$def" "$out/$case.def"; then
        echo "targets_bad: $case.def is unchanged"
        exit 1
    fi
done
echo "$out: wide_die.def, no_components.def"
