#!/usr/bin/env bash
# Release 1.0 rebuilt from its commit with its own flow, for the golden image
# usage: scripts/golden.sh COMMIT SEED OUTDIR [TARGET]   (TARGET pnr by default, or synth)
set -uo pipefail

usage="usage: scripts/golden.sh COMMIT SEED OUTDIR [TARGET]"
commit=${1:?$usage}
seed=${2:?$usage}
out=${3:?$usage}
target=${4:-pnr}

# The golden image must be the released design and nothing else, so a commit that is
# unknown here or not behind HEAD stops the stage before anything is built.
if ! full=$(git rev-parse --verify --quiet "$commit^{commit}"); then
  echo "golden: commit $commit is not in this repository, so the golden image cannot be rebuilt"
  exit 1
fi
if ! git merge-base --is-ancestor "$full" HEAD; then
  echo "golden: commit $commit ($full) is not in the history of HEAD, so it is not a release of this design"
  exit 1
fi

# sources of the commit, unpacked afresh beside its build outputs
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/src"
mkdir -p "$out/src"
git archive "$full" | tar -x -C "$out/src" || exit 1
echo "$full" > "$out/commit.txt"

# Its own Makefile and scripts synthesize, place and route it. The caller's make flags are
# dropped so that a seed or build folder given to the outer make cannot leak in.
env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES \
  make --no-print-directory -C "$out/src" "$target" SEED="$seed" BUILD="$out"
status=$?

echo "golden: $full seed $seed, make $target exit $status"
exit $status
