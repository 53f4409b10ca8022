#!/bin/sh
# Sign-off of the three revisions once the base's views are built (make
# signoff runs this after 'make place views').
#
# One sign-off command runs at a time: each loads six timing sessions at
# once, and two of them side by side ran this machine out of memory. Beside
# them run ECO 1's and then ECO 2's layout (their route threads are pinned,
# so their results do not depend on what runs beside them) and each
# revision's own final-layout checks. Every part runs that its inputs allow;
# the script prints each part's status and fails if any part failed.
#
# Environment: MAKE (the make to call), SIGNOFF_FLAGS (for example --release).

MAKE=${MAKE:-make}
out=build/signoff
mkdir -p $out
rm -f $out/part_*.rc

# part NAME COMMAND...: runs the command with its output in part_NAME.log
# and its exit status in part_NAME.rc
part() {
  name=$1; shift
  "$@" > $out/part_$name.log 2>&1
  echo $? > $out/part_$name.rc
}

# waits until part NAME has ended; true if it passed
ended_ok() {
  while [ ! -f $out/part_$1.rc ]; do sleep 20; done
  [ "$(cat $out/part_$1.rc)" = 0 ]
}

skip() {
  echo "skipped: $2" > $out/part_$1.log
  echo 1 > $out/part_$1.rc
}

# ECO layouts, ECO 2 on ECO 1's final database
(
  part eco1_layout $MAKE --no-print-directory eco1-layout
  if ended_ok eco1_layout; then
    part eco2_layout $MAKE --no-print-directory eco2-layout
  else
    skip eco2_layout "ECO 1's layout failed"
  fi
) &

# base
part base_signoff signoff run signoff/fpe_encoder.toml $SIGNOFF_FLAGS --out $out/full
tail -1 $out/part_base_signoff.log
part base_checks $MAKE --no-print-directory -k signoff-checks &

for eco in eco1 eco2; do
  if ended_ok ${eco}_layout; then
    part ${eco}_signoff signoff run signoff/fpe_encoder_$eco.toml $SIGNOFF_FLAGS --out $out/$eco
    tail -1 $out/part_${eco}_signoff.log
    part ${eco}_checks $MAKE --no-print-directory eco-checks-$eco &
  else
    skip ${eco}_signoff "$eco's layout failed"
    skip ${eco}_checks "$eco's layout failed"
  fi
done
wait

status=0
for name in eco1_layout eco2_layout base_signoff base_checks eco1_signoff eco1_checks eco2_signoff eco2_checks; do
  rc=$(cat $out/part_$name.rc 2>/dev/null || echo missing)
  if [ "$rc" = 0 ]; then
    echo "PASS part $name"
  else
    echo "FAIL part $name (status $rc, log $out/part_$name.log)"
    status=1
  fi
done
for name in base_checks eco1_checks eco2_checks; do
  grep -E "^(PASS|FAIL)" $out/part_$name.log | sed "s|^|  $name: |"
done
exit $status
