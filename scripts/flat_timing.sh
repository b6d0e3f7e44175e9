#!/usr/bin/env bash
# Flat timing of vyatka_cce by mode and corner, with the slices at gate level
set -euo pipefail

usage() {
    cat <<'EOF'
usage: scripts/flat_timing.sh --slice ODB|NETLIST --slice-spef SPEF
                              --top ODB|NETLIST --top-spef SPEF [options]
  --out DIR                   reports, default build/flat_timing
  --modes "func shift bist"   modes to run
  --corners "slow fast"       corners to run, one session each
  --sdc FILE                  top constraints, default constraints/vyatka_cce.sdc
  --threads N                 sessions run at once, one thread each, default 2
  --unannotated-limit N       driven nets allowed without parasitics, default 10
  --dev-estimated-parasitics  development only: SPEF of each level from the
                              placement estimates of its database, in place
                              of --slice-spef and --top-spef
Exit status 0 when every session passes, 2 on a timing or skew violation,
1 when an input is missing, unreadable or not fully annotated.
EOF
    exit 1
}

fail() {
    echo "flat_timing: $*" >&2
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=$root/build/flat_timing
modes="func shift bist"
corners="slow fast"
sdc=$root/constraints/vyatka_cce.sdc
threads=2
unannotated_limit=10
estimated=0
slice="" top="" slice_spef="" top_spef=""

while [ $# -gt 0 ]; do
    case $1 in
        --slice) slice=$(realpath -m "$2"); shift 2 ;;
        --top) top=$(realpath -m "$2"); shift 2 ;;
        --slice-spef) slice_spef=$(realpath -m "$2"); shift 2 ;;
        --top-spef) top_spef=$(realpath -m "$2"); shift 2 ;;
        --out) out=$(realpath -m "$2"); shift 2 ;;
        --modes) modes=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --sdc) sdc=$(realpath -m "$2"); shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --unannotated-limit) unannotated_limit=$2; shift 2 ;;
        --dev-estimated-parasitics) estimated=1; shift ;;
        *) usage ;;
    esac
done

# Inputs
[ -n "$slice" ] && [ -n "$top" ] || usage
for tool in sta openroad make; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$slice" "$top" "$sdc"; do
    [ -f "$file" ] || fail "$file is missing"
done
if [ $estimated = 1 ]; then
    [ -z "$slice_spef$top_spef" ] || fail "--dev-estimated-parasitics replaces --slice-spef and --top-spef"
    case "$slice $top" in
        *.odb\ *.odb) ;;
        *) fail "--dev-estimated-parasitics needs both databases" ;;
    esac
    parasitics=estimated
else
    [ -n "$slice_spef" ] && [ -n "$top_spef" ] || fail "--slice-spef and --top-spef are required"
    for file in "$slice_spef" "$top_spef"; do
        [ -f "$file" ] || fail "$file is missing"
    done
    parasitics=supplied
fi
mkdir -p "$out"
cd "$root"

# Liberty of each corner, as the slice's flow reads it
liberty() {
    make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG=flow/cce_slice/config.mk \
        WORK_HOME="$out/orfs" "print-$1" | sed -n "s/^$1: //p"
}
slow_liberty=$(liberty SLOW_LIB_FILES)
fast_liberty=$(liberty FAST_LIB_FILES)
[ -n "$slow_liberty" ] && [ -n "$fast_liberty" ] || fail "no Liberty lists from flow/cce_slice/config.mk"

# Netlists from the databases, without physical-only cells
cat > "$out/write_netlist.tcl" <<'EOF'
read_db $::env(NETLIST_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
EOF
netlist() {
    local level=$1 input=$2
    case $input in
        *.odb)
            NETLIST_ODB=$input NETLIST_FILE=$out/$level.v \
                openroad -no_splash -exit -threads "$threads" "$out/write_netlist.tcl" > "$out/$level.netlist.log" 2>&1 \
                || { tail -5 "$out/$level.netlist.log" >&2; fail "no netlist from $input"; }
            echo "$out/$level.v" ;;
        *) echo "$input" ;;
    esac
}
slice_netlist=$(netlist cce_slice "$slice")
top_netlist=$(netlist vyatka_cce "$top")

# Development parasitics: placement estimates, one SPEF for both corners
if [ $estimated = 1 ]; then
    cat > "$out/estimate_spef.tcl" <<EOF
foreach lib {$slow_liberty} { read_liberty \$lib }
read_db \$::env(ESTIMATE_ODB)
source $flow_home/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file \$::env(ESTIMATE_SPEF)
EOF
    for level in cce_slice vyatka_cce; do
        odb=$slice
        [ $level = vyatka_cce ] && odb=$top
        ESTIMATE_ODB=$odb ESTIMATE_SPEF=$out/$level.estimated.spef \
            openroad -no_splash -exit -threads "$threads" "$out/estimate_spef.tcl" > "$out/$level.estimate.log" 2>&1 \
            || { tail -5 "$out/$level.estimate.log"; fail "no estimated SPEF from $odb"; }
    done
    slice_spef=$out/cce_slice.estimated.spef
    top_spef=$out/vyatka_cce.estimated.spef
fi

# One session per mode and corner, as many at once as there are threads
session() {
    local mode=$1 corner=$2 liberty=$3 dir=$out/${1}_$2
    local start=$(date +%s) result=0
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT_DIR=$dir FLAT_LIBERTY="$liberty" \
        FLAT_SLICE_NETLIST=$slice_netlist FLAT_TOP_NETLIST=$top_netlist \
        FLAT_SLICE_SPEF=$slice_spef FLAT_TOP_SPEF=$top_spef FLAT_SDC=$sdc \
        FLAT_PARASITICS=$parasitics FLAT_UNANNOTATED_LIMIT=$unannotated_limit \
        sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" > "$dir/flat_timing.log" 2>&1 \
        || result=$?
    echo $result > "$dir/exit"
    echo $(( $(date +%s) - start )) > "$dir/runtime"
}

for corner in $corners; do
    case $corner in
        slow) corner_liberty=$slow_liberty ;;
        fast) corner_liberty=$fast_liberty ;;
        *) fail "unknown corner $corner" ;;
    esac
    for mode in $modes; do
        rm -rf "$out/${mode}_$corner"
        mkdir -p "$out/${mode}_$corner"
        while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
            wait -n || true
        done
        session $mode $corner "$corner_liberty" &
    done
done
wait

# Results. The warnings allowed are black boxes for the physical-only cells
# of a netlist written with them, in shift the clock gates' test pins
# that flat_timing.tcl holds at 0 against scan_en, and in shift hclk as a
# copy of clk at its own pin, which no path joins to the clk pin, so its
# latency starts at its pin as the tester's common source intends.
allowed='^Warning 198: .* module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found'
allowed="$allowed|^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin [^ ]*/SE\\.\$"
allowed="$allowed|^Warning 1062: generated clock hclk source pin hclk missing paths from master clock clk\\.\$"
status=0
: > "$out/summary.txt"
for corner in $corners; do
    for mode in $modes; do
        dir=$out/${mode}_$corner
        result=$(cat "$dir/exit")
        grep -E '^Warning' "$dir/flat_timing.log" | grep -vE "$allowed" > "$dir/warnings.txt" || true
        if [ -s "$dir/warnings.txt" ]; then
            echo "flat_timing: $mode $corner: $(wc -l < "$dir/warnings.txt") warnings, first ones:"
            head -5 "$dir/warnings.txt"
            result=1
        fi
        sed -n '/^Worst setup paths/,$p' "$dir/flat_timing.log"
        if [ -f "$dir/summary.txt" ]; then
            sed "s/^/$mode.$corner./" "$dir/summary.txt" >> "$out/summary.txt"
        fi
        echo "$mode.$corner.runtime_s=$(cat "$dir/runtime")" >> "$out/summary.txt"
        echo "$mode.$corner.exit=$result" >> "$out/summary.txt"
        echo "flat_timing: $mode $corner took $(cat "$dir/runtime") s, exit $result"
        case $result in
            0) ;;
            2) [ $status = 1 ] || status=2 ;;
            *) status=1
               echo "flat_timing: $mode $corner did not complete (log $dir/flat_timing.log):"
               grep -E '^(Error|flat_timing: first)' "$dir/flat_timing.log" | head -5 || tail -3 "$dir/flat_timing.log" ;;
        esac
    done
done

# Table of every session
echo
printf '%-6s %-5s %10s %11s %6s %9s %11s %6s %10s %10s %9s\n' mode corner "setup wns" "setup tns" viol \
    "hold wns" "hold tns" viol "cross set" "cross hold" "skew"
value() {
    sed -n "s/^$1\.$2\.$3=//p" "$out/summary.txt"
}
for corner in $corners; do
    for mode in $modes; do
        printf '%-6s %-5s %10s %11s %6s %9s %11s %6s %10s %10s %9s\n' $mode $corner \
            "$(value $mode $corner setup_wns_ps)" "$(value $mode $corner setup_tns_ps)" \
            "$(value $mode $corner setup_violations)" "$(value $mode $corner hold_wns_ps)" \
            "$(value $mode $corner hold_tns_ps)" "$(value $mode $corner hold_violations)" \
            "$(value $mode $corner crossing_setup_wns_ps)" "$(value $mode $corner crossing_hold_wns_ps)" \
            "$(value $mode $corner port_skew_worst_ps)"
    done
done
echo "parasitics: $parasitics; summary in $out/summary.txt"
[ $status = 0 ] && echo "flat_timing: PASS" || echo "flat_timing: FAIL"
exit $status
