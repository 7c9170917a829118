# ----------------------------------------------------------------------------
# frozen_common.sh : dry run of the frozen releases' make targets
# ----------------------------------------------------------------------------

# Every command that make would run for the targets of frozen_targets.txt,
# in a clean environment, so that only the make files decide them
dry_run() {
  local tree="$1"
  local targets
  targets=$(grep -v '^#' scripts/frozen_targets.txt | tr '\n' ' ')
  (cd "$tree" && env -i PATH="$PATH" HOME="$tree" \
    make -n -B --no-print-directory $targets 2>&1)
}
