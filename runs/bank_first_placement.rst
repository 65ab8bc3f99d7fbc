Partition: first placements at full size
========================================

The first runs of ``tse_bank`` from its RTL to placement showed three faults
in the flow. All runs used the outline from the floorplan stage (about
130 x 152 um at 54% utilization), five SRAMs flipped (MX) along the north
edge, and the functional SDC with ideal clocks.

Scan enable in the flow's timing
--------------------------------

The worst setup paths ended on the scan flops' SE pins::

    g_queue[2].u_queue.entries[349]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  861.64 1024.18 -162.53 (VIOLATED)

The flow leaves ``scan_en`` free so that hold repair also sees the shift
paths, and the functional budget then gave it 450 ps of input delay into a
tree of 6,000 loads. Neither mode times these paths at sign-off, since each
mode's SDC holds ``scan_en`` constant. The flow now reads the SDC with a
setup false path from ``scan_en`` (hold stays timed), and repair no longer
spends its time there.

Mapping module by module
------------------------

With the scan enable paths gone, the worst path ran from a queue's
``head_valid`` through the arbiter, the lane select and the bank's hash to
the key SRAM address, 150 ps short::

    u_store.g_key[0].u_key_sram.u_macro/addr_in[3] (fakeram_256x128)  863.00 1014.69 -151.69 (VIOLATED)

Synthesis had mapped each module on its own. ABC then sees every module's
inputs at time zero, so it mapped the hash as if it had the whole cycle,
with nine RVT XNOR levels of about 50 ps each. We tried a tighter mapping
target in each module, and a flat mapping of the whole partition. The flat
mapping closed the path, used less area and stayed well inside the SLVT
share. The netlist is now mapped flat. Flops and clock gates keep their
module path in their names, and the cells by module come from a second,
hierarchical mapping of the same RTL, written to ``synth_stat.txt``.

.. list-table:: Setup at SS after placement and repair (ideal clocks)
   :header-rows: 1

   * - mapping
     - WNS (ps)
     - TNS (ps)
     - cell area (um2)
     - SLVT
   * - by module, target 941 ps
     - -151.7
     - -12,130
     - 2,977
     - 11%
   * - by module, target 600 ps
     - -63.6
     - -2,124
     - 2,980
     - 17%
   * - flat, target 941 ps
     - -0.6
     - -0.6
     - 2,873
     - 22%
   * - flat, target 700 ps
     - +5.5
     - 0
     - 2,918
     - 20%

The first row was measured with the scan enable paths left out afterwards.
The second and third rows ran with two threads, and the RTL changed by a
few flops between runs, so the figures compare the mappings and not the
last decimal.

ABC also sees no SRAM clock-to-output (240 ps with the derate) and no wire,
so at a 941 ps target it leaves the SRAM paths to the resizer. At 700 ps
the netlist entered repair at -350 ps instead of -532 ps, and repair took
682 s instead of 1,036 s at four threads. The flow now maps flat at 700 ps.
The run of the current RTL with these settings placed 18,055 cells at
55.4% and met setup at SS with 9.0 ps to spare (ideal clocks), with no
global route overflow.

Taps in the pin channels
------------------------

The early sign-off run failed the tap rule::

    fail tapped_rows: 21.827 % (at most 2), of the rows lie over 30 um from a tap, as a row at (1.08, 66.42)
    fail taps: 525 cells lie over 30 um from a tap: load_slew1 at (33.156, 110.97), ...

The checkerboard of ``tapcell`` never lands in the short rows of the pin
channels, which are under 6 um wide and 84 um tall, and repair puts buffers
there. The floorplan now adds a tap at the west end of every other channel
row and of the first and last rows of each channel (805 taps, 235 um2,
about 3 um of outline height at 54%). The next early run passed ``placement``
with all 17,380 cells within reach of a tap.

What was not checked
--------------------

Timing here is at placement with ideal clocks and estimated wires, and
rests on the typical-only SRAM model with its 10% derate. Routing, hold
repair and the shift mode were not run.
