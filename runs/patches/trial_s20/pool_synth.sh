#!/bin/bash
# Trial s20: cells of pool.sv for K = 2, 4, 8 and 23 with the kit's RVT cells at SS (Yosys, ABC at 900 ps).
# Run from the project's root; the Liberty copies go to a temporary folder outside the repository.
set -eu
here=runs/patches/trial_s20
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
work=$(mktemp -d)
for group in AO INVBUF OA SIMPLE; do zcat $lib/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > $work/$group.lib; done
cp $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $work/SEQ.lib
libs="-liberty $work/SEQ.lib -liberty $work/AO.lib -liberty $work/INVBUF.lib -liberty $work/OA.lib -liberty $work/SIMPLE.lib"
for k in 2 4 8 23; do
  yosys -q -p "read_liberty -lib $work/SEQ.lib $work/AO.lib $work/INVBUF.lib $work/OA.lib $work/SIMPLE.lib;
    read_slang $here/pool.sv -G K=$k; synth -top pool -flatten; dfflibmap -liberty $work/SEQ.lib;
    abc -D 900 $libs; opt_clean; tee -q -o $work/stat$k.txt stat"
  cells=$(grep -m1 -E '^ +[0-9]+ +cells$' $work/stat$k.txt | awk '{print $1}')
  flops=$(grep -E 'DFF' $work/stat$k.txt | awk '{s += $1} END {print s}')
  echo "K=$k: $cells cells, $flops flops"
done
rm -rf "$work"
