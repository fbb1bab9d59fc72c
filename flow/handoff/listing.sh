#!/bin/sh
set -e
folder=$1
slice=$2
top=$3
shift 3

root=$(cd "$(dirname "$0")/../.." && pwd)
commit=$(git -C "$root" rev-parse HEAD)
state=clean
if [ -n "$(git -C "$root" status --porcelain)" ]; then
  state=dirty
fi

cd "$folder"
{
  echo "# mmu_slice from $slice.*"
  echo "# mmu_top from $top.*"
  printf '%-26s %-64s %-40s %s\n' file sha256 commit tree
  for file in "$@"; do
    sum=$(sha256sum "$file" | cut -d ' ' -f 1)
    printf '%-26s %-64s %-40s %s\n' "$file" "$sum" "$commit" "$state"
  done
} > listing.txt.new
mv listing.txt.new listing.txt
