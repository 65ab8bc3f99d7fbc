Top: the head read selects in registers (placement trial hsel-1)
================================================================

In run top-s9f the 143 worst setup endpoints in sign-off are the head
register's postings, up to -85.9 ps at SS. Each starts at a result store's
head set register. The head set chooses between the two prefetch sets' read
selects, and the chosen selects fan out to every posting bit of the store's
read multiplexer, before the postings cross half the strip to the head
register::

  0.5619 ^ u_reorder.g_store[7].u_store.head_set$_SDFFE_PN0P_/CLK
  0.6516 ^ .../head_set$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
  0.7857 ^ _60844_/Y (AO21x2_ASAP7_75t_SL)        set multiplexer
  0.9760 ^ _61428_/Y (BUFx6f_ASAP7_75t_SL)        select fan-out
  1.0699 v _61559_/Y (OAI21x1_ASAP7_75t_SL)       read multiplexer
  1.2500 v wire2236/Y (BUFx4f_ASAP7_75t_SL)       across the strip
  1.5017 v u_reorder.head_postings[109]$_DFFE_PP_/D
                                        -0.0859   slack (VIOLATED)

Trial hsel-1 keeps the head set's read selects in registers of their own in
each store (``head_lane_select`` and ``head_row_select``, 32 flops a store).
Each loads the value that the head set's selects will have after the edge,
chosen by the head load between the two sets' next selects, so the design
is cycle-identical. An assertion in every store checks at each edge that
the registers equal the selects of the head set. Sign-off's function checks
pass on it (bench 15 of 15, workload 945 beats a kcycle, latency 7 cycles).

Placement
---------

``make top-place THREADS=4`` on bank-s8's views, against run s10a-place
(the same flow without the change). Failing endpoints at SS after the
placement stage's setup repair, by class (endpoint and startpoint), from
a script run by hand on each database after ``estimate_parasitics
-placement``:

.. list-table::
   :header-rows: 1

   * - figure at SS, placement
     - s10a-place
     - hsel-1
   * - WNS before setup repair
     - -579.6 ps
     - -493.2 ps
   * - WNS after setup repair (stage report)
     - -31.2 ps
     - -21.9 ps
   * - TNS after setup repair
     - -4,909 ps
     - -1,002 ps
   * - ``head_postings`` from the stores' head set
     - -21.0 ps (56 endpoints)
     - none
   * - failing classes of register paths
     - 18
     - 1 (the tokenizer's ``token_key`` from ``skid_valid``, -13.0 ps)
   * - flops, cells at synthesis (flat)
     - 11,529, 43,534
     - 11,785, 46,363

The stage report's worst paths of both runs are the partitions' scan and
reset inputs, which the class script does not list.

Global route
------------

Trial hsel-grt continues hsel-1 through the tree and the global route
stage (``make top-grt THREADS=4``). Against release-1.0, whose flow is the
same without the change:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release-1.0
     - hsel-grt
   * - after the tree
     - -133.5 ps
     - -110.6 ps
   * - global route, before repair
     - -176.5 ps (TNS -73.2 ns)
     - -116.8 ps (TNS -55.6 ns)
   * - global route, after repair
     - -80.3 ps (TNS -3.1 ns)
     - -2.7 ps (TNS -4.9 ps)
   * - overflow
     - 0
     - 0

Hold at FF after the repair is +5.4 and +8.0 ps. The change is taken as a
closure change (commit 5b31c18). Its routed and signed-off figures need a
full run.

Routed in run release-1.1
-------------------------

Run release-1.1 routed the change at full size and signed it off
(run record "Release 1.1"). The head set's class is gone from sign-off's
failing paths; the head register's postings now miss from the stores'
registered row selects, -52.1 ps at SS on 106 endpoints (probe on the
routed database with sign-off's SS extraction), against -86.1 ps on 142
endpoints from the head set in run release-1.0. The worst path of the
top is now the strip reset register's fan-out (-88.5 ps).
