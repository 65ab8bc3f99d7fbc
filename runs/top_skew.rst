Top: skew over both levels and the partitions' clock pins
=========================================================

Run release-1.0 missed the specification's skew over both levels by 3.9
ps: 103.9 ps at SS on the routed flat design (own clock report from
sign-off's extraction), against 100 ps. Insertion was 552.5 ps, within 595.

Cause
-----

The own clock report of run release-1.0 at SS, by group (ps)::

  group                        pins      min     mean      max
  top                         11753    497.4    517.6    552.5
  u_bank1                      6486    456.1    507.9    530.8
  u_bank4                      6486    448.6    500.4    523.3
  u_bank4 SRAMs                   5    448.6    459.7    471.2

The earliest sinks are a partition's SRAMs (u_bank4's key SRAM at 448.6
ps), the latest are the top's own flops (a result store's parity flag at
552.5 ps). Inside one partition the SRAMs come 60 to 80 ps before its
latest flops: u_bank1 spans 456.1 to 530.8 ps, 74.7 ps, and the
partition is signed off as it stands. The top's flops end 21.7 ps after
the latest partition flop. So the skew over both levels is the
partition's own spread plus the top's lead at the late end, and the part
that the top can change is the second.

At the tree stage the top balances the means of its taps' flops against
the partitions' flops at SS on the placement's estimate (``Clock
balance`` in ``5_cts.log``): -9.6 ps there in run release-1.0, but +12.6
ps by the means on the routed flat design (517.6 against 505.0 ps), so
the top's flops drift about 22 ps later relative to the partitions between
the tree stage and sign-off.

Change
------

Commit 897d4a6 puts one small buffer (``BUFx2_ASAP7_75t_SL``) before each
partition clock pin after the balance, 2 um inside the strip, as
``clock_pin_trim_N_delay_0``. It moves all of a partition's sinks later
by the same amount. The skew over both levels is then the larger of the
top's late end less the partitions' early end, and the partition's own
spread, so the buffer cannot make it worse than the partition's own
spread. It also gives the partitions' inputs that much more setup (the
flat timing of run release-1.0 had -35.6 ps at SS into u_bank4, a scan
input) and their outputs that much more hold (+0.2 ps at FF flat at the
least), for as much less hold on their inputs (27.3 ps at FF flat at the
least) and setup on their outputs (109.2 ps at SS at the least).

Trial pin-trim-1
----------------

A clean clone of commit 6bd5496 through the tree stage, ``make top-cts
THREADS=3`` with the partition views of run bank-s8, beside other runs.
Its tree stage (``5_cts.log``, ``5_cts_clock.rpt``)::

  Clock balance: taps -37.5, -38.5, -40.8, -47.5 ps against the partitions' flops at SS, buffers of 30.0 ps
  Clock balance: taps -6.8, -7.7, -10.4, +7.4 ps against the partitions' flops at SS, buffers of 33.2 ps
  Clock pin trim: BUFx2_ASAP7_75t_SL, 38.2 to 38.4 ps at SS
  ss partition pins: min 337.4 mean 338.2 max 338.8 ps, skew 1.4 ps
  ss top registers: 12009, min 500.4 mean 519.5 max 546.7 ps, skew 46.3 ps
  ss partition flops: min 545.6 mean 559.7 max 575.5 ps
  ss both levels with SRAMs: insertion min 500.4 max 575.5 ps, skew 75.1 ps
  ff top registers against partition flops: -9.9 ps (means)

The buffer costs 38 ps at SS, not the 12 to 15 ps that its size suggests:
it takes the slow edge at the end of the column's 60 um runs. That is
more than the 21.7 ps that the top led by in run release-1.0, so the
partitions' latest flops become the latest sinks, and the skew over both
levels should approach the partition's own spread, with the insertion
about 16 ps higher than with an exact trim. The partitions' input hold
loses as much (about 26 ps at FF), which the global route stage's hold
repair sees. The estimate above is the tree stage's; the routed figures
come from the full run.
