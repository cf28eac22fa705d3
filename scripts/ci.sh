#!/usr/bin/env bash
# Landing checks: each step runs even when an earlier one failed, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

BUILD_ROOT=${BUILD_ROOT:-build}
mkdir -p "$BUILD_ROOT/ci"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$BUILD_ROOT/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# sign-off verdicts that may land: PASS, OPEN (every miss is pending) and PARTIAL (checks left out)
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" "$@" | tee "$out.log"
  local code=${PIPESTATUS[0]}
  [ "$code" -eq 0 ] && tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p "$BUILD_ROOT/signoff"

# model
step model-test python3 -m pytest -q model/

# specification's checks of the function, of release 1.0 and of the patched sources of releases 1.1 and 1.3,
# and the lock and design checks of release 1.2's configurations
step signoff-function-top signoff_step signoff/markhor_idm.toml "$BUILD_ROOT/signoff/markhor_idm.ci" \
  --only lock,design,bench,mutants,coverage -j 8
step eco-source make BUILD_ROOT="$BUILD_ROOT" eco-source
step model-test-1.1 python3 -m pytest -q "$BUILD_ROOT/release-1.1/markhor_idm/src/model"
step signoff-function-1.1 signoff_step signoff/markhor_idm_lost_blocks.toml \
  "$BUILD_ROOT/signoff/markhor_idm_lost_blocks.ci" --only lock,design,bench,mutants -j 8
step signoff-design-1.2-channel signoff_step signoff/idm_channel_spares.toml \
  "$BUILD_ROOT/signoff/idm_channel_spares.ci" --only lock,design -j 8
step signoff-design-1.2-top signoff_step signoff/markhor_idm_spares.toml \
  "$BUILD_ROOT/signoff/markhor_idm_spares.ci" --only lock,design -j 8
step erased-source make BUILD_ROOT="$BUILD_ROOT" erased-source
step model-test-1.3 python3 -m pytest -q "$BUILD_ROOT/release-1.3/markhor_idm/src/model"
step signoff-function-1.3 signoff_step signoff/markhor_idm_erased_irq.toml \
  "$BUILD_ROOT/signoff/markhor_idm_erased_irq.ci" --only lock,design,bench -j 8
step signoff-function-channel signoff_step signoff/idm_channel.toml "$BUILD_ROOT/signoff/idm_channel.ci" \
  --only lock,design,bench,coverage -j 8

# release 2.0: lock, design and bench of both configurations at 6.6666 ns, and the lost-block faults as carried
# onto 1.3's sources
step signoff-function-2.0-channel signoff_step signoff/idm_channel_150mhz.toml \
  "$BUILD_ROOT/signoff/idm_channel_150mhz.ci" --only lock,design,bench -j 8
step signoff-function-2.0-top signoff_step signoff/markhor_idm_150mhz.toml \
  "$BUILD_ROOT/signoff/markhor_idm_150mhz.ci" --only lock,design,bench -j 8
step faults-2.0 make BUILD_ROOT="$BUILD_ROOT" r20-faults-check

# release 2.1: its patched sources and model self-tests, lock, design and bench of both configurations at
# 6.6666 ns, and the ten faults as carried onto its sources
step stale-source make BUILD_ROOT="$BUILD_ROOT" stale-source
step model-test-2.1 python3 -m pytest -q "$BUILD_ROOT/release-2.1/src/model"
step signoff-function-2.1-channel signoff_step signoff/idm_channel_stale_profiles.toml \
  "$BUILD_ROOT/signoff/idm_channel_stale_profiles.ci" --only lock,design,bench -j 8
step signoff-function-2.1-top signoff_step signoff/markhor_idm_stale_profiles.toml \
  "$BUILD_ROOT/signoff/markhor_idm_stale_profiles.ci" --only lock,design,bench -j 8
step faults-2.1 make BUILD_ROOT="$BUILD_ROOT" r21-faults-check
step runs-on-1.3 make BUILD_ROOT="$BUILD_ROOT" stale-runs-on-1.3

# release 2.2: the same for its patched sources, and its runs of 2.1's misjudged inputs on 2.1's RTL
step periods-source make BUILD_ROOT="$BUILD_ROOT" periods-source
step model-test-2.2 python3 -m pytest -q "$BUILD_ROOT/release-2.2/src/model"
step signoff-function-2.2-channel signoff_step signoff/idm_channel_profile_periods.toml \
  "$BUILD_ROOT/signoff/idm_channel_profile_periods.ci" --only lock,design,bench -j 8
step signoff-function-2.2-top signoff_step signoff/markhor_idm_profile_periods.toml \
  "$BUILD_ROOT/signoff/markhor_idm_profile_periods.ci" --only lock,design,bench -j 8
step faults-2.2 make BUILD_ROOT="$BUILD_ROOT" r22-faults-check
step runs-on-2.1 make BUILD_ROOT="$BUILD_ROOT" periods-runs-on-2.1

# release 2.3: the same for its patched sources, and its run of 2.2's misjudged input on 2.2's RTL
step cut-source make BUILD_ROOT="$BUILD_ROOT" cut-source
step model-test-2.3 python3 -m pytest -q "$BUILD_ROOT/release-2.3/src/model"
step signoff-function-2.3-channel signoff_step signoff/idm_channel_cut_profiles.toml \
  "$BUILD_ROOT/signoff/idm_channel_cut_profiles.ci" --only lock,design,bench -j 8
step signoff-function-2.3-top signoff_step signoff/markhor_idm_cut_profiles.toml \
  "$BUILD_ROOT/signoff/markhor_idm_cut_profiles.ci" --only lock,design,bench -j 8
step faults-2.3 make BUILD_ROOT="$BUILD_ROOT" r23-faults-check
step runs-on-2.2 make BUILD_ROOT="$BUILD_ROOT" cut-runs-on-2.2

# release 2.3 at 137.5 MHz: lock, design and bench of both configurations at 7.2727 ns, and 2.3's runs of the
# replaced releases' faults on their RTL with that bench
step signoff-function-2.3-channel-137mhz signoff_step signoff/idm_channel_cut_profiles_137mhz.toml \
  "$BUILD_ROOT/signoff/idm_channel_cut_profiles_137mhz.ci" --only lock,design,bench -j 8
step signoff-function-2.3-top-137mhz signoff_step signoff/markhor_idm_cut_profiles_137mhz.toml \
  "$BUILD_ROOT/signoff/markhor_idm_cut_profiles_137mhz.ci" --only lock,design,bench -j 8
step runs-on-old-rtl-137mhz make BUILD_ROOT="$BUILD_ROOT" r23-137mhz-runs-on-old-rtl

# release 2.4: lock and design of its four configurations, whose sources, bench and faults are 2.3's
for config in idm_channel_clock_slew markhor_idm_clock_slew idm_channel_clock_slew_137mhz markhor_idm_clock_slew_137mhz; do
  step "signoff-design-2.4-$config" signoff_step "signoff/$config.toml" "$BUILD_ROOT/signoff/$config.ci" \
    --only lock,design -j 8
done

# partition flow through global placement and scan stitching, with its checks
step flow-partition make BUILD_ROOT="$BUILD_ROOT" flow-ci
step floorplan-partition make BUILD_ROOT="$BUILD_ROOT" LEVEL=idm_channel floorplan-check

# last netlist of that flow against the RTL
step equivalence make BUILD_ROOT="$BUILD_ROOT" equiv-ci

# constraints and taps of every level
step early make BUILD_ROOT="$BUILD_ROOT" early

# release 2.3's partition through global placement and scan stitching, and its early sign-off
step early-2.3 make BUILD_ROOT="$BUILD_ROOT" r23-early

# top placed on the partition's views
step floorplan-top make BUILD_ROOT="$BUILD_ROOT" LEVEL=markhor_idm floorplan-check

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
