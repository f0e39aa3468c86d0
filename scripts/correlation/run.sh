#!/bin/bash
# Wire correlation of one routed level

# Usage: scripts/correlation/run.sh LEVEL WORK [HOOK]
# LEVEL is rtu_lane or rtu_top. WORK is a scratch folder. HOOK defaults to the flow's
# global_route_pre.tcl. The builds and sign-off's extraction are read from BUILD (default build/).
set -euo pipefail
level=$1
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
hook=${3-$root/flow/scripts/global_route_pre.tcl}
build=${BUILD:-$root/build}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
# The hook also sets the global-route step's repair margins, which the timing dump does not use.
export GRT_SLEW_MARGIN=${GRT_SLEW_MARGIN:-0} GRT_CAP_MARGIN=${GRT_CAP_MARGIN:-0} GRT_SETUP_MARGIN=${GRT_SETUP_MARGIN:-0}
results=$build/$level/results/asap7/$level/base
signoff=$build/signoff/$level
mkdir -p "$work"

# slow libraries, as sign-off reads them
libs=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libs="$libs $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group"
  done
done
case $level in
  rtu_lane) macros="fakeram7_64x256 fakeregfile_64x64" ;;
  rtu_top) macros="fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256 fakeregfile_64x64"
    for partition in rtu_lane rtu_queue; do
      libs="$libs $build/$partition/results/asap7/$partition/eco/${partition}_slow.lib"
    done ;;
  *) echo "run.sh: unknown level $level" >&2; exit 1 ;;
esac
for macro in $macros; do
  libs="$libs $PLATFORM_DIR/lib/NLDM/$macro.lib"
done
export CORRELATION_LIBS=$libs

openroad_run() {
  local log=$1 script=$2
  echo "run.sh: $(basename "$log" .log)"
  if ! openroad -no_init -no_splash -threads 2 -exit "$root/scripts/correlation/$script" > "$log" 2>&1; then
    echo "run.sh: $log failed" >&2
    exit 1
  fi
}

# extracted timing and routed lengths
CORRELATION_MODE=extracted CORRELATION_ODB=$signoff/layout/final.odb CORRELATION_SDC=$results/6_final.sdc \
  CORRELATION_SPEF=$signoff/parasitics/SS.spef CORRELATION_OUT=$work/extracted \
  openroad_run "$work/extracted.log" timing_dump.tcl
CORRELATION_MODE=extracted CORRELATION_ODB=$signoff/layout/final.odb CORRELATION_OUT=$work/routed_length \
  openroad_run "$work/routed_length.log" wire_lengths.tcl

# estimate, platform values and corrected
CORRELATION_MODE=estimate CORRELATION_ODB=$results/5_1_grt.odb CORRELATION_SDC=$results/5_1_grt.sdc \
  CORRELATION_HOOK= CORRELATION_OUT=$work/platform openroad_run "$work/platform.log" timing_dump.tcl
CORRELATION_MODE=estimate CORRELATION_ODB=$results/5_1_grt.odb CORRELATION_SDC=$results/5_1_grt.sdc \
  CORRELATION_HOOK=$hook CORRELATION_OUT=$work/corrected openroad_run "$work/corrected.log" timing_dump.tcl
CORRELATION_MODE=estimate CORRELATION_ODB=$results/5_1_grt.odb CORRELATION_SDC=$results/5_1_grt.sdc \
  CORRELATION_OUT=$work/guide_length openroad_run "$work/guide_length.log" wire_lengths.tcl

# tables
python3 "$root/scripts/correlation/correlate.py" "$work" "$signoff/parasitics/SS.spef" | tee "$work/tables.txt"
