#!/bin/bash
# Lockstep on the survivors of the sign-off's mutants on release 1.3 (kolding_cal_4800_lp),
# each applied by hand to its own copy of the tree: 9, 13 and 99 are listed as invisible by
# construction and must pass; 91 and 97 survive the locked bench and must fail here.
# Run from the project root after make lowpower-tree: bash tests/lockstep/survivors.sh N
set -u
ROOT=$(pwd)
T=${LOWPOWER_TREE:-$ROOT/build/lowpower/tree}
n=$1
d=${SURVIVOR_DIR:-$ROOT/build/lowpower/survivors}/m$n
rm -rf $d && mkdir -p $d/build
cp -a $T $d/tree && rm $d/tree/build && ln -s ../build $d/tree/build
cd $d/tree
case $n in
  9)  sed -i 's/^  assign live_enable = .*/  assign live_enable = 1'"'"'b1;/' rtl/tap_registers.sv ;;
  13) sed -i 's/\.test_enable (scan_en)/.test_enable (!scan_en)/' rtl/sram_128x64.sv ;;
  91) sed -i 's/taps_reload_live   <= write || !core_rst_n;/taps_reload_live   <= !write || !core_rst_n;/' rtl/tap_registers.sv ;;
  97) sed -i '120s/if (pair_select == 4'"'"'(word)) begin/if (1'"'"'b1) begin/' rtl/coefficient_store.sv ;;
  99) sed -i 's/assign staging_enable = restore_hit || state == DEFAULTS || !core_rst_n;/assign staging_enable = restore_hit || state == DEFAULTS || (word == 13 ? core_rst_n : !core_rst_n);/' rtl/coefficient_store.sv ;;
esac
diff -r $T/rtl rtl > ../mutation.diff; [ -s ../mutation.diff ] || { echo "m$n: mutation not applied"; exit 1; }
make lockstep WITH_ECO= BENCH_PERIOD_NS=0.833 SIM_THREADS=3 LOCKSTEP_LISTED=scan_hold \
  LOCKSTEP_REFERENCE=${LOCKSTEP_REFERENCE:-$ROOT/build/grade/tree/rtl} > ../lockstep.log 2>&1
status=$?
grep -E "^lockstep: (bench|short|scan|PASS|FAIL)" ../lockstep.log
case $n in
  9|13|99) expect=0 ;;
  *) expect=1 ;;
esac
if { [ $expect -eq 0 ] && [ $status -eq 0 ]; } || { [ $expect -eq 1 ] && [ $status -ne 0 ] && grep -q "^lockstep: FAIL" ../lockstep.log; }; then
  echo "survivors: mutant $n as expected ($([ $expect -eq 0 ] && echo 'invisible, lockstep passes' || echo 'caught by the lockstep'))"
else
  echo "survivors: FAIL mutant $n not as expected, exit $status, log $d/lockstep.log"; exit 1
fi
