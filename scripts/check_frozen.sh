#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_frozen.sh : release 1.0 and 1.1 build inputs against their commit
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/frozen_common.sh

fail() {
  echo "FAIL: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

sums=scripts/frozen_sources.sha256
[ -s "$sums" ] || fail "no $sums"
count=$(grep -vc '^#' "$sums")
[ "$count" -gt 0 ] || fail "$sums lists no file"
grep -v '^#' "$sums" | sha256sum --check --strict --quiet \
  || fail "a file that release 1.0 or 1.1 builds from has changed"
echo "frozen sources: $count files equal to release 1.1"

# ----------------------------------------------------------------------------
# Make recipes
# ----------------------------------------------------------------------------

# The make files of every release are read together, so a changed or added
# make file could still move a frozen recipe. The dry run of this tree, in a
# clean copy of its files, must give release 1.1's commands exactly.
recipes=tools/frozen_recipes.txt
[ -s "$recipes" ] || fail "no $recipes"
tree=$(mktemp -d)
trap 'rm -rf "$tree"' EXIT
git ls-files -z --cached --others --exclude-standard | xargs -0 cp -P --parents -t "$tree" \
  || fail "cannot copy the tree"
dry_run "$tree" > "$tree/recipes.txt"
lines=$(wc -l < "$tree/recipes.txt")
[ "$lines" -gt 0 ] || fail "the dry run printed nothing"
if ! diff <(grep -v '^#' "$recipes") "$tree/recipes.txt" > "$tree/recipes.diff"; then
  head -20 "$tree/recipes.diff"
  fail "make would run other commands for release 1.0 or 1.1 than at release 1.1's commit"
fi
echo "frozen recipes: $lines lines equal to release 1.1"
echo PASS
