diff -ruN a/tests/resets/run.sh b/tests/resets/run.sh
--- a/tests/resets/run.sh	2026-12-27 17:11:12.901007017 +0000
+++ b/tests/resets/run.sh	2026-12-27 17:22:25.409403857 +0000
@@ -4,8 +4,17 @@
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
 build=${BUILD:-$root/build/own/resets}
-rtl_files=${RTL_FILES:-$(cat "$root/rtl/files.f")}
 mkdir -p "$build"
+
+# A file list may name its files from where make runs (the patched copy's list does), so a path that
+# exists from here is made absolute before the script moves to its own root
+rtl_files=""
+for file in ${RTL_FILES:-$(cat "$root/rtl/files.f")}; do
+  if [ -e "$file" ]; then
+    file=$(realpath "$file")
+  fi
+  rtl_files="$rtl_files $file"
+done
 cd "$root"
 
 # The probes reach inside dut, so they are compiled only here and never into sign-off's bench
@@ -22,28 +31,95 @@
 failed=0
 runs=0
 failed_runs=()
+
+# One run: its log must end in BENCH PASS and carry every summary line that the run prints
+run_one() {
+  local name=$1 log=$2
+  shift 2
+  runs=$((runs + 1))
+  timeout 60 "$build/obj/sim" "$@" > "$log" 2>&1
+  local status=$?
+  local summary checked figures last
+  summary=$(grep '^RESET_STEPS' "$log")
+  checked=$(grep '^RESET_CHECKED' "$log" | cut -d' ' -f2-)
+  figures=$(grep '^LINK_CHECKED\|^SWITCH_CHECKED\|^SLIP_CHECKED' "$log" | cut -d' ' -f2-)
+  last=$(grep -v '^- ' "$log" | tail -1)
+  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ -n "$summary" ] \
+     && [ -n "$checked" ] && { [ "${name#link_}" = "$name" ] && [ "${name#switch_}" = "$name" ] && [ "${name#slip_}" = "$name" ] \
+       || [ -n "$figures" ]; }; then
+    echo "pass  ${summary#RESET_STEPS }, $checked${figures:+, $figures}"
+  else
+    echo "FAIL  $name $*  ${summary#RESET_STEPS }, ${checked:-no residual count}${figures:+, $figures}  ($log)"
+    grep "BENCH FAIL\|Assertion" "$log" | head -4 | sed 's/^/      /'
+    failed=$((failed + 1))
+    failed_runs+=("$name")
+  fi
+}
+
 seed=11
 for transfer in request response pointer rate; do
-  for reset in obs tx fab all; do
-    log="$build/${transfer}_$reset.log"
-    runs=$((runs + 1))
+  for reset in obs tx fab; do
     seed=$((seed + 1))
-    timeout 60 "$build/obj/sim" +test=reset_$transfer +reset=$reset +seed=$seed +period_ns=0.9042 > "$log" 2>&1
-    status=$?
-    summary=$(grep '^RESET_STEPS' "$log")
-    checked=$(grep '^RESET_CHECKED' "$log" | cut -d' ' -f2-)
-    last=$(grep -v '^- ' "$log" | tail -1)
-    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ -n "$summary" ] \
-       && [ -n "$checked" ]; then
-      echo "pass  ${summary#RESET_STEPS }, $checked"
-    else
-      echo "FAIL  transfer $transfer reset $reset seed $seed  ${summary#RESET_STEPS }, ${checked:-no residual count}  ($log)"
-      grep "BENCH FAIL\|Assertion" "$log" | head -4 | sed 's/^/      /'
-      failed=$((failed + 1))
-      failed_runs+=("${transfer}_$reset")
-    fi
+    run_one "${transfer}_$reset" "$build/${transfer}_$reset.log" +test=reset_$transfer +reset=$reset +seed=$seed \
+      +period_ns=0.9042
+  done
+  seed=$((seed + 1))
+  run_one "${transfer}_all" "$build/${transfer}_all.log" +test=reset_$transfer +reset=all +seed=$seed +period_ns=0.9042
+done
+
+# The fabric link around rst_obs_n and rst_fab_n: each word of a two-word request, a read and a capture read
+seed=41
+for reset in obs fab; do
+  for rate in wide narrow; do
+    for kind in write read capture; do
+      seed=$((seed + 1))
+      run_one "link_${reset}_${rate}_$kind" "$build/link_${reset}_${rate}_$kind.log" +test=reset_link +reset=$reset \
+        +rate=$rate +kind=$kind +seed=$seed +period_ns=0.9042
+    done
   done
 done
+
+# A RATE_SWITCH met by rst_fab_n, from each rate to each rate, the reset stepped from the fab edge that takes
+# the switch until fab_in_ready is back after its restart
+seed=61
+for rate in wide narrow; do
+  for target in narrow wide; do
+    seed=$((seed + 1))
+    run_one "switch_fab_${rate}_$target" "$build/switch_fab_${rate}_$target.log" +test=reset_switch +reset=fab +rate=$rate \
+      +to=$target +seed=$seed +period_ns=0.9042 +watchdog_ns=1000000
+  done
+done
+
+# The slip monitor: a slip seen while a channel starts (rst_tx_n held under or over 128 edges, or clk_tx
+# stopped for 128 cycles, with obs_valid driven or held low after it), and a start made while STATUS.slip
+# is set, to another channel or to the same one again
+seed=81
+for run in reset_short reset_long clock; do
+  case $run in
+    reset_*) disturbance="+disturb=reset +hold=${run#reset_}" ;;
+    *) disturbance="+disturb=clock" ;;
+  esac
+  for valid in driven none; do
+    seed=$((seed + 1))
+    # shellcheck disable=SC2086
+    run_one "slip_start_${run}_$valid" "$build/slip_start_${run}_$valid.log" +test=slip_start $disturbance +valid=$valid \
+      +seed=$seed +period_ns=0.9042
+  done
+done
+for target in other same; do
+  seed=$((seed + 1))
+  run_one "slip_switch_$target" "$build/slip_switch_$target.log" +test=slip_switch +switch=$target +seed=$seed \
+    +period_ns=0.9042
+done
 echo "$((runs - failed)) passed, $failed failed"
-source scripts/own_pending.sh
-own_verdict resets $((failed == 0)) "failed: ${failed_runs[*]:-none}, logs in $build"
+
+# A copy of the sources without scripts/ gets its verdict printed here
+if [ -f scripts/own_pending.sh ]; then
+  source scripts/own_pending.sh
+  own_verdict resets $((failed == 0)) "failed: ${failed_runs[*]:-none}, logs in $build"
+elif [ $failed -eq 0 ]; then
+  echo "PASS resets: logs in $build"
+else
+  echo "FAIL resets: failed: ${failed_runs[*]}, logs in $build"
+  exit 1
+fi
