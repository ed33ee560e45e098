#!/bin/bash
# make signoff: rebuilds both outlines to GDS at the thread count pinned in the
# Makefile, runs the whole sign-off of each with --record, the project's own
# checks on the final databases (scan shift, four-state reset, floorplan and
# scan with utilization, clock tree, pin comparison, strict antenna check of
# the GDS) and the hand-off views.
# Every step runs, whatever an earlier one gave, and its log goes to the
# folder given. The last line names each step that did not pass, or says
# that everything passed. A step that cannot run counts as not passed.
set -u
out=${1:?usage: make_signoff.sh LOG_DIR}
mkdir -p "$out"
failed=()

step() {
  local name=$1
  shift
  echo "make signoff: $name ..."
  if "$@" > "$out/$name.log" 2>&1; then
    echo "make signoff: $name passed"
  else
    echo "make signoff: $name did not pass (log $out/$name.log)"
    failed+=("$name")
  fi
}

# A sign-off run passes only with SIGNOFF PASS as its verdict. The two runs
# take turns, each at seven cores, and the own checks of the outline that
# went first run beside the second: side by side, the out-of-memory killer
# stopped one of them in runs make-signoff-2 and make-signoff-8 (11 GB
# resident in each).
signoff_step() {
  local variant=$1
  flock "$out/signoff.lock" signoff run signoff/lubeck_ibc.toml -D variant="$variant" -j 7 --record || return 1
  grep -q "^SIGNOFF PASS" "$out/signoff-$variant.log"
}

# The two outlines are built side by side: the reduced one waits only for the
# base's synthesis and placement, and each stage runs at the Makefile's eight
# threads.
# The reduced outline also reads the base's placement for its scan order, so
# the base is placed first.
make --no-print-directory VARIANT=base place > "$out/synth.log" 2>&1 || failed+=("synth")
echo "make signoff: build ..."
make --no-print-directory VARIANT=base final > "$out/build-base.log" 2>&1 &
base_pid=$!
make --no-print-directory VARIANT=reduced final > "$out/build-reduced.log" 2>&1 &
reduced_pid=$!
for variant in base reduced; do
  pid_name=${variant}_pid
  if wait "${!pid_name}"; then
    echo "make signoff: build-$variant passed"
  else
    echo "make signoff: build-$variant did not pass (log $out/build-$variant.log)"
    failed+=("build-$variant")
  fi
done

# The sign-off and the own checks of each outline run in a shell of their own,
# the two side by side, and each writes the steps that did not pass to a file.
variant_steps() {
  local variant=$1
  failed=()
  step "signoff-$variant" signoff_step "$variant"
  step "scan-shift-$variant" make --no-print-directory VARIANT="$variant" scan-shift-final
  step "floorplan-$variant" make --no-print-directory VARIANT="$variant" check-floorplan-final
  step "clock-tree-$variant" make --no-print-directory VARIANT="$variant" check-clock CLOCK_ODB=6_final.odb
  step "views-$variant" make --no-print-directory VARIANT="$variant" views
  step "antenna-strict-$variant" make --no-print-directory VARIANT="$variant" antenna-strict
  printf '%s\n' "${failed[@]}" > "$out/failed-$variant"
}
for variant in base reduced; do
  rm -f "$out/failed-$variant"
  variant_steps "$variant" &
done
wait
for variant in base reduced; do
  if [ -f "$out/failed-$variant" ]; then
    while read -r name; do
      [ -n "$name" ] && failed+=("$name")
    done < "$out/failed-$variant"
  else
    failed+=("steps-$variant")
  fi
done
step reset-xcheck make --no-print-directory reset-xcheck
step pins make --no-print-directory check-pins PINS_ODB=6_final.odb

if [ ${#failed[@]} -eq 0 ]; then
  echo "make signoff: everything passed"
else
  echo "make signoff: NOT PASSED: ${failed[*]}"
  exit 1
fi
