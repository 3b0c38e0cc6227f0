#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# release.sh
# Every full-size run of a release from a clean checkout
# ---------------------------------------------------------------------------
set -uo pipefail

root=$(git rev-parse --show-toplevel)
commit=$(git -C "$root" rev-parse HEAD)
if [ -n "$(git -C "$root" status --porcelain --untracked-files=no)" ]; then
  echo "release: the work tree has uncommitted changes, a release is built from $commit only"
fi

# The release runs the committed flow settings, whatever the caller has set.
unset PNR_REGIONS PNR_DIAGNOSTIC PNR_OPTIONS PNR_PLACEMENT PNR_PLACER PNR_ROUTER

# Clean checkout
work=${RELEASE_DIR:-/var/tmp/gokarna-release-${commit:0:12}}
rm -rf "$work"
git clone -q "$root" "$work" && git -C "$work" checkout -q "$commit" || exit 1
cd "$work"
mkdir -p build
summary=build/release.txt
echo "release of $commit" > "$summary"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/release-$name.log" 2>&1; then
    printf '%-16s pass  %5d s\n' "$name" $((SECONDS - start)) | tee -a "$summary"
  else
    printf '%-16s FAIL  %5d s  build/release-%s.log\n' "$name" $((SECONDS - start)) "$name" \
      | tee -a "$summary"
  fi
}

# CI checks and synthesis
step test make test

# Place and route with the copy regions, four seeds side by side, and the
# bitstream of the committed seed from its run
step pnr make -j4 pnr-seeds SEEDS="1 2 3 4"
step bitstream make bitstream SEED=1

# Full-length and sign-off runs
step full-segment make full-segment
step coverage make coverage
step smoke make smoke
step four-state python3 tb/run.py top-x
step ooc-pred make ooc-pred
step model make model
step fault python3 tb/fault/run_fault.py --full

echo "summary in $work/$summary"
cat "$summary"
! grep -q " FAIL " "$summary"
