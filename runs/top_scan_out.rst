Top: partition chain ends at the scan_out ports
===============================================

In run top-s8 the partitions' scan chains reached the top's ``scan_out``
ports at -127.1 ps at SS in func mode, against the 470 ps output budget
(36 of 319 output endpoints). Each chain's last flop sits inside the
partition, and the port was reached straight from the partition pin, along
the strip, through the channel's buffer, up the 170 um channel and through
the port buffer.

Cause
-----

The same path on top-s8's tree stage database (placement estimate, SS)
shows where the time goes. The partition's own arc from its clock pin to
``scan_out`` takes 445 ps, which is its clock insertion and the last flop,
and the top adds about 400 ps of wire and buffers::

  419.1  clock network delay (propagated)
  445.4  864.5 ^ u_bank5/scan_out[9] (tse_bank)
  123.1  987.5 ^ buffer_column_775/Y (BUFx4f_ASAP7_75t_R)
  139.9 1127.4 ^ buffer_scan_channel_301/Y (BUFx12f_ASAP7_75t_R)
  134.8 1262.2 ^ output555/Y (BUFx2_ASAP7_75t_L)
   -163.3   slack (VIOLATED)

No placement of the top's buffers brings that within 470 ps of the period,
since the channel alone is 170 um long. The path needs a register on the
top's side.

Fix
---

The top's scan stitching (``stitch_top_chains`` in
``flow/top_common.tcl``) now ends each partition chain on a top scan flop
of its own (``scan_end_P`` for port P, the kit's ``SDFHx1``). The flop's D
and SI both take the partition's ``scan_out`` net, so it passes the
chain's bit in either mode, and its QN drives the port. The chain is then
one flop longer: 232 to 233 flops at the ports against 231 to 232 inside
the partition, within the limit of 300. ``buffer_scan_channels`` puts the
channel buffer between the end flop and the port buffer. Nothing else in
the flow changes: the flops join the top's own register tree at the
nearest tap like any other top flop, and the path from the partition to
the flop has a whole cycle.

Run c5-edge placed the flops beside their ports at the die edges. The
port paths closed, but the tree builder then cloned each tap onto the
column nets out to the die edges (``clone_1_clock_tap_0`` at 5.8, 2.2 um
and so on), so the column nets ran to the die edges and the partitions'
clock pins came 52 ps later, u_bank4's 92 ps later. That would cost
insertion, which is over its limit already. Run c5-strip therefore puts the
flop in the strip at the mouth of its channel, 1 um inside the channel's
buffer, where the tree already is. The channel is then crossed from the
flop, within the port's 470 ps.

Results
-------

Run c5-edge is ``make top-cts THREADS=4`` at commit c428c97 on the
copied partition views of a routed partition build. Run
c5-strip ran the placement and tree scripts with make's environment from
c5-edge's power grid database, with the clock trunk switch of commit e4a1542
on. Slack and clock on the placement estimate of each tree stage, with
every clock wire on M5, in ps.

.. list-table::
   :header-rows: 1

   * - item
     - top-s8 (no end flops)
     - c5-edge (flops at the die edge)
     - c5-strip (flops in the strip)
   * - partition scan_out, setup SS / FF
     - -163.3 / +52.9
     - +247.9 / +237.8
     - +126.7 / +220.6
   * - partition scan_out, hold SS / FF
     - +244.6 / +152.5
     - +20.0 / +43.5
     - +217.9 / +144.3
   * - partition pin to end flop, setup SS / hold FF
     -
     - +246.8 / -9.5
     - +487.4 / +6.1
   * - end flops' clock at SS
     -
     - 573.1 to 711.7
     - 620.4 to 660.3 (top registers' mean 623.2)
   * - partition pins' clock at SS
     - 393.4 to 394.9
     - 445.6 to 486.3
     - 395.2 to 396.8

The c5-edge figures are from a copy of its tree stage without the hold
repair, c5-strip's from its tree stage after it. In c5-strip the worst
port path runs from the end flop through the channel's buffer and the
channel to the port buffer::

  704.3  clock network delay (propagated)
   77.7  782.0 v scan_end_49/QN (SDFHx1_ASAP7_75t_L)
   46.1  828.1 v buffer_scan_channel_397/Y (BUFx12f_ASAP7_75t_R)
  143.0  971.1 v output665/Y (BUFx2_ASAP7_75t_L)
  126.7   slack (MET)

The scan shift simulation (``scripts/scan_shift_sim.sh``) passed on both
placed databases: ``CHECK scan_shift/tse_top PASS 252 chains of 232 to 278
flops, 59852 of 59852 flops``.

Not checked
-----------

* No global or detailed route, extraction or sign-off ran with the end
  flops, so the routed port slack and the port register skew in sign-off's
  clocks check are not known. The end flops are port registers now, and
  they came 15 ps later than the top registers' mean at SS.
* The flops are not in the RTL. Sign-off's ``rtl`` and ``equiv`` checks
  did not run on a netlist with them.
* The scan shift simulation ran on placed databases, not on a routed
  netlist. On the placement of the 64 um strip with 40 top chains (commit
  cbb4309, ``make top-place THREADS=4`` on the same partition views) the
  script stops before its trace, since it still takes 28 top chains from
  the specification (``the package gives tse_top 40 chains of its own,
  the specification 28``). A scratch copy with 40 in that line passed:
  ``264 chains of 232 to 287 flops, 63513 of 63513 flops``. The script
  itself is left for the change that set the 40 chains.
