#!/bin/bash
# usage: tools/eqcheck/run.sh ewc_port|ewc_top, with optional DEF, EQ_RUN, EQ_BREAK, EQ_THREADS, EQ_WALL
# exits with eqcheck's own code, or 10 when the check cannot be set up
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

fail() {
  echo "eqcheck-$level: $*" >&2
  exit 10
}

level=${1:-}
threads=${EQ_THREADS:-4}
wall=${EQ_WALL:-600}
lib_dir=${FLOW_HOME:?FLOW_HOME must name the flow with the asap7 platform}/platforms/asap7/lib/NLDM

# slow corner of every threshold voltage, as in synthesis
libraries=()
for vt in LVT RVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
libraries+=("$lib_dir/fakeram7_128x64.lib")

case $level in
  ewc_port)
    sources=(rtl/common/*.sv rtl/port/*.sv)
    boxes=()
    clocks="core_clk, tx_clk, scan_clk"
    block_lef=
    golden="'in/ref.v', 'in/ref.v.boxes'"
    candidate="'in/net.v', 'in/ref.v.boxes'"
    ;;
  ewc_top)
    sources=(rtl/common/*.sv rtl/port/ewc_port.sv rtl/top/*.sv)
    boxes=(--blackbox ewc_port)
    clocks="core_clk, $(printf 'tx_clk%d, ' 0 1 2 3 4 5 6 7)scan_clk"
    block_lef=$root/build/ewc_port/final/ewc_port.lef
    block_lib=$root/build/ewc_port/final/ewc_port_slow.lib
    libraries+=("$lib_dir/fakeregfile_128x64.lib")
    golden="'in/ref.v'"
    candidate="'in/net.v'"
    [ -f "$block_lef" ] || fail "missing $block_lef"
    ;;
  *)
    level=eqcheck
    fail "unknown level '${1:-}'"
    ;;
esac

# the latest layout stage, placed or routed
if [ -z "${DEF:-}" ]; then
  for stage in 12_final 11_droute 10_groute 9_cts 8_placed; do
    DEF=build/$level/$stage.def
    [ -f "$DEF" ] && break
  done
fi
def=$DEF
[ -f "$def" ] || fail "no layout of $level under build/$level"
def=$(readlink -f "$def")
stages=build/$level/stages
[ -f "$stages/hints.lec" ] || fail "no synthesis stages in $stages, run make synth again"

# eqcheck refuses a path through a link and inputs beside its job
mkdir -p build/$level/${EQ_RUN:-eqcheck}
run=$(cd build/$level/${EQ_RUN:-eqcheck} && pwd -P)
rm -rf "$run/in" "$run"/*.json "$run"/*.log "$run"/*.yaml "$run"/*.out
mkdir -p "$run/in"
echo "layout: $def"

# netlist of the layout without its scan outputs
DEF=$def NETLIST=$run/in/layout.v BLOCK_LEF=$block_lef \
  laypnr -threads 1 -no_splash -exit -log "$run/netlist.log" scripts/def_netlist.tcl > /dev/null \
  || fail "cannot write a netlist from $def"
python3 tools/eqcheck/drop_ports.py "$run/in/layout.v" "$run/in/net.v" --top $level --port scan_out \
  || fail "cannot take scan_out off the netlist"
if [ -n "${EQ_BREAK:-}" ]; then
  python3 "$EQ_BREAK" "$run/in/net.v" || fail "$EQ_BREAK did not change the netlist"
fi

# reference from the RTL, the memories and the partition as boxes
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
gatesyn ref --top $level "${lib_options[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$run/in/findings.txt" -o "$run/in/ref.v" "${sources[@]}" > "$run/ref.log" 2>&1 \
  || { tail -5 "$run/ref.log"; fail "no reference"; }
cp -r "$stages" "$run/in/stages"

# the stages of the top know the partition only by its timing view, which then
# stands for the box of the reference as well
if [ $level = ewc_top ]; then
  [ -f "$block_lib" ] || fail "missing $block_lib"
  cp "$block_lib" "$run/in/ewc_port.lib"
  libraries+=("in/ewc_port.lib")
fi

list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$level|" -e "s|@GOLDEN@|$golden|" -e "s|@CANDIDATE@|$candidate|" -e "s|@LIBRARIES@|${list%, }|" \
  -e "s|@CLOCKS@|$clocks|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" tools/eqcheck/job.yaml > "$run/job.yaml"

cd "$run"
start=$(date +%s)
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -h 'Verdict' eqcheck.log eqcheck.out 2> /dev/null | tail -1 | sed 's/^.*\] //'
[ $status -eq 0 ] || tail -20 eqcheck.out
echo "eqcheck-$level: exit $status after $(( $(date +%s) - start )) s, see $run"
exit $status
