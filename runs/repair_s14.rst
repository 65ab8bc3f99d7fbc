Runs s14 and s15: the top laid out again for the input slice's round trip
========================================================================

Run s13 left the top 76.2 ps short of setup at SS after its ECO stage, on
257 of 259 failing endpoints a single class: the input slice's beat
register at the west edge, through the configuration unit's opcode decode
near the strip's middle, to ``beat_ready`` and back into the slice's load
enables. Runs s14 and s15 change that structure at the top and lay the
top out again on run s13's partition, whose RTL, flow and database are
unchanged. Run s14 was a series of top flows, each stopped once its paths
were read; run s15 is the flow at the commit that the last of them led
to.

How the run was made
--------------------

Each run is one clone of the repository (``/var/cache/tse_runs/r14`` and
``r15``), with ``build`` a link to a folder beside it, 8 threads
throughout. The partition's build folder of run s13 was copied into each
whole; its stages are stamped by content, and ``make bank-abstract`` in
the clones found them all current, so the partition was not run again.

::

  git clone <repository> r14 && cd r14 && ln -s <folder> build
  cp -a <run s13's build>/tse_bank build/
  make -j2 top-final THREADS=8                       # run s14: at 2fd93b4, then moved on, below
  signoff run signoff/tse_bank.toml --record --out build/signoff/tse_bank
  make checks-bank
  git clone <repository> r15 && cd r15 && ln -s <folder> build
  cp -a <run s13's build>/tse_bank build/
  make -j2 top-final THREADS=8                       # run s15: at f15d325, from 21:42

Run s14's top flows, each stopped after its paths were read at placement,
after the tree or at global route:

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
     - where it was judged, and what it showed
   * - 2fd93b4
     - the slice registers a six-flag command class beside each beat,
       loaded with the beat's fields; the configuration unit decodes the
       class, and the sequencer gives ``status_free``
     - placement: -105.5 ps at SS into ``u_axis_in.beat_class[4]``. The
       placer had put the slice's valid flop beside the configuration
       unit (x = 187 um) and its class flops as far east as the sequencer
       (x = 397 um), so that ``beat_ready`` still went out to them and back
   * - 1da7a23
     - the slice's flops in a region at the west end of the strip, as the
       output slice's are at the east
     - after the tree: the slice's enables at -65 to -80 ps. The gates where
       the class flops meet the remote terms sat beside the sequencer (the
       class flops' terms went out 345 um and back); ``status_free`` came
       from the output queue's count at the east edge across the whole
       strip; the clear's answers were summed in front of ``beat_ready``
   * - 77e41df
     - ``status_free`` without ``word_ready``; the clear's answers as a
       mask; every gate on a path from a slice flop to a slice flop in the
       slice's region (1,021 gates)
     - placement: the slice's paths at +45.7 ps and better. After the tree
       the gate of ``start`` had joined the region, so the configuration
       unit's and the sequencer's clock gates took ``start`` from the west
       edge and back (-106 ps)
   * - c13f434
     - ``beat_ready`` without ``beat_valid``, so that ``start`` stays beside
       the configuration unit
     - global route, after its repair: -94.8 ps at SS, TNS -1.11 ns (-40.4
       ps and -3.24 ns in run s13), overflow 0. The slice's paths were met;
       20 of the failing endpoints were the tokenizer's stage-1 start
       counts, 40 um east of the slice, reached through a NOR2 and an AND5
       placed at x = 393 um. Synthesis had shared a compare of byte 1
       between the tokenizer's delimiter compare and the configuration
       unit's query number decode, whose query settings lie beside the
       sequencer. Stopped in detailed route
   * - f15d325
     - the class also holds the query number decoded, the phrase length
       less one, the enable bit and the needle length check, and the
       configuration unit reads them from there, not from ``beat_data``
     - run s15 (below)

Behaviour: the command class and the ``beat_ready`` changes are the same
cycle for cycle. The status change takes a reply when the sequencer's word
registers are empty instead of as their last word leaves, a cycle later at
most; a reply's fields cannot change meanwhile, since the barrier or the
commands before it leave no lookup or needle in flight. The top bench
passed 15 of 15 at each commit (``signoff run signoff/tse_top.toml --only
design,bench``), and coverage and mutants passed at 77e41df with the same
four survivors as in run s13, numbered 24, 27, 92 and 101 there.

Partition
---------

``signoff run signoff/tse_bank.toml --record`` in run s14's clone, on run
s13's partition database: ``SIGNOFF PASS tse_bank``, 28 passed (lock
passed this time, with the locked limits beside the clone), setup +1.6 ps
at SS, hold +0.9 ps at FF, 32.64 mW, the figures of run s13. ``make
checks-bank``: 4 passed (utilization, SLVT share, four-state, scan shift of
28 chains, 6,414 flops).

Run s15
-------

The flow of f15d325 placed 377 slice flops and 1,199 gates between them in
the slice's region. Global route had no overflow. Setup at SS after the
global route stage's repair read -61.7 ps (TNS -2.17 ns; -94.8 ps in run
s14 at c13f434, -40.4 ps in run s13), hold +21.6 ps at SS and +8.1 ps at
FF. The slice's paths from the tokenizer and the sequencer were met, and
the tokenizer's start counts no longer fail. What fails:

- the strip reset register's fan-out into the sequencer's match vector
  (-61.7 ps, 6 endpoints): the path from ``reset_n`` runs through 18
  buffers, east and west along the strip four times (x = 260, 440, 185,
  390, 70, 345 and 432 um), 835 ps of buffers and wire. Its tree comes
  from synthesis: ABC buffers the reset net into a tree of BUFx2 and
  inverter pairs without locations, the placer puts each node at the
  centre of its loads, which lie all along the strip, and repair then
  adds repeaters on those long nets;
- lane 0's request clock gate enable in the issue stage (-50.8 ps);
- the slice's skid registers (-25.7 ps, 11 endpoints), whose hold buffers
  from the ``s_axis`` ports sit on the D pin behind the load enable's mux.

Detailed route ended with 0 violations. On the routed database the
finish stage's timing (the flow's own extraction) read -137.4 ps at SS
(TNS -13.69 ns), hold +3.3 ps at FF: the reset fan-out into the match
vector at -137.4 ps, then the head register's postings at -91.6 ps
(-105.8 ps and -87.6 ps on the routed databases of runs s13 and
release-1.2). The ECO stage, timed on sign-off's extraction of the routed
database, kept 3,313 threshold swaps, slowed 13 clock buffers and swapped
3 slew drivers: -91.9 ps at SS on 8 endpoints, TNS -0.58 ns (run s13:
-76.2 ps on 259 endpoints, TNS -5.88 ns), TT +48.1 ps, hold +3.3 ps at FF,
no slew miss (``9_eco_repaired_timing.rpt``). The worst path is still
``reset_n`` into ``u_sequencer.vector[106]``. The ECO database was not
signed off and the own checks were not run on it.

Next for the top's setup: give the reset net a tree with locality. A
trial placement at 4 threads (not kept) that split the reset register's
net into bins along the strip found only four loads on it behind the
first buffer, since synthesis had already built the tree; the bins must
therefore be made after that tree is taken apart (its buffers removed and
its inverters' loads kept on their own polarity), or each unit can
register the strip reset once more, which changes the reset timing stated
in the specification and needs its review. The skid registers' hold
delay belongs ahead of the load enable's mux, on the port side.
