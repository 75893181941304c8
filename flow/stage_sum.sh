#!/bin/sh
# Print a checksum of what a stage reads: whole files, and of a make file
# only the lines of that stage's section (and the lines ahead of the first
# section, which the first stage reads).
stage=$1
shift
for file in "$@"; do
  case $file in
    *.mk)
      awk -v stage="$stage" '
        /^# (floorplan|placement|clock|routing|views)/ { section = $2; sub(/[^a-z]+$/, "", section) }
        section == "" && stage == "floorplan" { print; next }
        section == stage { print }
      ' "$file"
      ;;
    *)
      cat "$file"
      ;;
  esac
done | md5sum | cut -d' ' -f1
