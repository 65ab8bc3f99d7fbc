Design review
=============

The plan was reviewed by reading it against the requirements, before any
design work, and again later by a second reading that worked concrete cases
through it. The dictionary rules of three postings a way and movable
two-way tokens, which replaced the plan's rules, were reviewed the same way
against an independent implementation of the text (rows D1 to D9), and so
were the packed fourth posting, the one-entry stash and the second walk of
a new token that followed them (rows D10 to D15). Each row
below is a fault that held for the plan or for those rules, with the case
that shows it, its severity, the fix and what covers it now. A bench run is
named by its plusargs (``top: test=records`` is the top testbench's run
``+test=records``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 6,000 distinct needles hashed into 2,048 buckets of four ways leave
       about 600 needles without a way
     - serious
     - two-choice bucket (left and right half-rows read in one access) and
       a relocation walk of up to 64 evictions with undo
     - ``top: test=capacity`` loads 6,000 needles and finds each, for
       distinct tokens and for tokens shared by queries (rows D1 and D2);
       the model's fill test
   * - R2
     - a beat holding several short records takes one group per record, and
       a record end with no token of its own shifts the record number
     - serious
     - record ends counted per token (``ends_after``) and per group
       (``ends_before``), applied between lanes by the sequencer
     - ``top: test=records``
   * - R3
     - a token used by three queries, or by one phrase at three positions,
       has no room for its third posting
     - serious
     - postings are a query with a position mask, and a way holds three of
       them; a token of 14 bytes or less packs its fourth into its key word,
       and a longer one takes the second way of its half-row; a fifth query
       is reported as postings full
     - ``top: test=postings``
   * - R4
     - a register in front of the SRAM puts the window write in cycle 8
     - serious
     - the grant drives the SRAM address pins directly
     - ``top: test=latency`` and the latency assertions in ``tse_reorder``
       and ``tse_bank``
   * - R5
     - with the tokenizer west of the request registers about 1,380 wires
       cross the strip west of centre
     - serious
     - front-end units placed together just west of centre, strip 50 um;
       the strip is now 120 um and the units are placed by their wires
     - the top's global-route congestion map: still open, the overflow
       now lies around the reorder window in the centre of the strip
       (run record of the top's global route)
   * - R6
     - the south-west clock pin is about 700 um from the far partition,
       which leaves no margin under 595 ps with RVT buffers
     - serious
     - designed LVT/SLVT trunk on M6 and M7, 300 ps to the partition pin
       and 250 ps inside; its rule is three times the minimum width on M6
       and M7 and twice the spacing, since the deck forbids even multiples
       of the minimum width
     - trial clock trees at both levels; insertion and skew from the routed
       flat design: 560.0 ps and 79.7 ps at SS in run release-1.1, with no
       width marker on the trunk in sign-off's DRC
   * - R7
     - the SRAM rows put about 1.4 W/mm2 along the die edges
     - serious
     - 0.4% of drop inside the partition and 1.6% in the top, bumps modelled
       as feed points over 16 um pads, M8 and M9 pitch set at the SRAM rows
     - the sign-off ``ir`` check at both levels: the partition passes
       (0.302%, run bank-s7); the top read 2.68% on run top-s7, most of it
       in the M8 and M9 mesh, and 1.22% with the denser mesh now in the
       flow on a copy of that database (run top-ir-2), not yet in a full
       run
   * - R8
     - under output back-pressure a configuration packet overtakes a
       matching record
     - moderate
     - configuration acts as a barrier, status replies queue behind records
     - ``top: test=barrier``
   * - R9
     - the kit's SRAM model ORs writes, so the sweep leaves unknowns and
       parity never falls
     - moderate
     - own SRAM model in which a write replaces the word, sweep of all five
       SRAMs, parity on valid ways only
     - four-state Icarus run after reset; the parity counter in every bench
       run
   * - R10
     - the 32-bit record number wraps in about 14 s
     - moderate
     - status word at each wrap, command to set the record number
     - ``top: test=wrap``
   * - R11
     - top clusters balanced at SS arrive early at FF and miss hold at the
       partition inputs
     - moderate
     - balance at SS and FF, minimum input delay in the partition budgets
     - flat hold at FF after the clock tree, and on the routed design with
       sign-off's extraction (own flat timing): -43.7 ps across the
       partition pins on run top-s6, met on run top-s8 (at least +5.5 ps
       over SS and FF)
   * - R12
     - crossbar repeaters and boundary hold cells are missing from the top's
       cell estimate
     - moderate
     - counted as placed cells apart from the synthesized count
     - cell counts in the run records
   * - R13
     - the first partition outline leaves no room for taps at 54%
     - moderate
     - outline set from the synthesized area with taps
     - the utilization of the first placement
   * - S1
     - a configuration packet right after a single record from idle is
       applied while the record is still in the tokenizer, hash or issue
       stage, so the record is judged with the new settings
     - serious
     - the barrier waits for every front-end stage as well as the window,
       sequencer and output queue
     - ``top: test=barrier``
   * - S2
     - a token's third query is refused when another token holds the other
       way of its half-row
     - serious
     - the neighbouring token is moved by the relocation walk, and postings
       full is reported only if that fails (now for the fourth query)
     - ``top: test=postings``, ``bank: test=writes``
   * - S3
     - loading a new needle for a query leaves its old needles in the
       dictionary, so they keep matching
     - moderate
     - ``OP_CLEAR`` runs the clear sweep in every bank behind the barrier and
       keeps the record number; needles accumulate until it is sent
     - ``top: test=reload``
   * - F1
     - after the partition's clock tree the enable of each queue entry's
       clock gate, which waited for the grant, missed setup by 164 ps at SS
     - serious
     - the gate opens on the input register's valid and the write pointer;
       an entry written but not pushed lies beyond the tail
     - the assertion ``a_load_free_entry`` in ``tse_bank_queue`` in every
       partition and top bench run; the partition's run records
   * - F2
     - after the partition's clock tree the path from a queue's
       ``head_valid`` through the grant, the key select and the row hash to
       the key SRAM address missed setup by 102 ps at SS
     - serious
     - every lane's offered request is hashed in parallel with the
       arbiter, and the grant selects 16 row bits
     - ``bank: test=arbitration`` and ``bank: test=random``; the partition's
       run records
   * - F3
     - the flipped SRAM row put every SRAM pin half an M4 pitch off the
       track grid, and detailed routing could not reach them (DRT-0255)
     - serious
     - the floorplan shifts the row so that the mirrored pins lie on the
       M4 tracks
     - the partition's detailed route (run bank-3171ba6, no violation)
   * - F4
     - the partition's shift-mode budget let its inputs change at the
       clock edge, and 392 port paths missed hold at FF in shift
     - moderate
     - the shift budget gives the request and reset inputs the same 30 ps
       minimum input delay as func, since top registers drive them. The
       ``scan_in`` pins are driven from the top's ``scan_in`` ports through
       port buffers and get the top ports' 0 ps, with the buffers' delay
       left out
     - the partition's sign-off ``slack`` check in shift mode, and the
       top's flat shift timing for the ``scan_in`` paths
   * - F5
     - after the top's clock tree each window entry's clock-gate enable
       compared all eight banks' tags and lanes in one cycle and missed
       setup by 358 ps at SS, since a gate is clocked about 180 ps ahead of
       its flops
     - serious
     - the response register holds each bank's window slot and lane
       decoded one-hot, so the enable is one AND-OR of registers
     - the assertion in ``tse_reorder`` that the enable equals the full
       compare, every top bench run, and the top's placed and tree timing
   * - F6
     - the output queue's clock-gate enables waited for
       ``m_axis_tready``, whose input budget leaves 410 ps inside, and
       missed setup by 345 ps at SS after the tree
     - moderate
     - an entry also loads a word that bypasses the queue, so the enable
       no longer depends on ``m_axis_tready``
     - the top bench's back-pressure runs and the top's tree timing
   * - F7
     - the top's global route overflowed where the plan put no logic:
       repair put crossbar repeaters in the channels between partitions,
       the request bits' trunks ran along the port edges beside the
       partitions' own pins, and the partitions' scan wires, which can
       cross a partition only on M7, ran under the M7 supply straps
     - serious
     - rows in the channels are cut, each request bit gets one buffer for
       each column of two partitions with the bits spread over the strip's
       height, the scan ports stand 1.5 um clear of the straps, and the
       strip is placed at a density of 0.20
     - the top's global-route runs in the congestion record; the
       remaining overflow around the reorder window is open
   * - F8
     - ``rst_n`` is sampled directly by the port enables of both stream
       edges, 574 um apart, within its 470 ps input budget; from the
       south-west pin the east enable missed setup by 163 ps after
       placement
     - moderate
     - the reset pin stands at the foot of the middle channel, about
       450 um from each enable, and both enables with their own logic are
       placed at the top of that channel
     - the top's placed and routed timing; the reset register's fan-out
       was the worst class of run release-1.1 (-88.5 ps) and passes in
       run release-1.2 after the ECO stage's threshold swaps
   * - F9
     - the top's ready chain ran from the issue stage's credit counters
       through the hash and the tokenizer's three stages to the input
       slice's clock gates, about 800 ps, and missed setup by 257 ps at SS
       after the tree; the window's head multiplexer fed the sequencer's
       decode register in the same cycle across the strip and missed by
       318 ps at global route
     - serious
     - a skid entry in front of the tokenizer's stage 3 makes the ready to
       stage 1 a flop; the configuration decoder copies the needle key and
       registers the window's responses; the input slice uses load
       enables, not clock gates. A head register in the window was tried
       and taken out again, since the sequencer's late take then ran into
       its hold multiplexers (-357 ps after the tree); the head path stays
       open
     - the top bench, coverage and mutants on the frozen RTL, and the
       top's routed timing in the sign-off record
   * - C1
     - 2,304 window entry flops each select among all eight banks' response
       registers and lie unordered over 220 x 100 um, so every response bit
       is a 64-sink net across the strip; setup missed by 294 ps, the strip
       grew to 120 um, and the window's gated clocks reached 230 ps of slew
       (run top-s8)
     - serious
     - a result store beside each bank, written by that bank alone, with
       the window holding only each lane's bank and entry; the entry flops
       are held in one column per bit beside the bank's response pins
     - the top bench on the new RTL; run top-s9f: a 64 um strip (die
       1.43:1) with no global route overflow, sign-off's clocks check
       passed (230.1 ps of clock slew at TT on top-s8), setup -85.9 ps at
       SS in sign-off (-294.0 ps on top-s8); run release-1.2: SIGNOFF PASS
       for the top, setup +4.0 ps at SS after the ECO stage's threshold
       swaps (-87.6 ps on the routed database before them)
   * - C2
     - the head select, the 16-way head multiplexer and the sequencer's
       decode share one cycle (-264.9 ps on top-s7); a head register failed
       because the take came late
     - serious
     - a prefetch register and a head register between the window and the
       sequencer; the take is made from registers in the sequencer and the
       output queue
     - ``top: test=workload`` (945 beats a kcycle) and ``test=latency``;
       in run top-s9f, routed on the flow's extraction, the head register
       into the decode register misses by 33.2 ps on 3 endpoints, and the
       worst misses are the head register's postings from the far stores
       (-85.9 ps); in run release-1.2 they pass sign-off after the ECO
       stage's threshold swaps (setup +4.0 ps at SS over the whole top)
   * - C3
     - 47.7k cells at synthesis against the plan's 17k, the window about 23k
     - moderate
     - recounted by unit at synthesis (``scripts/synth_units.py``): 46.7k
       cells with the hierarchy kept, of which 16.7k in the stores and 3.1k
       in the window and head, against 23.8k in the old window; 43.5k flat
       (run top-s9e). The design stays over the plan's estimate, mainly in
       the tokenizer (10.5k) and the sequencer (6.9k)
     - the count in the top's closure record
   * - C4
     - most of the partition's hold buffers sit on scan hops
     - minor
     - the tree stage restitches every chain by each flop's clock arrival
       at FF, in 6 ps bins, latest first, before hold repair. That cut the
       tree stage's hold buffers only from 4,948 to 4,462 when it came in
       (commit 81ae23a): a hop is a short wire from one flop's output to the
       next flop's scan input, and the early and late derates on the two
       clock paths and the repair's 12 ps margin still leave it short of
       the hold requirement. Run s13's partition has 6,248 hold buffers,
       4,908 of them driving a scan input and 1,151 more in chains in
       front of those
     - the hold buffer count in the partition's run record, listed in the
       README
   * - C5
     - the partitions' chain ends reach the top's scan_out ports at
       -127.1 ps at SS in functional mode against the 470 ps output budget
     - moderate
     - each partition chain ends on a top scan flop in the strip at the
       mouth of its port's channel; beside the port itself the tree builder
       cloned its taps out to the die edges (runs c5-edge and c5-strip)
     - scan_out +126.7 ps at SS after the tree of run c5-strip (record of
       the scan outputs); the slack check of the top's next routed run
   * - C6
     - the specification called every RTL change after the freeze an ECO,
       so a closure fix would need an ECO configuration
     - minor
     - closure changes give their run record's reason and move the freeze;
       ECOs are changes asked for after release
     - the specification's freeze section
   * - C7
     - the README's partition picture is from an older run than its figures
     - minor
     - both pictures from the release run
     - the release record
   * - W1
     - a configuration write's response (tag 5'b10000) would write entry 0
       of its bank's store and set its full bit
     - moderate
     - a response with tag bit 4 high writes no entry; its status and every
       parity flag go to the configuration unit from the response register
     - the assertion in ``tse_result_store`` that no response writes a full
       entry; ``top: test=barrier`` (needle and clear writes while the
       allocation pointers stand away from entry 0)
   * - W2
     - the data-flow table left out the sequencer's decode register, so the
       back depth disagreed with the take
     - moderate
     - the decode register at edge 14 and the back depth of 5
     - ``top: test=latency`` measures 7 cycles for every bank
   * - W3
     - the head load crosses half the strip twice in one cycle, from a
       far store's full bits to the head register and back to the stores'
       selects, and the plan gave it no budget
     - moderate
     - two prefetch sets, filled only while empty, so that no store register
       waits for the head load; each store keeps its own copy of the head
       set; the paths are stated in the specification's timing paragraph
     - the head-load paths in the top's closure record
   * - W4
     - the store-size figures came from a model that reused entries one
       edge earlier than the design
     - moderate
     - figures from the committed throughput model with reuse three edges
       after the head load
     - ``make model-throughput``
   * - W5
     - the reset rules did not name the stores' full bits, the allocation
       pointers and counts, or the prefetch and head registers
     - moderate
     - listed in the reset section, and all reset in the RTL
     - ``top: test=reset`` (minimum resets over full stores, from random
       start states and with a beat held at the input)
   * - W6
     - the take's "enters the loop" term seemed to depend on the counter
       loop of the same cycle
     - minor
     - stated: a group that closes two matching records holds back the next
       group through the registered pending words
     - ``top: test=workload`` and ``test=records``
   * - W7
     - the top's height did not follow from the stated edge channels
     - minor
     - the north and south edge channels (5 um) stated
     - the floorplan's own check
   * - W8
     - the store-size paragraph left out the other new flops and counted 64
       lookups in flight where 68 can hold entries
     - minor
     - the whole flop count from synthesis and 68 stated
     - the top's synthesis count
   * - W9
     - the parity-error counter had no stated source once responses stop at
       the stores
     - minor
     - every parity flag leaves its store's response register for the
       configuration unit
     - not covered at the top: the partition's parity flags are tested in
       ``bank: test=writes`` and ``test=clear`` with a flipped SRAM bit, and
       no top run flips one
   * - W10
     - four sub-banks serve four lanes only
     - minor
     - stated as a limit of the store; ``LANES`` is 4
     - the specification's store size paragraph
   * - W11
     - the bank's response timing was worded two ways
     - minor
     - left as written: the table counts edges and the protocol counts
       cycles, and both give lookup cycle 5 for the bank response register
     - ``bank: test=bypass`` and the latency assertion in ``tse_reorder``
   * - D1
     - tokens on four queries among one-query tokens still lose needles:
       with a tenth of the tokens on four queries, every one of 20 token
       sets refuses, up to 45 of 6,000 needles, because a two-way token
       carried into a half-row of two one-way tokens has no candidate; two
       sets of 1,500 four-query tokens have no placement in the SRAMs at all
     - serious
     - a token of 14 bytes or less keeps its fourth posting in key byte 15
       and meta bit 29, so most four-query tokens take one way; a
       one-entry stash a bank takes the token of a walk step that fails; a
       new token whose first walk is undone gets a second walk from its
       right half-row. The row hash's shared XOR terms give back the area,
       and the partition keeps its outline and utilization. Every mix of
       the capacity model stores all 6,000 needles in its 20 token sets
       except the two of long four-query tokens (row D10)
     - ``model/capacity.py`` (20 token sets a mix and order);
       ``top: test=capacity`` for 1,500 tokens on four queries, 4,800 on
       one with 400 on three, and every tenth token on four queries
       (fails on the RTL of commit b1020ee); ``bank: test=writes``,
       ``bank: test=stash``
   * - D2
     - the capacity figures came from three token sets in one load order,
       so 1,500 four-query tokens seemed never to refuse
     - moderate
     - 20 token sets in two load orders, worst and count of refusing sets
       in the specification: 2 of 20 sets refuse (at most 4 needles) token
       by token, 8 of 20 (at most 6) query by query
     - ``model/capacity.py``
   * - D3
     - a needle key that does not match its length byte (key ``ab``, length
       5) was read at the rows of length 5 and written at those of length
       2, which the store takes from the key, over another token
     - serious
     - the configuration unit drops a needle whose key is not a token of
       the stated length, or whose length is outside 1 to 16
     - ``top: test=postings`` (malformed needles between stored ones); the
       model test of a key that does not match its length
   * - D4
     - the model rewrote a moved way's parity bit while the RTL copies the
       field as read, so a way with a parity error became a clean hit in
       the model after a move
     - moderate
     - ways move as read, parity bit included, in the specification and the
       model
     - ``bank: test=clear`` (a flipped bit in a way that a walk then moves,
       and a lookup that reports it); the model test of a moved way with a
       parity error
   * - D5
     - outcome 4 was said to mean that the token has no room for another
       query, but it also reports a neighbour that could not be moved
     - minor
     - both meanings stated in the interface and the specification
     - ``bank: test=writes`` (a neighbour that cannot be moved);
       ``top: test=postings``
   * - D6
     - nothing bounds how long a needle write holds the bank, and a
       64-eviction walk of pairs arises at a third of the ways in use
     - minor
     - the write time and its longest case stated in the specification
     - ``bank: test=relocation`` (64 evictions of two-way tokens, then the
       undo)
   * - D7
     - write 4 named U both the first token carried and the first evicted,
       and said that T takes the freed way, though a later step can move T
     - minor
     - write 4 carries T's copy into T's half-row with U's way as the first
       eviction, and says that T may be moved
     - the model test of a neighbour's relocation
   * - D8
     - "the LFSR advances once for every step" left a blocked step open
     - minor
     - once for every eviction
     - the model tests of walks that fail at once, which check the LFSR
   * - D9
     - the bench vectors encoded the old rules
     - moderate
     - every generator case brought to the new rules and the vectors
       regenerated
     - every partition and top run
   * - D10
     - four-query tokens of 15 or 16 bytes still take two ways: with a
       tenth of the tokens on four queries, all of them 15 or 16 bytes long
       (dotted addresses are), every one of 20 token sets refuses, up to
       22 needles in a random mix and 23 with every tenth token in load
       order
     - serious
     - not fixed, a miss of the requirements: a 16-byte key leaves no byte
       to pack into, and a packed 15-byte word could not be told from a
       16-byte token before the meta read. Every set has a placement in
       the SRAMs with the one-entry stash, but no walk rule tried finds it,
       an eight-entry stash misses the partition's utilization, and a pool
       shared by the banks at the top misses its cell limit (run record
       "Trial s20: room for four-query tokens of 15 or 16 bytes"). Stated
       in the specification's capacity table and in the README
     - ``model/capacity.py`` (the two rows of four-query tokens of 15 or
       16 bytes); ``top: test=capacity`` ends with set 9 of the load-order
       mix and fails on this RTL (a listed miss)
   * - D11
     - rule 3 read either way broke a rule: a fifth query on a packed token
       overwrote the fourth, or a 14-byte token took a second way
     - moderate
     - rules 3 and 4 name the token's length, its three postings and the
       absence of a packed posting
     - the model tests of a fifth query on a packed token;
       ``bank: test=writes``
   * - D12
     - whether a chain end reinserts the token that its own failing step
       has just stashed was open, and the other reading refuses a needle
     - minor
     - it does, stated
     - the model tests of a pair that fails into the stash and comes back
       in the same write; ``bank: test=stash``
   * - D13
     - text left by the second walk: the undo, the 64 evictions and the end
       of a walk were worded for a write, and outcome 1 said that a new
       token always takes a way
     - minor
     - worded for a walk; outcome 1 names the stash
     - the model tests of the second walk
   * - D14
     - the parity sentence took in the valid bit, and whether rule 4's
       forced first eviction advances the LFSR was not said
     - minor
     - the bits are named; the LFSR advances
     - the model tests of parity on packed ways and of an undone rule 4
   * - D15
     - a needle written into a way whose meta field was upset recomputes
       parity and hides the upset, and the model hashes a moved key only up
       to its first zero byte where the RTL clears only byte 15 of a packed
       word; both differ only after an upset
     - moderate
     - not fixed; listed as weaknesses in the README
     - not covered: the bench's upsets hit the meta SRAM before a lookup
