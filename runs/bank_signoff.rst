Partition: first full sign-off run
==================================

``signoff run signoff/tse_bank.toml --record`` on the database, GDS and
netlist of run ``bank-3171ba6``, with the shift budget of commit 21c0b6f.
The verdict was::

  SIGNOFF OPEN tse_bank (not signed off): 26 passed; open: slack

Every check but ``slack`` passed, among them ``drc``, ``lvs``,
``routing``, ``ir``, ``gatesim``, ``equiv``, ``rtl`` and ``mutants``.
``record`` had nothing to compare before this run wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die area
     - 21,276 um2 (130.032 x 163.620 um)
   * - placed cells, utilisation
     - 27,476, 58.1%
   * - synthesized cells
     - 20,203
   * - power at the workload
     - 32.2 mW
   * - static IR drop
     - 0.284% (limit 0.4%)
   * - clock latency, skew
     - 218 ps, 38.4 ps
   * - worst setup, hold
     - -16.0 ps (func, SS), -7.7 ps (func and shift, FF)

The slack misses are rows of ``signoff/pending``::

  fail setup/func/SS: -0.015962 ns, u_store.g_key[0].u_key_sram.u_macro/rd_out[3]
       to u_store.u_meta_sram.u_macro/addr_in[0]; 8 of 13695 endpoints miss
  fail hold/func/FF: -0.007661 ns, g_queue[0].u_queue.entries[706]$_DFF_P_/QN
       to g_queue[0].u_queue.entries[410]$_DFF_P_/SI; 19 of 13695 endpoints miss

The first run, before the shift budget was corrected, also failed hold at
392 port paths in shift at FF (review row F4). The flow's own extraction
had read the routed partition at +129.3 ps of setup and -15.7 ps of hold
at FF, so setup on the platform's rules is far from sign-off's figure and
cannot be used to steer the last repair. The next step is an ECO stage on
the routed database that reads sign-off's parasitics.
