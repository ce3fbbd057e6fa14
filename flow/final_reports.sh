#!/usr/bin/env bash
# Final timing reports of every mode at SS, TT and FF (flow/final_report.tcl), the three modes of a
# corner side by side, each as a stage that reruns only when its inputs change.
# usage: flow/final_reports.sh OPENROAD_COMMAND...   (from flow/flow.mk, which exports STAGE_INPUTS)
set -euo pipefail
flow_dir=${FLOW_DIR:-build/flow}
read -r -a inputs <<< "${STAGE_INPUTS:?}"
failed=0
for corner in SS TT FF; do
  pids=()
  for mode in wide narrow shift; do
    REPORT_MODE=$mode REPORT_CORNER=$corner flow/stage.sh "$flow_dir/reports/6_final_${mode}_${corner}_summary.rpt" \
      "$flow_dir/logs/6_report_${mode}_$corner.log" -v REPORT_MODE -v REPORT_CORNER "${inputs[@]}" -- "$@" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
done
exit $failed
