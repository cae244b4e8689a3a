#!/usr/bin/env bash
# Rehearsal of a metal-only fix
#
# Usage: scripts/eco_rehearsal.sh WORK good|bad CHANGE
# Environment: ECO_RELEASE (a name in flow/releases.tsv), ECO_BASE_RESULTS
# (the release's results), ECO_PATCH (RTL and bench change, empty for none),
# ECO_CHECKS, NUM_CORES.
set -euo pipefail

work=$1
mode=$2
change=$3
release=${ECO_RELEASE:-1.1}
base=${ECO_BASE_RESULTS:-build/eco_base/build/flow/results/ihp-sg13g2/hitclust/base}
patch=${ECO_PATCH-tests/cases/revision_minor_step.patch}
checks=${ECO_CHECKS:-frozen,equiv,rtl,gatesim,structure,routing,antenna,drc,lvs,slack,electrical,parasitics}
threads=${NUM_CORES:-4}
root=$PWD
clone=$work/hitclust
results=build/flow/results/ihp-sg13g2/hitclust

# Each make below is a fresh one, not a part of the make that called this
unset MAKEFLAGS MFLAGS MAKELEVEL

step_start=0
begin() {
    step_start=$(date +%s)
    echo "eco-rehearsal: $1"
}
end() {
    echo "eco-rehearsal: $1 took $(( $(date +%s) - step_start )) s"
}

commit=$(awk -F '\t' -v name="$release" '$1 == name { print $2 }' flow/releases.tsv)
test -n "$commit" || { echo "eco-rehearsal: release $release is not in flow/releases.tsv"; exit 1; }
test -f "$base/6_final.odb" || { echo "eco-rehearsal: no $base/6_final.odb; run make eco-base first"; exit 1; }
test -f "$change" || { echo "eco-rehearsal: no change script $change"; exit 1; }
base=$(realpath "$base")
change_path=$(realpath "$change")
mkdir -p "$work"

# Clone the release and apply the fix's RTL and bench change
begin "cloning release $release, commit $commit, into $clone"
rm -rf "$clone"
git clone --quiet --no-hardlinks --no-checkout . "$clone"
git -C "$clone" -c advice.detachedHead=false checkout --quiet "$commit"
end "clone"
if [ "$mode" = good ] && [ -n "$patch" ]; then
    echo "eco-rehearsal: applying $patch"
    git -C "$clone" apply --verbose "$root/$patch"
fi

# The stage, its local refill and the mask comparison are this checkout's,
# so that a rehearsal judges the stage as it now is. The flow settings and
# the sign-off configuration are the release's own, from the clone, and the
# pending list is this checkout's.
for file in flow/metal_eco.mk flow/metal_eco.tcl flow/metal_eco_procs.tcl flow/eco_nets.tcl \
    flow/route_incremental.tcl scripts/eco_fill.py scripts/gds_finish.py scripts/eco_masks.py; do
    cp "$file" "$clone/$file"
done
cp signoff/pending "$clone/signoff/pending"

if [ "$mode" = bad ]; then
    variant=bad_cell
    begin "metal-eco with $change, which the stage must reject"
    if make --no-print-directory -C "$clone" metal-eco FLOW_WORK=build/flow ECO_NAME=$variant \
        ECO_BASE_RESULTS="$base" ECO_CHANGE="$change_path" NUM_CORES="$threads" > "$work/metal_eco_bad.log" 2>&1; then
        echo "eco-rehearsal: the stage accepted a change that adds a cell"
        exit 1
    fi
    end "rejected stage"
    grep -E '^(Metal ECO|Error)' "$work/metal_eco_bad.log"
    grep -q 'instances added by the change' "$work/metal_eco_bad.log" && \
        test -f "$clone/$results/$variant/6_0_eco_rejected.odb" || \
        { echo "eco-rehearsal: the stage failed, but not on the added cell; see $work/metal_eco_bad.log"; exit 1; }
    echo "eco-rehearsal: the stage rejected the added cell, as it must"

    begin "sign-off's frozen check on the rejected database"
    status=0
    (cd "$clone" && signoff run signoff/hitclust_eco.toml --only frozen -v -j "$threads" \
        -D results=$results/$variant -D stage=6_0_eco_rejected -D base="$base" \
        --out build/signoff/eco_bad) > "$work/signoff_bad.log" 2>&1 || status=$?
    end "frozen check"
    grep -E '^(PASS|FAIL|OPEN) |^ +(fail|pass) |^figures|^SIGNOFF' "$work/signoff_bad.log"
    if [ $status -eq 0 ]; then
        echo "eco-rehearsal: [frozen] passed a database with an added cell"
        exit 1
    fi
    if grep -q '^FAIL  frozen' "$work/signoff_bad.log" && grep -q 'fail base_layers: .*eco_bad_buffer' "$work/signoff_bad.log"; then
        echo "eco-rehearsal: [frozen] rejected the added cell, as it must"
        exit 0
    fi
    echo "eco-rehearsal: sign-off failed, but not on the added cell in [frozen]; see $work/signoff_bad.log"
    exit 1
fi

# Synthesise the patched RTL into the fix's own variant, for files.synth
variant=${ECO_NAME:-rev0102}
begin "synthesis of the patched RTL"
make --no-print-directory -C "$clone" synth FLOW_WORK=build/flow FLOW_VARIANT=$variant NUM_CORES="$threads" \
    > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }
end "synthesis"

# Change and route the release's final database, then finish it to the sealed GDS
begin "metal-eco with $change"
make --no-print-directory -C "$clone" metal-eco FLOW_WORK=build/flow ECO_NAME=$variant ECO_BASE_RESULTS="$base" \
    ECO_CHANGE="$change_path" NUM_CORES="$threads" > "$work/metal_eco.log" 2>&1 || \
    { grep -E '^(Metal ECO|ECO nets|Error|metal-eco|gds-finish|make)' "$work/metal_eco.log"; exit 1; }
end "metal-eco"
grep -E '^(Metal ECO|ECO nets|metal-eco|gds-finish: .*(worst|s, ))' "$work/metal_eco.log" | grep -v 'instances recorded'

# Sign-off in the clone
begin "sign-off of $checks"
status=0
(cd "$clone" && signoff run signoff/hitclust_eco.toml --only "$checks" -v -j "$threads" \
    -D results=$results/$variant -D base="$base" --out build/signoff/eco) > "$work/signoff.log" 2>&1 || status=$?
end "sign-off"
grep -E '^(PASS|FAIL|OPEN|N/A) |^figures|^SIGNOFF' "$work/signoff.log"
if [ $status -ne 0 ] || grep -q '^FAIL ' "$work/signoff.log"; then
    echo "eco-rehearsal: sign-off failed; see $work/signoff.log"
    exit 1
fi
echo "eco-rehearsal: the fix passed $checks"
