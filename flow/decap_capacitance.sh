#!/usr/bin/env bash
# Generates the decap cells' capacitance between VDD and VSS that the specification (section Power) and the DECAP
# settings quote. The kit's models and cell netlists are read in place, and the decks go into the folder given as the
# first argument.
set -euo pipefail

out=${1:-build/decap_capacitance}
mkdir -p "$out"
models=$PDK_ROOT/ihp-sg13g2/libs.tech/ngspice
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice

# The gate oxide is read at 1 MHz, far below any corner of the cells' channel resistance.
frequency=1e6

printf "%-16s %-8s %6s %6s %10s\n" cell corner volts temp fF
for corner in "tt 1.20 25" "ss 1.08 125"; do
  read -r models_section volts temp <<< "$corner"
  for cell in sg13g2_decap_4 sg13g2_decap_8; do
    deck=$out/${cell}_$models_section.cir
    cat > "$deck" <<DECK
$cell capacitance between VDD and VSS, mos_$models_section, $volts V, $temp C
.lib $models/models/cornerMOSlv.lib mos_$models_section
.include $cells
.temp $temp
vsupply vdd 0 dc $volts ac 1
xcell vdd 0 $cell
.control
pre_osdi $models/osdi/psp103.osdi
pre_osdi $models/osdi/psp103_nqs.osdi
ac lin 1 $frequency $frequency
let capacitance = -imag(i(vsupply)) / (2 * pi * $frequency)
print capacitance
.endc
.end
DECK
    ngspice -b "$deck" > "${deck%.cir}.log" 2>&1
    value=$(awk '/^capacitance = / {print $3}' "${deck%.cir}.log")
    if [[ -z $value ]]; then
      echo "decap_capacitance: no result in ${deck%.cir}.log" >&2
      exit 1
    fi
    printf "%-16s %-8s %6s %6s %10.2f\n" $cell $models_section $volts $temp "$(awk -v c="$value" 'BEGIN {print c * 1e15}')"
  done
done
