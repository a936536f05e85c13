#!/bin/bash
# The repair stage on the Vt stage's database: the judgement, one corner and one mode a session, then,
# where it finds a pin over the slew target or an endpoint under the hold target, the edits
# (flow/repair.tcl), the routing of the changed nets and a plain route (flow/repair_route.tcl),
# extraction, the Vt stage again on the new parasitics (flow/eco.tcl) and the judgement of the result.
# Without anything to mend, the Vt stage's database passes on unchanged.
set -eo pipefail
results=${RESULTS:?}
logs=$results/logs
work=$results/repair
openroad="openroad -exit -no_init"
rm -rf "$work"
mkdir -p "$work" "$logs" "$results/reports"

judge() {  # database, parasitics, name
  local pids=()
  for mode in func shift; do
    for corner in ss tt ff; do
      THREADS=2 CORNER=$corner MODE=$mode DB=$1 SPEF=$2 OUT=$work/$3_${mode}_$corner.txt \
        $openroad flow/judge.tcl > $logs/repair_$3_${mode}_$corner.log 2>&1 &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
  grep -h '^judge:' $logs/repair_$3_*.log | tee $results/reports/repair_$3_judged.txt
  test "$(grep -c '^judge:' $results/reports/repair_$3_judged.txt)" = 6
}

judge $results/eco.odb $results/routed.spef before
if ! grep -q -h -e '^slew' -e '^hold' $work/before_*.txt; then
  echo "repair: nothing to mend" | tee $results/reports/repair_changes.txt
  cp $results/eco.odb $results/repair.odb
  exit 0
fi

DB=$results/eco.odb SPEF=$results/routed.spef JUDGED="$(echo $work/before_*.txt)" OUT=$work/placed.odb \
  NETS=$work/nets.txt CELLS=$work/cells.txt $openroad flow/repair.tcl 2>&1 | tee $logs/repair_edit.log
ROUTE=held DB=$work/placed.odb NETS=$work/nets.txt CELLS=$work/cells.txt OUT=$work/held.odb \
  $openroad flow/repair_route.tcl 2>&1 | tee $logs/repair_route_held.log
ROUTE=plain DB=$work/held.odb OUT=$work/routed.odb $openroad flow/repair_route.tcl 2>&1 | tee $logs/repair_route_plain.log
DB=$work/routed.odb SPEF=$work/routed.spef $openroad flow/extract.tcl 2>&1 | tee $logs/repair_extract.log
DB=$work/routed.odb SPEF=$work/routed.spef OUT=$results/repair.odb.new $openroad flow/eco.tcl 2>&1 | tee $logs/repair_eco.log
judge $results/repair.odb.new $work/routed.spef after
mv $results/repair.odb.new $results/repair.odb
