#!/bin/bash
# Repeat run P5: release 1.3's RTL placed at 909 ps, with a 1000 ps baseline placed the same way
set -euo pipefail

TRIAL=${TRIAL:-/var/cache/trial-repeat}
KIT=${KIT:-$(cd "$(dirname "$0")" && pwd)}
REPO=${REPO:-/work/main}
COMMIT=8a9f7b5
THREADS=6
C8=${C8:-/var/cache/gmvc-c8/signoff}
# Layout command, as the project's make include gives it
PNR=$(cd "$REPO" && make -s --no-print-directory -f tools/tools.mk -f - print-pnr THREADS=$THREADS <<< $'print-pnr:\n\t@echo $(PNR)')
BANK_VIEWS="BANK_LEF=build/gmvc_bank/place_views/gmvc_bank.lef BANK_LIBS=build/gmvc_bank/place_views/gmvc_bank_ss.lib"

# Make one tree: src is the trial, base the baseline
make_tree() {
    local tree=$1 build=$2 patch=$3
    echo "repeat: $tree at $COMMIT, build in $build"
    rm -rf "$TRIAL/$tree" "$build"
    git clone -q "$REPO" "$TRIAL/$tree"
    cd "$TRIAL/$tree"
    git checkout -q $COMMIT
    patch -p1 -s --no-backup-if-mismatch < eco/rtl.patch
    patch -p1 -s --no-backup-if-mismatch < eco/bench.patch
    git apply "$patch"
    mkdir -p "$build"
    ln -sfn "$build" build
}

# Keep only the outline hold of the overrides for the baseline
filterdiff_flow() {
    python3 - "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
parts = re.split(r"(?m)^(?=diff --git )", text)
open(sys.argv[2], "w").write("".join(part for part in parts if part.startswith("diff --git a/flow/")))
EOF
}

# Build one tree through placement, with the bank's views from its placement
build_tree() {
    local tree=$1
    cd "$TRIAL/$tree"
    echo "repeat: $tree bank"
    make --no-print-directory synth-bank bank-floorplan bank-pdn bank-place THREADS=$THREADS
    for view in abstract ss ff; do
        BANK_NETLIST=build/gmvc_bank/gmvc_bank.synth.v BANK_SDC=constraints/gmvc_bank.func.sdc BANK_OUT=build/gmvc_bank \
          PNR_HOOKS=tools/pnr_hooks.tcl BANK_VIEW=$view $PNR "$KIT/bank_place_views.tcl" \
          > build/gmvc_bank/place_views_$view.log 2>&1
        grep '^views:' build/gmvc_bank/place_views_$view.log
    done
    echo "repeat: $tree top"
    make --no-print-directory synth-top top-floorplan top-pdn top-place THREADS=$THREADS $BANK_VIEWS

    # Time each level and both levels flat, one corner a session
    for session in top:SS top:FF bank:SS bank:FF flat:SS flat:FF; do
        IFS=: read -r view corner <<< "$session"
        TRIAL_VIEW=$view TRIAL_CORNER=$corner TRIAL_BUILD=build $PNR \
          "$KIT/trial_timing.tcl" > build/trial_${view}_$corner.log 2>&1
        grep '^trial: .* \(wns\|share\)' build/trial_${view}_$corner.log
    done

    # Power on the workload's register activity
    for view in bank top; do
        activity=$C8/gmvc_bank_eco/activity/activity.tcl
        if [ $view = top ]; then activity=$C8/gmvc_eco/activity/activity.tcl; fi
        TRIAL_VIEW=$view TRIAL_ACTIVITY=$activity $PNR \
          "$KIT/power_place.tcl" > build/trial_power_$view.log 2>&1
        grep '^power:' build/trial_power_$view.log
    done
}

mkdir -p "$TRIAL"
filterdiff_flow "$KIT/overrides.patch" "$TRIAL/outline_only.patch"
make_tree src "$TRIAL/build" "$KIT/overrides.patch"
build_tree src
make_tree base "$TRIAL/build-1000" "$TRIAL/outline_only.patch"
build_tree base

# Compare the worst ends of the 909 ps placements with their global routes
cd "$TRIAL/src"
for view in bank top; do
    TRIAL_VIEW=$view $PNR "$KIT/gr_check.tcl" > build/trial_gr_$view.log 2>&1
    grep '^gr_check:' build/trial_gr_$view.log
done

# Tabulate
TRIAL=$TRIAL python3 "$KIT/analyze.py" 100
echo "repeat: done"
