#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_frozen.sh : build inputs of releases 1.0 to 2.0 against their commit
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/frozen_common.sh

stop() {
  echo "FAIL: $1"
  exit 1
}

sums=scripts/frozen_sources.sha256
recipes=tools/frozen_recipes.txt
[ -s "$sums" ] || stop "no $sums"
[ -s "$recipes" ] || stop "no $recipes"
release=$(head -n 1 "$sums" | awk '{ print $NF }')

# Both parts run before the verdict, so that an edited make file shows its
# changed recipes as well as its sum
failures=0

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

count=$(grep -vc '^#' "$sums")
[ "$count" -gt 0 ] || stop "$sums lists no file"
if grep -v '^#' "$sums" | sha256sum --check --strict --quiet; then
  echo "frozen sources: $count files equal to commit $release"
else
  echo "FAIL: a file that release 1.0, 1.1 or 2.0 builds from differs from commit $release"
  failures=$((failures + 1))
fi

# ----------------------------------------------------------------------------
# Make recipes
# ----------------------------------------------------------------------------

# The make files of every release are read together, so a changed or added
# make file could still move a frozen recipe. The dry run of this tree, in a
# clean copy of its files, must give the recorded commands exactly.
tree=$(mktemp -d)
trap 'rm -rf "$tree" "$tree.recipes" "$tree.diff"' EXIT
git ls-files -z --cached --others --exclude-standard | xargs -0 cp -P --parents -t "$tree" \
  || stop "cannot copy the tree"

if ! dry_run "$tree" > "$tree.recipes"; then
  tail -20 "$tree.recipes"
  echo "FAIL: the dry run stopped"
  failures=$((failures + 1))
else
  lines=$(wc -l < "$tree.recipes")
  if diff <(tail -n +2 "$recipes") "$tree.recipes" > "$tree.diff"; then
    echo "frozen recipes: $lines lines equal to commit $release"
  else
    head -20 "$tree.diff"
    echo "FAIL: make would run other commands for release 1.0, 1.1 or 2.0 than at commit $release"
    failures=$((failures + 1))
  fi
fi

[ "$failures" -eq 0 ] || exit 1
echo PASS
