Where the top's setup misses come from (run top-s7)
===================================================

The routed top of run top-s7 misses setup at SS by 347.1 ps in sign-off.
We timed it again in OpenSTA on sign-off's own netlist and SS extraction,
with the functional constraints, and grouped the failing endpoints by
the registers at both ends. This is an analysis of that one database. No
flow change followed from it yet, and the trial at the end failed.

Failing endpoints
-----------------

2,716 endpoints fail (sign-off counts 2,700 with its own derates). Four
groups hold almost all of them:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``u_reorder.response_postings``
     - window entries ``g_slot[*].g_lane[*].postings_q``
     - 825
     - -347.1
   * - ``u_reorder.head_select``
     - ``u_sequencer.decode_positions``
     - 512
     - -264.9
   * - ``u_reorder.response_slot_hit``
     - window entries
     - 105
     - -188.3
   * - ``u_tokenizer.skid_valid``
     - ``u_tokenizer.carry_data``, ``token_key``
     - 520
     - -149.9

The rest (input slice from the output slice's count, configuration,
``scan_in`` to the partitions' scan inputs in functional mode) is
-133 ps or better.

Slew on the worst path
----------------------

The worst path runs from ``u_reorder.response_postings[1][125]`` into
``g_slot[14].g_lane[0].postings_q[17]``. That flop is bit 17 of bank 7's
response register, named after the widened word that synthesis made of
the array (see the record of runs top-rtl-1 to top-rtl-4). Its last buffer, ``_68492_``
(BUFx2), drives ten OA222 inputs spread over 115 um of one row band
(x = 249 to 364 um), 64 fF with a slew of 519 ps. The far pins
``_71807_/B2`` and ``_69034_/B2`` are the two worst slew pins of the
electrical check (824 ps). That buffer and the OA222 behind it take
587 ps of the path. Only 148 of the failing paths see a slew over
320 ps, and without them the worst response path is -188.8 ps, so the
slew costs about 160 ps on this group and nothing elsewhere.

The global route's report shows the same net already at 458 ps after
that stage's repair (169 slew misses left), while its ``repair_design``
had left none. The setup and hold repairs that follow it in the same
stage brought them back, and nothing repairs slew after them.

Spread of the window
--------------------

At the flow's placement density of 0.20, which the global route needs in
the strip, the window's 2,304 entry flops are spread over about 220 x
100 um, with no order by slot or by bit. Each of the 36 bits has its 64
entries over the whole area (bit 17: x = 202 to 401 um, y = 179 to 267
um), so each of the 288 response bits is a net of 64 sinks across it.
The response registers lie along the whole strip (x = 74 to 501 um),
near their partitions. The head select registers sit at the window's west
edge (x = 189 to 199 um), and the sequencer's decode registers at
x = 406 to 476 um. The worst head path crosses the strip four times in
its buffer tree before the OA222 of the head multiplexer at x = 214 um,
and then runs 212 um east to the decode logic.

Trial e1-td: timing-driven global placement
-------------------------------------------

From run top-s7's supply grid database, the placement stage was run with
``global_placement -timing_driven`` added and nothing else changed. It
did not converge: the placer reported divergence at an overflow of 0.169
and went back to its snapshot, with 18% of virtual resizing area kept.
The stage then stopped at the scan port check (``scan_in[123]`` no longer
reaches one partition pin alone, since the placer's resizer had buffered
it). No timing was measured. The trial is not in the flow.

Trial g1-slew: slew repair after the timing repairs
----------------------------------------------------

From run top-s7's tree database, the global-route stage was run with a
second ``repair_design -slew_margin 20 -cap_margin 20`` after the hold
repair, at 4 threads (top-s7 ran at 8, so the two global routes differ:
overflow 30 against 15, and -326.5 ps against -323.4 ps at SS before
repair). The second repair found nothing to mend (0 of 74,919 nets), yet
76 slew misses stood after the stage, the worst 660 ps. The misses come
only from the closing ``global_route -end_incremental``, which reroutes
the repaired nets round the congested centre, so a repair before it
cannot see them. This agrees with what the ECO stage found on net
``_30834_`` (run top-s7-eco, run record "Top: timing ECO on the routed database (run top-s7-eco)"). After the stage, setup was
-284.6 ps at SS and hold -3.9 ps at FF, but with the different thread
count this is no comparison with top-s7, and the change was not kept.

What follows
------------

Slew repair on the nets as the closing incremental global route leaves
them (a repair on the global route's own estimate after that route, or
the routed ECO with the detoured nets' guides removed) is the part that
can be done without moving cells. The rest
needs the window's entries ordered by bit (the head multiplexer and its
bit's entries together), and the head select and the decode logic placed
together, which a placement region for the window has not yet managed
without overflowing the global route (3.6 times the overflow in an
earlier trial).
