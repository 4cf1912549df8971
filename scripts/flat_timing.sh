#!/usr/bin/env bash
# ------------------------------------------------------------------
# flat_timing.sh    Flat timing in every mode and corner
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

CHANNEL_RESULTS=${CHANNEL_RESULTS:-build/flow_channel/results/ihp-sg13g2/pxi_channel/base}
TOP_RESULTS=${TOP_RESULTS:-build/flow_top/results/ihp-sg13g2/pxi_top/base_eco}
SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff}
TOP_SIGNOFF_NAME=${TOP_SIGNOFF_NAME:-pxi_top}
WORK=${FLAT_WORK:-build/own_checks/flat}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# The flow and sign-off time the standard cells with the platform's
# Liberty, which differs from the PDK's own copy.
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib

# The partition is timed with a sg13g2_buf_1 at clk (its SDC, section Port
# electrical), which gives these transitions at the cells behind the pin,
# and every placement of it must deliver no more.
declare -A CLOCK_TRANSITION=([slow]=0.57 [fast]=0.25)

declare -A CORNER=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A SRAM_CORNER=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C)
SRAMS="RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"

# Sign-off's extraction of the corner where it exists, else the flow's
parasitics() {
  local level=$1 results=$2 corner=$3
  local extracted=$SIGNOFF_OUT/$level/parasitics/$corner.spef
  if [ -f "$extracted" ]; then
    echo "$extracted"
  else
    echo "$results/6_final.spef"
  fi
}

mkdir -p "$WORK"
status=0

# Netlists of the final databases with the antenna diodes, which the
# flow's 6_final.v leaves out; without them the extracted wires of 300
# nets lost their annotation where they reach a diode.
rm -f "$WORK/channel.v" "$WORK/top.v"
for level in channel top; do
  if [ $level = channel ]; then results=$CHANNEL_RESULTS; else results=$TOP_RESULTS; fi
  NETLIST_DB=$results/6_final.odb NETLIST_OUT=$WORK/$level.v \
    timeout 600 openroad -no_init -no_splash -exit scripts/write_netlist.tcl \
    > "$WORK/netlist_$level.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$WORK/$level.v" ]; then
    echo "flat_timing: no netlist from $results/6_final.odb, see $WORK/netlist_$level.log"
    echo "flat_timing: FAIL"
    exit 1
  fi
done
for role in slow fast; do
  corner=${CORNER[$role]}
  liberty="$CELLS/sg13g2_stdcell_$corner.lib"
  for sram in $SRAMS; do
    liberty="$liberty $KIT/sg13g2_sram/lib/${sram}_${SRAM_CORNER[$role]}.lib"
  done
  partition_spef=$(parasitics pxi_channel "$CHANNEL_RESULTS" "$corner")
  spef="$(parasitics "$TOP_SIGNOFF_NAME" "$TOP_RESULTS" "$corner") {}"
  for channel in 0 1 2 3; do
    spef="$spef $partition_spef u_channel$channel"
  done

  for mode in func shift; do
    log=$WORK/${mode}_$role.log
    SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner SIGNOFF_ROLE=$role \
    FLAT_LIBERTY="$liberty" \
    FLAT_NETLISTS="$WORK/top.v $WORK/channel.v" \
    FLAT_SPEF="$spef" \
    FLAT_SDC=constraints/pxi_top.sdc \
    FLAT_PARTITIONS="u_channel*" \
    FLAT_CLOCK_TRANSITION=${CLOCK_TRANSITION[$role]} \
      timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
    result=$?
    grep -E "^(FIGURE|flat_timing:)" "$log"
    if [ $result -ne 0 ] || ! grep -q "^flat_timing: PASS, " "$log"; then
      echo "flat_timing: $mode $role failed with status $result, see $log"
      status=1
    fi
  done
done

if [ $status -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
