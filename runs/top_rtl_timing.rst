Top: the last RTL timing changes
================================

Run top-s5a is ``make top-final THREADS=6`` on commit 54481c6 in a clone of
its own, on the partition views of this machine's rebuild of the partition
(``make bank-final bank-eco bank-abstract THREADS=8`` on the same commit,
which gave the same figures as run bank-eco-17d7d10: -7.7 ps of hold at FF
before the ECO, +0.006 ps of setup at SS after it). Commit 54481c6 already
had the first RTL changes of this pass: the barrier reads a registered
``quiet``, and the input slice, tokenizer and decode register gates no
longer take the input port or the window's head in their enables.

The run went through placement, the tree and the global route, and was
stopped in the repair that follows the global route, once its reports had
called for the changes below. Figures at SS with the 5% derates and the
specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold (ps)
     - other
   * - placement
     - -98.5
     - -34.9
     - not judged
     - -6.6 ps at FF
   * - tree, with hold repair
     - -256.7
     - -92.1
     - +8.2 SS, +7.8 FF
     - 65,983 cells, 6,441 hold cells, 1,540 clock buffers
   * - global route, before repair
     - -317.8
     - -208.3
     - -45.5 SS, -72.9 FF
     - overflow 5 gcell edges after ten congestion iterations (10.6 min)

The global route nearly converged: five overflowing gcell edges, all on M4
in the centre of the strip, against 3,990 after two iterations on run
top-s4d. The map is still hottest over the reorder window.

.. image:: ../doc/images/tse_top_congestion_s5a.png

Clock tree at SS (estimated wires): the partitions' pins at 323.5 to 324.3
ps, 50 ps earlier than on run top-s4a, the top's registers at 529.6 to
631.6 ps. Only 15 of the 7,445 registers lie over 595 ps, the latest
(``u_axis_in.skid_valid``, 631.6 ps) behind a repair buffer on a leaf net
at the west edge. At FF the levels span 354.2 to 445.2 ps.

Causes and changes
------------------

Each change passed the top bench (15 of 15, 946 beats a kcycle, lookup
latency 7), coverage and mutants before it was committed.

.. list-table::
   :header-rows: 1

   * - path (run top-s5a)
     - slack (ps)
     - cause
     - change (commit)
   * - ``u_issue.credit_count`` to the input slice's skid gate
     - -256.7 after the tree
     - the ready chain ran from the issue stage's credit counters through
       the hash and the tokenizer's three stage opens to the input slice,
       about 800 ps, and a gate is clocked 180 ps ahead of its flops
     - a skid entry in front of the tokenizer's stage 3 (217 bits), so the
       ready to stage 1 is a flop (fe0adb5)
   * - ``u_reorder.head_select`` to ``u_sequencer.decode_positions``
     - -317.8 at global route
     - the head multiplexer collects from all 16 slots across the window,
       then the result crosses to the sequencer; mostly wire
     - the window kept the next head group in a register of its own
       (fe0adb5); taken out again after run top-s5b (2c06d1e), see below
   * - ``u_axis_in.beat_data`` to ``u_config.needle_bank``
     - -72.4 placed
     - the needle's bank hash ran from the input slice at the west edge
       through the hash in one cycle
     - the key beat is copied into the configuration decoder and hashed in
       a state of its own (fe0adb5)
   * - ``u_reorder.response_valid`` to the input slice's gates
     - hidden behind the first path
     - the wait states' ``beat_ready`` came from the window's response
       registers
     - the configuration decoder registers the responses first (fe0adb5)
   * - input slice gates
     - -177.4 after the tree (from ``u_config.state``)
     - the gates drive 146 flops each and are clocked 180 ps ahead of them
     - plain load enables (fe0adb5)
   * - ``rst_n`` to ``output_enable``
     - -148.4 after the tree
     - the placer set the flop 250 um east of the reset pin, beside the
       output slice
     - the two port enables and their own D logic are placed at the top of
       the reset pin's channel (73e2329)
   * - scan inputs to the partitions' ``scan_in`` pins, functional mode
     - -69.1 placed
     - the port buffer (BUFx2) drove the channel stretch, which repair may
       not touch, with a 200 ps slew
     - the channel's strong buffer as the port buffer (73145fe)

Placement trials of the port enables on run top-s5a's RTL and power grid
(``make top-place``, 6 threads): -80.6 ps with the two flops alone moved to
the strip's edge above the reset pin (the channel's 168 um wire alone takes
155 ps at placement), and -99.6 ps with flops and their own logic in the
margin rows by the pin, where ``m_axis_tvalid`` must climb the channel
again. The committed version moves flops and logic to the strip's edge; it
was not placed on its own before the next run.

Run top-s5b: the head register taken out
----------------------------------------

Run top-s5b is ``make top-final THREADS=8`` on commit 73e2329 (RTL of
fe0adb5) in a clone of its own, on the partition of the same
``make signoff`` run. The head register made the head path worse, not
better: the sequencer's take arrives late (the output queue's count, the
word registers' state) and now selected the register's hold multiplexers
beside the window, across the strip from the sequencer.

.. list-table::
   :header-rows: 1

   * - stage
     - top-s5a (54481c6)
     - top-s5b (fe0adb5)
   * - placement, SS WNS / TNS
     - -98.5 ps / -34.9 ns
     - -268.9 ps / -183.6 ns
   * - tree, SS WNS / TNS
     - -256.7 ps / -92.1 ns
     - -357.0 ps / -317.7 ns
   * - global route, before repair, SS WNS
     - -317.8 ps
     - -600.1 ps
   * - global route overflow
     - 5
     - 2,849 (with the trunk's runs in the strip at single width)
   * - cells after the tree
     - 65,983
     - 72,882

Its global route also showed two flow faults. With the trunk at double
width, the router dropped the rule one net a round of ten congestion
iterations, nine minutes a round, so the trunk's runs in the strip now
start at single width (17cc555). The repair after the global route then
stopped the incremental router with GRT-0229 at its first buffer removal
on the official run of the old RTL; buffer removal is left out (0b93d81).
repair_design on the routed estimate had not ended after 30 minutes, so the
repair now works on the placement's estimate (10a1dad). The run was stopped
there, and the head register was taken out (2c06d1e), which brings back
the head multiplexer path of run top-s5a.

Run top-s5c: the frozen RTL through global route
------------------------------------------------

Run top-s5c is ``make top-final THREADS=8`` on the frozen RTL (commit
2c06d1e; flow of commits 10a1dad to e24bfb5, each stage rerun from the one
that changed) in a clone of its own, on the partition of the same
``make signoff`` run. Two stops on the way were flow faults, both fixed and
committed: the end of the incremental global route refused the congestion
that its start had allowed (GRT-0116; 7f8fee0), and the detailed router
refused its own layer options (DRT-0509; f9ed57c).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold (ps)
     - other
   * - placement
     - -133.4
     - -128.6
     - not judged
     - +11.7 ps at FF; worst: ``head_select`` into the sequencer's decode register
   * - tree, with hold repair
     - -235.4
     - -259.9
     - +13.5 SS, +8.0 FF
     - worst: the input slice's data into the tokenizer's stage 1 counts
   * - global route, before repair
     - -333.8
     - -430.9
     - -52.2 SS, -82.1 FF
     - overflow 32 gcell edges after ten congestion iterations (9.8 min)
   * - after repair, on the routed estimate
     - -325.7
     - -355.3
     - -52.2 SS, -82.1 FF
     - 69,272 cells, 8,157 hold cells, 1,604 clock buffers

Clock tree at SS (estimated wires): partition pins at 323 to 324 ps, the
top's registers at 531.6 to 627.7 ps (skew over both levels 96.1 ps); at FF
369.3 to 454.3 ps (85.0 ps).

The hold misses on the routed estimate are scan hops between window
entries (``u_reorder.g_slot[8].g_lane[3].postings_q[19]`` to
``g_slot[10]``, -82.1 ps at FF), where the capture clock arrives 150 ps
after the launch: the gated entry clocks detour through the congested
centre on the routed estimate. The repair had worked on the placement's
estimate and did not see them.

.. image:: ../doc/images/tse_top_congestion_s5c.png

The detailed route started at 07:47 and ended with no violation after 26
passes (42,863 after the first, 10,792 after the second, 307 after the
fourth, 3 from the eighth to the 25th), in about 70 minutes. The finish
stage first stopped on fill (DPL-0050, fill of one threshold flavour only;
e24bfb5), then gave the top's GDS (``make top-final``, 874 s for the finish
stage). Figures of the finish stage, on its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - -305.8 ps, TNS -371.0 ns (worst: window responses into the entries,
       and ``head_select`` into the sequencer's decode register)
   * - setup at FF
     - +12.4 ps
   * - hold at SS, FF
     - -34.5 ps, -71.4 ps (scan hops between window entries)
   * - partition clock pins at SS, FF
     - 432.5 to 445.8 ps, 332.5 to 344.8 ps
   * - insertion over both levels at SS
     - 634.9 to 797.7 ps (limit 595), skew 162.8 ps (limit 100)
   * - insertion over both levels at FF
     - 455.7 to 608.6 ps, skew 152.9 ps
   * - router violations
     - 0
   * - supply drop at the bumps, SS, 335 mW estimate
     - 3.00% VDD, 3.02% VSS (the top's share is 1.6%)
   * - SLVT share (own check)
     - 13.9% (9,658 of 69,272 logic cells)
   * - four-state simulation of the routed netlists (own check)
     - pass, control outputs known after reset
   * - scan shift simulation of the routed netlists (own check)
     - pass, 252 chains of 231 to 278 flops, 59,628 flops

Routed, the trunk is slower than its estimate (partition pins at 437 ps
against 324 ps), since its runs in the strip are at single width and the
router detoured the gated clocks in the centre; the insertion and skew
misses follow from that.

.. image:: ../doc/images/tse_top_routed.png
