#!/bin/bash
# Trial s20: every figure of the run record, from the project's root; writes results.txt beside this script
set -eu
here=runs/patches/trial_s20
out=$here/results.txt
jobs=${JOBS:-8}
v() { python3 $here/walk_variants.py "$@" --jobs "$jobs"; }
{
  echo "# walk_variants.py, long four-query mixes, seeds 0 to 19"
  for stash in 1 2 4 8; do v base --stash $stash; done
  for variant in drain park swap r4 park+swap drain+park+swap drain+park+swap+r4; do v $variant; done
  v drain+park+swap --stash 2
  echo "# the other mixes under drain+park+swap"
  v drain+park+swap --mixes 0,1,2,3,4,5,6,7
  echo "# a pool shared by the banks, entries in use"
  v base --pool
  v drain+park+swap --pool
  v drain+park+swap --pool --seeds 0 199
  echo "# randomized placement search"
  python3 $here/placement_search.py --jobs "$jobs"
  echo "# exact placement (z3)"
  python3 $here/placement_exact.py --jobs 3
} > $out 2>&1
cat $out
