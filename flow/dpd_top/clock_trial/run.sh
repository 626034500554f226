#!/usr/bin/env bash
# Clock tree trials and measurements on the top (runs/top_clock_tree.rst). Nothing here is read
# by make signoff; the offsets that the clock tree stage reads are written by 'run.sh offsets'.
#
#   run.sh cts WORK                 the clock tree stage (flow/dpd_top/post_cts.tcl) on WORK's
#                                   3_place, with the measured inputs that top.mk passes
#                                   (TOP_CLOCK_TILE_MEAN, TOP_CLOCK_TILE_MIDPOINT and
#                                   TOP_CLOCK_OFFSETS, which may be set to try other inputs)
#   run.sh judge WORK NAME ODB SDC WIRES [SPEF]
#                                   judge.tcl on a database of WORK; the figures go to
#                                   WORK/judge_NAME.txt
#   run.sh clock-route WORK ODB SDC OUT
#                                   clock_route.tcl: the clock nets alone, routed and extracted
#                                   to WORK/OUT.odb and WORK/OUT.spef
#   run.sh route WORK               the flow's global and detailed route of WORK's 4_cts, then
#                                   extract.tcl to WORK/5_2_route.spef
#   run.sh eco WORK                 the flow's fill and final stages on WORK's 5_2_route, then its
#                                   first repair round (flow/dpd_top/eco.tcl) to 7_eco, without GDS
#   run.sh clone-probe WORK         clone_probe.tcl: pre_cts.tcl and the tree builder on WORK's
#                                   3_place with the builder's clock gate cloning debug, and the
#                                   copies of root buffers that it made; nothing is written
#   run.sh tile-mean TILE_WORK      tile_mean.tcl on the tile's 7_eco with its 6_final extraction
#   run.sh offsets ROUTED ESTIMATE OUT
#                                   each group's routed mean minus its estimate, from two judge
#                                   files, as TRIAL_OFFSETS lines
#
# WORK is an ORFS work folder of the top (results/asap7/dpd_top/base inside it). Runs use
# TRIAL_THREADS threads (3 by default). The tile's views come from TILE_VIEWS
# (build/dpd_top/tile_views by default).
set -euo pipefail
cd "$(dirname "$0")/../../.."
here=flow/dpd_top/clock_trial
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${TRIAL_THREADS:-3}
views=${TILE_VIEWS:-build/dpd_top/tile_views}
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

orfs_top() {
  local work=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/dpd_top/config.mk \
    WORK_HOME="$work" TILE_VIEWS="$views" NUM_CORES="$threads" DONT_USE_CELLS="$dont_use" "$@"
}

command=${1:-}
shift || true
case $command in
  cts)
    work=$(realpath "$1")
    orfs_top "$work" $(make --no-print-directory -s top-clock-inputs) do-cts
    ;;
  route)
    work=$(realpath "$1")
    orfs_top "$work" do-5_1_grt do-5_2_route
    EXTRACT_ODB=5_2_route.odb EXTRACT_SDC=4_cts.sdc EXTRACT_SPEF="$work/5_2_route.spef" \
      orfs_top "$work" run RUN_SCRIPT="$here/extract.tcl" RUN_LOG_NAME_STEM=extract
    ;;
  eco)
    work=$(realpath "$1")
    orfs_top "$work" do-5_3_fillcell do-5_route do-5_route.sdc do-finish
    orfs_top "$work" run RUN_SCRIPT=flow/dpd_top/eco.tcl RUN_LOG_NAME_STEM=7_eco
    ;;
  judge)
    work=$1 name=$2 odb=$3 sdc=$4 wires=$5 spef=${6:-}
    JUDGE_ODB=$odb JUDGE_SDC=$sdc JUDGE_WIRES=$wires JUDGE_SPEF=$spef \
      orfs_top "$work" run RUN_SCRIPT="$here/judge.tcl" RUN_LOG_NAME_STEM="judge_$name" > /dev/null
    grep '^JUDGE' "$work/logs/asap7/dpd_top/base/judge_$name.log" | tee "$work/judge_$name.txt"
    ;;
  clock-route)
    work=$1 odb=$2 sdc=$3 out=$4
    CLOCK_ROUTE_ODB=$odb CLOCK_ROUTE_SDC=$sdc CLOCK_ROUTE_OUT="$(realpath "$work")/$out" \
      orfs_top "$work" run RUN_SCRIPT="$here/clock_route.tcl" RUN_LOG_NAME_STEM="clock_route_$out"
    ;;
  clone-probe)
    work=$(realpath "$1")
    orfs_top "$work" $(make --no-print-directory -s top-clock-inputs) run RUN_SCRIPT="$here/clone_probe.tcl" \
      RUN_LOG_NAME_STEM=clone_probe > /dev/null
    grep '^\[DEBUG CTS-clock gate cloning\]\|^PROBE' "$work/logs/asap7/dpd_top/base/clone_probe.log"
    ;;
  tile-mean)
    tile_work=$1
    results=$tile_work/results/asap7/dpd_tile/base
    grep -v '^set_driving_cell' "$results/6_final.sdc" > "$results/tile_mean.sdc"
    TILE_MEAN_ODB=7_eco.odb TILE_MEAN_SDC=tile_mean.sdc TILE_MEAN_SPEF="$(realpath "$results/6_final.spef")" \
      make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/dpd_tile/config.mk \
        WORK_HOME="$tile_work" FLOW_VARIANT=base NUM_CORES="$threads" \
        run RUN_SCRIPT="$here/tile_mean.tcl" RUN_LOG_NAME_STEM=tile_mean > /dev/null
    grep '^TILE_MEAN' "$tile_work/logs/asap7/dpd_tile/base/tile_mean.log"
    ;;
  offsets)
    routed=$1 estimate=$2 out=$3
    # The file is written whole or not at all.
    awk -v source="${OFFSETS_SOURCE:-$routed minus $estimate}" '
         FNR == NR { if ($1 == "JUDGE_GROUP") routed[$2] = $3; next }
         FNR == 1 { printf "# Generated by flow/dpd_top/clock_trial/run.sh offsets from judge.tcl files: %s; slow corner without derates, ps\n", source }
         $1 == "JUDGE_GROUP" { if (!($2 in routed)) { print "offsets: no routed figure for " $2 > "/dev/stderr"; bad = 1; exit 1 }
                               printf "%s %.2f\n", $2, routed[$2] - $3; count++ }
         END { if (bad || count == 0) exit 1 }' "$routed" "$estimate" > "$out.part"
    mv "$out.part" "$out"
    cat "$out"
    ;;
  *)
    sed -n '2,28p' "$0"
    exit 2
    ;;
esac
