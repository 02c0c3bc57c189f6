#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : mutant 107 copy and the proof that it never acts
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

work=build/mutants_work/mutant_107
mkdir -p "$work"

# Bit 1 of desc_tag[3] keeps its value on second-pass writes. The copy is
# kept for reading: it differs from the original only when that write runs.
sed '640s/^\(        desc_tag\[fw_pass\[1:0\]\] *\)<= p2_tag;$/\1<= (fw_pass[1:0] == 2'"'"'d3) ? {desc_tag[3][1], p2_tag[0]} : p2_tag;/' \
  rtl/pcc_sequencer.sv > "$work/pcc_sequencer.sv"
diff rtl/pcc_sequencer.sv "$work/pcc_sequencer.sv" && { echo "mutant not made"; exit 1; }

sby -f -d "$work/parity" formal/mutants/mutant_107/parity.sby
