# ----------------------------------------------------------------------------
# frozen_common.sh : dry run of the frozen releases' make targets
# ----------------------------------------------------------------------------

# Every command that make would run for the targets of frozen_targets.txt,
# in a clean environment, so that only the make files decide them. The
# copy's own folder is printed as $(CURDIR).
dry_run() {
  local tree="$1"
  local targets scratch status
  targets=$(grep -v '^#' scripts/frozen_targets.txt | tr '\n' ' ')
  scratch=$(mktemp -d)

  # The grade's RTL list is a wildcard on its patched copy, and the
  # equivalence rule names those files as prerequisites, so the patched
  # copies of releases 1.1 and 2.0 are made for real first.
  if ! (cd "$tree" && env -i PATH="$PATH" HOME="$tree" \
      make --no-print-directory grade-src > "$scratch/sources.log" 2>&1); then
    tail -20 "$scratch/sources.log"
    rm -rf "$scratch"
    return 1
  fi

  # Make runs a line that calls make even under -n, and the line of
  # grade-signoff starts the sign-off command as well, so a stub that does
  # nothing stands in for that command.
  mkdir "$scratch/bin"
  printf '#!/bin/sh\nexit 0\n' > "$scratch/bin/signoff"
  chmod +x "$scratch/bin/signoff"

  (cd "$tree" && env -i PATH="$scratch/bin:$PATH" HOME="$tree" \
    make -n -B --no-print-directory $targets 2>&1) | sed "s|$tree|\$(CURDIR)|g"
  status=${PIPESTATUS[0]}
  rm -rf "$scratch"
  return "$status"
}
