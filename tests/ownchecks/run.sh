#!/bin/bash
# Bad inputs for the flat timing, clock tree, SLVT, utilization and port budget scripts

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
stage=${OWN_STAGE:-6_final}
top=${TOP_RESULTS:-build/acq_top/results/asap7/acq_top/base}
partition=${PARTITION_RESULTS:-build/acq_corr/results/asap7/acq_corr/base}
work=build/ownchecks/tests
rm -rf $work
mkdir -p $work

# expect NAME pass|fail PATTERN COMMAND...: a pass needs a PASS line that matches
# PATTERN (or exit 0 when it is empty), a failure a non-zero exit and a FAIL line that
# matches PATTERN, so that it failed for the reason meant. A test that goes wrong
# leaves a mark file, because some run in the background.
expect() {
  local name=$1 verdict=$2 pattern=$3
  shift 3
  "$@" > $work/$name.log 2>&1
  local status=$?
  if [ $verdict = pass ] && { { [ -z "$pattern" ] && [ $status = 0 ]; } ||
       { [ -n "$pattern" ] && grep -Eq "^PASS $pattern" $work/$name.log; }; }; then
    echo "ok   $name: passes"
  elif [ $verdict = fail ] && [ $status != 0 ] && grep -Eq "^FAIL $pattern" $work/$name.log; then
    echo "ok   $name: $(grep -Em1 "^FAIL $pattern" $work/$name.log)"
  else
    echo "FAIL $name: expected $verdict (exit $status), see $work/$name.log"
    touch $work/failed
  fi
}

edit_db() {
  env "$@" openroad -exit -no_splash tests/ownchecks/edit_db.tcl > /dev/null 2>&1
}

# clock tree: tables written here, the first within both limits
printf 'pin\tmaster\tearly_ps\tlate_ps\nu_clocking/u_pll/clk_out\tsource\t0.00\t0.00\n' > $work/clock_good.tsv
printf 'u_corr0/a/CLK\tSDFHx1_ASAP7_75t_L\t490.00\t510.00\nu_results/b/CLK\tfakeram_256x64\t520.00\t540.00\n' >> $work/clock_good.tsv
sed 's/\t520.00\t540.00$/\t590.00\t610.00/' $work/clock_good.tsv > $work/clock_late.tsv
sed 's/\t490.00\t510.00$/\t410.00\t430.00/' $work/clock_good.tsv > $work/clock_skewed.tsv
head -1 $work/clock_good.tsv > $work/clock_empty.tsv
clock_tree() { python3 scripts/clock_tree.py --slow $1 --fast $work/clock_good.tsv; }
expect clock_tree_good pass "" clock_tree $work/clock_good.tsv
expect clock_tree_late fail "insertion slow" clock_tree $work/clock_late.tsv
expect clock_tree_skewed fail "skew slow" clock_tree $work/clock_skewed.tsv
expect clock_tree_empty fail "insertion slow: not measured" clock_tree $work/clock_empty.tsv
expect clock_tree_missing fail "insertion slow: not measured" clock_tree $work/no_such.tsv

# SLVT share: swaps up to the limit pass, one more fails. A swap in the partition
# counts four times, so the remainder is swapped in the top.
slvt_share() { SHARE_TOP_ODB=$1 SHARE_PARTITION_ODB=$2 openroad -exit -no_splash scripts/slvt_share.tcl; }
slvt_share $top/$stage.odb $partition/$stage.odb > $work/slvt_baseline.log 2>&1
if [[ $(grep -E '^(PASS|FAIL) slvt share' $work/slvt_baseline.log) =~ \(([0-9]+)\ of\ ([0-9]+)\ cells\) ]]; then
  slvt=${BASH_REMATCH[1]}
  cells=${BASH_REMATCH[2]}
  for verdict in pass fail; do
    swaps=$(( cells * 35 / 100 - slvt ))
    [ $verdict = fail ] && swaps=$(( swaps + 1 ))
    sign=$(( swaps < 0 ? -1 : 1 ))
    magnitude=$(( swaps * sign ))
    edit_db EDIT_IN=$partition/$stage.odb EDIT_OUT=$work/partition_slvt_$verdict.odb EDIT_ACTION=slvt \
      EDIT_COUNT=$(( sign * (magnitude / 4) ))
    edit_db EDIT_IN=$top/$stage.odb EDIT_OUT=$work/top_slvt_$verdict.odb EDIT_ACTION=slvt \
      EDIT_COUNT=$(( sign * (magnitude % 4) ))
    expect slvt_at_limit_$verdict $verdict "slvt share" \
      slvt_share $work/top_slvt_$verdict.odb $work/partition_slvt_$verdict.odb
  done
else
  echo "FAIL slvt: no baseline figure, see $work/slvt_baseline.log"
  touch $work/failed
fi
expect slvt_missing fail "slvt share: not measured" slvt_share $work/no_such.odb $partition/$stage.odb

# Utilization: the partition's core redrawn to put it at 54 %, then just outside the
# window on either side.
utilization() { UTIL_TOP_ODB=$1 UTIL_PARTITION_ODB=$2 openroad -exit -no_splash scripts/utilization.tcl; }
for case in target:54.0:pass high:55.2:fail low:52.8:fail; do
  IFS=: read name percent verdict <<< $case
  edit_db EDIT_IN=$partition/$stage.odb EDIT_OUT=$work/partition_$name.odb EDIT_ACTION=core EDIT_PERCENT=$percent
  expect utilization_$name $verdict "partition utilization" utilization $top/$stage.odb $work/partition_$name.odb
done

# Channels: u_corr0 moved away from the spine. The unmodified top must pass, or the
# moved one shows nothing.
utilization $top/$stage.odb $partition/$stage.odb > $work/channels_baseline.log 2>&1
if grep -q "^PASS channels" $work/channels_baseline.log; then
  edit_db EDIT_IN=$top/$stage.odb EDIT_OUT=$work/top_moved.odb EDIT_ACTION=move EDIT_INSTANCE=u_corr0 EDIT_UM=12
  expect channel_partition_moved fail "channels" utilization $work/top_moved.odb $partition/$stage.odb
else
  echo "FAIL channels: the unmodified top fails already, see $work/channels_baseline.log"
  touch $work/failed
fi

# Flat timing: a missing top SPEF, a partition SPEF without the second half of its nets
# and an SDC name that matches nothing, each in a session of its own. The SPEF is cut
# before a *D_NET line, because a net cut in the middle fails the read and not the
# annotation count.
flat_timing() {
  local name=$1 top_spef=$2 partition_spef=$3 sdc=$4
  FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORTS=$work/flat_$name FLAT_SDC=$sdc \
    FLAT_LIBS="$(make -s --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/acq_top/config.mk \
      print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
    FLAT_TOP_NETLIST=$top/6_final.v FLAT_TOP_SPEF=$top_spef \
    FLAT_PARTITION_NETLIST=$partition/6_final.v FLAT_PARTITION_SPEF=$partition_spef \
    sta -no_splash -exit scripts/flat_timing.tcl
}
lines=$(wc -l < $partition/6_final.spef)
awk -v half=$(( lines / 2 )) 'NR >= half && /^\*D_NET / { exit } { print }' \
  $partition/6_final.spef > $work/partition_truncated.spef
cp constraints/acq_top.sdc $work/misspelt.sdc
echo 'set_false_path -hold -to [get_ports reg_rdata_out]' >> $work/misspelt.sdc
expect flat_missing_spef fail "no file $work/no_such.spef" flat_timing missing $work/no_such.spef $partition/6_final.spef constraints/acq_top.sdc
expect flat_truncated_spef fail "parasitics slow func: [0-9]+ unannotated" \
  flat_timing truncated $top/6_final.spef $work/partition_truncated.spef constraints/acq_top.sdc &
expect flat_misspelt_sdc fail "read misspelt.sdc" \
  flat_timing misspelt $top/6_final.spef $partition/6_final.spef $work/misspelt.sdc &

# Port budgets: a missing top SPEF, and the partition's input budget moved to just past
# and just inside the broadcast setup margin of u_corr0 at SS
views=${PARTITION_VIEWS:-build/acq_corr/views}
library_list() {
  make -s --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/$1/config.mk CORR_VIEWS=$views \
    print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //'
}
port_budgets() {
  local name=$1 top_spef=$2 partition_sdc=$3
  local reports=$work/budgets_$name
  BUDGET_STEP=partition BUDGET_MODE=func BUDGET_CORNER=slow BUDGET_REPORTS=$reports \
    BUDGET_PARTITION_LIBS="$(library_list acq_corr)" BUDGET_PARTITION_SDC=$partition_sdc \
    BUDGET_PARTITION_NETLIST=$partition/6_final.v BUDGET_PARTITION_SPEF=$partition/6_final.spef \
    sta -no_splash -exit scripts/port_budgets.tcl || return 1
  BUDGET_STEP=top BUDGET_MODE=func BUDGET_CORNER=slow BUDGET_REPORTS=$reports \
    BUDGET_TOP_LIBS="$(library_list acq_top)" BUDGET_TOP_SDC=constraints/acq_top.sdc \
    BUDGET_TOP_NETLIST=$top/6_final.v BUDGET_TOP_SPEF=$top_spef BUDGET_PARTITION_FIGURES=$reports/partition.tsv \
    sta -no_splash -exit scripts/port_budgets.tcl
}
expect budgets_missing_spef fail "no file $work/no_such.spef" \
  port_budgets missing $work/no_such.spef constraints/acq_corr.sdc &
port_budgets baseline $top/6_final.spef constraints/acq_corr.sdc > $work/budgets_baseline.log 2>&1
if [[ $(grep -E '^(PASS|FAIL) setup u_corr0 broadcast' $work/budgets_baseline.log) =~ ^PASS.*:\ \+([0-9]+)\.[0-9]\ ps ]]; then
  margin=${BASH_REMATCH[1]}
  given=$(sed -n 's/^set_input_delay {\*}\$outside -max \([0-9]*\) \$data_inputs$/\1/p' constraints/acq_corr.sdc)
  for verdict in pass fail; do
    [ $verdict = pass ] && budget=$(( ${given:-0} - margin ))
    [ $verdict = fail ] && budget=$(( ${given:-0} - margin - 1 ))
    sed "s/-max $given \$data_inputs/-max $budget \$data_inputs/" constraints/acq_corr.sdc > $work/budget_$verdict.sdc
    if cmp -s constraints/acq_corr.sdc $work/budget_$verdict.sdc; then
      echo "FAIL budgets: the input budget of constraints/acq_corr.sdc was not found to edit"
      touch $work/failed
      continue
    fi
    expect budgets_tight_$verdict $verdict "setup u_corr0 broadcast slow func" \
      port_budgets tight_$verdict $top/6_final.spef $work/budget_$verdict.sdc &
  done
else
  echo "FAIL budgets: no broadcast setup margin to tighten, see $work/budgets_baseline.log"
  touch $work/failed
fi
wait

[ ! -e $work/failed ]
