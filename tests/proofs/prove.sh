#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/proofs}

rm -rf "$work"
mkdir -p "$work/rtl" "$work/mutants" "$work/tb/models"
cp "$here"/*.sv "$here"/*.sby "$work"/
cp "$root/tb/models/kit_cells.sv" "$root/tb/models/clock_gate_cells.sv" "$work/tb/models/"
for file in dac_pkg clock_mux clock_gate reset_sync word_clock clock_generator gearbox skew_delay_line channel_input; do
  cp "$root/rtl/$file.sv" "$work/rtl/"
done

# mutants are made from the frozen RTL at run time. A substitution that no
# longer matches would leave the copy unchanged, so the changed lines are counted.
make_mutant() {
  source=$work/rtl/$1.sv
  output=$work/mutants/$2.sv
  perl -0pe "$4" "$source" > "$output"
  changed=$(diff "$source" "$output" | grep -c '^>' || true)
  if [ "$changed" != "$3" ]; then
    echo "prove.sh: $2 changes $changed lines, expected $3" >&2
    exit 1
  fi
}

make_mutant gearbox gearbox_survivor 2 \
  's/^module gearbox\b/module gearbox_mutant/m; s/assign accept = code_valid & ~word_flush & \(code_first \| ~discard\);/assign accept = code_valid & (code_first | ~discard);/'
make_mutant gearbox gearbox_accept_in_discard 2 \
  's/^module gearbox\b/module gearbox_mutant/m; s/assign accept = code_valid & ~word_flush & \(code_first \| ~discard\);/assign accept = code_valid & ~word_flush;/'
make_mutant clock_generator clock_generator_survivor 3 \
  's/^module clock_generator\b/module clock_generator_mutant/m; s/end else if \(resync_issue\) begin\n(\s*)resync_pending <= 1\x27b0;/end else begin\n$1resync_pending <= 1\x27b1;/'
make_mutant clock_generator clock_generator_misplaced_issue 2 \
  's/^module clock_generator\b/module clock_generator_mutant/m; s/resync_pending && \(phase_next == 2\x27d0\)/resync_pending && (phase_next == 2\x27d1)/'

make_mutant channel_input channel_input_survivor 2 \
  's/^module channel_input\b/module channel_input_mutant/m; s/\(requested > OFFSET_WIDTH\x27\(LAST_OFFSET\)\)/(requested > (OFFSET_WIDTH\x27(LAST_OFFSET) ^ OFFSET_WIDTH\x27(1)))/'
make_mutant channel_input channel_input_limit_seven 2 \
  's/^module channel_input\b/module channel_input_mutant/m; s/\(requested > OFFSET_WIDTH\x27\(LAST_OFFSET\)\)/(requested > (OFFSET_WIDTH\x27(LAST_OFFSET) ^ OFFSET_WIDTH\x27(2)))/'

# the hold exception from the word staging registers to the word register: a bad variant that
# loads the staging registers on the word clock's edge must fail
make_mutant word_clock word_clock_early_stage 1 \
  's/word_stage <= ~word_sync & \(word_phase_next == 2\x27d2\);/word_stage <= ~word_sync & (word_phase_next == 2\x27d3);/'

# and so must one whose staging gate opens at every core edge
make_mutant skew_delay_line skew_delay_line_open_gate 1 \
  's/(u_stage_gate \(\n\s*\.clk\(clk\),\n\s*)\.enable\(word_stage\)/$1.enable(1\x27b1)/'

cd "$work"
sby -f resync_pending.sby
sby -f gearbox_flush.sby
sby -f offset_limit.sby
sby -f staging_hold.sby
echo "prove.sh: the three survivors proved equal, the staging hold exception proved, the bad variants refuted"
