#!/bin/sh
# Copies of the low-power revision's sources with a clock gate that opens more often than it should, as the two gate
# mutants that survive the sign-off command's default draw: the writer's gate enable held at 1, and band 2's front
# gate enable with the band's output valid bit inverted. No port shows either, so the clock activity check must.
# usage: clock_activity_bad.sh SOURCE_RTL_FOLDER OUT
src=$1
out=$2
for copy in writer_open front_2_inverted; do
    rm -rf "$out/$copy"
    mkdir -p "$out/$copy"
    cp "$src"/*.sv "$out/$copy/"
done
sed 's/^    \.enable      (writer_enable),$/    .enable      (1'"'"'b1),/' "$src/sld_decoder.sv" > "$out/writer_open/sld_decoder.sv"
sed 's/^    assign front_enable = band_valid\[band\] | front_busy\[band\] | front_valid\[band\] | core_reset;$/    assign front_enable = band_valid[band] | front_busy[band] | (band == 2 ? !front_valid[band] : front_valid[band]) | core_reset;/' \
    "$src/sld_decoder.sv" > "$out/front_2_inverted/sld_decoder.sv"
for copy in writer_open front_2_inverted; do
    if cmp -s "$src/sld_decoder.sv" "$out/$copy/sld_decoder.sv"; then
        echo "clock_activity_bad: $copy: the line to change was not found in $src/sld_decoder.sv"
        exit 1
    fi
    echo "$out/$copy: $(diff "$src/sld_decoder.sv" "$out/$copy/sld_decoder.sv" | grep -c '^>') line changed"
done
