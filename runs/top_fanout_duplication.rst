Top: duplicated high fan-out registers (placement trial dup-1)
==============================================================

Several of run top-s9f's setup classes in sign-off start at one register
that drives hundreds of loads along the strip: the strip's reset register
(down to -55.2 ps), the tokenizer's skid flag (-40.0 ps, 185 endpoints),
the sequencer's pending words into the input slice (-21.9 ps, 118
endpoints) and, inside each result store, the head set in front of the
read multiplexer (-85.9 ps, 143 endpoints). Trial dup-1 repeats each of
them with the same next state, so that the design stays cycle-identical:
one strip reset register for every unit and every result store, four
copies of the skid flag, two of the pending words and one head set for
each sub-bank of a store. ``(* keep *)`` on the registers' processes keeps
Yosys from merging the copies again.

The change passed sign-off's function checks (``--only
lock,design,bench,coverage,mutants``: 15 of 15 bench runs, workload 945
beats a kcycle, latency 7 cycles, coverage and mutants as before) and
added 54 flops at synthesis (11,529 to 11,583 flat).

Placement
---------

Both runs are ``make top-place THREADS=4`` on bank-s8's views: run
s10a-place at commit 84ad53a, without the change, and dup-1 with the
change on commit 1081580, whose flow and RTL are those of 84ad53a.

.. list-table::
   :header-rows: 1

   * - figure at SS, placement
     - s10a-place
     - dup-1
   * - WNS before setup repair
     - -579.6 ps (``u_axis_in.beat_data[28]``)
     - -774.5 ps (``u_axis_in.beat_user``)
   * - WNS after setup repair
     - -31.2 ps
     - -155.9 ps
   * - endpoints failing after repair
     - 773
     - 1,400
   * - setup repair
     - 669.5 s
     - 171.4 s, stopped at -159.4 ps

The change made the input slice's ready chain, from the beat register
through the sequencer's pending words back to the slice's load enables,
195 ps longer before repair, and the repair stopped on it after 1,300
moves, so that the other classes were left unrepaired too. The rewrite
of the pending words' update (``word_pending & (word_pending - 1)`` in
place of the select's mask) and the kept processes, which also keep
their next-state logic from being shared, are the likely causes. We did
not trace the path further, and the change is not in the design. A
second trial would duplicate only the reset and the stores' head set.

Trial dup-2
-----------

Trial dup-2 keeps only the strip reset's copies and the stores' head set
for each sub-bank, with the tokenizer and sequencer as they were (same
flow and views, ``make top-place THREADS=4``). The worst setup paths at
placement, by class (endpoint and startpoint), against s10a-place:

.. list-table::
   :header-rows: 1

   * - class at SS, placement
     - s10a-place
     - dup-2
   * - WNS after setup repair
     - -31.2 ps
     - -40.0 ps
   * - ``head_postings`` from the stores' head set
     - -21.0 ps (56)
     - -34.4 ps (65)
   * - tokenizer from ``skid_valid``
     - -13.9 ps (39)
     - -38.8 ps (178)
   * - from the strip reset register
     - -3.9 ps (11)
     - none
   * - ``credit_count`` from ``u_hash.token_bank``
     - -24.7 ps (23)
     - -18.9 ps (2)

The reset class goes, but the head register's class gets worse, and the
other differences are of the size that two placements of nearly the same
netlist give. The head set's copies do not shorten the store's read path
enough to show through, so this change is not taken either. The classes
come from a script that lists every failing endpoint with its startpoint
after ``estimate_parasitics -placement``; it was run by hand and is not
part of the flow.
