#!/usr/bin/env bash
# compares an RTL folder file for file with a commit's RTL after that commit's patch
# usage: fold_compare.sh COMMIT PATCH CANDIDATE WORK
set -eu -o pipefail
commit=$1
patch_file=$2
candidate=$3
work=$4

rm -rf "$work" && mkdir -p "$work"
git archive "$commit" rtl "$patch_file" | tar -x -C "$work"
test -s "$work/$patch_file" || { echo "FAIL $commit holds no $patch_file"; exit 1; }
patch -p1 --no-backup-if-mismatch -d "$work" < "$work/$patch_file" | sed 's/^/  /'
if find "$work/rtl" -name '*.orig' -o -name '*.rej' | grep -q .; then
  echo "FAIL the patch left .orig or .rej files"
  exit 1
fi

if ! diff -r "$work/rtl" "$candidate" > "$work/diff.txt"; then
  head -20 "$work/diff.txt"
  echo "FAIL $candidate differs from the RTL of $commit with $patch_file applied"
  exit 1
fi
count=$(find "$candidate" -type f | wc -l)
echo "pass $candidate equals the RTL of $commit with $patch_file applied, $count files"
