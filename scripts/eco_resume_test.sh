#!/bin/sh
# Test of the ECO stage's make logic (flow/flow.mk, target eco) with a stub
# in place of OpenROAD-flow-scripts: each pass keeps its own list of cells
# whose pins the router found without an access point, a pass that a stopped
# run left goes on from its list, a later pass starts with an empty list, and
# a value of XCDR_ECO_DROP_INSTS given on make's command line does not reach
# the stage, and cell names that hold '$' reach it unchanged. Runs in seconds and needs only make and a shell.
#
# Usage: scripts/eco_resume_test.sh [checkout]   (default: this checkout)
set -eu

checkout=$(cd "${1:-$(dirname "$0")/..}" && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
stub=$scratch/orfs
work=$scratch/work
calls=$scratch/calls.txt
results=$work/results/asap7/xcdr/base
mkdir -p "$stub" "$results" "$work/reports/asap7/xcdr/base"

# The stub's 'run' writes one line per script it is given. For eco.tcl it
# lists a cell and fails while fail_PASS counts down, and stops without a
# list entry (as a stopped run would) once when stop_PASS exists; otherwise
# it writes 5_route.odb as a finished pass does.
cat > "$stub/Makefile" <<EOF
route finish:
	@true
run:
	@mkdir -p \$(WORK_HOME)/logs/asap7/xcdr/base
	@touch \$(WORK_HOME)/logs/asap7/xcdr/base/\$(RUN_LOG_NAME_STEM).log
	@echo "\$(notdir \$(RUN_SCRIPT)) pass=\$\$XCDR_ECO_PASS drop=[\$\$(echo \$\$XCDR_ECO_DROP_INSTS)]" >> $calls
	@case \$(notdir \$(RUN_SCRIPT)) in \\
	eco.tcl) \\
	  n=\$\$(cat $scratch/fail_\$\$XCDR_ECO_PASS 2>/dev/null || echo 0); \\
	  if [ \$\$n -gt 0 ]; then \\
	    echo \$\$((n - 1)) > $scratch/fail_\$\$XCDR_ECO_PASS; \\
	    echo cell_p\$\${XCDR_ECO_PASS}_\$\$n'\$\$_DFF_P_' >> \$\$XCDR_ECO_NO_ACCESS; exit 3; \\
	  fi; \\
	  if [ -f $scratch/stop_\$\$XCDR_ECO_PASS ]; then rm $scratch/stop_\$\$XCDR_ECO_PASS; exit 9; fi; \\
	  touch $results/5_route.odb ;; \\
	eco_swap.tcl) touch $results/5_route.odb ;; \\
	esac
EOF

touch "$results/5_2_route.odb"
sleep 1
touch "$results/5_route.odb" "$results/5_4_eco.spef"

failures=0
expect() {
  if grep -qxF "$1" "$calls"; then
    echo "ok: $1"
  else
    echo "FAIL: expected the call '$1'"
    failures=$((failures + 1))
  fi
}
run_eco() {
  make --no-print-directory -C "$checkout" eco FLOW_HOME="$stub" FLOW_WORK="$work" \
    ECO_PASSES="1 2 3" XCDR_ECO_DROP_INSTS=hand_cell >> "$scratch/make.log" 2>&1
}

# First run: pass 1 loses two pins in two attempts, then stops
echo 2 > "$scratch/fail_1"
touch "$scratch/stop_1"
if run_eco; then
  echo "FAIL: the first run should end with pass 1 stopped"
  failures=$((failures + 1))
fi
expect "eco.tcl pass=1 drop=[]"
expect "eco.tcl pass=1 drop=[cell_p1_2\$_DFF_P_ cell_p1_1\$_DFF_P_]"

# Second run: pass 1 goes on with both cells; pass 2 loses one pin
: > "$calls"
echo 1 > "$scratch/fail_2"
if ! run_eco; then
  echo "FAIL: the second run should finish the stage"
  failures=$((failures + 1))
fi
first=$(grep -m1 '^eco.tcl' "$calls" || true)
if [ "$first" = "eco.tcl pass=1 drop=[cell_p1_2\$_DFF_P_ cell_p1_1\$_DFF_P_]" ]; then
  echo "ok: pass 1 went on from its list"
else
  echo "FAIL: pass 1 began the second run with '$first'"
  failures=$((failures + 1))
fi
expect "eco.tcl pass=2 drop=[]"
expect "eco.tcl pass=2 drop=[cell_p2_1\$_DFF_P_]"
expect "eco.tcl pass=3 drop=[]"
if grep -q '^eco_swap.tcl' "$calls"; then
  echo "ok: the threshold swaps ran"
else
  echo "FAIL: the threshold swaps did not run"
  failures=$((failures + 1))
fi
if grep '^eco.tcl' "$calls" | grep -q hand_cell; then
  echo "FAIL: XCDR_ECO_DROP_INSTS from make's command line reached the stage"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "eco_resume_test: FAIL ($failures)"
  sed 's/^/  make: /' "$scratch/make.log" | tail -40
  exit 1
fi
echo "eco_resume_test: PASS"
